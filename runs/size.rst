Size by lane groups
===================

We synthesized the RTL at one, two and three lane groups to settle ``LANE_GROUPS`` and the outline, then changed the
accumulate and the feed broadcast and built three groups again. Each build maps at the slow corner (SS, 0.63 V, 100 C)
against the flow constraints at 943 ps, with LVT first, SLVT allowed, registers kept by name and polarity, and the
instantiated clock gates kept (``make synth-sizes`` and ``make synth``, settings in ``tools/``).

Results
-------

Cells include the ten SRAM macros, the 47 clock gates and the inverter that follows each flop, since the only flops
with a scan twin have an inverted output. Area is in square microns, and the macros take 6,879.7 of it at every size.
Slack is given twice: against the synthesis estimate of the layout (wires, clock tree and port buffers), and against
ideal clocks with wire loads by fan-out alone. These first builds have the plain adders in the accumulators and no
local copy of the feed bus.

======  ======  =====  ===========  ==========  =========  ===============  ===================
Groups  Cells   Flops  SLVT cells   Total area  Cell area  Slack, estimate  Slack, ideal clocks
======  ======  =====  ===========  ==========  =========  ===============  ===================
1       21,722  4,991  1,792 (8%)   10,021.0    3,141.3    +5 ps            -60 ps
2       29,439  5,888  3,211 (11%)  10,994.3    4,114.6    +2 ps            -45 ps
3       37,110  6,789  4,274 (12%)  11,969.5    5,089.8    -43 ps           -214 ps
======  ======  =====  ===========  ==========  =========  ===============  ===================

Of the 5,888 flops at two groups, 3,510 lie in the fifteen CQI slices, 979 in the ingress, 643 in the subband pass,
397 in the rate search, 221 in the lane feed and 135 in the SINR buffer.

Worst paths
-----------

At one and two groups every path within 10 ps of the worst ends in a slice's accumulator. The worst starts at the
slot control copy of the slice (``slot_first``, ``slot_pass``, ``check_pass``) and runs through the three-input
wideband add into ``wb_sum`` or through the threshold compare into ``wb_pass`` and ``sb_pass``. These are the
single-cycle accumulate and compare that the plan keeps unsplit, and synthesis leaves them 2 to 5 ps of margin by its
estimate. Paths from the north ports (``scan_mode`` through the test-mode reset bypass to the clock gate enables)
follow with about 45 ps of margin.

At three groups the accumulate misses by 43 ps by the estimate. Timed as a whole with longer wires, the same compare
misses by 214 ps, and the broadcast of a layer SINR from ``u_lane_feed.feed_sinr`` into the first lane stage misses by
177 ps.

Three groups after the change
-----------------------------

The three-group misses were the single-cycle accumulate and the broadcast from the lane feed. We changed the RTL there
(commit dac3a4b), and Specification, sections Pipeline and Configuration copy, describes the result.

- The accumulators keep a sum and a carry vector, start at ``-(L + 1)`` for a limit ``L``, and test only the sign of
  the total. The accumulate then has no carry propagation.
- Each slice registers the feed bus on arrival, at the cost of one spare edge. Results now leave at edge 13.
- The table read compresses the interpolation rows to two vectors, the priority encode is registered one-hot, and the
  configuration copy forms ``T_c * nsb`` in carry-save form and adds it over two more edges.

The figures come from ``make synth`` at three groups on that commit. A later rebuild of the same RTL gave the same
numbers.

==========================  ===================  ==================
Three groups                Before the change    After the change
==========================  ===================  ==================
Cells                       37,110               41,555
Flops                       6,789                8,197
SLVT cells                  4,274 (12%)          1,219 (2.9%)
Total area (um2)            11,969.5             12,750.4
Cell area (um2)             5,089.8              5,870.7
Slack, estimate             -43 ps               0 ps, met
Slack, ideal clocks         -214 ps              -24.1 ps
==========================  ===================  ==================

The 1,408 added flops are mostly the carry vectors and decoded controls of the accumulators (645 to 1,575 flops) and
the local feed copies (465 to 945 flops with the slot control). Of the 8,197, the slices hold 5,685 (lanes 2,430,
accumulators 1,575, feed copy and slot control 945, active tables 735), the ingress 1,074, the subband pass 643, the
rate search 408, the lane feed 249, the SINR buffer 135 and the reset synchronizer 3.

By the estimate the latest path runs in the rate search from the one-hot encode register (``encode_select``) through
the spectral efficiency select and the rank multiply into ``rate_value``, and it is met with 0.03 ps. The lane table
read (``grid_index`` to ``table_sum``) follows with about 22 ps. A rebuild with the endpoint report lengthened to 200
entries shows 38 endpoints below zero with ideal clocks:

- 35 bits of ``u_subband_pass.res_data``, worst -24.1 ps, all reached from ``scan_mode`` through the test-mode reset
  bypass, whose output clears the output register. These paths are not timed at sign-off, because the functional
  mode holds ``scan_mode`` at 0 by case analysis. The flow constraints leave it free, and the layout flow still times
  them and repairs the fan-out.
- ``u_rate_search.rate_value[16:14]`` at -20.2, -16.3 and -9.1 ps, the same path that the estimate meets with no
  margin. This path is timed in the functional mode and is the first one to watch after placement.

To see what the estimate holds in reserve, we built the same RTL against the flow constraints with the clock at
903 ps, 40 ps short of the target. Synthesis met it by the estimate with 2 ps to spare, with 42,096 cells, 1,421 SLVT
cells and 12,774.8 um2. Its latest path is from the ``res_data`` registers to the east pins, and its worst ideal-clock
endpoint is a lane table read at -40.0 ps. That netlist is not used further.

Laid-out instance count
-----------------------

Scan swaps flops in place and adds no instance. The layout adds the following. The two-group column was made before
the change, and the three-group column uses the same basis on the netlist after it.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 54

   * - Addition
     - Two groups
     - Three groups
     - Basis
   * - Taps and end caps
     - 3,713
     - 4,019
     - At two groups a trial floorplan at 46% utilization, with 1,055 taps and 2,658 end caps. At three groups the
       estimate of the floorplan generator for the core of 275.3 by 107.5 um that it derives from the three-group
       netlist (the same estimate gives 3,719 for the two-group netlist)
   * - Tie cells
     - 170
     - 173
     - one for each tied pin, against one shared cell in the netlist (160 SRAM write bits, 8 scan outputs and
       constant flop inputs)
   * - Port buffers
     - 120
     - 120
     - one for each switching port bit
   * - Clock tree
     - 300
     - 400
     - 5,945 and 8,254 sinks at 20 to 30 a leaf buffer, plus the upper levels
   * - Hold, scan shift
     - 1,600
     - 2,250
     - about 800 buffers for every 2,900 flops on this platform
   * - Hold, SRAM inputs
     - 1,500 to 3,700
     - 1,500 to 3,700
     - 740 macro inputs that need about 50 ps of hold at every corner, at up to five buffers each, fewer where a bank
       shares a buffer before the write data fans out
   * - Timing repair
     - 300
     - 400
     - repair after the tree and after routing, in proportion to the cells
   * - Total with the synthesized cells
     - 37,000 to 39,500
     - 50,400 to 52,600
     -

Decision
--------

The plan expected 43,000 cells from synthesis at two groups, and the first two-group build came out smaller, mostly in
the lanes and accumulators. At that point we kept two groups, because three missed the clock and added a quarter to
the cell area. The change above removed the miss.

We now build three lane groups (``LANE_GROUPS`` = 3, the default of the RTL, synthesis and the testbench). They meet
the clock by the synthesis estimate, and at about 50,400 to 52,600 laid-out instances they are the nearest of the three
sizes to the requirement's figure of about 50,000, where two groups would land near 38,000. They also take a rank-3
word in one lane slot. The cost is one edge of latency (13 of 14) and a synthesis margin of 0 ps, which placement has
to confirm. The outline follows from the measured cell area. The floorplan generator sizes the die from the
three-group netlist, and the targets stay as they are.

What was not checked
--------------------

- The counts for one group and for three groups before the change come from synthesis alone. The two-group netlist
  and the three-group netlist after the change were proved equal to their RTL by the equivalence job, which also found
  a copy of the three-group netlist with one gate changed unequal. The 903 ps netlist was not checked.
- The hold buffers at the SRAM inputs and on the scan chains are estimates from other designs on this platform, and
  they dominate the uncertainty of the total. The three-group taps are the floorplan generator's estimate, not a
  placed count.
- Slack figures rest on the SRAM's typical view with a 10% derate, so they are estimates. At three groups the estimate
  leaves no margin, and the rate search path already fails by 20 ps with ideal clocks.

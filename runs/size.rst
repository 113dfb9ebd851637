Size by lane groups
===================

We synthesized the RTL at one, two and three lane groups to settle ``LANE_GROUPS`` and the outline. Each build maps at
the slow corner (SS, 0.63 V, 100 C) against the flow constraints at 943 ps, with LVT first, SLVT allowed, registers
kept by name and polarity, and the instantiated clock gates kept (``make synth-sizes``, settings in ``tools/``).

Results
-------

Cells include the ten SRAM macros, the 47 clock gates and the inverter that follows each flop, since the only flops
with a scan twin have an inverted output. Area is in square microns, and the macros take 6,879.7 of it at every size.
Slack is given twice: against the synthesis estimate of the layout (wires, clock tree and port buffers), and against
ideal clocks with wire loads by fan-out alone.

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

Laid-out instance count
-----------------------

Scan swaps flops in place and adds no instance. The layout adds the following at two groups:

======================  ============  =============================================================================
Addition                Instances     Basis
======================  ============  =============================================================================
Taps and end caps       3,713         trial floorplan at 46% utilization: 1,055 taps and 2,658 end caps
Tie cells               170           one for each tied pin, against one shared cell in the netlist
Port buffers            120           one for each switching port bit
Clock tree              300           5,945 sinks at 20 to 30 a leaf buffer, plus the upper levels
Hold, scan shift        1,600         about 800 buffers for every 2,900 flops on this platform
Hold, SRAM inputs       1,500 to      740 macro inputs that need about 50 ps of hold at every corner, at up to five
                        3,700         buffers each, fewer where a bank shares a buffer before the write data fans out
Timing repair           300           repair after the tree and after routing
======================  ============  =============================================================================

This brings the layout to about 37,000 to 39,500 instances at two groups, against the requirement's figure of about
50,000. The plan expected 43,000 cells from synthesis, and the difference lies mostly in the lanes and accumulators,
which came out smaller than planned. Three groups would reach about 46,000 to 48,000, but they miss the clock at
synthesis and add a quarter to the cell area for throughput that two groups already give, so the planned two groups
stand. The outline follows from the measured cell area, so the smaller count changes the die, not the targets.

What was not checked
--------------------

- The counts for one and three groups come from synthesis alone. Only the two-group netlist was proved equal to its
  RTL.
- The hold buffers at the SRAM inputs and on the scan chains are estimates from other designs on this platform, and
  they dominate the uncertainty of the total.
- Slack figures rest on the SRAM's typical view with a 10% derate, so they are estimates.

Low-power derivative with gated SRAM clocks
===========================================

The low-power level ``elmvale_csi_lp`` is the compact level with a clock gate in front of each SRAM's clock pin. Its
RTL is B2's with one patch (``lp/rtl.patch``), and it is synthesized, placed, clocked and routed afresh at 943 ps in
the compact level's die, with the compact level's fixed floorplan settings (``make lp-layout``, build folder
``build/lp``). The record run was ``signoff run signoff/elmvale_csi_lp.toml --out build/signoff/elmvale_csi_lp -j 8
--record`` on commit d21aac3, and its row landed as commit 9d28db0. It passed with 61.51 mW on the workload against
the 70.0 mW goal and the compact level's 88.37 mW.

The level is new in release 1.5. The routed layout, the compact die with gated SRAM clocks:

.. image:: ../doc/lp_layout.png
   :alt: Routed low-power layout, the compact die with gated SRAM clocks

Power reading of the compact level
----------------------------------

The patch rests on the compact level's record run (commit e692d7a, DEF dd5a572e..., ``power_mw`` 88.3709 in
``runs/signoff.csv``), on its workload at TT with the clock at 0.944 ns. ``scripts/power_split.py`` splits the run's
per-instance power table by cell class, unit and register, and ``scripts/enable_count.py`` counts the SRAM enables
from the run's activity and from simulations of B2's RTL beside the unchanged testbench. ``make lp-power`` runs both
into ``build/power-reading`` in under a minute, with their failing demonstrations, and leaves the run folder as it
is. The split holds its sums to the run's report within 0.005 mW, and all eight agree to better than 0.00001 mW. The
table holds none of the macros' fixed allowance, which the report adds as 10 x 3.5 mW.

==========================  ======  ========  ======
Class                       Cells   mW        Share
==========================  ======  ========  ======
Macros, fixed allowance     10      35.000    39.6%
Macros, table               10      29.849    33.8%
Sequential                  8,219   10.305    11.7%
Combinational               37,057  9.422     10.7%
Clock buffers               366     3.754     4.2%
Clock gates                 47      0.040     0.0%
Total                               88.371
==========================  ======  ========  ======

The report's own split is 43.04 mW internal, 8.98 mW switching and 1.34 mW leakage in the table, 3.79 mW in the
clock network, 10.31 mW sequential, 9.42 mW combinational and 64.85 mW in the macros.

==========================================  ======
Part of the macro share                     mW
==========================================  ======
Fixed allowance, 10 x 3.5 mW                35.000
Clock pin, 1.345 pJ a clk transition        28.495
``ce_in`` and ``we_in``, 0.013 pJ           0.039
Read-data switching                         0.026
Leakage, 128.9 uW a macro                   1.289
Macro share                                 64.849
==========================================  ======

The memory's view charges its clock pin 1.345 pJ at every transition, rising and falling, whether ``ce_in`` is high
or not. Each macro therefore takes the same 2.85 mW of clock-pin energy, although its enable is high in only 2.9% to
8.8% of the workload's cycles. The 28.495 mW is at the workload's 0.944 ns (the testbench's 1 ps step rounds the half
period), against 28.53 mW at 943 ps. The view also charges 0.013 pJ at each transition of ``addr_in`` and ``wd_in``,
which the table does not hold. By the view and the workload's activity that energy comes to 1.75 mW, mostly on
``wd_in``, which every macro of both banks sees from the one write-data register. Logic leaks 0.056 mW at TT, and the
macros' 1.289 mW is the rest of the run's 1.344 mW of leakage, so there is nothing for a Vt change to recover.

Cells without a hierarchical name (36,808 of them) are charged to the one unit whose registers, gates or macros their
outputs reach, else to the one unit that drives them. The slices take 1.07 to 1.20 mW each. Of the clock tree,
0.92 mW feeds several units, about 0.17 mW feeds each slice, and the ten SRAM clock buffers take 0.171 mW.

SRAM enables
~~~~~~~~~~~~

The enables were counted two ways. From the run's activity, the static probability of each ``ce_in`` pin is taken
over the workload's 8,458.9 ns at 0.944 ns a cycle. In simulation, a counter bound into the block
(``lp/enable_count.sv``) counts the edges at which each ``bank_enable[b][m]`` is high while the testbench runs its
workload test on B2's RTL. The two counts agree at every macro:

======  =======================  =======================
Bank    Macros 0 to 4, activity  Macros 0 to 4, simulated
======  =======================  =======================
0       790, 782, 768, 768, 402  790, 782, 768, 768, 402
1       512, 520, 534, 518, 256  512, 520, 534, 518, 256
======  =======================  =======================

No test of the testbench runs back-to-back full-size reports at one word a cycle. The workload and boundaries tests
hold back-to-back full-size reports, but with rank 4 words, which take two lane slots at three lane groups. A case was
therefore generated by ``scripts/traffic_case.py`` from B2's own case generator and model: the realistic tables,
then six full-size reports of rank 1 to 3 hypotheses with no gap. It runs under the workload test's name beside an
unchanged copy of the testbench, which passed it with every result and report word as the model gives, in at most
1,217 cycles for each full report's 1,152 lane slots.

==================================  ======  =======  ===============  ============  ====
Run (B2's RTL)                      Edges   Enables  Per busy edge    Per edge      Most
==================================  ======  =======  ===============  ============  ====
Workload test                       8,961   5,850    0.732            0.653         2
Back-to-back full-size reports      8,008   7,020    0.998            0.877         2
==================================  ======  =======  ===============  ============  ====

Two macros are enabled together only where one bank is read by its pass as the next report's first words go to the
other bank, at 6 and 10 edges. With a gate passing only enabled edges, the macros' clock-pin energy would fall from
28.495 mW to 1.86 mW on the workload and to 2.84 mW over back-to-back full-size reports, before the gates' own power.

Register groups
~~~~~~~~~~~~~~~

A flop's clock-pin power is its master's clock-pin energy, 0.603 fJ a transition for SDFHx1 from a least-squares fit
of the flops' internal power over their pin activity (26.5 nW rms against about 1.1 uW a flop), times the transitions
at its clock pin. The flops take 7.24 mW of clock-pin power in all. How often a register changes is counted in the
workload simulation, as the edges at which any bit of one copy changes, over the edges that reach it now. A gate a
copy is charged at 1.196 uW, the most that one of the block's own clock gates takes.

================================================  ======  ==========  =========  ======  ==========
Register                                          Copies  Clock pin   Clocked    Change  Saving
================================================  ======  ==========  =========  ======  ==========
``u_accumulator.sb_sum``                          15      0.325 mW    89.2%      1.6%    0.303 mW
``u_accumulator.sb_carry``                        15      0.308 mW    89.2%      1.6%    0.286 mW
``u_lane_feed.line_info``                         1       0.192 mW    100%       21.6%   0.149 mW
``u_subband_pass.queue_entry``                    1       0.110 mW    100%       0.1%    0.109 mW
``u_lane.table_carry``                            45      0.615 mW    89.2%      95.9%   0.061 mW
``u_lane.exp_value``                              45      0.821 mW    89.2%      99.2%   -0.004 mW
``u_lane.table_sum``                              45      0.821 mW    89.2%      99.2%   -0.004 mW
================================================  ======  ==========  =========  ======  ==========

Only ``sb_sum`` reaches 0.3 mW, by 0.003 mW. It loads with ``sb_carry`` on ``load_sb``, which was high at 126 of the
workload's 8,961 edges in each slice, so one gate a slice on both predicts 0.61 mW. The lane registers would pass
0.3 mW on their busiest bit's toggle rate alone, but change at 96% to 99% of their clocked edges. This level adds no
register gate (see What failed or went unchecked).

Clock gates at the SRAMs
------------------------

``lp/rtl.patch`` adds ``macro_clock_gate``, a wrapper on ``ICGx8DC_ASAP7_75t_L``, to each SRAM wrapper. Its enable is
the macro's ``enable`` input, the net that drives ``ce_in``, which comes from ``bank_enable[b][m]`` in the SINR
buffer, and its test pin is ``scan_en`` as for the block's other gates. Nothing changes at the ports or at any
macro's data, address, enable or write pin. The testbench (B2's) passes on the patched RTL with 2,387 report cycles
and 13 cycles of latency. The block's ``clock_gate`` holds ``ICGx1``, and the layout may not resize gating cells, so
the macro gate is a wrapper of its own on the x8 cell (6.2 fF at its clock pin, 92 fF allowed at its output).

The slew at the macro clock pins and the gates' delay were read at each corner on the routed layout with its sign-off
parasitics (``make lp-macro-hold``):

======  ====================  ====================  ====================  ====================
Corner  Transition, lp (ps)   Transition, compact   Gate delay, lp (ps)   Buffer delay,
                              (ps)                                        compact (ps)
======  ====================  ====================  ====================  ====================
FF      17.4 (16.4 to 17.4)   19.8 (19.2 to 19.8)   21.0 (17.5 to 21.0)   24.6 (23.5 to 24.6)
TT      23.1 (22.2 to 23.1)   25.6 (25.0 to 25.6)   27.2 (23.0 to 27.2)   32.3 (31.0 to 32.3)
SS      33.9 (33.0 to 33.9)   36.9 (36.3 to 36.9)   37.2 (33.9 to 37.2)   46.1 (44.5 to 46.1)
======  ====================  ====================  ====================  ====================

Each figure is the worst of rise and fall, early and late, over both modes, with the range over the ten macros. The
memory's view gives its clock pin no transition limit of its own, and its library default is 227 ps. The sign-off
command's clock-slew item reports 8,219 pins where its clock tree has 8,229 with the macros, so the macro pins are read
here. The x8 gate drives the pin a little faster than the compact level's ``BUFx8``, and its delay is 3.6 to
8.9 ps shorter, so the macros are clocked slightly earlier than in the compact level.

Proofs and mutants
------------------

``make lp-equiv-b2`` proves the patched design equal to B2's RTL with the gates read as enables. The checker compares a
macro kept as a box at its pins, where a gated clock pin never matches a free one, so a first job with the SRAMs as
boxes found all ten macro clock pins different (exit 1). The jobs therefore read each SRAM as its simulation model,
synthesized to cells, on both sides. The block job takes the level's synthesized netlist against B2's RTL and passed
(exit 0, 103 s, 5.3 GB at 4 threads):

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not
   paired one to one), assuming inputs held at constants: scan_en=0; the golden powers up in whatever state serves;
   golden_x: dont_care (an x in the golden may be any value); coarse_cells: true (the golden's controls are not looked
   at for their form or for logic that cancels); clock_gates: as_enables (a library clock gate may stand for the
   enable of its flip-flops); the control rule is a best-effort guard, no clock-crossing sign-off

For every power-up of the level with ``scan_en`` low, B2 can power up so that the 50 compared outputs agree for ever
(``scan_out`` is left out), and each gated macro model sees the writes and reads of B2's free-running one. A swap of two
gates' enables shows only after a write, a read and the datapath, and the block job stopped with no answer on such a
copy after 14 minutes (exit 2). The SINR buffer, which holds the whole change, is therefore also proved alone,
synthesized from the level's RTL, against B2's buffer (exit 0, 104 s). ``make lp-equiv-b2-fails`` found the buffer
with the gates of bank 0's first two macros on each other's enable different at ``read_sinr[14]`` (exit 1, 464 s),
and the block netlist with one NAND2 made a NOR2 different at ``res_data[17]`` (exit 1, 402 s).

``make lp-mutants`` ran the sign-off command's bench, mutants and coverage on the patched RTL (2 min 55 s): 30 of 30
mutants and 18 of 20 control mutants caught, 100% of lines and branches covered. The two survivors are those of the
compact level, ``add_last`` and ``check_wb`` of a slice's accumulator held at 1 (97 and 103), which are proved to
change no output on B2's RTL (design review, section Surviving mutants). The command set aside mutant 9, the macro
gates' test enable held at 1, a gate that never closes and so changes no output. Four mutants fell in the patched files and were caught. None
was drawn on a gate's enable, which the gate-enable trace and the buffer's proof cover.

Layout
------

``flow/lp/config.mk`` takes the compact level's settings and replaces its clock-tree hooks. ``flow/lp/cts_pre.tcl``
lifts each gate's clock pin off ``clk`` before the tree, where the compact level lifts the macro's own clock pin,
and ``flow/lp/cts_post.tcl`` hangs it on the net one level above the nearest register leaf and places the gate at the
macro's clock pin, where the compact level puts its macro clock buffer. The released hook then repairs timing with the
port budgets on the tree. Balancing the gates with the registers would have put the macro edge behind the registers
at FF. The first layout of commit d21aac3 (8 threads, about five minutes) routed with no marker:

==============  ==============  ==============  ========  =====  =============  ===============
Stage           Setup (ps)      Hold (ps)       Overflow  DRC    Cell area      Instances
                lp (compact)    lp (compact)                     (um2)
==============  ==============  ==============  ========  =====  =============  ===============
placement       +1.8 (+87.3)    -7.7 (-8.2)     -         -      6,784.1        47,565 (47,443)
clock tree      +129.1 (+105.3) +10.0 (+10.0)   -         -      6,963.5        48,944 (48,849)
global route    +130.1 (+120.7) +10.0 (+10.0)   0         -      7,010.9        49,446 (49,392)
detailed route  -               -               -         0      7,010.9        49,446 (49,392)
final           +134.1 (+126.7) +9.6 (+6.9)     -         -      7,010.9        49,446 (49,392)
==============  ==============  ==============  ========  =====  =============  ===============

The placement's worst path is the read-back select into ``read_sinr`` under ideal clocks, which the tree and the
repair after it mend, as in the compact level.

Sign-off
--------

The record run on commit d21aac3 (DEF ed85fffc..., GDS 4fd0a52c...) gave:

.. code-block:: text

   SIGNOFF PASS elmvale_csi_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_report_cycles=2387 bench_result_latency_cycles=13 synth_cells=41600 die_area_um2=25000
   core_area_um2=23479 cell_area_um2=6908.5 wire_length_um=2.7707e+05 power_mw=61.511 period_ns=0.943
   setup_slack_ns=0.14453 hold_slack_ns=0.009519

==============================  ======================  ======================
Figure                          Low-power               Compact (record)
==============================  ======================  ======================
Power on the workload (TT)      61.51 mW                88.37 mW
Setup at SS, TT, FF             +144.5, +286.4, +334.7  +135.5, +258.4, +314.6
Hold at SS, TT, FF              +26.4, +16.2, +9.5      +23.1, +12.5, +6.7
Port-register skew at SS        10.7 ps                 9.2 ps
Mean clock arrival SS, TT, FF   194.2, 142.9, 114.3 ps  191.4, 141.2, 113.4 ps
Static drop VDD, VSS            0.60%, 0.60%            0.99%, 1.00%
Cell area                       6,908.5 um2             6,897.2 um2
Wire length                     277,071 um              278,415 um
Mutants caught                  30 of 30                30 of 30
==============================  ======================  ======================

The worst setup at SS is the lane subtract of ``g_slice[11]`` (``beta[0]`` into ``grid_index[3]``, +144.5 ps), and
at TT and FF ``sinr_data[63]`` into ``sinr_ready`` (+286.4 and +334.7 ps). The worst hold is a scan link at FF,
``g_slice[13]``'s ``add_use[1]`` into the scan input of ``sb_carry[4]``, at +9.5 ps with the 8 ps uncertainty. The
SRAMs' minimum period holds with 786 ps to spare. Sign-off times the gates' enables as clock-gating checks, but
its report gives only whole-design slack. ``make lp-gate-enable-timing`` times the ten enables on the record run's
parasitics, one corner a timer session (functional mode): at least +435.1 ps of setup at SS and +90.1 ps of hold at
FF, each from its ``bank_enable`` register. These figures first came from an ad hoc timer session, which the target
repeats to the tenth of a picosecond; ``make lp-gate-enable-timing-fails`` fails on a clock shortened by the least
setup slack and 1 ps, on a gate renamed, on an enable's net left out of the parasitics and on an unparsed report.

Hold at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~

``make lp-macro-hold`` times the 58 timed input pins of each SRAM (``wd_in[48]`` to ``wd_in[63]`` are tied low) at
each corner in both modes from the routed DEF and the sign-off parasitics of each level. The lead is the mean clock
arrival of the registers that launch into a macro's pins less the macro's own arrival:

======  ======  ===============  ===============  =================================  =================
Corner  Mode    Worst hold, lp   Worst hold,      Macro lead over its registers,     Lead, compact
                (ps)             compact (ps)     lp, mean (range) (ps)              mean (ps)
======  ======  ===============  ===============  =================================  =================
FF      func    12.5             12.4             +19.3 (+14.4 to +22.9)             +14.8
FF      shift   12.5             12.4             +19.3                              +14.8
TT      both    31.3             31.0             +23.9                              +17.5
SS      both    60.4             63.3             +31.4                              +22.5
======  ======  ===============  ===============  =================================  =================

The hold figures are slacks after the macro's 50 ps hold requirement. The gate keeps each macro ahead of its
registers, by about 4.5 ps more than the compact buffer at FF, so the write-data and address registers keep their
hold at the macro pins in both modes. The layout holds 1,807 hold cells (1,305 placed after the tree and 502 at global
route) against the compact level's 1,717, 44 of them in the fan-in of the macro pins against 33.

Power after the gates
---------------------

``make lp-power-split lp-enable-count POWER_RUN=build/signoff/elmvale_csi_lp POWER_SOURCES=build/lp/src`` splits the
record run in the same way:

==========================  ============  ============  ==========
Part                        Compact (mW)  Low-power     Difference
                                          (mW)          (mW)
==========================  ============  ============  ==========
Macros, fixed allowance     35.000        35.000        0
Macro clock pins            28.495        1.860         -26.635
Macros, other pins          0.065         0.064         -0.001
Macro leakage               1.289         1.289         0
Clock buffers               3.754         3.490         -0.264
Clock gates                 0.040         0.061         +0.021
Sequential                  10.305        10.299        -0.006
Combinational               9.422         9.447         +0.025
Total                       88.371        61.511        -26.860
==========================  ============  ============  ==========

By unit the slices take 17.17 mW (17.14 before), the SINR buffer's logic 0.565 mW (0.529, its gates included),
``u_ingress`` 0.812 mW, ``u_lane_feed`` 0.601 mW, ``u_subband_pass`` 0.346 mW and ``u_rate_search`` 0.234 mW. The
ten SRAM gates take 0.021 mW in all, where the compact level's ten SRAM clock buffers took 0.171 mW. Logic leaks
0.056 mW and the macros 1.289 mW. The sign-off simulation of the patched netlist counts the same 5,850 enabled edges
as the RTL, and the macros' clock-pin energy, 1.860 mW, is the reading's prediction.

Power under full traffic
~~~~~~~~~~~~~~~~~~~~~~~~

The chip's budget needs the power under back-to-back full-size reports, where a macro is written every cycle and the
other bank is read in its pass. It was estimated from the enable counts of the generated case above, not from a
sign-off power run: its 0.998 enabled edges a busy cycle give 2.84 mW of macro clock-pin energy at 0.944 ns in place
of the workload's 1.86 mW, so the level takes 62.5 mW with the rest at its workload figure. The workload's busy edges
are 89% of its run, so if all the logic's and clock tree's 23.3 mW grew in that proportion the level would take
65.3 mW. At the plan's bound of two macros clocked in every cycle the macro clock pins take 5.70 mW, and the level
65.4 mW with the logic at its workload figure. We give the chip 65.4 mW.

Own checks
----------

In the development build on this layout (``make -k lp-checks lp-checks-fails lp-gate-enables lp-gate-enables-fails
compare-levels-lp compare-levels-lp-fails``) every check passed and each failing demonstration failed as it should:

- scan shift through 8 chains of 1,025 to 1,026 flops;
- the four-state reset on the patched RTL and on the layout netlist;
- the Vt mix, 141 SLVT of 45,936 cells (0.31%);
- the clock tree at SS, TT and FF, insertion 214.2, 157.0 and 126.4 ps over 8,229 sinks with the macro pins, and
  port-register skew 15.8, 15.0 and 14.5 ps;
- the mean arrival over all sinks, 194.1, 142.9 and 114.3 ps against the compact level's 191.3, 141.2 and 113.4;
- the floorplan check against the compact level's settings and pins (9 items, utilization at the floorplan 57.99%);
- the spare report, 102 gates and 12 flops in 4 clusters;
- the gate-enable trace on the routed netlist, each gate's ``ENA`` and its macro's ``ce_in`` reaching the same
  ``bank_enable`` register with the same polarity, and a copy with two gates' enables exchanged failing on that pair;
- the footprint against the compact level (outline, 137 pins, 10 macros, supply pins and scan ports equal).

Its hand-off views (``make handoff-lp handoff-check-lp``) passed their check on the same layout and sign-off run.

Release 1.5 (``runs/release-1.5.rst``) rebuilt the level from a clean checkout with the same DEF and GDS sums, signed it
off again (``SIGNOFF PASS elmvale_csi_lp: 29 passed``) and ran these checks, their failing demonstrations and ``make
lp-macro-hold`` once more, with the same results.

DRC markers
-----------

The sign-off deck ran its 258 rules on 50 of the die's 250 windows. The 30,614 markers lie in the 15 rules that
stock blocks break too, all among the compact level's and A0's: ``V7.M8.AUX.2`` (7,322), ``V4.M5.AUX.2`` (6,484),
``V6.M7.AUX.2`` (4,901), ``V2.M3.AUX.2`` (3,044), ``M1.S.2`` (2,795), ``LIG.S.4-5`` (2,727), ``V5.M6.AUX.2`` (2,375),
``M4.S.5`` (601), ``LIG.LISD.S.7`` (220), ``V0.S.1`` (75), ``M5.S.5`` (30), ``GATE.S.1`` (22), ``M4.S.3`` (12),
``M4.S.4`` (4) and ``V1.S.4`` (2).

What failed or went unchecked
-----------------------------

- No register gate was added. The reading predicts 0.30 mW for ``sb_sum`` and 0.61 mW for one gate a slice on
  ``sb_sum`` and ``sb_carry``, against a goal that the macro gates alone meet with 8.5 mW to spare.
- The full-traffic figure is an estimate from enable counts on the RTL. No sign-off power run was made on the
  generated case, and the case is not committed, only its generator.
- The power tables leave out the 1.75 mW that the memory's view charges to ``addr_in`` and ``wd_in``, at both levels.
- Sign-off's static drop is an average. A 256-word write burst clocks one macro at its full 6.5 mW for about 240 ns,
  so the chip is given no more than the compact level's remainder of the drop budget (``doc/integration.rst``).
- The units of unnamed cells come from their cones, not from the netlist's hierarchy, and a flop's clock-pin energy is
  a fit, because the power table has no per-pin split.
- The proofs hold ``scan_en`` low and read the SRAMs as their simulation model, so they rest on the model's
  statement that an edge with ``ce_in`` low does nothing, and they do not show that a gate ever closes. The block job
  cannot find a swap of two gates' enables within its search; the buffer's proof and the gate-enable trace cover it.
- The two survivors were proved harmless on A0's, ECO 1's, B1's and B2's RTL (``make mutant-proof`` and the level
  proofs). Those proofs were not run on this level's RTL, whose accumulators are B2's unchanged.
- Paths into the SRAMs are timed on the macro's typical view at every corner, so their slack and the power and drop
  are estimates.

B2: index mode, metal only
==========================

B2 adds configuration code 5, the index mode, to B1 with wires and vias alone. Its stage (``eco/eco3/eco.tcl``) runs
on B1's routed database and takes every gate and flop from the spares that B1 left. The level ``elmvale_csi_eco3``
was signed off on commit 1d40c24 by ``make signoff-run LEVEL=elmvale_csi_eco3 SIGNOFF_EXTRA=--record``. The own
checks, the level comparison, the changed-mask list, the patch-net figures and the loop slack below ran on that
layout afterwards (``make eco3-checks compare-levels changed-masks loop-slack patch-nets``). The B1 figures are those
of B1's sign-off run in the same build, whose DEF is release 1.2's (``d9b851d7...``).

With value bit 0 set, a hypothesis whose only error is ``e_index`` competes for the running best. The change
rewires 13 of B1's spare gates and two of its spare flops on M1 to M7, adds, removes, moves or resizes no cell, and
leaves the fill as it was. The picture shows the patch's own nets over B1's cells, with wires coloured by layer (M2
blue, M3 green, M4 yellow, M5 orange, M6 magenta, M7 cyan) and the used spares red:

.. image:: ../doc/eco3_layout.png
   :alt: B2's patch nets over B1's cells

The patch
---------

The RTL change (``eco/eco3/rtl.patch``) decodes a code-5 word as a table write, keeps the mode in a shadow bit and
an active bit, and hides ``e_index`` from the running-best compare while the active bit is set. The netlist patch is
written by hand in ``eco/eco3/gates.tcl`` as 13 spare gates and two spare flops. It reuses nets that B1 already has:
ECO 2's code-4 write (both polarities), its table-reset and copy-last nets, and the ``in_head[60]`` driver beside the
parser (``rebuffer396``). ECO 2's own ``in_head[60]`` net was the first choice, but it runs 112 um from an INVx1 and
the first stage run put it at 335 to 342 ps of slew at SS with one more load (the stage's global-route
estimate) (limit 320 ps), so the decode takes the
INVx3 beside the parser instead.

============  ===========  =======  ==========================================================================
Gate          Spare        Cluster  Function
============  ===========  =======  ==========================================================================
NOR2x1        parser1_6    parser1  valid configuration word
NOR2x1        parser1_7    parser1  ``in_head[61]`` set and ``in_head[60]`` clear
NAND2x1       parser1_0    parser1  code 4 or 5, low
NAND2x1       parser1_1    parser1  ``in_head[62]`` clear and not a code-4 write, low
NOR2x1        parser1_8    parser1  code-5 write
NOR2x1        parser1_9    parser1  no code-4 or code-5 write, into ECO 2's dirty gate (``eco2_cell42/B``)
INVx1         parser0_13   parser0  code-5 write, low
AOI22x1       parser0_20   parser0  shadow bit's next value, low
INVx1         parser0_14   parser0  shadow bit's next value
NOR2x1        parser1_10   parser1  shadow bit's D, cleared by the table reset
AOI22x1       parser0_21   parser0  active bit's D, loaded at the copy's last entry
NAND2x1       rate0_0      rate0    ``e_index`` (inputs joined, for the missing inverter)
NAND2x1       rate0_1      rate0    ``e_index`` as seen by the compare, low
============  ===========  =======  ==========================================================================

The two flops are ``spare_parser1_flop1`` (now ``u_ingress.shadow_mode$_DFFE_PP_``) and ``spare_parser1_flop2``
(now ``u_ingress.cfg_mode$_DFFE_PP_``). Both keep clock leaf ``clknet_leaf_44_clk``. The compare's two loads of
``rate_err[3]`` (``_46794_/D`` and ``eco1_cell081/A``, the A0 compare and ECO 1's tie term) moved to the patch's
output, and the result register keeps the real bit. The stage routed 38 nets and changed no instance.

Spares by cluster
-----------------

The stage prints the free spares of each cluster (``metal_report_spares``). B2 used 13 of the 69 gates and both
parser flops.

=========  =====================================  =====================================  ===================
Cluster    Free before B2                         Free after B2                          Used by B2
=========  =====================================  =====================================  ===================
parser0    6 NAND2, 6 NOR2, 3 INV, 3 AOI21,       6 NAND2, 6 NOR2, 1 INV, 3 AOI21        2 INV, 2 AOI22
           2 AOI22
parser1    6 NAND2, 6 NOR2, 3 AOI21, 2 flops      4 NAND2, 1 NOR2, 3 AOI21               2 NAND2, 5 NOR2,
                                                                                         2 flops
rate0      6 NAND2, 6 NOR2, 3 AOI21, 2 AOI22      4 NAND2, 6 NOR2, 3 AOI21, 2 AOI22      2 NAND2
rate1      6 NAND2, 6 NOR2, 3 AOI21, 2 AOI22,     the same                               none
           2 flops
=========  =====================================  =====================================  ===================

After B2, 56 spare gates and the two flops of cluster rate1 remain. No cluster has an AOI22 or a flop left beside the
parser, and only parser0 has an inverter.

Trial on a copy of B1
---------------------

``make eco3-trial`` runs the same patch on a copy of B1's database with placement parasitics, and tries each flop
ahead of the four nearest flops of every 1,025-flop chain, one link at a time (40 links). The clusters lie 21.9 um
apart beside the parser (parser0 to parser1), 10.3 um apart beside the rate search, and 68.3 um (parser1 to rate0) to
100.4 um (parser0 to rate1) apart across, measured as x plus y between cluster centres.

Both flops sit in parser1. The active bit's next value needs the copy-last nets and the shadow bit, which all lie
beside the parser, so with the active flop there the only net that crosses is the active bit itself, to the NAND2 in
rate0. An active flop in rate1 would have needed three crossings (both copy-last nets and the shadow bit) on ECO 2's
x1 drivers. The crossing is the active flop's own QN:

========================  ==========  ==========  ============  =============================================
Net                       Load (fF)   Farthest    Worst slew    Source
========================  ==========  ==========  ============  =============================================
``u_ingress.cfg_mode_qn``  17.88       66.2 um     224.9 ps      trial, placement parasitics, SS
``u_ingress.cfg_mode_qn``  12.63       -           162.5 ps      sign-off parasitics, SS (``make patch-nets``)
========================  ==========  ==========  ============  =============================================

The best link of each chain, from the trial (slew at SS, hold at FF, both with placement parasitics; "in" is the old
link that now feeds the new flop, "out" the new flop's QN to the chain flop):

========  =====  ============================================  =======  ===============  ===============
Flop      Chain  Ahead of                                      Apart    In: slew, hold   Out: slew, hold
========  =====  ============================================  =======  ===============  ===============
shadow    1      ``u_ingress.shadow_restrict[3]``              0.8 um   160.4, 62.7      95.5, 29.3
shadow    2      ``g_slice[13]...table_sum[1]``                78.7 um  204.7, 42.6      247.7, 67.0
shadow    3      ``u_ingress.shadow_restrict[2]``              22.0 um  206.0, 44.8      96.0, 29.8
shadow    4      ``g_slice[14]...grid_index[5]``               19.1 um  131.8, 17.5      115.2, 29.3
shadow    5      ``u_ingress.shadow_beta[10][1]``              1.1 um   41.3, 5.5        95.1, 20.4
active    1      ``u_ingress.shadow_restrict[3]``              0.7 um   160.3, 62.6      228.6, 55.5
active    2      ``g_slice[13]...table_sum[1]``                78.1 um  204.1, 42.3      376.0, 91.3
active    3      ``u_ingress.shadow_restrict[2]``              22.5 um  207.1, 45.0      228.8, 55.6
active    4      ``g_slice[14]...grid_index[5]``               18.5 um  131.6, 17.3      246.6, 54.4
active    5      ``u_ingress.shadow_beta[14][1]``              1.8 um   11.5, 22.5       228.7, 47.1
========  =====  ============================================  =======  ===============  ===============

Every link of chain 2 lies 78 um off or more, and the active flop's QN then passes the 320 ps limit (376 ps). The far
links of chain 1 reach 455 ps. The nearest flops of chains 4 and 5 are fed by links with 2.9 to 6.4 ps of hold, under
the 10 ps that ECO 2's stage held touched register inputs to. The active flop took chain 1, ahead of ECO 2's
``shadow_restrict[3]`` 0.7 um away, which adds the least wire to the crossing net and has the most hold on both
links. The shadow flop then took chain 3, ahead of ``shadow_restrict[2]`` in parser0, the best of the remaining
chains (29.8 ps of hold on its thinner link). No link needed a pair of spare inverting gates, so the chain tracers were
not changed. Chains 1 and 3 go from 1,025 to 1,026 flops, and the eight chains now hold 1,025 to 1,026.

Slack, slew and hold
--------------------

=====================================  ============================  ============================
Figure (sign-off, extracted)           B1                            B2
=====================================  ============================  ============================
Setup at SS, worst                     +134.3 ps (lane subtract)     +134.3 ps (same path)
Hold at FF, worst                      +8.355 ps (``sinr_data[60]``)  +8.396 ps (same path)
Slew at SS, worst                      258.3 ps (``rebuffer3163/Y``)  258.3 ps (same pin)
Running-best loop at SS                206.9 ps                      206.2 ps
Through ``eco2_dirty_seen_n`` at SS    305.8 ps                      186.8 ps
Through ``eco3_index_seen_n`` at SS    -                             219.6 ps
Power (workload, TT)                   88.296 mW                     88.298 mW
Static drop VDD, VSS                   0.99%, 1.04%                  0.99%, 1.04%
=====================================  ============================  ============================

The dirty term lost 119 ps, because the code-5 decode now sits in front of ECO 2's dirty gate. The path runs from
``in_head[60]`` through ECO 2's decode and B2's NOR2 to the copy control, and keeps 186.8 ps. The patch's own
registers, from ``make patch-nets`` on the sign-off parasitics:

========================================  ==========  ==========  ===============================
Pin                                       Setup, SS   Hold, FF    Slew at SS on its net
========================================  ==========  ==========  ===============================
``u_ingress.shadow_mode/D``               370.1 ps    54.7 ps     31.4 ps
``u_ingress.cfg_mode/D``                  483.8 ps    45.5 ps     76.7 ps
``u_ingress.shadow_mode/SI`` (chain 3)    729.4 ps    29.9 ps     153.2 ps
``u_ingress.shadow_restrict[2]/SI``       782.4 ps    26.2 ps     82.0 ps
``u_ingress.cfg_mode/SI`` (chain 1)       704.2 ps    43.4 ps     124.0 ps
``u_ingress.shadow_restrict[3]/SI``       747.1 ps    44.3 ps     162.5 ps
========================================  ==========  ==========  ===============================

The busiest net that B2 loaded further is ``in_body[0]`` (``_01035_``, SDFHx1), at 244.6 ps of slew at SS with
18.9 fF. Every slew lies under the 320 ps limit.

Changed masks and frozen figures
--------------------------------

``make changed-masks`` compares B1's and B2's GDS layer by layer (XOR of the flattened top cells):

.. code-block:: text

   layer                    number   class        area um2  texts
   M2 drawing               20/0     metal          1.4021  0
   V1 drawing               21/0     metal          0.0311  0
   V2 drawing               25/0     metal          0.0729  0
   M3 drawing               30/0     metal          1.7321  0
   V3 drawing               35/0     metal          0.0747  0
   M4 drawing               40/0     metal          9.0255  0
   V4 drawing               45/0     metal          0.0852  0
   M5 drawing               50/0     metal          7.7907  0
   V5 drawing               55/0     metal          0.0699  0
   M6 drawing               60/0     metal         18.8668  0
   V6 drawing               65/0     metal          0.0543  0
   M7 drawing               70/0     metal          4.9857  0
   PASS changed masks: no base layer differs, 12 metal and via layers differ, 119 s

The DEF comparison finds changed wiring on M1 too (``compare-levels``), but the GDS shows no M1 difference, so those
segments redraw the same M1 shapes. The failing demonstration (``make changed-masks-fails``) moves one NAND2 of B1's
GDS 1.08 um east and lists 15 base layers. The sign-off command's ``frozen`` check and the level comparison agree:

.. code-block:: text

   frozen base_layers | 0 changes
   frozen clock_tree | 0 changes
   frozen pins | 0 changes
   frozen pin_order | 0 changes
   frozen outline | 0 changes
   frozen figures: cells_added 2, cells_removed 2, cells_resized 0, cells_moved 0, nets_rerouted 38; eco_cells 2
   PASS cells: 132020 compared (45896 logic and macros, 86124 fill, decap and tap), 132020 after; 0 added,
        0 removed, 0 moved, 0 re-oriented, 0 resized, 2 renamed, 0 renamed with changes
     renamed spare_parser1_flop1 -> u_ingress.shadow_mode$_DFFE_PP_ SDFHx1_ASAP7_75t_L at ( 200826 62100 ) N,
        clock leaf CLK on clknet_leaf_44_clk, same
     renamed spare_parser1_flop2 -> u_ingress.cfg_mode$_DFFE_PP_ SDFHx1_ASAP7_75t_L at ( 200772 62640 ) N,
        clock leaf CLK on clknet_leaf_44_clk, same
   PASS wiring: nets 49202 before, 49217 after; 15 added, 0 removed, 23 of the others reconnected; wiring differs on
        38 nets (added and removed ones included) and 0 of 2 special nets, on M1, M2, M3, M4, M5, M6, M7, V1, V2, V3,
        V4, V5, V6

The two renamed flops stand under ``except`` in ``signoff/elmvale_csi_eco3.toml``, so the frozen figures count them
as two cells removed and two added. The goal ``eco_cells`` (cells added, moved and resized) allows those two.

The 38 rerouted nets are the 15 new ones (``eco3_*`` and the two flops' QN nets), the inputs that gained a load
(``in_head[61]`` to ``in_head[63]``, ``in_valid``, ``in_body[0]``, ``rate_err[3]``, ECO 2's ``eco2_net01``,
``02``, ``06``, ``07`` and ``08``, ``net396``), the scan links and enables that the flops joined (``_02727_``,
``net4335``, ``net2345``, ``net2711``), and the tie nets that the used spares left.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed  (8207 of 8207 registers' next states proved equal)
   PASS  rtl          6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 97 (control): .../eco3/src/rtl/log_accumulator.sv:61: ... add_last stuck at 1
           note: survivor 103 (control): .../eco3/src/rtl/log_accumulator.sv:45: ... check_wb stuck at 1
   figures: ... synth_cells=41586 ... power_mw=88.298 setup_slack_ns=0.13431 hold_slack_ns=0.008396 ... eco_cells=2
   SIGNOFF PASS elmvale_csi_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The bench has a new run ``index`` (cases ``index_a`` and ``index_b``). On B1's RTL with B2's bench the same run fails
in every report that sees the mode set, and no other run fails. The mutant draw put no mutant in the new logic, and
its two survivors are A0's control pair (see the proof below).

Hand-made mutants of the new logic
----------------------------------

Because the draw missed the new logic, twelve mutants were written into scratch copies of B2's patched sources (commit
7c3d272), and each was run through the sign-off command's bench alone (``signoff run ... --only bench``), on the
``index`` run and, for the survivor, on all 12 runs. They are not part of ``make signoff`` or ``make ci``.

===========================================================  ===========================================================
Mutant                                                       Result
===========================================================  ===========================================================
code 5 left out of the dirty term (``dirty_after``)          caught, ``index_a`` report word 0
code 5 left out of the table write (gate enable and dirty)   caught, ``index_a`` report word 0
shadow bit keeps its value on the table reset                caught, ``index_b`` report word 0 (reset case)
code 6 also decoded as a code-5 write                        caught, ``index_b`` report word 15
shadow bit loaded from value bit 1                           caught, ``index_a`` report word 0
shadow bit never set, or never cleared                       both caught (``index_a``, ``index_b``)
active bit ignored, or always set, at the compare            both caught (``index_a``, ``index_b``)
``e_over`` dropped from the compare                          caught, ``index_b`` report word 117
result word takes the compare's error bits                   caught, ``index_a`` result 0 (``e_index`` missing)
active bit loaded at every entry of the copy, not the last   survives all 12 runs
===========================================================  ===========================================================

The survivor changes the active bit only while a copy runs. A copy starts only with no report open and both banks'
passes finished, and a report's first word is taken only after the copy (the ingress assertion on ``in_opens``), so
no compare reads the bit while the copy walks its entries. As a probe of that argument, a further copy drove the
active bit to X on every entry but the last, and all 12 runs still passed in four states.

The mutant proof now also takes a patch to the RTL (``scripts/prove_mutant.py --patch``), which it applies to a copy
of the level's sources and prepares beside the sources as written. The survivor and the first mutant of the table
are kept as patches in ``eco/eco3/mutants/``. On commit 7c3d272 with these scripts, the first attempt gave:

.. code-block:: text

   make eco3-hand-mutant-proof
   FAIL mutant proof: patch active_every_entry.patch: undecided, the induction did not close within 12 cycles (281 s)
   make eco3-hand-mutant-proof-fails
   FAIL mutant proof: patch dirty_term.patch: an output or macro pin differs in cycle 3 (243 s)

The search found no differing output or macro pin in 16 cycles, and the base case held for 12, but with the active
bit left free the induction does not close. A state in which the two bits differ can last as long as no copy runs,
and 12 cycles cannot rule out that a compare sees it. A second try flagged the bit only where it differs outside a
copy, at depths of 20 and 28, and failed its base case in cycle 4. Replaying the trace showed why: a code-5 word
taken at once, a copy started, and a reset in its second cycle stop the copy after the mutant has loaded the bit and
before the design as written has. The two bits then differ with no copy running until the copy that follows reset,
and no report can start before that copy. This is the mutant's expected behaviour and no output differs, but the
pairing cannot tell it apart from a real fault, so it was not kept. After these two attempts the survivor stood as
unproved. The failing demonstration found the dirty-term mutant through ``sinr_ready``.

With the changed script, the held-register proofs gave the same results as before: ``make -j2 eco3-mutant-proof``
proved both control survivors on B2's RTL again (7,733 register bits paired, 787 s and 1,182 s), and ``make
mutant-proof-fails`` found the control mutant's difference in cycle 14 (207 s).

Third attempt: the copy window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The third attempt first proves, on B2's RTL as written, that the running best is never written while a copy runs,
nor between a reset and the end of the first copy after it, and then lets the two active bits differ only there.
The terms map onto B2's registers as follows.

=================================  ==============================================================================
Term                               Registers
=================================  ==============================================================================
running best                       ``u_rate_search.best_valid`` and ``best_precoder``, ``best_rank``,
                                   ``best_cqi``, ``best_rate``, ``best_addr``, written only under
                                   ``take_candidate``, which needs ``rate_valid``
active bit                         ``u_ingress.cfg_mode`` (no reset), read only through ``compare_err`` in
                                   ``take_candidate``
a copy runs                        ``u_ingress.copy_busy`` (``copy_cqi`` 1 to 15)
reset to the end of the next copy  ``window_pending``, a register of the proof: set by ``rst``, cleared at the
                                   edge where ``copy_busy`` and ``copy_cqi == 15``
=================================  ==============================================================================

The window is ``copy_busy || window_pending``. The lemma states that ``rate_valid`` is low in every state inside the
window. This is stronger than "the running best is not updated", and the pairing needs it in this form: with
``rate_valid`` low, ``take_candidate`` is low whatever either active bit holds, so the mutant's bit is unread, not
only the design's compare false. The mutant loads the bit while ``copy_busy`` is set, and a reset during a copy sets
``window_pending`` until the copy after it ends, so the two bits can differ only inside the window.

``scripts/prove_copy_window.py`` prepares the block as ``scripts/prove_mutant.py`` does (clock gates as enables,
macros cut at their pins, every register at zero) and adds the window register and the lemma as an output. A search
of 40 cycles looks for a counterexample. Plain k-induction stays open, as in the first two attempts, so the proof
runs IC3 (ABC's ``pdr``) on a localization abstraction (``&gla``, stable for 36 of 60 cycles), which keeps the registers that the lemma needs and turns the
rest into free inputs. IC3 returns an inductive invariant of that abstraction, which ABC checks. Since free inputs
only add behaviour, the invariant proves the lemma on the full block.

For the mutant, the paired miter of ``scripts/prove_mutant.py`` gets the same window register on the side of the
design as written and one more flag, the two active bits differing outside the window. The lemma enters as an
assumption: a register remembers a cycle in which the design as written broke it, and nothing is flagged from that
cycle on. This is sound because the lemma was proved on that same design from the same start state. The make target
runs the lemma's proof first. On commit 1b39672 with these scripts:

.. code-block:: text

   make eco3-hand-mutant-proof
   PASS copy window lemma: the design as written: no hypothesis reaches the running-best compare while a copy runs
     or between a reset and the end of the next copy; no compare in the window in 40 cycles, inductive invariant of
     2120 clauses on 57 of 7500 registers (237 s)
   PASS mutant proof: patch active_every_entry.patch changes no output or macro pin, given the copy window lemma;
     8032 register bits paired, the active bits apart only inside the window, no difference in 16 cycles,
     induction closed within 2 (334 s)
   make eco3-copy-lemma-fails
   FAIL copy window lemma: patch copy_ignores_banks.patch: a hypothesis reaches the running-best compare inside
     the window in cycle 12 (123 s)
   make eco3-hand-mutant-proof-fails
   FAIL mutant proof: patch dirty_term.patch: an output or macro pin differs in cycle 3 (392 s)
   FAIL mutant proof: patch active_every_cycle.patch: register pairs part, or the active bits part outside the
     window, in cycle 5, see .../active_every_cycle/base.log (347 s)

``make eco3-hand-mutant-proof`` took 9 min 37 s in all, and ``make eco3-hand-mutant-proof-fails`` 12 min 28 s,
each on one core. Within the lemma's 237 s, the search of 40 cycles took 38 s, the abstraction 67 s and IC3 16 s.
A second run of all three targets, after a change to the script's comments, gave the same results and cycles
(lemma 246 s, mutant 334 s, demonstrations 136 s, 305 s and 320 s).
The lemma's failing demonstration starts a copy without waiting for both banks' passes
(``copy_ignores_banks.patch``), so the last hypothesis of a report reaches the compare while the copy runs. The
mutant proof's demonstration keeps the dirty-term mutant, which the search finds, and adds one that loads the
active bit in every cycle (``active_every_cycle.patch``), which differs outside a copy and so exercises the new
flag and the assumption.

=======  =====================================================  ===============================================
Attempt  Pairing                                                Result and limit
=======  =====================================================  ===============================================
1        active bit free in every state                         undecided: induction open at 12 cycles (281 s),
                                                                because the bits may differ for as long as no
                                                                copy runs
2        active bit flagged where it differs outside a copy     base case failed in cycle 4: a reset in a
         (depths 20 and 28)                                     copy's second cycle leaves the bits apart until
                                                                the copy after reset
3        active bit flagged outside the copy window, with the   proved: induction closed within 2 cycles
         lemma proved on the design as written and assumed      (334 s), lemma proved in 237 s
=======  =====================================================  ===============================================

Two trials on the way did not decide the lemma and were not kept: IC3 on the whole block without the abstraction
had not finished after 1,060 s (stopped at its frame 30), and k-induction on the abstraction stayed open at 40
cycles. The lemma's invariant is checked only by ABC itself. Like the other mutant proofs, both start with every
register at zero, so states that no reset reaches are not covered.

Own checks
----------

.. code-block:: text

   PASS scan shift: 8 chains of 1025 to 1026 flops, 64-bit pattern back after the chain length
   PASS reset (rtl): sinr_ready, res_valid and res_data known from edge 3 (a + 1 = 3) to edge 106, ...
   PASS reset (netlist): the same, on the ECO layout netlist
   PASS Vt mix: 219 SLVT of 45886 cells (0.48%, limit 28%)
   PASS clock tree: insertion 217.2 ps (limit 350) over 8219 sinks, skew 7.6 ps (limit 30) over 114 port registers, SS
   PASS clock tree: insertion 161.0 ps, skew 7.3 ps, TT
   PASS clock tree: insertion 131.0 ps, skew 7.0 ps, FF
   pass scan chains: 8 chains of 1025 to 1026 flops, 8205 of 8205 flops chained, 2 synchronizer flops outside
   PASS levels eco2 to eco3
   PASS changed masks: no base layer differs, 12 metal and via layers differ

Each check has its failing demonstration. The new ones for B2: ``compare-levels-fails`` (a moved cell, a renamed
flop on another clock leaf, a renamed flop resized, an added cell and an M7 segment lifted to M8 all fail the
metal-only comparison), ``changed-masks-fails`` (above) and ``eco3-base-fails`` (the stage's base-layer guard stops
on a copy of B1 with one fill cell moved one site).

What failed on the way
----------------------

- The first stage run loaded ECO 2's ``in_head[60]`` net (``eco2_net04``, an INVx1 at x = 83 um driving a load at
  x = 195 um). The stage's own report showed 335 to 342 ps of slew at SS on that net. The decode now takes
  ``in_head[60]`` from the INVx3 beside the parser, and the same report shows no slew over the limit.
- No run missed timing, slew or hold after that, so no other spare, neighbour or layer was tried.

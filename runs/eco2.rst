ECO 2: rank-restriction bitmap
==============================

ECO 2 adds configuration code 4, whose 4-bit bitmap takes restricted ranks out of the search, and gives the B1
stepping. Its stage (``eco/eco2/eco.tcl``) runs on the routed ECO 1 database. The level ``elmvale_csi_eco2`` was
signed off on commit 906003e by ``make signoff-run LEVEL=elmvale_csi_eco2 SIGNOFF_EXTRA=--record``, followed by
``make eco2-checks``, ``make compare-levels`` and ``make loop-slack``. The A0 and ECO 1 layouts of that commit are
those that ``make signoff`` signed off on commit 3e461c7 (the ECO 1 DEF has the same SHA-256 sum). The first B1
record, on commit f38f502, had 4.5 ps of hold at FF (see Hold on the new scan links).

The patch
---------

``eco/eco2/patch.sv`` decodes a code-4 word from the input register, loads the shadow and active bitmaps, makes the
``dirty`` bit read as set to the A0 copy control, and makes ``e_over`` read as set for a restricted rank at the loads
that end at the running best. Synthesis mapped it to 26 gates, of which 9 went to spare gates of the parser clusters.
The eight flops of the bitmaps are spare flops renamed to the changed RTL's registers, so no clock sink was added.
Each joined the shortest scan chain just ahead of its nearest flop, through a BUFx4 halfway along the new link. The
stage then buffers any register input on a touched net with less than 10 ps of hold at the fast corner, which put one
BUFx2 ahead of ``u_ingress.shadow_restrict[0]/SI``.

=========================  ==============================================
Figure                     ECO 2
=========================  ==============================================
Cells added                26 (17 patch gates, 8 scan-link buffers, 1 hold buffer)
Spare gates used           9, and 8 spare flops
Cells moved                0
Cells removed              0 (the frozen check counts 8, see below)
Nets rerouted              84
Synthesis of changed RTL   41,553 cells (A0: 41,512)
Scan chains                1,025 to 1,026 flops (A0: 1,024 to 1,025)
=========================  ==============================================

The sign-off command's ``frozen`` check counts 34 cells added and 8 removed, because the eight renamed spare flops
appear under their new names. ``except`` in ``signoff/elmvale_csi_eco2.toml`` names these eight by name and the
two register globs (section Frozen exception), and the goal on cells added and moved (``eco_cells``, at most 200) reads 34. The project's own comparison counts 26
added cells and 17 spares used, and finds the outline, pins and the 528 clock-tree cells of A0 unchanged, with 8219
sinks before and after.

Loop slack
----------

.. code-block:: text

   B1:    loop slack 206.9 ps to u_rate_search.best_rate[2]$_DFFE_PP_/D
          patch slack 206.9 ps through eco1_best_valid_seen_n to u_rate_search.best_rate[2]$_DFFE_PP_/D
          patch slack 305.8 ps through eco2_dirty_seen_n to u_ingress.copy_cqi[1]$_DFFE_PP_/D
          patch slack 206.9 ps through eco2_rate_err_seen_n to u_rate_search.best_rate[2]$_DFFE_PP_/D

The worst running-best path now starts at the active bitmap (``u_ingress.cfg_restrict[0]``), goes through the
restriction lookup, the patched ``e_over`` bit and ECO 1's tie term into the A0 select, and has 207 ps of slack (A0:
259 ps, ECO 1: 246 ps). The first record's routing gave 204 ps.

Sign-off
--------

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        14 of 14 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 97 (control): .../eco2/src/rtl/log_accumulator.sv:61: ... add_last stuck at 1
           note: survivor 103 (control): .../eco2/src/rtl/log_accumulator.sv:45: ... check_wb stuck at 1
   figures: ... synth_cells=41553 ... power_mw=88.296 setup_slack_ns=0.13431 hold_slack_ns=0.008355 ... eco_cells=34
   SIGNOFF PASS elmvale_csi_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is A0's path (134.3 ps), and hold at FF is A0's 8.4 ps on the west input ``sinr_data[60]``. The bench
ran eleven runs, with ``ties`` and ``restrict``. The two mutant survivors are A0's, and both are proved to change no
output on this level's RTL (``make eco2-mutant-proof``, ``doc/design_review.rst``, section Surviving mutants); no
mutant of the new logic survived.

Hold on the new scan links
--------------------------

A renamed spare flop keeps its clock leaf, so the scan link that it takes over from a chain flop can meet a later
capture clock than the chain flop had. In the first record the link from
``g_slice[5].u_slice.g_lane[2].u_lane.table_sum[13]`` (clock at 108 ps) into ``u_ingress.shadow_restrict[0]/SI``
(clock at 134 ps) had 4.5 ps of hold at FF, the worst of the level and 3.9 ps below A0's worst. Both sign-off modes
time that pin. Hold inside a block can read a few picoseconds worse when the chip is timed flat, so this was too thin
to hand off. The ECO stage now times every
register input on a touched net at the fast corner with placement parasitics and buffers any under the flow's
10 ps hold margin (``eco_repair_hold``). ECO 1 has none, and its DEF is unchanged. ECO 2 has one:

.. code-block:: text

   [INFO ECO-0070] u_ingress_shadow_restrict_0__DFFE_PP__SI_hold4953 ahead of u_ingress.shadow_restrict\[0\]$_DFFE_PP_/SI, hold slack was 7.3 ps
   [INFO ECO-0071] 1 hold buffers on touched nets

======================================  ====================  ============================
Figure                                  f38f502               906003e
======================================  ====================  ============================
Hold at FF, worst (sign-off)            4.5 ps (scan link)    8.4 ps (``sinr_data[60]``)
Hold at FF, stage estimate after route  3.88 ps               9.96 ps
Setup at SS (sign-off)                  134.3 ps              134.3 ps
Cells added, frozen count               33                    34
======================================  ====================  ============================

Own checks
----------

.. code-block:: text

   PASS scan shift: 8 chains of 1025 to 1026 flops, 64-bit pattern back after the chain length
   PASS reset (rtl): sinr_ready, res_valid and res_data known from edge 3 (a + 1 = 3) to edge 106, ...
   PASS reset (netlist): the same, on the ECO layout netlist
   PASS Vt mix: 219 SLVT of 45886 cells (0.48%, limit 28%)
   PASS clock tree: insertion 217.1 ps (limit 350) over 8219 sinks, skew 7.6 ps (limit 30) over 114 port registers
   pass scan chains: 8 chains of 1025 to 1026 flops, 8203 of 8203 flops chained, 2 synchronizer flops outside
   PASS levels A0 to eco2

Frozen exception
----------------

ECO 1's database holds twelve spare flops, three in each of the clusters parser0, parser1, rate0 and rate1. ECO 2
renames eight of them, and the level's ``frozen`` check sees each as a cell and sink removed and one added. The
exception first read ``spare_*_flop*``, so the placement and clock-tree comparison also left out the four that ECO 2
does not use, two of which B2 takes later on the grounds that they kept their master, place and clock leaf. It now
names the eight and keeps the register globs:

.. code-block:: text

   except = ["spare_parser0_flop0", "spare_parser0_flop1", "spare_parser0_flop2", "spare_parser1_flop0",
             "spare_rate0_flop0", "spare_rate0_flop1", "spare_rate0_flop2", "spare_rate1_flop0",
             "u_ingress.shadow_restrict*", "u_ingress.cfg_restrict*"]

The stage log names each new register ("``u_ingress.shadow_restrict[0]$_DFFE_PP_`` from a spare") but not the spare
it took, so the eight come from ECO 1's and B1's routed DEF: every spare flop that is gone from B1 has a renamed
register of the same master (SDFHx1) at its place and orientation, and the other four stand in B1 as in ECO 1.

=======================  ===================================  ====================================================
Spare flop (ECO 1)       B1                                   Place (DEF units), orientation
=======================  ===================================  ====================================================
spare_parser0_flop0      ``u_ingress.shadow_restrict[0]``     191052 49950 FS
spare_parser0_flop1      ``u_ingress.shadow_restrict[1]``     190998 50490 FS
spare_parser0_flop2      ``u_ingress.shadow_restrict[2]``     190728 50220 FN
spare_parser1_flop0      ``u_ingress.shadow_restrict[3]``     200340 62370 S
spare_rate0_flop0        ``u_ingress.cfg_restrict[0]``        233226 98010 FS
spare_rate0_flop1        ``u_ingress.cfg_restrict[1]``        232524 97740 N
spare_rate0_flop2        ``u_ingress.cfg_restrict[2]``        232686 98280 FN
spare_rate1_flop0        ``u_ingress.cfg_restrict[3]``        243540 98010 FS
spare_parser1_flop1      unused, unchanged                    200826 62100 N
spare_parser1_flop2      unused, unchanged                    200772 62640 N
spare_rate1_flop1        unused, unchanged                    242892 97740 N
spare_rate1_flop2        unused, unchanged                    242784 98550 S
=======================  ===================================  ====================================================

The layouts were rebuilt from commit 72a032e (``make layout`` and ``make eco2-layout`` at 8 threads; commit 70eed2a
after it changes documents only): ECO 1's DEF 88a6e8d3..., B1's DEF d9b851d7... and GDS af982283..., equal to release
1.7's. On them, with B1's sources made again on 70eed2a and the configuration that commit e6233d3 holds (the runs
started before that commit, on the same file), ``signoff run signoff/elmvale_csi_eco2.toml --only frozen`` and then
the whole sign-off (``make signoff-run LEVEL=elmvale_csi_eco2``, 8 threads) gave:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 74 s
           note: clock_tree: frozen.except allows 16 changes
           note: placement: frozen.except allows 8 changes
   figures: ... setup_slack_ns=0.13431 hold_slack_ns=0.008355 ... eco_cells=34
   SIGNOFF PASS elmvale_csi_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every item of the check reads 0 changes, and its ``listed`` item finds no name in the exception that matches no
change. The 16 allowed clock-tree changes are the eight sinks removed and eight added, the 8 placement changes the
eight added cells, so none of the four unused spare flops moved or changed its clock leaf. The figures equal the
record run's. The check of ECO 2 alone on A0 (``eco/eco2-alone.toml``, next section) keeps the glob; that
configuration is no sign-off level and was not run again.

ECO 2 without ECO 1
-------------------

ECO 2 must not rest on ECO 1's cells or nets, so its stage also runs on A0 alone (``make eco2-alone-equiv``). It was
first shown on commit 2b0b9c7, before the scan-link buffers and the hold repair, and again on commit 6cb4bf6 with the
stage as it now stands. In the second run the stage added 24 cells (the hold buffer ahead of
``u_ingress.shadow_restrict[0]/SI`` among them) and rerouted 86 nets. The sign-off command's equivalence check proved
the result against A0's RTL with only ECO 2's RTL patch, and its frozen check passed against A0:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 87 s
   PASS  frozen       6 of 6 items passed, 106 s
   SIGNOFF PARTIAL elmvale_csi_eco2_alone (not signed off): 2 passed
   figures: cells_added=32 cells_removed=8 cells_moved=0 nets_rerouted=88

The first run gave ``cells_added=22 cells_removed=8 cells_moved=0 nets_rerouted=72`` with equiv and frozen passed (99
and 121 s). This level is not signed off.

What failed on the way
----------------------

- The hold repair's first stage run stopped at the buffer's name: the flow's session reads the RVT buffer views only
  for the input driver's corner and has no RVT layout view, so the repair uses ``BUFx2_ASAP7_75t_L``.
- The second record's first start stopped while make read its include files, because ``eco/eco.mk`` was being
  rewritten at that moment. It was started again on the same files.
- The first whole run failed ``electrical``: five pins over the 320 ps slew limit at SS (worst 347 ps), where a spare
  flop's QN drove both its patch gates and a scan link to a chain flop across the die. The stage now drives each new
  scan link through a buffer halfway, and the run above passed.
- Before that, the new flops had joined the chain of their nearest flop, which put four of them in each of two chains
  (1,024 to 1,029 flops), and the floorplan and scan check failed on the balance. They now join the shortest chains.
- The frozen check counted the renamed spare flops as sinks removed and added. They were listed under ``except`` by
  the glob ``spare_*_flop*``, which also exempted the four spare flops that ECO 2 leaves unused (section Frozen
  exception).
- The project's own equivalence job (``make equiv``) on the ECO 2 alone netlist ended INCONCLUSIVE after 19 minutes
  ("no relation between the registers was found"), because its synthesis hints come from the resynthesized netlist
  and not from the A0 netlist that the ECO edited. The sign-off command's check proved the same netlist in 99 s.

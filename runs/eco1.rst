ECO 1: tie rule of the running best
===================================

ECO 1 makes a rate tie go to the lower rank, then to the lower precoder index. ``make signoff
SIGNOFF_EXTRA=--record`` ran the ECO stage (``eco/eco1/eco.tcl``) on the routed A0 database on commit 3e461c7 and then
the whole sign-off of level ``elmvale_csi_eco1``. The figures below come from that run unless a line says otherwise.

The patch
---------

The patch module ``eco/eco1/patch.sv`` computes the tie term from the QN outputs of the rate-search registers and
clears the best's valid bit as the A0 compare sees it. Synthesis mapped it to 46 cells. Ten of them are inverters that
went to the spare INVx1 gates of the two rate-search clusters, and 36 are new cells placed beside the logic they join.
The legalizer moved only the new cells, and the router rerouted the touched nets.

=========================  ========
Figure                     ECO 1
=========================  ========
Cells added                36
Spare gates used           10
Cells moved or removed     0
Nets rerouted              112
Synthesis of changed RTL   41,541 cells (A0: 41,512)
=========================  ========

The cell and net figures are the sign-off command's ``frozen`` figures. The project's own comparison
(``make compare-levels``) gives the same counts and finds the outline, the 137 pins and their order, and the 528
cells of the clock tree with their places unchanged.

Loop slack
----------

The running-best compare and select closes in one cycle. ``make loop-slack`` times every path into the 42
running-best registers at SS on each level's routed DEF with its sign-off run's parasitics.

.. code-block:: text

   A0:    loop slack 259.4 ps to u_rate_search.best_rate[2]$_DFFE_PP_/D
   ECO 1: loop slack 246.0 ps to u_rate_search.best_rate[2]$_DFFE_PP_/D
          patch slack 283.1 ps through eco1_best_valid_seen_n to u_rate_search.best_rate[2]$_DFFE_PP_/D

The worst loop path is still A0's 18-bit compare. It lost 13.4 ps to the load that the patch's inputs add to the
rate registers. The path through the tie term has 283 ps of slack.

Sign-off
--------

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        13 of 13 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 96 (control): .../eco1/src/rtl/log_accumulator.sv:61: ... add_last stuck at 1
           note: survivor 102 (control): .../eco1/src/rtl/log_accumulator.sv:45: ... check_wb stuck at 1
   PASS  goals        5 of 5 items passed
   figures: ... setup_slack_ns=0.13429 hold_slack_ns=0.00837 ... eco_cells=36
   SIGNOFF PASS elmvale_csi_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is A0's 134.3 ps (the same path), and hold at FF 8.37 ps against A0's 8.38 ps. The bench ran ten runs
with the ties case, whose expected outputs come from the patched model. The two mutant survivors are A0's, and both
are proved to change no output on this level's RTL (``make eco1-mutant-proof``, ``doc/design_review.rst``, section
Surviving mutants); no mutant of the changed compare survived.

Own checks
----------

.. code-block:: text

   PASS scan shift: 8 chains of 1024 to 1025 flops, 64-bit pattern back after the chain length
   PASS reset (rtl): sinr_ready, res_valid and res_data known from edge 3 (a + 1 = 3) to edge 106, ...
   PASS reset (netlist): the same, on the ECO layout netlist
   PASS Vt mix: 218 SLVT of 45860 cells (0.48%, limit 28%)
   PASS clock tree: insertion 217.1 ps (limit 350) over 8219 sinks, skew 7.6 ps (limit 30) over 114 port registers

The floorplan and pin check passed on the ECO DEF as well.

What failed on the way
----------------------

- The first stage moved every functional load of ``best_valid`` onto the patched bit. Equivalence then failed on 62
  registers of the winner queue (``u_subband_pass.queue_entry``), which loads the winner on ``finish`` as well as on
  ``win_strobe``. Those entries are never read, but their next state differed. The stage now moves only the loads
  whose logic ends at the running-best registers (one gate here), and equivalence passed.
- Before and after figures from the stage's own log use estimated wires (placement, then global routing), so the
  loop figures above come from ``make loop-slack`` on extracted parasitics instead.

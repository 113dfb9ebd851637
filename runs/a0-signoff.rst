A0 sign-off
===========

``make signoff SIGNOFF_EXTRA=--record`` rebuilt the three-group design from synthesis to GDS on commit 936981c and ran
the whole sign-off and the project's own checks. This is the run that the README's figures come from, and its figures
are in ``signoff.csv``, which the sign-off command wrote.

Verdict
-------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: 38136 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 96 (control): rtl/log_accumulator.sv:61: ... add_last stuck at 1
           note: survivor 102 (control): rtl/log_accumulator.sv:45: ... check_wb stuck at 1
   figures: bench_report_cycles=2387 bench_result_latency_cycles=13 synth_cells=41512 die_area_um2=31255
            core_area_um2=29583 cell_area_um2=6898.2 wire_length_um=2.8045e+05 power_mw=88.284 period_ns=0.943
            setup_slack_ns=0.13429 hold_slack_ns=0.008377
   SIGNOFF PASS elmvale_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check (lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, power, corners, parasitics, electrical, sdc, constrained, exceptions, goals) passed too. Not applicable:
antenna (the kit has no antenna rules), frozen, rebuilt, levels and faults (nothing configured), and record (this run
wrote the record).

Own checks
----------

.. code-block:: text

   PASS scan shift: 8 chains of 1024 to 1025 flops, 64-bit pattern back after the chain length
   PASS reset (rtl): sinr_ready, res_valid and res_data known from edge 3 (a + 1 = 3) to edge 106,
        sinr_ready high 20 cycles after release
   PASS reset (netlist): the same
   PASS Vt mix: 218 SLVT of 45824 cells (0.48%, limit 28%), LVT 45606, RVT 0, not counted 86128 taps,
        fill and decaps and 10 fakeram_256x64
   PASS clock tree: insertion 217.1 ps (limit 350) over 8219 sinks, skew 7.6 ps (limit 30) over 114 port
        registers (65 west, 49 east), core_clk at 943 ps, extracted parasitics

The floorplan and constraint checks passed as well, and each check's failing demonstration failed as it should
(a turned macro, a broken chain link and two pins out of order; dropped east budgets and a missing pin; two swapped
chain links; a lost reset on ``res_valid``; every cell renamed to SLVT; a tightened skew limit and a damaged report).

Figures by corner
-----------------

=======  ==========  ==========  ======================
Corner   Setup (ns)  Hold (ns)   Mean clock arrival (ns)
=======  ==========  ==========  ======================
SS       0.134       0.026       0.202
TT       0.266       0.015       0.150
FF       0.321       0.008       0.120
=======  ==========  ==========  ======================

The shift mode has the same hold figures and over 6.5 ns of setup slack. Power on the workload run is 88.3 mW, of
which 64.8 mW is in the macros (their Liberty energy and the 3.5 mW each that the limits add) and 3.7 mW in
the clock, so the power and IR-drop figures rest on the SRAM's typical view and are estimates. The static drop is
1.04% (7.3 mV) with each rail fed over all of its M9 pin shapes. Utilization is 47.5% after the tree and repairs,
from 46.00% at the floorplan.

Not checked here: the B1 change orders, and IR drop against the chip's real bump plan.

Release 1.1
===========

Release 1.1 delivers A0 and B1, with B1's hold repair of the ECO 2 stage (``runs/eco2.rst``, section Hold on the new
scan links). It rests on one ``make signoff SIGNOFF_EXTRA=--release`` run from a clean checkout of commit 503fd34,
with an empty build folder, started on 22 December 2026, which took 75 minutes on 8 threads. The run rebuilt A0 from
synthesis to GDS, ran the ECO 1 and ECO 2 stages on the routed databases, and then ran the whole sign-off and the
project's own checks at each level in turn. With ``--release`` nothing may stand open, and the figures are held to
``runs/signoff.csv``. Release 1.0 (``runs/release-1.0.rst``) is replaced, because its B1 layout had 4.5 ps of hold at
the fast corner.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS elmvale_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   figures (B1): ... cell_area_um2=6905.8 ... setup_slack_ns=0.13431 hold_slack_ns=0.00835 ... eco_cells=34

``signoff/pending`` holds no row. The rebuilt DEFs have the same SHA-256 sums as those of the record runs (A0
a03ab11eb1bbd5e7..., ECO 1 88a6e8d35df03eed..., B1 d9b851d719419099...). The A0 and ECO 1 layouts are those of
release 1.0. The record check passed at every level, so the figures of this run lie within 2% of those that the
README gives (a slack within 2% of the period).

Own checks
----------

.. code-block:: text

   A0    PASS scan shift: 8 chains of 1024 to 1025 flops, 64-bit pattern back after the chain length
         PASS reset (rtl), PASS reset (netlist): sinr_ready, res_valid and res_data known from edge 3 to edge 106
         PASS Vt mix: 218 SLVT of 45824 cells (0.48%, limit 28%)
         PASS clock tree: insertion 217.1 ps (limit 350) over 8219 sinks, skew 7.6 ps (limit 30)
         floorplan: 5 passed, 0 failed; constraint check passed
   ECO 1 PASS scan shift: 8 chains of 1024 to 1025 flops
         PASS reset (rtl), PASS reset (netlist, on the ECO layout netlist)
         PASS Vt mix: 218 SLVT of 45860 cells (0.48%)
         PASS clock tree: insertion 217.1 ps, skew 7.6 ps
         floorplan: 5 passed, 0 failed
   B1    PASS scan shift: 8 chains of 1025 to 1026 flops
         PASS reset (rtl), PASS reset (netlist, on the ECO layout netlist)
         PASS Vt mix: 219 SLVT of 45886 cells (0.48%)
         PASS clock tree: insertion 217.1 ps, skew 7.6 ps
         floorplan: 5 passed, 0 failed (8203 of 8203 flops chained)
   PASS levels A0 to eco1: 36 added, 0 removed, 0 moved; outline, 137 pins and 528 clock-tree cells equal
   PASS levels eco1 to eco2: 26 added, 0 removed, 0 moved; 8 sinks from spare flops that were already sinks
   PASS levels A0 to eco2: 62 added, 0 moved

Each check's failing demonstration failed as it should at A0: a turned macro, a broken chain link and two pins out of
order; dropped east budgets and a missing pin in the constraints; two swapped chain links; a lost reset on
``res_valid``; every cell renamed to SLVT; a tightened skew limit and a damaged clock report. The level comparison's
demonstration failed on a moved clock buffer and pin and on a cut wire.

Not run
-------

- No check is marked not applicable for a missing input. Antenna is not applicable at every level, because the kit's
  technology LEF has no antenna rules; rebuilt, levels and faults have nothing configured, and A0 has no frozen table.
- The hand-off views are not part of ``make signoff``. The B1 views were rebuilt from the B1 record run of commit
  906003e by ``make handoff-b1`` and checked by ``make handoff-check-b1`` on commit 503fd34, and the A0 views are those
  of release 1.0 (doc/integration.rst).
- The mutant proofs are not part of ``make signoff`` (doc/design_review.rst, section Surviving mutants).
- ECO 2 alone on A0 was shown on commit 2b0b9c7 and again, after this run, on commit 6cb4bf6 (runs/eco2.rst). It is
  not part of the release.
- IR drop is judged with each rail fed over all of its M9 pin shapes, and every figure that touches the SRAM rests on
  its typical-only view, so power, IR drop and the SRAM paths are estimates.

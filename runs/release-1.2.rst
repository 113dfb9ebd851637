Release 1.2
===========

Release 1.2 delivers A0, B1 and the speed grade of B1 at 750 ps (``elmvale_csi_fast``, ``runs/fast.rst``). It rests on
one ``make signoff SIGNOFF_EXTRA=--release`` run from a clean checkout of commit 24b403f, with an empty build folder,
started on 23 December 2026 at 04:00, which took 119 minutes on 8 threads. The run rebuilt A0 and the speed grade from
synthesis to GDS, ran the ECO 1 and ECO 2 stages on the routed databases, and then ran the whole sign-off and the
project's own checks at each level in turn, the comparison of the released levels, and the grade's comparison with
B1. With ``--release`` nothing may stand open, and the figures are held to ``runs/signoff.csv``.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS elmvale_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures (grade): ... cell_area_um2=7009.6 ... power_mw=111.01 period_ns=0.75 setup_slack_ns=0.034611
                    hold_slack_ns=0.009386 ...

``signoff/pending`` holds no row. The record check passed at every level (17, 18, 18 and 17 items), so the figures of
this run lie within 2% of those of the record runs that the README gives.

Layouts against release 1.1
---------------------------

=====================  ====================================  =============================
Level                  SHA-256 of the routed DEF             Against
=====================  ====================================  =============================
A0                     a03ab11eb1bbd5e7...                   release 1.1, equal
A0 with ECO 1          88a6e8d35df03eed...                   release 1.1, equal
B1                     d9b851d719419099...                   release 1.1, equal
speed grade            1f91e92886a4cfc0...                   record run on 6962a78, equal
=====================  ====================================  =============================

The released levels come out as they were, so the grade's flow, constraints and make rules left them untouched.

Own checks
----------

.. code-block:: text

   A0    PASS scan shift: 8 chains of 1024 to 1025 flops
         PASS reset (rtl), PASS reset (netlist)
         PASS Vt mix: 218 SLVT of 45824 cells (0.48%, limit 28%)
         PASS clock tree: insertion 217.1 ps (limit 350), skew 7.6 / 7.3 / 7.1 ps at SS / TT / FF (limit 30)
         floorplan: 5 passed, 0 failed (utilization 46.02%); constraint check passed
   ECO 1 PASS scan shift, reset (rtl and netlist), Vt mix 218 SLVT of 45860 cells, clock tree as A0
   B1    PASS scan shift: 8 chains of 1025 to 1026 flops
         PASS reset (rtl), PASS reset (netlist)
         PASS Vt mix: 219 SLVT of 45886 cells (0.48%)
         PASS clock tree: insertion 217.1 ps, skew 7.6 / 7.3 / 7.0 ps at SS / TT / FF
         floorplan: 5 passed, 0 failed
   PASS levels A0 to eco1, eco1 to eco2, A0 to eco2 (528 clock-tree cells, outline and pins equal)
   grade PASS scan shift: 8 chains of 1025 to 1026 flops
         PASS reset (rtl), PASS reset (netlist)
         PASS Vt mix: 3258 SLVT of 47099 cells (6.92%, limit 28%)
         PASS clock tree: insertion 209.3 ps (limit 350), skew 16.3 / 10.9 / 10.0 ps at SS / TT / FF (limit 30)
         floorplan: 10 passed, 0 failed (utilization 46.17%, reported without a target; outline, pins, macros,
         supply pins and scan ports equal to B1)
   PASS levels eco2 to fast (outline, 137 pins, 10 macros, supply pins, 18 scan ports equal)

Each failing demonstration failed as it should: at A0 a turned macro, a broken chain link and two pins out of order,
dropped east budgets and a missing pin in the constraints, two swapped chain links, a lost reset on ``res_valid``, every
cell renamed to SLVT, and at every corner a skew and an insertion limit 0.1 ps under the figure, a clock period 1 ps
off and a damaged clock report; the level comparison on a moved clock buffer and pin and on a cut wire; for the grade
the same clock-tree demonstrations at 750 ps, a macro moved one site and two pins moved one track against B1, and a
pin, a scan port, a macro and a supply shape moved, and a die one site wider, in the footprint comparison.

Not run
-------

- Antenna is not applicable at every level, because the kit's technology LEF has no antenna rules; rebuilt, levels and
  faults have nothing configured, and A0 and the grade have no frozen table.
- The hand-off views are not part of ``make signoff``. The grade's views were built from its record run by ``make
  handoff-fast handoff-check-fast`` on commit d2b39a9 (doc/integration.rst); A0's and B1's are those of release 1.1.
- The mutant proofs are not part of ``make signoff``. The grade's RTL is B1's, file for file, and B1's proofs stand for
  it (doc/design_review.rst, section Surviving mutants).
- IR drop is judged with each rail fed over all of its M9 pin shapes, and every figure that touches the SRAM rests on
  its typical-only view, so power, IR drop and the SRAM paths are estimates.

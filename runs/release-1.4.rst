Release 1.4
===========

Release 1.4 adds the compact derivative (``elmvale_csi_compact``, ``runs/compact.rst``), B2's function in a die of
250.0 x 100.0 um, to A0, ECO 1, B1, B2 and the speed grade, and signs B2 off again with its ``frozen`` exception
narrowed to the two renamed spare flops. It rests on one ``make signoff SIGNOFF_EXTRA=--release`` run from a clean
checkout of commit 93412f9, with an empty build folder, started on 23 December 2026 at 23:09 and ended at 00:54 the
next day (105 minutes on 8 threads, ``taskset -c 0-7``), with exit 0. The run rebuilt A0, the speed grade and the
compact derivative from synthesis to GDS, ran the ECO 1, ECO 2 and B2 stages on the routed databases, and then ran
the whole sign-off and the project's own checks at each level in turn, B2's changed-mask list, the level
comparisons and the DEF and GDS checksums. With ``--release`` nothing may stand open, and the figures are held to
``runs/signoff.csv``.

An earlier release 1.4 run, on a clean checkout of commit 37a9fbf on the previous machine, signed A0 off and was then
cut off with that machine. It is not part of this record.

Commits after 93412f9 change only ``README.md``, ``runs/``, the compact layout's picture and one figure of the
specification's size table (A0's taps and end caps, 4,036 as the layout has them, not the floorplan estimate of
4,019). No recipe that ``make signoff`` runs changed, so the release was not run again.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS elmvale_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` holds no row. The lock check passed at every level (3 items each). The record check passed at
every level (17, 18, 18, 18, 17 and 17 items), so the figures of this run lie within 2% of those of the record runs
that the README gives; the compact level's record run is the one on commit e692d7a. B2's ``frozen`` check passed with
6 items, and its note reads ``clock_tree: frozen.except allows 4 changes``: the exception now names
``spare_parser1_flop1``, ``spare_parser1_flop2`` and the two register names they took, no longer every spare flop.

Layouts and checksums
---------------------

Every GDS is the flow's with its dates cleared (``scripts/gds_dates.py``), so a database gives one file. The sums are
from ``make layout-checksums`` in this run.

===========  ======================  ======================  ==============================================
Level        DEF (SHA-256)           GDS (SHA-256)           DEF and GDS against
===========  ======================  ======================  ==============================================
A0           a03ab11eb1bbd5e7...     2bd025b8c8673380...     release 1.3, both equal
ECO 1        88a6e8d35df03eed...     2c898a6cfdc0ec37...     release 1.3, both equal
B1           d9b851d719419099...     af9822833f4b730b...     release 1.3, both equal
B2           019e80477704ac67...     e02fe197440610d2...     release 1.3, both equal
speed grade  1f91e92886a4cfc0...     e50ce29b8dacb5c5...     release 1.3, both equal
compact      dd5a572ec2cff253...     1de7adc27b5999f1...     record run on e692d7a, both equal
===========  ======================  ======================  ==============================================

The five released levels keep their DEFs and GDS files. The compact sums equal those of the development build in
which its record run was made.

Changed masks of B2
-------------------

The same as in release 1.3: M2 to M7 and V1 to V6 differ between B1's and B2's GDS, and no base layer.

.. code-block:: text

   PASS changed masks: no base layer differs, 12 metal and via layers differ, 72 s

Own checks
----------

.. code-block:: text

   A0      PASS scan shift: 8 chains of 1024 to 1025 flops; reset (rtl), reset (netlist)
           PASS Vt mix: 218 SLVT of 45824 cells (0.48%, limit 28%)
           PASS clock tree: insertion 217.1 ps, skew 7.6 / 7.3 / 7.1 ps at SS / TT / FF
           floorplan: 5 passed, 0 failed; constraint check passed
   ECO 1   PASS scan shift, reset (rtl and netlist), Vt mix 218 SLVT of 45860 cells, clock tree as A0
   B1      PASS scan shift: 8 chains of 1025 to 1026 flops, reset, Vt mix 219 SLVT of 45886 cells, clock tree 217.1 ps
           floorplan: 5 passed, 0 failed
   B2      PASS scan shift: 8 chains of 1025 to 1026 flops, reset, Vt mix 219 SLVT of 45886 cells, clock tree 217.2 ps
           floorplan: 5 passed, 0 failed; PASS changed masks (above)
   PASS levels A0 to eco1, eco1 to eco2, A0 to eco2, eco2 to eco3 (metal only: 132020 cells in place, 2 renamed)
   grade   PASS scan shift: 8 chains of 1025 to 1026 flops, reset, Vt mix 3258 SLVT of 47099 cells (6.92%)
           PASS clock tree: insertion 209.3 ps, skew 16.3 / 10.9 / 10.0 ps at SS / TT / FF
           floorplan: 10 passed, 0 failed (utilization 46.17%; outline, pins, macros, supply pins and scan ports
           equal to B1)
   PASS levels eco2 to fast
   compact PASS scan shift: 8 chains of 1025 to 1026 flops; reset (rtl), reset (netlist)
           PASS Vt mix: 108 SLVT of 45882 cells (0.24%, limit 28%)
           PASS clock tree: insertion 205.0 / 152.0 / 123.1 ps, skew 13.7 / 10.1 / 9.0 ps at SS / TT / FF
           PASS clock arrival: mean over 8229 sinks against B1's 8219
                SS 191.3 against 202.2 ps (-10.9), TT 141.2 against 149.7 (-8.5), FF 113.4 against 120.5 (-7.1)
           floorplan: 9 passed, 0 failed (utilization 57.96%, die 250.000 x 100.000 um, 354 rows by 4549
           sites, 5 pin channels 10.010 um wide, pin names, sides and order equal to B1's, scan ports)
           spares: 6 passed, 0 failed (102 gates, 12 flops, 3 flops in each of 4 clusters, a BUFx2 in each)
   PASS gds dates at every level; DEF and GDS checksums above

Each failing demonstration failed as it should, among them, new in this release, the compact level's reset check
on damaged RTL, its clock-arrival comparison on a report cut short, its floorplan check on a moved macro, a flop in
a pin channel, swapped west pins and an unread row, and its spare report on a layout without a flop and an x2
buffer and on one whose component count disagrees.

Not run
-------

- Antenna is not applicable at every level, because the kit's technology LEF has no antenna rules; rebuilt, levels and
  faults have nothing configured, and A0, the grade and the compact level have no frozen table.
- The hand-off views are not part of ``make signoff``. The compact views were built and checked on commit 83747e8 from
  the compact record run (doc/integration.rst); those of the other four delivered levels with the scripts of commit
  f940bbb.
- The mutant proofs are not part of ``make signoff``. B2's hand-made survivor was proved by ``make
  eco3-hand-mutant-proof`` with the scripts of commit be564cf (doc/design_review.rst, section Surviving mutants); it was not run
  again for this release.
- IR drop is judged with each rail fed over all of its M9 pin shapes, and every figure that touches the SRAM rests on
  its typical-only view, so power, IR drop and the SRAM paths are estimates.

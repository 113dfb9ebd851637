Release 1.3
===========

Release 1.3 adds B2 (``elmvale_csi_eco3``, ``runs/eco3.rst``) to A0, ECO 1, B1 and the speed grade. It rests on one
``make signoff SIGNOFF_EXTRA=--release`` run from a clean checkout of commit 7c3d272, with an empty build folder,
started on 23 December 2026 at 14:45, which took 140 minutes on 8 threads and ended with exit 0. The run rebuilt A0
and the speed grade from synthesis to GDS, ran the ECO 1, ECO 2 and B2 stages on the routed databases, and then ran
the whole sign-off and the project's own checks at each level in turn, B2's changed-mask list, the level comparisons
and the DEF and GDS checksums. With ``--release`` nothing may stand open, and the figures are held to
``runs/signoff.csv``.

A first release run, on a clean checkout of commit d794824 earlier the same day, gave the same verdicts and the same
DEF and GDS sums, but its make run ended with exit 2 because one own check of the grade crashed (see The grade's
floorplan check). The run on 7c3d272 carries the fix and replaces it.

Commits after 7c3d272 add the proof of a patched mutant (``scripts/prove_mutant.py``, two make targets outside
``make signoff``) and documents. No recipe that ``make signoff`` runs changed, so the release was not run again.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS elmvale_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` holds no row. The record check passed at every level (17, 18, 18, 18 and 17 items), so the
figures of this run lie within 2% of those of the record runs that the README gives.

Layouts and checksums
---------------------

Every GDS is the flow's with its dates cleared (``scripts/gds_dates.py``), so a database gives one file. The sums are
from ``make layout-checksums`` in this run.

===========  ======================  ======================  ==============================================
Level        DEF (SHA-256)           GDS (SHA-256)           DEF against
===========  ======================  ======================  ==============================================
A0           a03ab11eb1bbd5e7...     2bd025b8c8673380...     release 1.2, equal
ECO 1        88a6e8d35df03eed...     2c898a6cfdc0ec37...     release 1.2, equal
B1           d9b851d719419099...     af9822833f4b730b...     release 1.2, equal
B2           019e80477704ac67...     e02fe197440610d2...     record run on 1d40c24, equal
speed grade  1f91e92886a4cfc0...     e50ce29b8dacb5c5...     release 1.2, equal
===========  ======================  ======================  ==============================================

The GDS sums of all five levels equal those of the development build's GDS files, which were written from that
build's own databases. Release 1.2 gave DEF sums only, so no GDS sum can be compared with it.

Changed masks of B2
-------------------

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
   PASS changed masks: no base layer differs, 12 metal and via layers differ, 104 s

Own checks
----------

.. code-block:: text

   A0    PASS scan shift: 8 chains of 1024 to 1025 flops
         PASS reset (rtl), PASS reset (netlist)
         PASS Vt mix: 218 SLVT of 45824 cells (0.48%, limit 28%)
         PASS clock tree: insertion 217.1 ps (limit 350), skew 7.6 ps at SS, and at TT and FF
         floorplan: 5 passed, 0 failed; constraint check passed
   ECO 1 PASS scan shift, reset (rtl and netlist), Vt mix 218 SLVT of 45860 cells, clock tree as A0
   B1    PASS scan shift: 8 chains of 1025 to 1026 flops, reset, Vt mix 219 SLVT of 45886 cells, clock tree 217.1 ps
         floorplan: 5 passed, 0 failed
   B2    PASS scan shift: 8 chains of 1025 to 1026 flops, reset, Vt mix 219 SLVT of 45886 cells, clock tree 217.2 ps
         floorplan: 5 passed, 0 failed
         PASS changed masks (above); the base-layer guard stopped on a moved fill cell (ECO-0087)
   PASS levels A0 to eco1, eco1 to eco2, A0 to eco2, eco2 to eco3 (metal only: 132020 cells in place, 2 renamed)
   grade PASS scan shift: 8 chains of 1025 to 1026 flops, reset, Vt mix 3258 SLVT of 47099 cells (6.92%)
         PASS clock tree: insertion 209.3 ps, skew 16.3 / 10.9 / 10.0 ps at SS / TT / FF
         floorplan: 10 passed, 0 failed (utilization 46.17%; outline, pins, macros, supply pins and scan ports
         equal to B1)
   PASS levels eco2 to fast (outline, 137 pins, 10 macros, supply pins, 18 scan ports equal)
   PASS gds dates at every level; DEF and GDS checksums above

Each failing demonstration failed as it should, among them, new in this release, the metal-only comparison on a moved
cell, a renamed flop on another clock leaf, a renamed flop resized, an added cell and an M7 segment lifted to M8, the
changed-mask list on a NAND2 moved 1.08 um (15 base layers), the stage's base-layer guard, and the checksum of a GDS
whose dates are set.

The grade's floorplan check
---------------------------

The grade's floorplan check compares its layout with B1's through the level comparison's readers. In the first run
(d794824) the metal-only mode had made the LEF reader return via layers too, and the floorplan check still took two
values, so it stopped:

.. code-block:: text

   FAIL footprint against the reference: not compared
        too many values to unpack (expected 2)
   floorplan: 5 passed, 1 failed

Its failing demonstration stopped on the same line. Commit f099cd3 takes the third value, and in the run on 7c3d272
the check passed with 10 items and its damaged copy failed on its macro, two pins and a scan port, as it should.

Not run
-------

- Antenna is not applicable at every level, because the kit's technology LEF has no antenna rules; rebuilt, levels and
  faults have nothing configured, and A0 and the grade have no frozen table.
- The hand-off views are not part of ``make signoff``. They were rebuilt and checked for all four delivered levels
  with the scripts of commit f940bbb (doc/integration.rst).
- The mutant proofs are not part of ``make signoff``. Both control survivors were proved on B2's RTL by ``make
  eco3-mutant-proof`` (doc/design_review.rst, section Surviving mutants).
- IR drop is judged with each rail fed over all of its M9 pin shapes, and every figure that touches the SRAM rests on
  its typical-only view, so power, IR drop and the SRAM paths are estimates.

Release 1.7
===========

Release 1.7 adds the tall derivative (``elmvale_csi_tall``, ``runs/tall.rst``), B3's function laid out afresh in a
100.0 x 250.0 um die, to A0, ECO 1, B1, B2, the speed grade, the compact and low-power derivatives and B3. It rests on
one ``make signoff SIGNOFF_EXTRA=--release`` run from a clean checkout of commit bfeadd9 in ``/work/release-1.7``,
with an empty build folder, started on 24 December 2026 at 16:46 and ended at 19:42 (176 minutes on 8 threads,
``taskset -c 0-7``, under ``env -i`` with an empty HOME and with ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set).
The run first checked its environment (``PASS environment: 66 items present (kit, flow, tools and the lock check)``),
rebuilt A0, the speed grade, the compact, low-power and tall derivatives from synthesis to GDS, ran the ECO 1, ECO 2,
B2 and B3 stages on the routed databases, and then ran the whole sign-off and the project's own checks at each level
in turn, the changed-mask lists of B2 and B3, the level comparisons and the DEF and GDS checksums. With ``--release``
nothing may stand open, and the figures are held to ``runs/signoff.csv``.

``make`` ended with exit 0: every sign-off, every own check and every failing demonstration passed as it should.

Commits after bfeadd9 add the tall level's equivalence proof (``tall/proofs.mk`` and an option of the equivalence
job in ``tools/``), reorder the landing checks and change ``README.md`` and ``runs/``. No recipe that ``make signoff``
runs changed.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS elmvale_csi: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_eco4: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS elmvale_csi_tall: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` holds no row. The lock check passed at every level (3 items each). The record check passed at
every level (17 or 18 items), so the figures of this run lie within 2% of those of the record runs; the tall level's
record run is the one on commit 1b7ffcd, whose verdict had 28 items because a record run has no record check. B2's
and B3's ``frozen`` checks passed as in release 1.6.

Layouts and checksums
---------------------

Every GDS is the flow's with its dates cleared (``scripts/gds_dates.py``). The sums are from ``make layout-checksums``
in this run.

===========  ======================  ======================  ==============================================
Level        DEF (SHA-256)           GDS (SHA-256)           DEF and GDS against
===========  ======================  ======================  ==============================================
A0           a03ab11eb1bbd5e7...     2bd025b8c8673380...     release 1.6, both equal
ECO 1        88a6e8d35df03eed...     2c898a6cfdc0ec37...     release 1.6, both equal
B1           d9b851d719419099...     af9822833f4b730b...     release 1.6, both equal
B2           019e80477704ac67...     e02fe197440610d2...     release 1.6, both equal
speed grade  1f91e92886a4cfc0...     e50ce29b8dacb5c5...     release 1.6, both equal
compact      dd5a572ec2cff253...     1de7adc27b5999f1...     release 1.6, both equal
low-power    ed85fffce971191f...     4fd0a52c22d39343...     release 1.6, both equal
B3           c76faa5abfaf3be3...     6370121319a3a57c...     release 1.6, both equal
tall         630aac06cff3963f...     fb901c95c9d62c10...     record run on 1b7ffcd, both equal
===========  ======================  ======================  ==============================================

The eight levels of release 1.6 keep their DEFs and GDS files, although the flow gained options for the tall level in
shared scripts (spare targets, scan stripes, input buffers beside macros, a twin ahead of each SRAM gate), each off
unless a level sets it. The failing demonstration of the checksum step, A0's GDS as the flow wrote it with its dates,
failed as it should (``FAIL gds dates: ... 153 of 153 library and structure records dated``).

Own checks
----------

The first eight levels gave the same figures as in release 1.6 (``runs/release-1.6.rst``). The tall level's, the
same as on its record run:

.. code-block:: text

   tall    floorplan: 8 passed (outline, macros, joints of 0.096 um on the 0.048 um grid, no blockage in the band,
           pins, scan chains, layers); footprint: 4 passed; spares: 8 passed (102 gates, 12 flops, each cluster
           within 30 um of its target)
           PASS scan shift: 8 chains of 1025 to 1026 flops; reset (rtl), reset (netlist)
           PASS Vt mix: 186 SLVT of 45700 cells (0.41%, limit 28%)
           PASS clock tree: insertion 230.2 / 171.4 / 139.5 ps over 8231 sinks, skew 14.2 / 10.4 / 8.8 ps at
                SS / TT / FF; clock arrival beside the low-power level
           PASS gate enables: 10 of 10 fakeram_256x64 instances each on a gate of its own (routed netlist)
           PASS gate enable timing: 10 enables, least setup +439.2 ps at SS, least hold +81.4 ps at FF
           PASS macro pin hold: 580 pins of 10 macros in 6 reports, worst 14.0 ps (FF func); low-power 12.5 ps
           PASS macro clock slew: 10 clk pins at FF TT SS, worst 33.4 ps (SS) against 227 ps
           power: 61.632 mW on the workload, the low-power level's 61.511 mW

Each failing demonstration failed as it should, among them the tall level's floorplan check on copies with touching
macros, a channel blockage in the band, a column off the grid and two pins exchanged, its footprint on a copy with a
moved pin, a turned macro and a missing supply shape, and its spare check on a copy without a gate.

Landing checks
--------------

A clean clone of commit fba66b5 passed ``.ci/run`` with 32 of 32 steps in 27.7 minutes (``env -i`` with an empty HOME,
``taskset -c 8-14``, mostly beside this release run, at most 17.2 GB), the tall level's placement, floorplan,
footprint, spare and gate-enable checks and early sign-off among them.

Not run
-------

- Antenna is not applicable at every level, because the kit's technology LEF has no antenna rules; rebuilt, levels and
  faults have nothing configured, and the levels other than B2 and B3 have no frozen table.
- The hand-off views and ``make tall-equiv-b3`` are not part of ``make signoff`` and were not run in this checkout.
  They ran in the development build on the same tall layout (DEF 630aac06...), as ``runs/tall.rst`` records.
- The trials and maps of the tall level were not run again.
- IR drop is judged with each rail fed over all of its M9 pin shapes, and every figure that touches the SRAM rests on
  its typical-only view, so power, IR drop and the SRAM paths are estimates.

Release 1.5
===========

Release 1.5 adds the low-power derivative (``elmvale_csi_lp``, ``runs/lp.rst``), the compact level with a clock gate
in front of each SRAM, to A0, ECO 1, B1, B2, the speed grade and the compact derivative. It rests on one ``make signoff
SIGNOFF_EXTRA=--release`` run from a clean checkout of commit e07a661 in ``/work/release-1.5``, with an empty build
folder, started on 24 December 2026 at 03:21 and ended at 05:28 (127 minutes on 8 threads, ``taskset -c 0-7``, under
``env -i`` with an empty HOME). The run rebuilt A0, the speed grade, the compact and the low-power derivatives from
synthesis to GDS, ran the ECO 1, ECO 2 and B2 stages on the routed databases, and then ran the whole sign-off and the
project's own checks at each level in turn, B2's changed-mask list, the level comparisons and the DEF and GDS
checksums. With ``--release`` nothing may stand open, and the figures are held to ``runs/signoff.csv``.

Every sign-off passed and every other step passed but one. ``make`` ended with exit 2, because the run's environment
had no ``PDK_ROOT``, and B2's changed-mask list reads the kit's layer map below it, so ``make changed-masks`` and its
failing demonstration stopped on the missing file. Both were then run in the same checkout and build folder with
``PDK_ROOT=/opt/pdk`` (``make changed-masks changed-masks-fails``, exit 0), with the results below. The whole release
was not run again.

A first release 1.5 run, on a clean checkout of commit dfc303b in ``/var/cache``, was stopped after A0's sign-off,
because the lock check had no ``../shared`` beside that checkout and was not applicable there. It is not part of this
record.

Commits after e07a661 change only ``README.md`` and ``runs/``. No recipe that ``make signoff`` runs changed.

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

``signoff/pending`` holds no row. The lock check passed at every level (3 items each). The record check passed at
every level (17, 18, 18, 18, 17, 17 and 17 items), so the figures of this run lie within 2% of those of the record
runs; the low-power level's record run is the one on commit d21aac3. B2's ``frozen`` check passed with 6 items and the
same exception as in release 1.4 (``clock_tree: frozen.except allows 4 changes``). Every PASS and FAIL line of release
1.4's run appears again in this run's log, but for the changed-mask lines, which the separate run gave as before.

Layouts and checksums
---------------------

Every GDS is the flow's with its dates cleared (``scripts/gds_dates.py``). The sums are from ``make layout-checksums``
in this run.

===========  ======================  ======================  ==============================================
Level        DEF (SHA-256)           GDS (SHA-256)           DEF and GDS against
===========  ======================  ======================  ==============================================
A0           a03ab11eb1bbd5e7...     2bd025b8c8673380...     release 1.4, both equal
ECO 1        88a6e8d35df03eed...     2c898a6cfdc0ec37...     release 1.4, both equal
B1           d9b851d719419099...     af9822833f4b730b...     release 1.4, both equal
B2           019e80477704ac67...     e02fe197440610d2...     release 1.4, both equal
speed grade  1f91e92886a4cfc0...     e50ce29b8dacb5c5...     release 1.4, both equal
compact      dd5a572ec2cff253...     1de7adc27b5999f1...     release 1.4, both equal
low-power    ed85fffce971191f...     4fd0a52c22d39343...     record run on d21aac3, both equal
===========  ======================  ======================  ==============================================

The six released levels keep their DEFs and GDS files. The low-power sums equal those of the development build in
which its record run was made.

Changed masks of B2
-------------------

The same as in release 1.4, from the separate run: M2 to M7 and V1 to V6 differ between B1's and B2's GDS, and no base
layer. The failing demonstration, a B1 GDS with one NAND2 moved by 1.08 um, found 15 base layers different.

.. code-block:: text

   PASS changed masks: no base layer differs, 12 metal and via layers differ, 57 s

Own checks
----------

A0, ECO 1, B1, B2, the speed grade and the compact level gave the same PASS lines as in release 1.4
(``runs/release-1.4.rst``). The low-power level's:

.. code-block:: text

   lp      PASS scan shift: 8 chains of 1025 to 1026 flops; reset (rtl), reset (netlist)
           PASS Vt mix: 141 SLVT of 45936 cells (0.31%, limit 28%)
           PASS clock tree: insertion 214.2 / 157.0 / 126.4 ps over 8229 sinks, skew 15.8 / 15.0 / 14.5 ps at
                SS / TT / FF
           PASS clock arrival: mean over 8229 sinks against the compact level's 8229
                SS 194.1 against 191.3 ps (+2.8), TT 142.9 against 141.2 (+1.6), FF 114.3 against 113.4 (+0.9)
           floorplan: 9 passed, 0 failed (utilization 57.99%, the compact level's settings, pins equal to the
           compact level's in names, sides and order)
           spares: 6 passed, 0 failed
           PASS gate enables: 10 of 10 fakeram_256x64 instances each on a gate of its own whose ENA reaches the
                register output behind the macro's ce_in with the same polarity (routed netlist)
           PASS levels compact to lp (outline, 137 pins, 10 macros, supply pins, 18 scan ports equal)
           PASS macro pin hold: 580 pins of 10 macros in 6 reports, worst 12.5 ps (FF func); compact 12.4 ps
           PASS macro clock slew: 10 clk pins at FF TT SS, worst 33.9 ps (SS) against 227 ps; compact 36.9 ps
   PASS gds dates at every level; DEF and GDS checksums above

Each failing demonstration failed as it should, among them, new in this release, the low-power level's reset check
on damaged RTL, its clock-arrival comparison on a report cut short, its floorplan check, its spare report, the
gate-enable trace on a netlist with two gates' enables exchanged and on one with an unreadable line, the footprint
comparison on a moved pin, macro and supply shape and on a wider die, and the SRAM-pin report with a margin and a slew
limit past the real figures, without a SPEF, with an unannotated net, an unreadable line and a missing macro.

Not run
-------

- Antenna is not applicable at every level, because the kit's technology LEF has no antenna rules; rebuilt, levels and
  faults have nothing configured, and A0, the grade, the compact and the low-power level have no frozen table.
- The hand-off views are not part of ``make signoff``. The low-power views were built and checked on 24 December 2026
  from its record run with the scripts of commit a57011b (doc/integration.rst); the compact views on commit 83747e8, and
  those of the other four delivered levels with the scripts of commit f940bbb.
- The proofs are not part of ``make signoff``. ``make lp-equiv-b2`` and ``make lp-mutants`` run in ``make ci``; a clean
  clone of commit 8899aac passed them (README). The mutant proofs of the two survivors and of B2's hand-made survivor
  were not run again for this release.
- IR drop is judged with each rail fed over all of its M9 pin shapes, and every figure that touches the SRAM rests on
  its typical-only view, so power, IR drop and the SRAM paths are estimates.

Release 1.6
===========

Release 1.6 adds the B3 stepping (``elmvale_csi_eco4``, ``runs/eco4.rst``), the report-only mode as a metal-only
change on the low-power level's routed database, to A0, ECO 1, B1, B2, the speed grade, the compact and the
low-power derivatives. It rests on one ``make signoff SIGNOFF_EXTRA=--release`` run from a clean checkout of commit
5ea844c in ``/work/release-1.6``, with an empty build folder, started on 24 December 2026 at 09:36 and ended at 11:41
(125 minutes on 8 threads, ``taskset -c 0-7``, under ``env -i`` with an empty HOME and with ``PDK_ROOT``,
``FLOW_HOME`` and ``PYTHON_EXE`` set). The run first checked its environment (``PASS environment: 66 items present
(kit, flow, tools and the lock check)``), rebuilt A0, the speed grade, the compact and the low-power derivatives from
synthesis to GDS, ran the ECO 1, ECO 2, B2 and B3 stages on the routed databases, and then ran the whole sign-off and
the project's own checks at each level in turn, the changed-mask lists of B2 and B3, the level comparisons and the DEF
and GDS checksums. With ``--release`` nothing may stand open, and the figures are held to ``runs/signoff.csv``.

``make`` ended with exit 0: every sign-off, every own check and every failing demonstration passed as it should.

Commits after 5ea844c change ``.ci/run`` (how pytest is installed), ``README.md`` and ``runs/``. No recipe that
``make signoff`` runs changed.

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

``signoff/pending`` holds no row. The lock check passed at every level (3 items each). The record check passed at
every level (17, 18, 18, 18, 17, 17, 17 and 18 items), so the figures of this run lie within 2% of those of the
record runs; B3's record run is the one on commit 6f55789, whose verdict had 29 items because a record run has no
record check. B2's ``frozen`` check passed with 6 items and the same exception as in release 1.5, and B3's with 6
items and ``clock_tree: frozen.except allows 4 changes``, the two spare flops that take the new registers' names.

B3's figures in this run: setup +144.5 ps at SS, hold +9.5 ps at FF, 61.511 mW on the workload (goal 70.0 mW),
``eco_cells=0``, 25,000 um2 die, result latency 13 and full report 2,387 cycles, and its bench passed 15 items. The
mutant check passed with the two control survivors known at every level (98 and 104 in this draw), and the drc check
found 30,619 markers in the 15 rules that stock blocks break too.

Layouts and checksums
---------------------

Every GDS is the flow's with its dates cleared (``scripts/gds_dates.py``). The sums are from ``make layout-checksums``
in this run.

===========  ======================  ======================  ==============================================
Level        DEF (SHA-256)           GDS (SHA-256)           DEF and GDS against
===========  ======================  ======================  ==============================================
A0           a03ab11eb1bbd5e7...     2bd025b8c8673380...     release 1.5, both equal
ECO 1        88a6e8d35df03eed...     2c898a6cfdc0ec37...     release 1.5, both equal
B1           d9b851d719419099...     af9822833f4b730b...     release 1.5, both equal
B2           019e80477704ac67...     e02fe197440610d2...     release 1.5, both equal
speed grade  1f91e92886a4cfc0...     e50ce29b8dacb5c5...     release 1.5, both equal
compact      dd5a572ec2cff253...     1de7adc27b5999f1...     release 1.5, both equal
low-power    ed85fffce971191f...     4fd0a52c22d39343...     release 1.5, both equal
B3           c76faa5abfaf3be3...     6370121319a3a57c...     record run on 6f55789, both equal
===========  ======================  ======================  ==============================================

The seven levels of release 1.5 keep their DEFs and GDS files. B3's sums equal those of the development build in
which its record run was made. The failing demonstration of the checksum step, A0's GDS as the flow wrote it with its
dates, failed as it should (``FAIL gds dates: ... 153 of 153 library and structure records dated``).

Changed masks
-------------

B2 against B1 gave release 1.5's result. B3 against the low-power level, new in this release:

.. code-block:: text

   PASS changed masks: no base layer differs, 12 metal and via layers differ, 59 s

The 12 layers are M2 to M7 and V1 to V6. The failing demonstration of each list, the reference GDS with one NAND2
moved by 1.08 um, found 15 base layers different.

Own checks
----------

A0, ECO 1, B1, B2, the speed grade, the compact and the low-power level gave the same figures as in release 1.5
(``runs/release-1.5.rst``); new is the low-power level's gate-enable timing, ``PASS gate enable timing: 10 enables,
least setup +435.1 ps at SS, least hold +90.1 ps at FF``. B3's:

.. code-block:: text

   eco4    PASS scan shift: 8 chains of 1025 to 1026 flops; reset (rtl), reset (netlist)
           PASS Vt mix: 141 SLVT of 45936 cells (0.31%, limit 28%)
           PASS clock tree: insertion 214.3 / 157.1 / 126.5 ps over 8229 sinks, skew 15.9 / 15.1 / 14.6 ps at
                SS / TT / FF
           PASS gate enables: 10 of 10 fakeram_256x64 instances each on a gate of its own (routed netlist)
           PASS gate enable timing: 10 enables, least setup +435.0 ps at SS, least hold +90.2 ps at FF
           PASS macro pin hold: 580 pins of 10 macros in 6 reports, worst 12.6 ps (FF func); low-power 12.5 ps
           PASS macro clock slew: 10 clk pins at FF TT SS, worst 33.9 ps (SS) against 227 ps
           PASS levels lp to eco4: outline, 137 pins and their order, 10 macros, supply pins, 18 scan ports equal;
                clock tree of 462 cells equal; 0 cells added, removed, moved, re-oriented or resized, 2 renamed;
                wiring differs on 45 nets, on M1 to M7 and V1 to V6
           power: 61.511 mW on the workload, the low-power level's 61.511 mW

Each failing demonstration failed as it should. New in this release are B3's: its scan shift, Vt mix, clock-tree,
gate-enable and SRAM-pin checks on damaged copies of its netlist, reports and parasitics; the level comparison
against the low-power level on B3 layouts with a cell added, moved or resized, a flop hung on another clock leaf, a
wire lifted, a wider die, and a moved pin, macro, supply and scan port (``FAIL levels lp to added eco4: cells`` and
six more); and the changed-mask list on a reference with one NAND2 moved. The low-power level's gate-enable timing
failed as it should on its demonstration (``FAIL gate enable timing: SS: negative setup slack at 1 of 10 enables,
least -1.0 ps``).

After the release
-----------------

In the same checkout and build folder, after the release run, with the same environment:

- ``make handoff-b3 handoff-check-b3`` wrote B3's hand-off views from this run's sign-off of ``elmvale_csi_eco4`` and
  timed them against it (14:05 to 14:11, exit 0), with B3's changed-mask list:

  .. code-block:: text

     PASS changed masks: no base layer differs, 12 metal and via layers differ, 52 s
     PASS hand-off b3: 2454 port paths within 1.08 ps of the sign-off run (tolerance 2 ps)
     PASS hand-off b3 model: no port's worst slack on the model is more than 0.96 ps above the layout netlist's
          (tolerance 7 ps)

- ``make eco4-hand-mutants``, with the copy-window lemma and the proof of the hand-made survivor first (14:05 to 14:12,
  exit 0, on 7 other cores beside the hand-off run):

  .. code-block:: text

     PASS copy window lemma: the design as written: no result strobe reaches the report-only mask while a copy runs
          or between a reset and the end of the next copy (73 s)
     PASS mutant proof: patch active_first_entry.patch changes no output or macro pin, given the copy window lemma;
          induction closed within 18 (145 s)
     PASS hand mutants: 12 of 13 caught, 1 proved equivalent (active_first_entry)

The B3 lines are shortened; the full lines are in the run's logs.

Not run
-------

- Antenna is not applicable at every level, because the kit's technology LEF has no antenna rules; rebuilt, levels and
  faults have nothing configured, and A0, the grade, the compact and the low-power level have no frozen table.
- The hand-off views of the other seven levels are not part of ``make signoff`` and were not built again for this
  release (their records name the commits that built them).
- ``make ci`` runs B3's bench, mutants and coverage on its patched RTL (``eco4-mutants``); a clean clone of commit
  b880c93 passed all 26 steps (README). The mutant proofs of the two control survivors and of B2's hand-made survivor
  were not run again for this release.
- Release 1.5's run log was not at hand, so this run's PASS and FAIL lines were compared with release 1.5's record,
  not line by line with its log.
- IR drop is judged with each rail fed over all of its M9 pin shapes, and every figure that touches the SRAM rests on
  its typical-only view, so power, IR drop and the SRAM paths are estimates. B3's power is the workload's, which holds
  no code-6 word.

Runs
====

One row for each run that decided something. Setup and hold are worst slacks in ps (setup at SS, hold at FF), TNS
is setup TNS in ps, overflow is global-route overflow, DRC is the router's markers after detailed routing, and area is
standard-cell area in um2 without taps, fill and macros. A dash means the run did not reach that figure.

======================  ========  ============  ========  =====  ======  ========  ====  ==========  ==========
Run                     Groups    Stage         Setup     TNS    Hold    Overflow  DRC   Cell area   Instances
======================  ========  ============  ========  =====  ======  ========  ====  ==========  ==========
`size`_                 1, 2, 3   synthesis     see run   -      -       -         -     see run     see run
`trial-placement`_      2         placement     +10.6     0      -2.8    0         -     4,543.8     34,286
`first-route`_          2         sign-off      +143.7    0      -31.4   0         0     5,626.6     -
`three-groups-route`_   3         sign-off      +144.5    0      -2.4    0         0     6,926.8     -
`a0-signoff`_           3         sign-off      +142.2    0      +6.8    0         0     6,916.7     50,028
`eco1`_                 3         sign-off      +134.3    0      +8.4    -         0     6,903.1     A0 + 36
`eco2`_ (f38f502)       3         sign-off      +134.3    0      +4.5    -         0     6,905.8     A0 + 61
`eco2`_ (906003e)       3         sign-off      +134.3    0      +8.4    -         0     6,905.8     A0 + 62
`fast`_ (42d9e56)       3         placement     -27.3     -58    -6.7    -         -     6,842.3     48,470
`fast`_ (42d9e56)       3         sign-off      +33.9     0      +4.8    0         0     6,964.6     50,817
`fast`_ west ports      3         placement     -190.0    -1838  -2.7    -         -     6,836.7     48,616
`fast`_ west ingress    3         placement     -60.4     -198   -10.8   -         -     6,845.8     48,540
`fast`_ west and east   3         placement     -132.4    -1092  -13.7   -         -     6,870.5     49,075
`fast`_ hold 15 ps      3         final         +18.2     0      +7.7    0         0     7,221.9     52,534
`fast`_ (6962a78)       3         sign-off      +34.6     0      +9.4    0         0     7,009.6     51,135
`eco3`_ first stage     3         ECO stage     +84.5     -      +10.0   -         0     6,905.8     B1 + 0
`eco3`_ (1d40c24)       3         sign-off      +134.3    0      +8.4    -         0     6,905.8     B1 + 0
`compact`_ 14 um        3         global route  +107.5    0      +10.0   0         -     7,035.0     49,590
`compact`_ 12 um        3         global route  +79.9     0      +10.0   0         -     7,025.3     49,695
`compact`_ 10 um        3         global route  +123.9    0      +10.0   0         -     7,001.8     49,392
`compact`_ (94118a2)    3         sign-off      +132.7    0      +9.0    0         0     6,899.5     -
`compact`_ (e692d7a)    3         sign-off      +135.5    0      +6.7    0         0     6,897.2     -
`lp`_ (d21aac3)         3         global route  +130.1    0      +10.0   0         -     7,010.9     49,446
`lp`_ (d21aac3)         3         sign-off      +144.5    0      +9.5    0         0     6,908.5     -
`eco4`_ (6f55789)       3         sign-off      +144.5    0      +9.5    -         0     6,908.5     lp + 0
======================  ========  ============  ========  =====  ======  ========  ====  ==========  ==========

.. _size: size.rst
.. _trial-placement: trial-placement.rst
.. _first-route: first-route.rst
.. _three-groups-route: three-groups-route.rst
.. _a0-signoff: a0-signoff.rst
.. _eco1: eco1.rst
.. _eco2: eco2.rst
.. _fast: fast.rst
.. _eco3: eco3.rst
.. _compact: compact.rst
.. _lp: lp.rst
.. _eco4: eco4.rst

The setup and hold figures of the sign-off rows are the sign-off command's, on extracted parasitics at every corner.
The placement row's are the flow's own, with estimated wires and ideal clocks. The ECO rows count instances as A0's
plus the cells that the ECOs added; their stages route incrementally, so they have no overflow figure.

The ``fast`` rows are the speed grade at 750 ps. Its placement rows are the flow's own figures at 750 ps with
estimated wires, and the row at stage final is the flow's report on the extracted layout of a trial that did not go
to sign-off. Its instance counts are the flow's, before fill.

The ``eco3`` rows are B2, the metal-only change on B1. Its first stage row holds the stage's own figures on
global-route parasitics, from a scratch run whose ``in_head[60]`` load broke the slew limit (see its record). B2
adds no instance, so its count is B1's.

The ``compact`` rows are B2's function in the 250.0 x 100.0 um die. Its global-route rows differ only in the width
of the pin channels, and their setup and hold are the flow's own on global-route parasitics. Its first sign-off row
is the first record run, whose timing models failed the hand-off check at two west inputs; the second is the record
run of the layout with each input's buffer moved to its pin, which replaced it.

The ``lp`` rows are the low-power derivative, the compact level with a clock gate in front of each SRAM. Its global
route row is the flow's own on global-route parasitics. It routed on its first layout, and its record run passed with
61.51 mW on the workload.

The ``eco4`` row is B3, the metal-only change on the low-power level, signed off on its own record run. B3 adds no
instance, so its count is the low-power level's.

The records of the releases are ``release-1.0.rst`` to ``release-1.6.rst``, one for each release, with its commit,
verdicts, checksums and own checks.

Sign-off figures by level
-------------------------

The specification's targets against the figures of the eight signed-off levels. A dash means that the target does
not apply to the level.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - A0
     - B1
     - B2
     - Grade (750 ps)
     - Compact (250 x 100 um)
     - Low power (lp)
     - B3 (lp, metal only)
     - Source
   * - Setup, 5% OCV, 28 ps uncertainty, ``func`` and ``shift``
     - >= 0
     - +134 ps (SS), +266 ps (TT), +321 ps (FF)
     - +134 ps (SS), +265 ps (TT), +321 ps (FF)
     - +134 ps (SS), +265 ps (TT), +321 ps (FF)
     - +34.6 ps (SS), +120 ps (TT), +164 ps (FF)
     - +135.5 ps (SS), +258 ps (TT), +315 ps (FF)
     - +144.5 ps (SS), +286 ps (TT), +335 ps (FF)
     - +144.5 ps (SS), +286 ps (TT), +335 ps (FF)
     - sign-off ``slack``
   * - Hold at SS, TT and FF, 8 ps uncertainty
     - >= 0
     - +8.4 ps (FF), +15 ps (TT), +26 ps (SS)
     - +8.4 ps (FF), +15 ps (TT), +26 ps (SS)
     - +8.4 ps (FF), +15 ps (TT), +26 ps (SS)
     - +9.4 ps (FF), +15.7 ps (TT), +27.2 ps (SS)
     - +6.7 ps (FF), +12.5 ps (TT), +23.1 ps (SS)
     - +9.5 ps (FF), +16.2 ps (TT), +26.4 ps (SS)
     - +9.5 ps (FF), +16.2 ps (TT), +26.5 ps (SS)
     - sign-off ``slack``
   * - Port budgets (west 380 ps, east 470 ps, from the mean clock arrival)
     - met
     - met
     - met
     - met
     - met, same picoseconds
     - met
     - met
     - met
     - sign-off ``sdc``, ``slack``
   * - Port-register skew at every corner
     - 5% or 30 ps
     - met
     - met
     - met
     - met
     - met (9.2 ps at SS)
     - met (10.7 ps at SS)
     - met (10.8 ps at SS)
     - sign-off ``clocks``
   * - Result latency
     - 14 cycles
     - 13
     - 13
     - 13
     - 13
     - 13
     - 13
     - 13
     - bench ``result_latency_cycles``
   * - Full report time
     - 2,500 cycles
     - 2,387
     - 2,387
     - 2,387
     - 2,387
     - 2,387
     - 2,387
     - 2,387
     - bench ``report_cycles``
   * - Clock insertion delay at SS
     - 350 ps
     - 217 ps
     - 217 ps
     - 217 ps
     - 209.3 ps
     - 205.0 ps
     - 214.2 ps
     - 214.3 ps
     - ``make clock-tree``, ``make fast-checks``, ``make compact-checks``, ``make lp-checks``, ``make eco4-checks``
   * - Skew between west and east port registers at SS
     - 30 ps
     - 7.6 ps
     - 7.6 ps
     - 7.6 ps
     - 16.3 ps (10.9 at TT, 10.0 at FF)
     - 13.7 ps (10.1 at TT, 9.0 at FF)
     - 15.8 ps (15.0 at TT, 14.5 at FF)
     - 15.9 ps (15.1 at TT, 14.6 at FF)
     - ``make clock-tree``, ``make fast-checks``, ``make compact-checks``, ``make lp-checks``, ``make eco4-checks``
   * - SLVT share of cells
     - 28%
     - 0.48% (218 of 45,824)
     - 0.48% (219 of 45,886)
     - 0.48% (219 of 45,886)
     - 6.92% (3,258 of 47,099)
     - 0.24% (108 of 45,882)
     - 0.31% (141 of 45,936)
     - 0.31% (141 of 45,936)
     - ``make vt-mix``, ``make fast-checks``, ``make compact-checks``, ``make lp-checks``, ``make eco4-checks``
   * - Static IR drop per rail, 3.5 mW per macro
     - 2%
     - 1.04% (7.3 mV)
     - 1.04% (7.3 mV)
     - 1.04% (7.3 mV)
     - 1.30% (9.1 mV), 4.4 mW per macro
     - 1.00% (7.0 mV), 0.99% on VDD
     - 0.60% (4.2 mV) on each rail; the chip keeps the compact level's remainder
     - 0.60% (4.2 mV) on each rail, as the low-power level
     - sign-off ``ir``
   * - Starting utilization at the floorplan
     - 46%
     - 46.00% (floorplan script), 46.02% (``make layout-check``)
     - same floorplan
     - B1's floorplan
     - 46.17%, B1's floorplan
     - 57.96%, fixed outline, no target
     - 57.99%, the compact floorplan
     - the low-power floorplan
     - ``make layout-check``, ``make fast-checks``, ``make compact-checks``
   * - Outline (die area 31,254 to 31,256 um2, compact level given)
     - 2.5 to 1
     - 279.612 x 111.780 um (31,255 um2)
     - unchanged
     - unchanged
     - equal to B1
     - 250.000 x 100.000 um (25,000 um2, goal 24,999 to 25,001)
     - equal to compact
     - equal to the low-power level
     - sign-off ``goals``, ``make compare-levels``, ``make compare-levels-fast``, ``make compare-levels-lp``, ``make compare-levels-eco4``
   * - Pins, macro orientation, signal layers M1 to M7, eight scan chains
     - as specified
     - met
     - met, chains of 1,025 to 1,026 flops
     - met, chains of 1,025 to 1,026 flops
     - equal to B1, chains of 1,025 to 1,026 flops
     - B1's names, sides and order respaced in the band, 10 um channels, chains of 1,025 to 1,026 flops
     - equal to compact, chains of 1,025 to 1,026 flops
     - equal to the low-power level, chains of 1,025 to 1,026 flops
     - ``make layout-check``, ``make eco2-checks``, ``make eco3-checks``, ``make fast-checks``, ``make compact-checks``, ``make eco4-checks``
   * - Scan shift through every chain
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
     - ``make scan-shift``, ``make eco2-checks``, ``make eco3-checks``, ``make fast-checks``, ``make compact-checks``, ``make eco4-checks``
   * - Control outputs known after reset (four states)
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
     - passes
     - ``make reset-known``, ``make eco2-checks``, ``make eco3-checks``, ``make fast-checks``, ``make compact-checks``, ``make eco4-checks``
   * - DRC and LVS (ASAP7: no error class beyond a stock block's)
     - clean
     - clean
     - clean
     - clean
     - clean, no new marker class
     - clean, no new marker class
     - clean, no new marker class
     - clean, no new marker class
     - sign-off ``drc``, ``lvs``
   * - Cells added and moved by each ECO
     - 200
     - -
     - ECO 1: 36 added, ECO 2: 26 added, none moved
     - none added, moved or resized; 13 spare gates and 2 spare flops used
     - -
     - -
     - -
     - none added, moved or resized; 13 spare gates and 2 spare flops used
     - sign-off ``frozen``, ``make compare-levels``
   * - Clock tree, outline and pins against A0
     - unchanged
     - -
     - unchanged (528 tree cells)
     - unchanged against B1, base layers and fill too; changed masks M2 to M7 and V1 to V6
     - own tree; outline, pins, macros and supply pins equal to B1
     - own tree and outline; pin names, sides and order equal to B1
     - own tree; outline, pins, macros and supply pins equal to compact
     - unchanged against the low-power level, base layers, fill and clock gates too; changed masks M2 to M7 and V1 to V6
     - sign-off ``frozen``, ``make compare-levels``, ``make changed-masks``, ``make compare-levels-fast``, ``make compare-levels-eco4``, ``make eco4-changed-masks``
   * - Size
     - about 50,000 instances
     - 45,824 cells, 4,036 taps and end caps (1,320 taps, 2,716 end caps), 10 macros
     - 45,886 cells, 4,036 taps and end caps, 10 macros
     - as B1
     - 47,099 cells, taps and end caps as B1, 10 macros
     - 45,882 cells, 3,510 taps and end caps (882 taps, 2,628 end caps), 10 macros
     - 45,936 cells, 3,510 taps and end caps as compact, 10 macros and 10 SRAM clock gates
     - as the low-power level
     - layout
   * - Power on the workload
     - none; 70.0 mW for lp
     - 88.3 mW, 64.8 mW of it in the macros (estimate)
     - 88.3 mW (estimate)
     - 88.3 mW (estimate)
     - 111.0 mW, 81.2 mW of it in the macros (estimate)
     - 88.37 mW, 64.8 mW of it in the macros (estimate)
     - 61.51 mW, 38.2 mW of it in the macros (estimate); at most 65.4 mW under full traffic (estimate)
     - 61.51 mW (estimate), as the low-power level; the workload holds no code-6 word
     - sign-off ``power``

The figures come from the record runs: A0's from ``make signoff SIGNOFF_EXTRA=--record`` on commit 3e461c7, B1's
from the B1 level's whole run with ``--record`` on commit 906003e (``eco2.rst``), B2's from its whole run with ``--record``
on commit 1d40c24 and ``make eco3-checks compare-levels changed-masks`` on the same layout (``eco3.rst``), the grade's
from its whole run with ``--record`` on commit 6962a78 and ``make fast-checks`` on the same layout (``fast.rst``), and the
compact level's from its whole run with ``--record`` on commit e692d7a and ``make -k compact-checks`` on the same layout,
in which all but the clock-arrival comparison with B1 ran and passed (``compact.rst``). The grade's setup and hold
figures are at 750 ps, and its clock figures come from its own tree. The low-power level's come from its whole run
with ``--record`` on commit d21aac3 and ``make lp-checks lp-gate-enables compare-levels-lp lp-macro-hold`` on the same
layout (``lp.rst``). B3's come from its whole run with ``--record`` on commit 6f55789 and ``make eco4-checks
compare-levels-eco4 eco4-changed-masks`` on the same layout (``eco4.rst``). They are in ``signoff.csv``. Release 1.6's
run (commit 5ea844c) rebuilt the same layouts at all eight levels (equal DEF and GDS checksums) and its record check
held every figure to within 2% of these. Figures that touch the SRAM rest on its typical-only view and are
estimates.

The full report time is that of the workload run. ``make report-times`` reads every full report of every run, and its
worst is 2,405 cycles at B3 (Interface, section Measured report times).

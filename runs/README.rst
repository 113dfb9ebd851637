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

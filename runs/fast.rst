Speed grade at 750 ps
=====================

The speed grade ``elmvale_csi_fast`` is B1's RTL synthesized, placed and routed afresh for 750 ps at SS in B1's
outline, pins, macro row and supply pins (``make fast-layout``, build folder ``build/fast``). Its flow is the released
one with the floorplan settings fixed to B1's (``flow/fast/floorplan.mk``) and its own constraints
(``constraints/fast``). The record run was ``make signoff-run LEVEL=elmvale_csi_fast SIGNOFF_EXTRA=--record`` on
commit 6962a78.

The routed layout:

.. image:: ../doc/fast_layout.png
   :alt: Routed speed grade layout

Where A0's paths stand at 750 ps
--------------------------------

``make family-slack`` on A0's routed layout with its sign-off parasitics (release 1.1 layout, DEF a03ab11eb1bb...)
counts the endpoints with less than 193 ps of slack at 943 ps, which 750 ps would fail:

.. code-block:: text

   family lane_subtract   endpoints   450 worst   129.6 below   351 at g_slice[3]...grid_fraction[0]$_DFF_P_/D
   family lane_table_read endpoints  1260 worst   170.8 below    56 at g_slice[12]...table_sum[1]$_DFF_P_/D
   family rate_product    endpoints    18 worst   142.6 below     5 at u_rate_search.rate_value[14]$_DFF_P_/D
   family west_ready      endpoints     2 worst   156.7 below     1 at u_ingress.sinr_ready$_DFF_P_/D
   family other           endpoints 14560 worst   191.4 below     2 at u_ingress.stage_product_sum[15]$_DFF_P_/D
   total           endpoints 17073 worst   129.6 below   415

That is 415 endpoints, 351 of them in the lane subtract (worst -63.4 ps at 750 ps), as the plan expected. Our timer
reads A0's lane subtract 4.7 ps worse than sign-off (129.6 against 134.3 ps), so the count may be a few endpoints
high.

Synthesis at the real target
----------------------------

Synthesis of B1's RTL against the 750 ps flow constraints gave 42,041 cells, 8,205 flops and 12,792.7 um2 with the
macros, against 41,563 cells and 12,755.4 um2 at 943 ps. The area grew by 0.3%, and SLVT went from 1,051 to 3,373
cells. Its estimate of the layout missed the clock by 10 ps, on the ``res_data`` outputs, while the worst internal
paths were the rate product (+33 ps) and the lane table read (+40 ps). The lane subtract no longer appeared among them.

No RTL change was made. Each family that fails on A0's layout closed by synthesis at 750 ps and the repair after the
tree, and the one spare latency edge stays unused (result latency 13 cycles in the grade's bench run).

Placement, tree and routing
---------------------------

The first grade run (commit 42d9e56) placed at -27.3 ps with three failing endpoints, within 5% of the period
(37.5 ps). ``make family-slack`` on the
placed DEF with estimated wires:

====================  =========  ============  ============  ==============
Family                Endpoints  A0 at 750 ps  Grade placed  Grade sign-off
====================  =========  ============  ============  ==============
lane subtract         450        -63.4         +3.5          +34.6
lane table read       1,260      -22.2         +51.7         +62.4
rate product          18         -50.4         +19.7         +53.6
running-best loop     42         +66.4         +161.8        +159.6
SRAM read-back        48         +31.4         -27.4         +126.5
west ready decode     2          -36.3         -13.4         +35.7
west inputs           64         +68.7         +87.7         +111.6
east outputs          49         +58.8         +73.2         +73.7
====================  =========  ============  ============  ==============

All three columns are ``make family-slack`` at the slow corner. The A0 column is A0's slack on its sign-off
parasitics less 193 ps, the placed figures use an ideal clock, and the last column is the grade's record layout on
its sign-off parasitics. After the tree and its repair the worst was -8.6 ps (-4.2 ps in the record run), and at
global route +10.2 ps (+11.3 ps) with no overflow, so detailed routing went ahead. The router left no markers in
either run. The SRAM read-back (``read_select`` into ``read_sinr``, a select that fans out to 64 bits of each macro's
output and crosses the whole macro row) was the worst family at placement, and the repair after the tree closed it.

Placement against the data flow
-------------------------------

``scripts/placement_map.py`` counts each unit's registers, and all cells, in ten columns of 28 um from west to east.
On the grade's placement:

.. code-block:: text

   cells per column (x in um)       0    27    55    83   111   139   167   195   223   251   mean x
   all cells                      358  6369  5419  5538  5084  5899  5075  5571  4501   496    135.7
   ingress                          8    41    13    10    24   182   697   106    10     0    171.2
   sinr buffer                      0    40    21    46    60    37    43     5    43     0    135.4
   lane feed                        0     0     8    10    27     3    32    54   115     0    197.8
   slices                           1   986   882   865   804   763   287   981   146     0    121.9
   rate search                      0     0     0     1     1     4    19   201   197     0    220.4
   subband pass                     0     0     0     0     0     0     2     4   486   152    245.0

``doc/fast_placed.png`` (``make doc/fast_placed.png``) draws the same placement with each unit's registers in a colour
of its own: ingress red, SRAM buffer orange, lane feed yellow, slices green, rate search magenta, subband pass cyan,
and the other cells grey. ``doc/fast_layout.png`` is the routed layout.

.. image:: ../doc/fast_placed.png

The slices spread across the band, and the rate search and the result registers sit toward the east pins. The ingress
does not sit beside the west pins: it sits at about x = 171 um, between the lane feed and the rate search, and the
west edge column holds only input buffers and a few hundred cells. The ingress loads the table copy into every slice
and the rate search, writes the SRAMs and controls the read-back, and its ready decode reads state from the credit
count, the banks and the pass, so the placer pulls it toward the middle. Three placements tried to hold it to the
data flow with a placement region (``flow/fast/regions.tcl``, given as PRE_GLOBAL_PLACE_TCL with the variables
below) and were judged at placement:

================================================  ===========  ======  ================================================
Placement                                         Setup (ps)   TNS     Worst family
================================================  ===========  ======  ================================================
released settings                                 -27.3        -58     SRAM read-back -27.4, ready -13.4
66 west port registers in the west 20 um          -190.0       -1,838  ready -190.2, the rest of the ingress went east
all ingress registers in the west 40 um           -60.4        -198    SRAM read-back -60.6, ready -30.8
the same, rate search and result in east 50 um    -132.4       -1,092  SRAM read-back -132.6, lane subtract -24.0
================================================  ===========  ======  ================================================

Holding the whole ingress west also drew the rate search and the result registers west (mean x 61 and 69 um), and
holding those east in turn stretched the SRAM read-back across the die. Each trial made the worst family worse, so the
grade keeps the released placement settings, and the regions are not used. The nearly empty west and east columns
hold no timing-critical logic: the west inputs have +111.6 ps on the routed layout.

Hold at the fast corner
-----------------------

The first routed layout had +4.8 ps of hold at FF at sign-off (``sinr_data[39]`` into ``u_ingress.in_body[39]``),
under B1's released 8.4 ps. The repair had left 10.0 ps on every hold path on the estimates after the tree, and only
two groups lost about 5 ps of it on the routed layout: the west input registers, which the tree clocks 15 ps after
the mean arrival and whose only data delay is the input buffer, and the SRAM address pins, whose macro is clocked
about 10 ps after the address registers and holds for 50 ps.

============================================  ==========  ==========  =========  ============
Run                                           Setup (ps)  Hold (ps)   Hold bufs  Instances
============================================  ==========  ==========  =========  ============
repair margin 10 ps (released)                +33.9       +4.8        1,590      50,817
repair margin 15 ps everywhere                +18.2 (1)   +7.7 (1)    3,178      52,534
18 ps hold uncertainty at those two groups    +34.6       +9.4        1,757      51,135
============================================  ==========  ==========  =========  ============

(1) the flow's own final figures; this trial did not go to sign-off. A global 15 ps margin doubled the hold buffers for
2.9 ps. The grade's flow constraints (``constraints/fast/flow.sdc``) instead give the clock pins of the west input
registers and the SRAMs 18 ps of hold uncertainty, so that the repair aims 10 ps further there alone. The sign-off
constraints are unchanged. On the record layout ``sinr_data[39]`` has 12.8 ps, and the worst hold (+9.4 ps) is a scan
link inside slice 12 (``exp_value[3]`` into ``exp_value[1]/SI``), one of the many paths that the repair left at its
10 ps.

Record run
----------

The record layout is that of the run with the targeted hold uncertainty (the same DEF, SHA-256 1f91e92886a4...,
came out at six and at eight threads). Its whole sign-off:

.. code-block:: text

   figures: bench_report_cycles=2387 bench_result_latency_cycles=13 synth_cells=42031 die_area_um2=31255
   core_area_um2=29583 cell_area_um2=7009.6 wire_length_um=2.8264e+05 power_mw=111.01 period_ns=0.75
   setup_slack_ns=0.034611 hold_slack_ns=0.009386 timed_endpoints=34177 exceptions=6 excepted_endpoints=4
   SIGNOFF PASS elmvale_csi_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup paths at SS are the lane subtract (+34.6 ps) and the west ready decode from ``sinr_data[63]``
(+34.7 ps). The ready decode's path from ``sinr_valid`` itself is not the worst one of its register (``sinr_valid``
into ``in_valid`` has +129.6 ps). Hold at FF is +9.4 ps. The project's own checks on the same layout (``make
fast-checks compare-levels-fast`` with their failing demonstrations, all passed):

==============================================  ==============================  ==============================
Check                                           Grade                           B1
==============================================  ==============================  ==============================
scan shift                                      8 chains of 1,025 to 1,026      8 chains of 1,025 to 1,026
four-state reset, RTL and layout netlist        passes                          passes
SLVT share of cells                             6.92% (3,258 of 47,099)         0.48% (219 of 45,886)
insertion delay at SS                           209.3 ps                        217 ps
port-register skew, SS / TT / FF                16.3 / 10.9 / 10.0 ps           7.6 ps at SS
mean clock arrival, SS / TT / FF                192.2 / 141.7 / 113.4 ps        202.2 / 149.6 / 120.4 ps
utilization at the floorplan                    46.17%, reported                46.02%, A0's floorplan
outline, pins, macros, supply pins, scan ports  equal to B1                     -
==============================================  ==============================  ==============================

B1's mean arrivals are those of the integration notes (A0's sign-off, which B1 keeps with its tree). The grade's
tree arrives 7 to 10 ps earlier at every corner, which the integration notes carry to the chip. The power on the workload is
111.0 mW against B1's 88.3 mW (+26%), and the grade has 47,099 cells against B1's 45,886.

DRC marker classes
------------------

The sign-off DRC judges no marker of the classes that stock blocks break too, and runs its deck on 68 of the die's 336
windows. Counts by rule from each run's ``drc/violations.txt`` (``awk '{print $1}' | sort | uniq -c``), for A0's
release 1.1 layout and the grade's record layout:

=============  =========  =========
Rule           A0         Grade
=============  =========  =========
GATE.S.1       33         0
LIG.LISD.S.7   68         108
LIG.S.4-5      3,895      3,567
M1.S.2         4,021      3,720
M4.S.3         14         17
M4.S.4         8          7
M4.S.5         797        789
M5.S.5         26         48
V0.S.1         44         45
V1.S.4         1          0
V2.M3.AUX.2    4,103      4,033
V4.M5.AUX.2    8,606      8,432
V5.M6.AUX.2    3,023      2,871
V6.M7.AUX.2    5,932      5,896
V7.M8.AUX.2    7,931      7,553
total          38,502     37,086
=============  =========  =========

The grade's markers lie in 13 of A0's 15 classes, so no new class appears.

Not checked
-----------

- The placement trials were judged at placement only, and none was routed. The trial with a 15 ps hold margin was
  routed but not signed off.
- ``make family-slack`` timed the grade's first layout 0.7 ps more pessimistically than sign-off (33.2 against
  33.9 ps), and A0's lane subtract 4.7 ps more, in the last gate before the register.
- The DRC windows are drawn by the sign-off command, so the two layouts' counts come from different windows of the same
  size and number.

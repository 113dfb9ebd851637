Tall derivative in 100.0 x 250.0 um
===================================

The tall level ``elmvale_csi_tall`` carries B3's function (A0's sources with the ECO 1, ECO 2, ECO 3, low-power and
B3 patches) in a die of exactly 100.0 x 250.0 um, long from south to north, for the second carrier group's slot: the
channel estimator abuts its north edge, the report encoder sits across a channel to the south, and the clock spine
and test controller lie to the west. A hard block cannot be turned by 90 degrees in this library, so the level is
synthesized, floorplanned, placed, clocked and routed afresh at 943 ps (``make tall-layout``, build folder
``build/tall``). It has no patch of its own, so its RTL, bench, model and ports are B3's, with 13 cycles of latency
and B3's report cycles.

.. image:: ../doc/tall_layout.png
   :alt: Routed tall layout, two columns of five macros with the logic band between them
   :width: 300

Floorplan
---------

The die, core, macro places, band and pins are fixed settings of the level (``flow/tall/floorplan.mk``,
``flow/tall/macros.tcl``, ``flow/tall/pins.tcl`` and the committed pin order ``flow/tall/pin_order.txt``, written
by ``scripts/tall_pin_order.py``). They are derived as follows.

- Core. A 2.16 um margin at the south and west (8 rows and 40 sites) gives a core of 910 rows of 0.27 um and 1,770
  sites of 0.054 um, 95.58 x 245.70 um (23,484 um2) from (2.16, 2.16) to (97.74, 247.86). The north margin takes
  2.14 um and the east margin 2.26 um.
- Columns. Bank 0 stands on the core's west edge in MY and bank 1 in R0 at x = 81.00 um, a whole number of sites
  (1,460) from the core's west edge, with its east edge 0.02 um inside the core. Every macro's 139 signal pins on M4
  face the band. The macros of a column stand at a pitch of 42.096 um, a joint of 0.096 um (two M4 pitches), so
  that no two M4 supply stripes of stacked macros stand 0.048 um apart. A column is 210.384 um tall, and it stands in
  the middle of the core's height at y = 19.824 um (413 x 0.048 um), which leaves 17.66 um of full core width at the
  south end and 17.65 um at the north end. Macro 0 of each column is at the north, and every y (188.208, 146.112,
  104.016, 61.920 and 19.824 um) is a multiple of 0.048 um, so the pins stay on the M4 tracks.
- Band. The halo is 2.16 um at the pin edges and 1.08 um at the columns' ends, so the band between the columns runs
  from x = 21.04 to 78.84 um (57.8 um) and widens to the full core at both ends. The tap step places only taps and
  end caps (``flow/tall/tapcell.tcl``), with no placement blockage between the columns.
- Pins. ``sinr_*`` (64 data bits, valid, ready) stand on the north edge in bit order from x = 17.52 um eastwards at a
  pitch of about 1.0 um, and ``res_*`` (48 data bits, valid) on the south edge in bit order over the band, at about
  1.2 um. Clock, reset and scan are on the west edge on M4: ``clk`` at y = 124.992 um, the middle of the core, with
  ``rst_n``, ``scan_en`` and ``scan_mode`` beside it, and each chain's ``scan_in`` and ``scan_out`` beside the
  stripe of the core's height that the chain's flops take. The west pins beside the west column climb to M6 inside
  the die margin and cross the column on M6. In the routed DEF the wires of ``clk``, ``rst_n``, ``scan_en``,
  ``scan_mode`` and the scan inputs use M4, M5 and M6 within the 2.16 um margin.

``make tall-layout-check`` holds a layout to these settings: the core grid, the macro places and orientations, the
joints of 0.096 um and the 0.048 um grid, no placement blockage between the columns, the pins' edges and order, and
the scan chains. Its failing demonstration fails on copies with two touching macros, with the released channel
blockage between the columns, with a column off the grid and with two ``sinr_data`` bits exchanged. ``make
tall-footprint`` holds the outline, pin edges, layers and order, macro places and the supply pins on M8 and M9, and
fails on a copy with ``rst_n`` moved to the east edge, a turned macro and one M9 supply shape removed.

Synthesis
---------

The level synthesizes B3's patched sources afresh at the slow corner (``make tall-synth``):

====================  ============  ===============
Figure                Tall (B3)     Low power (B2)
====================  ============  ===============
Cells                 41,648        41,610
Registers             8,209         8,207
Area with macros      12,766.3 um2  12,764.6 um2
Area of the cells     5,743.9 um2   5,742.2 um2
SLVT cells            1,072         1,040
====================  ============  ===============

B3 adds two registers (the report-only mode and its shadow) and their decode. Both netlists come from the build of
this tree.

Congestion at global route
--------------------------

The maps below read the level's first layout at global route (``make tall-grt``), in the outline of
``flow/tall/floorplan.mk``. Its two columns of five macros stand along the west and east edges, the logic band lies
between their halos from x = 21.04 to 78.84 um, and the core is free at full width below y = 19.824 um and above
y = 230.208 um. The layout's databases are dated 2026-12-24
(``build/tall/layout/results/asap7/elmvale_csi/base/3_place.def`` at 15:16 UTC, ``5_1_grt.odb`` and ``route.guide``
at 15:19 UTC), from the tree of commit d17eeee with the level's first settings. The compact level was built to
global route beside it in the same tree (``make compact-grt``, ``5_1_grt.odb`` at 15:18 UTC). Its figures below are
within a point of those in the run record *Compact derivative in 250.0 x 100.0 um*.

The router's own report:

==========  ==========  ============
Layer       Tall usage  Compact usage
==========  ==========  ============
M2          10.2%       12.3%
M3          22.4%       18.0%
M4          19.9%       25.4%
M5          14.5%       8.7%
M6          11.0%       32.0%
M7          15.7%       6.9%
all         16.1%       16.8%
==========  ==========  ============

The first routes overflowed 20,634 tracks on 1,958 gcell edges (compact: 5,398 on 2,805), and the repair left none
in the final report. The wire length was 362,671 um (compact: 371,194 um). The router named its tightest area at
(51.3, 79.8) to (53.6, 82.1) um, 84% of what detailed routing can fill (compact: 90%, over the macro row at
(160.7, 8.0) to (163.0, 10.3) um).

``make tall-congestion`` maps the router's guides against the track supply per layer in 5 um bins
(``scripts/congestion_map.py --band-x``) and writes ``build/tall/congestion.txt`` and ``.png``. A bin belongs to the
region that holds its centre: the band is x 20 to 80 um by y 20 to 230 um, the ends are the full width below 20 um
and above 230 um, and the strips over the columns are x 0 to 20 and 80 to 100 um. The compact column is ``make
compact-congestion`` on the compact build, with its macro row mean in parentheses.

======  ==========  ============  ============  =============  ==========================================
Layer   Tall band   Tall north    Tall over     Compact band   Hottest tall bin (x, y in um)
        mean        and south     west and      (row)
                    ends          east columns
======  ==========  ============  ============  =============  ==========================================
M2      14.0%       5.2%, 3.8%    0.0%, 0.0%    16.6% (1.0%)   44% at (55-60, 110-115), within slices
M3      35.0%       11.4%, 9.4%   2.0%, 1.7%    30.7% (2.2%)   75% at (45-50, 75-80), within slices
M4      28.4%       8.2%, 7.9%    0.8%, 0.9%    33.7% (3.8%)   67% at (55-60, 110-115), slices and SRAM
                                                               buses
M5      20.1%       5.0%, 2.7%    4.0%, 4.3%    11.0% (4.7%)   50% at (50-55, 80-85), slices, SINR buffer
                                                               and SRAM buses
M6      14.2%       2.3%, 1.9%    1.1%, 0.7%    19.6% (24.5%)  42% at (40-45, 110-115), SRAM buses
M7      17.5%       3.6%, 1.0%    4.0%, 4.4%    5.0% (5.0%)    55% at (50-55, 80-85), SINR buffer and
                                                               slices
======  ==========  ============  ============  =============  ==========================================

Some of the hottest bins, with the classes of wire that fill them:

.. code-block:: text

   M3 (45-50, 75-80) um band: 75% (within slices 92%, within sinr buffer 5%, feed broadcast 1%)
   M3 (55-60, 110-115) um band: 75% (within slices 96%, SRAM buses 1%, feed broadcast 1%)
   M4 (55-60, 110-115) um band: 67% (within slices 78%, SRAM buses 21%, feed broadcast 1%)
   M4 (40-45, 110-115) um band: 58% (within slices 40%, SRAM buses 39%, clock 7%)
   M5 (50-55, 80-85) um band: 50% (within slices 42%, within sinr buffer 23%, SRAM buses 12%)
   M6 (40-45, 110-115) um band: 42% (SRAM buses 72%, within slices 15%, feed broadcast 11%)
   M7 (50-55, 80-85) um band: 55% (within sinr buffer 27%, slices to others 19%, within slices 17%)
   M7 (60-65, 90-95) um band: 47% (within slices 36%, feed broadcast 32%, within ingress 14%)
   band edge x = 21.04 um: M2 78 wires against 5454 tracks, M4 302 wires against 4383 tracks, M6 127 wires against 3287 tracks
   band edge x = 78.84 um: M2 88 wires against 5454 tracks, M4 244 wires against 4383 tracks, M6 167 wires against 3287 tracks

The vertical layers now carry the band's length. M3, M5 and M7 rise over the compact band (35.0, 20.1 and 17.5%
against 30.7, 11.0 and 5.0%), and M2, M4 and M6 fall, so the router's total use is about the compact level's
(16.1% against 16.8%). The hottest bin is at 75% (M3), three M3 bins passed 70% (compact: one, and two on M4), and
none passed 90%.

The hot places all lie in the middle of the band, at x 40 to 60 um and y 75 to 140 um. There the slice array fills
M2 to M4, and the SINR buffer's read-back select and the SRAM buses fill M5 to M7, with the feed broadcast at up to
a third of an M7 bin. The router's tightest area is in the same place. The ends and the strips over the columns carry
little (at most 11.4% on M3 at the north end, and 4.4% on M5 and M7 over the columns). The pin edges are not
crowded: 302 and 244 wires leave the band on M4 at its west and east edges, against 4,383 M4 tracks along each
column. The map counts a guide as one track per gcell that it crosses and takes every track of a layer as supply,
before the straps and the macro blockages. It compares layers and places and does not foretell overflow.

Placement against the data flow
-------------------------------

``make tall-placement-map`` reads the placed DEF of the same run and lists each unit's mean place, north to south
(``scripts/placement_map.py --flow north-south``, ``build/tall/placement_map.txt`` and ``.png``). The cells are each
unit's registers and clock gates, found by their instance names in the netlist. The read-back select is every gate
between the macros' read outputs and the read register. Its gates that take both banks' outputs form the join,
and each bank's row holds the gates that take that bank's alone, with its five ``read_select`` registers. The
10 to 90% column gives the spread in y. The last two columns give the mean distance from the input edge as a share
of the die's length (the north edge in the tall level, the west edge in the compact one), with the compact level's
from ``python3 scripts/placement_map.py --flow west-east`` on its placed DEF of the same tree.

====================  =====  ================  ======  ========  ======  ==========
Unit                  Cells  Plan              y (um)  y 10 to   x (um)  From input
                                                       90%               edge, tall
                                                                         (compact)
====================  =====  ================  ======  ========  ======  ==========
slice array           5,715  along the feed    147.2   71-220    49.5    41% (41%)
ingress port          68     north end         135.4   51-205    47.4    46% (32%)
SRAM read register    49     middle            120.2   111-129   49.0    52% (41%)
SRAM write registers  76     from the ingress  102.9   50-140    51.8    59% (49%)
read select bank 1    5      east pin edge     101.8   101-102   54.7    59% (55%)
read select join      240    middle            101.5   69-127    49.8    59% (43%)
read select bank 0    5      west pin edge     100.2   93-103    49.0    60% (50%)
parser                153    north end         74.6    41-142    57.6    70% (68%)
lane feed             249    middle            55.4    30-122    62.4    78% (81%)
shadow tables         874    north end         41.8    27-56     38.5    83% (83%)
rate search           423    south end         30.7    23-37     49.6    88% (90%)
subband pass          201    south end         25.1    19-35     55.7    90% (94%)
result FIFO           394    south end         12.5    7-17      50.4    95% (97%)
output registers      49     south end         9.0     7-12      50.9    96% (98%)
====================  =====  ================  ======  ========  ======  ==========

The slices form two columns (mean x 36 to 40 and 59 to 64 um) of seven, from slice 4 at y = 64.0 um to slices 2 and
3 at 217.6 um, with slice 13 alone at the top (223.8 um, x 48.6 um).

The placer follows the data flow at the south end only. The rate search, subband pass, result FIFO and output
registers stand in the flow's order beside the ``res_*`` pins. The rest does not follow the plan:

- The shadow tables (874 registers) sit at y = 42 um beside the rate search, not at the north end. Their
  configuration copy loads every slice and the rate search, and they sit beside the rate search in the compact level
  too.
- The parser and the lane feed sit south of the middle (75 and 55 um). The slice array fills the band from
  y = 60 um to its north end instead, so the feed broadcast runs north from y = 55 um to slices as far as 224 um.
- The ingress port's registers spread from 51 to 205 um (``in_body`` at a mean of 165 um, ``in_head`` at 59 um). Only
  the input buffers stand at the ``sinr_*`` pins.
- The read-back select is one tree, not one for each bank. Synthesis mixed the two banks' AND-OR selects, so every
  one of its 240 gates is reached from both banks' outputs (73 ``AO222``, 48 ``AO221``, 47 ``AO32``, 23 ``AO332``,
  one ``AO22`` and 48 ``OR3``). The tree stands at the middle of the band (x = 50 um, y = 69 to 127 um) rather than
  along the pin edges, so every macro's read bits run from its pin edge to the middle of the band. The SRAM buses
  (read and write) take up to 39% of the hottest M4 bins and 72% of the hottest M6 bin there.

Along the flow the order is nearly the compact level's. Every unit from the parser south stands within 4% of the die's
length of its compact place, and the tables, the parser and the lane feed are at the output end in both levels.

The final layout (below) places the same cells in the same places, since nothing ahead of the clock tree changed.
At its global route the router used 16.1% of the tracks with no overflow and named its tightest area at (51.3, 79.8)
to (53.6, 82.1) um, 83% full. ``make tall-congestion`` on it gives band means of 14.0, 34.8, 28.3, 19.8, 14.0 and 17.6%
on M2 to M7, each within 0.3 points of the first run's.

The first floorplan routed with no overflow and met timing at global route (+91.3 ps at SS), so none of the levers
that the plan lists for congestion (the columns' places along the height, the halo at the pin edges, the slice
array's shape, the feed's layers, an RTL patch) was needed. The columns stay in the middle of the height and the
RTL is B3's.

Placement trials
~~~~~~~~~~~~~~~~

The placer puts the ingress, tables, parser and lane feed south of the middle because they load every slice and the
rate search, write the SRAMs and control the read-back, and the ready decode reads state from the credit count, the
banks and the pass, as in the speed grade's layout. Four trials held units to the core's ends with placement regions
(``flow/tall/regions.tcl`` ahead of global placement, ``make tall-trial-NAME``, build folders ``build/tall-NAME``),
each judged at global route. They ran on the final settings of commit 1b7ffcd:

==================================================  ======  ========  ==============  =========================
Trial                                               Setup   Overflow  Wire length     Tightest area (um, full)
                                                    (ps)                              
==================================================  ======  ========  ==============  =========================
none, the placer's own order (the level)            +116.9  0         361,450 um      (51.3, 79.8), 83%
ingress registers in the north 40 um (north)        +101.6  39        389,532 um      (35.3, 205.2), 108%
the same, rate search and subband pass in the       +122.1  23        397,156 um      (35.3, 205.2), 106%
south 40 um (ends)
north 60 um, south 40 um (ends_60-40)               +105.0  39        387,762 um      (35.3, 185.8), 107%
north 60 um, south 60 um (ends_60-60)               +103.1  74        381,286 um      (36.5, 185.8), 110%
==================================================  ======  ========  ==============  =========================

Holding the ingress north alone drew the rate search, subband pass, result FIFO and output registers north with it
(mean y 163 to 190 um), and the slices went south, so the results ran the length of the die to the ``res_*`` pins.
Holding both ends (``ends``) gives the plan's order: ingress, parser and tables at y = 212 to 215 um, the lane feed
at 148 um, the slices around 124 um and the rate search, subband pass, FIFO and output registers at 34 to 39 um.
But the ingress and tables then fill the north end, and every trial overflowed at the lower edge of its north region,
where their wires turn south into the band. Deeper regions moved the hot spot and did not clear it. Each trial adds 6
to 10% of wire, so the level keeps the placer's order. The floorplan keeps the input buffers at the ``sinr_*`` pins,
so the long wires from the north edge lie behind them inside the block, and the ``res_*`` side follows the flow.

Clock tree
----------

The tree is the low-power level's: each macro's ``ICGx8DC`` gate leaves ``clk`` before the tree, is placed in the band
at its macro's clock pin, and hangs ahead of the registers on the net above the nearest register leaf's parent. In
this outline that net lies high in the tree. Five gates (bank 0's macros 0 to 2 and bank 1's macros 0 and 1) hung on
one level-3 net (``clknet_3_4_0_clk``, 199 um of wire after routing) and three more on another (129 um), so the
registers below those nets were slowed. The first sign-off run (same placement, gates hung directly) failed
its port-register skew at SS, 47.27 ps against 47.15 ps, with ``u_ingress.in_body[3]`` at 267.3 ps against a mean of
220.1 ps, and the level's own clock check read 51.0 ps of port-register skew at SS against 30 ps.

Each gate now hangs on a twin of the net's driver, fed from the net above it (``SRAM_GATE_BUFFERS``,
``sram_gate_buffer_0`` to ``_9``), so the wire out to the column loads the twin alone and the gate keeps the same
depth. A first version put the buffer below the net's driver instead; the macro edge then came 25 ps after its
write-data register at FF and the flow's final hold was +0.3 ps at ``wd_in`` of bank 1's macro 4, so it was not
kept. The own checks on the record run's parasitics (``make tall-level-checks``) give:

==============================  ======================  ======================
Figure                          Tall                    Low power
==============================  ======================  ======================
Insertion SS, TT, FF            230.2, 171.4, 139.5 ps  214.2, 157.0, 126.4 ps
Port-register skew SS, TT, FF   14.2, 10.4, 8.8 ps      15.8, 15.0, 14.5 ps
Mean clock arrival SS, TT, FF   218.1, 159.8, 127.8 ps  194.1, 142.9, 114.3 ps
==============================  ======================  ======================

The low-power column is from its run record. The chip balances its tree to the mean arrival, 23.9 ps later at SS than the low-power level's, because ``clk`` enters
at the middle of the west edge and the tree reaches 125 um north and south. The clock check names its two groups of
port registers west and east after the released pins. Here they are the 65 input-stream registers at the north and
the 49 result registers at the south. Sign-off's own port-register skew is 11.9, 10.9 and 10.9 ps at SS, TT and FF
over 128 port registers.

Slew after the hold repair
--------------------------

The global route stage repairs slew before it repairs hold. In the first layout its hold repair put ``BUFx2`` cells at
the head of three SRAM write-data buses of bank 0, each 5 macro pins along about 170 um of column edge, and sign-off
found 0.335, 0.329 and 0.329 ns of slew at SS against 0.32 ns. ``flow/tall/grt_post.tcl`` (``POST_GLOBAL_ROUTE_TCL``)
now gives every signal driver still over 280 ps on the stage's estimates a ``BUFx6f`` after it that takes the whole
net. The estimates read about 20% over the extracted slew on those buses (418 to 440 ps against 335 to 346 ps). On
the layout with the buffer below the gate's net the step buffered one driver (305 ps). On the final layout no driver
was over 280 ps, so it changed nothing, and sign-off's worst slew is within its limit.

Grid and power
--------------

The grid is the released one. At its M9 pitch of 21.6 um the narrow core holds five VDD and VSS pairs of M9 straps,
at x = 5.36 to 94.96 um, one pair over each column, and the long core twelve pairs of M8, every 21.6 um from
y = 5.36 um. These are the block's supply pins, five shapes a rail on M9 against the low-power level's twelve.

==============================  ==============  ==============
Figure (record run)             Tall            Low power
==============================  ==============  ==============
Static drop VDD, VSS            0.66%, 0.67%    0.60%, 0.60%
Worst place                     bank 1 macro 3  bank 0 macros
Power on the workload (TT)      61.63 mW        61.51 mW
Clock network                   3.53 mW         3.55 mW
Macros                          38.21 mW        38.21 mW
==============================  ==============  ==============

The drop is 4.65 and 4.66 mV against the 2% limit of 14 mV, at the east column's macro 3, farthest from the M9 pairs
in x. The power stands 8.37 mW under the 70.0 mW goal. ``make tall-power`` prints both sign-off reports' figures
side by side.

Spares
------

The spare step takes one target a cluster (``SPARE_TARGETS``) and keeps every window within the band. ``make
tall-spares`` counts 102 gates (28 a parser cluster, 23 a rate cluster, one ``BUFx2`` each) and 12 flops, and holds each
cluster within 30 um of its target, the reach of the step's window search:

=======  ===============  ==================================  ===============  ========
Cluster  Place (um)       Target logic                        Target (um)      Distance
=======  ===============  ==================================  ===============  ========
parser0  39.71, 52.33     ``u_ingress.cfg_*``                 45.31, 49.37     6.3 um
parser1  72.25, 24.32     ``u_ingress.dirty*``, ``copy_*``    53.52, 44.90     27.8 um
rate0    30.34, 14.28     ``u_rate_search.*``                 50.28, 30.02     25.4 um
rate1    70.28, 8.25      ``u_subband_pass.res_data*``        51.44, 9.08      18.9 um
=======  ===============  ==================================  ===============  ========

The parser's configuration decode and its dirty and copy control stand south of the middle with the rest of the
ingress, so the two parser clusters are not at the north end. The two targets are 9 um apart, the clusters must not
overlap, and the band around them is full, so parser1 took an emptier window 28 um away. The failing demonstration
fails on a copy without one gate and on one with parser0 moved to the south edge.

Scan
----

The stitch cuts the scan flops south to north into eight stripes (``SCAN_STRIPES = south_north``) and walks each as a
snake of 5 um rows, east along the first and west along the last, so both ends of a chain stand at the band's west
edge beside the chain's ports. The chains hold 1,025 to 1,026 flops, and ``make tall-level-checks`` shifts a 64-bit
pattern through every chain on the routed netlist.

Hold at the SRAM pins and the gates' enables
--------------------------------------------

``make tall-macro-hold`` times the 58 timed input pins of each macro at each corner in both modes, beside the
low-power level (both from this tree's sign-off parasitics). The lead is the mean clock arrival of the registers that
launch into a macro's pins less the macro's own:

======  ======  ===============  ===============  =================================  ===============================
Corner  Mode    Worst hold,      Worst hold, lp   Macro lead over its registers,     Lead, lp, mean (range) (ps)
                tall (ps)        (ps)             tall, mean (range) (ps)
======  ======  ===============  ===============  =================================  ===============================
FF      both    14.0             12.5             +6.1 (-1.9 to +10.7)               +19.3 (+14.4 to +22.9)
TT      both    32.4             31.3             +7.6 (-1.4 to +12.1)               +23.9 (+17.6 to +27.8)
SS      both    63.3             60.4             +9.6 (-1.6 to +16.3)               +31.4 (+23.1 to +36.1)
======  ======  ===============  ===============  =================================  ===============================

The twins keep the gates at the low-power level's depth, but the registers that launch into a column lie closer to
the tree's root than in the compact die, so the macros lead them by about 13 ps less, and bank 1's macro 0 lags its
registers by 1.9 ps at FF. The hold repair covers that: 1,809 hold cells (1,156 after the tree and 653 at global
route, against 1,807), 50 of them in the fan-in of the macro pins (44). The worst macro clock pin transition is 16.8,
22.5 and 33.4 ps at FF, TT and SS (low power 17.4, 23.1, 33.9) against the macro's 227 ps and sign-off's 60 ps at TT.

``make tall-gate-enable-timing`` times the ten gates' enables as clock-gating checks, one corner a timer session: at
least +439.2 ps of setup at SS (bank 0's macro 0) and +81.4 ps of hold at FF (bank 1's macro 4), each from its
``bank_enable`` register, against the low-power level's +435.1 and +90.1 ps. ``make tall-gate-enables`` traces each
gate's ``ENA`` on the routed netlist to the register behind its macro's ``ce_in``.

Sign-off
--------

The record run was ``signoff run signoff/elmvale_csi_tall.toml --out build/signoff/elmvale_csi_tall -j 7 --record``
on commit 1b7ffcd, on the layout with DEF 630aac06cff3963f... and GDS fb901c95c9d62c10..., and its row landed as
commit 35601f1:

.. code-block:: text

   SIGNOFF PASS elmvale_csi_tall: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_report_cycles=2387 bench_result_latency_cycles=13 synth_cells=41638 die_area_um2=25000
   core_area_um2=23484 cell_area_um2=6887.7 wire_length_um=2.6894e+05 power_mw=61.632 period_ns=0.943
   setup_slack_ns=0.13227 hold_slack_ns=0.008841

==============================  ======================  ======================
Figure                          Tall                    Low power (record)
==============================  ======================  ======================
Power on the workload (TT)      61.63 mW                61.51 mW
Setup at SS                     +132.3 ps               +144.5 ps
Hold at SS, TT, FF              +22.3, +14.8, +8.8 ps   +26.4, +16.2, +9.5 ps
Port-register skew at SS        11.9 ps                 10.7 ps
Static drop VDD, VSS            0.66%, 0.67%            0.60%, 0.60%
Cell area                       6,887.7 um2             6,908.5 um2
Wire length                     268,935 um              277,071 um
Utilization                     59.6%                   59.8%
Mutants caught                  30 of 30                30 of 30
==============================  ======================  ======================

The layout had no router violation and no DRC marker, and the SRAMs' views are typical only, so every figure that
touches them is an estimate, as at the other levels.

Own checks
----------

``make tall-own-checks`` ran on the record run's layout and parasitics, and ``make tall-own-checks-fails`` gave each
new check's failing demonstration:

- the floorplan check (8 items) and the footprint (4 items), above;
- the spare report (8 items), above;
- scan shift through 8 chains of 1,025 to 1,026 flops;
- the four-state reset on the patched RTL and on the layout netlist, with B3's ``result_strobe``;
- the Vt mix, 186 SLVT of 45,700 cells (0.41%);
- the clock tree at SS, TT and FF and the mean arrival beside the low-power level, above;
- the gate-enable trace and timing, the SRAM-pin hold and the macro clock slew, above;
- the power table beside the low-power level.

Equivalence with B3
-------------------

``make tall-equiv-b3`` proves the routed netlist (``6_final.v`` of the record run's layout) equal to B3's RTL, with
each SRAM as its simulation model on both sides and each gate read as an enable, as the low-power level's proof does
against B2, with ``scan_en`` held low and ``scan_out`` left out. With scan flops in the netlist the search found no
relation between the registers (no answer after 15 to 28 minutes, even with every SE pin tied low), so the job reads
each scan flop as a plain flop once its SE pin is shown held low by ``scan_en`` (tools/README.rst). The block job
passed (exit 0) in 3 min 41 s with 172,746 golden and 172,758 candidate registers, the twelve spare flops being the
difference, and the SINR buffer alone passed in 90 s. ``make tall-equiv-b3-fails`` found the buffer with bank 0's
first two gates on each other's enable different at ``read_sinr[14]``, found the routed netlist with one NAND2 made a
NOR2 different at ``res_data[19]``, and refused a netlist whose first scan flop takes its SE pin from ``rst_n``. The
exchange of two enables on the whole routed block ended with no answer after 17 min 39 s, so that demonstration
stands on the buffer alone, synthesized from the level's RTL, as at the low-power level.

Hand-off
--------

``make handoff-tall handoff-check-tall`` writes the level's views (GDS, abstract, timing models at each corner and
mode, netlist, SPEF, standalone constraints) into ``build/handoff/tall`` and times them against the record run. The
abstract holds all 135 signal pins on the edges and at the places of the pin order. The check found 2,412 port paths
within 0.13 ps of the sign-off run and no port's worst slack on the model more than 2.92 ps above the layout netlist's.
The input-stream hold check now reads the level's pin order and edge: at the north pins the worst hold is +13.44 ps
with the specification's driver (``sinr_data[20]``), +9.85 ps with an ideal edge (``sinr_data[63]``) and +13.61 ps on
the model. Its failing demonstration, the input budget cut by 10 ps, failed at 10.04 ps. The integration notes,
section Tall derivative, give the chip the pin edges and order, the mean clock arrival at each corner and the drop
remainder (1.34% on VDD and 1.33% on VSS, on the static drop).

What failed or went unchecked
-----------------------------

- The first sign-off run failed its port-register skew and three pins' slew (above), and the layout was changed
  for both before the record run.
- The north pin ``sinr_data[63]`` drives an ``INVx3`` that timing repair placed 47 um inside the die, so its pin net
  carries 6.5 fF against about 0.2 fF on the other inputs. The hand-off model is within 2.92 ps of the layout
  netlist there, inside the check's 7 ps, and the pin was left as it is.
- The drop remainder rests on the static drop on the workload. The low-power level gives the chip a smaller remainder
  for a write burst, and no such figure was made for this level.
- The clock check's port-register groups keep the released names west and east.
- The parser clusters stand south of the middle with the parser, and parser1 is 27.8 um from its target.

Compact derivative in 250.0 x 100.0 um
======================================

The compact level ``elmvale_csi_compact`` is B2's RTL (A0's sources with the ECO 1, ECO 2 and ECO 3 patches),
synthesized, placed, clocked and routed afresh at 943 ps in a die of exactly 250.0 x 100.0 um (``make
compact-layout``, build folder ``build/compact``). Its die, core, macro places and logic band are fixed settings
(``flow/compact/floorplan.mk``), and the rest of its flow is the released one with a larger spare mix
(``flow/compact/config.mk``), and a placement step of its own that moves each input's buffer to its pin
(``flow/compact/port_buffers.tcl``). No RTL patch was needed, so its RTL is B2's. The first record run was ``signoff
run signoff/elmvale_csi_compact.toml --out build/signoff/elmvale_csi_compact -j 8 --record`` on commit 94118a2 (row
landed as commit bfb3416). Its timing models failed the hand-off check at two west inputs, and the record run of the
layout that replaced it, the same command on commit e692d7a, landed as commit 83747e8 (see Input buffers at their
pins).

Synthesis of B2's RTL gave 41,596 cells, 8,207 flops and 12,758.6 um2 with the macros, at an estimated 0 ps of slack.
The whole flow to the final DEF takes about three minutes on 8 threads, so every attempt below ran to global route
at least.

The level is new in release 1.4, and its die is 80% of the released outline. The routed layout:

.. image:: ../doc/compact_layout.png
   :alt: Routed compact layout, 250.0 x 100.0 um

First global route on B1's arrangement
--------------------------------------

The first run kept B1's arrangement in the new outline: one row of ten macros along the south edge in five mirrored
pairs around 14 um pin channels (the row is 237.6 um long and leaves 4.0 um at each end of the 245.6 um core), B1's
pin order respaced within the 52.5 um logic band, and the released placement settings (density 0.60, routability and
timing driven). Placement put the cells where B1 has them: the slices as an array over the west four fifths of the
band, the rate search and the result FIFO at the east end, and the ingress tables beside the rate search. ``python3
scripts/placement_map.py`` on the placed DEFs of the 12 um trial and the record layout below gives a mean x of the
rate search of 226 um and of the ingress tables of 194 to 195 um, against 228 and 200 um in A0's. The cells took 6,788 um2 at placement, about 52% of the 13,000 um2 of the band that can take cells.

The router's own report at global route, with A0's (B1's placement) beside it:

==============  ==============  ==============
Layer           Compact usage   A0 usage
==============  ==============  ==============
M2              12.3%           8.5%
M3              18.0%           13.3%
M4              26.2%           19.4%
M5              8.6%            7.1%
M6              31.9%           24.7%
M7              6.2%            5.8%
==============  ==============  ==============

The first routes overflowed 4,604 tracks on 2,850 gcell edges (A0: 3,961 on 2,151), and the router's repair left
none (``GRT-9038 Overflow: 1 tracks`` in its last round, then none in the final report). The wire length was
371,843 um against A0's 373,033 um, so the wires did not grow with the smaller die; they stand closer.

``make compact-congestion`` maps the router's guides against the track supply per layer in 5 um bins
(``scripts/congestion_map.py``), and names the class of wire that fills each bin. The band means rise by about a
third over A0's, as the band's area falls from 17,720 to 12,900 um2:

==============  ===================  ===================  ===========================================
Layer           Compact band mean    A0 band mean         Hottest bin of the compact layout
==============  ===================  ===================  ===========================================
M2              17.3%                12.4%                49%, slices and SINR buffer, band foot
M3              31.5%                23.2%                71%, within the slices
M4              34.7%                26.0%                69%, slices and SINR buffer, band foot
M5              11.0%                8.4%                 35%, within the slices
M6              20.0% (row 23.9%)    14.7% (row 20.4%)    64% over the macro row, SRAM buses
M7              4.3%                 3.8%                 32% over the row, SRAM buses
==============  ===================  ===================  ===========================================

No bin of the band passed 71% on any layer, and the tightest place that the router named was 92% of what detailed
routing can fill, at (135.7, 9.1) um beside the pin edge of a bank 1 macro. The two groups of wires that the plan
named as the risk read as follows:

- The lane feed's broadcast to the slices (the feed registers' nets followed through their buffer trees) is about
  15,300 um of the 372,000 um. It is 70% of the demand in the hottest M7 bins of the band (23%), and 16% at most of
  an M4 bin. It runs over the array on M4, M5 and M7 and crowds no layer.
- The SRAM buses (70,500 um) run along the row over the macros on M6 to the read-back select at the middle of the
  band's foot. They fill the hottest M6 bins (62 to 64%), which lie over the macros of the middle pairs. Few of them
  leave the row through the channels: at the macro tops 44 to 104 wires crossed a 14 um channel upward, against about
  900 vertical tracks on M3, M5 and M7.

The hot spots are therefore inside the slice array on M3 and M4, at the band's foot where the slices meet the SINR
buffer's select, and over the middle of the macro row on M6. All have room at this density, so the slice array's
shape and place, the router's layer adjustments and the feed broadcast's layers were left as they are.

Channel width
-------------

The channels carry few wires, so the one lever taken was their width, which moves row length to the band's ends.
Each attempt is the same flow to global route with only ``MACRO_ROW_X`` changed (``/var/cache`` scratch builds of
the same commit, 8 threads):

=========  ==========  =======  ==============  =========  =========  ========  ========
Channel    Row (um)    End gap  Widest channel  Setup at   Hold at    Overflow  Tightest
                       (um)     load (wires)    grt (ps)   grt (ps)             place
=========  ==========  =======  ==============  =========  =========  ========  ========
14 um      237.6       4.0      104 of 900      +107.5     +10.0      0         92%
12 um      227.6       9.0      101 of 771      +79.9      +10.0      0         92%
10 um      217.6       14.0     55 of 643       +123.9     +10.0      0         93%
=========  ==========  =======  ==============  =========  =========  ========  ========

The setup figures are the flow's own on global-route parasitics. They move by tens of picoseconds from one
placement to the next and show no trend with the channel. We took 10 um, as the plan proposed. It leaves every
channel at less than a tenth of its vertical tracks, and it gives the band about 13.9 um at each end of the row
(about 1,100 um2 beside the macros, against 250 um2 at 14 um), where the ingress and the result port can sit.

Sign-off
--------

The 10 um layout routed with no marker from the router, and the first whole sign-off on it passed every check
but ``record``. The first record run, on commit 94118a2, gave the figures below. Its layout was replaced for the
hand-off check (next section), whose record run gives the level's current figures.

.. code-block:: text

   SIGNOFF PASS elmvale_csi_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_report_cycles=2387 bench_result_latency_cycles=13 synth_cells=41586 die_area_um2=25000
   core_area_um2=23479 cell_area_um2=6899.5 wire_length_um=2.7935e+05 power_mw=88.346 period_ns=0.943
   setup_slack_ns=0.13271 hold_slack_ns=0.00897

==============================  ======================  ======================
Figure                          Compact (record run)    B1 (sign-off)
==============================  ======================  ======================
Setup at SS, TT, FF             +132.7, +267.2, +318.4  +134.3, +265, +321
Hold at SS, TT, FF              +26.0, +15.2, +9.0      +26, +15, +8.4
Port-register skew at SS        12.3 ps                 6.8 ps
Mean clock arrival SS, TT, FF   195.4, 143.7, 115.0 ps  202.3, 149.7, 120.5 ps
Static drop VDD, VSS            0.99%, 1.00%            0.99%, 1.04%
Power on the workload (TT)      88.35 mW                88.30 mW
Cell area                       6,899.5 um2             6,905.8 um2
Wire length                     279,349 um              283,571 um
==============================  ======================  ======================

The B1 column is the sign-off command's on B1's release layout (DEF d9b851d7...), and the skew and arrival rows are
the command's ``clocks`` figures at the 129 port registers in both columns. The compact tree arrives 5 to 7 ps
earlier than B1's at every corner.

The worst setup path is the lane subtract again, ``g_slice[7]`` ``beta[0]`` into ``grid_fraction[0]`` of lane 0.
``make family-slack`` on the record layout with its SS parasitics, against B1's release layout, counts the endpoints
under 200 ps:

====================  =========  ==============  ==============
Family                Endpoints  Compact worst   B1 worst
====================  =========  ==============  ==============
lane subtract         450        +131.6          +129.6
lane table read       1,260      +162.4          +137.4
rate product          18         +140.0          +142.5
running best          42         +285.6          +206.9
SRAM read-back        48         +245.8          +224.3
west ready decode     2          +166.9          +156.4
west inputs           64         +265.6          +261.5
east outputs          49         +252.2          +252.0
====================  =========  ==============  ==============

Our timer reads the lane subtract 1.1 ps worse than sign-off. No family lost slack against B1 beyond the spread of
a new placement, so the smaller die costs no timing at this clock.

The static drop came out at 0.99% on VDD and 1.00% on VSS, below the plan's estimate of about 1.3%. The die has 12
M9 straps a rail against B1's 13, but the straps are also shorter, and the drop is highest at the bank 1 macros in
the middle of the row, as in B1.

Input buffers at their pins
---------------------------

The hand-off check of the first record layout's views (``make handoff-compact handoff-check-compact`` on commit
254434e) failed on its timing models: they read the hold of ``sinr_data[2]`` 9.44 ps more optimistic than the layout
netlist at SS (8.71 at TT, 7.91 at FF), and of ``sinr_data[0]`` 7.31 ps at SS, over the check's 7 ps, while all 2,492
port paths agreed with sign-off within 1.50 ps. Placement had drawn the buffers of those inputs 83 to 89 um in from
the west pins, beside their registers (mean of the 64 west input buffers 17.3 um), so 16 to 17 fF of wire lay ahead
of the first cell, and the models hold that wire as one lumped pin capacitance.

The fix is a placement step of the compact level alone (``flow/compact/port_buffers.tcl``, ``POST_RESIZE_TCL`` in
``flow/compact/config.mk``): after the released port buffering it moves each input's one buffer to its pin, and
detailed placement legalizes the new places. It stops if an input read by the design has more than one load or its
load is not a buffer. On commit e692d7a it moved 75 input buffers, the farthest by 88.2 um. The layout (8 threads,
about five minutes) routed with no marker; the flow's own figures were:

==============  ========  ======  ========  =====  ===========  ==========
Stage           Setup     Hold    Overflow  DRC    Cell area    Instances
==============  ========  ======  ========  =====  ===========  ==========
placement       +87.3     -8.2    -         -      6,778.9      47,443
clock tree      +105.3    +10.0   -         -      6,944.4      48,849
global route    +120.7    +10.0   0         -      6,999.5      49,392
detailed route  -         -       -         0      6,999.5      49,392
final           +126.7    +6.9    -         -      6,999.5      49,392
==============  ========  ======  ========  =====  ===========  ==========

The record run on commit e692d7a (DEF dd5a572e..., GDS 1de7adc2...) gave:

.. code-block:: text

   SIGNOFF PASS elmvale_csi_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_report_cycles=2387 bench_result_latency_cycles=13 synth_cells=41586 die_area_um2=25000
   core_area_um2=23479 cell_area_um2=6897.2 wire_length_um=2.7842e+05 power_mw=88.371 period_ns=0.943
   setup_slack_ns=0.13552 hold_slack_ns=0.006738

==============================  ======================  ======================  ======================
Figure                          Compact, second record  Compact, first record   B1 (sign-off)
==============================  ======================  ======================  ======================
Setup at SS, TT, FF             +135.5, +258.4, +314.6  +132.7, +267.2, +318.4  +134.3, +265, +321
Hold at SS, TT, FF              +23.1, +12.5, +6.7      +26.0, +15.2, +9.0      +26, +15, +8.4
Port-register skew at SS        9.2 ps                  12.3 ps                 6.8 ps
Mean clock arrival SS, TT, FF   191.4, 141.2, 113.4 ps  195.4, 143.7, 115.0 ps  202.3, 149.7, 120.5 ps
Static drop VDD, VSS            0.99%, 1.00%            0.99%, 1.00%            0.99%, 1.04%
Power on the workload (TT)      88.37 mW                88.35 mW                88.30 mW
Cell area                       6,897.2 um2             6,899.5 um2             6,905.8 um2
Wire length                     278,415 um              279,349 um              283,571 um
==============================  ======================  ======================  ======================

The worst hold is a scan link at FF, ``u_rate_search.rate_err[0]`` into the scan input of
``u_subband_pass.fifo_word[3][11]``, at +6.7 ps with the 8 ps uncertainty; the worst setup is the lane subtract of
``g_slice[10]``. The worst setup at TT and FF is now ``sinr_valid`` or ``sinr_data[63]`` into ``sinr_ready``
(+258.4 and +314.6 ps), which the buffers at the pins lengthened. ``make family-slack`` on this layout with its SS
parasitics (threshold 200 ps) gives the lane subtract +131.1 ps (450 endpoints, 377 under 200 ps), the lane table read
+175.8, the rate product +141.8, the running best +287.9, the SRAM read-back +270.9, the west ready decode +150.7,
the west inputs +262.8 and the east outputs +255.0 ps.

``make handoff-compact handoff-check-compact`` on commit 83747e8, on this layout and its record run, passed: 2,456
port paths within 0.41 ps of sign-off, and no port's model more than 1.68 ps more optimistic than the layout netlist
(``rst_n`` in the shift mode; the west data inputs at most 0.93 ps). With the buffers at the pins the west inputs
have more hold: at the fast corner at least 14.39 ps with the specification's driver (``sinr_data[63]``, 11.57 ps on
the first layout), and the least delay before the west pins is -12.66 ps, so the chip needs none. The row
``handoff-model-compact`` was taken out of ``signoff/pending``.

The level's own checks ran on this layout in the development build (``make -k compact-checks`` and ``make -k
compact-checks-fails``): scan shift through 8 chains of 1,025 to 1,026 flops, the four-state reset on RTL and
netlist, the Vt mix (108 SLVT of 45,882 cells, 0.24%), the clock tree at SS, TT and FF (insertion 205.0, 152.0 and
123.1 ps, port-register skew 13.7, 10.1 and 9.0 ps, mean arrival over all 8,229 sinks 191.3, 141.2 and 113.4 ps), the
floorplan check (9 items, utilization at the floorplan 57.96%) and the spare report (4 clusters, 3 flops each)
passed, and each of their failing demonstrations failed as it should. ``make compact-clock-arrival`` and its
failing demonstration could not run there, because that build had no B1 sign-off run, whose parasitics they read.
Release 1.4 ran them on the same layout (``runs/release-1.4.rst``): the mean arrival over all sinks is 191.3, 141.2
and 113.4 ps against B1's 202.2, 149.7 and 120.5 ps, and the damaged report failed as it should.

DRC markers
-----------

The sign-off deck ran its 258 rules on 50 of the die's 250 windows. In the first record run all 29,997 markers lay in
the 13 rules that stock blocks break too, which the command does not judge: ``V7.M8.AUX.2`` (7,315), ``V4.M5.AUX.2`` (6,400),
``V6.M7.AUX.2`` (4,805), ``V2.M3.AUX.2`` (2,980), ``M1.S.2`` (2,613), ``LIG.S.4-5`` (2,551), ``V5.M6.AUX.2``
(2,336), ``M4.S.5`` (549), ``LIG.LISD.S.7`` (308), ``V0.S.1`` (86), ``M5.S.5`` (36), ``M4.S.3`` (14) and
``M4.S.4`` (4). In the second record run the 30,126 markers lie in 15 such rules: ``V7.M8.AUX.2`` (7,315),
``V4.M5.AUX.2`` (6,400), ``V6.M7.AUX.2`` (4,805), ``V2.M3.AUX.2`` (2,980), ``M1.S.2`` (2,618), ``LIG.S.4-5`` (2,551),
``V5.M6.AUX.2`` (2,352), ``M4.S.5`` (640), ``LIG.LISD.S.7`` (316), ``V0.S.1`` (89), ``M5.S.5`` (26), ``M4.S.3`` (15),
``GATE.S.1`` (11), ``M4.S.4`` (7) and ``V1.S.4`` (1). The two new classes, ``GATE.S.1`` and ``V1.S.4``, are among A0's
15 (``runs/fast.rst``, DRC marker classes).

What failed or went unchecked
-----------------------------

- The first full layout after the channel change was routed from the 14 um placement. A change of a level's fixed
  floorplan file did not restart the flow, because the flow follows its database dates and the file was not part of
  the placement inputs' stamp. It is now (``flow/flow.mk``), and the level was laid out again. That run's DEF
  (7223eabd...) was signed off once and then replaced; the record layout (DEF bb3654bd..., GDS ff6cb0be...) was
  laid out again from scratch in a second build folder with the same sums.
- The slice array's shape, the router's per-layer capacity adjustment, the feed broadcast's layers and an RTL patch
  were not tried, because the reading above called for none of them.
- The congestion map counts a guide as one track per gcell it crosses and takes the supply as every track of the
  layer, before straps and macro blockages. It compares layers and places. It does not foretell overflow.
- The first record layout's views failed the hand-off check on their timing models (see Input buffers at their
  pins). A scratch layout of that commit with the input buffers moved by an uncommitted step gave +81.6 ps of setup by
  the flow's own report; the committed step on commit e692d7a gave +126.7 ps. The two differ in the step's code, not
  only in its settings, and the scratch layout was not kept, so the difference was not traced.
- ``make handoff-check-fails`` damaged A0's constraints alone when this level landed. It now damages a copy of the
  compact views too, which fails with differences of 10.10 ps at the west inputs (integration notes, Hand-off check).
- Paths into the SRAMs are timed on the macro's typical view at every corner, so their slack and the power and drop
  are estimates.

Integration notes
=================

Elmvale-CSI is a hardened block of 279.612 x 111.780 um in ASAP7 with one clock, one reset, eight scan chains and one
supply. The SINR stream enters on the west edge, the result stream leaves on the east edge, and clock, reset and scan
sit on the north edge. Four levels are delivered with the same outline and pins. A0 is the base layout, and B1 is A0
with ECO 1 and ECO 2 applied to the routed database (sign-off level ``elmvale_csi_eco2``), so the two share one clock
tree. B2 (sign-off level ``elmvale_csi_eco3``) is B1 with ECO 3 made in metal alone on B1's routed database, so it keeps
B1's cells, base layers and clock tree and adds the index mode (configuration code 5). The speed grade (sign-off level
``elmvale_csi_fast``) has B1's function at 750 ps and is a layout of its own, with its own netlist and clock tree. The
compact derivative (sign-off level ``elmvale_csi_compact``) has B2's function at 943 ps in a smaller die of 250.0 x
100.0 um, with its own netlist, clock tree, pins and grid (see Compact derivative). The low-power derivative
(sign-off level ``elmvale_csi_lp``) is the compact derivative with each SRAM clocked through a gate of its own, in the
same die, pins and grid (see Low-power derivative). B3 (sign-off level ``elmvale_csi_eco4``) is the low-power
derivative with configuration code 6, the report-only mode, made in metal alone on its routed database, so it keeps
the low-power level's cells, base layers, clock tree, pins and grid (see B3 stepping). The tall derivative (sign-off
level ``elmvale_csi_tall``) has B3's function in a die of 100.0 x 250.0 um that stands on end, with the SINR stream on
the north edge, the results on the south edge and clock, reset and scan on the west edge, and its own netlist, clock
tree, pins and grid (see Tall derivative). The behaviour at the ports is specified in the Interface document and the
reasons behind the figures in the Elmvale-CSI specification.

Figures below name the run that made them:

- A0 sign-off: ``make signoff SIGNOFF_EXTRA=--record`` on commit 3e461c7, which gave
  ``SIGNOFF PASS elmvale_csi: 28 passed``. The A0 views are built from its output (``build/signoff/elmvale_csi``).
- B1 sign-off: ``make signoff-run LEVEL=elmvale_csi_eco2 SIGNOFF_EXTRA=--record`` on commit 906003e, which gave
  ``SIGNOFF PASS elmvale_csi_eco2: 29 passed`` on the B1 layout whose DEF has the SHA-256 sum d9b851d71941... The
  B1 views are built from its output (``build/signoff/elmvale_csi_eco2``).
- B1 level checks: ``make eco2-checks`` on the same B1 layout.
- B2 sign-off: ``make signoff-run LEVEL=elmvale_csi_eco3 SIGNOFF_EXTRA=--record`` on commit 1d40c24, which gave
  ``SIGNOFF PASS elmvale_csi_eco3: 29 passed`` on the B2 layout whose DEF has the SHA-256 sum 019e80477704... The
  B2 views are built from its output (``build/signoff/elmvale_csi_eco3``).
- B2 level checks: ``make eco3-checks compare-levels changed-masks`` on the same B2 layout.
- B2 hand-off: ``make handoff-b2 handoff-check-b2`` on commit f940bbb on 23 December 2026, on the same B2 layout and
  sign-off run, which passed. The first build of B2's views, with the scripts of commit d56e3b6, had failed the check
  (see Hand-off check).
- Hand-off check of A0 and B1: ``make handoff-a0 handoff-check-a0 handoff-b1 handoff-check-b1`` ran again on commit
  f940bbb on 23 December 2026, on views rebuilt from the A0 and B1 sign-off runs above, and passed at both levels.
- Speed grade sign-off: ``make signoff-run LEVEL=elmvale_csi_fast SIGNOFF_EXTRA=--record`` on commit 6962a78, which
  gave ``SIGNOFF PASS elmvale_csi_fast: 28 passed`` on the grade's layout whose DEF has the SHA-256 sum
  1f91e92886a4... The grade's views are built from its output (``build/signoff/elmvale_csi_fast``).
- Speed grade hand-off: ``make compare-levels-fast`` on commit d2b39a9 on 23 December 2026, and
  ``make handoff-fast handoff-check-fast`` on commit f940bbb the same day, which passed. ``make handoff-check-fails``
  then failed the damaged A0 copy as it should.
- Compact sign-off: ``signoff run signoff/elmvale_csi_compact.toml --out build/signoff/elmvale_csi_compact -j 8
  --record`` on commit e692d7a, which gave ``SIGNOFF PASS elmvale_csi_compact: 28 passed`` on the compact layout whose
  DEF has the SHA-256 sum dd5a572ec2cf..., the layout with each input's buffer at its pin. Its row in
  ``runs/signoff.csv`` landed as commit 83747e8. The compact views are built from its output
  (``build/signoff/elmvale_csi_compact``).
- Compact hand-off: ``make handoff-compact handoff-check-compact`` on commit 83747e8 on 23 December 2026, on the same
  layout and sign-off run, which passed. The views of the earlier compact layout (commit 254434e, DEF bb3654bd...)
  failed the model comparison; that layout is replaced (see Compact derivative).
- Low-power sign-off: ``signoff run signoff/elmvale_csi_lp.toml --out build/signoff/elmvale_csi_lp -j 8 --record`` on
  commit d21aac3, which gave ``SIGNOFF PASS elmvale_csi_lp: 28 passed`` on the layout whose DEF has the SHA-256 sum
  ed85fffce971... Its row in ``runs/signoff.csv`` landed as commit 9d28db0. The low-power views are built from its
  output (``build/signoff/elmvale_csi_lp``).
- Low-power hand-off: ``make handoff-lp handoff-check-lp`` on 24 December 2026, on the same layout and sign-off run,
  with the hand-off scripts that landed as commit a57011b, which passed. ``make handoff-check-fails`` then
  failed the damaged copies of A0's, the compact level's and the low-power level's functional constraints as it
  should.
- B3 sign-off: ``make signoff-run LEVEL=elmvale_csi_eco4 SIGNOFF_EXTRA=--record`` on commit 6f55789, which gave
  ``SIGNOFF PASS elmvale_csi_eco4: 29 passed`` on the layout whose DEF has the SHA-256 sum c76faa5a9d2d... Its row in
  ``runs/signoff.csv`` landed as commit c8426c4. The B3 views are built from its output
  (``build/signoff/elmvale_csi_eco4``).
- B3 hand-off: ``make handoff-b3 handoff-check-b3 eco4-changed-masks`` on the same layout and sign-off run, with the
  scripts of commit 64ee6b0 (see B3 stepping).
- Tall sign-off: ``make signoff-run LEVEL=elmvale_csi_tall SIGNOFF_EXTRA=--record`` on commit 1b7ffcd, which gave
  ``SIGNOFF PASS elmvale_csi_tall: 28 passed`` on the layout whose DEF has the SHA-256 sum 630aac06cff3... Its row in
  ``runs/signoff.csv`` landed as commit 35601f1. The tall views are built from its output
  (``build/signoff/elmvale_csi_tall``).
- Tall hand-off: ``make handoff-tall handoff-check-tall handoff-check-fails-tall`` on 24 December 2026, on the same
  layout and sign-off run, which passed, and ``make tall-level-checks`` for the clock arrival (see Tall derivative).

Views
-----

``make handoff`` brings the layouts up to date and writes the views of A0 into ``build/handoff/a0/``, those of B1
into ``build/handoff/b1/``, those of B2 into ``build/handoff/b2/``, those of the speed grade into
``build/handoff/fast/``, those of the compact and low-power derivatives into ``build/handoff/compact/`` and
``build/handoff/lp/``, those of B3 into ``build/handoff/b3/`` and those of the tall derivative into
``build/handoff/tall/``. ``make handoff-views`` writes them from the routed databases as they stand, without running
the layout, and ``make handoff-LEVEL`` (a0, b1, b2, fast, compact, lp, b3, tall) writes one level. The constraints of
the timing models, the reference sessions and the checks go to ``build/handoff-work/``, which is not part of the
hand-off. Nothing generated is committed.

==================================  ===========================================================================
File                                Contents and source
==================================  ===========================================================================
``elmvale_csi.gds``                 the GDS that sign-off checked (``build/layout/final.gds``, ``build/eco2/final.gds``,
                                    ``build/fast/layout/final.gds``, ``build/compact/layout/final.gds``), for B2 with
                                    its dates cleared (``build/eco3/final.gds``)
``elmvale_csi.lef``                 abstract (``CLASS BLOCK``) written from the routed database
``elmvale_csi.v``                   netlist of the routed database, without taps, fill and supply connections
``elmvale_csi_CORNER.spef``         the parasitics that sign-off timed, copied from its ``parasitics/`` folder
``elmvale_csi_MODE_CORNER.lib``     timing model for each mode (func, shift) and corner (slow, typical, fast)
``func.sdc``, ``shift.sdc``         standalone constraints of each mode, with the budgets resolved
``pin_order.txt``                   pin order of the layout (the committed ``flow/pin_order.txt``, and
                                    ``flow/tall/pin_order.txt`` for the tall derivative)
``scan_chains.txt``                 scan flops of each chain in shift order, from the layout's scan report
``timing/MODE_CORNER_*.rpt``        sign-off setup and hold reports, the five worst paths of each path group
``sources.txt``                     the sign-off run, DEF checksum and database behind this folder
``changed_masks.txt``               B2 and B3 only: the GDS layers in which B2 differs from B1, and B3 from the
                                    low-power level, from a layer-by-layer comparison of the two GDS files
==================================  ===========================================================================

Note the following about these files:

- The views of a level are built from the whole sign-off run of that level (``build/signoff/elmvale_csi``,
  ``build/signoff/elmvale_csi_eco2``, ``build/signoff/elmvale_csi_eco3``, ``build/signoff/elmvale_csi_fast`` and
  ``build/signoff/elmvale_csi_compact``), and
  ``sources.txt`` names that run and its verdict. The build refuses a run whose DEF checksum differs from the layout's,
  so the parasitics always belong to the database that the other views come from.
- B2's GDS has the dates of its library and cell records cleared, so that one database always gives the same bytes. The
  record run checked the layout's GDS before that step (SHA-256 54962c3ea17e...), and a byte comparison of the two files
  finds differences in the 153 date records alone.
- The kit has one set of extraction rules, so sign-off extracts the layout once and the three SPEF files are equal.
  They are byte copies of sign-off's files, so the views carry no difference in parasitics from what sign-off timed.
- The GDS holds ``fakeram_256x64`` as an empty cell, because the kit ships no layout for the SRAM. The chip's GDS merge
  must supply the memory's own layout.
- The abstract blocks every layer from M1 to M9 over the whole die, so the chip routes nothing across the block.
- ``scripts/handoff_sdc.py`` writes the constraints from ``constraints/func.sdc`` and ``constraints/shift.sdc``, which
  sign-off keeps reading as they are. The speed grade's functional constraints come from ``constraints/fast/func.sdc``
  (750 ps), and its shift constraints from the same ``constraints/shift.sdc``. The compact derivative reads the
  released files. The first line of each file names its source. They need no helper script (see Port budgets).
- Each timing model is written in a session that holds the libraries of its corner only, from the mode's constraints
  without ``set_driving_cell``, and with the sign-off parasitics of that corner.
- The kit's clock-gate cell (``ICGx1``) gives its clock arcs a ``when`` condition that OpenSTA reads as no rising
  edge where case analysis holds the test enable at 1. In the shift mode every register behind a gate would then be
  untimed. The models and checks read run-time copies of the kit's sequential libraries without that condition, as
  sign-off does. A chip that times the block flat with OpenSTA in the shift mode needs the same copies.

Outline and pins
----------------

The die is 279.612 x 111.780 um with the core 2.16 um inside it on every side. The ten SRAMs stand in one row along the
south edge, and the logic band runs from y = 45.24 um to 109.62 um. Signal pins lie on the die edge, 0.084 um deep.

=====  =====  ======================================================  ===========================================
Edge   Layer  Pins in order                                           Position (um)
=====  =====  ======================================================  ===========================================
west   M4     ``sinr_data[0]`` to ``sinr_data[63]``, ``sinr_valid``,  y = 45.708 (bit 0) to 109.116
              ``sinr_ready``, from the bottom                         (``sinr_ready``), about 0.98 apart
east   M4     ``res_data[0]`` to ``res_data[47]``, ``res_valid``,     y = 45.900 (bit 0) to 108.972
              from the bottom                                         (``res_valid``), about 1.31 apart
north  M5     ``scan_in[i]``, ``scan_out[i]`` for chains 0 to 3,      ``scan_in[0]`` at x = 8.748, ``rst_n``
              ``rst_n``, ``clk``, ``scan_en``, ``scan_mode``, then    135.612, ``clk`` 139.788, ``scan_en``
              chains 4 to 7, from the west                            142.620, ``scan_mode`` 145.404,
                                                                      ``scan_out[7]`` 270.876
=====  =====  ======================================================  ===========================================

Each line of ``pin_order.txt`` gives an edge, a position and a port. The position is a fraction of the logic band on
the west and east edges, counted from its bottom, and a fraction of the die width on the north edge, counted from the
west. A0, B1, B2 and the speed grade have the same pins in the same places. ``make compare-levels-fast`` finds the
speed grade's outline, 137 pins, ten macros, supply pins and scan ports equal to B1's. B2's abstract and
``pin_order.txt`` equal B1's byte for byte, and the B2 sign-off's frozen check finds no change to B1's outline, pins
and pin order. The compact derivative reads the same file in its own outline, so its pins keep their edges and order
in other places (see Compact derivative).

Power
-----

``VDD`` and ``VSS`` are the only supply pins. Each net has five straps of 1.6 um on M8, running east to west at a pitch
of 21.6 um, and thirteen straps of 1.6 um on M9, running south to north over the full core height at a pitch of 21.6
um (``VSS`` at x = 4.56 + 21.6 k um, ``VDD`` at x = 7.76 + 21.6 k um, k = 0 to 12). The abstract gives all of them as
pin shapes. Signals use M1 to M7 only.

The static IR drop limit is 2% of each rail (14 mV at 0.7 V), and it is shared between the block and the chip because
their drops add. Sign-off computes the block's own drop with every M9 strap of a rail fed along its whole length as
an ideal source. It takes each SRAM at 3.5 mW in A0, B1 and B2, and at 4.4 mW in the speed grade, whose clock is faster
by 943/750:

=====  ==============  =================  ==============  =================
Rail   A0, B1, B2      Left for the chip  Speed grade     Left for the chip
=====  ==============  =================  ==============  =================
VDD    0.99% (6.9 mV)  1.01% (7.1 mV)     1.24% (8.7 mV)  0.76% (5.3 mV)
VSS    1.04% (7.3 mV)  0.96% (6.7 mV)     1.30% (9.1 mV)  0.70% (4.9 mV)
=====  ==============  =================  ==============  =================

In A0, B1, B2 and the speed grade the largest drop lies at the fifth SRAM of bank 0
(``u_sinr_buffer.g_bank[0].g_macro[4]``, x = 124.4 um). The block's figure holds only if the chip drops onto every one
of the thirteen M9 straps of each rail, at their 21.6 um pitch, with vias spread along each strap. Feeding fewer straps,
or only their ends, raises the block's share, and the chip must then measure the drop with its own feed points. The
chip's grid must keep its own drop from the supply to the M9 straps within the remainder above, which is 0.25% (VDD) and
0.26% (VSS) smaller for the speed grade.

Power on the workload comes from each level's sign-off run (the testbench's workload, functional mode, typical
corner). The sign-off report splits it into macros, clock network, sequential and combinational cells, each with its
leakage, and logic below is the sum of the last two:

===========  ======  =====  ======  =======  =====  ========  ======
Level        Period  Total  Macros  Clock    Logic  Workload  Energy
             (ps)    (mW)   (mW)    network  (mW)   (ns)      (nJ)
                                    (mW)
===========  ======  =====  ======  =======  =====  ========  ======
A0, B1, B2   943     88.3   64.8    3.7      19.7   8,459     747
speed grade  750     111.0  81.2    4.7      25.1   6,721     746
===========  ======  =====  ======  =======  =====  ========  ======

The speed grade does the same work for the same energy in less time, so its power is higher by about a quarter in
every part (25% in the macros to 27% in logic). Logic is 13.1 mW sequential and 12.0 mW combinational in the speed
grade, against 10.3 mW and 9.4 mW in B1. The macro power and therefore the total are estimates (see SRAM views).

Clock
-----

``clk`` is the only clock. The constraints name it ``core_clk`` in the functional mode (943 ps in A0, B1 and B2, 750 ps
in the speed grade) and ``scan_clk`` in the shift mode (10 ns), both with 28 ps of setup and 8 ps of hold uncertainty
and 5% on-chip variation. The SRAM clock pins hang on the register tree. The chip's tree must be balanced against the
block's internal latency, because the port budgets count from the registers and not from the pin.

===========  =======  ============  ================  =====================  ===================
Level        Corner   Mean arrival  Model tree arcs   Port registers, worst  Reference register
                      (ps)          min to max (ps)   offset from mean (ps)  early / late (ps)
===========  =======  ============  ================  =====================  ===================
A0           slow     202.2         169.0 to 216.4    6.8                    186.5 / 218.4
             typical  149.6         127.6 to 162.3    7.6                    138.4 / 161.3
             fast     120.4         103.5 to 132.8    7.7                    111.5 / 129.3
B2           slow     202.3         169.0 to 216.5    6.8                    184.7 / 218.7
             typical  149.7         127.6 to 162.4    7.5                    137.2 / 161.4
             fast     120.5         103.5 to 132.8    7.6                    110.7 / 129.5
speed grade  slow     192.2         154.2 to 195.3    10.8                   175.3 / 209.5
             typical  141.7         117.5 to 147.4    7.2                    129.7 / 153.7
             fast     113.4         96.3 to 121.0     7.2                    103.9 / 122.5
===========  =======  ============  ================  =====================  ===================

- Mean arrival and the port-register offsets are from each level's sign-off (129 port registers in A0 and B2, 130
  in the speed grade). At the slow corner the project's clock-tree check on A0's run gives an insertion delay of
  217.1 ps (target 350 ps) and a spread of 7.6 ps between the 114 west and east port registers (target 30 ps). On the
  speed grade's run, ``make fast-checks`` gives an insertion delay of 209.3 ps at the slow corner and a spread of
  16.3, 10.9 and 10.0 ps between the same 114 port registers at the slow, typical and fast corners. On B2's run,
  ``make eco3-checks`` gives an insertion delay of 217.2, 161.0 and 131.0 ps and a spread of 7.6, 7.3 and 7.0 ps at
  the slow, typical and fast corners. The check's own mean over B2's 8,219 sinks, midway between early and late
  arrival, is 202.2, 149.7 and 120.5 ps, within 0.03 ps of sign-off's.
- The model tree arcs are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` in the functional
  models, for a rising edge of 10 ps transition at the pin. They include the 5% on-chip variation.
- The reference register and its early and late arrivals are from the hand-off check (see Port budgets).
- B1's figures lie within 0.1 ps of A0's (see A0 and B1). B2's lie within 0.1 ps of B1's, except for the reference
  register, which is another register in B2 (see Port budgets).

The chip's tree is balanced to B1's mean arrival, which B2's matches within 0.02 ps at every corner. The speed
grade's registers see the clock earlier than B1's:

=======  ========  ===========  ================
Corner   B1 (ps)   Speed grade  Speed grade less
                   (ps)         B1 (ps)
=======  ========  ===========  ================
slow     202.3     192.2        -10.1
typical  149.7     141.7        -8.0
fast     120.5     113.4        -7.1
=======  ========  ===========  ================

A chip that keeps its tree as balanced for B1 launches into the west inputs and captures the outputs later than the
budgets assume, by these amounts. Its west inputs then lose that much of their 380 ps setup budget and gain as much
hold margin, and its captures of ``sinr_ready``, ``res_valid`` and ``res_data`` gain that much setup and lose as much
hold. A chip that balances its tree to the speed grade's mean arrival gets the budgets as stated. The west inputs'
own hold figures are in West-input hold.

Port budgets
------------

Every budget is the time allowed outside the block, counted from the mean clock arrival at the block's registers. The
speed grade keeps the same budgets in picoseconds against its 750 ps clock, because the neighbours' own delays do not
shrink with the clock, so a west input has 342 ps inside the block (750 less 380 less 28).

=====  ===================================================  ===========  ============
Edge   Ports                                                Inputs (ps)  Outputs (ps)
=====  ===================================================  ===========  ============
west   ``sinr_valid``, ``sinr_data[63:0]``, ``sinr_ready``  380          380
east   ``res_valid``, ``res_data[47:0]``                    none         470
north  ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,        380          470
       ``scan_out[7:0]``
north  ``rst_n``                                            see Reset    none
=====  ===================================================  ===========  ============

The minimum delay is 0 at every port, so an input must stay stable until the mean clock arrival, and no output changes
before it. In the shift mode every input and output has 3.0 ns against the 10 ns clock. The specification drives
every input with ``BUFx2_ASAP7_75t_R`` and loads ``res_valid`` and ``res_data`` with 10 fF and the other outputs with
4 fF. ``sinr_ready``, ``res_valid`` and ``res_data`` come straight from registers.

The standalone constraints express the mean clock arrival as the clock pin of one register, given as ``-reference_pin``
of every port delay. Each register's arrival is taken midway between early and late, and the reference is the
rising-edge register whose largest offset from the registers' mean arrival over the three corners is the least. It is
found on the routed database with the sign-off parasitics. The hand-off views of commit f940bbb give:

===========  ===================================================================  ========================
Level        Reference register                                                   Arrival less mean, slow,
                                                                                  typical, fast (ps)
===========  ===================================================================  ========================
A0           ``u_sinr_buffer.read_valid$_DFF_P_/CLK``                             +0.28, +0.24, -0.07
B1           ``u_sinr_buffer.read_valid$_DFF_P_/CLK``                             +0.24, +0.22, -0.08
B2           ``g_slice[10].u_slice.g_lane[1].u_lane.table_sum[11]$_DFF_P_/CLK``   -0.56, -0.39, -0.38
speed grade  ``g_slice[9].u_slice.g_lane[1].u_lane.table_carry[6]$_DFF_P_/CLK``   +0.20, +0.02, -0.18
===========  ===================================================================  ========================

B2's clock tree is B1's, but 121 of its nets gain or lose up to 0.43 fF of extracted capacitance from the rerouted
signal wires beside them. That moves some arrivals by up to 0.6 ps, so ``read_valid`` is no longer the nearest register
in B2. Sign-off picks the nearest register at each corner separately, which is why the port slacks of the hand-off
views differ slightly from sign-off's.

A chip that reads the timing models has no inner pin to refer to, and counts the budgets from the clock edge at its
own clock port instead. With the reference register's arrivals of the clock table above, an input gets
``-max`` 380 ps plus the late arrival and ``-min`` the early arrival, and an output gets ``-max`` 470 ps less the early
arrival and ``-min`` minus the late arrival. The hand-off check writes such constraints for each mode and corner
(``build/handoff-work/LEVEL/check/model_MODE_CORNER.sdc``).

Hand-off check
--------------

``make handoff-check`` reads, for each mode and corner, the standalone constraints, the hand-off netlist, the kit's
libraries and the hand-off SPEF into a fresh OpenSTA session, and compares the slack of every port path with the
sign-off run's. It also times each timing model under a top with the specification's drivers and loads. The first
four levels were checked on commit f940bbb on 23 December 2026, and the compact derivative on commit 83747e8, the same
day:

=======  ==============================  ====================================================
Level    Port paths against sign-off     Model against the layout netlist, worst per port
=======  ==============================  ====================================================
A0       2,488, within 1.51 ps           at most 6.05 ps more optimistic (``sinr_data[17]``
                                         hold), at most 16.7 ps more pessimistic
                                         (``scan_out[5]`` hold)
B1       2,494, within 1.45 ps           at most 6.12 ps more optimistic (``sinr_data[17]``
                                         hold), at most 16.7 ps more pessimistic
                                         (``scan_out[5]`` hold)
B2       2,495, within 0.73 ps           at most 6.13 ps more optimistic (``sinr_data[17]``
                                         hold), at most 18.7 ps more pessimistic
                                         (``scan_out[5]`` hold)
fast     2,462, within 0.64 ps           at most 4.58 ps more optimistic (``sinr_data[37]``
                                         hold), at most 19.8 ps more pessimistic
                                         (``scan_out[6]`` hold)
compact  2,456, within 0.41 ps           at most 1.68 ps more optimistic (``rst_n``
                                         hold in the shift mode), at most 20.5 ps
                                         more pessimistic (``scan_out[7]`` hold)
lp       2,454, within 1.32 ps           at most 0.96 ps more optimistic (``sinr_data[51]``
                                         setup), at most 20.1 ps more pessimistic
                                         (``scan_out[0]`` hold)
=======  ==============================  ====================================================

The check fails where a port path differs from sign-off's by more than 2 ps, and where a model is more optimistic than
the layout netlist by more than 7 ps. The 2 ps cover the choice of the reference register. Timed with sign-off's own
register instead, the functional mode's port slacks at the fast corner equal sign-off's to 0.01 ps.
``make handoff-check-fails`` gives the west inputs 10 ps less setup budget in a copy of the functional constraints of
A0's, the compact level's and the low-power level's views, and the check then fails with differences of 9.07, 10.10
and 10.38 ps at the west inputs. The functional reset is left out of the model
comparison, because its bound from the pin (``set_max_delay -ignore_clock_latency``) has no counterpart in a model's
setup arc.

The reference register is chosen among the rising-edge registers alone, and the mean is taken over them, because the
router's session counts the SRAM clock pins as clock-tree sinks, which sign-off leaves out. The first build of B2's
views had picked an SRAM clock pin (``u_sinr_buffer.g_bank[0].g_macro[1].u_sram.u_macro/clk``), and 539 port paths
at the slow corner then differed from sign-off's by 2.89 ps, over the 2 ps tolerance. B2's port paths now lie within
0.73, 0.72 and 0.54 ps of sign-off's at the slow, typical and fast corners.

West-input hold
---------------

The west inputs go straight to input registers, and their hold margin at the fast corner rests on the specification's
driver. The A0, B1 and B2 sign-off runs all give 8.4 ps on ``sinr_data[60]``, which is the worst hold slack of each of
these revisions. The speed grade's sign-off gives 12.8 ps on ``sinr_data[39]``, and its worst hold slack (9.4 ps) lies
on a scan path inside the block. The hand-off check times every west input three ways: with the specification's driver
on the layout netlist and SPEF, with a sharp edge at the pin (no driver), and on the timing model with the driver.
``build/handoff-work/LEVEL/west_hold.txt`` lists every input at every corner. The fast corner binds. On the A0 views:

=================  ============  ===========  ============  ==========================
Input              With driver   Sharp edge   Model         Least delay before the pin
                   (ps)          (ps)         (ps)          (ps)
=================  ============  ===========  ============  ==========================
``sinr_data[60]``  9.00          -2.65        11.73         2.7
``sinr_data[17]``  12.78         -1.98        18.18         2.0
``sinr_data[47]``  11.78         -1.02        13.42         1.0
``sinr_data[30]``  11.62         -0.30        14.35         0.3
``sinr_data[14]``  14.91         -0.01        17.32         0.0
other 58 data,     10.7 or more  1.5 or more  11.3 or more  none
``sinr_valid``
=================  ============  ===========  ============  ==========================

On the B1 views, rebuilt from the B1 sign-off run, the same five inputs bind:

=================  =============  ============  =============  ==========================
Input              With driver    Sharp edge    Model          Least delay before the pin
                   (ps)           (ps)          (ps)           (ps)
=================  =============  ============  =============  ==========================
``sinr_data[60]``  9.02           -2.63         11.73          2.63
``sinr_data[17]``  12.78          -1.97         18.15          1.97
``sinr_data[47]``  11.79          -1.00         13.42          1.00
``sinr_data[30]``  11.64          -0.28         14.34          0.28
``sinr_data[14]``  14.89          -0.03         17.27          0.03
other 58 data,     10.69 or more  1.39 or more  11.27 or more  none
``sinr_valid``
=================  =============  ============  =============  ==========================

On the B2 views the same five inputs bind, each with about 0.8 ps less margin than in B1 at the fast corner:

=================  =============  ============  =============  ==========================
Input              With driver    Sharp edge    Model          Least delay before the pin
                   (ps)           (ps)          (ps)           (ps)
=================  =============  ============  =============  ==========================
``sinr_data[60]``  8.20           -3.44         10.93          3.44
``sinr_data[17]``  11.96          -2.79         17.35          2.79
``sinr_data[47]``  10.98          -1.81         12.61          1.81
``sinr_data[30]``  10.82          -1.10         13.54          1.10
``sinr_data[14]``  14.07          -0.85         16.46          0.85
other 58 data,     9.88 or more   0.58 or more  10.47 or more  none
``sinr_valid``
=================  =============  ============  =============  ==========================

The least delay is the time from the reference register's early clock arrival to the earliest change of the input at
the pin, with a sharp edge, that still meets hold at every corner. In A0 and B1 the chip must therefore change no west
input earlier than 2.7 ps after that arrival (111.5 ps after the clock edge at ``clk`` at the fast corner), or drive
the input through at least the specification's buffer and its own wire. B2's reference register sees the clock
0.82 ps earlier than B1's at the fast corner (110.7 ps), so its least delay is larger by about as much. Counted from
the clock edge at ``clk``, B2's earliest west-input change is 185.7, 136.4 and 114.2 ps after the edge at the slow,
typical and fast corners, within 0.05 ps of B1's. With the specification's driver and loads, all three revisions meet
hold on their own hand-off views at every west input, with at least 9.00 ps on the layout netlist and 11.27 ps on the
models (8.20 ps and 10.47 ps in B2). Note that the model reads west-input hold up to 6.1 ps better than the layout
netlist, so a chip that closes these inputs on the models must keep that much margin, or time the block flat.

On the speed grade's views no west input needs a delay before the pin at any corner. The same two inputs have the
least margin at every corner, and at the fast corner they give:

=================  =============  ============  =============  ==========================
Input              With driver    Sharp edge    Model          Least delay before the pin
                   (ps)           (ps)          (ps)           (ps)
=================  =============  ============  =============  ==========================
``sinr_data[39]``  12.94          2.57          15.02          none
``sinr_data[40]``  16.06          2.70          18.29          none
other 61 data,     17.63 or more  5.26 or more  20.03 or more  none
``sinr_valid``
=================  =============  ============  =============  ==========================

The speed grade has its own tree, so its least delay counts from another register than B1's. Counted from the clock
edge at ``clk`` instead (the reference register's early arrival plus the least delay), the two levels compare
directly. A negative least delay means that the input may change that much before the reference register's early
arrival:

=======  ===========  =================  ===========  =================  ================
Corner   Speed grade  Speed grade        B1 least     B1 earliest        Speed grade less
         least delay  earliest change    delay (ps)   change after the   B1 (ps)
         (ps)         after the edge                  edge (ps)
                      (ps)
=======  ===========  =================  ===========  =================  ================
slow     -16.04       159.3              -0.73        185.7              -26.4
typical  -7.88        121.8              -2.10        136.4              -14.6
fast     -2.57        101.4              2.63         114.2              -12.8
=======  ===========  =================  ===========  =================  ================

The speed grade accepts a change at the west pins 12.8 ps earlier than B1 at the fast corner. A chip that meets B1's
west-input hold with its tree balanced to B1 therefore meets the speed grade's with that much more margin, and needs
no delay before the west pins for it at any corner. Counted from B1's reference register (111.5 ps at the fast
corner), the speed grade's least delay is -10.2 ps. Its models read west-input hold up to 4.6 ps better than its
layout netlist.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. Both its assertion and its release pass through a two-flop
synchronizer, so ``clk`` must run during reset, and ``rst_n`` must stay low for at least four rising edges of ``clk``.
The ports then behave as the Interface document states in section Reset: from the edge after the reset is seen,
``sinr_ready`` and ``res_valid`` are low and ``res_data`` is zero, and ``sinr_ready`` rises within 30 cycles after
``rst_n`` rises. Nothing outside the block is reset by it.

In the functional mode ``rst_n`` has a bound of one period from the pin to the synchronizer and no hold check, so the
chip can drive it from any clock domain. In ``scan_mode`` the synchronizer is bypassed and ``rst_n`` resets the control
registers directly, and the shift mode times it as an ordinary input with the 3.0 ns budget.

Scan
----

Full scan has eight chains from ``scan_in[i]`` to ``scan_out[i]``, which hold every flop except the two synchronizer
flops. The scan flop (SDFH) has only an inverting output, so every stage inverts, and a bit that passes a chain of
``n`` flops comes out inverted ``n`` times. The shift clock is ``clk`` at up to 100 MHz.

===========  ============================  ==============================================
Level        Flops                         Chain lengths
===========  ============================  ==============================================
A0           8,195                         1,025 on chains 2, 5 and 7, 1,024 on the others
B1           8,203                         1,026 on chains 0, 6 and 7, 1,025 on the others
B2           8,205                         1,026 on chains 0, 1, 3, 6 and 7, 1,025 on the others
speed grade  8,203                         1,026 on chains 2, 5 and 7, 1,025 on the others
compact      8,205                         1,026 on chains 1, 3, 4, 6 and 7, 1,025 on the others
===========  ============================  ==============================================

B1's eight rank-restriction flops joined the existing chains, and ``make eco2-checks`` finds all 8,203 B1 flops chained.
B2's two index-mode flops joined chains 1 and 3 by metal alone (``cfg_mode`` ahead of ``shadow_restrict[3]``,
``shadow_mode`` ahead of ``shadow_restrict[2]``), and ``make eco3-checks`` finds all 8,205 B2 flops chained. The speed
grade is stitched afresh from its own placement, so its chains hold the same 8,203 flops as B1's in another order,
and the compact derivative's hold B2's 8,205 flops, stitched by location in its own placement (the layout's scan
report of the compact record run's layout).
``scan_chains.txt`` of each level lists the flops in shift order.

=============  ===========  =============  ===========================================
Operation      ``scan_en``  ``scan_mode``  Notes
=============  ===========  =============  ===========================================
functional     0            0              reset through the synchronizer
shift          1            1              every register shifts, up to 100 MHz
test mode      0            1              functional, with the reset bypass
=============  ===========  =============  ===========================================

``scan_en`` also drives the test pins of the clock gates, so every register is clocked during shift. Both modes hold
``scan_en`` and ``scan_mode`` by case analysis, so the models have no arcs for them and no figure covers a change of
``scan_en`` between shift and capture. The chip must treat both as static signals.

SRAM views
----------

``fakeram_256x64`` has a typical timing view only, which every corner reads with its delays derated by 10% each way.
Every figure that rests on it is an estimate: the SRAM paths inside the block, the block's power (88.3 mW on the
workload at A0 sign-off, 64.8 mW of it in the macros, and 111.0 mW with 81.2 mW in the macros in the speed grade) and
the IR drop above, which takes each SRAM at a fixed 3.5 mW (4.4 mW in the speed grade).
No path from or to a port passes through an SRAM, and every level's budgets count from a register (see Port budgets),
so the port budgets, the models' arcs and the west-input hold figures do not rest on its view.

A0 and B1
---------

B1 has the same ports, pins, outline, clock tree and budgets as A0, and its views are used in the same way. Its
behaviour at the ports differs in two ways (Interface document, as patched for B1):

- A configuration word with code 4 (bits 62:59) writes the 4-bit rank-restriction bitmap from bits 3:0, which the next
  table copy makes active. A0 ignores code 4 as reserved. A hypothesis of a restricted rank still gives its result
  word, but cannot win, and a report in which no hypothesis is eligible gives the no-eligible report. After reset no
  rank is restricted, so firmware that never sends code 4 sees A0's behaviour apart from the tie rule.
- Ties on rate go to the lower rank, then to the lower precoder index, where A0 keeps the earlier hypothesis. Only
  the report header and subband words can differ from A0's. Result words are unchanged.

The B1 sign-off run passed at the same limits as A0, with these figures:

===========================  ====================================================  ======================
Figure                       B1                                                    Run
===========================  ====================================================  ======================
Worst setup slack            134.3 ps at the slow corner, on the path of A0's      B1 sign-off
                             worst
Mean clock arrival           202.3, 149.7 and 120.5 ps at the slow, typical and    B1 sign-off
                             fast corners
Port-register offset         6.8, 7.5 and 7.6 ps at most from the mean, over       B1 sign-off
                             129 port registers
Model tree arcs              169.0 to 216.5, 127.6 to 162.4 and 103.5 to           B1 views
                             132.8 ps
Reference register           early 186.5, 138.5 and 111.5 ps, late 218.5,          B1 views
                             161.3 and 129.3 ps
Clock tree at slow corner    insertion 217.1 ps, skew 7.6 ps between the 114       ``make eco2-checks``
                             west and east port registers
Static IR drop               0.99% (6.9 mV) on ``VDD``, 1.04% (7.3 mV) on          B1 sign-off
                             ``VSS``
Power on the workload        88.3 mW, 64.8 mW of it in the macros (estimate)       B1 sign-off
===========================  ====================================================  ======================

The reference register is ``u_sinr_buffer.read_valid$_DFF_P_/CLK`` in both revisions. Every clock figure of B1 lies
within 0.1 ps of A0's, and the IR drop and power equal A0's to the digits given, so the Clock, Power and SRAM views
sections hold for B1 as well. B1's hold is covered in West-input hold.

B2
--

B2 is B1 with the index mode added in metal alone. Its outline, pins, pin order, macro places, clock tree, supply pins,
scan ports and budgets are B1's, and its views are used in the same way. At the ports it differs from B1 only through
configuration code 5 (Interface document, as patched for B2), which A0, B1 and the speed grade ignore as reserved.

===========  ===========  ==============================================================================
Bits         Field        Code-5 word
===========  ===========  ==============================================================================
63           kind         1, a configuration word
62:59        code         5, index mode
58:55        cqi          ignored
54:16        reserved     ignored
15:1         value        ignored
0            value        index mode, 1 lets ``e_index`` alone leave a hypothesis eligible, 0 keeps B1's rule
===========  ===========  ==============================================================================

A hypothesis in which a word's subband index differs from its place gets ``e_index``, and its words are still used, each
as the next subband. B1 never lets such a hypothesis win. With the index mode set, a hypothesis whose only error bit is
``e_index`` stays eligible, so it competes and ties by B1's rule. Any other error bit and the rank restriction still
make a hypothesis ineligible, and the result word reports ``e_index`` whatever the mode. Note the following for
firmware:

- A code-5 word is a table write. Like any other table write it asks for a copy to the active set, even when it leaves
  the mode as it was, and ``sinr_ready`` is low for that copy. A source that still sends code 5 as a reserved code,
  as it may to B1, therefore sees that stall in B2.
- The mode is taken at the next report. A report is computed with the mode accepted before its first word, and a
  code-5 word inside an open report takes effect after that report's pass.
- After reset the mode is clear, so B2 behaves as B1 until a code-5 word sets it. Codes 6 to 15 still change nothing.

The B2 sign-off's frozen check finds no change to B1's base layers, clock tree, pins, pin order and outline, and
``make compare-levels`` finds all 132,020 cells of B1 on their places with their masters. Two of them are spare flops
of B1, renamed to the mode's registers and kept on their clock leaf (``clknet_leaf_44_clk``). They joined scan chains
1 and 3, which grow from 1,025 to 1,026 flops, so the eight chains hold 1,025 to 1,026 flops (see Scan). The abstract
and ``pin_order.txt`` of B2's views are B1's byte for byte, and every other view is B2's own. The views add
``changed_masks.txt``, and the standalone constraints count from another reference register (see Port budgets).

``changed_masks.txt`` is made by ``make handoff-b2`` from an XOR of the flattened top cells of B1's and B2's GDS,
layer by layer. It lists M2 to M7 and V1 to V6, and no base layer:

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

   PASS changed masks: no base layer differs, 12 metal and via layers differ, 141 s

Every other layer of the 44 in the GDS, M1 and every base layer included, is B1's. The changed-mask list of
``make changed-masks`` (``build/eco3/changed_masks.txt``) gives the same twelve layers and areas.

The B2 sign-off run passed at B1's limits. Its slacks in the functional mode lie beside B1's:

=======  ================  ================  =================  ================
Corner   Setup (ps)        Hold (ps)         Output setup (ps)  Output hold (ps)
         B1, B2            B1, B2            B1, B2             B1, B2
=======  ================  ================  =================  ================
slow     134.31, 134.31    25.56, 25.57      231.91, 231.99     97.30, 97.29
typical  264.97, 264.93    14.97, 14.97      327.52, 327.57     64.70, 64.70
fast     321.29, 321.29    8.36, 8.40        357.75, 357.71     44.63, 44.59
=======  ================  ================  =================  ================

Each worst path is the same in both levels. Setup binds in the lane subtract at the slow corner and from
``sinr_valid`` to the ``sinr_ready`` register at the other two, and hold binds on ``sinr_data[60]`` at the fast
corner and on a scan path inside the block at the other two. Output setup binds on ``sinr_ready`` (``res_data[45]``
at the fast corner), and output hold on ``scan_out[5]`` (``scan_out[3]`` at the fast corner). The shift mode's
slacks lie within 0.1 ps of B1's. The other figures:

============================  ===================================  ===================================  =============
Figure                        B2                                   B1                                   Run
============================  ===================================  ===================================  =============
Mean clock arrival            202.3, 149.7 and 120.5 ps at the     202.3, 149.7 and 120.5 ps            sign-off
                              slow, typical and fast corners
Port-register offset          6.8, 7.5 and 7.6 ps at most from     6.8, 7.5 and 7.6 ps over 129         sign-off
                              the mean, over 129 port registers    port registers
Clock tree                    insertion 217.2, 161.0 and 131.0     insertion 217.1 ps, skew 7.6 ps      level checks
                              ps, skew 7.6, 7.3 and 7.0 ps over    at the slow corner
                              the 114 west and east port
                              registers
Reference register            ``table_sum[11]`` register, early    ``read_valid`` register, early       hand-off
                              184.7, 137.2 and 110.7 ps, late      186.5, 138.5 and 111.5 ps, late      views
                              218.7, 161.4 and 129.5 ps            218.5, 161.3 and 129.3 ps
Static IR drop                0.99% (6.9 mV) on ``VDD``, 1.04%     the same                             sign-off
                              (7.3 mV) on ``VSS``
Power on the workload         88.3 mW, 64.8 mW of it in the        88.3 mW, 64.8 mW of it in the        sign-off
                              macros (estimate)                    macros (estimate)
Result latency and            13 and 2,387 cycles                  13 and 2,387 cycles                  sign-off
report length
============================  ===================================  ===================================  =============

B2's power is 88.298 mW against B1's 88.296 mW, and the IR drop is equal to the digits that sign-off reports. The
Clock, Power and SRAM views sections therefore hold for B2 as well. B2's hand-off check and west-input hold are
covered in Hand-off check and West-input hold.

Speed grade
-----------

The speed grade has B1's function and behaviour at the ports at 750 ps (1.33 GHz) at the slow corner. It does not have
B2's index mode, so it ignores configuration code 5 as reserved, as B1 does. It is synthesized, placed, clocked and
routed afresh in B1's outline, so its netlist, clock tree and internal timing are its own, while its die, pins, macro
places and supply pins are B1's. Its views are used in the same way as B1's, with the 750 ps functional constraints.
On the sign-off workload the longest result latency is still 13 cycles and the longest full report still takes 2,387
cycles, so a report encoder that schedules by cycle count needs no change.

The speed grade sign-off run passed at the grade's own limits, with these figures beside B1's:

=======================  ======================================  ==================================  =============
Figure                   Speed grade                             B1                                  Run
=======================  ======================================  ==================================  =============
Worst setup slack        34.6 ps at the slow corner, in the      134.3 ps at the slow corner         sign-off
                         lane subtract, and 34.7 ps on the
                         west ready decode
Worst hold slack         9.4 ps at the fast corner on a scan     8.4 ps on ``sinr_data[60]``         sign-off
                         path, 12.8 ps on ``sinr_data[39]``
Mean clock arrival       192.2, 141.7 and 113.4 ps at the        202.3, 149.7 and 120.5 ps           sign-off
                         slow, typical and fast corners
Port-register offset     10.8, 7.2 and 7.2 ps at most from       6.8, 7.5 and 7.6 ps over 129        sign-off
                         the mean, over 130 port registers       port registers
Earliest west-input      159.3, 121.8 and 101.4 ps after the     185.7, 136.4 and 114.2 ps           hand-off
change                   edge at ``clk``                                                             views
Static IR drop           1.24% (8.7 mV) on ``VDD``, 1.30%        0.99% (6.9 mV) on ``VDD``, 1.04%    sign-off
                         (9.1 mV) on ``VSS``                     (7.3 mV) on ``VSS``
Power on the workload    111.0 mW, 81.2 mW of it in the          88.3 mW, 64.8 mW of it in the       sign-off
                         macros (estimate)                       macros (estimate)
Result latency and       13 and 2,387 cycles                     13 and 2,387 cycles                 sign-off
report length
=======================  ======================================  ==================================  =============

Each figure comes from the level's own sign-off run or hand-off views, as listed at the top of these notes. The
Clock, Power and West-input hold sections give the figures behind these rows.

Compact derivative
------------------

The compact derivative has B2's function and behaviour at the ports, the index mode included, at 943 ps in a die of
250.0 x 100.0 um. It is synthesized, placed, clocked and routed afresh from B2's RTL, so its netlist, clock tree, pins,
grid and internal timing are its own. It reads the released ``constraints/func.sdc`` and ``constraints/shift.sdc``, so
its port budgets are B2's, and its views are used in the same way as B2's. On the sign-off workload the longest result
latency is 13 cycles and the longest full report takes 2,387 cycles, as in B2. The figures below come from the compact
record run on commit e692d7a and from the compact hand-off views of commit 83747e8, both listed at the top of these
notes. B1's figures beside them are from the B1 sign-off run and views.

The die is 250.0 x 100.0 um. The core runs from (2.16, 2.16) to (247.806, 97.74) um, 354 rows of 4,549 sites, so the
margins are 2.16 um at the south and west, 2.26 um at the north and 2.194 um at the east. The ten SRAMs stand in one
row along the south edge, in five mirrored pairs around pin channels of 10 um, and the logic band runs from
y = 45.24 um to 97.74 um. Signal pins lie on the die edge, 0.084 um deep, and the abstract blocks M1 to M9 over the
whole die, as in the other levels. The pins keep B1's edges and order (the same ``pin_order.txt``), spread over the
compact logic band and die width. Positions are taken from the compact DEF (``build/compact/layout/final.def``) and
agree with the abstract of the views:

=====  =====  ==============================  =========================================================================
Edge   Layer  Pins in order                   Position (um)
=====  =====  ==============================  =========================================================================
west   M4     as B1, from the bottom          y = 45.660 (``sinr_data[0]``) to 97.356 (``sinr_ready``), 66 pins 0.768
                                              to 0.816 apart (0.795 on average, B1 about 0.98)
east   M4     as B1, from the bottom          y = 45.756 (``res_data[0]``) to 97.212 (``res_valid``), 49 pins 1.056 to
                                              1.104 apart (1.072 on average, B1 about 1.31)
north  M5     as B1, from the west            ``scan_in[0]`` at x = 7.788, ``rst_n`` 121.260, ``clk`` 125.004,
                                              ``scan_en`` 127.500, ``scan_mode`` 129.996, ``scan_out[7]`` 242.220
=====  =====  ==============================  =========================================================================

``clk`` stands at the middle of the north edge, 4 nm east of x = 125.0 um. ``VDD`` and ``VSS`` remain the only supply
pins, with B1's straps and pitches over the smaller die. Each net has five straps of 1.6 um on M8 (``VSS`` at
y = 4.56 + 21.6 k um, ``VDD`` at y = 7.76 + 21.6 k um, k = 0 to 4) and twelve on M9 from y = 2.151 to 97.749 um
(``VSS`` at x = 4.56 + 21.6 k um, ``VDD`` at x = 7.76 + 21.6 k um, k = 0 to 11), one M9 strap a rail fewer than B1.
The abstract gives all of them as pin shapes.

Clock arrival
~~~~~~~~~~~~~

The compact tree is new, and its registers see the clock earlier than B1's at every corner:

=======  =========  ============  =========  ===============  ================  ==================
Corner   B1 mean    Compact mean  Compact    Port registers,  Model tree arcs   Reference register
         arrival    arrival (ps)  less B1    worst offset,    min to max (ps)   early / late (ps)
         (ps)                     (ps)       compact (B1)
                                             (ps)
=======  =========  ============  =========  ===============  ================  ==================
slow     202.3      191.4         -10.9      9.2 (6.8)        148.4 to 192.1    174.1 / 209.0
typical  149.7      141.2         -8.5       8.1 (7.5)        112.1 to 145.2    129.4 / 153.7
fast     120.5      113.4         -7.1       7.2 (7.6)        91.4 to 119.4     104.1 / 123.3
=======  =========  ============  =========  ===============  ================  ==================

The mean arrivals and offsets are the sign-off command's, over the 129 port registers of each level. The model tree
arcs and the reference register come from the hand-off views. The reference register is
``g_slice[5].u_slice.local_sinr[12]$_DFF_P_/CLK``, whose arrival lies +0.19, +0.31 and +0.31 ps from the registers'
mean at the slow, typical and fast corners.

A chip that keeps its tree balanced to B1's mean arrival launches into the west inputs and captures the outputs 7.1
to 10.9 ps later than the compact budgets assume. Its west inputs then lose that much of their 380 ps setup budget and
gain as much hold margin, and its captures of ``sinr_ready``, ``res_valid`` and ``res_data`` gain that much setup and
lose as much hold. A chip that balances its tree to the compact mean arrival gets the budgets as stated.

West inputs
~~~~~~~~~~~

Each input's buffer stands at its pin in the compact layout (``flow/compact/port_buffers.tcl``, a placement step of
this level alone), so the wire from a west pin to its registers lies behind the buffer, inside the block's own timing,
and the pin itself carries little wire. The hand-off check times every west input in the three ways described in
West-input hold (``build/handoff-work/compact/west_hold.txt``). At the fast corner the compact views give:

=================  =============  ============  =============  ==========================
Input              With driver    Sharp edge    Model          Least delay before the pin
                   (ps)           (ps)          (ps)           (ps)
=================  =============  ============  =============  ==========================
``sinr_data[63]``  14.39          12.66         14.58          none (-12.66)
``sinr_data[1]``   18.84          18.70         18.88          none (-18.70)
``sinr_data[55]``  24.36          23.91         24.53          none (-23.91)
``sinr_data[2]``   24.49          24.05         24.58          none (-24.05)
other 59 data,     24.4 or more   24.0 or more  24.5 or more   none
``sinr_valid``
=================  =============  ============  =============  ==========================

With the specification's driver every west input meets hold at every corner, with at least 14.39 ps on the layout
netlist and 14.58 ps on the models (``sinr_data[63]``, fast corner). With a sharp edge, counted from the clock edge at
``clk`` (the reference register's early arrival plus the least delay), the compact level compares with B1 as
follows:

=======  ===========  =================  ===========  =================  ================
Corner   Compact      Compact earliest   B1 least     B1 earliest        Compact less
         least delay  change after the   delay (ps)   change after the   B1 (ps)
         (ps)         edge (ps)                       edge (ps)
=======  ===========  =================  ===========  =================  ================
slow     -30.96       143.2              -0.73        185.7              -42.5
typical  -20.84       108.5              -2.10        136.4              -27.9
fast     -12.66       91.5               2.63         114.2              -22.7
=======  ===========  =================  ===========  =================  ================

The least delay is set by ``sinr_data[63]`` at every corner, and it is negative: a west input may change up to
12.66 ps before the reference register's early clock arrival at the fast corner and still meet hold. The compact level
accepts a change at the west pins 22.7 to 42.5 ps earlier than B1, so a chip that meets B1's west-input hold meets the
compact level's with that much more margin, and needs no delay before the west pins. The delay that the buffers add lies behind the pins, inside the block's own
timing, which the record run signs off (its worst path at the typical corner, ``sinr_valid`` into ``sinr_ready``,
has +258.4 ps).

Views and check
~~~~~~~~~~~~~~~

The 2,456 port paths of the compact views lie within 0.41 ps of the record run, within the 2 ps tolerance. On the
models no port's worst slack reads more than 1.68 ps better than on the layout netlist (``rst_n`` hold in the shift
mode), against the 7 ps limit, and the most pessimistic reads 20.5 ps worse (``scan_out[7]`` hold at the slow
corner). On the west data inputs the models read at most 0.93 ps better than the layout netlist.

The first compact layout (commit 94118a2, DEF bb3654bd...) failed this comparison. Its placer had put the buffers of
``sinr_data[0]`` and ``sinr_data[2]`` 83.2 and 88.7 um in from the west edge, beside their registers, so the nets from
their pins carried 16.1 and 17.2 fF of wire, which the models hold as one lumped pin load. Their models read the hold
of ``sinr_data[2]`` 9.44, 8.71 and 7.91 ps better than the layout netlist at the slow, typical and fast corners. The
buffers now go to their pins after placement's port buffering (75 inputs, the farthest moved by 88.2 um), and the
views of that layout pass.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power on the workload (typical corner, functional mode) and the static drop are the record run's, with each SRAM
at 3.5 mW as in B1:

=====================  =================================  =================================
Figure                 Compact                            B1
=====================  =================================  =================================
Power on the workload  88.37 mW, 64.85 mW of it in the    88.30 mW, 64.85 mW of it in the
                       macros (estimate)                  macros (estimate)
Clock network, logic   3.79 mW, 19.73 mW (10.31 mW        3.72 mW, 19.73 mW (10.29 mW
                       sequential, 9.42 mW                sequential, 9.43 mW
                       combinational)                     combinational)
Workload, energy       8,459 ns, 747.5 nJ                 8,459 ns, 747 nJ
Drop on ``VDD``        0.99157% (6.94 mV), 1.01% left     0.98786% (6.92 mV), 1.01% left
                       for the chip                       for the chip
Drop on ``VSS``        1.0026% (7.02 mV), 1.00% left      1.0367% (7.26 mV), 0.96% left
                       for the chip                       for the chip
=====================  =================================  =================================

The largest drop lies at bank 1 SRAMs, on ``VDD`` at ``u_sinr_buffer.g_bank[1].g_macro[0]`` (x = 138.3 um) and on
``VSS`` at ``u_sinr_buffer.g_bank[1].g_macro[2]`` (x = 181.8 um). Sign-off feeds the twelve M9 straps of each rail as
ideal sources, so the block's figure holds only if the chip drops onto every one of them at their 21.6 um pitch, as for
the other levels.

Low-power derivative
--------------------

The low-power derivative has the compact derivative's function, die, pins, macro places and grid, and the same
views, constraints and port budgets. Each SRAM is clocked through an ``ICGx8DC`` gate enabled by the macro's own
access, so a macro sees a clock edge only in a cycle in which it is read or written, and every macro is clocked in
the shift mode. Its netlist, clock tree and internal timing are its own. The figures below come from its record run on
commit d21aac3 and its views, both listed at the top of these notes. The footprint check (``make compare-levels-lp``)
finds the outline, all 137 pins, the ten macros, the supply pins and the scan ports equal to the compact level's, so
the compact pin table holds for it.

Clock arrival
~~~~~~~~~~~~~

=======  ============  ===============  ============  ===============  ================  ==================
Corner   Compact mean  Low-power mean   Low-power     Port registers,  Model tree arcs   Reference register
         arrival (ps)  arrival (ps)     less compact  worst offset     min to max (ps)   early / late (ps)
                                        (ps)          (ps)
=======  ============  ===============  ============  ===============  ================  ==================
slow     191.4         194.2            +2.8          10.7             141.4 to 202.2    177.7 / 212.3
typical  141.2         142.9            +1.6          10.9             107.0 to 150.8    130.4 / 154.6
fast     113.4         114.3            +0.9          10.9             87.8 to 123.3     104.1 / 122.7
=======  ============  ===============  ============  ===============  ================  ==================

The mean arrivals and offsets are the sign-off command's, over the port registers of each level. The minimum model
arcs lie 3.6 to 7.0 ps below the compact level's. The macro clock pins are among the sinks that the arcs span, and the
gates clock them earlier than the compact buffers did (run record Low-power derivative with gated SRAM clocks, Hold at
the SRAM pins); the difference was not traced further. The reference register is
``g_slice[8].u_slice.g_lane[1].u_lane.table_sum[1]$_DFF_P_/CLK``. A chip whose tree is balanced to the compact mean
arrival launches into the west inputs and captures the outputs 0.9 to 2.8 ps earlier than this level's budgets
assume, well inside the 8 ps hold uncertainty, so the compact level's balance serves both.

West inputs
~~~~~~~~~~~

Each input's buffer stands at its pin, as in the compact level. At the fast corner the least hold is on
``sinr_data[3]``: 11.83 ps with the specification's driver, 11.65 ps with a sharp edge and 11.88 ps on the model. The
least delay before the west pins is therefore -11.65 ps, and no delay is needed (the compact level's is -12.66 ps).

Power and IR drop
~~~~~~~~~~~~~~~~~

=====================  ===============================  ===============================
Figure                 Low-power                        Compact
=====================  ===============================  ===============================
Power on the workload  61.51 mW, 38.21 mW of it in the  88.37 mW, 64.85 mW of it in the
                       macros (estimate)                macros (estimate)
Under full traffic     at most 65.4 mW (estimate)       not estimated, every macro
                                                        clocked at every edge
Clock network, logic   3.55 mW, 19.75 mW (10.30 mW      3.79 mW, 19.73 mW (10.31 mW
                       sequential, 9.45 mW              sequential, 9.42 mW
                       combinational)                   combinational)
Drop on ``VDD``        0.59657% (4.18 mV)               0.99157% (6.94 mV)
Drop on ``VSS``        0.59886% (4.19 mV)               1.0026% (7.02 mV)
Drop left for the      1.01% on ``VDD``, 1.00% on       1.01% on ``VDD``, 1.00% on
chip                   ``VSS``, as the compact level    ``VSS``
=====================  ===============================  ===============================

The power on the workload is the record run's at TT. Under back-to-back full-size reports a macro is written in every
cycle and the other bank is read in its pass. The enable counts of such a run on the RTL give 2.84 mW of macro
clock-pin energy against the workload's 1.86 mW, and two macros clocked in every cycle would give 5.70 mW, so the chip
should budget 65.4 mW for the block at TT (run record Low-power derivative with gated SRAM clocks, Power under full
traffic).

Sign-off computes the static drop from each instance's average power over the workload, in which a macro is clocked
in at most 8.8% of the cycles. A 256-word write burst clocks one macro at its full 6.5 mW for about 240 ns, far longer
than the grid's time constants, and the drop under it approaches the compact level's. The chip is therefore given no
more than the compact level's remainder of the 2% budget, 1.01% on ``VDD`` and 1.00% on ``VSS``, although this level's
average drop is 0.60%.

B3 stepping
-----------

B3 adds configuration code 6 to the low-power derivative in metal alone. Its cells, base layers, fill, clock tree,
pins, outline and grid are the low-power level's (``make compare-levels-eco4``), so the low-power level's clock
arrival, west-input, power and drop tables hold for it as given. Its sign-off figures equal the low-power level's to
the last digit given there (setup +144.5 ps at SS, hold +9.5 ps at FF, mean arrival 194.2, 142.9 and 114.3 ps, drop
0.60% on each rail, 61.51 mW on the workload, which holds no code-6 word).

Report encoder
~~~~~~~~~~~~~~

With the report-only mode clear, B3 sends what B2 and the low-power level send: each hypothesis's result word (kind
0) within 13 cycles of its last word, and each report's header and two subband words after its results. With the
mode set, a report sends its three report words alone, on three consecutive edges, never later than with the mode
clear, and ``res_valid`` stays low and ``res_data`` at zero in every other cycle. The encoder sees the same header
and subband words in both modes, because the running best and the subband pass do not read the mode.

Switching the mode
~~~~~~~~~~~~~~~~~~

- The mode is a table entry. A code-6 word writes its value bit 0 to the shadow bit and asks for a copy, which holds
  ``sinr_ready`` low as long as a word of any other table code at the same point (18 cycles with nothing else busy,
  bench run ``index``, case ``report_only_a``). A source that still sends code 6 as a reserved code must send it with
  bit 0 clear, or stop sending it.
- A report is computed with the mode as it stood when the report's first word was accepted. A code-6 word inside an
  open report changes nothing for that report; the first report opened after its pass takes the new mode. A report
  sends all its results or none.
- After every reset the mode is clear, because the copy that follows reset loads the cleared shadow bit before
  ``sinr_ready`` first rises. The firmware must send the code-6 word again after a reset.

Toggles saved
~~~~~~~~~~~~~

The bench case ``report_only_full`` (run ``rank4``) sends the same three full-size reports with the mode clear and
then set, and charges every change of a ``res_data`` or ``res_valid`` bit to the report whose word appears at the
port, or whose word leaves it when the port goes idle:

===========  ====================================  =============================
Report       ``res_data`` toggles, clear / set     ``res_valid`` toggles
===========  ====================================  =============================
first        1,474 / 94                            130 / 2
second       1,756 / 88                            130 / 2
third        1,326 / 80                            130 / 2
===========  ====================================  =============================

The 49 input flops of the encoder therefore change state about 94% less often on each report. The block's own power
was signed off on the workload alone, in which the mode is clear, so no power figure is given for the mode set.

Views and check
~~~~~~~~~~~~~~~

The views are the low-power level's kinds, built from B3's sign-off run, and ``changed_masks.txt`` lists the GDS
layers in which B3 differs from the low-power level: M2 to M7 and V1 to V6, no base layer (``make
eco4-changed-masks``). ``make handoff-check-b3`` found its 2,454 port paths within 1.08 ps of sign-off's and the
models at most 0.96 ps more optimistic than the layout netlist.

Tall derivative
---------------

The tall derivative has B3's function and behaviour at the ports, the report-only mode and the gated SRAM clocks
included, at 943 ps for a slot that stands the other way, a die of exactly 100.0 x 250.0 um with the channel
estimator on the north edge, the report encoder to the south and the clock spine and test controller to the west. It
is synthesized, placed, clocked and routed afresh from B3's RTL, so its netlist, clock tree, pins, grid and internal
timing are its own. It reads the released ``constraints/func.sdc`` and ``constraints/shift.sdc``, so every port keeps
its name, budget, driver and load (see Port budgets), and only the edges change. The ``sinr_*`` ports take the budgets
given there for the west edge, the ``res_*`` ports those of the east edge, and the west ports those of the north edge.
On the sign-off workload the longest result latency is 13 cycles and the longest full report takes 2,387 cycles, as
in B3. The figures below come from the tall record run and its views, both listed at the top of these notes.

Outline and pins
~~~~~~~~~~~~~~~~

The core runs from (2.16, 2.16) to (97.74, 247.86) um, 910 rows of 1,770 sites. The ten SRAMs stand in two columns of
five, bank 0 along the west edge and bank 1 along the east edge, and the logic runs between them from the SINR pins at
the north end to the result pins at the south end. Signal pins lie on the die edge, 0.024 um wide and 0.084 um deep,
and the abstract blocks M1 to M9 over the whole die, as in the other levels. The views' ``pin_order.txt`` is the
committed ``flow/tall/pin_order.txt``. It gives each pin's edge, the place of the pin's west or south side in um along
that edge, and its port, and the abstract has each of the 135 signal pins on that edge at that place:

=====  =====  ===============================================  ==================================================
Edge   Layer  Pins in order                                    Position (um)
=====  =====  ===============================================  ==================================================
north  M5     ``sinr_data[0]`` to ``sinr_data[63]``,           x = 17.520 (``sinr_data[0]``) to 82.320
              ``sinr_valid``, ``sinr_ready``, from the west    (``sinr_ready``), 66 pins 0.960 to 1.008 apart
south  M5     ``res_data[0]`` to ``res_data[47]``,             x = 21.648 (``res_data[0]``) to 78.240
              ``res_valid``, from the west                     (``res_valid``), 49 pins 1.152 to 1.200 apart
west   M4     scan chains 0 to 3, ``rst_n``, ``clk``,          see below
              ``scan_en``, ``scan_mode``, scan chains 4 to 7,
              from the south
=====  =====  ===============================================  ==================================================

The west pins, from the south:

==================================  ====================
Pins                                y (um)
==================================  ====================
``scan_in[0]``, ``scan_out[0]``     11.376, 23.664
``scan_in[1]``, ``scan_out[1]``     42.096, 54.384
``scan_in[2]``, ``scan_out[2]``     72.816, 85.104
``scan_in[3]``, ``scan_out[3]``     103.488, 115.776
``rst_n``                           123.024
``clk``                             124.992
``scan_en``                         127.008
``scan_mode``                       129.024
``scan_in[4]``, ``scan_out[4]``     134.208, 146.496
``scan_in[5]``, ``scan_out[5]``     164.928, 177.216
``scan_in[6]``, ``scan_out[6]``     195.648, 207.936
``scan_in[7]``, ``scan_out[7]``     226.368, 238.656
==================================  ====================

``clk`` covers y = 124.992 to 125.016 um, at the middle of the west edge. ``VDD`` and ``VSS`` remain the only supply
pins. M9 runs south to north, so each net has five straps of 1.6 um on M9 from y = 2.151 to 247.869 um (``VSS`` at
x = 4.56 + 21.6 k um, ``VDD`` at x = 7.76 + 21.6 k um, k = 0 to 4) and twelve on M8 across the core (``VSS`` at
y = 4.56 + 21.6 k um, ``VDD`` at y = 7.76 + 21.6 k um, k = 0 to 11). The abstract gives all of them as pin shapes.
The eight scan chains hold 8,207 flops, 1,025 on chain 0 and 1,026 on the others.

Clock arrival
~~~~~~~~~~~~~

The tall tree is new, and its registers see the clock later than the low-power level's at every corner:

=======  ==============  ===========  =============  ===============  ==================
Corner   Low-power mean  Tall mean    Tall less      Port registers,  Reference register
         arrival (ps)    arrival      low-power      worst offset     early / late (ps)
                         (ps)         (ps)           (ps)
=======  ==============  ===========  =============  ===============  ==================
slow     194.2           218.1        +23.9          11.9             198.4 / 237.9
typical  142.9           159.8        +16.9          10.9             146.1 / 173.5
fast     114.3           127.8        +13.5          10.9             117.3 / 138.5
=======  ==============  ===========  =============  ===============  ==================

The mean arrivals and offsets are the sign-off command's, over the 128 port registers of the tall level and the 130 of
the low-power level. The clock-arrival check of ``make tall-level-checks`` gives the same means within 0.1 ps over all
8,231 sinks, with an insertion delay of 230.2 ps at the slow corner (target 350 ps) and a spread of 14.2, 10.4 and 8.8
ps between the 114 port registers of the two stream edges at the slow, typical and fast corners. The chip balances the
tree of this slot to the tall level's mean arrival. A tree balanced to the low-power level's would launch into the north
inputs and capture the south outputs and ``sinr_ready`` 13.5 to 23.9 ps earlier than the tall budgets assume, more than
the 8 ps hold uncertainty, so the low-power level's balance does not serve this slot. The reference register of the
views is ``u_ingress.shadow_se[12][13]$_DFFE_PP_/CLK``, whose arrival lies within 0.1 ps of the registers' mean at every
corner.

North inputs
~~~~~~~~~~~~

With the specification's driver every north input meets hold at every corner, with at least 13.44 ps on the layout
netlist and 13.61 ps on the models (``sinr_data[20]``, fast corner). The least delay before the north pins is -9.85 ps
(``sinr_data[63]``, fast corner), so no delay is needed. ``sinr_data[63]`` is the one input whose buffer does not stand
at its pin. Timing repair drives it from an inverter 47 um south of the edge, so its pin carries 6.5 fF of wire
against about 0.2 fF on the other inputs. Its hold at the fast corner is 22.65 ps with the driver and 9.85 ps with a
sharp edge, and its models read up to 2.92 ps better than the layout netlist (``sinr_data[63]`` hold at the slow
corner), within the 7 ps limit. ``build/handoff-work/tall/north_hold.txt`` lists every input at every corner.

Power and IR drop
~~~~~~~~~~~~~~~~~

The power on the workload is 61.63 mW at TT, 38.21 mW of it in the macros (estimate), against the low-power level's
61.51 mW. The static drop and the remainder of the 2% budget (14 mV at 0.7 V) that the chip is given are:

=====  ===================  =================
Rail   Tall static drop     Left for the chip
=====  ===================  =================
VDD    0.66429% (4.65 mV)   1.34% (9.35 mV)
VSS    0.66543% (4.66 mV)   1.33% (9.34 mV)
=====  ===================  =================

The largest drop on both rails lies at ``u_sinr_buffer.g_bank[1].g_macro[3]`` (x = 89.4 um, y = 83 um). Sign-off
feeds the five M9 straps of each rail as ideal sources along their whole length, so the block's figure holds only if
the chip drops onto every one of them with vias spread along each strap. As in the low-power derivative, sign-off
takes each instance's average power over the workload, while a 256-word write burst clocks one macro at its full
6.5 mW for about 240 ns. No tall figure under such a burst was measured, so the remainder above rests on the average
drop.

Views and check
~~~~~~~~~~~~~~~

The views are the low-power level's kinds, built from the tall record run. ``make handoff-check-tall`` found its
2,412 port paths within 0.13 ps of sign-off's and the models at most 2.92 ps more optimistic than the layout netlist
(``sinr_data[63]`` hold at the slow corner), and at most 23.5 ps more pessimistic (``scan_out[0]`` hold at the slow
corner). ``make handoff-check-fails-tall`` gives the north inputs 10 ps less setup budget in a copy of the views'
functional constraints, and the check then fails with differences of 10.04 ps at those inputs.

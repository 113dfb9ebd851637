Integration notes
=================

Elmvale-CSI is a hardened block of 279.612 x 111.780 um in ASAP7 with one clock, one reset, eight scan chains and one
supply. The SINR stream enters on the west edge, the result stream leaves on the east edge, and clock, reset and scan
sit on the north edge. Two revisions are delivered with the same outline, pins and clock tree: A0, the base layout, and
B1, which is A0 with ECO 1 and ECO 2 applied to the routed database (sign-off level ``elmvale_csi_eco2``). The behaviour
at the ports is specified in the Interface document and the reasons behind the figures in the Elmvale-CSI
specification.

Figures below name the run that made them:

- A0 sign-off: ``make signoff SIGNOFF_EXTRA=--record`` on commit 3e461c7, which gave
  ``SIGNOFF PASS elmvale_csi: 28 passed``. The A0 views are built from its output (``build/signoff/elmvale_csi``).
- B1 sign-off: ``make signoff-run LEVEL=elmvale_csi_eco2 SIGNOFF_EXTRA=--record`` on commit 906003e, which gave
  ``SIGNOFF PASS elmvale_csi_eco2: 29 passed`` on the B1 layout whose DEF has the SHA-256 sum d9b851d71941... The
  B1 views are built from its output (``build/signoff/elmvale_csi_eco2``).
- B1 level checks: ``make eco2-checks`` on the same B1 layout.
- Hand-off check: ``make handoff-check`` on 22 December 2026. The B1 part (``make handoff-b1 handoff-check-b1``) ran
  again on commit 503fd34, on views rebuilt from the B1 sign-off run of commit 906003e.

Views
-----

``make handoff`` brings both layouts up to date and writes the views of A0 into ``build/handoff/a0/`` and those of B1
into ``build/handoff/b1/``. ``make handoff-views`` writes them from the routed databases as they stand, without running
the layout. The constraints of the timing models, the reference sessions and the checks go to ``build/handoff-work/``,
which is not part of the hand-off. Nothing generated is committed.

==================================  ===========================================================================
File                                Contents and source
==================================  ===========================================================================
``elmvale_csi.gds``                 the GDS that sign-off checked (``build/layout/final.gds``, ``build/eco2/final.gds``)
``elmvale_csi.lef``                 abstract (``CLASS BLOCK``) written from the routed database
``elmvale_csi.v``                   netlist of the routed database, without taps, fill and supply connections
``elmvale_csi_CORNER.spef``         the parasitics that sign-off timed, copied from its ``parasitics/`` folder
``elmvale_csi_MODE_CORNER.lib``     timing model for each mode (func, shift) and corner (slow, typical, fast)
``func.sdc``, ``shift.sdc``         standalone constraints of each mode, with the budgets resolved
``pin_order.txt``                   pin order of the layout (the committed ``flow/pin_order.txt``)
``scan_chains.txt``                 scan flops of each chain in shift order, from the layout's scan report
``timing/MODE_CORNER_*.rpt``        sign-off setup and hold reports, the five worst paths of each path group
``sources.txt``                     the sign-off run, DEF checksum and database behind this folder
==================================  ===========================================================================

Note the following about these files:

- The views of a level are built from the whole sign-off run of that level (``build/signoff/elmvale_csi`` and
  ``build/signoff/elmvale_csi_eco2``), and ``sources.txt`` names that run and its verdict. The build refuses a run
  whose DEF checksum differs from the layout's, so the parasitics always belong to the database that the other views
  come from.
- The kit has one set of extraction rules, so sign-off extracts the layout once and the three SPEF files are equal.
  They are byte copies of sign-off's files, so the views carry no difference in parasitics from what sign-off timed.
- The GDS holds ``fakeram_256x64`` as an empty cell, because the kit ships no layout for the SRAM. The chip's GDS merge
  must supply the memory's own layout.
- The abstract blocks every layer from M1 to M9 over the whole die, so the chip routes nothing across the block.
- ``scripts/handoff_sdc.py`` writes the constraints from ``constraints/func.sdc`` and ``constraints/shift.sdc``, which
  sign-off keeps reading as they are. Their first line says so. They need no helper script (see Port budgets).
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
west. Both revisions have the same pins in the same places.

Power
-----

``VDD`` and ``VSS`` are the only supply pins. Each net has five straps of 1.6 um on M8, running east to west at a pitch
of 21.6 um, and thirteen straps of 1.6 um on M9, running south to north over the full core height at a pitch of 21.6
um (``VSS`` at x = 4.56 + 21.6 k um, ``VDD`` at x = 7.76 + 21.6 k um, k = 0 to 12). The abstract gives all of them as
pin shapes. Signals use M1 to M7 only.

The static IR drop limit is 2% of each rail (14 mV at 0.7 V), and it is shared between the block and the chip because
their drops add. A0 sign-off computed the block's own drop with every M9 strap of a rail fed along its whole length as
an ideal source, and each SRAM taken at 3.5 mW:

=====  ==============  =================
Rail   Block's share   Left for the chip
=====  ==============  =================
VDD    0.99% (6.9 mV)  1.01% (7.1 mV)
VSS    1.04% (7.3 mV)  0.96% (6.7 mV)
=====  ==============  =================

The block's figure holds only if the chip drops onto every one of the thirteen M9 straps of each rail, at their
21.6 um pitch, with vias spread along each strap. Feeding fewer straps, or only their ends, raises the block's share,
and the chip must then measure the drop with its own feed points. The chip's grid must keep its own drop from the
supply to the M9 straps within the remainder above.

Clock
-----

``clk`` is the only clock. The constraints name it ``core_clk`` in the functional mode (943 ps) and ``scan_clk`` in
the shift mode (10 ns), both with 28 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. The SRAM
clock pins hang on the register tree. The chip's tree must be balanced against the block's internal latency, because
the port budgets count from the registers and not from the pin.

=======  ============  ================  =====================  ===================
Corner   Mean arrival  Model tree arcs   Port registers, worst  Reference register
         (ps)          min to max (ps)   offset from mean (ps)  early / late (ps)
=======  ============  ================  =====================  ===================
slow     202.2         169.0 to 216.4    6.8                    186.5 / 218.4
typical  149.6         127.6 to 162.3    7.6                    138.4 / 161.3
fast     120.4         103.5 to 132.8    7.7                    111.5 / 129.3
=======  ============  ================  =====================  ===================

- Mean arrival and the port-register offsets are from A0 sign-off (129 port registers). At the slow corner the
  project's clock-tree check on the same run gives an insertion delay of 217.1 ps (target 350 ps) and a spread of
  7.6 ps between the 114 west and east port registers (target 30 ps).
- The model tree arcs are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``clk`` in the functional
  models, for a rising edge of 10 ps transition at the pin. They include the 5% on-chip variation.
- The reference register and its early and late arrivals are from the hand-off check (see Port budgets).

Port budgets
------------

Every budget is the time allowed outside the block, counted from the mean clock arrival at the block's registers.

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

The standalone constraints express the mean clock arrival as the clock pin of one register,
``u_sinr_buffer.read_valid$_DFF_P_/CLK``, given as ``-reference_pin`` of every port delay. It is the register nearest
the mean arrival over all three corners at once, found on the routed database with the sign-off parasitics, and it
lies within 0.35 ps of the mean at every corner in both revisions. Sign-off picks the nearest register at each corner
separately, which is why the port slacks of the hand-off views differ slightly from sign-off's.

A chip that reads the timing models has no inner pin to refer to, and counts the budgets from the clock edge at its
own clock port instead. With the reference register's arrivals of the clock table above, an input gets
``-max`` 380 ps plus the late arrival and ``-min`` the early arrival, and an output gets ``-max`` 470 ps less the early
arrival and ``-min`` minus the late arrival. The hand-off check writes such constraints for each mode and corner
(``build/handoff-work/LEVEL/check/model_MODE_CORNER.sdc``).

Hand-off check
--------------

``make handoff-check`` reads, for each mode and corner, the standalone constraints, the hand-off netlist, the kit's
libraries and the hand-off SPEF into a fresh OpenSTA session, and compares the slack of every port path with the
sign-off run's. It also times each timing model under a top with the specification's drivers and loads. On
22 December 2026:

=====  ==============================  ====================================================
Level  Port paths against sign-off     Model against the layout netlist, worst per port
=====  ==============================  ====================================================
A0     2,488, within 1.51 ps           at most 6.05 ps more optimistic (``sinr_data[17]``
                                       hold), at most 16.7 ps more pessimistic
                                       (``scan_out[5]`` hold)
B1     2,494, within 1.45 ps           at most 6.12 ps more optimistic (``sinr_data[17]``
                                       hold), at most 16.7 ps more pessimistic
                                       (``scan_out[5]`` hold)
=====  ==============================  ====================================================

The check fails where a port path differs from sign-off's by more than 2 ps, and where a model is more optimistic than
the layout netlist by more than 7 ps. The 2 ps cover the choice of the reference register. Timed with sign-off's own
register instead, the functional mode's port slacks at the fast corner equal sign-off's to 0.01 ps.
``make handoff-check-fails`` gives the west inputs 10 ps less setup budget in a copy of A0's functional constraints,
and the check then fails with differences of 9.07 ps at the west inputs. The functional reset is left out of the model
comparison, because its bound from the pin (``set_max_delay -ignore_clock_latency``) has no counterpart in a model's
setup arc.

West-input hold
---------------

The west inputs go straight to input registers, and their hold margin at the fast corner rests on the specification's
driver. A0 sign-off and B1 sign-off both give 8.4 ps on ``sinr_data[60]``, which is the worst hold slack of either
revision. The hand-off check times every west input three ways: with the specification's driver on the layout netlist
and SPEF, with a sharp edge at the pin (no driver), and on the timing model with the driver.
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

The least delay is the time from the reference register's early clock arrival to the earliest change of the input at
the pin, with a sharp edge, that still meets hold at every corner. In either revision the chip must therefore change
no west input earlier than 2.7 ps after that arrival (111.5 ps after the clock edge at ``clk`` at the fast corner), or
drive the input through at least the specification's buffer and its own wire. With the specification's driver and
loads, both revisions meet hold on their own hand-off views at every west input, with at least 9.00 ps on the layout
netlist and 11.27 ps on the models. Note that the model reads west-input hold up to 6.1 ps better than the layout
netlist, so a chip that closes these inputs on the models must keep that much margin, or time the block flat.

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

=========  ============================  ==============================================
Level      Flops                         Chain lengths
=========  ============================  ==============================================
A0         8,195                         1,025 on chains 2, 5 and 7, 1,024 on the others
B1         8,203                         1,026 on chains 0, 6 and 7, 1,025 on the others
=========  ============================  ==============================================

B1's eight rank-restriction flops joined the existing chains, and ``make eco2-checks`` finds all 8,203 B1 flops
chained. ``scan_chains.txt`` of each level lists the flops in shift order.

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
workload at A0 sign-off, 64.8 mW of it in the macros) and the IR drop above, which takes each SRAM at a fixed 3.5 mW.
No path from or to a port passes through an SRAM, so the port budgets, the models' arcs and the west-input hold
figures do not rest on its view.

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
Mean clock arrival           202.2, 149.7 and 120.5 ps at the slow, typical and    B1 sign-off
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

Integration notes
=================

Elmvale-CSI is a hardened block of 279.612 x 111.780 um in ASAP7, with one clock, one reset, eight scan chains and a
single supply. The ports sit on three edges: the SINR stream on the west, the result stream on the east, and clock,
reset and scan on the north. These notes give what the chip team needs to place, connect and time the block. The
behaviour at the ports is specified in the Interface document, and the reasons behind the figures below in the
Elmvale-CSI specification.

Views
-----

``make handoff`` brings the layout up to date and writes the views into ``build/handoff/``. ``make handoff-views``
writes them from the final database as it stands, without running the layout again. The logs and the model
constraints go to ``build/handoff/work/``, which is not part of the hand-off.

==================================  ==========================================================================
File                                Contents
==================================  ==========================================================================
``elmvale_csi.gds``                 final layout, a copy of ``build/layout/final.gds``
``elmvale_csi.lef``                 abstract of the block (``CLASS BLOCK``), pins and blockages
``elmvale_csi.v``                   final netlist, without taps, fill and supply connections
``elmvale_csi_CORNER.spef``         parasitics of the final layout, one file for each corner
``elmvale_csi_MODE_CORNER.lib``     timing model of the block, one for each mode and corner
``func.sdc``, ``shift.sdc``         the sign-off constraints of the functional and shift modes
``pin_order.txt``                   pin order of the layout
``scan_chains.txt``                 scan flops of each chain in shift order
==================================  ==========================================================================

Note the following about these files:

- The GDS holds ``fakeram_256x64`` as an empty cell, because the kit ships no layout for the SRAM. The chip's GDS
  merge must supply the memory's own layout.
- The abstract blocks every layer from M1 to M9 over the whole die, so the chip routes nothing across the block.
  Signal pins are on M4 (west and east) and M5 (north), and the supply pins on M8 and M9.
- The kit's extraction rules have a single process corner, so the three SPEF files hold the same extraction. It gives
  about 10% more net capacitance than the sign-off's own extraction of the same layout, which makes timing on it
  slightly pessimistic.
- Both SDC files source the sign-off tool's SDC helper (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which sets
  the port budgets against the register nearest the mean clock arrival. A chip flow without that helper must give the
  block's budgets its own reference.
- Each line of ``pin_order.txt`` gives an edge, a position and a port. The position is a fraction of the logic band
  (y = 45.24 um to 109.62 um) on the west and east edges, counted from its bottom, and a fraction of the die width on
  the north edge, counted from the west.

Ports and budgets
-----------------

Every budget is the time allowed outside the block, counted from the mean clock arrival at the block's registers. The
minimum delay is 0 at every port. An input must therefore stay stable until the mean clock arrival, and no output
changes before it. In the shift mode every input and output has 3.0 ns against the 10 ns clock.

=====  ===================================================  ===========  ============
Edge   Ports                                                Inputs (ps)  Outputs (ps)
=====  ===================================================  ===========  ============
west   ``sinr_valid``, ``sinr_data[63:0]``, ``sinr_ready``  380          380
east   ``res_valid``, ``res_data[47:0]``                    none         470
north  ``scan_en``, ``scan_mode``, ``scan_in[7:0]``,        380          470
       ``scan_out[7:0]``
north  ``rst_n``                                            see Reset    none
=====  ===================================================  ===========  ============

Sign-off drives every input with ``BUFx2_ASAP7_75t_R`` and loads ``res_valid`` and ``res_data`` with 10 fF and the
other outputs with 4 fF. Input hold relies on that driver. With an ideal driver two ``sinr_data`` inputs miss hold at
the fast corner by up to 2.1 ps on the hand-off SPEF, so the chip's driver and wire must add at least that much delay.
``sinr_ready``, ``res_valid`` and ``res_data`` come straight from registers (Interface, section Ports).

The pins of each edge follow ``pin_order.txt``. On the west and east edges the data bits run in bit order from bit 0
at the bottom of the logic band, with the valid and ready pins above bit 63 or bit 47. On the north edge the scan
inputs and outputs alternate in pairs by chain, with ``rst_n``, ``clk``, ``scan_en`` and ``scan_mode`` between chains
3 and 4.

Clock
-----

The block has one clock, ``clk``, on M5 at the centre of the north edge (x = 139.8 um). The sign-off constraints name
it ``core_clk`` in the functional mode, with a period of 943 ps, and ``scan_clk`` in the shift mode, with 10 ns. Both
modes take 28 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. The SRAM clock pins hang on the
register tree.

The tree was measured on the signed-off layout with extracted parasitics (run record A0 sign-off). At the slow corner
the insertion delay is 217.1 ps against a target of 350 ps, and the skew between the 114 port registers is 7.6 ps
against 30 ps. The mean clock arrival at the registers, from which the budgets count, is 202 ps at SS, 150 ps at TT
and 120 ps at FF. The timing models carry the spread of the tree as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of ``clk``. The chip's tree must be balanced against them, because the port budgets count
from the registers and not from the pin.

Reset
-----

``rst_n`` is active low and asynchronous to ``clk``. Both its assertion and its release pass through a two-flop
synchronizer, so the block needs ``clk`` running during reset, and ``rst_n`` must stay low for at least four rising
edges. The ports then behave as follows (Interface, section Reset):

- A reset is seen at the second rising edge at which ``rst_n`` is low (edge ``a``).
- From edge ``a + 1``, ``sinr_ready`` and ``res_valid`` are low and ``res_data`` is zero. Words accepted up to that
  edge and results not yet sent are lost.
- After ``rst_n`` rises, ``sinr_ready`` rises within 30 cycles, once the reset tables are copied.
- Nothing outside the block is reset by it.

In the functional mode ``rst_n`` has a bound of one period from the pin to the synchronizer and no hold check, so the
chip can drive it from any clock domain. In ``scan_mode`` the synchronizer is bypassed and ``rst_n`` resets the control
registers directly, and the shift mode times it as an ordinary input with the 3.0 ns budget.

Scan
----

The block has full scan in eight chains, from ``scan_in[i]`` to ``scan_out[i]``. They hold 8,195 flops, every flop
but the two synchronizer flops, with 1,024 or 1,025 on each chain as ``scan_chains.txt`` lists them. The scan flop
(SDFH) has only an inverting output, so every stage inverts. A bit that passes a chain of ``n`` flops comes out
inverted ``n`` times.

=============  ===========  =============  ===========================================
Operation      ``scan_en``  ``scan_mode``  Notes
=============  ===========  =============  ===========================================
functional     0            0              reset through the synchronizer
shift          1            1              every register shifts, up to 100 MHz
test mode      0            1              functional, with the reset bypass
=============  ===========  =============  ===========================================

``scan_en`` also drives the test pins of the clock gates, so every register is clocked during shift. Sign-off holds
``scan_en`` and ``scan_mode`` by case analysis in both modes, so the models have no arcs for them and no sign-off
figure covers a change of ``scan_en`` between shift and capture. The chip must treat both as static signals.

Power
-----

``VDD`` and ``VSS`` are the block's supply pins. They are straps of 1.6 um on M8 (five for each net, east to west)
and on M9 (thirteen for each net, south to north, 21.6 um apart), and the abstract gives all of them as pin shapes.
The chip connects its grid to the M9 straps. Signals use M1 to M7 only.

The static IR drop limit is 2% on each rail (14 mV at 0.7 V). The block's own drop is 1.04% (7.3 mV), computed with
each rail fed over all of its M9 pin shapes and each SRAM taken at 3.5 mW (run record A0 sign-off). In the chip the
drop of the chip's grid down to those straps adds to it, so the chip's grid has the remaining 0.96% (6.7 mV) on each
rail. The block's figure will change with the chip's real feed points, because it assumes every M9 shape is fed.

SRAM views
----------

``fakeram_256x64`` has a typical timing view only, which every corner reads. Sign-off derates its delays by 10% each
way, but every figure that rests on it is an estimate. This covers the SRAM paths inside the block, the block's power
(88.3 mW on the workload, 64.8 mW of it in the macros) and the IR drop above. No path from or to a port passes
through an SRAM, so the arcs of the models do not rest on its view.

Timing models
-------------

Each model describes the block as one cell, ``elmvale_csi``, with setup and hold arcs for the inputs, clock-to-output
arcs for the outputs and the clock tree arcs of ``clk``. The library is named after the file (for example
``elmvale_csi_func_slow``).

==========  =========  ===========  ===========
Corner      Kit        Voltage (V)  Temperature
==========  =========  ===========  ===========
slow        SS         0.63         100 C
typical     TT         0.70         25 C
fast        FF         0.77         0 C
==========  =========  ===========  ===========

The models are written from the final database, the SPEF of the hand-off and the constraints of their mode, with
these choices:

- Each corner is written in a session with only that corner's libraries loaded. With several corners loaded, the fast
  model would take the slow clock-to-output and hide hold misses at the chip.
- The constraints lose their ``set_driving_cell`` lines first. The driver's delay would otherwise be counted into
  every arc, and the chip would read hold from the model better than flat timing gives it.
- The ``func`` models give ``rst_n`` only its setup bound to the synchronizer. The ``shift`` models give it setup and
  hold as a clocked input.

A chip that times the block flat reads ``elmvale_csi.v`` and the corner's SPEF under the block's instance path
instead of the models.

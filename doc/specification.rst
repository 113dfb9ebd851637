Elmvale-CSI specification
=========================

Elmvale-CSI picks the rank, precoder and CQI for one downlink carrier group of a 5G handset modem, and the modem
carries two of them. A channel-state report holds up to 64 hypotheses, each a rank and a precoder, over up to 18
subbands. For every hypothesis the block maps each layer SINR to ``exp(-SINR/beta)`` for all 15 CQI candidates, sums
the terms over layers and subbands, and takes the highest CQI whose sum meets its threshold. That CQI's spectral
efficiency times the rank is the hypothesis's rate. The hypothesis with the highest rate wins the report, and its SINRs
are read back from SRAM to give one CQI per subband.

The block is one flat ASAP7 design at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) with about 50,000 instances and ten
256x64 SRAM macros. Ports, word formats, arithmetic, error handling and the ordering seen at the ports are fixed in the
Interface document and are not repeated here. Figures are for ``LANE_GROUPS`` = 3, the built size, unless a formula
is given. Every figure in this document is an estimate or a derivation until the run that measures it is recorded, and
the status of each one is listed at the end.

Units
-----

We build the datapath as 15 CQI slices. Slice ``c`` contains the ``LANE_GROUPS`` exponential lanes of CQI ``c``, its
log accumulator and its active beta and threshold. A lane therefore feeds only the accumulator next to it. The only
wide nets that cross the slice array are the broadcast of the layer SINRs (12 bits per lane group, 36 bits at three
groups) and the 15 wideband pass bits going to the rate search.

.. list-table::
   :header-rows: 1
   :widths: 18 22 48 12

   * - Unit
     - Modules
     - Function
     - Flops
   * - Ingress and parser
     - ``ingress``, ``reset_sync``
     - West input register, ready decode, word decode, hypothesis and report counters, error flags, shadow tables
       and the copy to the active set
     - 1,077
   * - SINR buffer
     - ``sinr_buffer``, ``sram_256x64``, ``lane_feed``
     - Two banks of five macros, write pipeline, read-back select, and the lane feed register where stream and
       read-back words meet
     - 384
   * - CQI slices
     - ``cqi_slice`` (15)
     - Local copy of the feed bus, slot control, active beta and thresholds
     - 1,680
   * - Exponential lanes
     - ``exp_lane`` (45)
     - ``u = x - beta``, clamp, fixed table with linear interpolation, 16-bit output
     - 2,430
   * - Log accumulators
     - ``log_accumulator`` (15)
     - Wideband sum over layers and subbands, subband sum over layers, both in carry-save form, and their threshold
       tests
     - 1,575
   * - Rate search
     - ``rate_search``
     - Priority encode of the pass bits, spectral efficiency times rank, running best, result word
     - 408
   * - Subband pass and output
     - ``subband_pass``
     - Pass queue and read scheduling, subband CQI encode and packing, report FIFO, output arbiter and the east
       output registers
     - 643

The flop counts are those of the three-group synthesis, which gave 41,555 cells and 8,197 flops in all (run record Size
by lane groups). Only the flops can be counted by unit, because synthesis flattens the logic. ``clock_gate`` wraps the
integrated clock-gate cell, and the top module is ``elmvale_csi``.

The exponential table is the same constant in every lane. It is generated, and its generator is kept with the RTL.
We form ``T_c * nsb`` once, when the tables are copied, so that the wideband limit of a rank ``r`` hypothesis is a shift
of that product, or for rank 3 a shift and an add that the accumulator folds into its start value.

The configuration registers are listed below. The shadow set is written by configuration words and the active set
is what the datapath computes with.

============================  ============  ===================  =================================
Register                      Unit          Size                 After reset
============================  ============  ===================  =================================
shadow beta                   ingress       15 x 12 bits         0
shadow threshold              ingress       15 x 16 bits         0
shadow spectral efficiency    ingress       15 x 16 bits         0
shadow subband count          ingress       5 bits               18
shadow changed                ingress       1 bit                1, so the reset tables are copied
active subband count          ingress       5 bits               loaded by the copy
active beta                   each slice    12 bits              loaded by the copy
active threshold              each slice    16 bits              loaded by the copy
active ``T_c * nsb``          each slice    21 bits              loaded by the copy
active spectral efficiency    rate search   15 x 16 bits         loaded by the copy
============================  ============  ===================  =================================

Pipeline
--------

Edges are counted from the edge that accepts a hypothesis's last word (edge 0). A word takes
``ceil(r / LANE_GROUPS)`` lane slots, where ``r`` is its hypothesis's rank, and slot ``k`` carries layers
``k * LANE_GROUPS`` and up. At three groups a word of rank 1 to 3 takes one slot, and a rank-4 word takes two, with
layers 0 to 2 in the first and layer 3 in the second. The table follows a rank-4 last word, which is the slowest case.

====  ==============================================================  ======================
Edge  Stage                                                           Unit
====  ==============================================================  ======================
0     word accepted into the west input register                      ingress
1     decode, SRAM write register                                     ingress, SINR buffer
2     first slot at the lane feed, broadcast to the slices            lane feed
3     local copy of the feed in each slice, second slot at the feed   slices, lane feed
4     subtract and clamp of the first slot                            lanes
5     table read, interpolation rows compressed to two vectors        lanes
6     interpolation add                                               lanes
7     accumulate of the first slot                                    accumulators
8     accumulate of the second slot                                   accumulators
9     sign compare in each slice                                      accumulators
10    pass bits at the rate search, priority encode                   rate search
11    spectral efficiency times rank                                  rate search
12    running-best compare and select, result word                    rate search
13    output register at the east pins                                output
====  ==============================================================  ======================

The second slot runs through the slices one edge behind the first. When the last word has rank 3 or lower there is no
second slot, the compare is made at edge 8 and the result reaches the pins at edge 12. The worst case is therefore 13
edges against the 14 allowed. One spare edge remains for a wire stage that placement may call for, most likely on the
pass bits into the rate search. A stage added in the slices must be added to the subband pass schedule and to the
hypothesis delay line in the lane feed as well.

The table read forms ``y = E[i] - floor(step * f / 8)`` as the inverse of ``~E[i] + floor(step * f / 8)``. It reduces
``8 * ~E[i]`` and the three rows of ``step * f`` to a sum and a carry vector at their full 19 bits, including the three
fraction bits below the level. Those bits can carry into bit 3 (``step`` 3 and ``f`` 3 give rows 3 and 6, whose sum
is 9), so an add of the rows' upper bits alone would lose the carry. The compression moves it into bit 3 of the carry
vector, whose bits 2:0 are then always zero, and bits 2:0 of the sum vector never carry. The interpolation stage
therefore adds bits 18:3 of the two vectors in one 16-bit add and inverts the result. The priority encode registers
the highest passing CQI one-hot, which selects its spectral efficiency by an AND-OR with no decoder in front of the
rank multiply.

Local feed copy
~~~~~~~~~~~~~~~

The lane feed register sits above the middle of the macro row, and its 36 SINR bits and the slot controls go to all 15
slices. The SINR bits alone reach 15 x 3 x 12 = 540 lane inputs. With the subtract and clamp in the same stage this path
could not meet 943 ps. The register and the fan-out take about 266 ps and the wire across the array, about 300 um,
another 100 to 150 ps, while the subtract and clamp needs about 730 ps. Each slice therefore registers the feed bus on
arrival, and its lanes start from that local copy one edge later. The copy takes one of the two edges that the plan kept
spare in the latency budget.

With one lane group the copy is left out (parameter ``LOCAL_COPY``). A rank-4 word then takes four slots and its result
already leaves at edge 14, and the broadcast is only 12 bits wide.

Carry-save accumulation
~~~~~~~~~~~~~~~~~~~~~~~

Each accumulator keeps its value as a sum vector and a carry vector, so the one-cycle accumulate has no carry
propagation. Each used lane output enters as one row of full adders. A hypothesis passes CQI ``c`` when its sum ``S``
is at most the limit ``L``, which is ``r * nsb * T_c`` for the wideband test and ``r * T_c`` for a subband. We
therefore start the pair at ``-(L + 1)`` on the first slot of a hypothesis, or of a subband word in the pass, and after
the last slot it holds ``S - L - 1``. The test passes exactly when that value is negative.

- ``-(L + 1)`` is the bit inverse of ``L``, and the start value needs no adder. For rank 3 the start is the inverse of
  ``4 T`` in the sum vector and ``T`` in the carry vector.
- The compare forms only the sign of sum plus carry, from the top bit of each vector and the carry into the top bit.
  That carry is set when the lower bits of the sum exceed the inverse of the lower bits of the carry, which is a
  magnitude compare rather than a full add.
- The wideband pair is 24 bits wide and counts modulo ``2^24``. With at most 72 terms of 16 bits and a limit below
  ``2^23``, ``S - L - 1`` stays within 24-bit two's complement. The subband pair, with at most four terms, is 19 bits.

Carry-save addition and two's complement negation by bit inversion are described in Serial-Data Computation in VLSI,
section 2.5, Numerical principles of serial-data additive operations.

The accumulate and the running-best compare and select each close in one cycle and are not split, because the next
slot of the same hypothesis or the next hypothesis needs their result on the following edge. The running-best compare
is one 18-bit compare with its select.

Ready rules
-----------

No accepted word ever waits for the lanes. ``sinr_ready`` is a register at the west pins, and its next state is
decoded from the word at the pins (``sinr_valid`` and bits 63, 62 and 55:54) and from the block's state. It is low for
the next edge in these cases:

- The word accepted now belongs to a hypothesis of rank above ``LANE_GROUPS``, and its second slot needs the next
  edge. Bits 55:54 are decoded only for a hypothesis's first word. Later words use the rank held from it, so a
  changed rank tag cannot take a lane slot from the next hypothesis.
- The word accepted now is a report's last word and the next report cannot start yet. Its bank may still wait for a
  pass, the report FIFO may lack room, or the shadow tables may have changed and need the copy first.
- The word accepted now is a configuration word and no report is open. After a table write the stream stays stopped
  until the copy is done, and after a word that changes nothing for that one cycle.
- A subband pass is about to start. The pass sequencer raises its hold five edges before the pass's first lane slot,
  so no word is accepted in the three edges before that slot (``ceil(4 / LANE_GROUPS) + 1`` in general). A rank-4
  word accepted four edges ahead takes the two slots just before the pass, and one accepted three edges ahead would
  have taken the pass's first slot. The hold falls three edges before the pass's last slot, so the next word enters
  the lanes right behind it.
- Reset is seen, or the tables have not been copied since reset.

A configuration word accepted inside an open report never stops the stream. Its change waits in the shadow tables
until that report and its pass are finished.

Throughput
----------

At three groups a word of rank 1 to 3 takes one lane slot and a rank-4 word takes two. The worst report is still 64
rank-4 hypotheses over 18 subbands, 1,152 words and 2,304 lane slots. It also lends lane slots to the pass of the
report before it, which reads the previous winner's 18 words at up to two slots each. The pass sequencer stops the
stream five edges before its first slot, which can leave one slot idle, and lets the stream restart right behind its
last slot. The report's last word is accepted at edge ``L``, and the schedule after it follows the pipeline above.

.. list-table::
   :header-rows: 1
   :widths: 70 12 18

   * - Part
     - Cycles
     - Edge reached
   * - Lane slots of the first 1,151 words, two each
     - 2,302
     -
   * - Previous report's pass, 18 words of two slots
     - 36
     -
   * - Idle slot before that pass, at most
     - 1
     -
   * - Last word of the report accepted
     -
     - ``L`` = 2,339
   * - Last word through the slices and the rate search, winner known
     - 12
     - ``L + 12``
   * - Winner queued, pass started, first read address registered
     - 3
     - ``L + 15``
   * - Macro enable register, macro access, read-back select register
     - 3
     - ``L + 18``
   * - First pass slot at the lane feed
     - 1
     - ``L + 19``
   * - Pass slots of the winner, first to last
     - 35
     - ``L + 54``
   * - Local copy, lanes, subband accumulate and compare of the last pass slot
     - 6
     - ``L + 60``
   * - Subband CQI stored, header and two subband words written to the FIFO
     - 5
     - ``L + 65``
   * - Output register
     - 1
     - ``L + 66``
   * - One cycle lost to a result of the next report, at most
     - 1
     - ``L + 67``
   * - Last report word
     -
     - 2,406

The header leaves at ``L + 64`` and the subband words at ``L + 65`` and ``L + 66``. The worst report thus takes about
2,406 cycles against the 2,500 allowed, a margin of 94 cycles (4%). For any mix of ranks the previous pass and its idle
slot add at most 37 cycles and the tail after the last word at most 67. The last word's own slots are part of the tail,
so a full report ends within its lane slots plus 103 cycles, against the allowance of 196 in Interface, section Timing.
The table assumes a rank-4 winner, and a winner of rank 3 or lower shortens its own pass by 18 cycles. A report of ranks
1 to 3 thus has 1,152 lane slots and takes at most about 1,237 cycles.
A configuration word inside a report takes a stream cycle but no lane slot, so each one adds a cycle to these figures.
The allowance and the 2,500-cycle limit are therefore stated for reports without them. With 95 such words the worst
report would take 2,501 cycles.

The workload run of the testbench (commit 39b72a2) confirms the schedule. Its rank-4 report followed a rank-1 winner,
whose pass takes 18 slots, and took 2,302 + 18 + 1 + 66 = 2,387 cycles. The first report of the rank4 run has no pass
before it and took 2,302 + 66 = 2,368 cycles. The longest result latency in both runs is 13 edges.

Two groups give the same lane time for a rank-4 report and take two slots for a rank-3 word. With one group a rank-4
word takes four slots and the lane time alone is 1,152 x 4 = 4,608 cycles, so one group misses the target.

Memories and ordering
---------------------

The buffer has two banks of five ``sram_256x64`` macros. A bank holds 1,280 words, enough for a full report of 1,152.
Report ``k`` is written to bank ``k mod 2``, and word ``w`` of a report goes to macro ``w / 256`` at address
``w mod 256``. The rate search keeps the first word number of the best hypothesis (11 bits), so the pass reads
``nsb`` consecutive words, which may cross into the next macro. Words of a 65th or later hypothesis are not written.

Reports overlap. Report ``k + 1`` streams into the other bank while report ``k`` waits for its pass or runs it. Report
``k + 2`` reuses bank ``k mod 2``, so its first word is accepted only after the pass of report ``k`` has read that bank.
We decide this at the last word of report ``k + 1``, before any word of report ``k + 2`` can be accepted or written. A
macro therefore never sees a read and a write in the same cycle.

The pass shares the lanes with the stream and has priority over it. It is scheduled ahead, so that ``sinr_ready`` is
already low for the pass's slots and every accepted word still takes its slots on the fixed schedule. Each lane
stage carries a tag for stream or pass. Pass slots use only the subband accumulators, and the wideband accumulators of
the next report's open hypothesis hold their value through them. A report with no eligible hypothesis has no pass,
and its three report words follow its last result.

Configuration copy
~~~~~~~~~~~~~~~~~~

There is one active set of tables. The shadow set is copied into it only when no report is open and no pass is waiting
or running, which includes the pass's last compare, because the pass reads the active beta and thresholds. A report is
therefore always computed with the tables that were active at its first word.

Whether a report needs a pass is known only when its last hypothesis reaches the running best, at ``L + 12`` for a
rank-4 last word. The copy is therefore not tied to the pass but to the two bank flags. A report's flag is set at its
first word and cleared only when its three report words have been written to the FIFO, which follows the pass's last
compare, or follows the last result when no hypothesis was eligible. The copy starts only while no report is open and
both flags are clear. A table word accepted just before a report's last word, or right after it, thus waits for that
report's pass, even when every earlier hypothesis was ineligible and the running best is still empty at ``L``.

The copy walks CQI 1 to 15, one entry a cycle, on a bus from the ingress to the slices and the rate search. The bus
runs three cycles behind the walk. The ingress forms ``T_c * nsb`` as a sum and a carry vector, registers them, and
splits their add over the next two edges, low half first. If the copy starts at edge ``s``, CQI ``c`` is loaded into
the active registers at edge ``s + 3 + c``, and the last at ``s + 18``. ``sinr_ready`` rises after edge ``s + 16``, so
the first word can be accepted at ``s + 17``. That is early enough, because a word reads the active tables no earlier
than its subtract at edge 4.

The active subband count is not on the bus. The ingress loads it at ``s + 15``, with the walk's last entry, because the
parser counts a hypothesis's words against it, and the ready decode uses that count, from the cycle after a word is
accepted at ``s + 17``. The flag that marks the shadow as changed is cleared at ``s``, when the copy starts, and not
at its end. A configuration word accepted at ``s + 17`` writes the shadow at ``s + 18``, while the bus still loads
CQI 15, and sets the flag again. It then starts a second copy at ``s + 18``, and no SINR word is accepted until that
copy is done. The first copy read its last shadow entry before ``s + 18`` and the second reads the shadow as it
walks, so neither carries a mix of old and new values.

When the tables change between two full reports, the next report waits for the previous pass to finish (its bank is
released at about ``L + 65``) and for the copy, and its first word is accepted at about ``L + 83`` instead of a cycle
or two after ``L``. This does not count against the report time, which starts at the first accepted word.

Result port and report FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The east port carries one word a cycle. Hypothesis results have priority, because they carry the 14-cycle bound, and
the three report words of each report wait in an 8-word FIFO. The ingress admits a report's first word only when the
FIFO has room for the words still owed by every ended report plus the three words of one more report. At most 8 words
are then ever owed or queued, so the FIFO cannot overflow. With back-to-back reports of 12 rank-1 hypotheses over one
subband (15 output words every 13 cycles) this rule is what holds the stream.

Clocks, reset and test
----------------------

Clock
~~~~~

The block has one clock, ``clk``. The constraints call it ``core_clk`` in the functional mode (943 ps) and ``scan_clk``
in the shift mode (10 ns). The macro clock pins are hung on the register tree after clock tree synthesis. At SS the
insertion delay must be at most 350 ps and the skew between the port registers at the west and east edges at most
30 ps. An LVT tree with one gate level is expected to come to about 345 ps on this platform, so SLVT clock buffers are
allowed within the SLVT share.

Clock gates are placed at the root of each slice's lane and accumulator branch, at the configuration registers and at
the report FIFO. Each gate's test pin is driven by ``scan_en``, and its enable is forced on while ``rst`` is high, so
the registers behind it take the reset. The constraints used by the layout flow leave ``scan_en`` free, so that shift
paths get hold repair, and the sign-off modes set it by case analysis.

Reset
~~~~~

Both the assertion and the release of ``rst_n`` are synchronized. ``rst_n`` feeds a two-flop synchronizer without
asynchronous clear (``reset_sync``), whose output ``reset_seen`` goes high at the second edge at which ``rst_n`` is low
(edge ``a``). From it:

- The next state of ``sinr_ready`` and ``res_valid`` is forced low, so both are low from edge ``a + 1`` and
  ``res_data`` is zero.
- A third, ordinary flop gives ``rst``, the synchronous reset of every control register, and every control register
  holds its reset value from edge ``a + 2``.
- The shadow tables take their reset one edge later, at ``a + 3``, from a register of their own that follows ``rst``.
  This keeps their 665 flops off the ``rst`` net. It is not seen at the ports, because ``sinr_ready`` stays low until
  the copy that follows reset and no table write can come that early.
- The clock-gate enables are forced on by ``rst``, and the gate of the shadow tables by their own reset.

This changes the first version of the plan, in which ``rst_n`` cleared the synchronizer asynchronously. That version
dropped ``sinr_ready`` and ``res_valid`` at an arbitrary time in the cycle, and the neighbouring blocks would have
sampled the change on an untimed path. Now every path from the synchronizer output is an ordinary timed path, and only
``rst_n`` into the first flop is asynchronous. As before, ``clk`` must run during reset and ``rst_n`` must stay low for
at least four edges. The port-level behaviour is given in Interface, section Reset.

Datapath registers (SINR pipelines, sums, active tables) have no reset. The active tables get their reset values from
the copy that runs before ``sinr_ready`` first rises. In ``scan_mode`` the synchronizer is bypassed and ``rst_n`` drives
``reset_seen`` and ``rst`` directly.

Scan
~~~~

The block has full scan in eight chains of equal length, about 1,025 flops each, from ``scan_in[i]`` to ``scan_out[i]``
on the north edge. Every flop is on a chain except the two synchronizer flops, which leaves 8,195 of the 8,197 at three
groups. Plain flops are swapped for SDFH after the floorplan and the chains are stitched by location after the first
global placement. SDFH has only a QN output, so every stage inverts and the shift simulation expects each bit inverted
once per flop it passes. Shift runs at 100 MHz. ``scan_out`` is tied low in the RTL and connected when the chains are
stitched.

Floorplan
---------

The core is sized from the area it must hold at the starting utilization of 46%, counted as standard cells, taps and
macros over the core area at the floorplan.

=====================================================  ============
Item                                                   Area (um2)
=====================================================  ============
standard cells, about 43,000 at two groups             5,500
taps, about 4,000 of 0.108 x 0.27 um                   120
macros, 10 x 16.72 x 42 um                             7,020
total                                                  12,640
core at 46%                                            27,500
=====================================================  ============

At 2.5 to 1 the core is ``sqrt(27,500 / 2.5)`` = 105 um tall and 262 um wide. These figures are the planning estimate
for two groups, and the sections below use them. The flow's floorplan generator recomputes the outline from the
synthesized netlist, now the three-group one, at the same utilization and aspect ratio. It counts the cell area after
the scan swap and its own estimate of the taps, and places the macro row in the middle of the wider core. The outline
is frozen at RTL freeze, and its figures are kept in the run records.

Macro row
~~~~~~~~~

All ten macros stand in one row along the south edge, in R0 or MY only. They are never turned by 90 degrees. Their
signal pins lie on M4 along one 42 um edge, which turned would run along the M4 tracks with no track reaching the pins,
and the FinFET macro must keep its gate direction. The macros form
five mirrored pairs whose pin edges face a shared channel of about 14 um. Bank 0 is the west five and bank 1 the east
five, so the middle pair holds one macro of each bank.

- Ten macros of 16.72 um and five 14 um channels make 237 um. With the gaps between pairs the row is about 240 um
  long, which leaves about 11 um at each end of the 262 um core.
- Each channel carries the 276 signal wires of its pair (64 read, 64 write, 8 address and 2 control per macro). Its
  14 um give about 390 vertical tracks on M3, 290 on M5 and 220 on M7 before straps, and its rows get taps.
- The five read buses of a bank come up their channels and are combined by an AND-OR select into one 64-bit bus,
  which is registered at the lane feed above the middle of the row. This path has no latency bound and may take a
  second cycle.

Logic band
~~~~~~~~~~

The logic band is the north 62 um of the core over its whole length (105 um less the 42 um row and about 1 um of
halo). The 15 slices sit as a 5 by 3 array in the middle of the band. Lanes and accumulators are about 80% of the
cells, or 4,400 um2. At a local density near 50% the array needs about 8,800 um2, roughly 140 um of the band's length.

- The lane feed register, where the ingress and read-back paths meet, sits above the middle of the macro row.
- The rate search sits at the east side of the array.
- The ingress, parser and shadow tables sit at the west end beside the west pins, and the result port and output
  registers at the east end beside the east pins.
- Four clusters of about 25 spare gates with tied inputs sit near the parser and the rate search, with placement
  room left around them for the ECOs.

Pins
~~~~

========  ===========================================================  =====
Edge      Pins                                                         Count
========  ===========================================================  =====
west      ``sinr_valid``, ``sinr_ready``, ``sinr_data`` in bit order   66
east      ``res_valid``, ``res_data`` in bit order                     49
north     ``clk`` at the centre, ``rst_n``, ``scan_en``,               20
          ``scan_mode``, ``scan_in``, ``scan_out``
========  ===========================================================  =====

West and east pins stay within the logic band, which gives an average pitch of about 0.9 um on the west edge. The pin
order is a committed file of the layout scripts.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, M5 to M7 straps, and M8 and M9 straps that are the block's supply pins. M5 straps over
each macro tie up its M4 supply pins. Signals stay on M1 to M7.

The static drop may be at most 2% of the supply on each rail, 14 mV at the 0.7 V typical corner at which it is
computed. With each macro taken at 3.5 mW, the macros draw 35 mW and the logic an expected 20 to 30 mW, so 55 to 65 mW
or 79 to 93 mA flows through each rail. The resistance from the M9 pins to the farthest load must then stay under
about 0.15 ohm per rail. More than half of the current is drawn by the macros in the south 42 um, so the M9 straps
must cover the macro row at least as densely as the band. The 3.5 mW for each macro is a fixed allowance, not a
measured figure.

Timing budgets
--------------

Setup is checked at SS with 5% OCV on cells and nets and 28 ps of uncertainty, so a register-to-register path has
915 ps before derating. Hold is checked at SS and FF with 8 ps of uncertainty. Port budgets count from the mean clock
arrival at the registers, so the insertion delay does not eat into them. The SRAM has only a typical timing view. Its
218 ps clock-to-output and 50 ps setup are derated by 10% to 240 ps and 55 ps, and every figure that rests on them is
an estimate.

=============================================  ==============  =========================================
Path                                           Budget (ps)     Note
=============================================  ==============  =========================================
register to register                           915             less 5% OCV
``sinr_*`` input pin to input register         535             943 - 380 - 28, includes the ready decode
``sinr_ready`` register to pin                 535             380 ps outside the block
``res_*`` register to pin                      445             470 ps outside the block
SRAM output to lane feed register              675             915 - 240, second cycle allowed
write and address register to SRAM input       860             915 - 55
north inputs and outputs                       535 and 445     held by case analysis, or asynchronous
shift mode, every port                         3,000           inputs and outputs, 10 ns clock
=============================================  ==============  =========================================

The tightest west path is the ready decode, which goes from the ``sinr_data`` pins through the decode of bits 63, 62
and 55:54 to the ``sinr_ready`` register in 535 ps. The reset path from the third synchronizer flop to every control
register is an ordinary full-cycle path with a large fanout and is timed at sign-off. The 50 ps SRAM hold time is
likely to need hold buffers on the macro inputs at FF.

Vt mix
~~~~~~

Flops and the clock tree are LVT, and LVT is used wherever timing allows. SLVT goes on critical paths and on clock
buffers where the insertion target needs it, for at most 28% of all cells. The project's own script measures the
share, because sign-off does not.

ECOs
----

After netlist freeze A0 is signed off, and two functional ECOs give the B1 stepping. Each is a script on the routed
database before it, with its RTL change kept as a patch that is applied to a copy. The clock tree, outline and pins stay
frozen, each ECO adds or moves at most 200 cells, and new flops join existing clock leaves and scan chains. Each has its
own sign-off configuration with the same limits, a frozen table against its start database, and an equivalence proof
against the changed RTL.

- ECO 1 changes only the running-best compare in ``rate_search``. A tie on rate goes to the lower rank, then to the
  lower precoder index, where A0 keeps the earlier hypothesis. It sits on the one-cycle running-best loop and waits
  for link-level approval.
- ECO 2 adds configuration code 4, a 4-bit rank-restriction bitmap with one bit for each rank. The bitmap is held as a
  shadow and an active copy (eight new flops) and copied with the other tables, so a report never sees a bitmap change
  that arrives after its first word. A hypothesis of a restricted rank is ineligible, so it still gives its result word
  but cannot become the best. The running best already has a valid bit that is cleared at a report's start and set by
  the first eligible hypothesis, so a restricted first hypothesis cannot win.

The RTL, model, testbench and document changes of each ECO are patches in ``eco/eco1`` and ``eco/eco2``. Make applies
them to a copy of the sources for each level, regenerates the test cases there with the patched model, resynthesizes
the changed RTL, and runs the level's ECO stage on the routed database before it.

Netlist patches
~~~~~~~~~~~~~~~

No tool computes a functional patch here, so each ECO carries a small patch module (``eco/eco1/patch.sv``,
``eco/eco2/patch.sv``) whose inputs are the QN outputs of existing registers. Synthesis maps it for area, and the ECO
stage (``eco/eco1/eco.tcl``, ``eco/eco2/eco.tcl``, with the procedures of ``eco/patch.tcl``) joins it to the database
by register name. The equivalence check of each level against its resynthesized RTL proves the patch.

- ECO 1 computes a tie term: an eligible candidate while a best is held, with an equal rate and a lower rank and
  precoder. The term clears the best's valid bit as the A0 compare sees it, so the A0 compare takes the candidate as
  if no best were held. Only the loads of ``best_valid`` whose logic ends at the running-best registers take the
  patched bit. The winner outputs keep the true bit, because the winner queue in ``subband_pass`` also loads entries
  that are never read, and the register-level proof holds only when those see the same values as before.
- ECO 2 decodes a code-4 word from the input register. It makes the ``dirty`` bit read as set to the copy control, so
  the word asks for a table copy like any other table write, and it loads the shadow bitmap. The copy's last entry
  loads the active bitmap. A hypothesis whose rank is restricted makes its ``e_over`` bit read as set to the loads that
  end at the running best (the A0 compare and the ECO 1 tie term), while its result word keeps the real error bits.
  ECO 2 never names a cell or net of ECO 1, so the same script also runs on A0 alone.

Gates of a patch go to the nearest free spare of their type within 40 um of the logic they join, and otherwise to a
new cell at the mean place of the pins it connects, which the legalizer moves into the nearest free sites while every
other cell is locked. Fill cells clear a 3 um window around each new cell and are placed again after routing. The
eight flops of ECO 2 are spare flops, which were clocked from the start: those of the parser clusters hold the shadow
bitmap and those of the rate-search clusters the active one. Each joins the scan chain of the nearest chain flop, just
ahead of it. Only the nets whose pins changed lose their wires, and global and detailed routing are incremental.

Speed grade
-----------

The speed grade (sign-off level ``elmvale_csi_fast``) is B1 at 1.33 GHz, 750 ps at SS, 0.63 V, 100 C, for the modem
variant that runs its engines at that clock. It drops into B1's slot of the chip, so it keeps B1's die and core
outline, every pin's shape, layer and order, the ten macros at their places and orientations, the M8 and M9 supply
pins and the eight scan chains with their ports. Its floorplan takes these from B1 as fixed settings
(``flow/fast/floorplan.mk``) instead of sizing a core for 46%, and its floorplan check compares them with B1's layout
and reports the utilization.

Everything else is a new implementation of B1's RTL: synthesis at 750 ps, then the floorplan, placement, scan, clock
tree, routing and finish of the released flow in a build folder of its own. An RTL change for timing would be one more
patch on B1's RTL in ``fast/``, applied to a copy as the ECO levels are. None was needed, so the grade's RTL is B1's.

The port budgets stay in picoseconds, because the neighbours' own delays do not shrink with the clock. The rest of the
requirements hold as written: 5% OCV, 28 ps and 8 ps of uncertainty, hold at FF, scan shift at 100 MHz, at most 14
cycles of result latency and 2,500 cycles a full report, SLVT at most 28% of cells, signals on M1 to M7 and at most 2%
static drop per rail.

=============================================  ===========  ===========  ===================================
Path                                           A0, B1 (ps)  Grade (ps)   Note
=============================================  ===========  ===========  ===================================
register to register                           915          722          less 5% OCV
``sinr_*`` input pin to input register         535          342          period - 380 - 28, includes the ready decode
``sinr_ready`` register to pin                 535          342          380 ps outside the block
``res_*`` register to pin                      445          252          470 ps outside the block
SRAM output to lane feed register              675          482          722 - 240
write and address register to SRAM input       860          667          722 - 55
shift mode, every port                         3,000        3,000        10 ns clock
=============================================  ===========  ===========  ===================================

The released pipeline has 13 edges, so one edge of the 14 is spare. We keep it for a wire stage that placement might
call for, and the grade did not need it: its latency stays 13 cycles. The families that fail 750 ps on A0's layout
(the lane subtract into ``grid_index`` and ``grid_fraction``, the lane table read, the rate product into
``rate_value`` and the west ready decode) are closed by synthesis at the real target and by repair after the tree,
which the grade's run record shows family by family.

With every macro at 4.4 mW (3.5 mW scaled with the clock) the macros draw 44 mW, and the logic about a quarter more
than at 943 ps. The static drop is therefore expected near 1.3% per rail, within the 2%. The grade's record run
(run record Speed grade at 750 ps) measured 1.24% on VDD and 1.30% on VSS, 111.0 mW on the workload against B1's
88.3 mW, +34.6 ps of setup and +9.4 ps of hold, with 6.92% of the cells SLVT.

Figures and status
------------------

The measured figures come from the testbench runs at commit 39b72a2, the three-group synthesis and the A0 sign-off run
on commit 936981c (run record A0 sign-off).

.. list-table::
   :header-rows: 1
   :widths: 34 14 24 28

   * - Figure
     - Target
     - Estimate
     - Measured
   * - report cycles, worst full report
     - 2,500
     - 2,406
     - 2,387, workload run
   * - result latency
     - 14 cycles
     - 13
     - 13, workload run
   * - utilization at the floorplan
     - 46%
     - 46% by construction
     - 46.00%, 47.5% after the tree and repairs
   * - clock insertion delay at SS
     - 350 ps
     - 345 ps
     - 217 ps
   * - skew between west and east port registers
     - 30 ps
     -
     - 7.6 ps
   * - SLVT share of cells
     - 28%
     -
     - 0.48% (218 of 45,824)
   * - static IR drop per rail
     - 2%
     -
     - 1.04%, an estimate on the SRAM's view
   * - cells added or moved by each ECO
     - 200
     -
     -
   * - instances
     - about 50,000
     - 50,400 to 52,600
     - 45,824 cells, 4,036 taps and end caps, 10 macros

The instance estimate adds taps, tie cells, port buffers, the clock tree, hold buffers and repair to the synthesized
cells, as the run record Size by lane groups derives. The testbench's workload run prints the report cycles and the
result latency. Utilization, skew, insertion delay, SLVT share, scan chains and the ECO cell counts are measured by the
project's own scripts.

RTL freeze
----------

The RTL is frozen at ``LANE_GROUPS`` = 3 as of the A0 sign-off. The outline that 46% starting utilization gives on the
frozen netlist is a die of 279.612 x 111.780 um (31,255 um2) with a core of 275.292 x 107.460 um. A later RTL change
needs a reason from a report, a review or a failing test.

Compact derivative
------------------

The compact derivative (sign-off level ``elmvale_csi_compact``) is B2's function in a die of exactly 250.0 x 100.0 um,
80% of the released 31,255 um2, for a slot that the chip gives. Every other requirement holds as for B2: 943 ps at SS
with 5% OCV, the port budgets, 14 cycles of result latency and 2,500 cycles a report, SLVT at most 28% of cells,
signals on M1 to M7 with M8 and M9 the supply pins, and at most 2% static drop per rail. It is a new implementation of
B2's RTL, synthesized, placed, clocked and routed afresh in a build folder of its own. An RTL change would be one more
patch on B2's RTL in ``compact/`` and would keep B2's behaviour at the ports and its 13-cycle latency. None was needed.

Outline and area budget
~~~~~~~~~~~~~~~~~~~~~~~

The outline is given, so the 46% starting utilization does not size it. A 250.0 x 100.0 um die does not divide into
whole sites and rows with equal margins, so the die, core, macro places and logic band are fixed settings of the level
(``flow/compact/floorplan.mk``). From a 2.16 um margin at the south and west the core is 4,549 sites by 354 rows, or
245.646 x 95.58 um (23,479 um2), and the east and north margins come to 2.194 and 2.26 um.

==========================================================  ============
Item                                                        Area (um2)
==========================================================  ============
core, 245.646 x 95.58 um                                    23,479
macros, 10 x 16.72 x 42 um                                  7,022
logic band above the row and its halo, 52.5 x 245.6 um      12,896
band ends beside the row, 2 x about 12.9 x 43.1 um          about 1,110
cells and taps at the floorplan, after the scan swap        6,586
==========================================================  ============

The starting utilization is therefore 58% (57.96% measured on the floorplan DEF), against B1's 46%. About 13,900 um2
of band and band ends can take cells, less about 100 um2 of taps. The cells stand there at about 49% at placement
(6,779 um2) and 50% at sign-off (6,897 um2), against about 35% in B1 and a placement density target of 0.60. There is
no room for padding or a lower density in the slice array, and the channels are already kept free of cells.

Macro row
~~~~~~~~~

The row keeps B1's structure: ten macros along the south edge in five mirrored pairs, R0 or MY only, bank 0 in the
west five. The pin channels are 10 um wide instead of 14, so the row is 217.6 um long and leaves 14.0 um at each end
of the core. A 10 um channel gives about 640 vertical tracks on M3, M5 and M7 (278, 208 and 156) for the 276 signal
wires of a pair. Most of those wires leave the pins on M4 and run over the macros on M5 and M6 to the read-back
select, so at global route no channel carried more than 55 wires out past the macro tops, and 14 um channels carried
at most 104 of their 900 tracks. The 20 um taken from the channels go to the band's ends beside the row.

Logic band
~~~~~~~~~~

The band keeps B1's arrangement, following the data flow: the 15 slices as an array over the west four fifths of the
band, the lane feed register above the middle of the row, and the rate search, the ingress tables and the result port
at the east end beside the east pins. The wires that do not shrink with the die are the lane feed's broadcast of 36
SINR bits and slot controls to all slices, and the five read buses of each bank. The band's horizontal capacity falls
with its height, from 64.4 to 52.5 um, so the first global route was read per layer before any timing work. The
band's layers came out about a third fuller than B1's, with no 5 um bin over 71% on any layer and no overflow
(run record Compact derivative in 250.0 x 100.0 um).

Four spare clusters sit near the parser and the rate search as in B1, with 102 gates and 12 flops. The two clusters
beside the parser hold eight inverters and four AOI22 gates each, against B1's five and two, because B2 used up those
kinds there, and every cluster holds a BUFx2 for a net that must cross the band.

Pins, grid and clock
~~~~~~~~~~~~~~~~~~~~

The pins keep B1's names, sides and order from the committed pin order file. The west and east pins are spread over
the 52.5 um band, at about 0.80 um on the west (66 pins) and 1.07 um on the east (49), and the north pins over the die
width, with ``clk`` at 125.0 um. Each input's buffer stands at its pin, so that a west pin carries little wire and
the block's timing models, which hold the wire ahead of the first cell as pin capacitance, read the west inputs' hold
as the layout has it. Where the placer left the buffers beside their registers, 80 um and more from the pins, the
models read that hold up to 9.4 ps too well. The power grid has B1's layers, widths and pitches over the smaller die, so each rail
has 12 M9 straps instead of 13. The macros still draw 64.8 mW (their Liberty energy and 3.5 mW each), and the logic
about what B1's does. The drop was expected to rise from 1.04% to about 1.3%. The record run measured 0.99% on VDD and
1.00% on VSS, because the straps are shorter as well.

The clock tree is new. Its insertion delay and port-register skew are held to 350 ps and 30 ps at each corner, and
its mean arrival at the port registers is stated beside B1's in the integration notes, because the chip balances its
tree to it.

Low-power derivative
--------------------

The low-power derivative (sign-off level ``elmvale_csi_lp``) is the compact derivative with each SRAM clocked through
a gate of its own. It keeps B2's function, the compact die, pins, macro row, channels and grid, 943 ps at SS and every
other requirement of the compact level, and adds a limit of 70.0 mW on the workload. Its RTL is B2's with one patch
in ``lp/``, and it is synthesized, placed, clocked and routed afresh with the compact level's fixed floorplan settings.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM wrapper clocks its macro through ``macro_clock_gate``, an integrated clock gate whose enable is the macro's
``enable`` input, the net that drives ``ce_in`` from ``bank_enable[b][m]``. Its test pin is ``scan_en``, as for the
block's other gates, so every macro is clocked in the shift mode. The enable register changes just after a rising
edge, the gate's latch follows it while the clock is low and holds it through the high phase, so the edge at which
the macro samples ``ce_in`` high is the edge that the gate passes. Read data is taken only in the cycle after an
enabled edge (``read_select``), so nothing reads a macro between enabled edges. A bank is written or read, never
both, one macro a cycle, and the two banks serve different reports, so at most two of the ten macros are clocked in
any cycle. Nothing changes at the ports or at any macro's data, address, enable or write pin, and the latency stays
13 cycles.

The gate drives the macro's 25 fF clock pin. The block's ``clock_gate`` holds an x1 cell, which would give about
190 ps of transition at TT and 300 ps at SS, and the layout may not resize gating cells, so the macro gate is a
wrapper of its own on ``ICGx8DC`` (6.2 fF at its clock pin). In the layout each gate takes the place and feed of the
compact level's macro clock buffer, one level above the nearest register leaf, so the macro is clocked ahead of the
registers that launch into its pins and keeps the hold margin of its 50 ps input hold. That each gate passes every
edge at which its macro's ``ce_in`` is high rests on the gates' enable timing, on hold at the macro pins at FF in both
modes, and on a netlist check that traces each gate's enable and its macro's ``ce_in`` to the same register.

Power budget
~~~~~~~~~~~~

The compact level takes 88.37 mW on the workload at TT, 64.85 mW of it in the macros: 35.0 mW of fixed allowance
(3.5 mW a macro), 28.5 mW of clock-pin energy and 1.29 mW of leakage. The memory's view charges 1.345 pJ at each
clock edge, rising and falling, whether ``ce_in`` is high or not, so each macro takes 2.69 pJ x 1.06 GHz = 2.85 mW of
clock-pin energy, ten of them 28.5 mW. With the gates a macro takes that energy only in a cycle in which it is
accessed. At most two macros are accessed a cycle, so the macros' clock-pin energy falls to 5.7 mW at most under any
traffic, and the level to about 88.4 - 28.5 + 5.7 = 65.6 mW, within the 70.0 mW limit with no other change. On the
workload the macros are enabled in 0.65 of the cycles on average, which predicts 1.9 mW of clock-pin energy and
about 61.7 mW in all. Logic leaks about 0.06 mW at TT, so a change of threshold voltage would recover nothing worth
its timing. The sign-off drop is computed from each instance's average power, while a 256-word write burst clocks one
macro at its full 6.5 mW for about 240 ns, far longer than the grid's time constants, so the chip is given no more
than the compact level's remainder of the drop budget.

Design review
=============

The plan was reviewed before design work by working concrete cases through it and recomputing its budgets. Each row
below is a fault shown by a failing case, with its fix and the bench run or flow check that fails if the fault comes
back. R9 to R12 were found by reading the plan again after the first fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Report ``k`` ends with a one-word rank-1 hypothesis at edge 0, and the first word of report ``k + 1`` is
       accepted at edge 1 because a registered ready cannot see bit 62 in time. That word waits for the table copy,
       the copy waits for the pass of report ``k``, and the pass waits for every accepted word to enter the lanes.
       Nothing moves again.
     - serious
     - The ready register's next state is decoded from the word at the pins. The copy is made only when no report is
       open and no pass is pending, and no SINR word is accepted while a copy is owed after a report's end or a
       configuration word outside a report (R9). Configuration words are accepted whenever ready is high.
     - boundaries run, back-to-back full reports with none and with one configuration word between them, and a
       one-word report between two full ones
   * - R2
     - Report ``k`` in bank 0 has its winner at word 0. A one-word report ``k + 1`` follows, then report ``k + 2``
       writes bank 0 word 0 at edge 4, before the pass of report ``k`` reads it at edge 12. The bank was checked only
       at the end of report ``k + 2``.
     - serious
     - The bank is checked at the last word of the previous report, before the next report's first word can be
       accepted.
     - short run, three short reports reusing banks with every subband CQI checked, and the full reports of the
       workload, boundaries and rank4 runs, whose winners sit in every macro of both banks and eight times across a
       macro boundary, so that a lost write shows in the subband CQIs (coverage asserted by the model test)
   * - R3
     - ``rst_n`` falls 200 ps after edge ``n`` while valid and ready are high. Ready is a synchronously reset flop, so
       it is still high at ``n + 1``, the transfer completes into logic that is being reset, and the word is lost
       without the source knowing.
     - serious
     - ``sinr_ready`` and ``res_valid`` are forced low one edge after reset is seen and stay low while the control
       logic is in reset. The clock runs during reset, which lasts at least four edges, and clock-gate enables are
       forced on. The first form of this fix cleared the ports asynchronously and was replaced (R10).
     - reset run, reset between edges in mid-traffic and an access in the first cycle after reset, then a reset with
       ``scan_mode`` high followed by the same traffic, and the four-state simulation after reset
   * - R4
     - ECO 2. A code-4 word restricting rank 4 arrives at hypothesis 20 of 64, and hypotheses 21 to 63 are searched
       without rank 4. With bitmap 0001 and a rank-1 first hypothesis, that hypothesis wins if the load sits outside
       the gate, and the report keeps the previous report's best if it sits inside.
     - serious
     - Shadow and active bitmap (eight flops, reset to zero) copied with the other tables. The running best has a
       valid bit set by the first eligible hypothesis, and the report with no eligible hypothesis is defined.
     - restrict run of the B1 bench (level ``elmvale_csi_eco2``): code-4 words between hypotheses, inside a
       hypothesis and before a report's last word, each leaving its own report as it was; a restricted first
       hypothesis with the highest rate after a report with a higher best; every rank restricted, and every rank
       present restricted, giving the no-eligible report; restrictions set before each reset and none after it;
       and random2 regenerated for B1 with code-4 words. The run fails on A0's RTL and on A0 with ECO 1 alone.
   * - R5
     - Rank-4 words back to back behind a registered ready and a two-entry skid buffer. An accepted word waits two
       cycles for the lanes, and results load at edge 14 with no reserve left.
     - serious
     - No skid buffer. The ready decode stops acceptance for one edge after a rank 3 or 4 word, so no accepted word
       waits.
     - rank4 run, sustained rank 4 and a rank 1 and 4 mix with every latency asserted
   * - R6
     - Report A (8 hypotheses over 10 subbands, winner rank 4) and report B from the next edge. B's first result
       leaves at about edge 23 and A's report words at about edge 42, and no word said which report it belonged to.
     - serious
     - Every output word carries its report's bank bit. A report's results all precede its header, which may follow
       the next report's first results.
     - short run, the scoreboard matching words to reports by the bank bit
   * - R7
     - Back-to-back reports of 12 rank-1 hypotheses over one subband need 15 output cycles each and arrive every 13.
       The 8-word report FIFO gains two words a report and overflows at the fifth.
     - serious
     - A report's first word is accepted only while the FIFO has room for the words of every ended report plus one
       more report.
     - fifo run, twenty such reports with every report word checked
   * - R8
     - A macro turned by 90 degrees. All 139 signal pins of ``fakeram_256x64`` lie on M4 along one 42 um edge, and
       turned, that edge runs along the M4 tracks so that no track reaches the pins. The FinFET macro must also keep
       its gate direction.
     - serious
     - Macros in R0 or MY only, in one row along the south edge as five mirrored pairs whose pin edges face 14 um
       channels, with the logic band to the north.
     - floorplan check in CI (orientation of every macro), and the routed A0 layout, whose routing and LVS checks
       found every macro pin connected (run A0 sign-off)
   * - R9
     - A configuration word accepted inside a report stops ``sinr_ready`` until the copy, but the copy can only be
       made after that report ends. The report never ends.
     - serious
     - SINR words are held after a configuration word only when no report is open. Inside a report the stream goes
       on, and the copy follows the report's last word and its pass.
     - boundaries run, a configuration word inside a report
   * - R10
     - Reset asserted asynchronously drops ``sinr_ready``, ``res_valid`` and the clock-gate enables at any time in the
       cycle. The neighbouring blocks and the gates sample the change on a path that no constraint covers.
     - serious
     - Assertion is synchronized too, by two flops without asynchronous clear. The ports go low one edge after reset
       is seen and the control registers reset on the edge after that.
     - reset run, and the sign-off timing of the reset path
   * - R11
     - A hypothesis cut short by the report-end bit sums fewer terms but is still tested against ``r * nsb * T``. It
       passes a higher CQI than its data support and can win the report.
     - serious
     - A hypothesis with any error bit set is ineligible. The report with no eligible hypothesis is defined.
     - malformed run, an early report end with the best CQI and a report with no eligible hypothesis
   * - R12
     - A rank-4 hypothesis whose last word is tagged rank 1. The ready decode reads rank 1 and leaves ready high,
       while the lane feed still gives the word two slots by the held rank. The next hypothesis's word finds its
       lane slot taken.
     - serious
     - The ready decode uses bits 55:54 only for a hypothesis's first word. Later words use the held rank.
     - malformed run, a rank change on a last word followed by a correct rank-1 hypothesis
   * - m1
     - The clock-gate test pin had two sources, ``scan_mode`` in the port list and ``scan_en`` in the clocking.
     - minor
     - ``scan_en`` drives the test pins. The layout constraints leave ``scan_en`` free so that shift paths get hold
       repair.
     - shift-mode sign-off, timing of the registers behind the gates
   * - m2
     - Report FIFO pointers and lane tags sit behind clock gates that are idle during reset, so their synchronous
       reset never reaches them and they stay unknown.
     - minor
     - Clock-gate enables are forced on during reset.
     - four-state simulation after reset, no control output unknown
   * - m3
     - With ``nsb`` 18, subband index 20 in place of 17 merges two hypotheses when hypotheses are closed on the
       index, and every later result shifts.
     - minor
     - A hypothesis closes after ``nsb`` words. Index, tag and rank mismatches are flagged in the result word, bit 62
       closes the open hypothesis, and subband counts outside 1 to 18 are ignored.
     - malformed run
   * - m4
     - The report time left out the previous report's pass (up to 36 lane cycles) and the tail after the last word,
       and gave 2,360 cycles instead of about 2,400.
     - minor
     - Derived edge by edge in Specification, section Throughput.
     - every run with full reports checks each one against its lane slots plus 196 cycles and against 2,500, and the
       workload run prints the report cycles figure
   * - m5
     - An LVT clock tree with one gate level lands near 345 ps on this platform, which the first insertion target
       did not allow for.
     - minor
     - Target of 350 ps, SLVT clock buffers allowed within the SLVT share, gates at the slice branch roots.
     - clock skew and insertion script on the routed A0 layout: 217 ps of insertion at SS with an LVT tree (run A0
       sign-off)

Review of the three-group change
--------------------------------

The change to three lane groups, with a local copy of the feed bus in each slice, carry-save accumulators and a
configuration copy bus three cycles behind its counter, was reviewed in the same way. Two findings were already held
by the RTL and are now covered by bench cases that fail if they come back. The other three were faults of wording in
the documents. None of them changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A report of one rank-4 hypothesis over 18 subbands, with a spectral efficiency, beta or threshold word just
       before its last word or right after it. If the copy may start once no report is open and no pass is waiting,
       it starts at ``L + 1``, because the pass is known to be needed only when the last hypothesis reaches the
       running best at ``L + 12``. The last result's rate and the pass's subband CQIs then use the new tables.
     - serious
     - Already held. The copy waits for both bank flags, and a report's flag clears only when its three report words
       are written to the FIFO, after the pass's last compare. This holds when every earlier hypothesis is ineligible
       and the running best is still empty at the last word. Specification, section Configuration copy.
     - boundaries run, five reports whose last hypothesis is rank 4 over 18 subbands (alone, after three ineligible
       hypotheses, after four eligible ones) with table words just before or right after the last word, each followed
       by a report that must use the new tables. The model test asserts that every one of them would give other
       words with an early copy or a lost change.
   * - F2
     - The ready rules lowered ``sinr_ready`` only when the pass needed the lane slot two edges ahead. A rank-4 word
       accepted three edges before the pass's first slot takes that slot and the one before it.
     - minor
     - Wording. The RTL raises the pass hold five edges before the first pass slot, as the throughput section
       counts, so no word is accepted in the three edges before it. The ready rules now say so.
     - Specification, section Ready rules. The rank4 and workload runs, whose passes interleave with rank-4 words
       and whose results and subband CQIs are all checked.
   * - F3
     - ``sinr_ready`` rises after ``s + 16`` while the bus loads CQI 15 at ``s + 18``. A beta word for CQI 15 taken
       at ``s + 17`` writes the shadow at ``s + 18``, and a change flag cleared at the copy's end would lose it, so
       the next report runs on the old beta. The active subband count must also be loaded by ``s + 16``, because a
       report's first word taken at ``s + 17`` is counted against it.
     - minor
     - Already held. The change flag clears when a copy starts, so the late write starts a second copy before any
       SINR word is taken. The subband count is loaded at ``s + 15``. Specification, section Configuration copy.
     - boundaries run, a copy followed at once by a beta word for CQI 15 and a report, and subband counts changed
       from 18 to 1 and back to 18, each followed at once by a report. The model test asserts that each report would
       give other words without the change.
   * - F4
     - The specification described the interpolation as one 16-bit add of upper bits. The three fraction bits can
       carry into bit 3 (``step`` 3 and ``f`` 3 give rows 3 and 6, whose sum is 9), which an add of the rows' upper
       bits would lose.
     - minor
     - Wording. The RTL compresses every row at full width, so the carry reaches bit 3 of the carry vector, whose
       bits 2:0 stay zero, and the 16-bit add of bits 18:3 is exact. Specification, section Pipeline.
     - every bench run, whose expected words follow the Interface formula, including the threshold-edge reports of
       the random runs
   * - F5
     - A configuration word inside a report takes a stream cycle and no lane slot. Ninety-five of them turn a
       2,406-cycle report into 2,501, beyond the lane slots plus 196 cycles that the interface promised.
     - minor
     - The bound is stated for reports without configuration words inside, and each one inside adds a cycle.
       Interface, section Timing, and Specification, section Throughput.
     - the bench's report-time check, which applies to full reports with no configuration word or idle cycle inside

Speed grade review
------------------

The plan for the speed grade (B1 at 750 ps in B1's footprint) was reviewed at its limits and budgets before the grade
was built. Each finding below names the run or check that shows it on the grade's record layout (``make signoff-run
LEVEL=elmvale_csi_fast SIGNOFF_EXTRA=--record`` on commit 6962a78, and the checks of the run record Speed grade at
750 ps on the same layout).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The released pipeline has 13 edges, so one of the 14 is spare, while about 410 endpoints of A0's layout fail
       750 ps in three families of the result path (lane subtract about -60 ps, lane table read about -22 ps, rate
       product about -50 ps). A register in each would give 16 edges.
     - serious
     - Count from 13 with one spare edge, close the families by logic and keep the spare edge for a wire stage.
       Synthesis at 750 ps and the repair after the tree closed all three without an RTL change, and the spare edge
       stays unused.
     - ``make family-slack`` on A0's sign-off parasitics (415 endpoints under 193 ps, 351 in the lane subtract) and on
       the grade's record layout (lane subtract +34.6 ps, table read +62.4 ps, rate product +53.6 ps); the grade's
       bench, ``result_latency_cycles`` 13
   * - S2
     - ``sinr_valid`` into the ``sinr_ready`` register has about -39 ps at 750 ps inside its 342 ps, and no accepted
       word may wait, so a register stage is not allowed.
     - serious
     - The 380 ps budget stays and the decode stays in one cycle. The decode's state terms were to be precomputed if
       a report called for it. Synthesis at the real target placed the pin bits late in the cone, and the decode
       closed without an RTL change.
     - sign-off port slack at SS: ``sinr_data[63]`` into ``sinr_ready`` +34.7 ps, ``sinr_valid`` into ``in_valid``
       +129.6 ps; ``sinr_ready`` to its pin +129.7 ps
   * - S3
     - The chip's tree is balanced to B1's mean arrival (202, 150 and 120 ps at SS, TT and FF). A grade whose tree
       arrives at another time moves the chip's view of the ports, and 10 ps later at FF would break the west-input
       hold that the integration notes give.
     - serious
     - The grade states its own mean arrival, model tree arcs and the least west-input delay at each corner beside
       B1's. Its tree arrives earlier, not later: 192.2, 141.7 and 113.4 ps.
     - ``make fast-checks`` (clock tree at SS, TT and FF), the grade's hand-off check, Integration notes
   * - S4
     - Sizing the grade's core at 46% from its own netlist, with the released check's 0.5% tolerance, would change
       the die or fail the check.
     - moderate
     - The grade takes B1's die, core and macro places as fixed settings, its floorplan check compares them with B1's
       layout, and its utilization is reported (46.17%).
     - ``make fast-layout-check`` and ``make compare-levels-fast`` (outline, pins, macros, supply pins and scan ports
       equal to B1), each with its failing demonstration
   * - S5
     - The block's share of the chip's rail drop rises with the clock (expected near 1.3% against B1's 1.04%).
     - minor
     - Not a tighter limit: each rail keeps the requirements' 2% from its own pins. The integration notes give the
       grade's drop per rail beside B1's: 1.24% on VDD and 1.30% on VSS, against 0.99% and 1.04%.
     - sign-off ``ir`` on the grade and on B1, Integration notes

Metal-only change review
------------------------

The plan for B2 (code 5 and the index mode as a metal-only change on B1's routed database) was reviewed against the
requirements, the plan and B1's ECO records before the patch was fixed. Five serious faults were found, and each
below names the run or check that shows it on B2's record layout (``make signoff-run LEVEL=elmvale_csi_eco3
SIGNOFF_EXTRA=--record`` on commit 1d40c24, and the checks of the run record B2 on the same layout).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Every spare is an x1 cell and none lies between the parser and rate-search clusters, so the bit that crosses
       and any scan link to a far chain flop is one x1 driver on a long net, with no buffer allowed. ECO 2's first
       full run failed ``electrical`` at SS (347 ps against 320 ps) on such links.
     - serious
     - A trial of the stage on a copy of B1 measured the cluster distances (68.3 to 100.4 um across) and the slew of
       the crossing and of 40 candidate links before the patch was fixed. Both flops went beside the parser, so the
       active bit is the one crossing (224.9 ps in the trial, 162.5 ps at sign-off). A trial load on ECO 2's long
       ``in_head[60]`` net (335 to 342 ps) moved the decode to another driver.
     - ``make eco3-trial``; sign-off ``electrical`` on B2 (worst 258.3 ps, B1's pin); ``make patch-nets``
   * - E2
     - B1's chains hold 1,025 and 1,026 flops and the scan check allows one flop of spread, so a flop added to a
       1,026 chain fails it, and the nearest 1,025 chain can be far off.
     - serious
     - Each flop joined a different 1,025 chain, chosen from the trial's nearest flops of each: the active bit chain 1
       ahead of ``shadow_restrict[3]`` (0.7 um), the shadow bit chain 3 ahead of ``shadow_restrict[2]`` (22 um). Hold
       at FF on the four links is 26.2 to 44.3 ps at sign-off.
     - ``make eco3-checks`` (scan shift, 8 chains of 1,025 to 1,026, and the floorplan check's chain count);
       ``make patch-nets PATCH_CORNER=FF``
   * - E3
     - The rate-search clusters have no inverter left, and a hold pair of NAND2 with joined inputs is followed by
       neither the floorplan check's chain tracer nor the ECO stage's, so the chain list is cut short.
     - serious
     - The chosen neighbours needed no hold pair, so no pair is in a scan link and the tracers were left as they are.
       A pair would need both tracers to follow a two-input gate whose inputs share one net, with a failing
       demonstration each. The one joined NAND2 of B2 is a functional inverter (``e_index``).
     - ``make eco3-checks`` (scan shift and chain trace), ``scan_chains.txt`` of B2
   * - E4
     - A spare flop renamed to its register's name reads to the sign-off ``frozen`` check as a cell and a sink removed
       and added, and with ``base_layers`` and ``clock_tree`` kept and nothing excepted, B2 fails.
     - serious
     - The two flops stand under ``except`` with that reason, and the project's own level comparison matches them by
       place and master and shows the same clock leaf (``clknet_leaf_44_clk``) for each, with every other cell of B1
       where it was, fill included.
     - sign-off ``frozen`` (``base_layers`` 0 changes); ``make compare-levels`` (eco2 to eco3 metal-only) and its
       failing demonstrations
   * - E5
     - After the copy that follows reset, firmware sends only a code-5 word. B1's dirty term covers codes 0 to 4, so
       no copy starts, and the next report runs with the mode clear.
     - serious
     - A code-5 word is a table write. In the netlist it joins the code-4 term of ECO 2's dirty gate, which feeds
       every load of the dirty term, the ready decode's included.
     - bench run ``index`` (a lone code-5 word between reports, one inside an open report); sign-off ``equiv`` on B2

Compact derivative review
-------------------------

The plan for the compact derivative (B2's function in a 250.0 x 100.0 um die) was reviewed against the requirements,
the released floorplan, grid and run records before the level was built. Each finding names the run or check that
shows it on the level's record layout (``signoff run signoff/elmvale_csi_compact.toml ... --record`` on commit
e692d7a, the layout with each input's buffer at its pin, run record Compact derivative in 250.0 x 100.0 um). The
congestion reading and the channel attempts were made on the flow of commit 94118a2, whose placement steps before
the input buffers are the same.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The 354-row core leaves about 13,000 um2 of band that can take cells. B1's 6,680 um2 at placement stand at 51%
       there against a placement density of 0.60, and one site of padding on every cell would add about 1,280 um2.
       Padding and a lower density in the slice array have no room, and the channel blockages are already in B1's
       flow.
     - serious
     - The plan states the band's area budget, and the levers become the array's shape and place, the channel
       width, the router's per-layer capacity and the feed broadcast's layers, then an RTL patch with a report. The
       first global route on B1's arrangement had no overflow and no band bin over 71%, so only the channel width
       was changed (14 to 10 um), which gives the band's ends about 1,100 um2.
     - ``make compact-congestion`` on the first and later global routes, the channel attempts at 14, 12 and 10 um,
       placement at 6,779 um2 (about 49% of the band with its ends)
   * - c2
     - B1's 46.00% of its core less macros and taps is about 6,470 um2 of cells at the floorplan, not 6,700, so the
       compact level starts near 58%, not 59%.
     - minor
     - Figures corrected. The level's utilization is reported, not held to a target.
     - the compact floorplan check: 57.96% at the floorplan
   * - c3
     - With equal margins the utilization-driven generator gives 24,998.6 or 25,001.2 um2, outside the locked
       24,999 to 25,001 um2.
     - minor
     - The die, core, macro places and band are fixed settings of the level, with the north and east margins
       taking the rounding (2.26 and 2.194 um).
     - sign-off ``goals``: ``die_area_um2`` 25,000; the compact floorplan check
   * - c4
     - Sign-off charges the macros 64.8 mW (Liberty energy and 3.5 mW each), not 35 mW.
     - minor
     - Corrected. The drop estimate of about 1.3% scales a measured figure and stands as an estimate.
     - sign-off ``ir``: 0.99% on VDD and 1.00% on VSS, macros 64.8 mW of 88.37 mW
   * - c5
     - The slices take the lane feed's 36 SINR bits and slot controls across the array, and the read buses keep
       their channels, so those wires do not shrink with the die while the band's horizontal capacity falls by
       about 18%.
     - minor
     - The plan names the feed broadcast and the channels as the wires at risk, and the first global route was read
       per layer before timing work. The broadcast is about 15,300 um of wire and crowds no layer (at most 16% of
       an M4 bin). The read buses run over the macros on M6 (hottest bins 64%) and leave the channels lightly.
     - ``make compact-congestion`` (run record, first global route), sign-off ``routing`` and ``drc``
   * - c6
     - Two spare flops a side is a third of B1's twelve, and ECO 2 alone took four a side.
     - minor
     - At least B1's 88 gates and 12 flops, with more inverters and AOI22 gates beside the parser and one cell of
       x2 drive in each cluster. The level has 102 gates and 12 flops.
     - ``make compact-spares``, with its failing demonstration

Low-power derivative review
---------------------------

The plan for the low-power derivative (the compact level with a clock gate in front of each SRAM's clock pin) was
reviewed against the requirements, the block's RTL and compact flow steps, the memory's view and the sign-off
command's power notes before the patch was written. It found two serious faults and three minor ones, and recomputed
the power split and the gating logic (every write, read, reset in mid-access, the first access after reset,
back-to-back reports and the subband pass see the edges they need, and at most two macros are clocked a cycle). Each
finding names the run or check that shows it on the level's record layout (``signoff run
signoff/elmvale_csi_lp.toml ... --record`` on commit d21aac3, run record Low-power derivative with gated SRAM clocks).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The block's ``clock_gate`` holds ``ICGx1``, which the layout may not resize. Into the macro's 25 fF clock pin
       it gives about 191 ps of transition at TT and 296 ps at SS, with 146 ps of delay at SS, so the macro pins
       would arrive near the 350 ps insertion limit.
     - serious
     - The macro gate is a wrapper of its own on ``ICGx8DC``, and the slew at every macro clock pin is read at each
       corner.
     - ``make lp-macro-hold`` (clock-pin transition and gate delay at SS, TT and FF), the clock-tree check at three
       corners with the macro pins among its 8,229 sinks (insertion 214.2 ps at SS)
   * - L2
     - The compact flow clocks each macro from a buffer fed one level above the nearest leaf, ahead of its
       registers. The step that lifts the macro clock pins off ``clk`` stops on a gated pin, and balancing the gate
       with the registers instead puts the macro edge 19 to 68 ps behind them at FF, inside the 50 ps input hold of
       580 macro pins in both modes.
     - serious
     - The gate takes the buffer's place, feed and about its delay, and the lift and hang steps work on the gate's
       clock pin (``flow/lp/cts_pre.tcl``, ``flow/lp/cts_post.tcl``).
     - ``make lp-macro-hold``: worst hold at the macro pins at FF 12.5 ps in both modes (compact 12.4), macros
       19.3 ps ahead of their registers on average (compact 14.8), 1,807 hold cells (compact 1,717)
   * - l3
     - Logic leaks about 0.1 mW at TT, while the sign-off leakage figure also holds the macros' 1.29 mW, which
       could be misread as logic leakage.
     - minor
     - No Vt change. The logic leakage is recorded apart from the macros'.
     - ``make lp-power-split`` on both record runs: logic 0.056 mW, macros 1.289 mW
   * - l4
     - Sign-off's static drop uses each instance's average power, while a 256-word write burst clocks one macro at
       its full 6.5 mW for about 240 ns.
     - minor
     - The chip is given no more than the compact level's remainder of the drop budget.
     - sign-off ``ir`` (0.60% on both rails), the drop table of the integration notes
   * - l5
     - The clock network is 3.79 mW in the compact record, the gate's latch is transparent while the clock is low,
       and a proof that the gate passes every edge with ``ce_in`` high cannot fail, because the enable and
       ``ce_in`` are one net in the RTL.
     - minor
     - Figures and text corrected. The proof is replaced by the timing of the gates' enables and the macro pins,
       and by a netlist check that traces each gate's enable and its macro's ``ce_in`` to the same register.
     - ``make lp-gate-enables`` on the placed and routed netlists, and ``make lp-gate-enables-fails``, which fails
       on a copy with two gates' enables exchanged

Surviving mutants
-----------------

The sign-off command's mutant check leaves two mutants of its draw alive on the A0 bench. Both hold the output of a
compare-control register of one slice's accumulator at 1. A slice's pass bits (``wb_pass``, ``sb_pass``) are sampled
by the rate search and the subband pass only in the cycle after the compare of a hypothesis's or subband's last slot,
which ``hyp_valid`` and ``subband_valid`` mark. Both mutants change the pass bits only in other cycles, and they open
the slice's lane clock gate more often, which loads only slots that carry no valid bit. No port-level stimulus can
therefore show them, so we settled them by proof instead of a new bench case. Both are proved at A0, and again on
the patched RTL of ECO 1 and of B1, where the same two mutants survive (numbered 97 and 103 on the B1 bench).

``make mutant-proof`` compares the block as written with a copy in which the mutant's register output is held, and
proves that no output port and no SRAM macro pin ever differs. The equivalence checker was tried first. It pairs
registers and gave no answer on this comparison (see ``tools/README.rst``), so the proof uses the open tools:

- Yosys reads the RTL (assertions left out), turns every clock gate into an enable of the registers behind it and
  cuts the macros at their pins. Both copies take the same read data, and every macro input pin is compared like an
  output.
- Every register starts at zero, which the reset synchronizer takes as reset. Every input, ``scan_en`` and
  ``scan_mode`` among them, is free in every cycle.
- A bounded search for a differing output runs first. Then the mutated copy reads the written copy's registers,
  except the lane pipeline registers of the mutated slice and the rate search's stages that are loaded in every cycle,
  and a k-step induction proves that no register pair, output or macro pin ever parts. A register left out of the
  pairing is assumed nothing about, so that choice can make the proof fail but never pass wrongly.
- The base case of the induction runs on CaDiCaL. With the default solver it stalled at cycle 9 on mutant 102.

``make mutant-proof-fails`` runs the same proof on a control mutant that the bench catches, and passes only when the
proof finds the difference at an output.

The sign-off draw put no mutant into B2's new logic, so twelve were written by hand (``runs/eco3.rst``). Eleven
fail the ``index`` run. The twelfth survives and is the last row of the table. The proof takes it as a patch to the
RTL (``--patch``), applied to a copy of the level's sources.

``make eco1-mutant-proof``, ``make eco2-mutant-proof`` and ``make eco3-mutant-proof`` run both proofs on a level's
patched sources. On B2's RTL the same two survive (97 and 103 of its draw), and ``make eco3-mutant-proof`` proved both
with the scripts of commit ea91c17 on 23 December 2026 (B2's figures in the table). The figures
below come from one run of ``make -j7 mutant-proof eco1-mutant-proof eco2-mutant-proof mutant-proof-fails`` with the
scripts of commit 4bacd6f on 22 December 2026, on the A0 RTL of commit cdaee3f (unchanged since). The seven proofs
ran side by side, one solver each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M96
     - Mutant 96: ``add_last`` of the CQI 11 accumulator held at 1. ``check_wb`` and ``check_sb`` then follow every
       load, so ``wb_pass`` and ``sb_pass`` take the sign of a partial sum after each slot that is not the last of
       its hypothesis or subband, and the lane clock gate stays open one cycle longer after a burst. No bench run
       fails.
     - none
     - None needed. The compare of the last slot overwrites the partial value in the cycle before it is sampled.
     - ``make mutant-proof``: no output or macro pin differs in 16 cycles, 7,723 register bits paired and 296 left free, base case
       and induction closed within 12 cycles, 660 s. The same on ECO 1's RTL (1,119 s), on B1's (7,731 paired,
       774 s) and on B2's (7,733 paired, 763 s)
   * - M102
     - Mutant 102: ``check_wb`` of the CQI 9 accumulator held at 1. ``wb_pass`` then takes the sign of the wideband
       sum in every cycle, and the slice's lane clock gate never closes. No bench run fails.
     - none
     - None needed. The wideband sum changes only on a load, so in the cycle after the last slot's compare it
       holds the value that the written design compares.
     - ``make mutant-proof``: no output or macro pin differs in 16 cycles, 7,723 register bits
       paired and 299 left free, base case closed in 180 s and induction within 12 cycles, 1,158 s. The same on
       ECO 1's RTL (1,022 s), on B1's (7,731 paired, 1,046 s) and on B2's (7,733 paired, 990 s)
   * - ctl
     - Control for the proof: ``add_last`` of the CQI 15 accumulator held at 0, so that slice's pass bits never
       change. Every bench run fails.
     - none
     - Not a fault of the design. It shows that the proof finds a difference at an output.
     - ``make mutant-proof-fails``: an output or macro pin differs in cycle 14, found in 171 s, so
       the target passes
   * - H12
     - B2, hand-made mutant 12 of 12 (``runs/eco3.rst``): the active index-mode bit is loaded at every entry of
       the copy instead of the last, so it takes its new value up to 14 cycles early. No bench run fails.
     - none found
     - None needed. No compare runs during a copy, because the copy waits for both banks' passes and a report's
       first word waits for the copy.
     - ``make eco3-hand-mutant-proof`` proves first, on B2's RTL as written, that ``rate_valid`` is low while
       ``copy_busy`` is set and from a reset to the end of the next copy (IC3 on a 57-register abstraction,
       237 s), then that no output or macro pin differs, with the bits apart only in that window (8,032 register
       bits paired, induction closed within 2 cycles, 334 s). ``make eco3-copy-lemma-fails`` finds a compare
       inside the window in cycle 12 when a copy does not wait for the passes, and ``make
       eco3-hand-mutant-proof-fails`` finds code 5 left out of the dirty term in cycle 3 and the bit loaded in
       every cycle in cycle 5. Two earlier attempts were undecided (``runs/eco3.rst``)

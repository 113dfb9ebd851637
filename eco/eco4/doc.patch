--- a/doc/design_review.rst
+++ b/doc/design_review.rst
@@ -461,6 +461,116 @@
      - ``make lp-gate-enables`` on the placed and routed netlists, and ``make lp-gate-enables-fails``, which fails
        on a copy with two gates' enables exchanged
 
+B3 stepping review
+------------------
+
+The plan for B3 (code 6 and the report-only mode as a metal-only change on the low-power level's routed database) was
+reviewed against the requirements, the whole plan, the block's RTL, the patches of B1, B2 and the low-power level, the
+spare placement, the bench and the run records of B2 and the low-power level before the patch was fixed. It found
+five serious faults and four minor ones. It confirmed that a report's pass leaves idle two edges after its last result
+strobe, that the copy waits for both banks and so cannot change the mode while a result is in flight, that the output
+register's three loads are the strobe's only functional readers, that the FIFO keeps its order and cannot overflow,
+that a report with no eligible hypothesis still pushes three words, and that the east budget, the latency with the
+mode clear and the report cycles are unharmed. The new bench cases (``report_only_a``, ``report_only_b`` and
+``report_only_full``) run under the existing runs ``index`` and ``rank4``, because the bench already has twelve runs,
+the most that sign-off takes.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 5 33 8 32 22
+
+   * - ID
+     - Failing case
+     - Severity
+     - Fix
+     - Covered by
+   * - T1
+     - With nothing busy a lone code-6 word is accepted at edge 0. With its term only in the dirty register's next
+       state, the ready decode sees no pending change and raises ``sinr_ready`` at edge 1, and a report's first word
+       is accepted at edge 2, the edge at which the copy starts. The tables change under that report, and its first
+       results leave before the mode is loaded. B2 reused one dirty gate of ECO 2 that fed all three loads, and the
+       low-power netlist is a fresh synthesis without it.
+     - serious
+     - The code-6 term joins ``dirty_after``, which feeds the dirty register's next state, the copy start and the
+       ready decode's open condition (``open_ok``). The netlist patch reaches each of the three loads, and the
+       budget counts them.
+     - bench run ``index``, case ``report_only_a`` (a lone code-6 word between reports with the next report's first
+       word offered at once, and the stream's stop timed against a lone subband-count word at the same point);
+       ``make eco4-hand-mutants`` with code 6 left out of ``open_ok``, of the copy start and of the dirty register's
+       next state, one at a time
+   * - T2
+     - The spare step placed the ingress clusters at the centroid of the ingress, which its 670 table flops pull to
+       the east end beside the tables. The decode's inputs are driven about 110 um to the west, and a tapped net
+       cannot use a cluster's buffer. B2's first stage run failed on such a tap (335 to 342 ps against 320 ps at SS).
+     - serious
+     - The trial lists every net that gains a load with its driver, length and transition at SS, and the slack
+       through the return. On this layout cluster parser1 sits 9 um from the dirty term and 32 um from the input
+       registers' mean place, and only code bits 59 and 60 come from 110 um to the west. The decode takes them from
+       their strongest copies that run past the cluster (a BUFx8 and an INVx3, 119 and 123 ps at SS in the trial).
+       The return is 9 um of x1 wire, so the cluster's BUFx2 drives the one long net instead, the active bit's
+       56 um run to rate0.
+     - ``make eco4-trial`` (net table and the return's slack); ``make eco4-patch-nets`` (104 ps worst slew at SS
+       on the sign-off parasitics, +223.0 ps through the return); sign-off ``electrical`` at SS
+   * - T3
+     - The chains are west-to-east stripes of 1,025 and 1,026 flops, and the new flops sit in the east stripes of
+       chains that already hold 1,026. One flop on each of two chains can leave 1,027 against 1,025, and a flop on a
+       short west chain needs an x1 link of 80 to 130 um (B2 measured 376 ps at 78 um).
+     - serious
+     - The chains stay within one flop of each other. The shadow bit joins chain 5, the one short chain beside the
+       cluster, over 1.6 um. The active bit joins chain 4 over 28.9 um, and chains 4 and 3 each give their first
+       flop to the chain before them by metal, so that chain 2 of 1,025 flops ends one flop longer. Chains 0 and 2
+       lie 97 to 168 um off (260 to 520 ps in the trial).
+     - ``make eco4-trial`` (link table, transition at SS and hold at FF); the scan check and the scan-shift
+       simulation of B3
+   * - T4
+     - Existing cases send code 6 with bit 0 set, which in B3 turns the mode on: the malformed-word loop with
+       0xFFFF, the ignored-configuration test with 0x000F, and cases of B1 and B2 that send codes 6 to 15. On B3's
+       RTL the low-power level's bench fails exactly its runs ``malformed``, ``restrict`` and ``index``, whose cases
+       hold four, one and one such words, because the results stop. Changing the flags instead would hide the
+       result checks.
+     - serious
+     - Those loops send codes 7 to 15, a case that means that nothing changes sends code 6 with bit 0 clear, and
+       every old case keeps B2's result count.
+     - case generation and model tests of B3; the result count of each case against B2's; B3's bench failing on
+       the low-power level's RTL only in the new cases
+   * - T5
+     - The one-word-a-cycle assertion (``pop`` implies no strobe) is a fourth reader of the strobe. On the raw
+       strobe it fails when report ``k``'s words pop while the masked results of report ``k + 1`` strobe, in
+       back-to-back short reports in report-only mode.
+     - serious
+     - The strobe is masked once, at the subband pass's input, so that the output valid, the data select, the FIFO
+       pop and the assertion all read the masked strobe. In the netlist that is one gate at the strobe flop's
+       output.
+     - bench run ``index``, case ``report_only_b`` (back-to-back short reports in report-only mode, each timed
+       against its twin with the mode clear), and run ``rank4``, case ``report_only_full``; ``make
+       eco4-hand-mutants`` with the mask on the output valid alone, the pop on the raw strobe and the assertion on
+       the raw strobe
+   * - t6
+     - The plan's spare counts did not show that the 102 spare gates include the four BUFx2. There are 27 x1
+       gates and one BUFx2 in each ingress cluster, and 22 x1 gates and one BUFx2 in each rate-search cluster.
+     - minor
+     - Counts corrected.
+     - ``make eco4-trial`` (spare table)
+   * - t7
+     - The gate budget left out the active bit's next state at the copy's last entry and the shadow bit's hold.
+     - minor
+     - Both counted. The budget is 12 to 16 gates and two flops.
+     - ``make eco4-trial`` (spare table)
+   * - t8
+     - The budget's count for the mask. The mask is one gate, at the strobe flop's output.
+     - minor
+     - Budget corrected to one gate in the RTL. In the netlist the flops and the strobe register have only an
+       inverted output and the strobe's loads read it low, so the mask takes a NOR2 and an inverter, and the active
+       bit one inverter more.
+     - ``make eco4-trial`` (spare table); the stage log's spare table (13 gates in all)
+   * - t9
+     - The plan had the reset clear the active bit. The bit has no reset, and the first copy after reset clears
+       it.
+     - minor
+     - The specification states the active bit's reset as the RTL has it.
+     - bench run ``index``, case ``report_only_a`` (reset in mid-traffic with the mode set); ``make
+       eco4-hand-mutants`` with the shadow bit left out of the table reset
+
 Surviving mutants
 -----------------
 
@@ -490,7 +600,8 @@
 ``make mutant-proof-fails`` runs the same proof on a control mutant that the bench catches, and passes only when the
 proof finds the difference at an output.
 
-The sign-off draw put no mutant into B2's new logic, so twelve were written by hand (``runs/eco3.rst``). Eleven
+The sign-off draw put no mutant into B2's new logic, so twelve were written by hand (``runs/eco3.rst``), and
+B3's new logic got thirteen (``runs/eco4.rst``, twelve caught by the bench). Eleven
 fail the ``index`` run. The twelfth survives and is the last row of the table. The proof takes it as a patch to the
 RTL (``--patch``), applied to a copy of the level's sources.
 
@@ -549,3 +660,15 @@
        inside the window in cycle 12 when a copy does not wait for the passes, and ``make
        eco3-hand-mutant-proof-fails`` finds code 5 left out of the dirty term in cycle 3 and the bit loaded in
        every cycle in cycle 5. Two earlier attempts were undecided (``runs/eco3.rst``)
+   * - H3a
+     - B3, hand-made mutant ``active_first_entry`` of 13 (``runs/eco4.rst``): the active report-only bit is
+       loaded at the copy's first entry instead of its last, 14 cycles early. No bench run fails.
+     - none found
+     - None needed. No configuration word is accepted while a copy runs, so the shadow bit holds, and no result
+       strobe reaches the mask during a copy.
+     - ``make eco4-hand-mutant-proof`` proves first, on B3's RTL as written, that ``res_strobe`` is low while
+       ``copy_busy`` is set and from a reset to the end of the next copy (invariant on 57 registers, 96 s), then
+       that no output or macro pin differs, with the bits apart only in that window (8,034 register bits paired,
+       induction closed within 18 cycles, 200 s). ``make eco4-copy-lemma-fails`` finds a strobe inside the window
+       in cycle 13 when a copy does not wait for the passes, and ``make eco4-hand-mutant-proof-fails`` finds
+       code 6 left out of the open condition in cycle 3 and the bit loaded in every cycle in cycle 5
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -6,6 +6,7 @@
 All numbers are for ``LANE_GROUPS`` = 3, the built size, unless a formula in ``LANE_GROUPS`` is given.
 The A0 revision and the B1 stepping differ in two rules, the tie rule of the running best and configuration code 4. The text in the repository's ``doc`` folder describes A0, and B1's text is made from it by the patches of ``eco/eco1`` and ``eco/eco2`` (``make eco2-sources`` writes it to ``build/eco2/src/doc/interface.rst``). The integration notes, section A0 and B1, list the differences.
 The B2 stepping adds configuration code 5, the index mode, to B1, and its text is made from B1's by the patches of ``eco/eco3`` (``make eco3-sources`` writes it to ``build/eco3/src/doc/interface.rst``).
+The low-power level keeps B2's function, and the B3 stepping adds configuration code 6, the report-only mode, to it. B3's text is made from the low-power level's by the patches of ``eco/eco4`` (``make eco4-sources`` writes it to ``build/eco4/src/doc/interface.rst``).
 
 Ports
 -----
@@ -61,7 +62,7 @@
 =========  ==========  ==============================================================
 63         kind        1 for a configuration word
 62:59      code        table: 0 beta, 1 threshold, 2 spectral efficiency, 3 subband count,
-                       4 rank restriction, 5 index mode
+                       4 rank restriction, 5 index mode, 6 report-only mode
 58:55      cqi         CQI index, 1 to 15 (codes 0 to 2)
 54:16      reserved    ignored
 15:0       value       see below
@@ -78,21 +79,25 @@
                                         the CQI field is ignored
 5      index mode             0         1 lets ``e_index`` alone leave a hypothesis eligible;
                                         bits 15:1 and the CQI field are ignored
+6      report-only mode       0         1 sends no result word for the reports computed with it;
+                                        bits 15:1 and the CQI field are ignored
 =====  =====================  ========  ===========================================================
 
 Value bits above a code's listed bits are ignored.
-A word with code 0 to 2 and CQI 0, a subband count outside 1 to 18, and codes 6 to 15 are accepted and change nothing; they ask for no copy, and outside an open report ``sinr_ready`` is low for the one cycle after each.
-In the A0 revision code 4 is reserved and ignored like codes 5 to 15, and in A0 and B1 so is code 5.
+A word with code 0 to 2 and CQI 0, a subband count outside 1 to 18, and codes 7 to 15 are accepted and change nothing; they ask for no copy, and outside an open report ``sinr_ready`` is low for the one cycle after each.
+In the A0 revision code 4 is reserved and ignored like codes 5 to 15, in A0 and B1 so is code 5, and in every level before B3 so is code 6.
 
 Every other configuration word is a table write: it writes a shadow table and asks for a copy, even when it writes the value already there.
-The block computes with an active set, the rank-restriction bitmap and the index mode included, which is loaded from the shadow by a copy.
+The block computes with an active set, the rank-restriction bitmap and both modes included, which is loaded from the shadow by a copy.
 The copy is made only while no report is open and no subband pass is waiting or running, and a report's first word is accepted only after every earlier change has been copied.
 A report is therefore computed with the configuration words accepted before its first word, including one taken in the first cycle after a copy, and with none accepted after it.
 A configuration word accepted inside an open report does not stop the stream, and its change is copied after that report's pass.
 
-After reset every shadow entry is zero (beta, threshold and spectral efficiency of every CQI, the rank-restriction bitmap and the index mode) and ``nsb`` is 18, and the block copies them to the active set before it first raises ``sinr_ready``.
+After reset every shadow entry is zero (beta, threshold and spectral efficiency of every CQI, the rank-restriction bitmap, the index mode and the report-only mode) and ``nsb`` is 18, and the block copies them to the active set before it first raises ``sinr_ready``.
 With the index mode clear, B2 after reset behaves as B1 until a code-5 word sets it.
-A source that still sends code 5 as a reserved one therefore sees ``sinr_ready`` low for the copy that each code-5 word asks for.
+With the report-only mode clear, B3 after reset behaves as B2 until a code-6 word sets it.
+A source that still sends code 5 or 6 as a reserved one therefore sees ``sinr_ready`` low for the copy that each such word asks for.
+A code-6 word stops the stream for exactly as long as a table write of any other code would at the same point.
 
 Result words
 ------------
@@ -147,6 +152,10 @@
 Subbands at and above ``nsb`` read 0.
 When no hypothesis was eligible, because each one was restricted or had an error bit set, the header has ``found`` clear, precoder, rank, CQI and rate zero and ``nsb`` as active for the report, and both subband words carry zero CQIs.
 
+A report computed with the report-only mode set sends no hypothesis result (kind 0).
+Its header and two subband words carry the same fields as with the mode clear, and each of them leaves no later than it would with the mode clear, because the report FIFO takes the cycles that the results would have used.
+The mode is part of the active set, so a report sends either all its results or none, and the winner and the subband CQIs do not depend on it.
+
 Computation
 -----------
 
@@ -205,7 +214,7 @@
 no ``last`` bit where the source meant one        the next words join the same report
 more than 64 hypotheses in a report               ``e_over`` on the 65th and later; their words are not stored
 CQI 0 (codes 0 to 2), ``nsb`` out of range        accepted and ignored
-reserved code (6 to 15)                           accepted and ignored
+reserved code (7 to 15)                           accepted and ignored
 ================================================  =====================================================================
 
 A hypothesis with any error bit set is never the winner, except one whose only error bit is ``e_index`` while the index mode is set.
@@ -226,7 +235,7 @@
 ------
 
 The latency of a hypothesis is counted in rising edges of ``clk`` from the edge that accepts its last word to the edge that puts its result on ``res_data``.
-It is at most 14 for every hypothesis, whatever the traffic.
+It is at most 14 for every hypothesis whose result is sent, whatever the traffic.
 
 ``sinr_ready`` may be low in the cycle after any accepted word.
 A word of a hypothesis of rank ``r`` (the rank of the hypothesis's first word) takes ``ceil(r / LANE_GROUPS)`` lane slots, and ``sinr_ready`` is low for the ``ceil(r / LANE_GROUPS) - 1`` cycles after it. It is also low while a copy, a bank or FIFO room, or a subband pass slot is awaited.
@@ -269,6 +278,7 @@
 ``rst_n`` passes through a two-stage synchronizer, so a reset is seen at the second rising edge at which ``rst_n`` is low (edge ``a``).
 From edge ``a + 1`` ``sinr_ready`` and ``res_valid`` are low and ``res_data`` is zero, and from edge ``a + 2`` every control register holds its reset value.
 Words accepted up to edge ``a + 1`` and results not sent by then are lost, and the shadow tables return to their reset values, which the copy after reset loads into the active set.
+The report-only mode is therefore clear after every reset, and a report after it sends its results unless a code-6 word with bit 0 set is accepted before its first word.
 ``rst_n`` must stay low for at least four rising edges, with ``clk`` running.
 After ``rst_n`` rises, ``sinr_ready`` rises within 30 cycles, once the reset tables are copied, and the first word offered is taken at the first edge at which ``sinr_ready`` is high.
 Nothing outside the block is reset by it.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -65,8 +65,8 @@
 
 The flop counts are those of the three-group synthesis, which gave 41,555 cells and 8,197 flops in all (run record Size
 by lane groups). Only the flops can be counted by unit, because synthesis flattens the logic. The B1 stepping adds
-the eight flops of the rank-restriction bitmap to the ingress, and B2 the two of the index mode. ``clock_gate`` wraps
-the integrated clock-gate cell, and the top module is ``elmvale_csi``.
+the eight flops of the rank-restriction bitmap to the ingress, B2 the two of the index mode and B3 the two of the
+report-only mode. ``clock_gate`` wraps the integrated clock-gate cell, and the top module is ``elmvale_csi``.
 
 The exponential table is the same constant in every lane. It is generated, and its generator is kept with the RTL.
 We form ``T_c * nsb`` once, when the tables are copied, so that the wideband limit of a rank ``r`` hypothesis is a shift
@@ -84,10 +84,12 @@
 shadow subband count          ingress       5 bits               18
 shadow rank restriction       ingress       4 bits               0
 shadow index mode (B2)        ingress       1 bit                0
+shadow report-only mode (B3)  ingress       1 bit                0
 shadow changed                ingress       1 bit                1, so the reset tables are copied
 active subband count          ingress       5 bits               loaded by the copy
 active rank restriction       ingress       4 bits               loaded by the copy
 active index mode (B2)        ingress       1 bit                loaded by the copy
+active report-only mode (B3)  ingress       1 bit                loaded by the copy
 active beta                   each slice    12 bits              loaded by the copy
 active threshold              each slice    16 bits              loaded by the copy
 active ``T_c * nsb``          each slice    21 bits              loaded by the copy
@@ -374,7 +376,7 @@
 - A third, ordinary flop gives ``rst``, the synchronous reset of every control register, and every control register
   holds its reset value from edge ``a + 2``.
 - The shadow tables take their reset one edge later, at ``a + 3``, from a register of their own that follows ``rst``.
-  This keeps their 670 flops off the ``rst`` net. It is not seen at the ports, because ``sinr_ready`` stays low until
+  This keeps their 671 flops off the ``rst`` net. It is not seen at the ports, because ``sinr_ready`` stays low until
   the copy that follows reset and no table write can come that early.
 - The clock-gate enables are forced on by ``rst``, and the gate of the shadow tables by their own reset.
 
@@ -828,3 +830,68 @@
 its timing. The sign-off drop is computed from each instance's average power, while a 256-word write burst clocks one
 macro at its full 6.5 mW for about 240 ns, far longer than the grid's time constants, so the chip is given no more
 than the compact level's remainder of the drop budget.
+
+B3 stepping
+-----------
+
+After release 1.5 the low-power die's base layers are fixed, and the B3 stepping (sign-off level ``elmvale_csi_eco4``)
+makes one functional change on it in metal alone. In the low-power handset the chip's report encoder takes only the
+three words of each report, while the result words of up to 64 hypotheses a report still cross to it on the 49 wires
+of the east port and load its input register. B3 adds configuration code 6, whose value bit 0 is the report-only mode.
+A report computed with the mode set sends no result word, and its header and two subband words leave as before, never
+later than with the mode clear. With the mode clear B3 behaves as B2. Bits 15:1 and the CQI field of a code-6 word are
+ignored, and codes 7 to 15 still change nothing.
+
+The mode is a table entry with a shadow bit ``u_ingress.shadow_report_only`` and an active bit
+``u_ingress.cfg_report_only``:
+
+- A code-6 word (``write_report_only``) is a table write. Its term joins ``dirty_after``, which the dirty register's
+  next state, the copy start and the ready decode's open condition (``open_ok``) all read. The word therefore asks
+  for a copy on its own, and no report's first word can be accepted on the edge that the copy starts. B2 joined its
+  term to one gate of ECO 2 that fed all three loads, but the low-power netlist is a fresh synthesis without that
+  gate, so the netlist patch has to reach each load.
+- The term stays out of ``table_write``, the enable of the shadow tables' clock gate. The shadow bit has a register
+  process of its own on ``clk``, in which the table reset clears it, a code-6 word loads value bit 0 and otherwise
+  it holds. That is the function of a gated table entry, written so that the layout can take a spare flop clocked
+  straight from the tree and leave the gate's enable as it is.
+- The copy's last entry loads the active bit together with the subband count, the rank restriction and the index
+  mode, at ``s + 15`` for a copy that starts at edge ``s``. The active bit has no reset. The copy that follows every
+  reset loads it from the cleared shadow before ``sinr_ready`` first rises, so after a reset B3 behaves as B2 until
+  a code-6 word sets the mode.
+
+We mask the strobe once, at the subband pass's input (``result_strobe = res_strobe && !report_only``, with
+``report_only`` driven by the active bit). The output register's valid and data select, the report FIFO's pop and the
+``one_word_a_cycle`` assertion all read the masked strobe. With the mode set the FIFO pops in the cycles that results
+would have taken, so a report's words leave no later than with the mode clear. The rate search, its running best and
+the subband pass's read-back are untouched, and a result that is sent keeps its latency of at most 13 cycles.
+
+The active bit changes only with a copy, and no result is in flight then. A copy starts only while no report is open
+and both banks are free, and a bank is freed only after its report's three words have been pushed into the FIFO, which
+follows the report's last result strobe. A report therefore sends either all its results or none, and a code-6 word
+inside an open report takes effect from the first report that opens after that report's pass.
+
+The change is one script on the low-power level's routed database in ``eco/eco4``, with its RTL, testbench, model and
+document changes as patches on the low-power level's sources, and ``make eco4-sources`` applies them to a copy.
+
+- No cell is added, removed, moved or resized, and the fill and the clock gates stay as the low-power level has them.
+  Only wires and vias on M1 to M7 change.
+- The two registers are two of the level's 12 spare flops, each renamed to its register, keeping its master, place
+  and clock leaf. The level's frozen check lists them as exceptions for that reason.
+- Every gate is one of the level's 102 spare gates in four clusters. The patch takes 13 of them: ten in cluster
+  parser1 (the code-6 decode, its term in the dirty net, the shadow bit's next state and hold, the active bit's next
+  state at the copy's last entry, and the BUFx2 that carries the active bit east) and three in rate0 (the mask).
+  The flops and the strobe register have only an inverted output, and the strobe's loads read it low, so the mask
+  takes a NOR2 and an inverter, and the active bit one inverter more.
+- The decode reads the nets that already feed the dirty term beside cluster parser1, and the code bits 59 and 60,
+  whose registers stand about 110 um to the west by the slices, from their strongest copies that run past the
+  cluster (a BUFx8 and an INVx3). The one net that the dirty register, the copy start and the ready decode read
+  (``dirty_after``) comes from one NAND2, and only that gate's table-write input moves to the patch, so the table
+  gate's enable keeps its net. The cluster's BUFx2 drives the one long net, the active bit's 56 um run to rate0,
+  because the return into the dirty term is 9 um long. A trial of the stage on a copy of the low-power database
+  (``make eco4-trial``) lists every net that gains a load, with its driver, length and transition at SS.
+- The shadow bit joins chain 5, a chain of 1,025 flops beside the cluster. The only other short chains lie 97 um and
+  more to the west, so the active bit joins chain 4 over a 29 um link, and chains 4 and 3 each give their first flop
+  to the end of the chain before them by metal, so that chain 2 ends one flop longer. The chains hold 1,025 and
+  1,026 flops, as before.
+- A layer-by-layer comparison of the low-power level's and B3's GDS lists the changed masks for the hand-off, and no
+  base layer may be among them.

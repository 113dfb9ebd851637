--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -5,6 +5,7 @@
 Everything here is seen at the ports, and the testbench and the reference model are written from it.
 All numbers are for ``LANE_GROUPS`` = 3, the built size, unless a formula in ``LANE_GROUPS`` is given.
 The A0 revision and the B1 stepping differ in two rules, the tie rule of the running best and configuration code 4. The text in the repository's ``doc`` folder describes A0, and B1's text is made from it by the patches of ``eco/eco1`` and ``eco/eco2`` (``make eco2-sources`` writes it to ``build/eco2/src/doc/interface.rst``). The integration notes, section A0 and B1, list the differences.
+The B2 stepping adds configuration code 5, the index mode, to B1, and its text is made from B1's by the patches of ``eco/eco3`` (``make eco3-sources`` writes it to ``build/eco3/src/doc/interface.rst``).
 
 Ports
 -----
@@ -60,7 +61,7 @@
 =========  ==========  ==============================================================
 63         kind        1 for a configuration word
 62:59      code        table: 0 beta, 1 threshold, 2 spectral efficiency, 3 subband count,
-                       4 rank restriction
+                       4 rank restriction, 5 index mode
 58:55      cqi         CQI index, 1 to 15 (codes 0 to 2)
 54:16      reserved    ignored
 15:0       value       see below
@@ -75,19 +76,23 @@
 3      subband count ``nsb``  4:0       1 to 18; the CQI field is ignored
 4      rank restriction       3:0       bit ``r - 1`` set restricts rank ``r``;
                                         the CQI field is ignored
+5      index mode             0         1 lets ``e_index`` alone leave a hypothesis eligible;
+                                        bits 15:1 and the CQI field are ignored
 =====  =====================  ========  ===========================================================
 
 Value bits above a code's listed bits are ignored.
-A word with code 0 to 2 and CQI 0, a subband count outside 1 to 18, and codes 5 to 15 are accepted and change nothing; they ask for no copy, and outside an open report ``sinr_ready`` is low for the one cycle after each.
-In the A0 revision code 4 is reserved and ignored like codes 5 to 15.
+A word with code 0 to 2 and CQI 0, a subband count outside 1 to 18, and codes 6 to 15 are accepted and change nothing; they ask for no copy, and outside an open report ``sinr_ready`` is low for the one cycle after each.
+In the A0 revision code 4 is reserved and ignored like codes 5 to 15, and in A0 and B1 so is code 5.
 
 Every other configuration word is a table write: it writes a shadow table and asks for a copy, even when it writes the value already there.
-The block computes with an active set, the rank-restriction bitmap included, which is loaded from the shadow by a copy.
+The block computes with an active set, the rank-restriction bitmap and the index mode included, which is loaded from the shadow by a copy.
 The copy is made only while no report is open and no subband pass is waiting or running, and a report's first word is accepted only after every earlier change has been copied.
 A report is therefore computed with the configuration words accepted before its first word, including one taken in the first cycle after a copy, and with none accepted after it.
 A configuration word accepted inside an open report does not stop the stream, and its change is copied after that report's pass.
 
-After reset every shadow entry is zero (beta, threshold and spectral efficiency of every CQI, and the rank-restriction bitmap) and ``nsb`` is 18, and the block copies them to the active set before it first raises ``sinr_ready``.
+After reset every shadow entry is zero (beta, threshold and spectral efficiency of every CQI, the rank-restriction bitmap and the index mode) and ``nsb`` is 18, and the block copies them to the active set before it first raises ``sinr_ready``.
+With the index mode clear, B2 after reset behaves as B1 until a code-5 word sets it.
+A source that still sends code 5 as a reserved one therefore sees ``sinr_ready`` low for the copy that each code-5 word asks for.
 
 Result words
 ------------
@@ -170,12 +175,14 @@
 ~~~~~~~~~~~~
 
 A hypothesis is eligible when its error bits are all clear and its rank is not restricted in the active bitmap.
+With the index mode set, ``e_index`` is left out of that test, so a hypothesis whose only error is ``e_index`` competes and ties by the rules below.
 The first eligible hypothesis of a report becomes the best.
 A later eligible one replaces it when its rate is higher, when the rates are equal and its rank is lower, or when rate and rank are equal and its precoder index is lower.
 One that equals the best in all three (a repeated tag) leaves the best as it is.
 In the A0 revision a tie on rate keeps the earlier hypothesis.
 Ineligible hypotheses still give their result word.
 A restricted hypothesis gets its CQI, rate and error bits as any other, and no bit of its result word marks the restriction.
+The rank restriction holds in index mode as well, and the result word of a hypothesis with ``e_index`` set reports the bit whatever the mode.
 
 Subband pass
 ~~~~~~~~~~~~
@@ -190,17 +197,18 @@
 ================================================  =====================================================================
 Input                                             Outcome
 ================================================  =====================================================================
-subband index differs from the word's place       ``e_index``; the word is used as the next subband
+subband index differs from the word's place       ``e_index``; the word is used as the next subband, and in index mode
+                                                  the hypothesis stays eligible when it has no other error bit
 precoder or rank changes inside a hypothesis      ``e_tag``; the first word's precoder and rank are kept
 ``last`` bit on a word that does not close        ``e_early``; the hypothesis and the report close there
 the hypothesis
 no ``last`` bit where the source meant one        the next words join the same report
 more than 64 hypotheses in a report               ``e_over`` on the 65th and later; their words are not stored
 CQI 0 (codes 0 to 2), ``nsb`` out of range        accepted and ignored
-reserved code (5 to 15)                           accepted and ignored
+reserved code (6 to 15)                           accepted and ignored
 ================================================  =====================================================================
 
-A hypothesis with any error bit set is never the winner.
+A hypothesis with any error bit set is never the winner, except one whose only error bit is ``e_index`` while the index mode is set.
 The next hypothesis after a malformed one is computed as usual.
 
 Ordering
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -65,8 +65,8 @@
 
 The flop counts are those of the three-group synthesis, which gave 41,555 cells and 8,197 flops in all (run record Size
 by lane groups). Only the flops can be counted by unit, because synthesis flattens the logic. The B1 stepping adds
-the eight flops of the rank-restriction bitmap to the ingress. ``clock_gate`` wraps the integrated clock-gate cell, and
-the top module is ``elmvale_csi``.
+the eight flops of the rank-restriction bitmap to the ingress, and B2 the two of the index mode. ``clock_gate`` wraps
+the integrated clock-gate cell, and the top module is ``elmvale_csi``.
 
 The exponential table is the same constant in every lane. It is generated, and its generator is kept with the RTL.
 We form ``T_c * nsb`` once, when the tables are copied, so that the wideband limit of a rank ``r`` hypothesis is a shift
@@ -83,9 +83,11 @@
 shadow spectral efficiency    ingress       15 x 16 bits         0
 shadow subband count          ingress       5 bits               18
 shadow rank restriction       ingress       4 bits               0
+shadow index mode (B2)        ingress       1 bit                0
 shadow changed                ingress       1 bit                1, so the reset tables are copied
 active subband count          ingress       5 bits               loaded by the copy
 active rank restriction       ingress       4 bits               loaded by the copy
+active index mode (B2)        ingress       1 bit                loaded by the copy
 active beta                   each slice    12 bits              loaded by the copy
 active threshold              each slice    16 bits              loaded by the copy
 active ``T_c * nsb``          each slice    21 bits              loaded by the copy
@@ -372,7 +374,7 @@
 - A third, ordinary flop gives ``rst``, the synchronous reset of every control register, and every control register
   holds its reset value from edge ``a + 2``.
 - The shadow tables take their reset one edge later, at ``a + 3``, from a register of their own that follows ``rst``.
-  This keeps their 669 flops off the ``rst`` net. It is not seen at the ports, because ``sinr_ready`` stays low until
+  This keeps their 670 flops off the ``rst`` net. It is not seen at the ports, because ``sinr_ready`` stays low until
   the copy that follows reset and no table write can come that early.
 - The clock-gate enables are forced on by ``rst``, and the gate of the shadow tables by their own reset.
 
@@ -601,6 +603,50 @@
 (run record Speed grade at 750 ps) measured 1.24% on VDD and 1.30% on VSS, 111.0 mW on the workload against B1's
 88.3 mW, +34.6 ps of setup and +9.4 ps of hold, with 6.92% of the cells SLVT.
 
+B2 stepping
+-----------
+
+After release 1.2 B1's base layers are fixed, and the B2 stepping (sign-off level ``elmvale_csi_eco3``) makes one
+functional change in metal alone. A hypothesis whose only error is ``e_index`` has all its words, each taken as the
+next subband whatever its index, yet B1 never lets it win. B2 adds configuration code 5, whose value bit 0 is the
+index mode. With the mode set, ``e_index`` alone no longer makes a hypothesis ineligible, and with it clear B2 behaves
+as B1. Bits 15:1 and the CQI field of a code-5 word are ignored, and codes 6 to 15 still change nothing.
+
+The mode is a table entry like the others, with a shadow bit ``u_ingress.shadow_mode`` and an active bit
+``u_ingress.cfg_mode``:
+
+- A code-5 word writes the shadow bit on the clock gate of the shadow tables and is a table write, so it marks the
+  shadow as changed and asks for a copy on its own. Every load of the changed flag sees it, the ready decode's
+  included, so the stream stops for that copy as for any other table write.
+- The copy's last entry loads the active bit together with the rank-restriction bitmap, at ``s + 15`` for a copy that
+  starts at edge ``s``, and the bit goes from the ingress to the rate search. A report is therefore computed with the
+  mode accepted before its first word, and a code-5 word inside an open report takes effect after that report's pass.
+- The shadow tables' reset clears the shadow bit, and the copy after reset clears the active bit. B2 after reset
+  therefore behaves as B1 until a code-5 word sets the mode.
+
+While ``cfg_mode`` is set, the rate search reads ``e_index`` as clear in the eligibility test of the running best.
+The A0 compare and ECO 1's tie term share that test, so an index-only hypothesis competes and ties by ECO 1's rule.
+ECO 2's restriction still overrides it, any other error bit still makes a hypothesis ineligible, and the result word
+reports the real error bits, ``e_index`` included. The subband pass of an index-only winner reads its words back as
+for any winner. They were stored in the order they arrived, each as the next subband, which is how its wideband CQI
+was formed.
+
+The change is made in metal alone, as one script on B1's routed database in ``eco/eco3``, with its RTL, testbench,
+model and document changes as patches on B1's sources. ``make eco3-sources`` applies them to a copy.
+
+- No cell is added, removed, moved or resized, and the fill cells stay as B1 has them. Only wires and vias on M1 to
+  M7 change, and every base layer is unchanged.
+- The two registers are two of B1's remaining spare flops, which were clocked from the start. Each is renamed to its
+  register and keeps its master, place and clock leaf, so the level's frozen check lists the renamed flops as
+  exceptions for that reason. A spare flop has no clock gate in front of it, so the patch holds the shadow bit itself
+  outside a code-5 word and the table reset, where the RTL leaves that to the clock gate of the shadow tables.
+- Every gate of the patch is one of B1's remaining spare gates. The rate-search clusters have no inverter left, so a
+  NAND2 or NOR2 with its inputs joined stands in for one.
+- The two flops join scan chains by metal alone, each on a different chain, so that the chains stay within one flop
+  of each other.
+- A layer-by-layer comparison of B1's and B2's GDS lists the changed masks for the hand-off, and no base layer may be
+  among them.
+
 Figures and status
 ------------------
 

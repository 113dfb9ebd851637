--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -59,7 +59,8 @@
 Bits       Field       Meaning
 =========  ==========  ==============================================================
 63         kind        1 for a configuration word
-62:59      code        table: 0 beta, 1 threshold, 2 spectral efficiency, 3 subband count
+62:59      code        table: 0 beta, 1 threshold, 2 spectral efficiency, 3 subband count,
+                       4 rank restriction
 58:55      cqi         CQI index, 1 to 15 (codes 0 to 2)
 54:16      reserved    ignored
 15:0       value       see below
@@ -72,19 +73,21 @@
 1      threshold ``T``        15:0      unsigned fraction, ``T = value / 65535``, the scale of ``y``
 2      spectral efficiency    15:0      unsigned, 1/1024 bit/s/Hz
 3      subband count ``nsb``  4:0       1 to 18; the CQI field is ignored
+4      rank restriction       3:0       bit ``r - 1`` set restricts rank ``r``;
+                                        the CQI field is ignored
 =====  =====================  ========  ===========================================================
 
 Value bits above a code's listed bits are ignored.
-A word with code 0 to 2 and CQI 0, a subband count outside 1 to 18, and codes 4 to 15 are accepted and change nothing; they ask for no copy, and outside an open report ``sinr_ready`` is low for the one cycle after each.
-Code 4 is kept for the rank-restriction bitmap of the B1 stepping.
+A word with code 0 to 2 and CQI 0, a subband count outside 1 to 18, and codes 5 to 15 are accepted and change nothing; they ask for no copy, and outside an open report ``sinr_ready`` is low for the one cycle after each.
+In the A0 revision code 4 is reserved and ignored like codes 5 to 15.
 
 Every other configuration word is a table write: it writes a shadow table and asks for a copy, even when it writes the value already there.
-The block computes with an active set, which is loaded from the shadow by a copy.
+The block computes with an active set, the rank-restriction bitmap included, which is loaded from the shadow by a copy.
 The copy is made only while no report is open and no subband pass is waiting or running, and a report's first word is accepted only after every earlier change has been copied.
 A report is therefore computed with the configuration words accepted before its first word, including one taken in the first cycle after a copy, and with none accepted after it.
 A configuration word accepted inside an open report does not stop the stream, and its change is copied after that report's pass.
 
-After reset every shadow entry is zero (beta, threshold and spectral efficiency of every CQI) and ``nsb`` is 18, and the block copies them to the active set before it first raises ``sinr_ready``.
+After reset every shadow entry is zero (beta, threshold and spectral efficiency of every CQI, and the rank-restriction bitmap) and ``nsb`` is 18, and the block copies them to the active set before it first raises ``sinr_ready``.
 
 Result words
 ------------
@@ -137,7 +140,7 @@
 =========  ==========  ==============================================================
 
 Subbands at and above ``nsb`` read 0.
-When no hypothesis was eligible, the header has ``found`` clear, precoder, rank, CQI and rate zero and ``nsb`` as active for the report, and both subband words carry zero CQIs.
+When no hypothesis was eligible, because each one was restricted or had an error bit set, the header has ``found`` clear, precoder, rank, CQI and rate zero and ``nsb`` as active for the report, and both subband words carry zero CQIs.
 
 Computation
 -----------
@@ -166,12 +169,13 @@
 Running best
 ~~~~~~~~~~~~
 
-A hypothesis is eligible when its error bits are all clear.
+A hypothesis is eligible when its error bits are all clear and its rank is not restricted in the active bitmap.
 The first eligible hypothesis of a report becomes the best.
 A later eligible one replaces it when its rate is higher, when the rates are equal and its rank is lower, or when rate and rank are equal and its precoder index is lower.
 One that equals the best in all three (a repeated tag) leaves the best as it is.
 In the A0 revision a tie on rate keeps the earlier hypothesis.
 Ineligible hypotheses still give their result word.
+A restricted hypothesis gets its CQI, rate and error bits as any other, and no bit of its result word marks the restriction.
 
 Subband pass
 ~~~~~~~~~~~~
@@ -192,7 +196,8 @@
 the hypothesis
 no ``last`` bit where the source meant one        the next words join the same report
 more than 64 hypotheses in a report               ``e_over`` on the 65th and later; their words are not stored
-CQI 0, reserved code, ``nsb`` out of range        accepted and ignored
+CQI 0 (codes 0 to 2), ``nsb`` out of range        accepted and ignored
+reserved code (5 to 15)                           accepted and ignored
 ================================================  =====================================================================
 
 A hypothesis with any error bit set is never the winner.
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -64,8 +64,9 @@
      - 643
 
 The flop counts are those of the three-group synthesis, which gave 41,555 cells and 8,197 flops in all (run record Size
-by lane groups). Only the flops can be counted by unit, because synthesis flattens the logic. ``clock_gate`` wraps the
-integrated clock-gate cell, and the top module is ``elmvale_csi``.
+by lane groups). Only the flops can be counted by unit, because synthesis flattens the logic. The B1 stepping adds
+the eight flops of the rank-restriction bitmap to the ingress. ``clock_gate`` wraps the integrated clock-gate cell, and
+the top module is ``elmvale_csi``.
 
 The exponential table is the same constant in every lane. It is generated, and its generator is kept with the RTL.
 We form ``T_c * nsb`` once, when the tables are copied, so that the wideband limit of a rank ``r`` hypothesis is a shift
@@ -81,8 +82,10 @@
 shadow threshold              ingress       15 x 16 bits         0
 shadow spectral efficiency    ingress       15 x 16 bits         0
 shadow subband count          ingress       5 bits               18
+shadow rank restriction       ingress       4 bits               0
 shadow changed                ingress       1 bit                1, so the reset tables are copied
 active subband count          ingress       5 bits               loaded by the copy
+active rank restriction       ingress       4 bits               loaded by the copy
 active beta                   each slice    12 bits              loaded by the copy
 active threshold              each slice    16 bits              loaded by the copy
 active ``T_c * nsb``          each slice    21 bits              loaded by the copy
@@ -168,7 +171,9 @@
 slot of the same hypothesis or the next hypothesis needs their result on the following edge. The running-best compare
 is an 18-bit compare of the rates and an 8-bit compare of the rank field (rank minus one) and precoder index, taken as
 one number with the rank in the upper two bits. The candidate replaces the best when its rate is higher, or when the
-rates are equal and its 8-bit key is lower. Both compares feed one select, and a repeated tag keeps the best.
+rates are equal and its 8-bit key is lower. Both compares feed one select, and a repeated tag keeps the best. Only
+an eligible candidate is compared, one whose error bits are clear and whose rank field selects a clear bit of the
+active rank-restriction bitmap.
 
 Ready rules
 -----------
@@ -318,6 +323,13 @@
 copy is done. The first copy read its last shadow entry before ``s + 18`` and the second reads the shadow as it
 walks, so neither carries a mix of old and new values.
 
+A code-4 word writes the 4-bit shadow rank-restriction bitmap on the clock gate of the shadow tables, whatever its CQI
+field holds, and marks the shadow as changed like any other table write. The active bitmap is loaded with the subband
+count at ``s + 15`` and goes to the rate search as a 4-bit bus. The rate search reads it only at the running-best
+compare, and a copy starts only after the previous report's last compare, so no hypothesis in flight sees the bitmap
+change. After reset the shadow bitmap is cleared with the other shadow tables and the copy after reset clears the
+active bitmap, so no rank is restricted.
+
 When the tables change between two full reports, the next report waits for the previous pass to finish (its bank is
 released at about ``L + 65``) and for the copy, and its first word is accepted at about ``L + 83`` instead of a cycle
 or two after ``L``. This does not count against the report time, which starts at the first accepted word.
@@ -360,7 +372,7 @@
 - A third, ordinary flop gives ``rst``, the synchronous reset of every control register, and every control register
   holds its reset value from edge ``a + 2``.
 - The shadow tables take their reset one edge later, at ``a + 3``, from a register of their own that follows ``rst``.
-  This keeps their 665 flops off the ``rst`` net. It is not seen at the ports, because ``sinr_ready`` stays low until
+  This keeps their 669 flops off the ``rst`` net. It is not seen at the ports, because ``sinr_ready`` stays low until
   the copy that follows reset and no table write can come that early.
 - The clock-gate enables are forced on by ``rst``, and the gate of the shadow tables by their own reset.
 

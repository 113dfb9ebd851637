--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -167,7 +167,10 @@
 ~~~~~~~~~~~~
 
 A hypothesis is eligible when its error bits are all clear.
-The first eligible hypothesis of a report becomes the best, and a later eligible one replaces it only when its rate is strictly higher, so ties keep the earlier hypothesis.
+The first eligible hypothesis of a report becomes the best.
+A later eligible one replaces it when its rate is higher, when the rates are equal and its rank is lower, or when rate and rank are equal and its precoder index is lower.
+One that equals the best in all three (a repeated tag) leaves the best as it is.
+In the A0 revision a tie on rate keeps the earlier hypothesis.
 Ineligible hypotheses still give their result word.
 
 Subband pass
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -166,7 +166,9 @@
 
 The accumulate and the running-best compare and select each close in one cycle and are not split, because the next
 slot of the same hypothesis or the next hypothesis needs their result on the following edge. The running-best compare
-is one 18-bit compare with its select.
+is an 18-bit compare of the rates and an 8-bit compare of the rank field (rank minus one) and precoder index, taken as
+one number with the rank in the upper two bits. The candidate replaces the best when its rate is higher, or when the
+rates are equal and its 8-bit key is lower. Both compares feed one select, and a repeated tag keeps the best.
 
 Ready rules
 -----------

Interface
=========

Elmvale-CSI takes one channel-state report at a time on a 64-bit valid/ready stream at its west edge and gives one result word for each hypothesis, then three report words, on a 48-bit valid-only stream at its east edge.
Everything here is seen at the ports, and the testbench and the reference model are written from it.
All numbers are for ``LANE_GROUPS`` = 3, the built size, unless a formula in ``LANE_GROUPS`` is given.
The A0 revision and the B1 stepping differ in two rules, the tie rule of the running best and configuration code 4. The text in the repository's ``doc`` folder describes A0, and B1's text is made from it by the patches of ``eco/eco1`` and ``eco/eco2`` (``make eco2-sources`` writes it to ``build/eco2/src/doc/interface.rst``). The integration notes, section A0 and B1, list the differences.

Ports
-----

======================  =====  ===  ====  ==============================================================
Port                    Width  Dir  Edge  Function
======================  =====  ===  ====  ==============================================================
``clk``                 1      in   N     core clock, rising edge; runs during reset
``rst_n``               1      in   N     reset, active low, asynchronous to ``clk``
``sinr_valid``          1      in   W     a word is offered on ``sinr_data``
``sinr_ready``          1      out  W     the block takes the offered word at this edge
``sinr_data``           64     in   W     SINR word or configuration word
``res_valid``           1      out  E     a word is on ``res_data`` for exactly this cycle
``res_data``            48     out  E     hypothesis result or report word; zero while ``res_valid`` is low
``scan_en``             1      in   N     scan shift enable; low in functional operation
``scan_mode``           1      in   N     static test mode; low in functional operation
``scan_in``             8      in   N     scan chain inputs
``scan_out``            8      out  N     scan chain outputs
======================  =====  ===  ====  ==============================================================

A word is accepted at a rising edge of ``clk`` at which ``sinr_valid`` and ``sinr_ready`` are both high.
The source may raise and drop ``sinr_valid`` at will and may change the word while ``sinr_ready`` is low.
There is no back-pressure on the result port: the receiver takes every word for which ``res_valid`` is high.
``sinr_ready``, ``res_valid`` and ``res_data`` come straight from registers at the pins.

SINR word
---------

=========  ==========  ==============================================================
Bits       Field       Meaning
=========  ==========  ==============================================================
63         kind        0 for a SINR word
62         last        last word of the report
61:56      precoder    precoder index, the hypothesis tag
55:54      rank        rank minus one
53:49      subband     subband index, 0 to ``nsb`` - 1
48         reserved    ignored
47:0       sinr        four signed 12-bit layer SINRs in 1/16 dB, layer ``l`` in bits ``12l+11:12l``
=========  ==========  ==============================================================

A hypothesis is ``nsb`` consecutive SINR words, one for each subband, where ``nsb`` is the active subband count.
Configuration words may stand between them and do not interrupt the hypothesis.
Its precoder and rank are taken from its first word.
Layers at and above the rank are ignored, so a rank 2 word uses only bits 23:0.
A report is a sequence of hypotheses that ends with the word whose ``last`` bit is set.
The first SINR word after reset, or after a report's last word, opens a report.

Configuration word
------------------

=========  ==========  ==============================================================
Bits       Field       Meaning
=========  ==========  ==============================================================
63         kind        1 for a configuration word
62:59      code        table: 0 beta, 1 threshold, 2 spectral efficiency, 3 subband count
58:55      cqi         CQI index, 1 to 15 (codes 0 to 2)
54:16      reserved    ignored
15:0       value       see below
=========  ==========  ==============================================================

=====  =====================  ========  ===========================================================
Code   Table                  Bits      Value
=====  =====================  ========  ===========================================================
0      beta                   11:0      signed, 1/16 dB, the same format as a layer SINR
1      threshold ``T``        15:0      unsigned fraction, ``T = value / 65535``, the scale of ``y``
2      spectral efficiency    15:0      unsigned, 1/1024 bit/s/Hz
3      subband count ``nsb``  4:0       1 to 18; the CQI field is ignored
=====  =====================  ========  ===========================================================

Value bits above a code's listed bits are ignored.
A word with code 0 to 2 and CQI 0, a subband count outside 1 to 18, and codes 4 to 15 are accepted and change nothing; they ask for no copy, and outside an open report ``sinr_ready`` is low for the one cycle after each.
Code 4 is kept for the rank-restriction bitmap of the B1 stepping.

Every other configuration word is a table write: it writes a shadow table and asks for a copy, even when it writes the value already there.
The block computes with an active set, which is loaded from the shadow by a copy.
The copy is made only while no report is open and no subband pass is waiting or running, and a report's first word is accepted only after every earlier change has been copied.
A report is therefore computed with the configuration words accepted before its first word, including one taken in the first cycle after a copy, and with none accepted after it.
A configuration word accepted inside an open report does not stop the stream, and its change is copied after that report's pass.

After reset every shadow entry is zero (beta, threshold and spectral efficiency of every CQI) and ``nsb`` is 18, and the block copies them to the active set before it first raises ``sinr_ready``.

Result words
------------

Bits 47:46 give the word's kind, and bit 45 the bank bit of its report (0 for the first report after reset, then alternating).

Hypothesis result, kind 0:

=========  ==========  ==============================================================
Bits       Field       Meaning
=========  ==========  ==============================================================
47:46      kind        0
45         bank        report's bank bit
44:39      precoder    from the hypothesis's first word
38:37      rank        rank minus one, from the first word
36:33      cqi         wideband CQI, 0 when no CQI passes
32:15      rate        spectral efficiency of ``cqi`` times the rank, 1/1024 bit/s/Hz
14         e_index     a subband index differed from the word's place in the hypothesis
13         e_tag       a precoder or rank differed from the first word's
12         e_early     the report's last word came before ``nsb`` words
11         e_over      the hypothesis is beyond the 64th of its report
10:0       zero
=========  ==========  ==============================================================

Report header, kind 1:

=========  ==========  ==============================================================
Bits       Field       Meaning
=========  ==========  ==============================================================
47:46      kind        1
45         bank        report's bank bit
44:39      precoder    of the winner
38:37      rank        of the winner, minus one
36:33      cqi         wideband CQI of the winner
32:15      rate        rate of the winner
14:10      nsb         active subband count of the report
9          found       1 when the report had an eligible hypothesis
8:0        zero
=========  ==========  ==============================================================

Subband words, kind 2 (subbands 0 to 8) and kind 3 (subbands 9 to 17):

=========  ==========  ==============================================================
Bits       Field       Meaning
=========  ==========  ==============================================================
47:46      kind        2 or 3
45         bank        report's bank bit
44:36      zero
35:0       cqi         nine 4-bit subband CQIs, subband ``9(kind-2) + i`` in bits ``4i+3:4i``
=========  ==========  ==============================================================

Subbands at and above ``nsb`` read 0.
When no hypothesis was eligible, the header has ``found`` clear, precoder, rank, CQI and rate zero and ``nsb`` as active for the report, and both subband words carry zero CQIs.

Computation
-----------

Exponential map
~~~~~~~~~~~~~~~

For a layer SINR ``x`` and the active beta ``b_c`` of CQI ``c``, both in 1/16 dB, the lane forms

- ``u = x - b_c``, then ``v = min(max(u, -512), 255) + 512``, so ``0 <= v <= 767``;
- ``i = v >> 3`` and ``f = v & 7``;
- ``y = E[i] - (((E[i] - E[i+1]) * f) >> 3)``.

``E`` is the fixed table of 97 unsigned 16-bit entries ``E[k] = round(65535 * exp(-10^((k/2 - 32)/10)))``, ``k`` = 0 to 96, that is ``exp(-10^(u/10))`` on a 0.5 dB grid from -32 dB to +16 dB.
``round`` takes halves away from zero.
``y`` is ``exp(-SINR/beta)`` in the linear domain, scaled by 65535, and is compared with sums of the 16-bit threshold values on the same scale.

Wideband CQI
~~~~~~~~~~~~

For a hypothesis of rank ``r`` the wideband sum of CQI ``c`` is ``S_c``, the sum of ``y`` over every used layer of every word of the hypothesis.
CQI ``c`` passes when ``S_c <= r * nsb * T_c``, with ``T_c`` the 16-bit threshold value.
The wideband CQI is the highest CQI from 1 to 15 that passes, or 0 when none does, and the rate is ``SE[cqi] * r``, with ``SE[0] = 0``.
A hypothesis that the report's last word cut short still uses ``r * nsb`` in its test.

Running best
~~~~~~~~~~~~

A hypothesis is eligible when its error bits are all clear.
The first eligible hypothesis of a report becomes the best, and a later eligible one replaces it only when its rate is strictly higher, so ties keep the earlier hypothesis.
Ineligible hypotheses still give their result word.

Subband pass
~~~~~~~~~~~~

After a report's last result, the SINR words of the winner are read back, and for each subband ``s`` below ``nsb`` the subband sum ``B_{c,s}`` over the winner's used layers is formed.
Subband ``s`` gets the highest CQI ``c`` with ``B_{c,s} <= r * T_c``, or 0.
The report header and the two subband words then follow in that order.

Malformed input
---------------

================================================  =====================================================================
Input                                             Outcome
================================================  =====================================================================
subband index differs from the word's place       ``e_index``; the word is used as the next subband
precoder or rank changes inside a hypothesis      ``e_tag``; the first word's precoder and rank are kept
``last`` bit on a word that does not close        ``e_early``; the hypothesis and the report close there
the hypothesis
no ``last`` bit where the source meant one        the next words join the same report
more than 64 hypotheses in a report               ``e_over`` on the 65th and later; their words are not stored
CQI 0, reserved code, ``nsb`` out of range        accepted and ignored
================================================  =====================================================================

A hypothesis with any error bit set is never the winner.
The next hypothesis after a malformed one is computed as usual.

Ordering
--------

- Hypothesis results leave in the order of the hypotheses, and report words in the order of the reports, each report as header, subband word 0, subband word 1.
- Every result of a report leaves before that report's header. A report's words may follow the first results of the next report: the bank bit tells them apart.
- A result and a report word never share a cycle. Results have priority, and report words wait in an 8-word FIFO.
- A configuration word against an open report: it is taken, and the change holds from the first report that opens after that report's pass.
- The subband pass against the stream: the pass takes lane slots ahead of stream words, and ``sinr_ready`` is low for those slots. No accepted word waits.
- A bank against a later report: the first word of report ``k + 2`` is accepted only after the pass of report ``k`` has read that bank.
- The result FIFO against short reports: a report's first word is accepted only when the FIFO has room for the words of every ended report and for one more report.

Timing
------

The latency of a hypothesis is counted in rising edges of ``clk`` from the edge that accepts its last word to the edge that puts its result on ``res_data``.
It is at most 14 for every hypothesis, whatever the traffic.

``sinr_ready`` may be low in the cycle after any accepted word.
A word of a hypothesis of rank ``r`` (the rank of the hypothesis's first word) takes ``ceil(r / LANE_GROUPS)`` lane slots, and ``sinr_ready`` is low for the ``ceil(r / LANE_GROUPS) - 1`` cycles after it. It is also low while a copy, a bank or FIFO room, or a subband pass slot is awaited.
A source that offers words back to back sees a full report of 64 hypotheses over 18 subbands, with no configuration word inside it, take at most the sum of its words' lane slots plus 196 cycles from its first accepted word to its last report word.
The 196 cycles cover the pass of the report before it and its own pass and report words.
For 64 rank-4 hypotheses (2,304 lane slots) this is the limit of 2,500 cycles.
A configuration word accepted inside a report takes a cycle of the stream and no lane slot, so each one adds a cycle to the bound.
Only full reports have this bound. The words of other reports wait for the passes before their own and give way to later reports' results, so no fixed time is given for them.

Measured report times
~~~~~~~~~~~~~~~~~~~~~

The testbench times every full report of every run against this bound and prints it (``full report N: C cycles, S lane slots``, ``N`` counted from 0 within the case).
The workload run's worst is the sign-off figure ``report_cycles``.
The worst of all runs at each level is given below, from ``make report-times`` on the level sources of commit d17eeee (the tall level's sources are B3's).
Every worst report is a full rank-4 report of 2,304 lane slots.

===========  =======================  =====  ==================  ====================  =======  ========
Level        Configuration            Worst  Run                 Case                  Report   Workload
===========  =======================  =====  ==================  ====================  =======  ========
A0           ``elmvale_csi``          2,387  ``+test=workload``  ``workload``          4        2,387
ECO 1        ``elmvale_csi_eco1``     2,387  ``+test=workload``  ``workload``          4        2,387
B1           ``elmvale_csi_eco2``     2,387  ``+test=workload``  ``workload``          4        2,387
B2           ``elmvale_csi_eco3``     2,387  ``+test=workload``  ``workload``          4        2,387
speed grade  ``elmvale_csi_fast``     2,387  ``+test=workload``  ``workload``          4        2,387
compact      ``elmvale_csi_compact``  2,387  ``+test=workload``  ``workload``          4        2,387
low-power    ``elmvale_csi_lp``       2,387  ``+test=workload``  ``workload``          4        2,387
B3           ``elmvale_csi_eco4``     2,405  ``+test=rank4``     ``report_only_full``  1 and 4  2,387
tall         ``elmvale_csi_tall``     2,405  ``+test=rank4``     ``report_only_full``  1 and 4  2,387
===========  =======================  =====  ==================  ====================  =======  ========

The workload's report 4 follows a rank-1 winner, whose pass takes 18 lane slots.
In ``report_only_full`` reports 1 (mode clear) and 4 (mode set) follow a rank-4 winner, whose pass takes 36, and that case is in B3's bench alone, which the tall level shares.
Both figures are within the bound and the 2,500-cycle limit, and 2,405 is one cycle short of the worst case in the Elmvale-CSI specification, section Throughput.

Reset
-----

The block has one clock and one reset.
``rst_n`` passes through a two-stage synchronizer, so a reset is seen at the second rising edge at which ``rst_n`` is low (edge ``a``).
From edge ``a + 1`` ``sinr_ready`` and ``res_valid`` are low and ``res_data`` is zero, and from edge ``a + 2`` every control register holds its reset value.
Words accepted up to edge ``a + 1`` and results not sent by then are lost, and the shadow tables return to their reset values, which the copy after reset loads into the active set.
``rst_n`` must stay low for at least four rising edges, with ``clk`` running.
After ``rst_n`` rises, ``sinr_ready`` rises within 30 cycles, once the reset tables are copied, and the first word offered is taken at the first edge at which ``sinr_ready`` is high.
Nothing outside the block is reset by it.

In ``scan_mode`` the synchronizer is bypassed: from the first rising edge at which ``rst_n`` is low, ``sinr_ready`` and ``res_valid`` are low, ``res_data`` is zero and every control register holds its reset value, and a word accepted at that edge is lost.
With ``scan_mode`` high and ``scan_en`` low the block otherwise works as in functional operation.

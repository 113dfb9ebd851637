B3: report-only mode, metal only
================================

B3 adds configuration code 6, the report-only mode, to the low-power level with wires and vias alone. Its stage
(``eco/eco4/eco.tcl``) runs on the low-power level's routed database (DEF ``ed85fffc...``, release 1.5) in that
level's layout folder, and takes every gate and flop from the spares that the level placed and never used. The level
``elmvale_csi_eco4`` was signed off on commit 6f55789 by ``make signoff-run LEVEL=elmvale_csi_eco4
SIGNOFF_EXTRA=--record``, and its row in ``runs/signoff.csv`` landed as c8426c4. The trial, the patch-net figures,
the hand-made mutants, the proofs and the own checks below ran on that layout afterwards. The low-power figures are
those of the low-power level's record run in the same build.

B3 is new in release 1.6. With the mode's value bit 0 set, a report sends its header and two subband words and no
result word, so the chip's report encoder no longer sees up to 64 result words a report on its 49 input wires. The
change rewires 13 spare gates and two spare flops on M1 to M7, adds, removes, moves or resizes no cell, leaves the
fill, the clock gates and the clock tree as they were, and changes the masks M2 to M7 and V1 to V6. The picture shows
the patch's nets over the low-power level's cells, coloured by layer as in B2's record, with the used spares red:

.. image:: ../doc/eco4_layout.png
   :alt: B3's patch nets over the low-power level's cells

The patch
---------

The RTL change (``eco/eco4/rtl.patch``) decodes a code-6 word into ``dirty_after``, keeps the mode in a shadow bit on
``clk`` outside the table gate, loads the active bit at the copy's last entry and masks the result strobe at the
subband pass's input. The netlist patch is written by hand in ``eco/eco4/gates.tcl`` as 13 spare gates and two spare
flops. It reads nets that the low-power netlist already has, each found by tracing the loads named in the plan:

- ``_11732_`` (``dirty_after``, the NAND2 ``_47720_``) is the one net that the dirty register's next state
  (``_58480_``), the copy start (``_47732_``) and the ready decode's open condition (``_58700_``) read. Its B input
  ``_09055_`` (no table write of codes 0 to 5) also feeds the table gate's enable through ``_45055_``, so the patch
  moves only ``_47720_/B`` to a new net that also holds the code-6 write. The gate's enable is left as it is.
- ``_10707_`` is a configuration word with code bits 62:61 at 01 (codes 4 to 7), beside the decode. The code bits
  59 and 60 come from registers 110 um to the west, and the decode reads their strongest copies on the way:
  ``net2513`` (``in_head[59]`` low, a BUFx8) and ``net410`` (``in_head[60]`` low, an INVx3).
- ``net374`` (``in_body[0]``, a BUFx3 copy) and ``net2442`` (the table reset, a BUFx5 copy) feed the shadow bit.
- ``_10555_`` and ``_10552_`` are the copy's last entry and its inverse, which load B2's index mode.
- ``rebuffer1193`` (a BUFx4) is the only load of the strobe register ``u_rate_search.res_strobe`` that reaches the
  subband pass. It drives the 35 loads of the output register and the FIFO pop. The register's other load is a scan
  input, which keeps the raw strobe.

============  ===========  =======  ==========================================================================
Gate          Spare        Cluster  Function
============  ===========  =======  ==========================================================================
NAND2x1       parser1_0    parser1  codes 4 to 7 with ``in_head[59]`` clear, low
NOR2x1        parser1_6    parser1  code-6 write
INVx1         parser1_12   parser1  code-6 write, low
INVx1         parser1_13   parser1  a table write of codes 0 to 5
NOR2x1        parser1_7    parser1  no table write of codes 0 to 6, into ``_47720_/B``
INVx1         parser1_14   parser1  shadow bit, from its QN
AOI22x1       parser1_23   parser1  shadow bit's next value, low
NOR2x1        parser1_8    parser1  shadow bit's D, cleared by the table reset
AOI22x1       parser1_24   parser1  active bit's D, loaded at the copy's last entry
BUFx2         parser1_27   parser1  active bit, low, to rate0 (the one net that crosses)
INVx1         rate0_12     rate0    active bit
NOR2x1        rate0_6      rate0    masked strobe
INVx1         rate0_13     rate0    masked strobe, low, into ``rebuffer1193/A``
============  ===========  =======  ==========================================================================

The plan counted the mask as one gate. The spare flops and the strobe register have only a QN output and the
strobe's loads read it low, so the mask takes a NOR2 and an inverter in rate0, and the active bit one more inverter
there. The two flops are ``spare_parser1_flop0`` (now ``u_ingress.shadow_report_only$_DFFE_PP_``) and
``spare_parser1_flop1`` (now ``u_ingress.cfg_report_only$_DFFE_PP_``), each on its own clock leaf as placed. The
stage routed 43 nets, left every instance with its master, place and orientation (its guard, ECO-0088), and the
router ended with no violation.

Spares by cluster
-----------------

========  ===========================================  ===========================================
Cluster   Free before B3                               Free after B3
========  ===========================================  ===========================================
parser0   6 NAND2, 6 NOR2, 8 INV, 3 AOI21, 4 AOI22,    the same
          1 BUFx2, 3 flops
parser1   6 NAND2, 6 NOR2, 8 INV, 3 AOI21, 4 AOI22,    5 NAND2, 3 NOR2, 5 INV, 3 AOI21, 2 AOI22,
          1 BUFx2, 3 flops                             1 flop
rate0     6 NAND2, 6 NOR2, 5 INV, 3 AOI21, 2 AOI22,    6 NAND2, 5 NOR2, 3 INV, 3 AOI21, 2 AOI22,
          1 BUFx2, 3 flops                             1 BUFx2, 3 flops
rate1     6 NAND2, 6 NOR2, 5 INV, 3 AOI21, 2 AOI22,    the same
          1 BUFx2, 3 flops
========  ===========================================  ===========================================

After B3, 89 spare gates (three BUFx2 among them) and 10 flops remain.

Trial on a copy of the low-power level
---------------------------------------

``make eco4-trial`` runs the same patch on a copy with placement parasitics and writes ``build/eco4/trial.txt``.
The clusters' places, as x plus y from each cluster's centre:

===================================  ========  ========  ========  ========
Registers (mean place)               parser0   parser1   rate0     rate1
===================================  ========  ========  ========  ========
``in_head``, 15, at 179.1, 77.8 um   36.4 um   32.1 um   67.5 um   59.2 um
shadow tables, 670, at 214.9, 57.4   33.9      24.0      52.3      44.0
``res_data``, 48, at 244.0, 64.0     69.6      46.6      36.2      48.4
===================================  ========  ========  ========  ========

The plan expected the ingress clusters about 110 um from the decode's inputs. On this layout cluster parser1 sits 9 um
from ``_47720_``, beside the dirty register and the copy control, and only code bits 59 and 60 come from far away
(their registers stand at 87 to 91 um, by the slices). The decode therefore reads the strong copies of those two bits
that already run east past the cluster, and the return into the dirty term is 9.2 um of x1 wire. The cluster's BUFx2
went to the one long net instead, the active bit's 55.7 um run from parser1 to rate0. Every net that gains a load:

==============================  =============  ======  ========  ==========  ==========
Net                             Driver         Loads   Load      Farthest    Worst slew
==============================  =============  ======  ========  ==========  ==========
``_05486_`` (strobe, low)       SDFHx1         2       6.98 fF   29.3 um     93.1 ps
``_09055_``                     OA211x2        2       4.19      13.7        34.4
``_10552_``                     OR2x4          16      25.61     40.1        90.9
``_10555_``                     INVx3          19      25.48     39.8        112.2
``_10707_``                     INVx1          3       4.84      13.0        58.8
``net374``                      BUFx3          22      22.50     23.4        95.5
``net410``                      INVx3          7       20.17     84.5        122.6
``net2442``                     BUFx5          49      45.05     28.5        107.2
``net2513``                     BUFx8          6       23.29     105.1       119.1
``eco4_active_link``            BUFx2          1       10.37     55.7        73.4
``eco4_strobe_n``               INVx1          1       6.12      31.9        78.8
==============================  =============  ======  ========  ==========  ==========

The other patch nets stay under 10 um and 64 ps. The trial gave +147.1 ps through ``_47720_/B`` (196.6 ps before)
and +189.8 ps through ``rebuffer1193/A`` (354.7 ps before) at SS, and left the east port's hold at FF as it was.

Scan
~~~~

The chains are west-to-east stripes: chains 0, 2 and 5 hold 1,025 flops and the others 1,026. The trial tries each
new flop ahead of the two nearest flops of every chain (32 links, slew at SS and hold at FF with placement
parasitics):

========  ======  =============================================  ========  ===============  ===============
Flop      Chain   Ahead of                                       Apart     In: slew, hold   Out: slew, hold
========  ======  =============================================  ========  ===============  ===============
shadow    0       ``g_slice[13]...base_wb``                      167.8 um  520.4, 139.9     459.6, 124.1
shadow    2       ``g_slice[12]...wb_sum[13]``                   97.3 um   265.8, 54.4      260.2, 74.5
shadow    5       ``u_ingress.cfg_beta[7]``                      1.6 um    47.0, 20.8       50.8, 20.2
active    0       ``g_slice[13]...base_wb``                      168.0 um  520.4, 139.8     457.0, 124.7
active    2       ``g_slice[12]...wb_sum[13]``                   97.5 um   266.3, 54.5      259.2, 75.3
active    4       ``g_slice[9]...wb_sum[18]``                    28.9 um   123.0, 13.1      102.3, 30.0
active    5       ``u_ingress.late_product_carry[7]``            1.1 um    39.7, 15.8       46.2, 20.0
========  ======  =============================================  ========  ===============  ===============

Chain 0 is out of reach (460 to 520 ps against the 320 ps limit), and chain 2 needs about 97 um of x1 wire at 260 to
280 ps. Only chain 5 of the short chains lies beside the cluster. The shadow bit took chain 5, ahead of
``cfg_beta[7]``. The active bit took chain 4 (1,026 flops), ahead of ``wb_sum[18]`` 28.9 um away, and chains 4 and 3
then each give their first flop to the end of the chain before them (``metal_move_boundary``), so that chain 2 ends
one flop longer. A first try moved a flop across the boundary of chains 5 and 4 as well, and its new link had 1.5 ps
of hold at FF in the trial, so the active bit went to chain 4 to leave that boundary alone. The moves' links:

================================================================  =======  ==========  ==========
Link (boundary)                                                   Apart    Slew (SS)   Hold (FF)
================================================================  =======  ==========  ==========
``table_sum[6]`` to ``g_slice[10]...table_carry[10]`` (4 to 3)    11.8 um  56.1 ps     18.3 ps
``scan_in`` buffer to ``g_slice[10]...table_carry[11]`` (4)       0.8      9.5         25.2
``g_slice[10]...table_carry[10]`` to ``scan_out[3]``'s buffer     25.9     80.3        -
``table_sum[6]`` to ``g_slice[5]...table_sum[8]`` (3 to 2)        9.3      47.9        16.8
``scan_in`` buffer to ``g_slice[5]...table_carry[10]`` (3)        4.4      14.1        19.0
``g_slice[5]...table_sum[8]`` to ``scan_out[2]``'s buffer         23.8     76.4        -
================================================================  =======  ==========  ==========

The chains end at 1,025 (chain 0) and 1,026 (the others). The stage's tracer follows inverters on this layout,
because timing repair put inverter pairs into some of its scan links (the ECO tracer had followed buffers only, and at
first counted chains 1, 2 and 5 as 80, 414 and 20 flops).

Sign-off
--------

::

   $ make signoff-run LEVEL=elmvale_csi_eco4 SIGNOFF_EXTRA=--record      (commit 6f55789)
   PASS  frozen       6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=61.511 ... setup_slack_ns=0.14453 hold_slack_ns=0.009519 ... eco_cells=0
   SIGNOFF PASS elmvale_csi_eco4: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================================  ============================  ============================
Figure (sign-off)                           Low-power level               B3
==========================================  ============================  ============================
Setup at SS, worst                          +144.5 ps                     +144.5 ps (same path)
Hold at FF, worst                           +9.5 ps                       +9.5 ps (same path)
Output hold at FF, worst                    +41.0 ps (``scan_out[3]``)    +41.7 ps (``scan_out[2]``)
Worst slew (SS)                             263.7 ps                      263.7 ps
Power on the workload (TT)                  61.511 mW                     61.511 mW
Static drop, VDD and VSS                    0.60%, 0.60%                  0.60%, 0.60%
Port skew, functional mode at SS            10.7 ps                       10.8 ps
Mean clock arrival, SS/TT/FF                194.2/142.9/114.3 ps          194.2/142.9/114.3 ps
Stock DRC markers (15 rules)                30,614                        30,619
Cells added, removed, moved, resized        -                             2, 2, 0, 0 (the renames)
Nets rerouted                               -                             45
Bench: latency, report cycles               13, 2,387                     13, 2,387
Coverage, lines and branches                100%, 100%                    100%, 100%
Mutants caught, all and control             30 of 30, 18 of 20            30 of 30, 18 of 20
==========================================  ============================  ============================

The workload holds no code-6 word, so its power is the low-power level's (61.5109 against 61.5111 mW). The frozen
check names the two renamed flops as two cells and four clock sinks changed, which ``except`` allows. The goal
``eco_cells`` counts cells added less cells removed, plus moved and resized, so that a rename counts as no cell; a
real change of cells fails ``base_layers`` first. The output-hold path at FF now ends at ``scan_out[2]`` through the
flop that moved to chain 2's end.

Slack, slew and hold of the patch (``make eco4-patch-nets``, sign-off parasitics; ``make eco4-patch-nets-before`` for
the low-power level):

==========================================================  ===============  ============================
Path (sign-off parasitics)                                  Low-power level  B3
==========================================================  ===============  ============================
Setup at SS through ``_47720_/B``, to ``copy_cqi[3]``       +266.2 ps        +223.0 ps
Setup at SS through ``rebuffer1193/A``, to ``res_data``     +367.2 ps        +206.8 ps (from the active bit)
Hold at FF through ``_47720_/B``                            +76.5 ps         +92.2 ps
Hold at FF through ``rebuffer1193/A``                       +68.0 ps         +99.7 ps
East ports' hold at FF (``res_data[27]``)                   +32.9 ps         +32.9 ps
Shadow bit's and active bit's D: hold at FF                 -                +43.6 ps, +28.5 ps
New scan links: least hold at FF                            -                +14.2 ps (``table_sum[8]``)
Patch and tapped nets: worst slew at SS                     -                104.3 ps (``net2442``)
==========================================================  ===============  ============================

Changed masks and level comparison
-----------------------------------

``make eco4-changed-masks`` compares the two GDS files layer by layer (flattened top cells, 50 um tiles):

::

   changed masks from build/lp/layout/final.gds to build/eco4/final.gds
   M2 drawing  20/0  metal  1.3732    V1 drawing  21/0  metal  0.0505
   M3 drawing  30/0  metal  2.7455    V2 drawing  25/0  metal  0.1228
   M4 drawing  40/0  metal  5.1731    V3 drawing  35/0  metal  0.0946
   M5 drawing  50/0  metal  4.1953    V4 drawing  45/0  metal  0.0824
   M6 drawing  60/0  metal  9.3228    V5 drawing  55/0  metal  0.0530
   M7 drawing  70/0  metal  2.5343    V6 drawing  65/0  metal  0.0266
   PASS changed masks: no base layer differs, 12 metal and via layers differ, 56 s

(areas in um2, the lines set in two columns here). ``make eco4-changed-masks-fails`` moves one NAND2 of the
low-power GDS and fails on the active layer. ``make compare-levels-eco4`` holds B3's footprint to the low-power
level's and compares the two routed DEFs cell by cell:

::

   PASS clock tree: 462 cells (405 buffers, 57 clock gates) equal in name, master, place, orientation and parent;
        sinks 8229 before, 8229 after, 2 added (2 from spare flops already sinks, 0 new on existing leaves)
   PASS cells: 112043 compared (45946 logic and macros, 66097 fill, decap and tap), 112043 after; 0 added,
        0 removed, 0 moved, 0 re-oriented, 0 resized, 2 renamed, 0 renamed with changes
   PASS wiring: nets 49210 before, 49225 after; 15 added, 0 removed, 28 of the others reconnected; wiring differs
        on 45 nets (added and removed ones included) and 0 of 2 special nets, on M1, M2, M3, M4, M5, M6, M7, V1 to V6
   PASS levels lp to eco4

The DEF lists M1 among the changed layers because the new routes leave their pins through M1 access shapes, while
the GDS comparison finds no M1 drawing that differs. ``make compare-levels-eco4-fails`` fails on copies of B3 with a
pin, a macro, a supply pin and a scan port moved, with a wider die, and on the metal-only comparison with a logic cell
moved one site, a renamed spare flop hung on another clock leaf, a renamed spare flop resized, a cell added and a wire
segment moved from M7 to M8.

Bench and cases
---------------

The bench's twelve runs are the most that sign-off takes, so B3's three cases join existing runs: ``report_only_a``
and ``report_only_b`` the ``index`` run, and ``report_only_full`` the ``rank4`` run. The old cases that sent code 6
with bit 0 set (four words in ``malformed``, one in ``restrict_b`` and one in ``index_b``) send it with bit 0 clear,
and change in no other bit. ``make eco4-result-counts`` (``scripts/result_counts.py``) counts each case's result
words:

==================  ======  ========================  ======
Case                B2      B2's stimulus, B3 model   B3
==================  ======  ========================  ======
malformed           193     175                       193
restrict_b          101     97                        101
index_b             218     206                       218
report_only_a       -       -                         30
report_only_b       -       -                         222
report_only_full    -       -                         192
==================  ======  ========================  ======

The other twelve cases have the same stimulus and count in both levels (320 results in ``workload``). ``make
eco4-result-counts-fails`` judges B2's unchanged stimulus under B3's model and fails on the three cases above.
``make eco4-bench-on-lp`` (``scripts/bench_on_rtl.py``) runs B3's bench on the low-power level's RTL through the
sign-off command: the ``index`` and ``rank4`` runs fail with 20 errors each, every one of them in a ``report_only``
case (results that should have been dropped, and a lone code-6 word that stopped the stream for 2 edges against 18),
and the other ten runs pass. ``make eco4-bench-on-lp-fails`` runs it on B3's own RTL, where nothing fails, and the
check rejects that.

The bench counts the ``res_data`` and ``res_valid`` bit changes of each report (``TOGGLES`` lines of the ``rank4``
run): on the three full-size reports of ``report_only_full``, 1,474, 1,756 and 1,326 ``res_data`` changes and 130
``res_valid`` changes each with the mode clear, against 94, 88 and 80 and 2 with it set. The workload's bench figures
stay 13 cycles of latency and 2,387 cycles a report. A rank-4-only report after a rank-4 winner in
``report_only_full`` takes 2,405 cycles in both modes, within the 2,500 that the limits allow; the workload's figure
is unchanged. ``make report-times`` finds no longer full report in any run at any level. Every level before B3
has its worst in the workload run, at 2,387 cycles (Interface, section Measured report times).

Hand-made mutants of the new logic
----------------------------------

``make eco4-hand-mutants`` applies each patch in ``eco/eco4/mutants`` to a copy of B3's sources and runs the
sign-off command's bench on it (``scripts/hand_mutants.py``). The sources as written pass first.

=========================  ====================================================  ================================
Mutant                     Change                                                Result
=========================  ====================================================  ================================
``open_ok_term``           code 6 left out of the ready decode's open condition  caught: ``index``, ``rank4``
``copy_start_term``        code 6 left out of the copy start                     caught: ``index``
``dirty_term``             code 6 left out of the dirty register's next state    caught: ``index``, ``rank4``
``mask_polarity``          the strobe masked with the mode clear                 caught: all 12 runs
``active_first_entry``     the active bit loaded at the copy's first entry       survives, proved equivalent
``active_on_copy_start``   the active bit loaded at the copy start               caught: ``index``
``active_every_cycle``     the active bit loaded in every cycle                  caught: ``index``, ``rank4``
``shadow_bit_one``         the shadow bit takes value bit 1                      caught: 4 runs
``shadow_no_reset``        the shadow bit left out of the table reset            caught: ``index``
``mask_valid_only``        the mask on the output valid alone                    caught: ``index``, ``rank4``
``mask_not_on_pop``        the FIFO pop on the raw strobe                        caught: ``index``
``assertion_raw_strobe``   the one-word-a-cycle assertion on the raw strobe      caught: ``index``
``code_seven``             code 7 decoded instead of code 6                      caught: 3 runs
=========================  ====================================================  ================================

``copy_start_term`` first survived the bench: with code 6 left out of the copy start alone, the copy starts one cycle
later and the stream stops for 19 cycles instead of 18, and nothing else changes. The bench now sends a lone code-6
word and, at the same point of a twin case, a lone subband-count word, and requires the two stops to last equally
long. That catches it.

``active_first_entry`` loads the active bit at the copy's first entry instead of its last. No configuration word is
accepted while a copy runs, so the shadow bit does not change between the two entries, and no result strobe reaches
the mask during a copy. ``make eco4-copy-lemma`` proves the second part on B3's RTL (no result strobe inside the copy
window: while a copy runs, and from a reset until the end of the next copy; invariant of 2,264 clauses on 57 of 7,502
registers, 96 s). ``make eco4-hand-mutant-proof`` then pairs the survivor with B3's RTL and lets the two active bits
differ only inside that window: 8,034 register bits paired, no difference in 16 cycles, and an induction that closes
after 18 cycles (200 s). B2's induction depth of 12 left it open, because the survivor loads its bit 14 entries before
the design does. The failing demonstrations: the lemma fails in cycle 13 on a copy that starts without waiting for
both banks (``make eco4-copy-lemma-fails``), and ``make eco4-hand-mutant-proof-fails`` finds ``open_ok_term`` at
``sinr_ready`` in cycle 3 and ``active_every_cycle`` apart outside the window in cycle 5. Like the other mutant
proofs, these start from zeros, hold ``scan_en`` free and read the SRAM gates' ICGx8DC with the ICGx1 model.

Own checks
----------

``make eco4-checks`` runs the low-power level's own checks on B3's routed DEF, scan report, routed netlist, RTL and
sign-off parasitics, and ``make eco4-checks-fails`` their failing demonstrations on B3's files. Both passed, with
``make eco4-base-fails`` (the stage's guard stops on a copy with one fill cell moved) and ``make eco4-power``:

======================================  ====================================  ====================================
Check                                   Low-power level                       B3
======================================  ====================================  ====================================
Scan shift                              8 chains of 1,025 to 1,026 flops      8 chains of 1,025 to 1,026 flops
Reset, RTL and netlist (four states)    known from edge 3                     known from edge 3, ready 20 cycles
                                                                              after release
Vt mix                                  141 SLVT of 45,936 (0.31%)            141 SLVT of 45,936 (0.31%)
Clock insertion, SS/TT/FF               214.2/157.0/126.4 ps                  214.3/157.1/126.5 ps
Port-register skew, SS/TT/FF            15.8/15.0/14.5 ps                     15.9/15.1/14.6 ps
Gate-enable trace                       10 of 10                              10 of 10 on B3's routed netlist
Gate enables: setup at SS, hold at FF   +435.1 ps, +90.1 ps                   +435.0 ps, +90.2 ps
SRAM pins: hold at FF, clock slew       12.5 ps, 33.9 ps at SS                12.6 ps, 33.9 ps at SS
Floorplan check                         passes                                passes, pins held to the low-power
                                                                              routed DEF
Power on the workload                   61.511 mW, 520.315 nJ                 61.511 mW, 520.317 nJ
======================================  ====================================  ====================================

The scan-shift demonstration exchanges chains 0 and 1 in B3's scan report, the reset demonstration removes the
``res_valid`` reset term from B3's own ``subband_pass`` (whose valid now reads ``result_strobe``), and the gate-enable
and SRAM-pin demonstrations run on damaged copies of B3's netlist and parasitics. The spare report and the clock
arrival beside another level are left out of B3's checks: B3 uses spares by design, and the level comparison holds
its clock tree to the low-power level's cell by cell.

Hand-off
--------

``make handoff-b3 handoff-check-b3`` wrote B3's views from its record run into ``build/handoff/b3/``, with its
changed-mask list, and timed them against that run (6 minutes):

::

   PASS changed masks: no base layer differs, 12 metal and via layers differ, 62 s
   PASS hand-off b3: 2454 port paths within 1.08 ps of the sign-off run (tolerance 2 ps)
   PASS hand-off b3 model: no port's worst slack on the model is more than 0.96 ps above the layout netlist's
        (tolerance 7 ps)

``handoff-check-fails-b3`` (west inputs given 10 ps less setup budget in a copy of B3's functional constraints) failed
as it should in a scratch build; ``make handoff-check-fails`` keeps its three levels. The integration notes, section
B3 stepping, give the chip what the report encoder sees in each mode, how the mode switches and the toggles saved.

What failed on the way
----------------------

- The first trial counted chains 1, 2 and 5 as 80, 414 and 20 flops, because the ECO tracer stopped at the inverter
  pairs that timing repair put into scan links. It follows inverters on this layout now.
- The first choice of boundary moves (chains 5, 4 and 3, with both new flops in chain 5) gave a link with 1.5 ps of
  hold at FF in the trial. The active bit went to chain 4 instead.
- The bench at first missed ``copy_start_term`` (above).

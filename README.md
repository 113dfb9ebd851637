# Elmvale-CSI

Elmvale-CSI is the rank, precoder and CQI selection engine of a 5G handset modem, one per downlink carrier group.
It takes channel-state reports of up to 64 rank-and-precoder hypotheses over up to 18 subbands on a 64-bit
valid/ready stream at its west edge, maps every layer SINR to `exp(-SINR/beta)` for all 15 CQI candidates, keeps the
highest CQI of each hypothesis that meets its threshold, picks the hypothesis with the best rate, and reads the
winner's SINRs back from SRAM to give one CQI per subband. Results leave on a 48-bit valid-only stream at the east
edge. The block is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as one flat design of about 50,000
instances with ten 256x64 SRAM macros, at `LANE_GROUPS` = 3 (45 exponential lanes). A speed grade of B1 runs at
1.33 GHz (750 ps at SS) in the same outline and pins, the B2 stepping adds an index mode to B1 with a metal-only
change, a compact derivative carries B2's function in a 250.0 x 100.0 um die, a low-power derivative is the
compact level with each SRAM's clock gated by its own enable, and the B3 stepping adds a report-only mode to the
low-power derivative with a metal-only change.

![Routed A0 layout](doc/layout.png)

![Routed speed grade layout](doc/fast_layout.png)

![Routed compact layout, 250.0 x 100.0 um](doc/compact_layout.png)

![Routed low-power layout, the compact die with gated SRAM clocks](doc/lp_layout.png)

![B2's patch nets over B1's cells: wires coloured by layer (M2 blue, M3 green, M4 yellow, M5 orange, M6 magenta, M7 cyan), used spares red](doc/eco3_layout.png)

![B3's patch nets over the low-power level's cells: wires coloured by layer as above, used spares red](doc/eco4_layout.png)

## Status

Release 1.6 is the current release. It is one `make signoff SIGNOFF_EXTRA=--release` of all eight levels on a clean
checkout of commit 5ea844c (125 minutes on 8 threads, exit 0, `runs/release-1.6.rst`):

- A0 (`elmvale_csi`): `SIGNOFF PASS elmvale_csi: 29 passed`
- A0 with ECO 1 (`elmvale_csi_eco1`): `SIGNOFF PASS elmvale_csi_eco1: 30 passed`
- B1 (`elmvale_csi_eco2`): `SIGNOFF PASS elmvale_csi_eco2: 30 passed`
- B2 (`elmvale_csi_eco3`): `SIGNOFF PASS elmvale_csi_eco3: 30 passed`
- the speed grade (`elmvale_csi_fast`): `SIGNOFF PASS elmvale_csi_fast: 29 passed`
- the compact derivative (`elmvale_csi_compact`): `SIGNOFF PASS elmvale_csi_compact: 29 passed`
- the low-power derivative (`elmvale_csi_lp`): `SIGNOFF PASS elmvale_csi_lp: 29 passed`, 61.51 mW on the workload
  against its 70.0 mW goal
- B3 (`elmvale_csi_eco4`): `SIGNOFF PASS elmvale_csi_eco4: 30 passed`, 61.51 mW on the workload against the same goal

The DEF and GDS sums of the seven levels of release 1.5 are unchanged, and B3's equal its record run's. Every own
check passed with its failing demonstration, and B3's changed-mask list shows M2 to M7 and V1 to V6 and no base
layer. Nothing stands open in `signoff/pending`. Releases 1.0 to 1.5, each with its commit, verdicts, checksums and
own checks, are recorded in `runs/release-1.0.rst` to `runs/release-1.5.rst`.

B1 is A0 with two functional ECOs: a rate tie goes to the lower rank, then to the lower precoder (ECO 1), and
configuration code 4 loads a rank-restriction bitmap (ECO 2). Both are scripts on the routed database (`eco/`), which
add 36 and 26 cells, move none, and leave the clock tree, outline and pins as they were (`runs/eco1.rst`,
`runs/eco2.rst`). B2 adds configuration code 5, the index mode, whose value bit 0 lets a hypothesis whose only error
is `e_index` compete for the running best. It is a metal-only change on B1's routed database: 13 of B1's spare gates
and two of its spare flops, rewired on M1 to M7, with no cell added, removed, moved or resized and the fill unchanged
(`runs/eco3.rst`). The speed grade is B1's RTL synthesized, placed and routed afresh for 750 ps in B1's outline, pins,
macro row and supply pins (`runs/fast.rst`).

The compact derivative, new in release 1.4, is B2's RTL, unchanged, synthesized, placed and routed afresh at 943 ps
in a die of exactly 250.0 x 100.0 um, 80% of the released outline, with fixed floorplan settings, 10 um pin channels
and a larger spare mix (`runs/compact.rst`). Its first global route on B1's arrangement had no overflow, and no
5 um bin of the band passed 71% on any layer, so no RTL patch and no other congestion lever was needed. Each input's
buffer is moved to its pin after placement, because the block's timing models had read two west inputs' hold up to
9.44 ps too well where the placer left their buffers 83 to 89 um inside. Its record run, `signoff run
signoff/elmvale_csi_compact.toml ... --record` on commit e692d7a, gave `SIGNOFF PASS elmvale_csi_compact: 28
passed`, its hand-off views pass their check (`make handoff-check-compact` on commit 83747e8, models within 1.68 ps
of the layout netlist), and its own checks (`make compact-checks`, with `make compact-checks-fails`) passed on the
same layout but for the clock-arrival comparison with B1, which needs B1's sign-off run; release 1.4 ran it and it
passed (the compact tree arrives 10.9, 8.5 and 7.1 ps earlier than B1's at SS, TT and FF).

The low-power derivative (`elmvale_csi_lp`), new in release 1.5, is B2's RTL
with one patch that puts an `ICGx8DC` clock gate in front of each SRAM's clock pin, enabled by the register that
drives the macro's `ce_in`, laid out afresh with the compact level's fixed floorplan (`runs/lp.rst`). The power
reading of the compact record run found 28.5 mW of its 88.37 mW in the macros' clock pins, charged at every edge,
while the macros are enabled in 0.65 of the workload's cycles. Each gate takes the place and feed of the compact
level's macro clock buffer, so the macros stay ahead of their registers. Its record run, `signoff run
signoff/elmvale_csi_lp.toml ... --record` on commit d21aac3, gave `SIGNOFF PASS elmvale_csi_lp: 28 passed` with
61.51 mW on the workload against the 70.0 mW goal. Its own checks (`make lp-checks`, `make lp-gate-enables`, `make
compare-levels-lp`, `make lp-macro-hold`, each with its failing demonstration) and its hand-off views (`make handoff-lp
handoff-check-lp`) passed on the same layout. Its netlist and SINR buffer are proved equal to B2's RTL with the gates
read as enables (`make lp-equiv-b2`, which fails on a buffer with two gates' enables exchanged), and the mutants on its
RTL leave only the compact level's two survivors.

B3 (`elmvale_csi_eco4`), new in release 1.6, adds configuration code 6 to the low-power level: with its value bit 0
set, a report sends its header and two subband words and no result word, so the chip's report encoder no longer
sees up to 64 result words a report on its 49 input wires. It is a metal-only change on the low-power level's routed
database (`runs/eco4.rst`): 13 of its spare gates and two of its spare flops, rewired on M1 to M7, with no cell
added, removed, moved or resized, the fill, clock gates and clock tree unchanged, and the changed masks M2 to M7 and
V1 to V6. A trial of the stage on a copy (`make eco4-trial`) measured every tapped net, the slack through both changed
pins and every candidate scan link before the patch was fixed; the new flops join chains 5 and 4, and chains 4 and 3
each hand one flop to the chain before them by metal, so the chains still hold 1,025 to 1,026 flops. Its record run,
`make signoff-run LEVEL=elmvale_csi_eco4 SIGNOFF_EXTRA=--record` on commit 6f55789, gave `SIGNOFF PASS
elmvale_csi_eco4: 29 passed` with the low-power level's timing, drop and power. The bench gained three cases inside
the existing runs, and the old cases that sent code 6 as a reserved code send it with bit 0 clear, so each keeps B2's
result count. Of 13 mutants written by hand into the new logic the bench catches 12, and the thirteenth (the active
bit loaded at the copy's first entry) is proved to change no output (`make eco4-hand-mutants`, which runs `make
eco4-hand-mutant-proof` first). Its own checks (`make eco4-checks`, with `make eco4-checks-fails`), the level comparison
(`make compare-levels-eco4`), the changed-mask list (`make eco4-changed-masks`) and its hand-off views (`make handoff-b3
handoff-check-b3`) passed on the same layout.

| Target | Limit | A0 | B1 | B2 | Grade (750 ps) | Compact (250 x 100 um) | Low power (lp) | B3 (lp, metal only) | Source |
|---|---|---|---|---|---|---|---|---|---|
| Setup, 5% OCV, 28 ps uncertainty, `func` and `shift` | >= 0 | +134 ps (SS), +266 ps (TT), +321 ps (FF) | +134 ps (SS), +265 ps (TT), +321 ps (FF) | +134 ps (SS), +265 ps (TT), +321 ps (FF) | +34.6 ps (SS), +120 ps (TT), +164 ps (FF) | +135.5 ps (SS), +258 ps (TT), +315 ps (FF) | +144.5 ps (SS), +286 ps (TT), +335 ps (FF) | +144.5 ps (SS), +286 ps (TT), +335 ps (FF) | sign-off `slack` |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +8.4 ps (FF), +15 ps (TT), +26 ps (SS) | +8.4 ps (FF), +15 ps (TT), +26 ps (SS) | +8.4 ps (FF), +15 ps (TT), +26 ps (SS) | +9.4 ps (FF), +15.7 ps (TT), +27.2 ps (SS) | +6.7 ps (FF), +12.5 ps (TT), +23.1 ps (SS) | +9.5 ps (FF), +16.2 ps (TT), +26.4 ps (SS) | +9.5 ps (FF), +16.2 ps (TT), +26.5 ps (SS) | sign-off `slack` |
| Port budgets (west 380 ps, east 470 ps, from the mean clock arrival) | met | met | met | met | met, same picoseconds | met | met | met | sign-off `sdc`, `slack` |
| Port-register skew at every corner | 5% or 30 ps | met | met | met | met | met (9.2 ps at SS) | met (10.7 ps at SS) | met (10.8 ps at SS) | sign-off `clocks` |
| Result latency | 14 cycles | 13 | 13 | 13 | 13 | 13 | 13 | 13 | bench `result_latency_cycles` |
| Full report time | 2,500 cycles | 2,387 | 2,387 | 2,387 | 2,387 | 2,387 | 2,387 | 2,387 | bench `report_cycles` |
| Clock insertion delay at SS | 350 ps | 217 ps | 217 ps | 217 ps | 209.3 ps | 205.0 ps | 214.2 ps | 214.3 ps | `make clock-tree`, `make fast-checks`, `make compact-checks`, `make lp-checks`, `make eco4-checks` |
| Skew between west and east port registers at SS | 30 ps | 7.6 ps | 7.6 ps | 7.6 ps | 16.3 ps (10.9 at TT, 10.0 at FF) | 13.7 ps (10.1 at TT, 9.0 at FF) | 15.8 ps (15.0 at TT, 14.5 at FF) | 15.9 ps (15.1 at TT, 14.6 at FF) | `make clock-tree`, `make fast-checks`, `make compact-checks`, `make lp-checks`, `make eco4-checks` |
| SLVT share of cells | 28% | 0.48% (218 of 45,824) | 0.48% (219 of 45,886) | 0.48% (219 of 45,886) | 6.92% (3,258 of 47,099) | 0.24% (108 of 45,882) | 0.31% (141 of 45,936) | 0.31% (141 of 45,936) | `make vt-mix`, `make fast-checks`, `make compact-checks`, `make lp-checks`, `make eco4-checks` |
| Static IR drop per rail, 3.5 mW per macro | 2% | 1.04% (7.3 mV) | 1.04% (7.3 mV) | 1.04% (7.3 mV) | 1.30% (9.1 mV), 4.4 mW per macro | 1.00% (7.0 mV), 0.99% on VDD | 0.60% (4.2 mV) on each rail; the chip keeps the compact level's remainder | 0.60% (4.2 mV) on each rail, as the low-power level | sign-off `ir` |
| Starting utilization at the floorplan | 46% | 46.00% (floorplan script), 46.02% (`make layout-check`) | same floorplan | B1's floorplan | 46.17%, B1's floorplan | 57.96%, fixed outline, no target | 57.99%, the compact floorplan | the low-power floorplan | `make layout-check`, `make fast-checks`, `make compact-checks` |
| Outline (die area 31,254 to 31,256 um2, compact level given) | 2.5 to 1 | 279.612 x 111.780 um (31,255 um2) | unchanged | unchanged | equal to B1 | 250.000 x 100.000 um (25,000 um2, goal 24,999 to 25,001) | equal to compact | equal to the low-power level | sign-off `goals`, `make compare-levels`, `make compare-levels-fast`, `make compare-levels-lp`, `make compare-levels-eco4` |
| Pins, macro orientation, signal layers M1 to M7, eight scan chains | as specified | met | met, chains of 1,025 to 1,026 flops | met, chains of 1,025 to 1,026 flops | equal to B1, chains of 1,025 to 1,026 flops | B1's names, sides and order respaced in the band, 10 um channels, chains of 1,025 to 1,026 flops | equal to compact, chains of 1,025 to 1,026 flops | equal to the low-power level, chains of 1,025 to 1,026 flops | `make layout-check`, `make eco2-checks`, `make eco3-checks`, `make fast-checks`, `make compact-checks`, `make eco4-checks` |
| Scan shift through every chain | passes | passes | passes | passes | passes | passes | passes | passes | `make scan-shift`, `make eco2-checks`, `make eco3-checks`, `make fast-checks`, `make compact-checks`, `make eco4-checks` |
| Control outputs known after reset (four states) | passes | passes | passes | passes | passes | passes | passes | passes | `make reset-known`, `make eco2-checks`, `make eco3-checks`, `make fast-checks`, `make compact-checks`, `make eco4-checks` |
| DRC and LVS (ASAP7: no error class beyond a stock block's) | clean | clean | clean | clean | clean, no new marker class | clean, no new marker class | clean, no new marker class | clean, no new marker class | sign-off `drc`, `lvs` |
| Cells added and moved by each ECO | 200 | - | ECO 1: 36 added, ECO 2: 26 added, none moved | none added, moved or resized; 13 spare gates and 2 spare flops used | - | - | - | none added, moved or resized; 13 spare gates and 2 spare flops used | sign-off `frozen`, `make compare-levels` |
| Clock tree, outline and pins against A0 | unchanged | - | unchanged (528 tree cells) | unchanged against B1, base layers and fill too; changed masks M2 to M7 and V1 to V6 | own tree; outline, pins, macros and supply pins equal to B1 | own tree and outline; pin names, sides and order equal to B1 | own tree; outline, pins, macros and supply pins equal to compact | unchanged against the low-power level, base layers, fill and clock gates too; changed masks M2 to M7 and V1 to V6 | sign-off `frozen`, `make compare-levels`, `make changed-masks`, `make compare-levels-fast`, `make compare-levels-eco4`, `make eco4-changed-masks` |
| Size | about 50,000 instances | 45,824 cells, 4,036 taps and end caps (1,320 taps, 2,716 end caps), 10 macros | 45,886 cells, 4,036 taps and end caps, 10 macros | as B1 | 47,099 cells, taps and end caps as B1, 10 macros | 45,882 cells, 3,510 taps and end caps (882 taps, 2,628 end caps), 10 macros | 45,936 cells, 3,510 taps and end caps as compact, 10 macros and 10 SRAM clock gates | as the low-power level | layout |
| Power on the workload | none; 70.0 mW for lp | 88.3 mW, 64.8 mW of it in the macros (estimate) | 88.3 mW (estimate) | 88.3 mW (estimate) | 111.0 mW, 81.2 mW of it in the macros (estimate) | 88.37 mW, 64.8 mW of it in the macros (estimate) | 61.51 mW, 38.2 mW of it in the macros (estimate); at most 65.4 mW under full traffic (estimate) | 61.51 mW (estimate), as the low-power level; the workload holds no code-6 word | sign-off `power` |

The figures come from the record runs: A0's from `make signoff SIGNOFF_EXTRA=--record` on commit 3e461c7, B1's
from the B1 level's whole run with `--record` on commit 906003e (`runs/eco2.rst`), B2's from its whole run with
`--record` on commit 1d40c24 and `make eco3-checks compare-levels changed-masks` on the same layout (`runs/eco3.rst`),
the grade's from its whole run
with `--record` on commit 6962a78 and `make fast-checks` on the same layout (`runs/fast.rst`), and the compact
level's from its whole run with `--record` on commit e692d7a and `make -k compact-checks` on the same layout, in
which all but the clock-arrival comparison with B1 ran and passed (`runs/compact.rst`). The grade's setup and
hold figures are at 750 ps, and its clock figures come from its own tree. The low-power level's come from its whole run
with `--record` on commit d21aac3 and `make lp-checks lp-gate-enables compare-levels-lp lp-macro-hold` on the same
layout (`runs/lp.rst`). B3's come from its whole run with `--record` on commit 6f55789 and `make eco4-checks
compare-levels-eco4 eco4-changed-masks` on the same layout (`runs/eco4.rst`). They are in `runs/signoff.csv`.
Release 1.6's run (commit 5ea844c) rebuilt the same layouts at all eight levels (equal DEF and GDS checksums) and its
record check held every figure to within 2% of these. Figures that touch the SRAM rest on its typical-only view and are estimates.

Two control mutants survive the bench at every level (a compare register's control held at 1 in `log_accumulator`,
survivors 96 and 102 at A0). Both are proved to change no output or macro pin of the block, on the A0 RTL and on the
patched RTL of ECO 1, B1 and B2 (`make mutant-proof`, `make eco1-mutant-proof`, `make eco2-mutant-proof`, `make
eco3-mutant-proof`; the grade's RTL
is B1's, file for file, and the same two survive its bench as 97 and 103), and the same
proof finds the difference of a control mutant that the bench catches (`make mutant-proof-fails`). The runs, with the
scripts of commit 4bacd6f, are in `doc/design_review.rst`, section Surviving mutants. They are not part of `make
signoff` or `make ci`, because each proof takes 10 to 20 minutes on one core.

### Open

- B3 took ten gates, the BUFx2 and two flops of cluster parser1 and three gates of rate0. A later metal-only change on
  B3 has 89 spare gates (three BUFx2 among them) and 10 flops, with one flop, two AOI22 and no BUFx2 left in parser1.
- B3's power was signed off on the workload alone, which holds no code-6 word. With the mode set, the saving is given
  as the bench's toggle counts at the east port (about 94% fewer `res_data` changes on a full-size report), not as a
  power figure.
- B3's goal `eco_cells` counts cells added less cells removed, so that its two renamed spare flops count as no cell.
  The frozen check's own figures are 2 added, 2 removed, 0 moved and 0 resized, and `base_layers` finds no change.
- B3's hand-made survivor is proved equivalent from a start of zeros with `scan_en` free, and the SRAM gates'
  `ICGx8DC` is read with the `ICGx1` model. `make eco4-hand-mutants` and the proofs are not part of `make signoff` or
  `make ci`.
- The plan expected B3's ingress clusters about 110 um from the decode. On this layout cluster parser1 sits 9 um from
  the dirty term, so the cluster's BUFx2 carries the active bit to rate0 instead of the return into the ready decode.

- The power reading predicts 0.30 mW from a clock gate on the slices' subband sums (`sb_sum`), and 0.61 mW with
  `sb_carry` on the same gate. No register gate was added, since the SRAM gates alone meet the 70.0 mW goal with
  8.5 mW to spare.
- The low-power figure under back-to-back full-size reports (at most 65.4 mW) is an estimate from enable counts on the
  RTL, not a sign-off power run. The power tables of every level leave out the 1.75 mW that the memory's view charges
  to `addr_in` and `wd_in`.
- Sign-off's static drop is an average over the workload. A 256-word write burst clocks one SRAM at its full 6.5 mW for
  about 240 ns, so the low-power level keeps the compact level's remainder of the drop budget (1.01% and 1.00%), not
  the 1.40% that its own 0.60% would leave.

- The compact level keeps B1's placement of the ingress: its west input registers sit deep in the band
  (`in_body[2]` at 90 um from the west edge, 119 um in B1), and its ingress tables at the east end beside the rate
  search.
- The compact level's clock tree arrives 10.9, 8.5 and 7.1 ps earlier than B1's at SS, TT and FF (191.3, 141.2 and
  113.4 ps in release 1.4), so a chip balanced to B1 must take the compact figures from the integration notes.
- The compact level's least hold is +6.7 ps at FF with the 8 ps uncertainty, on a scan link
  (`u_rate_search.rate_err[0]` into the scan input of a result-FIFO register), the least of the six levels of release 1.4 (the low-power level has +9.5 ps); the flow
  was given no extra margin for it.
- B2 used the last AOI22 and the last flops beside the parser (`runs/eco3.rst`): a later metal-only change there has
  NAND2, NOR2, AOI21 and one inverter left, and two flops only beside the rate search.
- B2's code-5 decode sits in front of ECO 2's dirty gate, and that path's slack at SS fell from 305.8 to 186.8 ps.
- The sign-off mutant draw put no mutant into B2's new logic. Of twelve mutants written by hand into scratch copies
  of B2's sources, the bench's `index` run caught eleven. The twelfth loads the active bit at every entry of the
  copy instead of the last and survives all 12 runs. `make eco3-hand-mutant-proof` proves that it changes no output,
  after `make eco3-copy-lemma` proves on B2's RTL as written that no hypothesis reaches the running-best compare
  while a copy runs or from a reset to the end of the next copy (`runs/eco3.rst`, section Hand-made mutants of the
  new logic). The lemma closed only by IC3 on a reduced model of 57 registers, whose invariant ABC alone checked,
  and plain induction did not close it. These proofs are not part of `make signoff` or `make ci`.
- The bench has 12 runs, the most the sign-off command takes, so a later case must join an existing run.
- No scan link of B2 or B3 needed a pair of spare inverting gates, so the chain tracers still follow buffers and
  inverters only (the ECO stage's tracer follows inverters on the low-power layout, whose timing repair put inverter
  pairs into some scan links).
- The SRAM has only a typical timing view, so every path and power figure that touches it is an estimate.
- The IR-drop figure feeds each rail over all of its M9 pin shapes; the bump plan of the chip is not known here.
- The mutant proofs start with every register at zero, which the reset synchronizer reads as reset, and then take
  any input sequence. States that no reset reaches are not covered.
- The grade's clock tree arrives 7 to 10 ps earlier than B1's at every corner (192.2, 141.7 and 113.4 ps), so a chip
  balanced to B1 must take the grade's own figures from the integration notes.
- The grade's placement does not follow the pin sides: the ingress sits in the middle of the band, where its
  connections to the slices, the SRAMs and the rate search pull it. Three placements that held it west were worse at
  placement and were not routed (`runs/fast.rst`).
- The grade's hold at the fast corner rests on flow constraints that ask 10 ps more of the west input registers and
  the SRAM clock pins than of the rest (`constraints/fast/flow.sdc`); the sign-off constraints are the released ones
  at 750 ps.

### RTL freeze

The RTL is frozen at `LANE_GROUPS` = 3. The outline that 46% starting utilization gives on the frozen netlist is a die
of 279.612 x 111.780 um (31,255 um2) with a core of 275.292 x 107.460 um. From now on an RTL change needs a reason from
a report, a review or a failing test.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the reference model's self-test, the sign-off command's
bench, mutant and coverage checks, synthesis, placement with the grid, macro and constraint checks, the floorplan,
scan, reset and Vt checks, the equivalence of the placed netlist with the RTL, and the early sign-off run on the
placed design. For the three ECO levels (ECO 1, B1 and B2) it builds each level's patched sources, runs the bench,
mutants and coverage on the changed RTL, and the early run on the resynthesized netlist. It synthesizes the speed
grade at 750 ps for the early run on its netlist, and it places the compact and low-power derivatives, checks their
floorplans and runs the early run on their placed DEFs. For the low-power level it also runs the gate-enable trace on
the placed netlist, the bench, mutants and coverage on its patched RTL, and the proof of its netlist and SINR buffer
against B2's RTL with the gates as enables (`make lp-equiv-b2`). For B3 it builds the patched sources and runs the
bench, mutants and coverage on its RTL (`make eco4-mutants`); the B3 stage needs the low-power level's routed
database, which the landing checks do not build. Steps that share build products run in order, and the others run side by side
within the cores that `nproc` reports and the free memory. Thread counts are fixed, so the placed DEFs do not depend
on the machine. Each step writes its output to `build/ci/STEP.log`, and a failed step prints the end of its log. The
run fails when any step fails or cannot run. It takes 20 to 26 minutes on 7 or 8 cores: a clean clone of commit
b880c93 passed 26 of 26 steps in 25.6 minutes (`.ci/run` under `env -i` with an empty HOME, pinned to 7 cores beside a
release run on the other 8, at most 19.7 GB in use), and a clean clone of commit 28eeefe passed the 25 steps of its
time in 20.9 minutes on 8 cores of an otherwise idle machine (at most 7.3 GB). `.ci/run` installs pytest with pip, or
from the distribution's packages where the system Python refuses pip installs.

`make signoff` first checks its environment (`make signoff-environment`: the kit's layer map under `$PDK_ROOT`, the
flow and its platform at `$FLOW_HOME`, the tools and the sign-off command's lock check, each missing item named in a
line within seconds). It then rebuilds A0, the speed grade, the compact and the low-power level from the checkout to the GDS, runs the ECO stages on the routed
databases (B2's on B1's, B3's on the low-power level's), and then runs the whole sign-off and the project's own checks at each level in turn, the
comparisons of the levels, the changed-mask lists of B2 against B1 and of B3 against the low-power level, and the DEF
and GDS checksums of every level. `make eco4-trial` runs B3's patch on a copy of the low-power level and lists every
tapped net, the slack through both changed pins and every candidate scan link and stripe boundary move, and `make
eco4-patch-nets` gives the same figures on B3's sign-off parasitics. `make lp-gate-enable-timing` times the SRAM
gates' enables of the low-power level (and `make eco4-gate-enable-timing` B3's). A GDS is
the flow's with its dates cleared, so one database always gives the same file (`make gds-twice`). `make
eco3-trial` runs B2's patch on a copy of B1 and measures the crossing net and every candidate scan link. The speed grade's own checks (`make fast-checks`) time its clock tree at the slow, typical and fast
corners with its 750 ps constraints, and hold its layout to B1's outline, pins, macros, supply pins and scan ports,
which `make compare-levels-fast` compares once more between the two routed DEFs. The compact level's own checks
(`make compact-checks`) hold its layout to its fixed outline, macro places and channels and to B1's pin names, sides
and order, count its spares by cluster, and give its mean clock arrival at each corner beside B1's. The low-power level's
checks (`make lp-checks`) are the compact level's with its mean clock arrival beside the compact level's, and `make
lp-gate-enables`, `make compare-levels-lp` and `make lp-macro-hold` trace each SRAM gate's enable to its macro's
enable register, hold its footprint to the compact level's, and time the SRAM pins' hold and clock slew beside the
compact level's. `make lp-power` reads the compact record run's power by class, unit and register and counts the
SRAM enables. `make
compact-congestion` maps the global router's guides against the track supply per layer. `make
handoff` writes the hand-off views of A0, B1, B2, the speed grade, the compact and low-power derivatives and B3 (GDS,
abstract LEF, Liberty models by mode and corner, netlist, SPEF, SDC, pin order, scan chains and timing reports, and
the changed-mask lists of B2 and B3) into `build/handoff/a0/`, `build/handoff/b1/`, `build/handoff/b2/`,
`build/handoff/fast/`, `build/handoff/compact/`, `build/handoff/lp/` and `build/handoff/b3/`, as
`doc/integration.rst` describes. `make handoff-check-LEVEL` times each level's views
against the sign-off run that they came from. `make handoff-check-fails` gives the west inputs 10 ps less setup
budget in a copy of the functional constraints of A0, of the compact level and of the low-power level, one target
each (`handoff-check-fails-a0`, `handoff-check-fails-compact`, `handoff-check-fails-lp`), and the check must fail on
all three. `make help` lists the
other targets.

The project needs:

- the installed `signoff` command, which is the project's sign-off,
- the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD-flow-scripts
  at `$FLOW_HOME` and its ASAP7 platform, and the ASAP7 kit at `$PDK_ROOT` (its layer map, for B2's changed-mask
  list),
- Verilator, OpenROAD (for pictures), Python 3 with pytest, Yosys with its ABC (for the mutant proofs).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `exp_table_pkg.sv` is generated by `model/exp_table.py` |
| `model/` | bit-exact reference model and the table generator |
| `tb/`, `tests/` | the self-checking testbench, the vector generator and its cases, scan and reset benches, the cell models of the mutant proof |
| `eco/` | the ECOs of the B1 stepping and the metal-only changes of B2 and B3: source patches, patch logic, hand-made mutants, ECO stage scripts and their build rules |
| `fast/`, `compact/`, `lp/` | build rules of the speed grade and the compact and low-power derivatives, their own checks, and the low-power level's RTL patch and power reading |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | floorplan generator, pin order, grid, scan, clock-tree, route and finish scripts and settings |
| `scripts/` | the project's own checks and build helpers |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configurations of the levels and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |

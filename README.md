# Elmvale-CSI

Elmvale-CSI is the rank, precoder and CQI selection engine of a 5G handset modem, one per downlink carrier group. It
takes channel-state reports of up to 64 rank-and-precoder hypotheses over up to 18 subbands on a 64-bit valid/ready
stream at its west edge, maps every layer SINR to `exp(-SINR/beta)` for all 15 CQI candidates, keeps the highest CQI
of each hypothesis that meets its threshold, picks the hypothesis with the best rate, and reads the winner's SINRs
back from SRAM to give one CQI per subband. Results leave on a 48-bit valid-only stream at the east edge. The block
is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as one flat design of about 50,000 instances with ten
256x64 SRAM macros, at `LANE_GROUPS` = 3 (45 exponential lanes).

![Routed A0 layout](doc/layout.png)

## Levels

Each level has a sign-off configuration `signoff/LEVEL.toml` and a run record (linked) with its history and figures.
Setup is the worst slack at SS and hold the worst at FF. ECO 1 and ECO 2 are scripts on the routed database before
them, and B2 and B3 metal-only changes on those of B1 and the low-power level.

| Level | Configuration | What it is | Release 1.7 | Setup, hold | Power | Record run |
|---|---|---|---|---|---|---|
| [A0](runs/a0-signoff.rst) | `elmvale_csi` | the base revision | PASS, 29 passed | +134, +8.4 ps | 88.3 mW | 3e461c7 |
| [ECO 1](runs/eco1.rst) | `elmvale_csi_eco1` | A0 with rate ties going to the lower rank, then the lower precoder | PASS, 30 passed | +134.3, +8.37 ps | 88.3 mW | 3e461c7 |
| [B1](runs/eco2.rst) | `elmvale_csi_eco2` | ECO 1 with configuration code 4, the rank-restriction bitmap (ECO 2) | PASS, 30 passed | +134, +8.4 ps | 88.3 mW | 906003e |
| [B2](runs/eco3.rst) | `elmvale_csi_eco3` | B1 with configuration code 5, the index mode | PASS, 30 passed | +134, +8.4 ps | 88.3 mW | 1d40c24 |
| [Speed grade](runs/fast.rst) | `elmvale_csi_fast` | B1's RTL laid out afresh for 750 ps (1.33 GHz) in B1's outline and pins | PASS, 29 passed | +34.6, +9.4 ps at 750 ps | 111.0 mW | 6962a78 |
| [Compact](runs/compact.rst) | `elmvale_csi_compact` | B2's RTL laid out afresh in a 250.0 x 100.0 um die (release 1.4) | PASS, 29 passed | +135.5, +6.7 ps | 88.37 mW | e692d7a |
| [Low power](runs/lp.rst) | `elmvale_csi_lp` | the compact level with each SRAM's clock gated by its own enable (release 1.5) | PASS, 29 passed | +144.5, +9.5 ps | 61.51 mW | d21aac3 |
| [B3](runs/eco4.rst) | `elmvale_csi_eco4` | the low-power level with configuration code 6, the report-only mode (release 1.6) | PASS, 30 passed | +144.5, +9.5 ps | 61.51 mW | 6f55789 |
| [Tall](runs/tall.rst) | `elmvale_csi_tall` | B3's function laid out afresh in a 100.0 x 250.0 um die, input stream north, results south | PASS, 29 passed | +132.3, +8.8 ps | 61.63 mW | 1b7ffcd |

## Status

Release 1.7 is the current release: one `make signoff SIGNOFF_EXTRA=--release` of all nine levels on a clean
checkout of commit bfeadd9 (176 minutes on 8 threads, exit 0, `runs/release-1.7.rst`). SIGNOFF PASS at every level,
the DEF and GDS sums of the eight levels of release 1.6 unchanged, and the tall level's equal to its record run's
(commit 1b7ffcd). Every own check passed with its failing demonstration. Nothing stands open in `signoff/pending`.
The tall level's routed netlist is proved equal to B3's RTL (`make tall-equiv-b3`) and its hand-off views are checked
(`runs/tall.rst`). After the release, B1's frozen-layout exception names the eight spare flops that ECO 2 renames
instead of every spare flop (commit e6233d3), and B1's whole sign-off passed with it on the released layout, figures
unchanged (`runs/eco2.rst`, section Frozen exception). Releases 1.0 to 1.6 are recorded in `runs/release-1.0.rst` to `runs/release-1.6.rst`, each with
its commit, verdicts, checksums and own checks.

## Targets and results

| Target | Limit | Worst of the nine signed-off levels |
|---|---|---|
| Setup, 5% OCV, 28 ps uncertainty, both modes | >= 0 | +34.6 ps at SS (speed grade at 750 ps), +134 ps at 943 ps |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +6.7 ps at FF (compact) |
| Port budgets, port-register skew | met, 5% or 30 ps | met |
| Result latency, full report time | 14, 2,500 cycles | 13, 2,387 on the workload (2,405 in B3's bench, see Report times) |
| Clock insertion, input-to-output port skew at SS | 350, 30 ps | 230.2 ps (tall), 16.3 ps (speed grade) |
| SLVT share of cells | 28% | 6.92% (speed grade) |
| Static IR drop per rail, 3.5 mW per macro | 2% | 1.30% (speed grade, at 4.4 mW per macro) |
| Starting utilization at the floorplan | 46% | 46.00% (A0), 46.17% (speed grade); 57.96% and 57.99% in the fixed compact die, 57.90% in the tall die |
| Outline | 2.5 to 1 | 279.612 x 111.780 um; the compact die 250.000 x 100.000 um, the tall die 100.000 x 250.000 um |
| Pins, macros, layers, scan chains, scan shift, reset, DRC, LVS | as specified | met |
| Cells added and moved by each ECO; clock tree, outline and pins | 200; unchanged | 36 (ECO 1) and 26 (ECO 2) added, none moved, none in B2 and B3; unchanged |
| Power on the workload | 70.0 mW (low power, B3, tall) | 61.63 mW (tall); 88.3 to 111.0 mW at the levels without a goal |

`runs/README.rst`, section Sign-off figures by level, gives every figure of every level with its check. They come
from each level's record run (`--record` on the commit above, at A0 `make signoff SIGNOFF_EXTRA=--record`) and its
own checks on the same layout, and are in `runs/signoff.csv`. Release 1.7's run rebuilt the same layouts (equal DEF
and GDS checksums), and its record check held every figure to within 2% of these. Power and every figure that touches
the SRAM rest on its typical-only view and are estimates.

### Report times

`make report-times` reads every full report of every bench run at each level. On the level sources of commit d17eeee
(the tall level's are B3's) the worst are:

| Levels | Worst full report | Run and case | Workload |
|---|---|---|---|
| A0, ECO 1, B1, B2, speed grade, compact, low power | 2,387 cycles | `+test=workload`, case `workload`, report 4 | 2,387 |
| B3, tall | 2,405 cycles | `+test=rank4`, case `report_only_full`, reports 1 and 4 | 2,387 |

Each has 2,304 lane slots. B3's case follows a rank-4 winner, whose pass is 18 slots longer than the workload's
rank-1 winner's (Interface, section Measured report times).

## Open items

- The tall level keeps the placer's order: the ingress, tables, parser and lane feed sit south of the middle, and
  four trials that held units to the core's ends overflowed at global route (23 to 74) with 6 to 10% more wire. Its
  parser spare clusters therefore stand south of the middle, parser1 27.8 um from its target.
- The tall level's `sinr_data[63]` pin drives an `INVx3` 47 um inside the die (6.5 fF on the pin net); its hand-off
  model stays within 2.92 ps of the layout netlist. Its drop remainder for the chip rests on the static drop only.
- The tall proof finds an exchange of two gates' enables on the SINR buffer alone; on the whole routed block that job
  ends with no answer, and the block job is shown to fail on a changed gate instead. The proof reads scan flops as
  plain flops once their SE pins are shown held low.
- The clock check names its port-register groups west and east after the released pins; at the tall level they are
  the north input-stream and south result registers.
- B3 took ten gates, the BUFx2 and two flops of cluster parser1 and three gates of rate0. 89 spare gates (three
  BUFx2) and 10 flops are left, with one flop, two AOI22 and no BUFx2 in parser1.
- The plan expected B3's ingress clusters about 110 um from the decode. Parser1 sits 9 um from the dirty term, so its
  BUFx2 carries the active bit to rate0 instead of the return into the ready decode.
- B3's power was signed off on the workload, which holds no code-6 word. The saving with the mode set is given as the
  bench's east-port toggle counts (about 94% fewer `res_data` changes on a full-size report).
- B3's goal `eco_cells` counts cells added less removed, so its two renamed spare flops count as none. The frozen
  check counts 2 added, 2 removed, 0 moved and 0 resized, and `base_layers` finds no change.
- B3's hand-made survivor is proved equivalent from a start of zeros with `scan_en` free and the SRAM gates'
  `ICGx8DC` read as the `ICGx1` model.
- No register gate was added to the low-power level: the power reading predicts 0.30 mW from one on `sb_sum` and 0.61
  mW with `sb_carry`, and the SRAM gates alone meet the goal with 8.5 mW to spare.
- The low-power figure under back-to-back full-size reports (at most 65.4 mW) is an estimate from enable counts on
  the RTL, not a sign-off power run. Every level's power leaves out the 1.75 mW that the memory's view charges to
  `addr_in` and `wd_in`.
- Sign-off's static drop is a workload average. A 256-word write burst clocks one SRAM at its full 6.5 mW for about
  240 ns, so the low-power level keeps the compact level's drop remainder (1.01% and 1.00%), not the 1.40% that its
  0.60% would leave.
- The compact level keeps B1's ingress placement: west input registers deep in the band (`in_body[2]` 90 um from the
  west edge, 119 um in B1) and the ingress tables at the east end beside the rate search.
- The compact tree arrives 10.9, 8.5 and 7.1 ps earlier than B1's at SS, TT and FF (191.3, 141.2 and 113.4 ps in
  release 1.4), and the grade's 7 to 10 ps earlier at every corner (192.2, 141.7 and 113.4 ps), so a chip balanced to
  B1 takes their figures from the integration notes. The compact record layout's own checks lacked B1's run for this
  comparison, which release 1.4 ran and passed.
- The compact level's least hold, +6.7 ps at FF, is on a scan link (`u_rate_search.rate_err[0]` into a result-FIFO
  register's scan input), the least of release 1.4's six levels (low power: +9.5 ps), with no extra flow margin.
- B2 used the last AOI22 and flops beside the parser: a later metal-only change there has NAND2, NOR2, AOI21 and one
  inverter left, and two flops only beside the rate search.
- B2's code-5 decode sits in front of ECO 2's dirty gate, whose path at SS fell from 305.8 to 186.8 ps of slack.
- The sign-off draw put no mutant into B2's new logic. Its `index` run caught eleven of twelve hand-made mutants, and
  the twelfth (the active bit loaded at every entry of the copy) is proved to change no output (`make
  eco3-hand-mutant-proof`) after `make eco3-copy-lemma` proves that no hypothesis reaches the running-best compare
  while a copy runs or from a reset to the end of the next copy. The lemma closed only by IC3 on a reduced model of
  57 registers, whose invariant ABC alone checked, and not by plain induction (`runs/eco3.rst`).
- The grade's ingress sits mid-band, pulled by the slices, SRAMs and rate search. Three placements that held it west
  were worse at placement and were not routed.
- The grade's hold at FF rests on flow constraints that ask 10 ps more of the west input registers and SRAM clock
  pins (`constraints/fast/flow.sdc`). The sign-off constraints are the released ones at 750 ps.
- Two control mutants survive at every level (a compare register's control held at 1 in `log_accumulator`: 96 and 102
  at A0, 97 and 103 at the grade, whose RTL is B1's file for file). They are proved to change no output or macro pin
  on the RTL of A0, ECO 1, B1 and B2 (`make mutant-proof`, `eco1-`, `eco2-`, `eco3-mutant-proof`, 10 to 20 minutes
  each on one core), and the same proof finds the difference of a control mutant that the bench catches (`make
  mutant-proof-fails`). The runs, with the scripts of commit 4bacd6f, are in `doc/design_review.rst`, section
  Surviving mutants.
- The mutant proofs start with every register at zero, which the reset synchronizer reads as reset, and then take any
  input sequence. States that no reset reaches are not covered. All proofs and `make eco4-hand-mutants` are outside
  `make signoff` and `make ci`.
- The bench has 12 runs, the most the sign-off command takes, so a later case must join an existing run.
- No scan link of B2 or B3 needed a pair of spare inverting gates, so the chain tracers follow buffers and inverters
  only (the ECO stage's tracer follows inverters on the low-power layout, whose timing repair put inverter pairs into
  some scan links).
- The SRAM has only a typical timing view, so every path and power figure that touches it is an estimate.
- The IR-drop figure feeds each rail over all of its M9 pin shapes. The chip's bump plan is not known here.

The RTL is frozen at `LANE_GROUPS` = 3. The outline that 46% starting utilization gives on the frozen netlist is a
die of 279.612 x 111.780 um (31,255 um2) with a core of 275.292 x 107.460 um. An RTL change needs a reason from a
report, a review or a failing test.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the model's self-test, the bench, mutants and coverage
on the RTL of A0, ECO 1, B1, B2, the low-power level and B3 (`make mutants`, `eco-mutants`, `lp-mutants`,
`eco4-mutants`), synthesis and placement of A0 with its placed checks and the placed netlist's equivalence, the
placement and floorplan checks of the compact, low-power and tall levels, the tall level's footprint and spare checks,
the gate-enable traces and `make lp-equiv-b2`, and an early sign-off run at every level but B3, whose stage needs the
routed low-power database. Steps
that share products run in order and the others side by side within `nproc` cores and the free memory, at fixed
thread counts, so the placed DEFs do not depend on the machine. Each step logs to `build/ci/STEP.log`, a failed step
prints the end of its log, and the run fails when any step fails or cannot run. It takes about 28 minutes on 7
cores: a clean clone of commit fba66b5 passed 32 of 32 steps in 27.7 minutes (`.ci/run` under `env -i` with an empty
HOME, on 7 cores, mostly beside a release run, at most 17.2 GB). With the tall steps last, commit bfeadd9 took 32.7
minutes on the same cores, so they now start with the other placements. `.ci/run` installs pytest with pip, or from the distribution where the
system Python refuses pip installs.

`make signoff` checks its environment first (`make signoff-environment` names each missing kit, flow, tool or lock
item within seconds), rebuilds A0, the grade, the compact, low-power and tall levels to the GDS, runs the ECO stages,
and runs the whole sign-off and own checks of each level, the level comparisons, the changed-mask lists and the DEF
and GDS checksums. A GDS is the flow's with its dates cleared, so one database always gives the same file (`make
gds-twice`).

| Level | Layout | Own checks | Other targets |
|---|---|---|---|
| A0 | `make layout` | `make layout-check scan-shift reset-known vt-mix clock-tree` | `make loop-slack` |
| ECO 1, B1, B2 | `make eco-layout` | `make eco1-checks eco2-checks eco3-checks compare-levels changed-masks` | `make eco3-trial patch-nets` |
| Speed grade | `make fast-layout` | `make fast-checks compare-levels-fast` | |
| Compact | `make compact-layout` | `make compact-checks` | `make compact-congestion` |
| Low power | `make lp-layout` | `make lp-checks lp-gate-enables compare-levels-lp lp-macro-hold` | `make lp-gate-enable-timing lp-power lp-equiv-b2` |
| B3 | `make eco4-layout` | `make eco4-checks compare-levels-eco4 eco4-changed-masks` | `make eco4-trial eco4-patch-nets eco4-gate-enable-timing eco4-hand-mutants` |
| Tall | `make tall-layout` | `make tall-own-checks` | `make tall-congestion tall-placement-map tall-trial-NAME tall-equiv-b3` |
| All | | `make report-times` | `make handoff handoff-check-LEVEL help` |

The failing demonstrations are the `-fails` targets beside the checks (the ECO levels run A0's checks, and
`macro-hold-fails` goes with `lp-macro-hold`), and each run record says what its level's checks measure. `make
handoff` writes the hand-off views of the seven released levels and the tall level into `build/handoff/` as
`doc/integration.rst` describes, and `make handoff-check-fails` must fail on copies of the constraints of A0, the compact and the low-power
level with 10 ps less setup budget at the west inputs (`handoff-check-fails-a0`, `-compact`, `-lp`).

## Tools

`tools/README.rst` names the synthesis, layout, simulation and equivalence tools, their versions and the step that
each runs. The project also needs the installed `signoff` command, which is its sign-off, OpenROAD-flow-scripts at
`$FLOW_HOME` with its ASAP7 platform, the ASAP7 kit at `$PDK_ROOT` (its layer map, for the changed-mask lists),
Verilator, OpenROAD (for pictures), Python 3 with pytest, and Yosys with its ABC (for the mutant proofs).

## Repository

| Folder | Contents |
|---|---|
| `rtl/`, `model/` | SystemVerilog, one module per file; the bit-exact reference model and `model/exp_table.py`, which generates `rtl/exp_table_pkg.sv` |
| `tb/`, `tests/` | testbench, vector generator and cases, scan and reset benches, cell models of the mutant proof |
| `eco/` | ECO 1, ECO 2, B2 and B3: source patches, patch logic, hand-made mutants, stage scripts and build rules |
| `fast/`, `compact/`, `lp/`, `tall/` | build rules and own checks of the derivatives, the low-power RTL patch and power reading |
| `constraints/`, `flow/` | SDC by mode and for the flow; floorplan, pin order, grid, scan, clock-tree, route and finish scripts |
| `scripts/`, `tools/` | own checks and build helpers; everything that names a tool |
| `signoff/`, `doc/`, `runs/` | sign-off configurations and locked limits; specification, interface, design review, integration notes; run records |

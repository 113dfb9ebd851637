# Elmvale-CSI

Elmvale-CSI is the rank, precoder and CQI selection engine of a 5G handset modem, one per downlink carrier group.
It takes channel-state reports of up to 64 rank-and-precoder hypotheses over up to 18 subbands on a 64-bit
valid/ready stream at its west edge, maps every layer SINR to `exp(-SINR/beta)` for all 15 CQI candidates, keeps the
highest CQI of each hypothesis that meets its threshold, picks the hypothesis with the best rate, and reads the
winner's SINRs back from SRAM to give one CQI per subband. Results leave on a 48-bit valid-only stream at the east
edge. The block is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V, 100 C) as one flat design of about 50,000
instances with ten 256x64 SRAM macros, at `LANE_GROUPS` = 3 (45 exponential lanes).

![Routed A0 layout](doc/layout.png)

## Status

The A0 revision is routed to GDS and signed off: the whole sign-off run gave `SIGNOFF PASS elmvale_csi: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and the project's own checks passed in the same `make signoff`. The RTL is frozen (see below). The
two change orders of the B1 stepping are not started.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 5% OCV, 28 ps uncertainty, `func` and `shift` | >= 0 | +134 ps (SS), +266 ps (TT), +321 ps (FF) | sign-off `slack` |
| Hold at SS, TT and FF, 8 ps uncertainty | >= 0 | +8.4 ps (FF), +15 ps (TT), +26 ps (SS) | sign-off `slack` |
| Port budgets (west 380 ps, east 470 ps, from the mean clock arrival) | met | met | sign-off `sdc`, `slack` |
| Port-register skew at every corner | 5% or 30 ps | met | sign-off `clocks` |
| Result latency | 14 cycles | 13 | bench `result_latency_cycles` |
| Full report time | 2,500 cycles | 2,387 | bench `report_cycles` |
| Clock insertion delay at SS | 350 ps | 217 ps (sign-off: 202 ps mean arrival) | `make clock-tree` |
| Skew between west and east port registers at SS | 30 ps | 7.6 ps | `make clock-tree` |
| 0.48% (218 of 45,824) share of cells | 28% | 0.48% (218 of 45,824) | `make vt-mix` |
| Static IR drop per rail, 3.5 mW per macro | 2% | 1.04% (7.3 mV) | sign-off `ir` |
| Starting utilization at the floorplan | 46% | 46.00% | `make layout-check` |
| Outline | 2.5 to 1 | 279.612 x 111.780 um (2.50) | floorplan |
| Pins, macro orientation, signal layers M1 to M7, eight scan chains | as specified | met | `make layout-check`, sign-off `routing` |
| Scan shift through every chain | passes | passes | `make scan-shift` |
| Control outputs known after reset (four states) | passes | passes | `make reset-known` |
| DRC and LVS (ASAP7: no error class beyond a stock block's) | clean | clean | sign-off `drc`, `lvs` |
| Size | about 50,000 instances | 45,824 cells, 4,019 taps and end caps, 10 macros (41,512 cells from synthesis) | layout |
| Power on the workload | none | 88.3 mW, 64.8 mW of it in the macros (estimate) | sign-off `power` |

Figures come from `make signoff SIGNOFF_EXTRA=--record` on commit 936981c (later commits change documents, the hand-off rules and a check's failing demonstration, and no design input), recorded in `runs/signoff.csv` and described in `runs/a0-signoff.rst`. Figures that touch the SRAM rest on its typical-only view and are estimates.

### Open

- ECO 1 and ECO 2 (B1 stepping) are not started.
- Two control mutants survive the bench (a compare register's enable stuck at 1 in a slice): the register is read
  only in the cycle after a real compare, so no stimulus at the ports can show them. They are listed in
  `doc/design_review.rst`.
- The SRAM has only a typical timing view, so every path and power figure that touches it is an estimate.
- The IR-drop figure feeds each rail over all of its M9 pin shapes; the bump plan of the chip is not known here.

### RTL freeze

The RTL is frozen at `LANE_GROUPS` = 3. The outline that 46% starting utilization gives on the frozen netlist is a die
of 279.612 x 111.780 um (31,255 um2) with a core of 275.292 x 107.460 um. From now on an RTL change needs a reason from
a report, a review or a failing test.

## Building and testing

The test command is `make ci` (what `.ci/run` calls). It runs the reference model's self-test, the sign-off command's
bench, mutant and coverage checks, synthesis, placement with the grid, macro and constraint checks, the floorplan,
scan, reset and Vt checks, the equivalence of the placed netlist with the RTL, and the early sign-off run on the
placed design. It takes about 20 minutes.

`make signoff` rebuilds everything from the checkout to the GDS, runs the whole sign-off and the project's own checks.
`make handoff` writes the hand-off views (GDS, abstract LEF, Liberty models by mode and corner, netlist, SPEF,
SDC and the pin order) into `build/handoff/`, as `doc/integration.rst` describes. `make help` lists the other targets.

The project needs:

- the installed `signoff` command, which is the project's sign-off,
- the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, with OpenROAD-flow-scripts
  at `$FLOW_HOME` and its ASAP7 platform,
- Verilator, OpenROAD (for pictures), Python 3 with pytest.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `exp_table_pkg.sv` is generated by `model/exp_table.py` |
| `model/` | bit-exact reference model and the table generator |
| `tb/`, `tests/` | the self-checking testbench, the vector generator and its cases, scan and reset benches |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/` | floorplan generator, pin order, grid, scan, clock-tree, route and finish scripts and settings |
| `scripts/` | the project's own checks and build helpers |
| `tools/` | everything that names a tool: make include, synthesis script, equivalence job |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the run table and records |

#!/usr/bin/env python3

import argparse
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import prove_mutant as mutant  # noqa: E402

# COPY WINDOW
# The window holds while a table copy runs (copy_busy) and from a reset until the end of the first copy after
# it. A register of the proof's own (window_pending) marks the second part: set by rst, cleared by the last
# entry of a copy. The lemma says that the only reader of an active bit sees no event inside the window: for
# the index mode no hypothesis reaches the running-best compare (rate_valid), and for the report-only mode no
# result strobe reaches the mask (res_strobe). Whatever the active bit holds there is then unread.
COPY_BUSY = "u_ingress.copy_busy"
COPY_CQI = "u_ingress.copy_cqi"
RESET = "rst"

# Verdict wording per observed signal
OBSERVERS = {
    "u_rate_search.rate_valid": ("a hypothesis reaches the running-best compare",
                                 "no hypothesis reaches the running-best compare", "compare"),
    "u_rate_search.res_strobe": ("a result strobe reaches the report-only mask",
                                 "no result strobe reaches the report-only mask", "strobe"),
}

LEMMA_SCRIPT = """\
expose -evert t:{macro}
select -assert-none t:{macro}
setundef -undriven -zero
setundef -init -zero
techmap
opt -fast
opt_clean
write_json design.json
"""

AIGER_SCRIPT = """\
read_json {json}
hierarchy -top {top}
opt -fast
aigmap
opt_clean
write_aiger -zinit {aiger}
"""


class Netlist:
    """Gates and registers added to one module of a Yosys JSON netlist."""

    def __init__(self, module):
        self.module = module
        self.cells = module["cells"]
        self.names = module["netnames"]
        used = [0]
        for net in self.names.values():
            used += [bit for bit in net["bits"] if isinstance(bit, int)]
        for cell in self.cells.values():
            for bits in cell["connections"].values():
                used += [bit for bit in bits if isinstance(bit, int)]
        self.next = max(used) + 1
        self.count = 0

    def bit(self, name, index=0):
        net = self.names.get(name)
        if net is None or not isinstance(net["bits"][index], int):
            raise KeyError(name)
        return net["bits"][index]

    def new_bit(self):
        self.next += 1
        return self.next - 1

    def gate(self, kind, *inputs):
        output = self.new_bit()
        self.count += 1
        ports = ["A", "B"][:len(inputs)]
        directions = {port: "input" for port in ports}
        directions["Y"] = "output"
        connections = {port: [bit] for port, bit in zip(ports, inputs)}
        connections["Y"] = [output]
        self.cells[f"window_{kind}_{self.count}"] = {
            "hide_name": 1, "type": f"$_{kind.upper()}_", "parameters": {}, "attributes": {},
            "port_directions": directions, "connections": connections}
        return output

    def register(self, name):
        """A register whose input is connected later by close()."""
        output = self.new_bit()
        self.cells[name + "_register"] = {
            "hide_name": 0, "type": "$_FF_", "parameters": {}, "attributes": {},
            "port_directions": {"D": "input", "Q": "output"}, "connections": {"D": ["0"], "Q": [output]}}
        self.names[name] = {"hide_name": 0, "bits": [output], "attributes": {"init": "0"}}
        return output

    def close(self, name, next_state):
        self.cells[name + "_register"]["connections"]["D"] = [next_state]


def observer_text(observed):
    return OBSERVERS.get(observed, (f"{observed} is high", f"{observed} stays low", observed))


def add_window(netlist, prefix, observed):
    """Return the window and the lemma's failing condition, from the registers of the design as written."""
    busy = netlist.bit(prefix + COPY_BUSY)
    cqi = [netlist.bit(prefix + COPY_CQI, index) for index in range(4)]
    reset = netlist.bit(prefix + RESET)
    event = netlist.bit(prefix + observed)

    last = netlist.gate("and", netlist.gate("and", cqi[0], cqi[1]), netlist.gate("and", cqi[2], cqi[3]))
    last = netlist.gate("and", busy, last)
    pending = netlist.register("window_pending")
    netlist.close("window_pending", netlist.gate("or", reset, netlist.gate("and", pending, netlist.gate("not", last))))

    window = netlist.gate("or", busy, pending)
    return window, netlist.gate("and", event, window)


def set_output(module, name, bit):
    module["ports"][name] = {"direction": "output", "bits": [bit]}
    module["netnames"][name] = {"hide_name": 0, "bits": [bit], "attributes": {}}


def lemma_model(source, target, top, observed):
    design = json.loads(source.read_text())
    module = design["modules"][top]
    netlist = Netlist(module)
    _, broken = add_window(netlist, "", observed)
    for port in [port for port, value in module["ports"].items() if value["direction"] == "output"]:
        del module["ports"][port]
    set_output(module, "lemma_broken", broken)
    target.write_text(json.dumps(design))


def guarded_model(source, target, active, observed):
    """Add to the paired miter the flag for the two active bits parting outside the window, and take the lemma
    as an assumption: a register remembers a cycle that broke it, and from then on nothing is flagged."""
    design = json.loads(source.read_text())
    module = design["modules"]["miter"]
    netlist = Netlist(module)
    window, broken = add_window(netlist, "gold.", observed)

    active_gold = netlist.bit("gold." + active)
    active_mutated = netlist.bit("gate." + active)
    outside = netlist.gate("and", netlist.gate("xor", active_gold, active_mutated), netlist.gate("not", window))

    assumed = netlist.register("lemma_was_broken")
    netlist.close("lemma_was_broken", netlist.gate("or", assumed, broken))
    holds = netlist.gate("and", netlist.gate("not", assumed), netlist.gate("not", broken))

    trigger = module["ports"]["trigger"]["bits"][0]
    flag = netlist.gate("and", netlist.gate("or", trigger, outside), holds)
    module["ports"]["trigger"]["bits"] = [flag]
    module["netnames"]["trigger"] = {"hide_name": 0, "bits": [flag], "attributes": {}}
    target.write_text(json.dumps(design))


def gate_cell_models(names, work):
    """Write a model of each further gating cell, a copy of the ICGx1 one under the cell's name."""
    text = mutant.CELLS.read_text()
    found = re.search(r"^module ICGx1_ASAP7_75t_L\b.*?^endmodule\n", text, re.MULTILINE | re.DOTALL)
    if found is None:
        raise KeyError("ICGx1_ASAP7_75t_L")
    models = work / "gate_cells.sv"
    models.write_text("\n".join(found.group(0).replace("ICGx1_ASAP7_75t_L", name, 1) for name in names))
    return [str(models)]


def build(options, design, work, with_patch_beside):
    """Read the sources as written, or patched, and return the prepared script for them."""
    sources = [str(mutant.ROOT / source) for source in design["files"]] + [str(mutant.CELLS)]
    if options.gate_cell:
        sources += gate_cell_models(options.gate_cell, work)

    def prepare(files):
        return mutant.PREPARE_SCRIPT.format(lane_groups=options.lane_groups, top=design["top"],
                                            sources=" ".join(files), gates=options.clock_gates,
                                            latch_map=mutant.LATCH_MAP)

    if not options.patch:
        return prepare(sources)
    patched = mutant.patched_sources(Path(options.patch), sources, work)
    if patched is None:
        return None
    if not with_patch_beside:
        return prepare(patched)
    return prepare(patched) + mutant.PATCH_SCRIPT.format(top=design["top"], prepare_gold=prepare(sources))


def prove_lemma(options, design, work, start):
    name = f"patch {Path(options.patch).name}" if options.patch else "the design as written"
    label = "copy window lemma"
    event, lemma, noun = observer_text(options.observed)

    def elapsed():
        return f"{time.time() - start:.0f} s"

    # BUILD
    script = build(options, design, work, with_patch_beside=False)
    if script is None:
        print(f"FAIL {label}: {name}: the patch does not apply to {options.design}'s sources")
        return 1
    (work / "design.ys").write_text(script + LEMMA_SCRIPT.format(macro=mutant.MACRO))
    status, _ = mutant.run(["yosys", "-q", "-l", "design.log", "design.ys"], work, "design.out")
    if status != 0:
        print(f"FAIL {label}: {name}: the design was not built, see {work}/design.log")
        return 1
    try:
        lemma_model(work / "design.json", work / "lemma.json", design["top"], options.observed)
    except KeyError as missing:
        print(f"FAIL {label}: {name}: no net {missing} in the prepared design")
        return 1
    (work / "lemma_aiger.ys").write_text(AIGER_SCRIPT.format(json="lemma.json", top=design["top"], aiger="lemma.aig"))
    status, _ = mutant.run(["yosys", "-q", "lemma_aiger.ys"], work, "lemma_aiger.log")
    if status != 0:
        print(f"FAIL {label}: {name}: no AIGER file from lemma.json")
        return 1

    # SEARCH FOR AN EVENT INSIDE THE WINDOW
    cycles = options.search_cycles
    status, output = mutant.run(["yosys-abc", "-c", f"read_aiger lemma.aig; bmc3 -F {cycles}"], work, "search.log",
                                options.timeout)
    found = re.search(r"was asserted in frame (\d+)", output)
    if found:
        print(f"FAIL {label}: {name}: {event} inside the window in cycle {found.group(1)} ({elapsed()})")
        return 1
    if f"No output asserted in {cycles} frames" not in output:
        print(f"FAIL {label}: {name}: the search did not finish, see {work}/search.log")
        return 1

    # INDUCTIVE INVARIANT
    # k-induction stayed open at 40 cycles, and IC3 on the whole block had not finished after 1,060 s. A
    # localization abstraction keeps the registers that the property needs and turns the rest into free inputs,
    # which can only add behaviour. IC3 then looks for an inductive invariant of the abstraction, and ABC
    # checks the invariant that it returns.
    frames = options.abstraction_cycles
    share = options.timeout // 2
    command = (f"read_aiger lemma.aig; strash; print_stats; &get; &gla -F {frames} -T {share}; &gla_derive; &put; "
               f"print_stats; pdr -T {share}")
    status, output = mutant.run(["yosys-abc", "-c", command], work, "induction.log", options.timeout)
    sizes = re.findall(r"lat\s*=\s*(\d+)", output)
    invariant = re.search(r"Invariant F\[\d+\] : (\d+) clauses", output)
    checked = re.search(r"Verification of invariant with \d+ clauses was successful", output)
    if "Property proved" not in output or not invariant or not checked or len(sizes) < 2:
        print(f"FAIL {label}: {name}: undecided, no inductive invariant found, see {work}/induction.log "
              f"({elapsed()})")
        return 1
    print(f"PASS {label}: {name}: {lemma} while a copy runs or between a reset and the end of the next copy; no "
          f"{noun} in the window in {cycles} cycles, inductive invariant of {invariant.group(1)} clauses on "
          f"{sizes[1]} of {sizes[0]} registers ({elapsed()})")
    return 0


def prove_mutant_in_window(options, design, work, start):
    name = f"patch {Path(options.patch).name}"
    label = "mutant proof"

    def elapsed():
        return f"{time.time() - start:.0f} s"

    # BUILD
    script = build(options, design, work, with_patch_beside=True)
    if script is None:
        print(f"FAIL {label}: {name}: the patch does not apply to {options.design}'s sources")
        return 1
    (work / "miter.ys").write_text(script + mutant.MITER_SCRIPT.format(top=design["top"], macro=mutant.MACRO))
    status, _ = mutant.run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work, "miter.out")
    if status != 0:
        print(f"FAIL {label}: {name}: the miter was not built, see {work}/miter.log")
        return 1
    paired, left = mutant.reduce_miter(work / "miter.json", work / "paired.json",
                                       [re.compile(re.escape(options.active))])
    if left != 1:
        print(f"FAIL {label}: {name}: {left} registers left free, expected the active bit alone")
        return 1
    try:
        guarded_model(work / "paired.json", work / "guarded.json", options.active, options.observed)
    except KeyError as missing:
        print(f"FAIL {label}: {name}: no net {missing} in the paired miter")
        return 1
    for stem in ("miter", "guarded"):
        (work / f"{stem}_aiger.ys").write_text(mutant.AIGER_SCRIPT.format(json=f"{stem}.json", aiger=f"{stem}.aig"))
        status, _ = mutant.run(["yosys", "-q", f"{stem}_aiger.ys"], work, f"{stem}_aiger.log")
        if status != 0:
            print(f"FAIL {label}: {name}: no AIGER file from {stem}.json")
            return 1

    # SEARCH FOR A DIFFERING OUTPUT
    cycles = options.search_cycles
    status, output = mutant.run(["yosys-abc", "-c", f"read_aiger miter.aig; bmc3 -F {cycles}"], work, "search.log",
                                options.timeout)
    found = re.search(r"was asserted in frame (\d+)", output)
    if found:
        print(f"FAIL {label}: {name}: an output or macro pin differs in cycle {found.group(1)} ({elapsed()})")
        return 1
    if f"No output asserted in {cycles} frames" not in output:
        print(f"FAIL {label}: {name}: the search for a difference did not finish, see {work}/search.log")
        return 1

    # INDUCTION
    # Beside the register pairs and outputs, the guarded model flags the two active bits parting outside the
    # window, and counts nothing once the lemma has failed. The lemma is proved on its own target.
    depth = options.induction_cycles
    status, base = mutant.run(["yosys-abc", "-c", f"read_aiger guarded.aig; bmc3 -c -F {depth}"], work, "base.log",
                              options.timeout)
    found = re.search(r"was asserted in frame (\d+)", base)
    if found or f"No output asserted in {depth} frames" not in base:
        where = (f"register pairs part, or the active bits part outside the window, in cycle {found.group(1)}"
                 if found else "the base case did not finish")
        print(f"FAIL {label}: {name}: {where}, see {work}/base.log ({elapsed()})")
        return 1
    status, step = mutant.run(["yosys-abc", "-c", f"read_aiger guarded.aig; ind -F {depth} -v"], work,
                              "induction.log", options.timeout)
    closed = re.search(r"Completed (\d+) iterations", step)
    if "Networks are equivalent" not in step:
        print(f"FAIL {label}: {name}: undecided, the induction did not close within {depth} cycles ({elapsed()})")
        return 1
    within = f"within {closed.group(1)}" if closed else f"within {depth}"
    print(f"PASS {label}: {name} changes no output or macro pin, given the copy window lemma; {paired} register "
          f"bits paired, the active bits apart only inside the window, no difference in {cycles} cycles, induction "
          f"closed {within} ({elapsed()})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Prove that the reader of an active configuration bit sees no "
                                     "event inside the copy window, or prove with that lemma that a patch to the "
                                     "active bit changes no output")
    parser.add_argument("mode", choices=["lemma", "mutant"])
    parser.add_argument("--patch", help="lemma: a patch under which the lemma is checked; mutant: the mutant")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default=str(mutant.ROOT / "design.json"))
    parser.add_argument("--lane-groups", type=int, default=3)
    parser.add_argument("--clock-gates", type=int, default=47, help="clock gates that the design holds")
    parser.add_argument("--gate-cell", action="append", default=[],
                        help="a further gating cell of the design, read with the ICGx1 model")
    parser.add_argument("--active", default="u_ingress.cfg_mode", help="the active bit that the mutant loads")
    parser.add_argument("--observed", default="u_rate_search.rate_valid",
                        help="the register or net whose event the lemma rules out inside the window")
    parser.add_argument("--search-cycles", type=int, default=40)
    parser.add_argument("--abstraction-cycles", type=int, default=60, help="depth at which the abstraction is stable")
    parser.add_argument("--induction-cycles", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=2400, help="seconds for each solver run")
    options = parser.parse_args()
    if options.mode == "mutant" and not options.patch:
        parser.error("the mutant mode needs --patch")

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(options.design).read_text())
    start = time.time()
    if options.mode == "lemma":
        return prove_lemma(options, design, work, start)
    return prove_mutant_in_window(options, design, work, start)


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = ROOT / "tb/formal/cells.sv"
LATCH_MAP = ROOT / "tb/formal/latch_as_wire.v"
MACRO = "fakeram_256x64"

# MITER
# The block is read twice, once as written and once with one register's output held or with a patch
# applied. Clock gates become register enables, the macros are cut at their pins, which are compared
# like outputs, and every register starts at zero.
PREPARE_SCRIPT = """\
read_slang --ignore-assertions -G LANE_GROUPS={lane_groups} --top {top} {sources}
hierarchy -top {top}
proc
flatten
opt_clean
formalff -declockgate
select -assert-count {gates} t:$dlatch
techmap -map {latch_map} t:$dlatch
opt_clean
opt_expr -mux_undef w:*enable_latched %ci1 t:$mux %i
opt_clean
select -assert-none w:*enable_latched %ci1 t:$mux %i
select -assert-count {gates} w:*enable_latched %ci1 t:$or %i
memory_map
opt -fast
techmap
opt -fast
dffunmap
formalff -clk2ff
select -assert-none t:$_DFF* t:$_DLATCH*
"""

HOLD_SCRIPT = """\
rename {top} gold
copy gold mutated

cd mutated
select -set driver w:{pattern} %ci1 t:$_FF_ %i
select -assert-count 1 @driver
delete @driver
connect -set \\{register} 1'{value}
select -assert-min 1 w:{pattern} %co1 t:* %i
cd
"""

# A patched copy is prepared alone and brought in beside the block as written.
PATCH_SCRIPT = """\
rename {top} mutated
design -stash patched
{prepare_gold}rename {top} gold
design -copy-from patched -as mutated mutated
"""

MITER_SCRIPT = """\
expose -evert gold/t:{macro} mutated/t:{macro}
select -assert-none t:{macro}
miter -equiv -flatten -make_outputs gold mutated miter
hierarchy -top miter
delete -port miter/o:* miter/o:trigger %d
setundef -undriven -zero
setundef -init -zero
techmap
opt -fast
opt_clean
write_json miter.json
"""

AIGER_SCRIPT = """\
read_json {json}
hierarchy -top miter
opt -fast
aigmap
opt_clean
write_aiger -zinit {aiger}
"""


def new_bit(state):
    state["next"] += 1
    return state["next"] - 1


def reduce_miter(source, target, free):
    """Let the mutated copy read the written copy's registers, except those that may differ, and flag the
    first cycle in which any pair of registers parts."""
    design = json.loads(source.read_text())
    module = design["modules"]["miter"]
    cells = module["cells"]
    names = module["netnames"]

    # The register's own name is the one that carries its start value.
    owners = {}
    used = [0]
    for name, net in names.items():
        used += [bit for bit in net["bits"] if isinstance(bit, int)]
        if net.get("hide_name"):
            continue
        rank = 0 if "init" in net.get("attributes", {}) else 1
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                owners.setdefault(bit, []).append((rank, name, index))
    for cell in cells.values():
        for bits in cell["connections"].values():
            used += [bit for bit in bits if isinstance(bit, int)]
    state = {"next": max(used) + 1}

    replace = {}
    pairs = []
    left = 0
    for cell in cells.values():
        if cell["type"] != "$_FF_":
            continue
        mutated = cell["connections"]["Q"][0]
        aliases = sorted(alias for alias in owners.get(mutated, []) if alias[1].startswith("gate."))
        if not aliases:
            continue
        _, name, index = aliases[0]
        rest = name[len("gate."):]
        if any(pattern.fullmatch(rest) for pattern in free):
            left += 1
            continue
        gold = names.get("gold." + rest)
        if gold is None or not isinstance(gold["bits"][index], int) or gold["bits"][index] == mutated:
            continue
        own = new_bit(state)
        cell["connections"]["Q"] = [own]
        replace[mutated] = gold["bits"][index]
        pairs.append((own, gold["bits"][index]))

    for cell in cells.values():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                cell["connections"][port] = [replace.get(bit, bit) for bit in bits]

    def gate(kind, first, second, number):
        output = new_bit(state)
        cells[f"pair_{kind}_{number}"] = {
            "hide_name": 1, "type": f"$_{kind.upper()}_", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [first], "B": [second], "Y": [output]}}
        return output

    level = [module["ports"]["trigger"]["bits"][0]]
    level += [gate("xor", own, gold, number) for number, (own, gold) in enumerate(pairs)]
    count = 0
    while len(level) > 1:
        joined = [gate("or", level[first], level[first + 1], count + first) for first in range(0, len(level) - 1, 2)]
        count += len(level)
        level = joined + level[len(joined) * 2:]
    module["ports"]["trigger"]["bits"] = level
    names["trigger"] = {"hide_name": 0, "bits": level, "attributes": {}}
    names["pair_own"] = {"hide_name": 1, "bits": [own for own, _ in pairs], "attributes": {"init": "0" * len(pairs)}}
    target.write_text(json.dumps(design))
    return len(pairs), left


def run(command, work, log, timeout=None):
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout,
                                env=dict(os.environ, TMPDIR="/tmp"))
        output = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nno answer within {timeout} s\n"
        status = None
    (work / log).write_text(output)
    return status, output


def patched_sources(patch, sources, work):
    """Copy the files that the patch names into the work folder, apply it there, and return the source list
    with the copies in place of the originals."""
    names = re.findall(r"^\+\+\+ b/(\S+)", patch.read_text(), re.MULTILINE)
    if not names:
        return None
    target = work / "patched"
    result = list(sources)
    for name in names:
        matches = [index for index, source in enumerate(sources) if source.endswith("/" + name)]
        if len(matches) != 1:
            return None
        copy = target / name
        copy.parent.mkdir(parents=True, exist_ok=True)
        copy.write_text(Path(sources[matches[0]]).read_text())
        result[matches[0]] = str(copy)
    status = subprocess.run(["patch", "-p1", "--fuzz=0", "-s", "-d", str(target), "-i", str(patch.resolve())],
                            capture_output=True, text=True).returncode
    return result if status == 0 else None


def main():
    parser = argparse.ArgumentParser(description="Prove that a mutant changes no output: one register stuck at a "
                                     "value, or a patch to the RTL")
    parser.add_argument("--register", help="flattened name, such as g_slice[11].u_slice.u_accumulator.add_last")
    parser.add_argument("--stuck", choices=["0", "1"])
    parser.add_argument("--patch", help="unified diff against the design's sources, paths from its rtl/ folder up")
    parser.add_argument("--free", action="append", default=[], help="registers of the mutated copy that may differ")
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default=str(ROOT / "design.json"))
    parser.add_argument("--lane-groups", type=int, default=3)
    parser.add_argument("--clock-gates", type=int, default=47, help="clock gates that the design holds")
    parser.add_argument("--search-cycles", type=int, default=16, help="depth of the search for a differing output")
    parser.add_argument("--induction-cycles", type=int, default=12)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each solver run")
    options = parser.parse_args()
    if bool(options.patch) == bool(options.register) or bool(options.register) != bool(options.stuck):
        parser.error("give either --register and --stuck, or --patch")

    name = f"patch {Path(options.patch).name}" if options.patch else f"{options.register} stuck at {options.stuck}"
    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(options.design).read_text())
    sources = [str(ROOT / source) for source in design["files"]] + [str(CELLS)]
    start = time.time()

    def elapsed():
        return f"{time.time() - start:.0f} s"

    # BUILD
    def prepare(files):
        return PREPARE_SCRIPT.format(lane_groups=options.lane_groups, top=design["top"], sources=" ".join(files),
                                     gates=options.clock_gates, latch_map=LATCH_MAP)

    if options.patch:
        mutated = patched_sources(Path(options.patch), sources, work)
        if mutated is None:
            print(f"FAIL mutant proof: {name}: the patch does not apply to {options.design}'s sources")
            return 1
        script = prepare(mutated) + PATCH_SCRIPT.format(top=design["top"], prepare_gold=prepare(sources))
    else:
        script = prepare(sources) + HOLD_SCRIPT.format(top=design["top"], register=options.register,
                                                       pattern=re.sub(r"[\[\]]", "?", options.register),
                                                       value=options.stuck)
    (work / "miter.ys").write_text(script + MITER_SCRIPT.format(top=design["top"], macro=MACRO))
    status, _ = run(["yosys", "-q", "-l", "miter.log", "miter.ys"], work, "miter.out")
    if status != 0:
        print(f"FAIL mutant proof: {name}: the miter was not built, see {work}/miter.log")
        return 1
    paired, left = reduce_miter(work / "miter.json", work / "paired.json",
                                [re.compile(pattern) for pattern in options.free])
    for stem in ("miter", "paired"):
        (work / f"{stem}_aiger.ys").write_text(AIGER_SCRIPT.format(json=f"{stem}.json", aiger=f"{stem}.aig"))
        status, _ = run(["yosys", "-q", f"{stem}_aiger.ys"], work, f"{stem}_aiger.log")
        if status != 0:
            print(f"FAIL mutant proof: {name}: no AIGER file from {stem}.json")
            return 1

    # SEARCH FOR A DIFFERING OUTPUT
    cycles = options.search_cycles
    status, output = run(["yosys-abc", "-c", f"read_aiger miter.aig; bmc3 -F {cycles}"], work, "search.log",
                         options.timeout)
    found = re.search(r"was asserted in frame (\d+)", output)
    if found:
        print(f"FAIL mutant proof: {name}: an output or macro pin differs in cycle {found.group(1)} ({elapsed()})")
        return 1
    if f"No output asserted in {cycles} frames" not in output:
        print(f"FAIL mutant proof: {name}: the search for a difference did not finish, see {work}/search.log")
        return 1

    # INDUCTION
    # The paired model flags the first cycle in which a register pair, an output or a macro pin parts. The
    # base case holds for as many cycles as the induction needs, and then the inductive step closes it.
    # The base case runs on CaDiCaL, because the default solver stalled at cycle 9 on survivor 102 (over 35
    # minutes) where CaDiCaL closed all 12 cycles in under three.
    depth = options.induction_cycles
    status, base = run(["yosys-abc", "-c", f"read_aiger paired.aig; bmc3 -c -F {depth}"], work, "base.log",
                       options.timeout)
    found = re.search(r"was asserted in frame (\d+)", base)
    if found or f"No output asserted in {depth} frames" not in base:
        where = f"register pairs part in cycle {found.group(1)}" if found else "the base case did not finish"
        print(f"FAIL mutant proof: {name}: {where}, see {work}/base.log ({elapsed()})")
        return 1
    status, step = run(["yosys-abc", "-c", f"read_aiger paired.aig; ind -F {depth} -v"], work, "induction.log",
                       options.timeout)
    if "Networks are equivalent" not in step:
        print(f"FAIL mutant proof: {name}: undecided, the induction did not close within {depth} cycles "
              f"({elapsed()})")
        return 1
    print(f"PASS mutant proof: {name} changes no output or macro pin; {paired} register bits paired, {left} left "
          f"free, no difference in {cycles} cycles, induction closed within {depth} ({elapsed()})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

SCAN_OUTPUTS = "scan_out"
SCAN_ENABLE = "scan_en"


def drop_output(text, top, port):
    """Turn an output of the top module into a plain wire, as the reference lacks it."""
    header = re.search(r"^module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S | re.M)
    if not header:
        sys.exit(f"no module {top} in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        return text
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s*(\[[^\]]*\])?\s*%s\s*;)" % re.escape(port), re.M)
    text, count = declaration.subn(r"\1wire\2", text, count=1)
    if count != 1:
        sys.exit(f"no output declaration of {port}")
    return text


def swap_one_gate(text):
    """Turn one NAND2 on a net of the result port, or else the first NAND2, into a NOR2."""
    for match in re.finditer(r"^(\s*)NAND2x1_ASAP7_75t_(L|SL)(\s+\S+\s*\()", text, re.M):
        body = text[match.end():text.index(");", match.end())]
        if "res_data" in body or "res_valid" in body:
            break
    else:
        match = re.search(r"^(\s*)NAND2x1_ASAP7_75t_(L|SL)(\s+\S+\s*\()", text, re.M)
    if not match:
        sys.exit("no NAND2 gate to change")
    name = match.group(3).strip().rstrip("(").strip()
    print(f"changed {name} from NAND2 to NOR2")
    return text[:match.start()] + match.group(1) + f"NOR2x1_ASAP7_75t_{match.group(2)}" + match.group(3) + text[match.end():]


def swap_enables(text, first, second):
    """Give each of two clock gates the other's enable net."""
    pins = []
    for name in (first, second):
        head = re.search(r"^\s*ICG\w+\s+%s\s*\(" % re.escape("\\" + name), text, re.M)
        if not head:
            sys.exit(f"no clock gate {name} in the netlist")
        end = text.index(");", head.end())
        enable = re.compile(r"\.ENA\(([^)]*)\)").search(text, head.end(), end)
        if not enable:
            sys.exit(f"no enable pin on {name}")
        pins.append(enable)
    (a, b) = sorted(pins, key=lambda match: match.start())
    text = text[:a.start(1)] + b.group(1) + text[a.end(1):b.start(1)] + a.group(1) + text[b.end(1):]
    print(f"swapped the enables of {first} ({pins[0].group(1).strip()}) and {second} ({pins[1].group(1).strip()})")
    return text


def plain_scan_flops(text, scan_enable):
    """Read each scan flop whose SE pin is held low as the plain flop with the same D, CLK and QN."""
    cells = list(re.finditer(r"^(\s*)(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S | re.M))
    # A buffer passes its input on, an inverter flips it, and a tie cell gives a constant.
    drivers = {}
    for cell in cells:
        kind = cell.group(2)
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", cell.group(4)))
        if kind.startswith(("BUF", "INV")) and "Y" in pins:
            drivers[pins["Y"]] = (pins.get("A"), kind.startswith("INV"))
        elif kind.startswith("TIELO") and "L" in pins:
            drivers[pins["L"]] = ("1'b0", False)
        elif kind.startswith("TIEHI") and "H" in pins:
            drivers[pins["H"]] = ("1'b0", True)

    def held_low(net):
        inverted = False
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            net, flip = drivers[net]
            inverted ^= flip
        return net in (scan_enable, "1'b0") and not inverted

    pieces = []
    start = 0
    count = 0
    for cell in cells:
        flop = re.fullmatch(r"SDFHx\d_ASAP7_75t_(\w+)", cell.group(2))
        if not flop:
            continue
        pins = cell.group(4)
        enable = re.search(r"\.SE\(([^)]*)\)", pins)
        name = cell.group(3).strip()
        if not enable or not held_low(enable.group(1).strip()):
            sys.exit(f"scan flop {name} has an SE pin that is not held low by {scan_enable}")
        kept = ",".join(part for part in re.split(r",(?=\s*\.)", pins) if not re.match(r"\s*\.S[EI]\(", part))
        pieces.append(text[start:cell.start()])
        pieces.append(f"{cell.group(1)}DFFHQNx1_ASAP7_75t_{flop.group(1)} {name} ({kept.strip()});")
        start = cell.end()
        count += 1
    pieces.append(text[start:])
    print(f"read {count} scan flops as plain flops, with {scan_enable} held low")
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser(description="Lay out an equivalence job of the RTL against one netlist.")
    parser.add_argument("--top", default="elmvale_csi")
    parser.add_argument("--reference", required=True, help="RTL reference and its .boxes file beside it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="stage folder of the synthesis run, as hints")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", help="a clock input, once for each (clk unless given)")
    parser.add_argument("--work", required=True, help="folder of the job, with no symbolic link on its path")
    parser.add_argument("--wall", type=int, default=3600, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--swap-gate", action="store_true", help="change one gate, to see the check fail")
    parser.add_argument("--model", action="append", default=[],
                        help="a cell netlist of a macro's model, read with the netlist in place of the macro's box")
    parser.add_argument("--clock-gates-as-enables", action="store_true",
                        help="let a library clock gate stand for an enable of what it clocks")
    parser.add_argument("--plain-scan-flops", action="store_true",
                        help="read scan flops whose SE pin is held low as plain flops")
    parser.add_argument("--swap-enables", nargs=2, metavar="GATE",
                        help="give two clock gates each other's enable, to see the check fail")
    args = parser.parse_args()
    clocks = args.clock or ["clk"]

    work = Path(args.work)
    if work.resolve() != work.absolute():
        sys.exit(f"{work} lies behind a symbolic link")
    inputs = work / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    # INPUTS
    reference = Path(args.reference)
    shutil.copy(reference, inputs / "reference.v")
    shutil.copy(f"{reference}.boxes", inputs / "reference.v.boxes")

    netlist = drop_output(Path(args.netlist).read_text(), args.top, SCAN_OUTPUTS)
    if args.swap_gate:
        netlist = swap_one_gate(netlist)
    if args.plain_scan_flops:
        netlist = plain_scan_flops(netlist, SCAN_ENABLE)
    if args.swap_enables:
        netlist = swap_enables(netlist, *args.swap_enables)
    (inputs / "netlist.v").write_text(netlist)

    models = []
    for model in args.model:
        models.append(f"in/{Path(model).name}")
        shutil.copy(model, inputs / Path(model).name)

    if args.stages:
        shutil.copytree(args.stages, inputs / "stages")

    # JOB
    # Where the reference holds an x, the netlist may give any value there.
    findings = Path(f"{reference}.findings")
    named = {line.split()[0] for line in findings.read_text().splitlines() if line.strip()} if findings.exists() else set()
    golden_x = "dont_care" if named & {"x", "undriven", "full_case", "parallel_case"} else "free"

    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    lines = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        f"  - {quoted(['in/netlist.v'] + models + ['in/reference.v.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(Path(lib).resolve() for lib in args.liberty)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        f"constants: {{{SCAN_ENABLE}: 0}}",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    if args.clock_gates_as_enables:
        lines.append("clock_gates: as_enables")
    if args.stages:
        lines.append("hints: ['in/stages']")
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

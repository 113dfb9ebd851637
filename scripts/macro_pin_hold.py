#!/usr/bin/env python3

import argparse
import gzip
import math
import os
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
VALUE = rf"(?:{NUMBER}|-?INF|NaN)"
LINES = {
    "layout": re.compile(r"^layout (\S+)$"),
    "parasitics": re.compile(r"^parasitics (\S+)$"),
    "constraints": re.compile(rf"^constraints (\S+) clock (\S+) period ({NUMBER})$"),
    "macro": re.compile(rf"^macro (\S+) clock ({VALUE}) ({VALUE}) registers (\d+) ({VALUE}) ({VALUE}) "
                        rf"others (\d+) hold_cells (\d+)$"),
    "clk_pin": re.compile(rf"^clk_pin (\S+)/(\S+) driver (\S+) master (\S+) slew ({VALUE}) ({VALUE}) ({VALUE}) "
                          rf"({VALUE}) arc (\S+) delay ({VALUE}) ({VALUE}) ({VALUE}) ({VALUE})$"),
    "pin": re.compile(rf"^pin (\S+)/(\S+) net (\S+) driver (\S+) hold ({VALUE}) setup ({VALUE}) from (\S+)$"),
    "read": re.compile(rf"^read (\S+)/(\S+) setup ({VALUE})$"),
    "hold_cells": re.compile(r"^hold_cells (\S+) total (\d+) cones (\d+)$"),
    "unannotated": re.compile(r"^unannotated (\d+) of (\d+) drivers ?(.*)$"),
    "end": re.compile(r"^end (\d+) macros$"),
}
ORDER = ["layout", "parasitics", "constraints"]


def value(text):
    return float(text.replace("INF", "inf").replace("NaN", "nan"))


def read_report(path):
    with open(path) as report:
        lines = report.read().splitlines()
    report = {"path": path, "macros": [], "end": None}
    for number, line in enumerate(lines, start=1):
        kind = next((name for name, pattern in LINES.items() if pattern.match(line)), None)
        if kind is None:
            raise ValueError(f"{path}:{number}: unparsed line: {line[:80]}")
        if report["end"] is not None:
            raise ValueError(f"{path}:{number}: line after the end line")
        if number <= len(ORDER) and kind != ORDER[number - 1]:
            raise ValueError(f"{path}:{number}: expected the {ORDER[number - 1]} line")
        fields = LINES[kind].match(line).groups()
        if kind in ORDER:
            report[kind] = fields
        elif kind == "macro":
            name, clock_early, clock_late, registers, register_early, register_late, others, holds = fields
            report["macros"].append({
                "name": name, "clock": (value(clock_early), value(clock_late)), "registers": int(registers),
                "register_clock": (value(register_early), value(register_late)), "others": int(others),
                "hold_cells": int(holds), "pins": [], "reads": [], "clk": None})
        elif kind == "clk_pin":
            if not report["macros"] or report["macros"][-1]["name"] != fields[0]:
                raise ValueError(f"{path}:{number}: clk pin outside its macro: {line[:80]}")
            if report["macros"][-1]["clk"] is not None or report["macros"][-1]["pins"]:
                raise ValueError(f"{path}:{number}: clk pin line out of place")
            _, pin, driver, master, *rest = fields
            report["macros"][-1]["clk"] = {
                "pin": pin, "driver": driver, "master": master, "slew": [value(text) for text in rest[:4]],
                "arc": rest[4], "delay": [value(text) for text in rest[5:]]}
        elif kind in ("pin", "read"):
            if not report["macros"] or report["macros"][-1]["name"] != fields[0]:
                raise ValueError(f"{path}:{number}: pin outside its macro: {line[:80]}")
            if kind == "pin":
                _, pin, net, driver, hold, setup, start = fields
                report["macros"][-1]["pins"].append({"pin": pin, "net": net, "driver": driver, "hold": value(hold),
                                                     "setup": value(setup), "start": start})
            else:
                report["macros"][-1]["reads"].append({"pin": fields[1], "setup": value(fields[2])})
        elif kind == "hold_cells":
            report["hold_cells"] = (fields[0], int(fields[1]), int(fields[2]))
        elif kind == "unannotated":
            report["unannotated"] = (int(fields[0]), int(fields[1]), fields[2])
        else:
            report["end"] = int(fields[0])
    if report["end"] is None or report["end"] != len(report["macros"]):
        raise ValueError(f"{path}: report is cut short ({len(report['macros'])} macros read)")
    for kind in ORDER + ["hold_cells", "unannotated"]:
        if kind not in report:
            raise ValueError(f"{path}: no {kind} line")
    for macro in report["macros"]:
        if macro["clk"] is None:
            raise ValueError(f"{path}: no clk pin line for {macro['name']}")
    return report


def middle(pair):
    return (pair[0] + pair[1]) / 2


def finite(numbers):
    return [number for number in numbers if math.isfinite(number)]


def figures(report, margin, macro_count):
    """Per-macro rows, overall figures and the faults of one report."""
    faults = []
    rows = []
    count, drivers, first = report["unannotated"]
    if count:
        faults.append(f"{count} of the {drivers} drivers on the macro paths have no parasitics, first {first}")
    for macro in report["macros"]:
        name = macro["name"]
        tied = [pin for pin in macro["pins"] if pin["driver"].startswith("TIE")]
        timed = [pin for pin in macro["pins"] if math.isfinite(pin["hold"])]
        untimed = [pin["pin"] for pin in macro["pins"] if pin not in tied and pin not in timed]
        if untimed:
            faults.append(f"{name}: {len(untimed)} input pins have no hold check, first {untimed[0]}")
        if not all(math.isfinite(time) for time in macro["clock"]):
            faults.append(f"{name}: the clock does not reach the clk pin")
        if not macro["registers"] or not all(math.isfinite(time) for time in macro["register_clock"]):
            faults.append(f"{name}: no register with a clock arrival launches into the pins")
        if not timed:
            rows.append({"name": name, "timed": 0})
            continue
        worst = min(timed, key=lambda pin: pin["hold"])
        reads = finite(read["setup"] for read in macro["reads"])
        rows.append({
            "name": name, "timed": len(timed), "tied": len(tied), "worst": worst,
            "below": [pin for pin in timed if pin["hold"] < margin],
            "setup_in": min(finite(pin["setup"] for pin in timed), default=math.inf),
            "setup_read": min(reads, default=math.inf), "reads": len(reads),
            "clock": middle(macro["clock"]), "register_clock": middle(macro["register_clock"]),
            "lead": middle(macro["register_clock"]) - middle(macro["clock"]), "registers": macro["registers"],
            "others": macro["others"], "hold_cells": macro["hold_cells"]})

    timed_rows = [row for row in rows if row["timed"]]
    if len(timed_rows) < macro_count:
        faults.append(f"{len(timed_rows)} macros have timed pins, not {macro_count}")
    below = [pin for row in timed_rows for pin in row["below"]]
    if below:
        worst_row = min(timed_rows, key=lambda row: row["worst"]["hold"])
        faults.append(f"{len(below)} macro pins hold by less than {margin:g} ps, worst "
                      f"{worst_row['worst']['hold']:.1f} ps at {worst_row['name']}/{worst_row['worst']['pin']}")
    overall = {}
    if timed_rows:
        worst_row = min(timed_rows, key=lambda row: row["worst"]["hold"])
        leads = [row["lead"] for row in timed_rows]
        overall = {
            "worst": worst_row["worst"]["hold"], "at": f"{worst_row['name']}/{worst_row['worst']['pin']}",
            "pins": sum(row["timed"] for row in timed_rows), "below": len(below),
            "lead_mean": sum(leads) / len(leads), "lead_min": min(leads), "lead_max": max(leads),
            "setup_in": min(row["setup_in"] for row in timed_rows),
            "setup_read": min(row["setup_read"] for row in timed_rows),
            "hold_cells": report["hold_cells"][1], "cone_cells": report["hold_cells"][2]}
    return rows, overall, faults


def worse(*numbers):
    return max(numbers) if all(math.isfinite(number) for number in numbers) else math.nan


def clock_pins(report):
    """Transition at each macro clk pin and the delay of the cell driving it, the worse of early and late."""
    rows = []
    faults = []
    for macro in report["macros"]:
        clk = macro["clk"]
        name = macro["name"]
        slew = clk["slew"]
        delay = clk["delay"]
        row = {"name": name, "master": clk["master"], "arc": "-", "rise": worse(slew[0], slew[1]),
               "fall": worse(slew[2], slew[3]), "delay_rise": worse(delay[0], delay[1]),
               "delay_fall": worse(delay[2], delay[3])}
        if clk["driver"] != "-" and clk["arc"] != "-":
            row["arc"] = f"{clk['arc'].rsplit('/', 1)[-1]}->{clk['driver'].rsplit('/', 1)[-1]}"
        row["transition"] = worse(row["rise"], row["fall"])
        row["delay"] = worse(row["delay_rise"], row["delay_fall"])
        if not (row["rise"] > 0 and row["fall"] > 0):
            faults.append(f"{name}: no transition at the clk pin")
        if clk["driver"] == "-":
            faults.append(f"{name}: the clk pin has {clk['master']}, not one driver")
        elif clk["master"] == "port":
            faults.append(f"{name}: the clk pin is driven from a port, not a cell")
        elif not (row["delay_rise"] > 0 and row["delay_fall"] > 0):
            faults.append(f"{name}: no rise and fall delay through {clk['master']} to the clk pin")
        rows.append(row)
    return rows, faults


def corner_clock_pins(reports):
    """The worst of each macro's clk figures over the modes of one corner."""
    merged = {}
    for report in reports:
        for row in clock_pins(report)[0]:
            if row["name"] not in merged:
                merged[row["name"]] = dict(row)
                continue
            kept = merged[row["name"]]
            for key in ("rise", "fall", "delay_rise", "delay_fall", "transition", "delay"):
                kept[key] = worse(kept[key], row[key])
    return list(merged.values())


def liberty_block(text, kind, name=None):
    """Body of the first group KIND (NAME) in TEXT, of any name if NAME is None, or None."""
    label = r"[^)]*" if name is None else rf"\s*\"?{re.escape(name)}\"?\s*"
    found = re.search(rf"\b{kind}\s*\({label}\)\s*{{", text)
    if not found:
        return None
    depth = 1
    for index in range(found.end(), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if not depth:
                return text[found.end():index]
    raise ValueError(f"group {kind} ({name}) is not closed")


def own_attribute(body, attribute):
    """A simple attribute of a group itself, not of the groups inside it."""
    depth = 0
    kept = []
    for character in body:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif not depth:
            kept.append(character)
    found = re.search(rf"(?:^|[;\s]){attribute}\s*:\s*\"?({NUMBER})\"?\s*;", "".join(kept))
    return float(found.group(1)) if found else None


def memory_slew_limit(path, cell, pin, default):
    """The clk pin's max_transition in the memory's Liberty view, in ps, and where the figure came from."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        text = re.sub(r"/\*.*?\*/", " ", liberty.read(), flags=re.S)
    unit = re.search(r"\btime_unit\s*:\s*\"1(ps|ns)\"", text)
    if not unit:
        raise ValueError(f"{path}: no time_unit of 1ps or 1ns")
    scale = 1000.0 if unit.group(1) == "ns" else 1.0
    cell_body = liberty_block(text, "cell", cell)
    if cell_body is None:
        raise ValueError(f"{path}: no cell {cell}")
    pin_body = liberty_block(cell_body, "pin", pin)
    if pin_body is None:
        raise ValueError(f"{path}: no pin {pin} in cell {cell}")
    own = own_attribute(pin_body, "max_transition")
    if own is not None:
        return own * scale, f"max_transition of {cell}/{pin} in {path}"
    library = own_attribute(liberty_block(text, "library") or "", "default_max_transition")
    said = (f"its default_max_transition is {library * scale:g} ps" if library is not None
            else "nor a default_max_transition")
    return default, f"{path} gives {cell}/{pin} no max_transition, {said}"


def short(name):
    found = re.search(r"g_bank\[(\d+)\]\.g_macro\[(\d+)\]", name)
    return f"bank {found.group(1)} macro {found.group(2)}" if found else name


def ps(number):
    return f"{number:.1f}" if math.isfinite(number) else "none"


def print_table(corner, mode, report, rows):
    constraints, clock, period = report["constraints"]
    print(f"{corner} {mode}: {report['layout'][0]} with {report['parasitics'][0]}, {constraints} "
          f"({clock}, {float(period):g} ps)")
    print(f"  {'macro':<18}{'pins':>5}{'tied':>5}{'hold (ps)':>11}  {'at':<12}{'setup in':>10}{'setup rd_out':>14}"
          f"{'clk (ps)':>10}{'registers (ps)':>16}{'lead (ps)':>11}{'hold cells':>12}")
    for row in rows:
        if not row["timed"]:
            print(f"  {short(row['name']):<18}{0:>5}  no timed pin")
            continue
        print(f"  {short(row['name']):<18}{row['timed']:>5}{row['tied']:>5}{ps(row['worst']['hold']):>11}  "
              f"{row['worst']['pin']:<12}{ps(row['setup_in']):>10}{ps(row['setup_read']):>14}{ps(row['clock']):>10}"
              f"{ps(row['register_clock']):>16}{row['lead']:>+11.1f}{row['hold_cells']:>12}")
    others = sum(row.get("others", 0) for row in rows)
    if others:
        print(f"  {others} launch points other than registers are left out of the register arrivals")


def summary_line(label, corner, mode, overall):
    if not overall:
        return f"{label:<9} {corner:<7}{mode:<7}  no timed pin"
    return (f"{label:<9} {corner:<7}{mode:<7}{ps(overall['worst']):>10}{overall['pins']:>6}"
            f"{overall['lead_mean']:>+10.1f}{overall['lead_min']:>+9.1f}{overall['lead_max']:>+9.1f}"
            f"{ps(overall['setup_in']):>10}{ps(overall['setup_read']):>9}{overall['cone_cells']:>8}"
            f"{overall['hold_cells']:>8}")


def print_clock_table(corner, rows):
    print(f"{corner} macro clk pins:")
    print(f"  {'macro':<18}{'driver':<24}{'arc':<12}{'transition (ps)':>16}{'driver delay (ps)':>20}")
    print(f"  {'':<54}{'rise':>8}{'fall':>8}{'rise':>12}{'fall':>8}")
    for row in rows:
        print(f"  {short(row['name']):<18}{row['master']:<24}{row['arc']:<12}{ps(row['rise']):>8}"
              f"{ps(row['fall']):>8}{ps(row['delay_rise']):>12}{ps(row['delay_fall']):>8}")


def clock_summary(rows):
    transitions = finite(row["transition"] for row in rows)
    delays = finite(row["delay"] for row in rows)
    worst = max(rows, key=lambda row: row["transition"] if math.isfinite(row["transition"]) else -math.inf)
    return {"transition": max(transitions, default=math.nan), "transition_least": min(transitions, default=math.nan),
            "delay": max(delays, default=math.nan), "delay_least": min(delays, default=math.nan),
            "at": short(worst["name"]), "count": len(rows),
            "masters": ",".join(sorted({row["master"] for row in rows}))}


def clock_summary_line(label, corner, overall):
    transitions = f"{ps(overall['transition_least'])} to {ps(overall['transition'])}"
    delays = f"{ps(overall['delay_least'])} to {ps(overall['delay'])}"
    return (f"{label:<10}{corner:<8}{ps(overall['transition']):>6}  {transitions:<16}{ps(overall['delay']):>6}  "
            f"{delays:<16}{overall['masters']}")


def clock_faults(corner, rows, limit, source, clock_corner, clock_limit):
    faults = []
    worst = clock_summary(rows)
    over = [row for row in rows if row["transition"] > limit]
    if over:
        faults.append(f"{corner}: {len(over)} macro clk pins have a transition over {limit:g} ps ({source}), worst "
                      f"{ps(worst['transition'])} ps at {worst['at']}")
    over = [row for row in rows if row["transition"] > clock_limit]
    if corner == clock_corner and over:
        faults.append(f"{corner}: {len(over)} macro clk pins have a transition over the sign-off clock slew limit of "
                      f"{clock_limit:g} ps, worst {ps(worst['transition'])} ps at {worst['at']}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold and setup at the SRAM pins, the macros' clock lead over their "
                                                 "registers and the hold cells, from the timer's reports")
    parser.add_argument("--reports", required=True, help="folder with CORNER/MODE.txt")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--macros", type=int, default=10, help="macros that must have timed pins")
    parser.add_argument("--hold-margin-ps", type=float, default=0.0, help="least hold slack at any macro pin")
    parser.add_argument("--label", default="level")
    parser.add_argument("--reference", help="folder of another level's reports, printed beside")
    parser.add_argument("--reference-label", default="reference")
    parser.add_argument("--memory-liberty", required=True, help="the memory's Liberty view")
    parser.add_argument("--memory-cell", default="fakeram_256x64")
    parser.add_argument("--slew-limit-ps", type=float,
                        help="most transition at a macro clk pin (the view's max_transition on it unless given)")
    parser.add_argument("--default-slew-limit-ps", type=float, default=227.0,
                        help="the limit where the view gives the clk pin no max_transition")
    parser.add_argument("--clock-slew-ps", type=float, default=60.0, help="sign-off clock slew limit")
    parser.add_argument("--clock-slew-corner", default="TT", help="corner of the sign-off clock slew limit")
    options = parser.parse_args()

    try:
        if options.slew_limit_ps is None:
            slew_limit, slew_source = memory_slew_limit(options.memory_liberty, options.memory_cell, "clk",
                                                        options.default_slew_limit_ps)
        else:
            slew_limit, slew_source = options.slew_limit_ps, "as given"
    except (OSError, ValueError) as error:
        print(f"FAIL macro clock slew: {error}")
        return 1

    faults = []
    summary = []
    reference = []
    clocks = {corner: [] for corner in options.corners}
    reference_clocks = {corner: [] for corner in options.corners}
    clock_faults_found = []
    layouts = set()
    try:
        for corner in options.corners:
            for mode in options.modes:
                report = read_report(os.path.join(options.reports, corner, f"{mode}.txt"))
                layouts.add(report["layout"][0])
                rows, overall, found = figures(report, options.hold_margin_ps, options.macros)
                print_table(corner, mode, report, rows)
                faults += [f"{corner} {mode}: {fault}" for fault in found]
                summary.append((corner, mode, overall))
                clocks[corner].append(report)
                clock_faults_found += [f"{corner} {mode}: {fault}" for fault in clock_pins(report)[1]]
                if options.reference:
                    other = read_report(os.path.join(options.reference, corner, f"{mode}.txt"))
                    reference.append((corner, mode, figures(other, options.hold_margin_ps, options.macros)[1]))
                    reference_clocks[corner].append(other)
    except (OSError, ValueError) as error:
        print(f"FAIL macro pin hold: {error}")
        return 1
    if len(layouts) != 1:
        faults.append(f"the reports come from {len(layouts)} layouts")

    print()
    print(f"{'level':<10}{'corner':<7}{'mode':<7}{'hold':>10}{'pins':>6}{'lead':>10}{'min':>9}{'max':>9}"
          f"{'setup in':>10}{'rd_out':>9}{'cones':>8}{'hold':>8}")
    print(f"{'':<24}{'(ps)':>10}{'':>6}{'mean (ps)':>10}{'(ps)':>9}{'(ps)':>9}{'(ps)':>10}{'(ps)':>9}"
          f"{'':>8}{'cells':>8}")
    for corner, mode, overall in summary:
        print(summary_line(options.label, corner, mode, overall))
    for corner, mode, overall in reference:
        print(summary_line(options.reference_label, corner, mode, overall))
    print("hold is the worst slack at an SRAM input pin, lead is the mean register clock arrival less the macro's, "
          "midway between early and late, and cones counts the hold cells in the fan-in of the macro pins. Setup is "
          "reported, not checked.")

    # CLOCK PINS OF THE MACROS
    print()
    clock_rows = {corner: corner_clock_pins(clocks[corner]) for corner in options.corners}
    for corner in options.corners:
        print_clock_table(corner, clock_rows[corner])
        clock_faults_found += clock_faults(corner, clock_rows[corner], slew_limit, slew_source,
                                           options.clock_slew_corner, options.clock_slew_ps)
    print()
    print(f"{'level':<10}{'corner':<8}{'clk transition (ps)':<24}{'driver delay (ps)':<24}driver")
    print(f"{'':<18}{'worst':>6}  {'range':<16}{'worst':>6}  range")
    for corner in options.corners:
        print(clock_summary_line(options.label, corner, clock_summary(clock_rows[corner])))
    for corner in options.corners:
        if reference_clocks[corner]:
            print(clock_summary_line(options.reference_label, corner,
                                     clock_summary(corner_clock_pins(reference_clocks[corner]))))
    print("transition is the worse of early and late, rise or fall, at a macro clk pin over both modes, delay the "
          "worse of early and late, rise or fall, over the driver's arcs into the pin, and range runs from the best "
          "macro to the worst.")
    print(f"transition limit {slew_limit:g} ps, {slew_source}")
    if options.clock_slew_corner in clock_rows:
        worst = clock_summary(clock_rows[options.clock_slew_corner])
        print(f"sign-off clock slew limit {options.clock_slew_ps:g} ps at {options.clock_slew_corner}: worst macro clk "
              f"pin {ps(worst['transition'])} ps at {worst['at']}")
    else:
        print(f"sign-off clock slew limit {options.clock_slew_ps:g} ps at {options.clock_slew_corner}: not read, "
              f"{options.clock_slew_corner} is not among the corners")

    for fault in faults:
        print(f"FAIL macro pin hold: {fault}")
    for fault in clock_faults_found:
        print(f"FAIL macro clock slew: {fault}")
    if not faults:
        worst = min(summary, key=lambda entry: entry[2]["worst"])
        print(f"PASS macro pin hold: {sum(entry[2]['pins'] for entry in summary[:1])} pins of {options.macros} macros "
              f"in {len(summary)} reports, worst {worst[2]['worst']:.1f} ps ({worst[0]} {worst[1]}) against "
              f"{options.hold_margin_ps:g} ps")
    if not clock_faults_found:
        worst = max(options.corners, key=lambda corner: clock_summary(clock_rows[corner])["transition"])
        print(f"PASS macro clock slew: {len(clock_rows[worst])} clk pins at {' '.join(options.corners)}, worst "
              f"{clock_summary(clock_rows[worst])['transition']:.1f} ps ({worst}) against {slew_limit:g} ps")
    return 1 if faults or clock_faults_found else 0


if __name__ == "__main__":
    sys.exit(main())

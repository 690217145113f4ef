import argparse
import gzip
import re
import sys
import textwrap

WORKLOADS = ("full", "half", "idle")
NAMES = {"full": "full load", "half": "half load", "idle": "idle"}
PREFIX = {"full": "full_load", "half": "half_load", "idle": "idle"}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
NUMBER = r"([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)"


class CheckError(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# SIMULATION LOG
def window(path, workload, cycles, period_ps):
    text = read(path)
    if "BENCH FAIL" in text:
        raise CheckError(f"{path}: the bench failed: {re.search(r'BENCH FAIL.*', text).group(0)}")
    match = re.search(r"^POWER WINDOW (\w+) cycles (\d+) begin_ps (\d+) end_ps (\d+) "
                      r"in_words (\d+) out_words (\d+)$", text, re.M)
    if not match:
        raise CheckError(f"{path}: no activity window, the simulation did not reach it")
    name, count, begin, end, in_words, out_words = match.group(1), *map(int, match.groups()[1:])
    if name != workload:
        raise CheckError(f"{path}: the window is of run {name}, not {workload}")
    if count != cycles:
        raise CheckError(f"{path}: {count} cycles in the window, every workload needs {cycles}")
    period = (end - begin) / count
    if abs(period - period_ps) > 0.01 * period_ps:
        raise CheckError(f"{path}: the clock ran at {period:.1f} ps, not within 1% of {period_ps} ps")

    # The window must hold the traffic that names the workload.
    expected = {"full": (count, count), "half": (count // 2, count // 2), "idle": (count, 0)}[workload]
    if (in_words, out_words) != expected:
        raise CheckError(f"{path}: {in_words} input and {out_words} output words in the window, "
                         f"the {workload} workload has {expected[0]} and {expected[1]}")
    return period


# LIBERTY CONDITIONS
def conditions(path):
    found = {}
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            for number, line in enumerate(handle):
                match = re.match(r"\s*library\s*\(\s*\"?(\w+)", line)
                if match and "name" not in found:
                    found["name"] = match.group(1)
                match = re.match(r"\s*nom_(voltage|temperature)\s*:\s*" + NUMBER + r"\s*;", line)
                if match and match.group(1) not in found:
                    found[match.group(1)] = float(match.group(2))
                if len(found) == 3 or number > 2000:
                    break
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if len(found) != 3:
        raise CheckError(f"{path}: no library name, nominal voltage or temperature in its header")
    return found["name"], found["voltage"], found["temperature"]


# POWER SESSION LOG
def section(text, path, start, end):
    match = re.search(rf"^{start}\n(.*?)^{end}", text, re.M | re.S)
    if not match:
        raise CheckError(f"{path}: no section from '{start}' to '{end}'")
    return match.group(1).splitlines()


def group_rows(lines, path):
    rows = {}
    for line in lines:
        if not line.strip() or re.fullmatch(r"-+", line.strip()):
            continue
        if re.fullmatch(r"Group\s+Internal\s+Switching\s+Leakage\s+Total", line.strip()):
            continue
        if re.fullmatch(r"(Power\s+){3}Power \(Watts\)", line.strip()):
            continue
        if re.fullmatch(r"(\s+[0-9.]+%){3}", line):
            continue
        match = re.fullmatch(rf"(\w+) +{NUMBER} +{NUMBER} +{NUMBER} +{NUMBER} +[0-9.]+%", line.strip())
        if not match or match.group(1) not in GROUPS + ("Total",):
            raise CheckError(f"{path}: cannot parse the power report line '{line}'")
        if match.group(1) in rows:
            raise CheckError(f"{path}: the power report has two {match.group(1)} rows")
        internal, switching, leakage, total = (1000.0 * float(value) for value in match.groups()[1:])
        rows[match.group(1)] = {"internal": internal, "switching": switching, "leakage": leakage, "total": total}
    for group in GROUPS + ("Total",):
        if group not in rows:
            raise CheckError(f"{path}: no {group} row in the power report")
    summed = sum(rows[group]["total"] for group in GROUPS)
    if abs(summed - rows["Total"]["total"]) > 1e-3 * max(summed, 1e-9):
        raise CheckError(f"{path}: the groups add up to {summed:.4f} mW, the report's total is "
                         f"{rows['Total']['total']:.4f} mW")
    return rows


def instance_rows(lines, path, expected):
    totals = {}
    for line in lines:
        if not line.strip() or re.fullmatch(r"-+", line.strip()):
            continue
        if re.fullmatch(r"Internal\s+Switching\s+Leakage\s+Total", line.strip()):
            continue
        if re.fullmatch(r"(Power\s+){3}Power \(Watts\)", line.strip()):
            continue
        match = re.fullmatch(rf"{NUMBER} +{NUMBER} +{NUMBER} +{NUMBER} +(\S+)", line.strip())
        if not match:
            raise CheckError(f"{path}: cannot parse the SRAM power line '{line}'")
        totals[match.group(5)] = 1000.0 * float(match.group(4))
    if len(totals) != expected:
        raise CheckError(f"{path}: {len(totals)} SRAMs in the instance report, the session found {expected}")
    return totals


def power(path, corner, workload, annotated_min):
    text = read(path)
    if not re.search(rf"^POWER DONE {workload}$", text, re.M):
        raise CheckError(f"{path}: the power session of {workload} did not finish")
    match = re.search(r"^POWER CORNER (\w+)$", text, re.M)
    if not match or match.group(1) != corner:
        raise CheckError(f"{path}: the session is not of corner {corner}")
    libraries = {"cells": [], "sram": []}
    for kind, library in re.findall(r"^POWER LIBERTY (cells|sram) (\S+)$", text, re.M):
        libraries[kind].append(library)
    if not libraries["cells"] or not libraries["sram"]:
        raise CheckError(f"{path}: the session names no cell or no SRAM Liberty")

    # Pins by the source of their activity
    counts = {}
    block = re.search(r"^Annotated \d+ pin activities\.\n((?:\w+ +\d+\n)+)", text, re.M)
    if not block:
        raise CheckError(f"{path}: no activity annotation report")
    for line in block.group(1).splitlines():
        origin, count = line.split()
        counts[origin] = int(count)
    pins = sum(counts.values())
    share = 100.0 * counts.get("vcd", 0) / pins if pins else 0.0
    if share < annotated_min:
        raise CheckError(f"{path}: the simulation gives the activity of {share:.1f}% of {pins} pins, "
                         f"at least {annotated_min}% are needed")

    match = re.search(r"^POWER CLOCK GATED OWN (\d+)$", text, re.M)
    if not match:
        raise CheckError(f"{path}: no check of the gated clock pins")
    if int(match.group(1)):
        raise CheckError(f"{path}: {match.group(1)} clock pins behind a clock gate take an activity that the "
                         f"simulation did not give")

    groups = group_rows(section(text, path, "POWER GROUPS", r"POWER SRAM INSTANCES \d+"), path)
    match = re.search(r"^POWER SRAM INSTANCES (\d+)$", text, re.M)
    srams = instance_rows(section(text, path, r"POWER SRAM INSTANCES \d+", "POWER DONE"), path,
                          int(match.group(1)))
    sram_total = sum(srams.values())
    if abs(sram_total - groups["Macro"]["total"]) > 1e-3 * max(sram_total, 1e-9):
        raise CheckError(f"{path}: the SRAMs take {sram_total:.4f} mW, the Macro group "
                         f"{groups['Macro']['total']:.4f} mW, so it holds more than the SRAMs")
    return {"share": share, "groups": groups, "srams": len(srams), "libraries": libraries}


# PARTS
# Cells are the registers, logic and pads, without the clock tree and the SRAMs.
def split(groups):
    def whole(*names):
        return sum(groups[name]["total"] for name in names)

    parts = {
        "cells": whole("Sequential", "Combinational", "Pad"),
        "clock": whole("Clock"),
        "sram": whole("Macro"),
        "leakage": sum(groups[name]["leakage"] for name in ("Sequential", "Combinational", "Clock", "Pad")),
    }
    parts["standard"] = parts["cells"] + parts["clock"]
    parts["total"] = parts["standard"] + parts["sram"]
    return parts


# Idle is judged on the standard cells with their clock tree and half load on the total with the
# SRAMs. The other reading of each is given for information.
RATIOS = (
    ("idle", "idle_power_pct", "standard", True, "standard cells with the clock tree, SRAMs left out"),
    ("half", "half_load_power_pct", "total", True, "total power, SRAMs included"),
    ("idle", "idle_total_pct", "total", False, "total power, SRAMs included"),
    ("half", "half_load_cells_pct", "standard", False, "standard cells with the clock tree, SRAMs left out"),
)


def describe(kind, libraries, corner_conditions):
    named = []
    for library in libraries:
        name, voltage, temperature = conditions(library)
        if kind == "cells" and (voltage, temperature) != corner_conditions:
            raise CheckError(f"{library}: {name} is at {voltage:g} V, {temperature:g} C, the corner is at "
                             f"{corner_conditions[0]:g} V, {corner_conditions[1]:g} C")
        named.append((name, voltage, temperature))
    return named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", nargs=2, action="append", metavar=("WORKLOAD", "LOG"), required=True)
    parser.add_argument("--power", nargs=3, action="append", metavar=("CORNER", "WORKLOAD", "LOG"), required=True)
    parser.add_argument("--corner", nargs=3, action="append", metavar=("NAME", "VOLTS", "CELSIUS"), required=True)
    parser.add_argument("--judged", required=True)
    parser.add_argument("--check", nargs="+", choices=("idle", "half"), required=True)
    parser.add_argument("--idle-max", type=float, required=True)
    parser.add_argument("--half-max", type=float, required=True)
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--annotated-min", type=float, required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    corners = {name: (float(volts), float(celsius)) for name, volts, celsius in args.corner}
    if args.judged not in corners:
        print(f"POWER FAIL: the judged corner {args.judged} is not among {' '.join(corners)}")
        return 2
    limits = {"idle": args.idle_max, "half": args.half_max}
    sims = dict(args.sim)
    logs = {(corner, workload): path for corner, workload, path in args.power}

    lines = []
    try:
        source = [line for line in read(args.source).splitlines() if re.match(r"(top|block) ", line)]
        if not source:
            raise CheckError(f"{args.source} names no netlist")
        for workload in WORKLOADS:
            if workload not in sims:
                raise CheckError(f"no simulation log of {workload}")
            window(sims[workload], workload, args.cycles, args.period_ps)

        parts = {}
        described = {}
        for corner in corners:
            for workload in WORKLOADS:
                if (corner, workload) not in logs:
                    raise CheckError(f"no power session of {workload} at {corner}")
                session = power(logs[corner, workload], corner, workload, args.annotated_min)
                parts[corner, workload] = split(session["groups"])
                parts[corner, workload]["share"] = session["share"]
                parts[corner, workload]["srams"] = session["srams"]
                if corner not in described:
                    described[corner] = {kind: describe(kind, session["libraries"][kind], corners[corner])
                                         for kind in ("cells", "sram")}
    except CheckError as error:
        print(f"POWER FAIL: {error}")
        return 1

    # TABLE
    lines.append(f"Power of the routed block over {args.cycles} cycles a workload at {args.period_ps} ps, "
                 f"activity from the simulation of the routed netlists")
    lines.append("")
    lines.append("Netlists and parasitics:")
    lines += [f"  {line}" for line in source]
    lines.append("")
    lines.append("Corners:")
    estimate = False
    for corner, (volts, celsius) in corners.items():
        role = "judged" if corner == args.judged else "information"
        cells = ", ".join(name for name, _, _ in described[corner]["cells"])
        lines.append(f"  {corner} ({role}), standard cells at {volts:g} V, {celsius:g} C:")
        lines += textwrap.wrap(cells, width=100, initial_indent="    ", subsequent_indent="    ")
        srams = described[corner]["sram"]
        typical = [entry for entry in srams if (entry[1], entry[2]) != (volts, celsius)]
        estimate = estimate or bool(typical)
        views = ", ".join(f"{name} at {voltage:g} V, {temperature:g} C" for name, voltage, temperature in srams)
        note = ", their only view, which is typical, so the SRAM figures are estimates (*)" if typical else ""
        lines += textwrap.wrap(f"SRAMs: {views}{note}", width=100, initial_indent="    ", subsequent_indent="    ")
    lines.append("")
    lines.append("Cells are the registers, logic and pads. The clock tree is report_power's Clock group: every")
    lines.append("cell whose outputs all drive the clock network (tree buffers, inverters and clock gates) with")
    lines.append("the wires that it drives. Flops count their clock pins under cells. Leakage is that of the")
    lines.append("cells and the clock tree.")
    lines.append("")
    sram_head = "SRAM*" if estimate else "SRAM"
    header = (f"{'corner':<8}{'workload':<11}{'cells':>10}{'clock tree':>12}{sram_head:>10}{'total':>10}"
              f"{'leakage':>10}{'annotated':>11}")
    lines.append(header + "   (mW)")
    lines.append("-" * len(header))
    for corner in corners:
        for workload in WORKLOADS:
            part = parts[corner, workload]
            lines.append(f"{corner:<8}{NAMES[workload]:<11}{part['cells']:>10.2f}{part['clock']:>12.2f}"
                         f"{part['sram']:>10.2f}{part['total']:>10.2f}{part['leakage']:>10.3f}"
                         f"{part['share']:>10.1f}%")
    lines.append("")

    failed = []
    header = f"{'ratio':<24}{'includes':<52}" + "".join(f"{corner:>9}" for corner in corners) + f"{'target':>10}"
    lines.append(header)
    lines.append("-" * len(header))
    figures = []
    for workload, figure, part, judged, includes in RATIOS:
        row = f"{NAMES[workload] + ' / full load':<24}{includes + ('*' if part == 'total' and estimate else ''):<52}"
        for corner in corners:
            full = parts[corner, "full"][part]
            if full <= 0.0:
                print(f"POWER FAIL: no {part} power at full load at {corner}")
                return 1
            percent = 100.0 * parts[corner, workload][part] / full
            row += f"{percent:>8.2f}%"
            figures.append((f"{corner}_{figure}", percent))
            if judged and corner == args.judged and workload in args.check and percent > limits[workload]:
                failed.append(f"{corner}_{figure} is {percent:.2f}, the target is at most "
                              f"{limits[workload]:g}% of full load")
        row += f"{'<= ' + format(limits[workload], 'g') + '%':>10}" if judged else f"{'none':>10}"
        lines.append(row)
    lines.append("")
    lines.append(f"Judged at {args.judged}: {' and '.join(NAMES[workload] for workload in args.check)}, each on the "
                 f"first row that names it. The rows without a target are for information.")
    if estimate:
        lines.append("(*) rests on the SRAMs' typical-only view, an estimate.")

    with open(args.table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print()
    for corner in corners:
        for workload in WORKLOADS:
            for part in ("cells", "clock", "sram", "total"):
                print(f"FIGURE {corner}_{PREFIX[workload]}_{part}_mw {parts[corner, workload][part]:.3f}")
    for name, value in figures:
        print(f"FIGURE {name} {value:.2f}")
    print(f"power: table in {args.table}")
    if failed:
        for message in failed:
            print(f"POWER FAIL: {message}")
        return 1
    print(f"POWER PASS {' '.join(args.check)} at {args.judged}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

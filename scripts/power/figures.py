import argparse
import re
import sys

WORKLOADS = ("full", "half", "idle")
PREFIX = {"full": "full_load", "half": "half_load", "idle": "idle"}
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
NUMBER = r"([-+0-9.eE]+)"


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


# POWER SESSION LOG
def power(path, workload, annotated_min):
    text = read(path)
    if not re.search(rf"^POWER DONE {workload}$", text, re.M):
        raise CheckError(f"{path}: the power session of {workload} did not finish")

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

    groups = {}
    for group in GROUPS:
        match = re.search(rf"^{group} +{NUMBER} +{NUMBER} +{NUMBER} +{NUMBER} +[0-9.]+%$", text, re.M)
        if not match:
            raise CheckError(f"{path}: no {group} row in the power report")
        internal, switching, leakage, total = (1000.0 * float(value) for value in match.groups())
        groups[group] = {"internal": internal, "switching": switching, "leakage": leakage, "total": total}
    summed = sum(groups[group]["total"] for group in GROUPS[:-1])
    if abs(summed - groups["Total"]["total"]) > 1e-3 * max(summed, 1e-9):
        raise CheckError(f"{path}: the groups add up to {summed:.4f} mW, the report's total is "
                         f"{groups['Total']['total']:.4f} mW")
    return share, groups


# STANDARD-CELL POWER
# Macros are left out, because the specification counts each SRAM on its own.
def split(groups):
    def dynamic(group):
        return groups[group]["internal"] + groups[group]["switching"]

    parts = {
        "clock": dynamic("Clock"),
        "register": dynamic("Sequential"),
        "logic": dynamic("Combinational") + dynamic("Pad"),
        "leakage": sum(groups[group]["leakage"] for group in ("Sequential", "Combinational", "Clock", "Pad")),
    }
    parts["total"] = sum(parts.values())
    return parts


def main():
    parser = argparse.ArgumentParser()
    for workload in WORKLOADS:
        parser.add_argument(f"--{workload}-sim", required=True)
        parser.add_argument(f"--{workload}-power", required=True)
    parser.add_argument("--check", nargs="+", choices=("idle", "half"), required=True)
    parser.add_argument("--idle-max", type=float, required=True)
    parser.add_argument("--half-max", type=float, required=True)
    parser.add_argument("--cycles", type=int, required=True)
    parser.add_argument("--period-ps", type=float, required=True)
    parser.add_argument("--annotated-min", type=float, required=True)
    parser.add_argument("--source", required=True)
    args = parser.parse_args()

    try:
        for line in read(args.source).splitlines():
            print(f"power: {line}")
        parts = {}
        for workload in WORKLOADS:
            window(getattr(args, f"{workload}_sim"), workload, args.cycles, args.period_ps)
            share, groups = power(getattr(args, f"{workload}_power"), workload, args.annotated_min)
            parts[workload] = split(groups)
            print(f"power: {workload}, {args.cycles} cycles, activity of {share:.1f}% of the pins from the "
                  f"simulation, macros left out ({groups['Macro']['total']:.2f} mW by their Liberty)")
            for part in ("total", "clock", "register", "logic", "leakage"):
                name = "power" if part == "total" else part
                print(f"FIGURE {PREFIX[workload]}_{name}_mw {parts[workload][part]:.3f}")
    except CheckError as error:
        print(f"POWER FAIL: {error}")
        return 1

    full = parts["full"]["total"]
    if full <= 0.0:
        print("POWER FAIL: no standard-cell power at full load")
        return 1
    failed = False
    for workload, figure, limit in (("idle", "idle_power_pct", args.idle_max),
                                    ("half", "half_load_power_pct", args.half_max)):
        percent = 100.0 * parts[workload]["total"] / full
        print(f"FIGURE {figure} {percent:.2f}")
        if workload in args.check and percent > limit:
            print(f"POWER FAIL: {figure} is {percent:.2f}, the target is at most {limit:g}% of full load")
            failed = True
    if failed:
        return 1
    print(f"POWER PASS {' '.join(args.check)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

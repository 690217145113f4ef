#!/usr/bin/env python3
import argparse
import collections
import glob
import os
import re
import sys

STAGES = [
    ("synth", "synthesized"),
    ("floorplan", "floorplan"),
    ("place", "placed"),
    ("cts", "clock tree"),
    ("route", "routed"),
    ("final", "final"),
]

# Steps inside a stage, in flow order, to date the flow's own instances
STEPS = [
    ("floorplan", "floorplan"),
    ("global_place", "global placement"),
    ("place_repair", "placement repair"),
    ("place", "placement repair"),
    ("cts", "clock tree stage"),
    ("route", "routing"),
    ("final", "ECO stage"),
]

UNITS = [
    ("input port registers", r"column\[\d+\]\.input_row\["),
    ("column valids and clears", r"column\[\d+\]\.(word_valid|column_clear|strip_clear)\b"),
    ("broadcast", r"column\[\d+\]\.(cosine|sine)\b"),
    ("tile settings copies", r"column\[\d+\]\.row\[\d+\]\.(inv_scale|radius_sq|clip_max|u_gate_settings)\b"),
    ("output registers", r"u_span\.(column\[\d+\]\.(output_word|u_gate_output)|out_valid)\b"),
    ("correction", r"u_span\.(column\[\d+\]\.(corrected_word|turn_select|correct_valid|u_gate_correct|u_gate_stage)|corrected_valid)\b"),
    ("span read", r"u_span\.(column\[\d+\]\.(read_word|read_valid|u_gate_read|issued|issued_origin)|read_word_valid|issued_valid)\b"),
    ("span write", r"u_span\."),
    ("checker", r"(u_checker\.|pilot_dec\[|u_gate_pilot_dec\b)"),
    ("reduction", r"u_reduce\."),
    ("loop", r"u_loop\."),
    ("settings receiver", r"u_link\."),
    ("APB", r"u_apb\."),
    ("control", r"(u_seq\.|(checker|loop|reduce|span)_clear\b|word_taken\b)"),
]
UNIT_RULES = [(unit, re.compile(pattern)) for unit, pattern in UNITS]

ANONYMOUS = re.compile(r"_\d+_$")
BUFFER_MASTER = re.compile(r"(BUF|HB\d|CKBUF)")
REPAIR_PREFIXES = ("rebuffer", "split", "gain", "wire")
LIMIT_PREFIXES = ("load_slew", "max_length", "max_cap", "max_fanout")


def fail(message):
    print(f"area: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


def bus_bits(name):
    return re.sub(r"\[\d+\]", "[]", name)


def macro_group(name):
    return re.sub(r"_\d+", "_*", bus_group(name))


def bus_group(name):
    return bus_bits(re.sub(r"\$.*", "", name))


# CELL VIEWS
class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}

    @property
    def area(self):
        return self.width * self.height


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = words[1].rstrip(";")
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "PIN":
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and pin is not None:
                master.pins[pin] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1:
                if words[1] == master.name:
                    master = None
                elif pin is not None and re.sub(r"\[\d+\]$", "", words[1]) == pin:
                    pin = None
    return masters


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.places = {}
        self.ports = {}
        self.unit = 1000.0


def read_def(path, with_places=False):
    layout = Layout(path)
    section = None
    entry = []
    declared = None
    closed = False
    with open_or_fail(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.unit = float(words[3])
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                    if section == "COMPONENTS":
                        declared = int(words[1])
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                closed = closed or section == "COMPONENTS"
                section = None
                continue
            entry.extend(words)
            if entry[-1] != ";":
                continue
            if section == "COMPONENTS":
                name = unescape_def(entry[1])
                layout.masters[name] = entry[2]
                if with_places:
                    layout.places[name] = placement(entry)
            elif with_places:
                layout.ports[unescape_def(entry[1])] = placement(entry)
            entry = []
    if not layout.masters:
        fail(f"{path} holds no components")
    if not closed or len(layout.masters) != declared:
        fail(f"{path}: {len(layout.masters)} components read of {declared} declared")
    return layout


def open_or_fail(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def placement(entry):
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in entry:
            at = entry.index(keyword)
            return int(entry[at + 2]), int(entry[at + 3]), entry[at + 5]
    return None


# VERILOG
class Netlist:
    def __init__(self, path):
        self.path = path
        self.masters = {}
        self.pins = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.inputs = set()
        self.outputs = set()


INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]$.]+)\s*=\s*(\\\S+\s|[\w\[\]$.]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "wire", "assign", "endmodule", "inout", "reg"}


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    names = []
    for part in parts:
        part = part.strip()
        if part.startswith("\\"):
            part = part[1:]
        names.append(None if (not part or "'" in part) else part)
    return names


def read_verilog(path, masters):
    netlist = Netlist(path)
    text = read_text(path)
    for direction, high, low, name in PORT.findall(text):
        bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        (netlist.inputs if direction == "input" else netlist.outputs).update(bits)
    for master_name, name, body in INSTANCE.findall(text):
        if master_name in KEYWORDS:
            continue
        name = name[1:] if name.startswith("\\") else name
        master = masters.get(master_name)
        if master is None:
            fail(f"{path}: {name} is a {master_name}, which no LEF describes")
        netlist.masters[name] = master_name
        pins = {}
        for pin, expression in CONNECTION.findall(body):
            nets = net_names(expression)
            for index, net in enumerate(nets):
                pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                if net is None:
                    continue
                pins[pin_name] = net
                if master.pins.get(pin) == "OUTPUT":
                    netlist.driver[net] = (name, pin_name)
                else:
                    netlist.loads[net].append((name, pin_name))
        netlist.pins[name] = pins
    for target, source in ASSIGN.findall(text):
        target, source = target.strip().lstrip("\\"), source.strip().lstrip("\\")
        if target in netlist.outputs:
            netlist.loads[source].append((None, target))
    if not netlist.masters:
        fail(f"{path} holds no instances")
    return netlist


# UNITS OF THE SYNTHESIZED LOGIC
def tied(netlist, name):
    sources = [netlist.driver.get(net, (None,))[0] for pin, net in netlist.pins[name].items() if netlist.driver.get(net, (None,))[0] != name]
    return bool(sources) and all(source and netlist.masters[source].startswith("TIE") for source in sources)


def named_unit(name):
    for unit, rule in UNIT_RULES:
        if rule.match(name):
            return unit
    return None


def assign_units(netlist, macros):
    units = {}
    for name, master in netlist.masters.items():
        if master in macros or ANONYMOUS.match(name):
            continue
        unit = named_unit(name)
        if unit is None and not master.startswith("TIE"):
            fail(f"{netlist.path}: no unit for {name}")
        units[name] = unit

    anonymous = [name for name in netlist.masters if ANONYMOUS.match(name) and netlist.masters[name] not in macros]

    # Nearest named register downstream: a wave backwards from every named instance
    wave = collections.deque(sorted((name, unit) for name, unit in units.items() if unit))
    found = {}
    while wave:
        name, unit = wave.popleft()
        for pin, net in netlist.pins[name].items():
            source = netlist.driver.get(net)
            if source is None:
                continue
            driver = source[0]
            if driver in found or driver in units or not ANONYMOUS.match(driver):
                continue
            found[driver] = unit
            wave.append((driver, unit))

    # Else the nearest named driver upstream
    wave = collections.deque(sorted((name, unit) for name, unit in units.items() if unit))
    upstream = {}
    while wave:
        name, unit = wave.popleft()
        for pin, net in netlist.pins[name].items():
            if netlist.driver.get(net, (None,))[0] != name:
                continue
            for load, _ in netlist.loads.get(net, []):
                if load is None or load in upstream or load in found or load in units or not ANONYMOUS.match(load):
                    continue
                upstream[load] = unit
                wave.append((load, unit))

    missing = []
    for name in anonymous:
        unit = found.get(name) or upstream.get(name)
        if netlist.masters[name].startswith("TIE"):
            continue
        # Synthesis buffers the constant of an unused scan output, and the floorplan makes it a tie cell
        if unit is None and tied(netlist, name):
            unit = "tie cells"
        if unit is None:
            missing.append(name)
        units[name] = unit
    if missing:
        fail(f"{netlist.path}: no unit reached from {len(missing)} cells: {' '.join(missing[:20])}")
    return units


# ORIGINS
def flow_family(name, master):
    if master.startswith("TIE"):
        return "tie cells"
    if name.startswith("clock_pad"):
        return "clock balance delays"
    if name.startswith("clock_"):
        return "clock trunk, taps and delay cells"
    if name.startswith(("clkbuf", "clkload")):
        return "clock tree builder buffers"
    if name.startswith("hold"):
        return "hold pads"
    if name.startswith(("input", "output")) or name == "rst_n_buffer":
        return "port buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if name.startswith(LIMIT_PREFIXES):
        return "slew, load and length buffers"
    if name.startswith("remap"):
        return "logic rebuilt by repair"
    return None


DATED = ("hold pads", "port buffers", "repair buffers", "slew, load and length buffers", "logic rebuilt by repair")
PHYSICAL = ("taps and end caps", "fill and decap")


def physical_kind(name, master):
    if master.startswith("TAPCELL"):
        return "taps and end caps"
    if master.startswith(("FILLER", "DECAP")):
        return "fill and decap"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--global-place", required=True)
    parser.add_argument("--place-repair", required=True)
    parser.add_argument("--place", required=True)
    parser.add_argument("--cts", required=True)
    parser.add_argument("--route", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--final-netlist", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF file or folder")
    parser.add_argument("--run", default="", help="commit and build that the figures come from")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    lef_files = []
    for entry in options.lef:
        if not os.path.exists(entry):
            fail(f"no LEF at {entry}")
        lef_files.extend(sorted(glob.glob(os.path.join(entry, "*.lef"))) if os.path.isdir(entry) else [entry])
    masters = read_lefs(lef_files)
    macros = {name for name, master in masters.items() if master.kind.startswith("BLOCK")}

    synth = read_verilog(options.synth, masters)
    units = assign_units(synth, macros)

    layouts = {
        "floorplan": read_def(options.floorplan),
        "global_place": read_def(options.global_place),
        "place_repair": read_def(options.place_repair),
        "place": read_def(options.place, with_places=True),
        "cts": read_def(options.cts),
        "route": read_def(options.route),
        "final": read_def(options.final),
    }
    final_netlist = read_verilog(options.final_netlist, masters)

    for layout in layouts.values():
        unknown = sorted({master for master in layout.masters.values() if master not in masters})
        if unknown:
            fail(f"{layout.path}: masters that no LEF describes: {' '.join(unknown[:10])}")

    # The final netlist must hold the final DEF's cells, less the physical ones
    final_cells = {name for name, master in layouts["final"].masters.items() if not physical_kind(name, master)}
    if final_cells != set(final_netlist.masters):
        only_def = sorted(final_cells - set(final_netlist.masters))
        only_netlist = sorted(set(final_netlist.masters) - final_cells)
        fail(f"final DEF and netlist differ: {len(only_def)} only in the DEF ({' '.join(only_def[:5])}), "
             f"{len(only_netlist)} only in the netlist ({' '.join(only_netlist[:5])})")

    first_step = {}
    for step, label in STEPS:
        for name in layouts[step].masters:
            first_step.setdefault(name, label)

    def area(master):
        return masters[master].area

    scan_delta = {}
    for name, master in layouts["floorplan"].masters.items():
        before = synth.masters.get(name)
        if before and before.startswith("DFF") and master.startswith("SDF"):
            scan_delta[name] = area(master) - area(before)

    stage_cells = {"synth": synth.masters}
    stage_cells.update({stage: layouts[stage].masters for stage, _ in STAGES[1:]})

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(lambda: collections.defaultdict(int))
    totals = {}
    origin_of = {}
    for stage, _ in STAGES:
        unmatched = []
        total = 0.0
        for name, master in stage_cells[stage].items():
            if master in macros:
                continue
            physical = physical_kind(name, master)
            if physical:
                table[physical][stage] += area(master)
                counts[physical][stage] += 1
                continue
            total += area(master)
            if name in synth.masters and not master.startswith("TIE"):
                unit = units.get(name)
                if unit is None:
                    unmatched.append(name)
                    continue
                base = area(synth.masters[name])
                table[unit][stage] += base
                counts[unit][stage] += 1
                origin = unit
                swapped = scan_delta.get(name, 0.0)
                if swapped and stage != "synth":
                    table["scan swap"][stage] += swapped
                    counts["scan swap"][stage] += 1
                resized = area(master) - base - (swapped if stage != "synth" else 0.0)
                if abs(resized) > 1e-9:
                    table["sizing"][stage] += resized
                    counts["sizing"][stage] += 1
            else:
                family = flow_family(name, master)
                if family is None:
                    unmatched.append(name)
                    continue
                origin = f"{family}, {first_step.get(name, 'synthesis')}" if family in DATED else family
                table[origin][stage] += area(master)
                counts[origin][stage] += 1
            if stage == "final":
                origin_of[name] = origin
        if unmatched:
            fail(f"{stage}: {len(unmatched)} instances of no origin: {' '.join(sorted(unmatched)[:20])}")
        totals[stage] = total
        cells = sum(counts[origin][stage] for origin in counts if origin not in PHYSICAL + ("scan swap", "sizing"))
        expected = sum(1 for name, master in stage_cells[stage].items() if master not in macros and not physical_kind(name, master))
        if cells != expected:
            fail(f"{stage}: {cells} instances have an origin, of {expected}")

    for stage, _ in STAGES:
        summed = sum(row[stage] for origin, row in table.items() if origin not in PHYSICAL)
        if abs(summed - totals[stage]) > 1e-6:
            fail(f"{stage}: the origins add up to {summed:.3f} um2, the cells to {totals[stage]:.3f} um2")

    items = trace_items(table, origin_of, final_netlist, masters, macros, units, layouts["place"])
    write_report(options, table, counts, totals, items)
    print(f"area: {options.out} written, final {totals['final']:.1f} um2 against {totals['synth']:.1f} um2 synthesized")


# BUFFER TRACING
def trace_items(table, origin_of, netlist, masters, macros, units, placed):
    def is_buffer(name):
        return name is not None and BUFFER_MASTER.match(netlist.masters.get(name, ""))

    def output_net(name):
        for pin, net in netlist.pins[name].items():
            if masters[netlist.masters[name]].pins.get(pin) == "OUTPUT":
                return net
        return None

    def input_net(name):
        return netlist.pins[name].get("A")

    def cell_group(name, pin=None):
        master = netlist.masters[name]
        if pin in ("SI", "SE"):
            return f"scan {pin} pins"
        if master in macros:
            return f"{macro_group(name)}/{bus_bits(pin or '')}"
        if master.startswith("TIE"):
            return "tie cell"
        if ANONYMOUS.match(name):
            unit = units.get(name)
            return f"logic of {unit}" if unit else "logic of unknown unit"
        if name.startswith("remap"):
            return "rebuilt logic"
        if name.startswith(("clock_", "clkbuf")):
            return "clock tree"
        return bus_group(name)

    sink_memo = {}

    def sinks_of(net, depth=0):
        if net in sink_memo:
            return sink_memo[net]
        found = []
        if net in netlist.outputs:
            found.append(("port", net, None))
        for load, pin in netlist.loads.get(net, []):
            if load is None:
                found.append(("port", pin, None))
            elif is_buffer(load) and depth < 400:
                found.extend(sinks_of(output_net(load), depth + 1))
            else:
                found.append(("cell", load, pin))
        sink_memo[net] = found
        return found

    def root_of(name):
        net = input_net(name)
        for _ in range(400):
            source = netlist.driver.get(net)
            if source is None:
                return net, ("port", net) if net in netlist.inputs else ("none", net)
            driver, pin = source
            if not is_buffer(driver):
                break
            net = input_net(driver)
        master = netlist.masters[driver]
        if master.startswith("INV"):
            behind = netlist.driver.get(input_net(driver))
            if behind and netlist.masters[behind[0]].startswith("SDFH"):
                return net, ("flop", behind[0])
        return net, ("cell", driver, pin)

    def centre(name):
        place = placed.places.get(name)
        if place is None:
            return None
        x, y, orient = place
        master = masters[placed.masters[name]]
        width, height = (master.height, master.width) if orient in ("E", "W", "FE", "FW") else (master.width, master.height)
        return x / placed.unit + width / 2, y / placed.unit + height / 2

    def port_point(name):
        place = placed.ports.get(name)
        return None if place is None else (place[0] / placed.unit, place[1] / placed.unit)

    length_memo = {}

    def net_length(net, root):
        if net in length_memo:
            return length_memo[net]
        points = []
        kind, name = root[:2]
        points.append(port_point(name) if kind == "port" else centre(netlist.driver[net][0]) if net in netlist.driver else None)
        for sink_kind, name, _ in sinks_of(net):
            points.append(port_point(name) if sink_kind == "port" else centre(name))
        points = [point for point in points if point is not None]
        length = 0.0
        if len(points) > 1:
            xs, ys = [point[0] for point in points], [point[1] for point in points]
            length = max(xs) - min(xs) + max(ys) - min(ys)
        length_memo[net] = length
        return length

    def group_of(sinks):
        kinds = collections.Counter()
        for kind, name, pin in sinks:
            kinds[f"port {bus_bits(name)}" if kind == "port" else cell_group(name, pin)] += 1
        if not kinds:
            return "no sink"
        return sorted(kinds.items(), key=lambda item: (-item[1], item[0]))[0][0]

    buffer_rows = [origin for origin in table if origin.startswith(("hold pads", "port buffers", "repair buffers", "slew, load"))]
    buffer_rows.sort(key=lambda origin: -table[origin]["final"])
    items = []
    for origin in buffer_rows[:6]:
        groups = collections.defaultdict(lambda: {"count": 0, "area": 0.0, "nets": set()})
        for name, owner in origin_of.items():
            if owner != origin:
                continue
            net, root = root_of(name)
            source = f"port {bus_bits(root[1])}" if root[0] == "port" else \
                "no driver" if root[0] == "none" else \
                cell_group(root[1], root[2] if root[0] == "cell" else None) + (" through its inverter" if root[0] == "flop" else "")
            key = (source, group_of(sinks_of(output_net(name))))
            group = groups[key]
            group["count"] += 1
            group["area"] += masters[netlist.masters[name]].area
            group["nets"].add((net, root))
        rows = []
        for (source, sink), group in sorted(groups.items(), key=lambda item: -item[1]["area"]):
            lengths = [net_length(net, root) for net, root in group["nets"]]
            rows.append((source, sink, group["count"], group["area"], len(lengths),
                         sum(lengths) / len(lengths), max(lengths)))
        items.append((origin, rows))
    return items


# REPORT
def signed(value):
    return "0.0" if abs(value) < 0.05 else f"{value:+,.1f}"


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def write_report(options, table, counts, totals, items):
    unit_order = [unit for unit, _ in UNITS]
    logic = [origin for origin in unit_order if origin in table] + [origin for origin in ("scan swap", "sizing") if origin in table]
    flow = sorted((origin for origin in table if origin not in logic and origin not in PHYSICAL),
                  key=lambda origin: (min(index for index, (stage, _) in enumerate(STAGES) if table[origin][stage] or counts[origin][stage]), origin))
    header = ["origin"] + [label for _, label in STAGES] + ["growth"]

    def area_row(origin):
        row = table[origin]
        return [origin] + [f"{row[stage]:,.1f}" for stage, _ in STAGES] + [signed(row['final'] - row['synth'])]

    def count_row(origin):
        return [origin] + [f"{counts[origin][stage]:,}" for stage, _ in STAGES]

    area_rows = [area_row(origin) for origin in logic + flow]
    area_rows.append(["sum of the logic"] + [f"{totals[stage]:,.1f}" for stage, _ in STAGES] + [signed(totals['final'] - totals['synth'])])
    area_rows += [area_row(origin) for origin in PHYSICAL if origin in table]
    count_rows = [count_row(origin) for origin in logic + flow]
    cells = [origin for origin in logic + flow if origin not in ("scan swap", "sizing")]
    count_rows.append(["sum of the logic"] + [f"{sum(counts[origin][stage] for origin in cells):,}" for stage, _ in STAGES])
    count_rows += [count_row(origin) for origin in PHYSICAL if origin in table]

    growth = sorted((origin for origin in logic + flow), key=lambda origin: -(table[origin]["final"] - table[origin]["synth"]))[:5]

    lines = ["Cell area of the top by origin", "==============================", ""]
    lines.append(f"The figures come from {options.run or 'the build named below'}. "
                 "They count the top's own standard cells at every stage of the layout flow. "
                 "The tiles and the SRAMs are left out, and the taps, end caps, fill and decap are "
                 "listed below the sum of the logic. Areas are in um2 from the cell sizes of the kit's LEF.")
    lines += ["", "Inputs:", ""]
    for label, path in (("synthesized netlist", options.synth), ("floorplan", options.floorplan),
                        ("global placement", options.global_place), ("placement repair", options.place_repair),
                        ("placement", options.place), ("clock tree", options.cts), ("routed", options.route),
                        ("final", options.final), ("final netlist", options.final_netlist)):
        lines.append(f"* {label}: ``{os.path.realpath(path)}``")
    lines += ["", "Area", "----", "",
              "Synthesized logic is counted at its synthesized size in its unit. A cell without a name of its own "
              "goes to the unit of the first named register that its output reaches, else to that of the named "
              "register that drives it. The scan swap row holds what the scan flops added over the plain flops, "
              "and the sizing row what resizing changed on the synthesized instances since, so that every "
              "stage's rows add up to the stage's cells. Growth is the final area less the synthesized one.", "",
              "The flow's own cells are told apart by name and dated by the step in whose database they first "
              "appear, the global placement and the placement repair from the databases between them:", "",
              "* repair buffers: ``rebuffer``, ``split``, ``gain``, ``wire``",
              "* slew, load and length buffers: ``load_slew``, ``max_length``, ``max_cap``, ``max_fanout``",
              "* logic rebuilt by repair: ``remap``",
              "* port buffers: ``input``, ``output`` and the reset port's ``rst_n_buffer``",
              "* hold pads: ``hold``",
              "* clock tree builder buffers: ``clkbuf``, ``clkload``",
              "* clock trunk, taps and delay cells: ``clock_``, and the balance delays ``clock_pad``",
              "* tie cells: every ``TIEHI`` and ``TIELO``", "",
              rst_table(header, area_rows), "", "Count", "-----", "",
              "The scan swap and sizing rows count the instances that they changed, and are left out of the sum.", "",
              rst_table(["origin"] + [label for _, label in STAGES], count_rows), ""]
    lines += ["Largest growth", "--------------", ""]
    lines.append(rst_table(["origin", "synthesized", "final", "growth"],
                           [[origin, f"{table[origin]['synth']:,.1f}", f"{table[origin]['final']:,.1f}",
                             signed(table[origin]['final'] - table[origin]['synth'])] for origin in growth]))
    lines += ["", "Buffers and hold pads by net", "----------------------------", "",
              "Each buffer of the final netlist is traced back through buffers to the first other driver, and "
              "through the inverter behind a scan flop's QN to the flop. Forward it is traced through buffers to "
              "the first other sinks, which are grouped by register bus, port bus, macro pin or, for the scan "
              "SI and SE pins, by pin. The length is the half-perimeter of the cell centres of the driver and "
              "all those sinks in the placement DEF, that is of the net before any buffer was added.", ""]
    for origin, rows in items:
        lines += [origin, "~" * len(origin), ""]
        shown = rows[:8]
        rest = rows[8:]
        body = [[f"``{source}``", f"``{sink}``", f"{count:,}", f"{area:,.1f}", f"{nets:,}", f"{mean:,.1f}", f"{longest:,.1f}"]
                for source, sink, count, area, nets, mean, longest in shown]
        if rest:
            body.append([f"{len(rest)} other groups", "", f"{sum(row[2] for row in rest):,}",
                         f"{sum(row[3] for row in rest):,.1f}", f"{sum(row[4] for row in rest):,}", "", ""])
        lines += [rst_table(["driver", "sinks", "buffers", "area", "nets", "mean um", "longest um"], body), ""]
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = {
    "in_data": r"in_data\[\d+\]",
    "in_valid": r"in_valid",
    "out_data": r"out_data\[\d+\]",
    "out_valid": r"out_valid",
    "APB": r"paddr\[\d+\]|psel|penable|pwrite|pwdata\[\d+\]|prdata\[\d+\]|pready|pslverr",
}

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


class Failure(Exception):
    pass


def group_of(port):
    for name, pattern in GROUPS.items():
        if re.fullmatch(pattern, port):
            return name
    return None


# LIBERTY
# A group is (kind, arguments, attributes, subgroups). Attribute values keep their quotes off.
def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            line = text.count("\n", 0, position) + 1
            raise Failure(f"Liberty: cannot read line {line}")
        position = match.end()
        comment, string, punctuation, _, word = match.groups()
        if comment:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif punctuation:
            yield (punctuation, punctuation)
        elif word:
            yield ("word", word)


def parse_group(stream, kind, arguments):
    attributes = {}
    subgroups = []
    for token, value in stream:
        if token == "}":
            return (kind, arguments, attributes, subgroups)
        if token not in ("word", "string"):
            raise Failure(f"Liberty: unexpected '{value}' in {kind}({','.join(arguments)})")
        name = value
        token, value = next(stream, (None, None))
        if token == ":":
            words = []
            for token, value in stream:
                if token == ";":
                    break
                words.append(value)
            attributes[name] = " ".join(words)
        elif token == "(":
            items = []
            for token, value in stream:
                if token == ")":
                    break
                if token != ",":
                    items.append(value)
            token, value = next(stream, (None, None))
            if token == "{":
                subgroups.append(parse_group(stream, name, items))
            elif token == ";":
                attributes.setdefault(name, items)
            else:
                raise Failure(f"Liberty: {name}(...) is followed by '{value}'")
        else:
            raise Failure(f"Liberty: attribute {name} is followed by '{value}'")
    raise Failure(f"Liberty: group {kind} is not closed")


def load_liberty(path):
    with open(path) as source:
        text = source.read()
    stream = tokens(text)
    first = [next(stream, (None, None)) for _ in range(4)]
    if [token for token, _ in first] not in (["word", "(", "word", ")"], ["word", "(", "string", ")"]) \
            or first[0][1] != "library":
        raise Failure(f"Liberty: {path} does not begin with a library group")
    if next(stream, (None, None))[0] != "{":
        raise Failure(f"Liberty: {path} has an empty library group")
    library = parse_group(stream, "library", [first[2][1]])
    templates = {}
    for kind, arguments, attributes, _ in library[3]:
        if kind == "lu_table_template":
            templates[arguments[0]] = attributes
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise Failure(f"Liberty: {path} holds {len(cells)} cells, one expected")
    pins = {}

    def collect(group):
        for subgroup in group[3]:
            if subgroup[0] == "pin":
                pins[subgroup[1][0]] = subgroup
            elif subgroup[0] == "bus":
                collect(subgroup)

    collect(cells[0])
    return templates, pins


def numbers(text, what):
    try:
        return [float(value) for value in text.replace("\\", " ").split(",") if value.strip()]
    except ValueError:
        raise Failure(f"Liberty: {what} holds a value that is not a number")


def lookup(templates, table, point, what):
    kind, arguments, attributes, _ = table
    values = attributes.get("values")
    if values is None:
        raise Failure(f"Liberty: {what} has no values")
    rows = [numbers(row, what) for row in values]
    template = arguments[0]
    if template == "scalar":
        return rows[0][0]
    if template not in templates:
        raise Failure(f"Liberty: {what} uses the unknown template {template}")
    axes = []
    for number in ("1", "2"):
        variable = templates[template].get(f"variable_{number}")
        if variable is None:
            continue
        if variable not in point:
            raise Failure(f"Liberty: {what} varies with {variable}, which the comparison does not set")
        index = numbers(templates[template][f"index_{number}"][0], what)
        axes.append((index, point[variable]))

    def weights(index, value):
        if len(index) == 1:
            return [(0, 1.0)]
        if value < index[0] or value > index[-1]:
            raise Failure(f"Liberty: {value} lies outside the index of {what}")
        for at in range(len(index) - 1):
            if index[at] <= value <= index[at + 1]:
                share = (value - index[at]) / (index[at + 1] - index[at])
                return [(at, 1.0 - share), (at + 1, share)]

    if len(axes) == 1:
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return sum(flat[at] * weight for at, weight in weights(*axes[0]))
    total = 0.0
    for row, row_weight in weights(*axes[0]):
        for column, column_weight in weights(*axes[1]):
            total += rows[row][column] * row_weight * column_weight
    return total


def arcs(pins, port, clock, timing_type):
    if port not in pins:
        raise Failure(f"Liberty: no pin {port}")
    found = []
    for group in pins[port][3]:
        if group[0] != "timing":
            continue
        attributes = group[2]
        if attributes.get("timing_type") != timing_type:
            continue
        # The insertion arcs of a clock pin name no related pin.
        if attributes.get("related_pin", clock if timing_type.endswith("clock_tree_path") else None) == clock:
            found.append(group)
    if not found:
        raise Failure(f"Liberty: pin {port} has no {timing_type} arc from {clock}")
    return found


def table_values(templates, arc, names, point, what):
    tables = [group for group in arc[3] if group[0] in names]
    if not tables:
        raise Failure(f"Liberty: {what} has none of the tables {', '.join(names)}")
    return [lookup(templates, table, point, f"{what} {table[0]}") for table in tables]


def liberty_figures(path, ports, loads, clocks):
    templates, pins = load_liberty(path)
    figures = {}
    zero = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0}
    for port, clock, kinds in ports:
        if port not in pins:
            raise Failure(f"Liberty: no pin {port}, so the {group_of(port)} group is missing")
        for kind in kinds:
            what = f"{port} {kind}"
            if kind in ("setup", "hold"):
                values = []
                for arc in arcs(pins, port, clock, f"{kind}_rising"):
                    values += table_values(templates, arc, ("rise_constraint", "fall_constraint"), zero, what)
                figures[(port, kind)] = max(values)
            else:
                if port not in loads:
                    raise Failure(f"flat: no load given for {port}")
                # The index counts the pin's own capacitance, the wires inside, into the load.
                own = pins[port][2].get("capacitance")
                if own is None:
                    raise Failure(f"Liberty: pin {port} has no capacitance")
                point = dict(zero, total_output_net_capacitance=float(own) + loads[port])
                late, early = [], []
                # The early times stand in the arcs that carry an sdf_cond.
                for arc in arcs(pins, port, clock, "rising_edge"):
                    values = table_values(templates, arc, ("cell_rise", "cell_fall"), point, what)
                    (early if "sdf_cond" in arc[2] else late).extend(values)
                if not late or not early:
                    raise Failure(f"Liberty: {port} lacks a late or an early arc from {clock}")
                figures[(port, "clock_to_output_max")] = max(late)
                figures[(port, "clock_to_output_min")] = min(early)
    for clock in clocks:
        for kind in ("min", "max"):
            values = []
            for arc in arcs(pins, clock, clock, f"{kind}_clock_tree_path"):
                values += table_values(templates, arc, ("cell_rise",), zero, f"{clock} {kind}_clock_tree_path")
            figures[(clock, f"insertion_{kind}")] = max(values)
    return figures


# FLAT TIMING
PORT_LINE = re.compile(r"PORT (\S+) (\S+) (setup|hold|clock_to_output_(?:max|min)_(?:derated|plain)) (-?\d+\.\d+)")
INSERTION_LINE = re.compile(r"INSERTION (\S+) (all|in|out) (derated|plain) registers (\d+) "
                            r"earliest (-?\d+\.\d+) latest (-?\d+\.\d+) mean (-?\d+\.\d+)")
LOAD_LINE = re.compile(r"LOAD (\S+) (\d+\.\d+)")


def flat_figures(path):
    figures, loads, clocks, insertion = {}, {}, {}, {}
    done = False
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            if line == "port timing: done":
                done = True
            if not re.match(r"(PORT|INSERTION|LOAD) ", line):
                continue
            port, insert, load = PORT_LINE.fullmatch(line), INSERTION_LINE.fullmatch(line), LOAD_LINE.fullmatch(line)
            if port:
                name, clock, kind, value = port.groups()
                clocks[name] = clock
                figures[(name, kind)] = float(value)
            elif insert:
                clock, side, derate, count, earliest, latest, mean = insert.groups()
                insertion[(clock, side, derate)] = (int(count), float(earliest), float(latest), float(mean))
            elif load:
                loads[load.group(1)] = float(load.group(2))
            else:
                raise Failure(f"flat: cannot read line {number} of {path}: {line}")
    if not done:
        raise Failure(f"flat: {path} does not end its run")
    return figures, loads, clocks, insertion


# COMPARISON
def compare(corner, liberty_path, flat_path):
    flat, loads, clocks, insertion = flat_figures(flat_path)
    ports = []
    order = list(GROUPS)

    def rank(item):
        name, index = re.fullmatch(r"([^\[]+)(?:\[(\d+)\])?", item[0]).groups()
        return (order.index(group_of(item[0]) or "APB"), name, int(index or 0))

    for port, clock in sorted(clocks.items(), key=rank):
        if group_of(port) is None:
            raise Failure(f"flat: port {port} belongs to no group")
        kinds = {kind for name, kind in flat if name == port}
        if {"setup", "hold"} <= kinds:
            ports.append((port, clock, ["setup", "hold"]))
        elif {"clock_to_output_max_plain", "clock_to_output_min_plain"} <= kinds:
            ports.append((port, clock, ["clock_to_output"]))
        else:
            raise Failure(f"flat: {port} lacks setup and hold or its clock to output figures")
    missing = [group for group in GROUPS if group not in {group_of(port) for port, _, _ in ports}]
    if missing:
        raise Failure(f"flat: no sampled port of {', '.join(missing)}")
    clock_names = sorted({clock for clock, _, _ in insertion})
    liberty = liberty_figures(liberty_path, ports, loads, clock_names)

    rows = []
    for port, clock, kinds in ports:
        for kind in kinds:
            if kind == "clock_to_output":
                for edge in ("max", "min"):
                    rows.append((port, clock, f"clock to output, {'late' if edge == 'max' else 'early'}",
                                 liberty[(port, f"clock_to_output_{edge}")], flat[(port, f"clock_to_output_{edge}_plain")]))
            else:
                rows.append((port, clock, kind, liberty[(port, kind)], flat[(port, kind)]))
    # The clock tree paths span every register of the clock, the tiles' included. The port
    # registers are compared with them too, to show how far their clock comes inside that span.
    for clock in clock_names:
        for side, label in (("all", "every register"), ("in", "input registers"), ("out", "output registers")):
            if (clock, side, "plain") not in insertion:
                raise Failure(f"flat: no insertion to the {label} of {clock}")
            count, earliest, latest, mean = insertion[(clock, side, "plain")]
            rows.append((clock, clock, f"insertion, latest of {count} {label}", liberty[(clock, "insertion_max")], latest))
            rows.append((clock, clock, f"insertion, earliest of {count} {label}", liberty[(clock, "insertion_min")], earliest))

    print(f"{corner.upper()}: {liberty_path} against {flat_path}")
    print("Liberty at zero clock and data slew, outputs at the pin's own capacitance and the load of the constraints.")
    print("Flat setup and hold with the derate, clock to output and insertion without it, as the models give them.")
    print("Neither counts clock uncertainty. Times in ps, difference is Liberty less flat.")
    print(f"{'port':16} {'clock':6} {'figure':44} {'Liberty':>9} {'flat':>9} {'difference':>11}")
    for port, clock, figure, liberty_value, flat_value in rows:
        print(f"{port:16} {clock:6} {figure:44} {liberty_value:9.2f} {flat_value:9.2f} {liberty_value - flat_value:11.2f}")
    worst = {}
    for port, clock, figure, liberty_value, flat_value in rows:
        kind = "clock to output" if figure.startswith("clock to output") else re.sub(r" of \d+", "", figure)
        worst[kind] = max(worst.get(kind, 0.0), abs(liberty_value - flat_value))
    print("largest difference: " + ", ".join(f"{kind} {value:.2f} ps" for kind, value in worst.items()))
    print()


parser = argparse.ArgumentParser()
parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "FLAT"))
args = parser.parse_args()

try:
    for corner, liberty_path, flat_path in args.corner:
        compare(corner, liberty_path, flat_path)
except (Failure, OSError) as failure:
    sys.exit(f"handoff compare: {failure}")

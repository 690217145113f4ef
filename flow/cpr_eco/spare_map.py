#!/usr/bin/env python3
"""Maps a functional change onto the spare cells of a routed layout, for a metal-only ECO."""
import argparse
import itertools
import math
import os
import re
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cones  # noqa: E402

# SPARE KINDS
# Pins in the order of the tables below. A logic group has a TIELOx1 only, so a pin left on the
# tie net reads 0.
KINDS = {
    "NAND2x1": (("A", "B"), lambda a, b: ~(a & b)),
    "NOR2x1": (("A", "B"), lambda a, b: ~(a | b)),
    "AOI21x1": (("A1", "A2", "B"), lambda a1, a2, b: ~((a1 & a2) | b)),
    "OAI21x1": (("A1", "A2", "B"), lambda a1, a2, b: ~((a1 | a2) & b)),
    "XOR2x1": (("A", "B"), lambda a, b: a ^ b),
    "XNOR2x1": (("A", "B"), lambda a, b: ~(a ^ b)),
    "INVx1": (("A",), lambda a: ~a),
    "INVx2": (("A",), lambda a: ~a),
    "BUFx2": (("A",), lambda a: a),
    "BUFx4": (("A",), lambda a: a),
}
BUFFERS = ("BUFx4", "BUFx2")
# A net whose driver is farther than this from a load gets a chain of spare buffers, one about
# every REPEAT_UM along a path round the blocks.
REPEAT_UM = 35.0
SEARCH_UM = 12.0


def kind_of(master):
    return master.split("_ASAP7")[0]


# CATALOGUE
# Every network of one or two spare cells over up to three inputs, by its truth table. Inputs are
# numbered; source -1 is the tie net, and source 100 is the first cell's output.
def catalogue(inputs):
    size = 1 << inputs
    mask = (1 << size) - 1
    variables = []
    for index in range(inputs):
        word = 0
        for row in range(size):
            if row >> index & 1:
                word |= 1 << row
        variables.append(word)

    def value(source, first):
        if source == -1:
            return 0
        if source == 100:
            return first
        return variables[source]

    found = defaultdict(list)
    sources = list(range(inputs)) + [-1]
    for kind, (pins, function) in KINDS.items():
        for choice in itertools.product(sources, repeat=len(pins)):
            if all(s == -1 for s in choice):
                continue
            table = function(*(value(s, 0) for s in choice)) & mask
            found[table].append(((kind, choice),))
    single = set(found)
    for first_kind, (first_pins, first_function) in KINDS.items():
        for first_choice in itertools.product(sources, repeat=len(first_pins)):
            if all(s == -1 for s in first_choice):
                continue
            first = first_function(*(value(s, 0) for s in first_choice)) & mask
            for kind, (pins, function) in KINDS.items():
                for choice in itertools.product(sources + [100], repeat=len(pins)):
                    if 100 not in choice:
                        continue
                    table = function(*(value(s, first) for s in choice)) & mask
                    if table in single:
                        continue
                    found[table].append(((first_kind, first_choice), (kind, choice)))
    return found


# LAYOUT PLACES
def read_def(path, sizes, crossed=()):
    text = open(path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    blocks = []
    for found in re.finditer(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
        name, master, x, y, orient = found.groups()
        name = name.replace("\\", "")
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("R90", "R270", "MX90", "MY90"):
            width, height = height, width
        x0 = int(x) / 1000.0
        y0 = int(y) / 1000.0
        places[name] = (x0 + width / 2, y0 + height / 2, master)
        if (width > 5 or height > 5) and master not in crossed:
            blocks.append((x0, y0, x0 + width, y0 + height))
    die = re.search(r"DIEAREA\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
    die = tuple(int(v) / 1000.0 for v in die.groups())
    return places, blocks, die


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# PATHS ROUND THE BLOCKS
class Grid:
    def __init__(self, blocks, die, pitch=1.0):
        self.pitch = pitch
        self.columns = int(die[2] / pitch) + 1
        self.rows = int(die[3] / pitch) + 1
        self.blocked = bytearray(self.columns * self.rows)
        for x0, y0, x1, y1 in blocks:
            for i in range(max(0, int(x0 / pitch)), min(self.columns, int(math.ceil(x1 / pitch)))):
                for j in range(max(0, int(y0 / pitch)), min(self.rows, int(math.ceil(y1 / pitch)))):
                    self.blocked[j * self.columns + i] = 1

    def cell(self, point):
        return (min(self.columns - 1, max(0, int(point[0] / self.pitch))),
                min(self.rows - 1, max(0, int(point[1] / self.pitch))))

    def path(self, start, goal):
        start = self.cell(start)
        goal = self.cell(goal)
        before = {start: None}
        queue = deque([start])
        while queue:
            current = queue.popleft()
            if current == goal:
                break
            i, j = current
            for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                other = (i + step[0], j + step[1])
                if not (0 <= other[0] < self.columns and 0 <= other[1] < self.rows):
                    continue
                if other in before:
                    continue
                if self.blocked[other[1] * self.columns + other[0]] and other != goal:
                    continue
                before[other] = current
                queue.append(other)
        if goal not in before:
            sys.exit(f"spare_map: no path round the blocks from {start} to {goal}")
        points = []
        current = goal
        while current is not None:
            points.append(((current[0] + 0.5) * self.pitch, (current[1] + 0.5) * self.pitch))
            current = before[current]
        return points[::-1]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="the base's synthesized netlist")
    parser.add_argument("patched", help="the patched copy's synthesized netlist")
    parser.add_argument("--layout", required=True, help="the start layout's netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the start layout's DEF")
    parser.add_argument("--spares", required=True, help="the spare plan that the flow wrote")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="Tcl edits for the layout stage")
    parser.add_argument("--taken", required=True, help="table of the taken spares")
    parser.add_argument("--report", required=True)
    parser.add_argument("--ends", help="write the changed ends to this file and stop")
    parser.add_argument("--slack", help="setup slack of each changed end in the start layout, in ps")
    parser.add_argument("--cross", nargs="*", default=[],
                        help="blocks that a repeated net may cross, on the layers above them")
    args = parser.parse_args()

    directions = cones.read_directions(args.lef)
    functions = cones.read_functions(args.lib)
    base = cones.Netlist(args.base, directions)
    patched = cones.Netlist(args.patched, directions)
    layout = cones.Netlist(args.layout, directions, assigns=True)
    base_words = cones.signatures(base, functions)
    patched_words = cones.signatures(patched, functions)
    layout_words = cones.signatures(layout, functions)
    mask = cones.MASK
    lines = []

    # CHANGED ENDS
    # An end changes where its function word differs from the base's. A patch that adds or
    # removes a register or a gate cannot be made on the spares' logic groups alone.
    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    if set(base_ends) != set(patched_ends):
        extra = sorted(set(base_ends) ^ set(patched_ends))[:5]
        sys.exit(f"spare_map: the patch adds or removes ends, which needs new cells: {extra}")
    layout_registers = {}
    for name, (master, _) in layout.instances.items():
        if master.startswith(("DFF", "SDF")):
            layout_registers[cones.register_name(name)] = name
    changed = []
    for end, net in sorted(patched_ends.items()):
        new = patched_words.get(net)
        old = base_words.get(base_ends[end])
        if new is None or old is None:
            sys.exit(f"spare_map: no function word for the end {end}")
        if new == old:
            continue
        if end[0] == "register":
            instance = layout_registers.get(end[1])
        elif end[0] == "pin":
            instance = end[1] if end[1] in layout.instances else None
        else:
            instance = None
        if instance is None:
            sys.exit(f"spare_map: the layout has no cell for the changed end {end}")
        layout_net = layout.instances[instance][1].get(end[2])
        if layout_words.get(layout_net) != old:
            sys.exit(f"spare_map: the layout's {instance}/{end[2]} does not carry the base's function")
        changed.append({"end": end, "instance": instance, "pin": end[2], "old_net": layout_net,
                        "old": old, "new": new, "patched_net": net})
    if not changed:
        sys.exit("spare_map: the patch changes no end")
    lines.append(f"changed ends {len(changed)}")
    if args.ends:
        with open(args.ends, "w") as out:
            for entry in changed:
                out.write(f"{entry['instance']}/{entry['pin']}\n")
        return
    slack = {}
    if args.slack:
        for line in open(args.slack):
            name, value = line.rsplit(None, 1)
            slack[name] = float(value)
    for entry in changed:
        key = f"{entry['instance']}/{entry['pin']}"
        if args.slack and key not in slack:
            sys.exit(f"spare_map: no slack for {key} in {args.slack}")
        entry["slack"] = slack.get(key, 0.0)

    # DECOMPOSITION
    # Each changed end must read its old function combined with one new signal h, by AND or OR,
    # so that the old logic stays and only h and the combining gate are new. The new signal is
    # the patched netlist's net of that function with the fewest cells to the layout's nets.
    layout_by_word = defaultdict(list)
    for net, word in sorted(layout_words.items()):
        if word is not None and cones.balanced(word) and layout.driver.get(net, ("port",))[0] == "pin":
            layout_by_word[word].append(net)

    def cut_cone(net):
        cells = []
        leaves = {}
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            word = patched_words.get(current)
            if word in layout_by_word:
                leaves[current] = (layout_by_word[word], False)
                continue
            if word is not None and (~word & mask) in layout_by_word:
                leaves[current] = (layout_by_word[~word & mask], True)
                continue
            source = patched.driver.get(current)
            if source is None or source[0] != "pin" or not patched.combinational(source[1]):
                sys.exit(f"spare_map: the new signal reaches {current}, which the layout does not carry")
            cells.append(source[1])
            master, pins = patched.instances[source[1]]
            for pin, input_net in pins.items():
                if cones.direction(directions, master, pin) == "INPUT":
                    stack.append(input_net)
        return cells, leaves

    # The signal is then cut down to the fewest of the layout nets that it reads: only the
    # simulation bits where the old function lets it through must agree, the rest are free.
    def reduce(entry, leaves):
        old, new = entry["old"], entry["new"]
        care = old if entry["operation"] == "and" else ~old & mask
        nets = sorted(leaves)
        words = {}
        for net in nets:
            copies, complemented = leaves[net]
            word = layout_words[copies[0]]
            words[net] = (~word & mask) if complemented else word
        for size in range(1, min(3, len(nets)) + 1):
            for subset in itertools.combinations(nets, size):
                rows = {}
                consistent = True
                for bit in range(cones.WORD_BITS):
                    if not care >> bit & 1:
                        continue
                    row = sum((words[net] >> bit & 1) << index for index, net in enumerate(subset))
                    value = new >> bit & 1
                    if rows.setdefault(row, value) != value:
                        consistent = False
                        break
                if consistent:
                    return subset, rows
        return None

    signals = {}
    for entry in changed:
        old, new = entry["old"], entry["new"]
        cells, _ = patched.cone(entry["patched_net"])
        candidates = set()
        for name in cells:
            for pin, net in patched.instances[name][1].items():
                candidates.add(net)
        best = None
        for net in sorted(candidates):
            word = patched_words.get(net)
            if word is None:
                continue
            for operation, test in (("and", lambda w: (old & w) == new), ("or", lambda w: (old | w) == new)):
                for inverted in (False, True):
                    w = (~word & mask) if inverted else word
                    if not test(w):
                        continue
                    try:
                        cone_cells, leaves = cut_cone(net)
                    except SystemExit:
                        continue
                    entry["operation"] = operation
                    reduced = reduce(entry, leaves)
                    if reduced is None:
                        continue
                    subset, rows = reduced
                    key = (len(subset), len(cone_cells), net, operation)
                    if best is None or key < best[0]:
                        best = (key, operation, subset, rows, {n: leaves[n] for n in subset})
        if best is None:
            sys.exit(f"spare_map: {entry['instance']}/{entry['pin']} is not its old function AND or OR one new "
                     "signal of at most three layout nets; this stage maps only such changes")
        _, operation, subset, rows, leaves = best
        entry["operation"] = operation
        # Rows that no simulation bit fixes are free.
        size = 1 << len(subset)
        free_rows = [row for row in range(size) if row not in rows]
        fixed = sum(1 << row for row, value in rows.items() if value)
        entry["tables"] = [fixed | sum(1 << row for index, row in enumerate(free_rows) if fill >> index & 1)
                           for fill in range(1 << len(free_rows))]
        entry["leaves"] = leaves
        entry["subset"] = subset
    for entry in changed:
        signals.setdefault(entry["subset"], {"leaves": entry["leaves"], "ends": []})["ends"].append(entry)
    lines.append(f"new signals {len(signals)}")

    # One table serves every end of a signal, in one polarity or the other.
    for subset, signal in signals.items():
        full = (1 << (1 << len(subset))) - 1
        common = None
        for entry in signal["ends"]:
            choices = set(entry["tables"]) | {~t & full for t in entry["tables"]}
            common = choices if common is None else common & choices
        if not common:
            sys.exit(f"spare_map: the ends that read {', '.join(subset)} need different signals")
        signal["choices"] = sorted(common)
        signal["inputs"] = [{"copies": signal["leaves"][n][0], "complemented": signal["leaves"][n][1]} for n in subset]
        signal["net"] = "+".join(subset)

    # MAPPING AND PLACES
    sizes = read_sizes(args.lef)
    places, blocks, die = read_def(args.def_file, sizes, args.cross)
    spares = []
    for line in open(args.spares):
        if line.startswith("#") or not line.strip():
            continue
        group, kind, _, gx, gy, _, instance, master = line.rstrip("\n").split("\t")
        spares.append({"instance": instance, "master": master, "kind": kind_of(master), "group": group,
                       "group_kind": kind, "place": places[instance][:2] if instance in places else None})
    on_net = defaultdict(list)
    for name, (master, pins) in layout.instances.items():
        for pin, net in pins.items():
            on_net[net].append(name)
    free = [s for s in spares if s["group_kind"] == "logic" and s["kind"] in KINDS]
    for spare in free:
        if spare["place"] is None:
            sys.exit(f"spare_map: the spare {spare['instance']} is not in the layout")
        output = layout.instances[spare["instance"]][1].get("Y")
        if output and len(on_net[output]) > 1:
            sys.exit(f"spare_map: the spare {spare['instance']} already drives a load")
    tie_of = {}
    for spare in spares:
        if spare["kind"] == "TIELOx1":
            tie_of[spare["group"]] = layout.instances[spare["instance"]][1].get("L")
    taken = set()

    def take(kind, near):
        best = None
        for spare in free:
            if spare["instance"] in taken or spare["kind"] != kind:
                continue
            d = distance(spare["place"], near)
            if best is None or d < best[0]:
                best = (d, spare)
        return best

    def place_of_net(net, near):
        points = []
        source = layout.driver.get(net)
        if source and source[0] == "pin":
            points.append(places[source[1]][:2])
        for name in on_net.get(net, []):
            if name in places:
                points.append(places[name][:2])
        return min(points, key=lambda p: distance(p, near)) if points else near

    def nearest_copy(copies, near):
        return min(copies, key=lambda net: distance(place_of_net(net, near), near))

    tables = {1: catalogue(1), 2: catalogue(2), 3: catalogue(3)}
    edits = []
    new_nets = []
    taken_rows = []
    counter = itertools.count()

    def nearest(kind, point, count=6):
        found = [(distance(spare["place"], point), spare) for spare in free
                 if spare["kind"] == kind and spare["instance"] not in taken]
        return sorted(found, key=lambda item: (item[0], item[1]["instance"]))[:count]

    def plan(table, inputs, source, target):
        """The cheapest free spares for the table: the fewest cells, then the shortest path from
        the source (where the inputs are) through the cells to the target (where the output goes)."""
        options = tables[len(inputs)].get(table)
        if not options:
            return None
        fewest = min(len(option) for option in options)
        best = None
        for option in options:
            if len(option) != fewest:
                continue
            if len(option) == 1:
                for _, spare in nearest(option[0][0], target):
                    cost = distance(source, spare["place"]) + distance(spare["place"], target)
                    if best is None or cost < best[0]:
                        best = (cost, option, [spare])
                continue
            middle = ((source[0] + target[0]) / 2, (source[1] + target[1]) / 2)
            for _, first in nearest(option[0][0], middle):
                for _, second in nearest(option[1][0], middle):
                    if second["instance"] == first["instance"]:
                        continue
                    cost = (distance(source, first["place"]) + distance(first["place"], second["place"])
                            + distance(second["place"], target))
                    if best is None or cost < best[0]:
                        best = (cost, option, [first, second])
        return best

    def build(planned, inputs, output_net=None):
        """Connects the planned spares and returns the output net."""
        _, option, picks = planned
        first_net = None
        for index, ((kind, choice), spare) in enumerate(zip(option, picks)):
            taken.add(spare["instance"])
            pins = KINDS[kind][0]
            last = index == len(option) - 1
            out = output_net if (last and output_net) else f"eco_net_{next(counter)}"
            if not (last and output_net):
                new_nets.append(out)
            used = []
            for pin, source in zip(pins, choice):
                if source == -1:
                    continue
                net = first_net if source == 100 else inputs[source]
                edits.append(["connect", spare["instance"], pin, net])
                used.append(pin)
            edits.append(["connect", spare["instance"], "Y", out])
            taken_rows.append([spare["instance"], spare["master"], spare["group"], ",".join(used), out])
            first_net = out
        return first_net

    # Each signal is made at the middle of the layout nets that it reads.
    def swap_rows(table, index, size):
        swapped = 0
        for row in range(size):
            if table >> (row ^ (1 << index)) & 1:
                swapped |= 1 << row
        return swapped

    for subset, signal in sorted(signals.items()):
        guess = [place_of_net(c["copies"][0], (die[2] / 2, die[3] / 2)) for c in signal["inputs"]]
        near = (sum(p[0] for p in guess) / len(guess), sum(p[1] for p in guess) / len(guess))
        inputs = [nearest_copy(c["copies"], near) for c in signal["inputs"]]
        size = 1 << len(inputs)
        options = []
        for table in signal["choices"]:
            # The table is over the functions that the leaves stand for; a leaf taken from a
            # complemented net reads it inverted.
            actual = table
            for index, leaf in enumerate(signal["inputs"]):
                if leaf["complemented"]:
                    actual = swap_rows(actual, index, size)
            found = tables[len(inputs)].get(actual)
            if found:
                options.append((min(len(o) for o in found), table, actual))
        if not options:
            sys.exit(f"spare_map: the new signal {signal['net']} has no network of one or two spares")
        _, table, actual = min(options)
        signal["table"] = table
        signal["made_table"] = actual
        planned = plan(actual, inputs, near, near)
        if planned is None:
            sys.exit(f"spare_map: no free spares for the new signal from {' '.join(inputs)}")
        signal["layout_net"] = build(planned, inputs)
        lines.append(f"signal from {' '.join(inputs)}: table {table:0{size}b} as {signal['layout_net']}"
                     f" near ({near[0]:.1f}, {near[1]:.1f}), for {len(signal['ends'])} ends")

    # COMBINING GATES
    # Each changed end needs its old function combined with the signal. The gate may sit on any net
    # of the old logic whose loads lead only to changed ends: the loads of that net move to a new
    # net, the old net combined with the signal, and every end behind it changes at once. Nets
    # near the registers that launch the old logic come first, since the old logic can be an end's
    # slowest path, and a net that serves more ends saves gates. The end's own net is always a
    # candidate. Each choice is checked by simulation words on the layout netlist.
    def table_word(table, words):
        word = 0
        for row in range(1 << len(words)):
            if not table >> row & 1:
                continue
            term = mask
            for index, value in enumerate(words):
                term &= value if row >> index & 1 else ~value & mask
            word |= term
        return word

    loads_of = defaultdict(list)
    for name, (master, pins) in layout.instances.items():
        for pin, net in pins.items():
            if cones.direction(directions, master, pin) == "INPUT":
                loads_of[net].append((name, pin))
    end_pins = {(entry["instance"], entry["pin"]): entry for entry in changed}

    # The old logic of the changed ends, in an order in which every cell follows its inputs.
    cone_cells = []
    seen = set()

    def visit(net):
        source = layout.driver.get(net)
        if not source or source[0] != "pin" or not layout.combinational(source[1]) or source[1] in seen:
            return
        seen.add(source[1])
        master, pins = layout.instances[source[1]]
        for pin, input_net in pins.items():
            if cones.direction(directions, master, pin) == "INPUT":
                visit(input_net)
        cone_cells.append(source[1])

    sys.setrecursionlimit(100000)
    for entry in changed:
        visit(entry["old_net"])
    in_cone = set(cone_cells)

    def output_net(name):
        master, pins = layout.instances[name]
        for pin, net in pins.items():
            if cones.direction(directions, master, pin) == "OUTPUT":
                return net
        return None

    # A cell is exclusive when everything that it drives is a changed end or an exclusive cell.
    exclusive = {}
    for name in reversed(cone_cells):
        result = True
        for load, pin in loads_of.get(output_net(name), []):
            if (load, pin) in end_pins:
                continue
            if load in in_cone and exclusive.get(load):
                continue
            result = False
            break
        exclusive[name] = result

    depth = {}
    for name in cone_cells:
        master, pins = layout.instances[name]
        depth[name] = 1 + max([depth.get(layout.driver.get(n, ("port",))[1] if layout.driver.get(n, ("port",))[0] == "pin"
                                         else "", 0)
                               for p, n in pins.items() if cones.direction(directions, master, p) == "INPUT"] or [0])

    compiled = {}

    def cell_word(name, values):
        master, pins = layout.instances[name]
        net = output_net(name)
        source_pin = layout.driver[net][2]
        key = (master, source_pin)
        if key not in compiled:
            compiled[key] = cones.compile_function(functions[master][source_pin])
        names, code = compiled[key]
        local = {n: values(name, n, pins[n]) for n in names}
        local["MASK"] = mask
        return eval(code, {}, local) & mask

    def simulate(net, pins, new_word):
        """Words of the changed ends with the given load pins of the net reading new_word."""
        moved = set(pins)
        changed_words = {}

        def value(name, pin, input_net):
            if (name, pin) in moved:
                return new_word
            return changed_words.get(input_net, layout_words[input_net])

        touched = {name for name, _ in pins}
        for name in cone_cells:
            if name not in touched:
                continue
            word = cell_word(name, value)
            out = output_net(name)
            if word != layout_words[out]:
                changed_words[out] = word
                touched.update(load for load, _ in loads_of.get(out, []))
        result = {}
        for key, entry in end_pins.items():
            if key in moved:
                result[key] = new_word
            elif entry["old_net"] in changed_words:
                result[key] = changed_words[entry["old_net"]]
        return result

    signal_words = {}
    for subset, signal in signals.items():
        inputs = [layout_words[c["copies"][0]] for c in signal["inputs"]]
        signal_words[subset] = table_word(signal["made_table"], inputs)

    remaining = {key for key in end_pins}
    substitutions = []
    while remaining:
        best = None
        subsets = {end_pins[key]["subset"] for key in remaining}
        for subset in sorted(subsets):
            made = signal_words[subset]
            candidates = set()
            for name in cone_cells:
                if exclusive[name]:
                    candidates.add(output_net(name))
            for key in remaining:
                candidates.add(end_pins[key]["old_net"])
            for net in sorted(candidates):
                pins = [(load, pin) for load, pin in loads_of.get(net, [])
                        if (load, pin) in end_pins and (load, pin) in remaining
                        or (load in in_cone and exclusive.get(load))]
                if not pins:
                    continue
                source = layout.driver.get(net, ("port",))
                level = depth.get(source[1], 0) if source[0] == "pin" else 0
                old_word = layout_words[net]
                for table in range(16):
                    # Rows: bit 0 the old net, bit 1 the signal as made. Tables that ignore either
                    # input are of no use.
                    if table in (0, 15, 0b1010, 0b0101, 0b1100, 0b0011):
                        continue
                    new_word = table_word(table, [old_word, made])
                    result = simulate(net, pins, new_word)
                    if not result or any(key not in remaining for key in result):
                        continue
                    if any(word != end_pins[key]["new"] for key, word in result.items()):
                        continue
                    cells = min((len(o) for o in tables[2].get(table, [])), default=None)
                    if cells is None:
                        continue
                    # At equal reach the end's own net wins: a gate deeper in the old logic
                    # lengthens the same path and is no cheaper.
                    own = 0 if any(end_pins[key]["old_net"] == net for key in result) else 1
                    score = (-len(result), cells, own, level, net, table)
                    if best is None or score < best[0]:
                        best = (score, subset, net, pins, table, sorted(result))
        if best is None:
            left = ", ".join(f"{i}/{p}" for i, p in sorted(remaining))
            sys.exit(f"spare_map: no gate on the old logic gives the new function of {left}")
        _, subset, net, pins, table, covered = best
        substitutions.append({"subset": subset, "net": net, "pins": pins, "table": table, "ends": covered})
        remaining -= set(covered)

    inverted_nets = {}

    # The gates of the ends with the least slack take their spares first.
    for substitution in substitutions:
        substitution["slack"] = min(end_pins[key]["slack"] for key in substitution["ends"])
    substitutions.sort(key=lambda item: (item["slack"], item["net"]))
    for substitution in substitutions:
        signal = signals[substitution["subset"]]
        targets = [places[name][:2] for name, _ in substitution["pins"] if name in places]
        target = (sum(p[0] for p in targets) / len(targets), sum(p[1] for p in targets) / len(targets))
        source = place_of_net(substitution["net"], target)
        # The gate may read the signal inverted, from one inverter beside the ends, where that
        # takes fewer cells (an OR with the signal becomes one NAND2).
        choices = []
        for local in (False, True):
            table = substitution["table"]
            if local:
                table = swap_rows(table, 1, 4)
            planned = plan(table, [substitution["net"], "signal"], source, target)
            if planned is not None:
                extra = 0.0 if (not local or substitution["subset"] in inverted_nets) else 10.0
                choices.append((len(planned[1]), planned[0] + extra, local, table))
        if not choices:
            sys.exit(f"spare_map: no free spares for the gate on {substitution['net']}")
        _, _, local, table = min(choices)
        signal_net = signal["layout_net"]
        if local:
            if substitution["subset"] not in inverted_nets:
                ends = [places[name][:2] for name, _ in end_pins]
                middle = (sum(p[0] for p in ends) / len(ends), sum(p[1] for p in ends) / len(ends))
                found = nearest("INVx2", middle, 1) or nearest("INVx1", middle, 1)
                if not found:
                    sys.exit("spare_map: no free inverter for the inverted signal")
                inverter = found[0][1]
                net = f"eco_net_{next(counter)}"
                new_nets.append(net)
                taken.add(inverter["instance"])
                edits.append(["connect", inverter["instance"], "A", signal_net])
                edits.append(["connect", inverter["instance"], "Y", net])
                taken_rows.append([inverter["instance"], inverter["master"], inverter["group"], "A", net])
                inverted_nets[substitution["subset"]] = net
            signal_net = inverted_nets[substitution["subset"]]
        planned = plan(table, [substitution["net"], "signal"], source, target)
        output = f"eco_net_{next(counter)}"
        new_nets.append(output)
        build(planned, [substitution["net"], signal_net], output_net=output)
        for name, pin in substitution["pins"]:
            edits.append(["move", name, pin, output])
        lines.append(f"gate on {substitution['net']} (table {substitution['table']:04b}, slack {substitution['slack']:.1f} ps, level "
                     f"{depth.get(layout.driver[substitution['net']][1], 0)}) by "
                     f"{' + '.join(spare['instance'] for spare in planned[2])}: {len(substitution['pins'])} pins moved, "
                     f"{len(substitution['ends'])} ends")


    # REPEATERS
    # A new net that runs far gets spare buffers along a path round the blocks that it may not
    # cross. Over a crossed block no spare stands, so one stage spans it.
    grid = Grid(blocks, die)
    drivers = {}
    loads = defaultdict(list)
    for edit in edits:
        if edit[0] == "connect" and edit[2] == "Y":
            drivers[edit[3]] = edit[1]
        elif edit[0] == "connect":
            loads[edit[3]].append(edit[1])
    for net in list(drivers):
        sinks = [places[name][:2] for name in loads.get(net, [])]
        source = places[drivers[net]][:2]
        if not sinks or max(distance(source, s) for s in sinks) <= REPEAT_UM * 1.5:
            continue
        middle = (sum(s[0] for s in sinks) / len(sinks), sum(s[1] for s in sinks) / len(sinks))
        route = grid.path(source, middle)
        # The first buffer stands at the driver, which is a small spare gate.
        chain = []
        for kind in BUFFERS:
            option = take(kind, source)
            if option and option[0] <= SEARCH_UM:
                taken.add(option[1]["instance"])
                chain.append(option[1])
                break
        travelled = 0.0
        last = source
        for point, following in zip(route, route[1:]):
            travelled += distance(point, following)
            if travelled < REPEAT_UM or distance(following, middle) < REPEAT_UM:
                continue
            # The stronger buffer wins wherever both are in reach, since a stage may have to
            # drive a long way where no spare stands.
            found = None
            for kind in BUFFERS:
                option = take(kind, following)
                if option and option[0] <= SEARCH_UM:
                    found = option
                    break
            if found is None:
                continue
            taken.add(found[1]["instance"])
            chain.append(found[1])
            travelled = 0.0
            last = following
        if not chain:
            continue
        # The driver keeps the net's name up to the first buffer; the last buffer drives the loads.
        current = net
        for spare in chain:
            following = f"eco_net_{next(counter)}"
            new_nets.append(following)
            edits.append(["connect", spare["instance"], "A", current])
            edits.append(["connect", spare["instance"], "Y", following])
            taken_rows.append([spare["instance"], spare["master"], spare["group"], "A", following])
            current = following
        for edit in edits:
            if edit[0] == "connect" and edit[2] != "Y" and edit[3] == net and edit[1] not in [s["instance"] for s in chain]:
                edit[3] = current
        lines.append(f"net {net}: {len(chain)} buffers over {sum(distance(a, b) for a, b in zip(route, route[1:])):.0f} um "
                     f"({', '.join(s['instance'] for s in chain)})")

    # OUTPUT
    with open(args.out, "w") as out:
        out.write("set eco_nets {" + " ".join(new_nets) + "}\n")
        out.write("set eco_edits {\n")
        for edit in edits:
            out.write("  {" + " ".join(cones.tcl(v) for v in edit) + "}\n")
        out.write("}\n")
    with open(args.taken, "w") as out:
        out.write("# instance\tmaster\tgroup\tinputs_used\toutput_net\n")
        for row in taken_rows:
            out.write("\t".join(row) + "\n")
    by_kind = defaultdict(int)
    by_group = defaultdict(int)
    for row in taken_rows:
        by_kind[kind_of(row[1])] += 1
        by_group[row[2]] += 1
    lines.append(f"spares taken {len(taken_rows)}")
    lines.append("  by kind: " + ", ".join(f"{k} {v}" for k, v in sorted(by_kind.items())))
    lines.append("  by group: " + ", ".join(f"{g} {v}" for g, v in sorted(by_group.items())))
    lines.append(f"new nets {len(new_nets)}")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

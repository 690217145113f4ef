#!/usr/bin/env python3
"""Fan-in cones that a functional ECO brings from a resynthesized netlist into a layout."""
import argparse
import gzip
import os
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CLOCK_PINS = {"CLK"}


# NETLIST
def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def bus_base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def read_netlist(path, directions, assigns=False):
    text = open(path).read()
    module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"cones: no module in {path}")
    body = module.group(3)
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in [n.strip() for n in names.split(",")]:
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = kind
            else:
                ports[name] = kind
    if not assigns and re.search(r"^\s*assign\b", body, re.M):
        sys.exit(f"cones: {path} has assign statements, which this script does not follow")

    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "module", "assign"):
            continue
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [clean(v) for v in value.strip("{} ").split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            else:
                pins[pin] = clean(value)
        if master not in directions:
            sys.exit(f"cones: no abstract gives the pins of {master}")
        instances[name] = (master, pins)
    return ports, instances


def clean(value):
    value = value.strip()
    if value.startswith("\\"):
        value = value[1:].strip()
    if re.fullmatch(r"\d+'b[01]", value):
        sys.exit(f"cones: constant {value} in a connection, which this script does not follow")
    return value


def direction(directions, master, pin):
    pins = directions[master]
    if pin in pins:
        return pins[pin]
    return pins.get(bus_base(pin), pins.get(bus_base(pin) + "[0]", "INPUT"))


def register_name(name):
    return name.split("$")[0]


# CONES
class Netlist:
    def __init__(self, path, directions, assigns=False):
        self.ports, self.instances = read_netlist(path, directions, assigns)
        self.directions = directions
        self.memo = {}
        self.driver = {}
        for port, kind in self.ports.items():
            if kind == "input":
                self.driver[port] = ("port", port)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if direction(directions, master, pin) == "OUTPUT":
                    if net in self.driver:
                        sys.exit(f"cones: net {net} has two drivers")
                    self.driver[net] = ("pin", name, pin)

    def combinational(self, name):
        master = self.instances[name][0]
        return not SEQUENTIAL.match(master) and master in self.directions and "_ASAP7_" in master

    def leaf(self, source):
        if source[0] == "port":
            return ("port", source[1])
        name, pin = source[1], source[2]
        master = self.instances[name][0]
        if master.startswith(("DFF", "SDF")):
            return ("register", register_name(name), pin)
        return ("pin", name, pin)

    def support(self, net):
        memo = self.memo
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                sys.exit(f"cones: net {current} has no driver")
            if source[0] == "pin" and self.combinational(source[1]):
                master, pins = self.instances[source[1]]
                inputs = [n for p, n in pins.items() if direction(self.directions, master, p) == "INPUT"]
                waiting = [n for n in inputs if n not in memo]
                if waiting:
                    stack.extend(waiting)
                    continue
                memo[current] = frozenset().union(*(memo[n] for n in inputs))
            else:
                memo[current] = frozenset([self.leaf(source)])
            stack.pop()
        return memo[net]

    def cone(self, net, cut=None):
        cut = cut or {}
        cells = []
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                sys.exit(f"cones: net {current} has no driver")
            if source[0] == "pin" and self.combinational(source[1]) and current in cut:
                leaves.add(("net", cut[current][0]))
            elif source[0] == "pin" and self.combinational(source[1]):
                name = source[1]
                if name not in cells:
                    cells.append(name)
                master, pins = self.instances[name]
                for pin, input_net in pins.items():
                    if direction(self.directions, master, pin) == "INPUT":
                        stack.append(input_net)
            else:
                leaves.add(self.leaf(source))
        return cells, frozenset(leaves)

    def endpoints(self):
        found = {}
        for port, kind in self.ports.items():
            if kind == "output":
                found[("port", port)] = port
        for name, (master, pins) in self.instances.items():
            if self.combinational(name):
                continue
            for pin, net in pins.items():
                if pin in CLOCK_PINS or direction(self.directions, master, pin) != "INPUT":
                    continue
                if master.startswith(("DFF", "SDF")):
                    found[("register", register_name(name), pin)] = net
                else:
                    found[("pin", name, pin)] = net
        return found


def tcl(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(k)} {tcl(v)}" for k, v in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl(v) for v in value) + "}"
    text = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.]+", text):
        return text
    if "{" in text or "}" in text or "\\" in text:
        sys.exit(f"cones: name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


# SIGNATURES
# Random words on every register output, port and block pin, carried through the gates, name
# the function of each net. A net of the new cone whose word equals that of a net in the layout
# is taken from the layout, so that only new logic comes in. The equivalence checks of the result
# prove what the words only suggest.
WORD_BITS = 2048
MASK = (1 << WORD_BITS) - 1


def read_functions(lib_files):
    functions = {}
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    functions.setdefault(cell, {})[pin] = found.group(1)
    return functions


def compile_function(text):
    text = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "0", text))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)) - {"MASK"})
    return names, compile(text.strip(), "<function>", "eval")


def leaf_word(leaf):
    return random.Random(repr(leaf)).getrandbits(WORD_BITS)


def signatures(netlist, functions):
    compiled = {}
    words = {}
    order = []
    for net in netlist.driver:
        if net in words:
            continue
        stack = [net]
        while stack:
            current = stack[-1]
            if current in words:
                stack.pop()
                continue
            source = netlist.driver.get(current)
            if source is None:
                words[current] = None
                stack.pop()
                continue
            if source[0] == "pin" and netlist.combinational(source[1]):
                master, pins = netlist.instances[source[1]]
                key = (master, source[2])
                if key not in compiled:
                    text = functions.get(master, {}).get(source[2])
                    compiled[key] = compile_function(text) if text else None
                if compiled[key] is None:
                    words[current] = None
                    stack.pop()
                    continue
                names, code = compiled[key]
                waiting = [pins[n] for n in names if n in pins and pins[n] not in words]
                if waiting:
                    stack.extend(waiting)
                    continue
                values = {n: words.get(pins.get(n)) for n in names}
                if any(v is None for v in values.values()):
                    words[current] = None
                else:
                    values["MASK"] = MASK
                    words[current] = eval(code, {}, values) & MASK
            else:
                words[current] = leaf_word(netlist.leaf(source))
            stack.pop()
    return words


def balanced(word):
    ones = bin(word).count("1")
    return WORD_BITS // 32 <= ones <= WORD_BITS - WORD_BITS // 32


def reference(leaf):
    return list(leaf)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    base = Netlist(args.base, directions)
    patched = Netlist(args.patched, directions)
    layout = Netlist(args.layout, directions, assigns=True)
    functions = read_functions(args.lib)
    patched_words = signatures(patched, functions)
    layout_words = {}
    for net, word in sorted(signatures(layout, functions).items()):
        if word is not None and balanced(word) and layout.driver.get(net, ("port",))[0] == "pin":
            layout_words.setdefault(word, []).append(net)

    base_registers = {register_name(n): n for n, (m, _) in base.instances.items() if m.startswith(("DFF", "SDF"))}
    patched_registers = {register_name(n): n for n, (m, _) in patched.instances.items() if m.startswith(("DFF", "SDF"))}
    removed = sorted(set(base_registers) - set(patched_registers))
    if removed:
        sys.exit(f"cones: registers removed by the patch, which this ECO does not handle: {removed[:5]}")

    # CHANGED ENDPOINTS
    base_ends = base.endpoints()
    changed = []
    restructured = []
    patched_ends = patched.endpoints()
    for end, net in sorted(patched_ends.items()):
        support = patched.support(net)
        if end not in base_ends:
            if end[0] != "register" and not (end[0] == "pin" and patched.instances[end[1]][0].startswith("ICG")
                                             and end[1] not in base.instances):
                sys.exit(f"cones: new endpoint {end} that is neither a register input nor a new clock gate's")
            changed.append((end, net, patched.cone(net)[0], support, "new"))
            continue
        # Synthesis of the patched text can restructure a cone that the patch did not change, and
        # a redundant input then joins its support. Only cones that read a new register are taken;
        # the equivalence checks of the result cover the rest.
        if support != base.support(base_ends[end]):
            if any(leaf[0] == "register" and leaf[1] not in base_registers for leaf in support):
                changed.append((end, net, patched.cone(net)[0], support, "support"))
            else:
                restructured.append(end)
    missing = [end for end in base_ends if end not in patched_ends]
    if missing:
        sys.exit(f"cones: endpoints of the base that the patch lacks: {missing[:5]}")

    # NEW CLOCK GATES AND REGISTERS
    # A new gate takes its clock from the net of an existing gate beside it in the new netlist. A
    # new register hangs on its new gate, or on the leaves of the existing register or gate whose
    # clock it shares.
    # Of the cells of the kind asked for on that net, the one whose name shares the longest
    # start with the new cell's, which is its neighbour in the hierarchy of the text.
    def clock_sibling(net, own, kind):
        found = []
        for name, (master, pins) in sorted(patched.instances.items()):
            if name == own or pins.get("CLK") != net:
                continue
            if kind == "gate" and master.startswith("ICG") and name in base.instances:
                found.append((-len(os.path.commonprefix([name, own])), name, ["gate", name]))
            if kind == "register" and master.startswith(("DFF", "SDF")) and register_name(name) in base_registers:
                found.append((-len(os.path.commonprefix([name, own])), name, ["register", register_name(name)]))
        if not found:
            sys.exit(f"cones: no existing {kind} shares the clock of {own}")
        return min(found)[2]

    new_gates = []
    for name, (master, pins) in sorted(patched.instances.items()):
        if master.startswith("ICG") and name not in base.instances:
            siblings = sorted(n for n, (m, p) in patched.instances.items()
                              if m.startswith("ICG") and n in base.instances and p.get("CLK") == pins["CLK"])
            if not siblings:
                sys.exit(f"cones: no existing clock gate shares the clock of {name}")
            new_gates.append({"name": name, "master": master, "clock": ["gates", siblings], "output": pins["GCLK"]})
    gate_outputs = {g["output"]: g["name"] for g in new_gates}

    new_registers = []
    for name in sorted(set(patched_registers) - set(base_registers)):
        full = patched_registers[name]
        master, pins = patched.instances[full]
        if pins.get("CLK") in gate_outputs:
            clock = ["new_gate", gate_outputs[pins["CLK"]]]
        else:
            clock = clock_sibling(pins.get("CLK"), full, "register")
        new_registers.append({"name": full, "register": name, "master": master, "clock": clock,
                              "output": pins.get("QN") or pins.get("Q"), "output_pin": "QN" if "QN" in pins else "Q"})
    new_outputs = {r["output"]: r["register"] for r in new_registers}

    # CUT AT LAYOUT NETS
    cut = {}
    for net, word in patched_words.items():
        if word is not None and word in layout_words:
            source = patched.driver.get(net)
            if source and source[0] == "pin" and patched.combinational(source[1]):
                cut[net] = layout_words[word]
    changed = [(end, net, patched.cone(net, cut)[0], support, kind) for end, net, _, support, kind in changed]

    # CELLS AND NETS
    cells = []
    seen = set()
    for _, _, cone_cells, _, _ in changed:
        for name in cone_cells:
            if name not in seen:
                seen.add(name)
                cells.append(name)

    def net_reference(net):
        if net in new_outputs:
            return ["new", new_outputs[net]]
        source = patched.driver[net]
        if net in cut:
            return ["layout", cut[net][0], cut[net]]
        if source[0] == "pin" and source[1] in seen:
            return ["net", net]
        # A register output that the layout also carries as buffered copies lists them, so that
        # the stage can take the copy nearest to the new cell.
        leaf = reference(patched.leaf(source))
        if leaf[0] == "register":
            leaf.append(layout_words.get(patched_words.get(net), []))
        return leaf

    data = {"cells": [], "registers": [], "ends": [], "gates": []}
    for name in cells:
        master, pins = patched.instances[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if direction(directions, master, pin) == "OUTPUT":
                connections.append([pin, ["net", net]])
            else:
                connections.append([pin, net_reference(net)])
        data["cells"].append({"name": name, "master": master, "pins": connections})
    for register in new_registers:
        _, pins = patched.instances[register["name"]]
        register["d"] = net_reference(pins["D"])
        data["registers"].append(register)
    for gate in new_gates:
        _, pins = patched.instances[gate["name"]]
        gate["enable"] = net_reference(pins["ENA"])
        gate["test"] = net_reference(pins["SE"])
        data["gates"].append(gate)
    for end, net, _, _, kind in changed:
        if kind == "new":
            continue
        data["ends"].append({"end": list(end), "net": net_reference(net)})

    with open(args.out, "w") as out:
        out.write(f"set cones {tcl(data)}\n")

    # REPORT
    area_cells = defaultdict(int)
    for cell in data["cells"]:
        area_cells[cell["master"]] += 1
    with open(args.report, "w") as report:
        report.write(f"changed endpoints {len(changed)}\n")
        for end, _, cone_cells, support, kind in changed:
            report.write(f"  {kind:8} {' '.join(end)}: {len(cone_cells)} cone cells, support {len(support)}\n")
        report.write(f"restructured, not taken {len(restructured)}\n")
        for end in restructured:
            report.write(f"  {' '.join(end)}\n")
        report.write(f"new registers {len(new_registers)}\n")
        for register in new_registers:
            report.write(f"  {register['register']} clocked as {' '.join(register['clock'])}\n")
        report.write(f"new clock gates {len(new_gates)}\n")
        for gate in new_gates:
            report.write(f"  {gate['name']} clocked beside one of {len(gate['clock'][1])} gates\n")
        used = sorted({c for cell in data["cells"] for _, r in cell["pins"] if r[0] == "layout" for c in [r[1]]}
                      | {r["d"][1] for r in data["registers"] if r["d"][0] == "layout"}
                      | {e["net"][1] for e in data["ends"] if e["net"][0] == "layout"})
        report.write(f"layout nets taken for parts of cones {len(used)}\n")
        for net in used:
            report.write(f"  {net}\n")
        report.write(f"cone cells {len(data['cells'])}\n")
        for master, count in sorted(area_cells.items()):
            report.write(f"  {master} {count}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()

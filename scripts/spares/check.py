#!/usr/bin/env python3
"""Spare cells of a level's final layout against the plan that the flow wrote when it placed them."""
import argparse
import collections
import gzip
import math
import re
import sys

import numpy

# Buffers and inverters that a clock or an enable may pass on its way to a pin.
PASSING = re.compile(r"^(BUF|INV|CKINV|HB)")
TIES = re.compile(r"^TIE(LO|HI)")
FLOPS = re.compile(r"^(SDF|DFF)")
GATES = re.compile(r"^ICG")
SKIPPED = re.compile(r"^(FILLER|FILL|DECAP|TAPCELL)")


def read_lef(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            macro = pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"width": 0.0, "height": 0.0, "pins": {}, "block": False}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE":
                    macro["width"] = float(words[1])
                    macro["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is macro:
                        macro = None
    return masters


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x), int(step_x) / units))
    blockages = []
    for match in re.finditer(r"^\s*- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M):
        blockages.append(tuple(int(value) / units for value in match.groups()))
    components = {}
    orientations = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        location = (int(place.group(2)) / units, int(place.group(3)) / units) if place else None
        components[unescape(name)] = (master, location)
        orientations[unescape(name)] = place.group(4) if place else None
    pins = {}
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        net = unescape(match.group(1))
        body = match.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        members = []
        for item in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)", body):
            owner, pin = unescape(item.group(1)), item.group(2)
            members.append((owner, pin))
            pins[(owner, pin)] = net
        nets[net] = members
    return units, rows, blockages, components, orientations, nets, pins


def unescape(name):
    return name.replace("\\", "")


class Layout:
    def __init__(self, def_path, masters):
        (self.units, self.rows, self.blockages, self.components, self.orientations,
         self.nets, self.pins) = read_def(def_path)
        self.masters = masters

    def direction(self, owner, pin):
        if owner == "PIN":
            return "PORT"
        master = self.masters.get(self.components[owner][0])
        if master is None or pin not in master["pins"]:
            raise SystemExit(f"spares: no LEF pin {pin} of {self.components[owner][0]}")
        return master["pins"][pin]["direction"]

    def driver(self, net):
        for owner, pin in self.nets.get(net, []):
            if owner == "PIN":
                return ("PIN", pin)
            if self.direction(owner, pin) == "OUTPUT":
                return (owner, pin)
        return None

    def drivers(self, net):
        return [(owner, pin) for owner, pin in self.nets.get(net, [])
                if owner != "PIN" and self.direction(owner, pin) == "OUTPUT"]

    def loads(self, net):
        return [(owner, pin) for owner, pin in self.nets.get(net, [])
                if owner == "PIN" or self.direction(owner, pin) == "INPUT"]

    def source(self, owner, pin):
        """The driver that reaches a pin, through buffers and inverters."""
        for _ in range(64):
            net = self.pins.get((owner, pin))
            if net is None:
                return None
            driver = self.driver(net)
            if driver is None or driver[0] == "PIN":
                return driver
            master = self.components[driver[0]][0]
            if not PASSING.match(master):
                return driver
            owner, pin = driver[0], "A"
        return None

    def sinks(self, owner, pin):
        """The loads that a pin reaches, through buffers and inverters."""
        found = []
        pending = [self.pins.get((owner, pin))]
        while pending:
            net = pending.pop()
            if net is None:
                continue
            for load in self.loads(net):
                if load[0] != "PIN" and PASSING.match(self.components[load[0]][0]):
                    pending.append(self.pins.get((load[0], "Y")))
                else:
                    found.append(load)
        return found

    def size(self, name):
        master = self.masters[self.components[name][0]]
        return master["width"], master["height"]

    def middle(self, name):
        x, y = self.components[name][1]
        width, height = self.size(name)
        return x + width / 2, y + height / 2


def read_plan(path):
    bounds = {}
    groups = collections.OrderedDict()
    for line in open(path):
        if line.startswith("#"):
            found = re.search(r"logic cells ([\d.]+) x ([\d.]+) um, flop cells ([\d.]+) x ([\d.]+) um", line)
            if found:
                sizes = [float(value) for value in found.groups()]
                bounds = {"logic": math.hypot(sizes[0], sizes[1]), "flop": math.hypot(sizes[2], sizes[3])}
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 8:
            raise SystemExit(f"spares: unparsed plan line: {line.rstrip()}")
        prefix, kind, clock, x, y, source, name, master = fields
        group = groups.setdefault(prefix, {"kind": kind, "clock": clock, "x": float(x), "y": float(y),
                                           "source": source, "cells": []})
        group["cells"].append((name, master))
    if not bounds:
        raise SystemExit("spares: the plan has no line with the grid's cells")
    if not groups:
        raise SystemExit("spares: the plan lists no spare")
    return bounds, groups


def read_taken(path):
    taken = collections.OrderedDict()
    repeated = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            raise SystemExit(f"spares: unparsed taken line: {line.rstrip()}")
        name, master, group, inputs, output = (field.strip() for field in fields)
        if name in taken:
            repeated.append(name)
        inputs = [] if inputs in ("", "-") else [pin.strip() for pin in inputs.split(",")]
        taken[name] = {"master": master, "group": group, "inputs": inputs, "output": unescape(output)}
    return taken, repeated


def place(location, orientation):
    return f"({location[0]:.3f}, {location[1]:.3f}) {orientation}" if location else "unplaced"


def group_order(item):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", item[0])]


def family(master):
    return re.sub(r"x\d+[a-z]*_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--near", nargs=4, metavar=("PREFIX", "RADIUS", "GATES", "FLOPS"),
                        help="at least GATES logic spares and FLOPS spare flops within RADIUS um of a cell named PREFIX*")
    parser.add_argument("--taken", help="the spares that a metal-only ECO took, one a line")
    parser.add_argument("--start", help="the final DEF that the ECO started from")
    arguments = parser.parse_args()
    if bool(arguments.taken) != bool(arguments.start):
        parser.error("--taken and --start go together")

    masters = read_lef(arguments.lef)
    layout = Layout(arguments.def_path, masters)
    # A site and its cell's group lie in one grid cell, so the cell's diagonal bounds the distance.
    bounds, groups = read_plan(arguments.plan)
    faults = []
    spare_names = set()
    report = []

    # TAKEN SPARES
    planned = {name: (prefix, master) for prefix, group in groups.items() for name, master in group["cells"]}
    taken = {}
    start = None
    if arguments.taken:
        taken, repeated = read_taken(arguments.taken)
        start = Layout(arguments.start, masters)
        if not taken:
            faults.append("the taken table lists no spare")
        for name in repeated:
            faults.append(f"{name} is listed more than once as taken")
        for name, row in list(taken.items()):
            if name not in planned:
                faults.append(f"{name} is taken but is not a planned spare")
                del taken[name]
                continue
            prefix, master = planned[name]
            if row["group"] != prefix:
                faults.append(f"{name} is taken from group {row['group']}, planned in {prefix}")
            if name not in layout.components:
                continue
            built = layout.components[name][0]
            if row["master"] != built:
                faults.append(f"{name} is taken as {row['master']}, built as {built}")
            if TIES.match(built):
                faults.append(f"{name} is a tie cell and cannot be taken")
                continue
            pins = masters[built]["pins"]
            for pin in row["inputs"]:
                if pins.get(pin, {}).get("direction") != "INPUT" or pins[pin]["use"] in ("POWER", "GROUND"):
                    faults.append(f"{name}/{pin} is taken but is no input of {built}")
                elif pin in ("CLK", "SE", "SI") and (FLOPS.match(built) or GATES.match(built)):
                    faults.append(f"{name}/{pin} is taken, but a clock or scan pin stays on its clock or chain")

    # SURVIVAL, PLACE AND CONNECTION
    middles = {"logic": [], "flop": []}
    group_rows = []
    for prefix, group in groups.items():
        tie_net = None
        present = []
        for name, master in group["cells"]:
            spare_names.add(name)
            if name not in layout.components:
                faults.append(f"{name} ({master}) of {prefix} is missing from the layout")
                continue
            built, location = layout.components[name]
            if location is None:
                faults.append(f"{name} is not placed")
                continue
            if family(built) != family(master):
                faults.append(f"{name} is {built}, planned as {master}")
            elif built != master and not (FLOPS.match(master) or GATES.match(master)):
                faults.append(f"{name} was resized from {master} to {built}")
            x, y = layout.middle(name)
            present.append((name, x, y))
            if TIES.match(built):
                tie_net = layout.pins.get((name, "L")) or layout.pins.get((name, "H"))
        if not present:
            continue
        middle_x = sum(x for _, x, _ in present) / len(present)
        middle_y = sum(y for _, _, y in present) / len(present)
        # A group may move from its planned place, and a spare from its group's middle, by no more
        # than the distance bound of the group's kind. Legalization spreads a group in a narrow
        # channel, such as the top's west channel, over some rows.
        bound = bounds[group["kind"]]
        shift = math.hypot(middle_x - group["x"], middle_y - group["y"])
        if shift > bound:
            faults.append(f"{prefix} stands {shift:.1f} um from its planned place, more than the {bound:.1f} um bound")
        for name, x, y in present:
            spread = math.hypot(x - middle_x, y - middle_y)
            if spread > bound:
                faults.append(f"{name} stands {spread:.1f} um from its group's middle, more than the {bound:.1f} um bound")
        middles[group["kind"]].append((middle_x, middle_y))
        group_rows.append((prefix, group["kind"], group["clock"], middle_x, middle_y, len(present), group["source"]))
        if tie_net is None:
            faults.append(f"{prefix} has no tie net")
            continue
        gate = next((name for name, _, _ in present if GATES.match(layout.components[name][0])), None)
        for name, _, _ in present:
            built = layout.components[name][0]
            if TIES.match(built):
                for owner, pin in layout.loads(tie_net):
                    if owner not in {cell for cell, _ in group["cells"]}:
                        faults.append(f"the tie of {prefix} also drives {owner}/{pin}")
                continue
            used = taken.get(name, {}).get("inputs", [])
            for pin, data in masters[built]["pins"].items():
                if data["use"] in ("POWER", "GROUND"):
                    continue
                net = layout.pins.get((name, pin))
                if data["direction"] == "INPUT":
                    if net is None:
                        faults.append(f"{name}/{pin} is floating")
                        continue
                    if pin in used:
                        driver = layout.driver(net)
                        if net == tie_net:
                            faults.append(f"{name}/{pin} is taken but still on its group's tie")
                        elif driver is None:
                            faults.append(f"{name}/{pin} is taken onto {net}, which has no driver")
                        elif driver[0] in planned and TIES.match(layout.components[driver[0]][0]):
                            faults.append(f"{name}/{pin} is taken onto the tie net {net}")
                        continue
                    if GATES.match(built) and pin == "CLK":
                        source = layout.source(name, pin)
                        if source is None or source[0] != "PIN" and not GATES.match(layout.components[source[0]][0]):
                            faults.append(f"{name}/CLK is not on a clock: {source}")
                        continue
                    if pin == "SE":
                        source = layout.source(name, pin)
                        if source != ("PIN", "scan_en"):
                            faults.append(f"{name}/SE is not on scan_en: {source}")
                        continue
                    if FLOPS.match(built) and pin == "SI":
                        source = layout.source(name, pin)
                        if source is None or not (source[0] == "PIN" or FLOPS.match(layout.components[source[0]][0])):
                            faults.append(f"{name}/SI is not on a chain: {source}")
                        continue
                    if FLOPS.match(built) and pin == "CLK":
                        source = layout.source(name, pin)
                        if gate is None or source != (gate, "GCLK"):
                            faults.append(f"{name}/CLK is not on its group's gate: {source}")
                        continue
                    if net != tie_net:
                        faults.append(f"{name}/{pin} is on {net}, not on its group's tie")
                elif data["direction"] == "OUTPUT" and name in taken:
                    row = taken[name]
                    if net is None:
                        faults.append(f"{name}/{pin} is taken but drives no net")
                        continue
                    if net != row["output"]:
                        faults.append(f"{name}/{pin} drives {net}, the taken table says {row['output']}")
                    drivers = layout.drivers(net)
                    if len(drivers) > 1:
                        faults.append(f"{net} of {name}/{pin} has {len(drivers)} drivers: "
                                      f"{', '.join(f'{owner}/{other}' for owner, other in drivers)}")
                    loads = [load for load in layout.loads(net) if load[0] != name]
                    if FLOPS.match(built):
                        # A taken flop keeps its link in the chain and gains its new loads on that net.
                        reached = layout.sinks(name, pin)
                        chain = [load for load in reached if load[0] == "PIN" and load[1].startswith("scan_out")
                                 or load[0] != "PIN" and load[1] == "SI" and FLOPS.match(layout.components[load[0]][0])]
                        if not chain:
                            faults.append(f"{name}/{pin} no longer reaches the scan chain")
                        loads = [load for load in reached if load not in chain]
                    if not loads:
                        faults.append(f"{name}/{pin} is taken but {net} has no load")
                elif data["direction"] == "OUTPUT":
                    if net is None:
                        continue
                    loads = layout.sinks(name, pin)
                    if GATES.match(built):
                        stray = [load for load in loads if load[0] not in {cell for cell, _ in group["cells"]}]
                    elif FLOPS.match(built):
                        stray = [load for load in loads if not (load[0] == "PIN" and load[1].startswith("scan_out")
                                 or load[0] != "PIN" and load[1] == "SI" and FLOPS.match(layout.components[load[0]][0]))]
                    else:
                        stray = loads
                    for owner, load_pin in stray:
                        faults.append(f"{name}/{pin} drives {owner}/{load_pin}")

    # AGAINST THE START LAYOUT
    # The ECO changes metal only, so every spare keeps its master, place and orientation, and every
    # pin that the taken table leaves alone keeps its net.
    if start:
        for name, (prefix, master) in planned.items():
            if name not in start.components:
                faults.append(f"{name} is not in the start layout")
                continue
            if name not in layout.components:
                continue
            (before, was_at), (after, now_at) = start.components[name], layout.components[name]
            was_facing, now_facing = start.orientations[name], layout.orientations[name]
            if before != after:
                faults.append(f"{name} is {after}, {before} in the start layout")
                continue
            if was_at != now_at or was_facing != now_facing:
                faults.append(f"{name} moved from {place(was_at, was_facing)} in the start layout to {place(now_at, now_facing)}")
            row = taken.get(name)
            for pin, data in masters[after]["pins"].items():
                if data["use"] in ("POWER", "GROUND"):
                    continue
                if row and (pin in row["inputs"] or data["direction"] == "OUTPUT"):
                    continue
                was, now = start.pins.get((name, pin)), layout.pins.get((name, pin))
                if was != now and not any(fault.startswith(f"{name}/{pin} ") for fault in faults):
                    faults.append(f"{name}/{pin} is on {now}, on {was} in the start layout")

    # DISTANCE FROM EVERY SITE
    worst = {}
    for kind in ("logic", "flop"):
        if not middles[kind]:
            faults.append(f"no {kind} group survived")
            continue
        centres = numpy.array(middles[kind])
        farthest = (0.0, None)
        for row_x, row_y, count, step in layout.rows:
            xs = row_x + step * (numpy.arange(count) + 0.5)
            y = row_y + 0.135
            distance = numpy.full(count, numpy.inf)
            for centre_x, centre_y in centres:
                numpy.minimum(distance, numpy.hypot(xs - centre_x, y - centre_y), out=distance)
            index = int(numpy.argmax(distance))
            if distance[index] > farthest[0]:
                farthest = (float(distance[index]), (float(xs[index]), y))
        worst[kind] = farthest
        if farthest[0] > bounds[kind]:
            faults.append(f"the site at ({farthest[1][0]:.2f}, {farthest[1][1]:.2f}) um is {farthest[0]:.1f} um from the "
                          f"nearest {kind} group, over the bound of {bounds[kind]:.1f} um")

    # DISTANCE TO THE FREE SPARES
    # Per planned master, from every site outside the placement blockages to the nearest spare of
    # that master that the ECO left free, beside the same figure with every spare.
    free_lines = []
    if start:
        site_x, site_y = [], []
        for row_x, row_y, count, step in layout.rows:
            site_x.append(row_x + step * (numpy.arange(count) + 0.5))
            site_y.append(numpy.full(count, row_y))
        site_x, site_y = numpy.concatenate(site_x), numpy.concatenate(site_y)
        step = layout.rows[0][3]
        open_sites = numpy.ones(len(site_x), dtype=bool)
        for x0, y0, x1, y1 in layout.blockages:
            open_sites &= ~((site_x + step / 2 > x0) & (site_x - step / 2 < x1) & (site_y + 0.27 > y0) & (site_y < y1))
        site_x, site_y = site_x[open_sites], site_y[open_sites] + 0.135

        def farthest(cells):
            if not cells:
                return None
            nearest = numpy.full(len(site_x), numpy.inf)
            for x, y in (layout.middle(name) for name in cells):
                numpy.minimum(nearest, (site_x - x) ** 2 + (site_y - y) ** 2, out=nearest)
            index = int(numpy.argmax(nearest))
            return math.sqrt(nearest[index]), site_x[index], site_y[index]

        kind_masters = collections.OrderedDict()
        for name, (prefix, master) in sorted(planned.items(), key=lambda item: item[1][1]):
            if not TIES.match(master) and name in layout.components and layout.components[name][1] is not None:
                kind_masters.setdefault(master, (groups[prefix]["kind"], []))[1].append(name)
        for master, (kind, cells) in kind_masters.items():
            free = [name for name in cells if name not in taken]
            every = farthest(cells)
            left = farthest(free) if len(free) < len(cells) else every
            if left is None:
                faults.append(f"no {master} spare is left free")
                continue
            free_lines.append(f"figure free_distance {master} {left[0]:.2f} um at ({left[1]:.2f}, {left[2]:.2f}) to "
                              f"{len(free)} of {len(cells)} spares, {every[0]:.2f} um to all, {kind} bound {bounds[kind]:.2f} um")

    # FIGURES WITH AND WITHOUT SPARES
    row_area = sum(count * step * 0.27 for _, _, count, step in layout.rows)
    counted = [name for name, (master, _) in layout.components.items()
               if not masters.get(master, {}).get("block") and not SKIPPED.match(master)]
    spares_built = [name for name in counted if name in spare_names]
    area = sum(layout.size(name)[0] * layout.size(name)[1] for name in counted)
    spare_area = sum(layout.size(name)[0] * layout.size(name)[1] for name in spares_built)
    flops = [name for name in counted if FLOPS.match(layout.components[name][0])]
    gated = [name for name in flops if (lambda source: source is not None and source[0] != "PIN"
             and GATES.match(layout.components[source[0]][0]))(layout.source(name, "CLK"))]
    spare_flops = [name for name in flops if name in spare_names]
    spare_gated = [name for name in gated if name in spare_names]

    def share(part, whole):
        return 100.0 * part / whole if whole else 0.0

    # SPARES NEAR A UNIT
    near_line = None
    if arguments.near:
        prefix, radius, gates_needed, flops_needed = arguments.near
        radius, gates_needed, flops_needed = float(radius), int(gates_needed), int(flops_needed)
        unit = numpy.array([layout.middle(name) for name, (master, location) in layout.components.items()
                            if name.startswith(prefix) and location is not None and not masters[master]["block"]])
        if len(unit) == 0:
            faults.append(f"no cell of the layout is named {prefix}*")
        else:
            near_gates = near_flops = free_gates = free_flops = 0
            for name in spares_built:
                x, y = layout.middle(name)
                if numpy.min(numpy.hypot(unit[:, 0] - x, unit[:, 1] - y)) > radius:
                    continue
                master = layout.components[name][0]
                if FLOPS.match(master):
                    near_flops += 1
                    free_flops += name not in taken
                elif not (TIES.match(master) or GATES.match(master)):
                    near_gates += 1
                    free_gates += name not in taken
            near_line = (f"figure near {near_gates} logic spares and {near_flops} spare flops within {radius:g} um of "
                         f"{prefix}*, {gates_needed} and {flops_needed} needed")
            if start:
                free_lines.append(f"figure near_free {free_gates} logic spares and {free_flops} spare flops within "
                                  f"{radius:g} um of {prefix}* left free by the ECO")
            if near_gates < gates_needed or near_flops < flops_needed:
                faults.append(f"only {near_gates} logic spares and {near_flops} spare flops within {radius:g} um of {prefix}*")

    kinds = collections.Counter(layout.components[name][0] for name in spares_built)
    report.append(f"spares: {arguments.level}, {len(groups)} groups planned, {len(spares_built)} spare cells in the layout")
    report.append(f"spares: kinds {', '.join(f'{master} {count}' for master, count in sorted(kinds.items()))}")
    if start:
        taken_kinds = collections.Counter(row["master"] for row in taken.values())
        taken_groups = collections.Counter(row["group"] for row in taken.values())
        report.append(f"spares: taken {len(taken)} by the ECO, kinds "
                      f"{', '.join(f'{master} {count}' for master, count in sorted(taken_kinds.items()))}")
        report.append(f"spares: taken from groups "
                      f"{', '.join(f'{prefix} {count}' for prefix, count in sorted(taken_groups.items(), key=group_order))}")
    report.append(f"figure cells {len(counted)} with spares, {len(counted) - len(spares_built)} without "
                  f"(spares {share(len(spares_built), len(counted)):.2f}% of the cells)")
    report.append(f"figure gated_flops {share(len(gated), len(flops)):.2f}% with spares ({len(gated)} of {len(flops)}), "
                  f"{share(len(gated) - len(spare_gated), len(flops) - len(spare_flops)):.2f}% without "
                  f"({len(gated) - len(spare_gated)} of {len(flops) - len(spare_flops)})")
    report.append(f"figure utilization {share(area, row_area):.2f}% with spares, {share(area - spare_area, row_area):.2f}% "
                  f"without, of {row_area:.1f} um2 of rows (cells without fill, decap and taps)")
    for kind in ("logic", "flop"):
        if kind in worst:
            distance, site = worst[kind]
            report.append(f"figure {kind}_distance {distance:.2f} um at ({site[0]:.2f}, {site[1]:.2f}), bound {bounds[kind]:.2f} um")
    if near_line:
        report.append(near_line)
    report.extend(free_lines)
    report.append("")
    report.append(f"{'group':<18} {'kind':<6} {'clock':<6} {'x um':>8} {'y um':>8} {'cells':>5}  placed by")
    for prefix, kind, clock, x, y, count, source in group_rows:
        report.append(f"{prefix:<18} {kind:<6} {clock:<6} {x:8.2f} {y:8.2f} {count:5d}  {source}")
    report.append("")
    if start:
        report.append(f"{'taken spare':<26} {'master':<20} {'group':<16} {'inputs':<10} output net")
        for name, row in taken.items():
            report.append(f"{name:<26} {row['master']:<20} {row['group']:<16} {','.join(row['inputs']) or '-':<10} {row['output']}")
        report.append("")
    for fault in faults:
        report.append(f"SPARE FAIL {fault}")
    report.append(f"spares: {arguments.level} {'FAIL' if faults else 'PASS'}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        if not line.startswith(("spare_", "group", "taken spare")) and line:
            print(line)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

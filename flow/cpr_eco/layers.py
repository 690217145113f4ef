#!/usr/bin/env python3
"""Routing layers and nets that differ between a start DEF and an ECO'd DEF, and the held ones."""
import argparse
import re
import sys
from collections import defaultdict


def via_layers(tech_lef, def_text):
    """Cut layer of every via that the technology or the DEF defines."""
    cuts = {}
    text = open(tech_lef).read()
    layers = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)", text, re.M)
    cut_names = {name for name, kind in layers if kind == "CUT"}
    for found in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.M | re.S):
        for layer in re.findall(r"LAYER\s+(\S+)\s*;", found.group(0)):
            if layer in cut_names:
                cuts[found.group(1)] = layer
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            found = re.search(r"\+\s+LAYERS\s+\S+\s+(\S+)\s+\S+", entry)
            if found:
                cuts[name.group(1)] = found.group(1)
            for layer in re.findall(r"\+\s+RECT\s+(\S+)", entry):
                if layer in cut_names:
                    cuts[name.group(1)] = layer
    return cuts


def routing(path, tech_lef):
    text = open(path).read()
    cuts = via_layers(tech_lef, text)
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    shapes = {}
    for entry in text[start:end].split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        if not name:
            continue
        by_layer = defaultdict(list)
        for statement in re.split(r"\+\s+ROUTED|\bNEW\b", entry)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            points = []
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    points.append(tuple(words[index + 1:close]))
                    index = close + 1
                    continue
                if word in cuts or re.match(r"^(VIA|via)", word):
                    by_layer[cuts.get(word, "via?")].append((word, points[-1] if points else None))
                elif word in ("RECT", "MASK", "TAPER", "TAPERRULE", "STYLE", "VIRTUAL"):
                    pass
                index += 1
            by_layer[layer].append(tuple(points))
        shapes[name.group(1)] = {layer: sorted(map(str, items)) for layer, items in by_layer.items()}
    return shapes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not change")
    parser.add_argument("--report", required=True)
    parser.add_argument("--nets-out", help="write the rerouted nets to this file")
    args = parser.parse_args()

    before = routing(args.start, args.tech_lef)
    after = routing(args.final, args.tech_lef)
    changed = defaultdict(set)
    rerouted = set()
    for net in sorted(set(before) | set(after)):
        old = before.get(net, {})
        new = after.get(net, {})
        for layer in set(old) | set(new):
            if old.get(layer) != new.get(layer):
                changed[layer].add(net)
                rerouted.add(net)
    lines = [f"nets rerouted {len(rerouted)}"]
    for layer in sorted(changed, key=lambda name: (name[0], int(re.sub(r"\D", "", name) or 0))):
        held = " (held)" if layer in args.held else ""
        lines.append(f"  {layer}{held}: {len(changed[layer])} nets")
    broken = {layer: nets for layer, nets in changed.items() if layer in args.held}
    for layer, nets in sorted(broken.items()):
        lines.append(f"held layer {layer} changed on {len(nets)} nets: {' '.join(sorted(nets)[:10])}")
    lines.append("layers: " + ("FAIL" if broken else "PASS"))
    if args.nets_out:
        with open(args.nets_out, "w") as out:
            out.write("".join(f"{net}\n" for net in sorted(rerouted)))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if broken else 0)


if __name__ == "__main__":
    main()

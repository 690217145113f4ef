#!/usr/bin/env python3
import re
import sys

lef, layer = sys.argv[1], sys.argv[2]
with open(lef) as source:
    text = source.read()

supplies = {}
for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
    use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
    if not use or use.group(1) not in ("POWER", "GROUND"):
        continue
    shapes = {}
    current = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            current = words[1]
        elif words[:1] == ["RECT"] and current:
            shapes[current] = shapes.get(current, 0) + 1
    supplies[name] = shapes

if not supplies:
    sys.exit(f"supply pins: {lef} has no power or ground pin")
failed = False
for name, shapes in sorted(supplies.items()):
    print(f"supply pins: {name} " + ", ".join(f"{count} shapes on {where}" for where, count in sorted(shapes.items())))
    if set(shapes) != {layer}:
        print(f"supply pins: {name} in {lef} is not on {layer} alone")
        failed = True
sys.exit(1 if failed else 0)

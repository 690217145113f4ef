#!/usr/bin/env python3
import argparse
import re
import sys

BUMP_PITCH = 43.2      # um, between bumps of one net, along both axes
PAD_HALF = 7.5         # um, feed points above and below the bump centre on its strap


def straps(def_text, net):
    start = def_text.index("SPECIALNETS")
    block = def_text[start:def_text.index("END SPECIALNETS")]
    head = block.index(f"- {net} ")
    body = block[head:block.index(";", head)]
    found = re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) \S+ \) \( (\S+) \S+ \)", body)
    xs = sorted({int(x) for x, _ in found})
    if not xs:
        sys.exit(f"bump_sources: no M9 straps of {net}")
    return xs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    height = (int(die.group(4)) - int(die.group(2))) / units

    # VDD bumps stand on every other VDD strap and VSS bumps on the straps between, half a pitch
    # higher, so that the two nets' bumps form one staggered field.
    print("[power]")
    for net, column_offset, row_offset in (("VDD", 0, BUMP_PITCH / 2), ("VSS", 1, BUMP_PITCH)):
        columns = [x / units for x in straps(text, net)][column_offset::2]
        rows = []
        y = row_offset
        while y < height - PAD_HALF:
            rows.append(y)
            y += BUMP_PITCH
        points = [(x, y + dy) for x in columns for y in rows for dy in (-PAD_HALF, 0.0, PAD_HALF)]
        print(f"# {net}: {len(columns) * len(rows)} bumps, {len(columns)} columns by {len(rows)} rows")
        print(f"sources.{net} = [")
        for x, y in points:
            print(f'  ["M9", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()

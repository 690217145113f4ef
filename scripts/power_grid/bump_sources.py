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

    # Bump sites stand on a grid of half the bump pitch, over a pair of M9 straps, and take the two
    # nets in turn like the squares of a chessboard, so that each net has a bump every 43.2 um
    # along both axes and the two nets reach every edge alike.
    pitch = BUMP_PITCH / 2
    straps_of = {net: [x / units for x in straps(text, net)] for net in ("VDD", "VSS")}
    strap_pitch = straps_of["VDD"][1] - straps_of["VDD"][0]
    stride = max(1, round(pitch / strap_pitch))
    columns = straps_of["VDD"][::stride]
    rows = [pitch * (row + 1) for row in range(int((height - PAD_HALF) / pitch))]
    print("[power]")
    for parity, net in enumerate(("VDD", "VSS")):
        sites = []
        for column, x in enumerate(columns):
            strap = min(straps_of[net], key=lambda candidate: abs(candidate - x))
            sites += [(strap, y) for row, y in enumerate(rows) if (column + row) % 2 == parity]
        points = [(x, y + dy) for x, y in sites for dy in (-PAD_HALF, 0.0, PAD_HALF)]
        print(f"# {net}: {len(sites)} bumps")
        print(f"sources.{net} = [")
        for x, y in points:
            print(f'  ["M9", {x:.3f}, {y:.3f}],')
        print("]")


if __name__ == "__main__":
    main()

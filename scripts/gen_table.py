#!/usr/bin/env python3
import argparse
import math
import re
import sys

ENTRIES = 256
LIMIT = 511


def entry(index):
    return min(LIMIT, round(512 * math.sin(2 * math.pi * (index + 0.5) / 1024)))


def case_items():
    return [f"      8'd{i}: quarter_wave = 9'd{entry(i)};" for i in range(ENTRIES)]


def check(path):
    pattern = re.compile(r"8'd(\d+):\s*quarter_wave\s*=\s*9'd(\d+);")
    found = {}
    with open(path, encoding="utf-8") as source:
        for line in source:
            match = pattern.search(line)
            if match:
                index = int(match.group(1))
                if index in found:
                    print(f"{path}: entry {index} appears twice")
                    return 1
                found[index] = int(match.group(2))
    errors = 0
    for index in range(ENTRIES):
        if index not in found:
            print(f"{path}: entry {index} is missing")
            errors += 1
        elif found[index] != entry(index):
            print(f"{path}: entry {index} is {found[index]}, expected {entry(index)}")
            errors += 1
    extra = sorted(set(found) - set(range(ENTRIES)))
    if extra:
        print(f"{path}: entries out of range: {extra}")
        errors += 1
    if errors:
        return 1
    print(f"{path}: {ENTRIES} table entries match")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Print the quarter-wave table as case items of cpr_loop.sv, or check them.")
    parser.add_argument("--check", metavar="FILE", help="compare the items in FILE and exit 1 on any difference")
    arguments = parser.parse_args()
    if arguments.check:
        return check(arguments.check)
    print("\n".join(case_items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())

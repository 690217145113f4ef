#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("log")
parser.add_argument("--limit", type=int, default=20)
args = parser.parse_args()

# At full rate one word is one cycle, so the first word that a phase step turns differently is the
# loop's latency in cycles.
found = re.findall(r"first output word rotated differently from word 0 is word (\d+)", open(args.log).read())
if not found:
    sys.exit(f"loop latency: no latency line in {args.log}")
latency = max(int(value) for value in found)
print(f"FIGURE loop_latency_cycles {latency}")
if latency > args.limit:
    sys.exit(f"loop latency: {latency} cycles, the target is at most {args.limit}")

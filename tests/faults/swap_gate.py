# Deliberate test bug: writes a copy of a netlist whose first AND2 cell (or the one named) is an OR2, for the equivalence check to catch.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--instance", help="the AND2 cell to swap, else the first")
args = parser.parse_args()

with open(args.source) as netlist:
    text = netlist.read()

name = re.escape(args.instance) if args.instance else r"\S+"
gate = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(R|L|SL)(\s+)(" + name + r")(?=\s)", re.M)
found = gate.search(text)
if not found:
    cell = f"AND2x2 cell {args.instance}" if args.instance else "AND2x2 cell"
    sys.exit(f"swap_gate: no {cell} in {args.source}")
text = gate.sub(r"\1OR2x2_ASAP7_75t_\2\3\4", text, count=1)

with open(args.target, "w") as netlist:
    netlist.write(text)
print(f"swap_gate: {found.group(4)} is now OR2x2_ASAP7_75t_{found.group(2)}")

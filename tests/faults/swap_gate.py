# Deliberate test bug: writes a copy of a netlist whose first AND2 cell is an OR2, for the equivalence check to catch.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()

gate = re.compile(r"^(\s*)AND2x2_ASAP7_75t_(R|L|SL)(\s+)(\S+)", re.M)
found = gate.search(text)
if not found:
    sys.exit(f"swap_gate: no AND2x2 cell in {source}")
text = gate.sub(r"\1OR2x2_ASAP7_75t_\2\3\4", text, count=1)

with open(target, "w") as netlist:
    netlist.write(text)
print(f"swap_gate: {found.group(4)} is now OR2x2_ASAP7_75t_{found.group(2)}")

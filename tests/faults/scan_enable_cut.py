# Deliberate test bug: writes a copy of a netlist in which one scan flop has its scan enable tied low, for the scan shift check to catch.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()

flops = list(re.finditer(r"^\s*SDFH\w+\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M))
if not flops:
    sys.exit(f"scan_enable_cut: no scan flop in {source}")
flop = flops[len(flops) // 2]
pins, count = re.subn(r"\.SE\(\s*(\\\S+\s|[^()\s]+)\s*\)", ".SE(1'b0)", flop.group(2))
if count != 1:
    sys.exit(f"scan_enable_cut: {flop.group(1)} has no scan enable pin")
text = text[:flop.start(2)] + pins + text[flop.end(2):]

with open(target, "w") as netlist:
    netlist.write(text)
print(f"scan_enable_cut: {flop.group(1)} no longer shifts")

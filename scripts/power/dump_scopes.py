import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--block", required=True)
parser.add_argument("--root", default="bench.dut")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# INSTANCES OF THE BLOCK
text = open(args.netlist).read()
body = re.search(r"^module\s+" + re.escape(args.top) + r"\b(.*?)^endmodule", text, re.S | re.M)
if not body:
    sys.exit(f"dump scopes: no module {args.top} in {args.netlist}")
names = re.findall(r"^\s*" + re.escape(args.block) + r"\s+(\\\S+|[A-Za-z_]\w*)\s*\(", body.group(1), re.M)
if not names:
    sys.exit(f"dump scopes: no instance of {args.block} in {args.top}")

# Only the nets of each level are dumped, never the inside of a cell model, and the power
# session spreads each net's activity to its pins.
lines = [f"$dumpvars(1, {args.root});"]
for name in names:
    lines.append(f"$dumpvars(1, {args.root}.{name} );")
with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
print(f"dump scopes: {args.top} and {len(names)} instances of {args.block}")

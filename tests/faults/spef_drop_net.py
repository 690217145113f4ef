# Deliberate test bug: writes a copy of a SPEF without the parasitics of one named net, for the flat timing's annotation check to catch.
import re
import sys

source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as spef:
    text = spef.read()

mapped = re.search(rf"^(\*\d+) {re.escape(name)}$", text, re.M)
key = mapped.group(1) if mapped else name
section = re.search(rf"^\*D_NET {re.escape(key)} .*?^\*END\n", text, re.M | re.S)
if not section:
    sys.exit(f"spef_drop_net: no net {name} in {source}")
text = text[:section.start()] + text[section.end():]

with open(target, "w") as spef:
    spef.write(text)
print(f"spef_drop_net: {name} has no parasitics in {target}")

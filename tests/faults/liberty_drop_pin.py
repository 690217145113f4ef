# Deliberate test bug: writes a copy of a Liberty view without one named pin, for the hand-off comparison to catch.
import re
import sys

source, target, name = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as liberty:
    text = liberty.read()

start = re.search(rf'^\s*pin\s*\(\s*"?{re.escape(name)}"?\s*\)\s*{{', text, re.M)
if not start:
    sys.exit(f"liberty_drop_pin: no pin {name} in {source}")
depth = 0
for end in range(start.end() - 1, len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
else:
    sys.exit(f"liberty_drop_pin: pin {name} in {source} is not closed")
text = text[:start.start()] + text[end + 1:]

with open(target, "w") as liberty:
    liberty.write(text)
print(f"liberty_drop_pin: {name} is missing from {target}")

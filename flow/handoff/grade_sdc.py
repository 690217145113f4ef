#!/usr/bin/env python3
import re
import sys

source, period, target = sys.argv[1], sys.argv[2], sys.argv[3]

if not re.fullmatch(r"\d+(\.\d+)?", period):
    sys.exit(f"grade sdc: the period {period} is not a number of ps")

with open(source) as stream:
    text = stream.read()

# The period is read in exactly one place, and every other figure of the file follows from it.
read = re.compile(r"^set period \$(?:::)?env\(CORE_PERIOD\)$", re.M)
found = len(read.findall(text))
if found != 1:
    sys.exit(f"grade sdc: {source} reads the core period {found} times, once expected")
text = read.sub(f"set period {period}", text)

# A check for a setting (info exists) is harmless, but a read would fail outside our flow.
left = sorted(set(re.findall(r"\$(?:::)?env\((\w+)\)", text)))
if left:
    sys.exit(f"grade sdc: {source} still reads {', '.join(left)} from the environment")

with open(target, "w") as stream:
    stream.write(text)
print(f"grade sdc: {target} at {period} ps")

import re
import sys

level, expected_path, log_path = sys.argv[1:4]

try:
    with open(expected_path) as expected_file:
        expected = [tuple(int(field) for field in line.split()) for line in expected_file if line.strip()]
    with open(log_path) as log_file:
        log = log_file.read()
except (OSError, ValueError) as error:
    sys.exit(f"scan shift: cannot read the results: {error}")
if not expected:
    sys.exit(f"scan shift: no chain in {expected_path}")

measured = {}
for chain, length, inverted in re.findall(r"^SCAN CHAIN (\d+) length (\d+) inverted (\d+)$", log, re.M):
    measured[int(chain)] = (int(length), int(inverted))
broken = [int(chain) for chain in re.findall(r"^SCAN CHAIN (\d+) broken$", log, re.M)]
if not measured and not broken:
    sys.exit(f"scan shift: the simulation in {log_path} reported no chain")

misses = 0
for chain, length, inverted in expected:
    if chain in broken:
        print(f"scan shift: chain {chain} of {length} flops does not shift")
        misses += 1
        continue
    if chain not in measured:
        print(f"scan shift: chain {chain} missing from the simulation")
        misses += 1
        continue
    found_length, found_inverted = measured[chain]
    print(f"FIGURE scan_chain_{level}_{chain} {found_length}")
    if (found_length, found_inverted) != (length, inverted):
        print(f"scan shift: chain {chain} shifts over {found_length} flops, inverted {found_inverted}, "
              f"where the netlist has {length} flops, inverted {inverted}")
        misses += 1

total = sum(length for _, length, _ in expected)
print(f"FIGURE scan_flops_{level} {total}")
if misses:
    sys.exit(f"scan shift: {misses} of {len(expected)} chains failed")
print(f"scan shift: {len(expected)} chains of {level} pass")

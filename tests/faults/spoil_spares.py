#!/usr/bin/env python3
"""Deliberate test faults: a copy of a final DEF with one spare spoiled, for the spare check to fail on."""
import re
import sys

source, target, fault = sys.argv[1:4]
text = open(source).read()
components = text.index("\nCOMPONENTS")
nets = text.index("\nNETS")

if fault == "floating":
    # The first logic spare's first input leaves its tie net.
    match = re.search(r"\( (spare_logic_\d+_nand2x1) A \)", text[nets:])
    if not match:
        sys.exit("spoil: no spare NAND input in the nets")
    start = nets + match.start()
    text = text[:start] + text[start + len(match.group(0)):]
elif fault == "removed":
    # The first flop group's last flop is taken out of the components; its nets keep no pin of it.
    match = re.search(r"^\s*- (spare_flop_\d+_flop_3) \S+.*?;\n", text[components:], re.M | re.S)
    if not match:
        sys.exit("spoil: no spare flop in the components")
    name = match.group(1)
    start = components + match.start()
    text = text[:start] + text[start + len(match.group(0)):]
    text = re.sub(r"\( %s \w+ \)" % re.escape(name), "", text)
    count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
elif fault == "moved":
    # The first logic spare's XOR moves 60 um east of its group.
    match = re.search(r"(- spare_logic_\d+_xor2x1 \S+.*?\+ PLACED \( )(-?\d+) (-?\d+)", text[components:], re.S)
    if not match:
        sys.exit("spoil: no spare XOR in the components")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = components + match.start(2)
    end = components + match.end(2)
    text = text[:start] + str(int(match.group(2)) + 60 * units) + text[end:]
elif fault in ("eco-tied", "eco-moved"):
    # The first spare of the taken table: its first listed input back on its group's tie, or the
    # cell 20 sites east of where the ECO found it.
    rows = [line.rstrip("\n").split("\t") for line in open(sys.argv[4]) if line.strip() and not line.startswith("#")]
    rows = [row for row in rows if len(row) == 5 and row[3] not in ("", "-")]
    if not rows:
        sys.exit("spoil: the taken table lists no spare with an input")
    name, _, group, inputs, _ = rows[0]
    if fault == "eco-tied":
        pin = inputs.split(",")[0]
        member = re.search(r"\( %s %s \) ?" % (re.escape(name), re.escape(pin)), text[nets:])
        if not member:
            sys.exit(f"spoil: no net of {name}/{pin}")
        start = nets + member.start()
        text = text[:start] + text[start + len(member.group(0)):]
        tie = re.search(r"\( %s_tie [LH] \)" % re.escape(group), text[nets:])
        if not tie:
            sys.exit(f"spoil: no tie net of {group}")
        header = text.rindex("\n    - ", nets, nets + tie.start())
        header = text.index(" ", header + len("\n    - ")) + 1
        text = text[:header] + f"( {name} {pin} ) " + text[header:]
    else:
        match = re.search(r"(- %s \S+.*?\+ PLACED \( )(-?\d+) (-?\d+)" % re.escape(name), text[components:], re.S)
        if not match:
            sys.exit(f"spoil: {name} is not placed in the components")
        step = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+)", text, re.M).group(1))
        start = components + match.start(2)
        end = components + match.end(2)
        text = text[:start] + str(int(match.group(2)) + 20 * step) + text[end:]
else:
    sys.exit(f"spoil: unknown fault {fault}")
open(target, "w").write(text)

#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text).groups()

# The M4 obstruction covers the whole macro, pin edge included, as the single-port SRAM's does.
obstruction = text.index("  OBS")
head, tail = text[:obstruction], text[obstruction:]
tail, count = re.subn(r"(LAYER M4 ;\s*RECT) [\d.]+ [\d.]+ [\d.]+ [\d.]+ ;", rf"\1 0 0 {width} {height} ;", tail, count=1)
if count != 1:
    sys.exit(f"regfile_lef: no M4 obstruction in {source}")
open(target, "w").write(head + tail)

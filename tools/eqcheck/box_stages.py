#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

BOX = re.compile(r"(?:\(\*[^*]*\*\)\s*)?\bmodule\s+\\?([^\s(]+)\s*\(.*?\bendmodule\b", re.S)


def declares(text, name):
    return re.search(r"^\s*module\s+\\?" + re.escape(name) + r"[\s(]", text, re.M) is not None


def main():
    parser = argparse.ArgumentParser(description="Add the black boxes of the reference to every synthesis stage.")
    parser.add_argument("stages", type=Path, help="copy of the stages folder, changed in place")
    parser.add_argument("boxes", type=Path, help="the reference's .boxes file")
    args = parser.parse_args()

    boxes = [(found.group(1), found.group(0)) for found in BOX.finditer(args.boxes.read_text())]
    if not boxes:
        return

    # STAGES
    # Every Verilog file below the folder, the stages of a second run included.
    stages = sorted(args.stages.rglob("*.v")) + sorted(args.stages.rglob("*.v.gz"))
    if not stages:
        sys.exit(f"box_stages: no stage in {args.stages}")

    added = 0
    for stage in stages:
        packed = stage.suffix == ".gz"
        text = gzip.open(stage, "rt").read() if packed else stage.read_text()
        missing = [body for name, body in boxes if not declares(text, name)]
        if not missing:
            continue
        text += "\n" + "\n".join(missing) + "\n"
        with (gzip.open(stage, "wt") if packed else open(stage, "w")) as target:
            target.write(text)
        added += 1

    names = " ".join(name for name, _ in boxes)
    print(f"box_stages: {names} declared in {added} of {len(stages)} stages")


if __name__ == "__main__":
    main()

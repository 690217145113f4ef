#!/usr/bin/env python3
import datetime
import hashlib
import os
import subprocess
import sys

folder, notes, build = sys.argv[1], sys.argv[2], sys.argv[3]
grades = [argument.split("=", 1) for argument in sys.argv[4:]]
if not grades or any(len(grade) != 2 for grade in grades):
    sys.exit("manifest: give every grade as GRADE=PERIOD")


def stamp(path):
    return datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc).strftime("%Y-%m-%d %H:%M")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"manifest: git {' '.join(arguments)} failed: {result.stderr.strip()}")
    return result.stdout


commit = git("rev-parse", "HEAD").strip()
changed = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
tree = "clean" if not changed else f"not clean, {len(changed)} files changed or new"

rows = []
with open(os.path.join(folder, "files.txt")) as listing:
    for number, line in enumerate(listing, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"manifest: cannot read line {number} of files.txt")
        name, source, maker = fields
        path = os.path.join(folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"manifest: {name} is missing or empty")
        kind, _, detail = maker.partition(", ")
        if kind == "committed":
            made = ", ".join(["committed", source] + ([detail] if detail else []))
        else:
            made = f"{maker}, {stamp(source)}"
        rows.append((name, str(os.path.getsize(path)), digest(path), made))

header = ("file", "bytes", "sha256", "made by")
widths = [max(len(row[column]) for row in rows + [header]) for column in range(4)]
rule = "  ".join("=" * width for width in widths)
lines = [
    "Saar-CPR hand-off",
    "=================",
    "",
    f":written: {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M} UTC by ``make handoff``",
    f":commit: {commit}",
    f":tree: {tree}",
    f":layouts: {os.path.realpath(build)}",
    f":grades: {', '.join(f'{name} MHz at {period} ps' for name, period in grades)}",
    "",
    "The last column names the make target that wrote each file's source and the time of that",
    "source, or the committed file that was copied. The functional constraints are given once for",
    "each grade, with its core period written in.",
    "",
    rule,
    "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
    rule,
]
lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
lines += [rule, ""]
with open(notes) as stream:
    lines += [stream.read().rstrip("\n")]

with open(os.path.join(folder, "manifest.rst"), "w") as manifest:
    manifest.write("\n".join(lines) + "\n")
print(f"manifest: {len(rows)} files in {os.path.join(folder, 'manifest.rst')}")

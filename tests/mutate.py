"""Mutated copies of source files, made by text replacement.

usage: mutate.py FOLDER FILE OLD NEW [OLD NEW ...] [-- FILE OLD NEW ...]

Each OLD text must occur exactly once in its file. The copies are written into FOLDER under
their own base names, and one line "FILE COPY" is printed for each.
"""
import sys
from pathlib import Path


def groups(arguments):
    group = []
    for argument in arguments:
        if argument == "--":
            yield group
            group = []
        else:
            group.append(argument)
    yield group


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip())
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    for group in groups(sys.argv[2:]):
        source, pairs = group[0], group[1:]
        if not pairs or len(pairs) % 2:
            sys.exit(f"{source}: the replacements must come in pairs")
        text = Path(source).read_text()
        for old, new in zip(pairs[0::2], pairs[1::2]):
            found = text.count(old)
            if found != 1:
                sys.exit(f"{source}: a replaced text occurs {found} times: {old.strip()[:60]}")
            text = text.replace(old, new)
        target = folder / Path(source).name
        target.write_text(text)
        copies.append((source, target))
    for source, target in copies:
        print(source, target)


if __name__ == "__main__":
    main()

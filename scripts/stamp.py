#!/usr/bin/env python3
# ==============================================================================
# stamp.py   Content stamp of a build step's inputs
# ==============================================================================
"""Write a stamp file that changes only when the step's inputs change.

Usage: stamp.py STAMP [FILE ...] [-- WORD ...]

The stamp holds one hash for each input file and one for the words after --
(tool commands and options). It is rewritten only when its text would change,
so make sees a new date on it only after an input's content has changed.
"""

import hashlib
import sys
from pathlib import Path


def main(argv):
    if len(argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...] [-- WORD ...]")
    stamp = Path(argv[1])
    rest = argv[2:]
    words = []
    if "--" in rest:
        cut = rest.index("--")
        rest, words = rest[:cut], rest[cut + 1:]

    lines = []
    for name in rest:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines.append(f"{hashlib.sha256(' '.join(words).encode()).hexdigest()}  (commands)")
    text = "\n".join(lines) + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main(sys.argv)

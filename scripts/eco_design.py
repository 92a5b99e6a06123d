#!/usr/bin/env python3
# ==============================================================================
# eco_design.py   Design file of a patched source copy
# ==============================================================================
"""Write a design file whose paths name the files of a patched source copy.

Usage: eco_design.py --design COPY/design.json --source COPY --out OUT.json

Paths in the design file count from the project's root. Every string that
names a file or folder of the copy is given the copy's folder in front, and
the others (names, options, files that were not copied) are kept. Each
bench run is given the copy's scenario folder.
"""

import argparse
import json
import sys
from pathlib import Path


def rewrite(value, source, moved):
    if isinstance(value, dict):
        return {key: rewrite(item, source, moved) for key, item in value.items()}
    if isinstance(value, list):
        return [rewrite(item, source, moved) for item in value]
    if isinstance(value, str) and value and not value.startswith(("/", "+", "-")) and (source / value).exists():
        moved.append(value)
        return f"{source.as_posix()}/{value}"
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    moved = []
    result = rewrite(design, Path(args.source), moved)
    missing = [name for name in design.get("files", []) if name not in moved]
    if missing:
        sys.exit(f"eco_design: RTL files missing from {args.source}: {' '.join(missing)}")

    # The bench opens its scenarios from the folder it runs in, which is the
    # project's root, so each run is pointed at the copy's scenarios.
    cases = Path(args.source) / "tests" / "cases"
    if not cases.is_dir():
        sys.exit(f"eco_design: no scenario folder {cases}")
    bench = result.get("bench", {})
    bench["plusargs"] = [f"{entry} +cases={cases.as_posix()}" for entry in bench.get("plusargs", [])]
    Path(args.out).write_text(json.dumps(result, indent=2) + "\n")
    print(f"design: {len(moved)} paths now in {args.source}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# check_cells.py   Slice utilization, SLVT share and hold-buffer share
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets (Bytownite-AHQ specification, sections 6.1 and 9)
# ------------------------------------------------------------------------------
# One 2.16 um step of the slice outline moves its utilization by about 1.3
# points, so 62% is met within one point either way.
UTILIZATION_PCT = 62.0
UTILIZATION_TOLERANCE_PCT = 1.0
SLVT_MAX_PCT = 32.0
HOLD_BUFFER_BELOW_PCT = 7.0

SLICE_MASTER = "ahq_slice"
SLVT_SUFFIX = "_ASAP7_75t_SL"

# The repair's hold pass names each buffer that it inserts holdN, and a later
# resize keeps the name. That name on any other kind of cell means the rule no
# longer holds, and the check fails.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)")


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"LEF {path} is missing")
        kind, name = None, None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] in ("MACRO", "SITE") and not line[0].isspace():
                kind, name = words
                table = masters if kind == "MACRO" else sites
                table[name] = {"class": None, "size": None}
            elif name and words[:1] == ["CLASS"]:
                table[name]["class"] = table[name]["class"] or " ".join(words[1:])
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                table[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["END", name]:
                kind, name = None, None
    unread = [name for name, master in masters.items() if None in master.values()]
    if not masters or unread:
        raise CheckError(f"LEF without class or size: {' '.join(unread[:5]) or 'no cell at all'}")
    return masters, sites


class Layout:
    def __init__(self, path, masters, sites):
        if not Path(path).is_file():
            raise CheckError(f"DEF {path} is missing")
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not units:
            raise CheckError(f"DEF {path} has no UNITS line")
        if not section:
            raise CheckError(f"DEF {path} has no COMPONENTS section")
        self.path = path
        self.masters = masters
        dbu = float(units.group(1))

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site = match.group(1)
            if site not in sites:
                raise CheckError(f"DEF {path}: no LEF for site {site}")
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups()[1:])
            x, y, step_x, step_y = x / dbu, y / dbu, step_x / dbu, step_y / dbu
            site_width, site_height = sites[site]["size"]
            right = x + (count_x - 1) * step_x + site_width
            top = y + (count_y - 1) * step_y + site_height
            self.rows.append((x, y, right, top))

        self.components = []
        self.places = {}
        for item in section.group(2).split(";"):
            words = item.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 3:
                raise CheckError(f"DEF {path}: unreadable component '{item.strip()[:60]}'")
            name = words[1].replace("\\", "")
            self.components.append((name, words[2]))
            for index, word in enumerate(words[:-5]):
                if word in ("PLACED", "FIXED") and words[index + 1] == "(":
                    x, y = int(words[index + 2]) / dbu, int(words[index + 3]) / dbu
                    self.places[name] = (x, y, words[index + 5])
        if len(self.components) != int(section.group(1)):
            raise CheckError(f"DEF {path}: {len(self.components)} components read, {section.group(1)} declared")
        unknown = sorted({master for _, master in self.components if master not in masters})
        if unknown:
            raise CheckError(f"DEF {path}: no LEF for {' '.join(unknown[:5])}")

    def kind(self, master):
        cell_class = self.masters[master]["class"]
        if cell_class.startswith("BLOCK"):
            return "block"
        if cell_class == "CORE SPACER":
            return "spacer"
        if cell_class == "CORE WELLTAP":
            return "tap"
        return "standard"

    def area(self, master):
        width, height = self.masters[master]["size"]
        return width * height

    def core_area(self):
        if not self.rows:
            raise CheckError(f"DEF {self.path} has no rows")
        left = min(row[0] for row in self.rows)
        bottom = min(row[1] for row in self.rows)
        right = max(row[2] for row in self.rows)
        top = max(row[3] for row in self.rows)
        return (right - left) * (top - bottom), right - left, top - bottom

    def standard_cells(self):
        return [(name, master) for name, master in self.components if self.kind(master) == "standard"]


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
counts = {"passed": 0, "failed": 0}


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:28s} {detail}")
    counts["passed" if ok else "failed"] += 1


def information(name, detail):
    print(f"INFO  {name:28s} {detail}")


def slice_copies(top):
    copies = sum(1 for _, master in top.components if master == SLICE_MASTER)
    if copies == 0:
        raise CheckError(f"DEF {top.path} holds no {SLICE_MASTER} instance")
    return copies


def check_utilization(slice_layout):
    core, width, height = slice_layout.core_area()
    used = {"standard": 0.0, "tap": 0.0, "block": 0.0}
    for _, master in slice_layout.components:
        kind = slice_layout.kind(master)
        if kind in used:
            used[kind] += slice_layout.area(master)
    percent = 100.0 * sum(used.values()) / core
    low, high = UTILIZATION_PCT - UTILIZATION_TOLERANCE_PCT, UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    report("slice utilization", low <= percent <= high,
           f"{percent:.2f}% (limit {low:.1f} to {high:.1f}%): cells {used['standard']:.0f}, "
           f"taps {used['tap']:.0f}, macros {used['block']:.0f} um2 over a core of "
           f"{width:.3f} x {height:.3f} um ({core:.0f} um2)")


def check_slvt(slice_layout, top):
    copies = slice_copies(top)
    levels = {}
    for level, layout in (("slice", slice_layout), ("top", top)):
        cells = layout.standard_cells()
        slvt = sum(1 for _, master in cells if master.endswith(SLVT_SUFFIX))
        levels[level] = (slvt, len(cells))
        information(f"SLVT {level}", f"{slvt} of {len(cells)} cells, {100.0 * slvt / max(len(cells), 1):.2f}%")
    slvt = copies * levels["slice"][0] + levels["top"][0]
    cells = copies * levels["slice"][1] + levels["top"][1]
    if cells == 0:
        raise CheckError("no standard cell in either DEF")
    percent = 100.0 * slvt / cells
    report("SLVT share", percent <= SLVT_MAX_PCT,
           f"{percent:.2f}% (limit {SLVT_MAX_PCT:.0f}%): {slvt} of {cells} cells, "
           f"{copies} slices and the top, fillers, decaps and taps left out")


def check_hold_buffers(slice_layout, top):
    copies = slice_copies(top)
    areas = {}
    for level, layout in (("slice", slice_layout), ("top", top)):
        named = [(name, master) for name, master in layout.components if HOLD_NAME.match(name)]
        odd = [f"{name} ({master})" for name, master in named if not HOLD_MASTER.match(master)]
        report(f"hold buffer names {level}", not odd,
               f"{len(named)} cells named holdN, every one a buffer" if not odd
               else f"{len(odd)} cells named holdN are no buffers, first {odd[0]}")
        hold_area = sum(layout.area(master) for _, master in named)
        cell_area = sum(layout.area(master) for _, master in layout.standard_cells())
        areas[level] = (hold_area, cell_area)
        information(f"hold buffers {level}",
                    f"{len(named)} cells, {hold_area:.1f} of {cell_area:.1f} um2, "
                    f"{100.0 * hold_area / max(cell_area, 1e-9):.2f}%")
    hold_area = copies * areas["slice"][0] + areas["top"][0]
    cell_area = copies * areas["slice"][1] + areas["top"][1]
    if cell_area == 0:
        raise CheckError("no standard cell in either DEF")
    percent = 100.0 * hold_area / cell_area
    report("hold buffer share", percent < HOLD_BUFFER_BELOW_PCT,
           f"{percent:.2f}% (limit below {HOLD_BUFFER_BELOW_PCT:.0f}%): {hold_area:.1f} of {cell_area:.1f} um2 "
           f"of standard cells, {copies} slices and the top")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Cell shares of the routed design")
    parser.add_argument("check", choices=["utilization", "slvt", "hold-buffers"])
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--top-def")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    try:
        masters, sites = read_lefs(args.lef)
        slice_layout = Layout(args.slice_def, masters, sites)
        if args.check == "utilization":
            check_utilization(slice_layout)
        else:
            if not args.top_def:
                raise CheckError("no top DEF given")
            top = Layout(args.top_def, masters, sites)
            if args.check == "slvt":
                check_slvt(slice_layout, top)
            else:
                check_hold_buffers(slice_layout, top)
    except (CheckError, OSError, ValueError) as error:
        report(args.check, False, str(error))
    print(f"{counts['passed']} passed, {counts['failed']} failed")
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())

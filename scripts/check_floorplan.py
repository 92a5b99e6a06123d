#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py   Slice floorplan and scan targets on a placed DEF
# ==============================================================================
"""Hold a placed slice DEF and the flow's settings to the floorplan targets.

Usage: check_floorplan.py --def PLACED.def [--chains CHAINS.txt] [--flow FLOORPLAN.tcl]

Prints one line per check and exits 1 if any fails or cannot run.
"""

import argparse
import os
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
UTILIZATION_MAX_PCT = 62.0     # cells, taps and macros over the core
OUTLINE_WIDTH_GRID_UM = 0.432  # sites (0.054), M3 (0.036) and M5 (0.048) tracks divide it
OUTLINE_HEIGHT_GRID_UM = 2.16  # rows (0.27) and M4 tracks (0.048) both divide it
PIN_BAND_UM = 140.0            # signal pins within the middle of the west edge
PIN_LAYER = "M4"
SUPPLY_PIN_LAYER = "M5"
M4_PITCH_UM = 0.048
M4_OFFSET_UM = 0.012
CLOCK_PORT = "clk"
CLOCK_TOLERANCE_UM = 0.05
MACRO_KEEPOUT_UM = 1.0         # no standard cell this close to a macro
CHANNEL_FILL_MAX_PCT = 25.0    # cell area in a macro's pin channel
RECORD_CHANNEL_UM = 8.0
LIST_CHANNEL_UM = 6.0
MACRO_COUNTS = {"fakeram_256x128": 4, "fakeregfile_128x64": 6}
MACRO_ORIENTATION = "N"        # R0: pins on the west edge, facing the ports
TOP_ROUTING_LAYER = 5          # M1 to M5
CHAIN_COUNT = 4
CHAIN_MAX = 2000
SCAN_MASTER = re.compile(r"^SDFH")
REPAIR_MASTER = re.compile(r"^(BUF|INV|HB)")

PLATFORM_LEFS = [
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
    "lef/fakeregfile_128x64.lef",
]


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not match:
            raise ValueError(f"DEF has no {name} section")
        sections[name] = [item.strip() for item in match.group(1).split(";") if item.strip()]
    return sections


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.dbu for value in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu))
        sections = def_sections(text)
        self.components = {}
        for item in sections["COMPONENTS"]:
            match = re.match(r"- (\S+) (\S+).*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[unescape(name)] = (master, status, int(x) / self.dbu, int(y) / self.dbu, orient)
            else:
                words = item.split()
                self.components[unescape(words[1])] = (words[2], "UNPLACED", None, None, None)
        self.pins = {}
        for item in sections["PINS"]:
            name = item.split()[1]
            use = re.search(r"\+ USE (\S+)", item)
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", item)
            shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            self.pins.setdefault(name, []).append({
                "use": use.group(1) if use else "SIGNAL",
                "at": (int(placed.group(1)) / self.dbu, int(placed.group(2)) / self.dbu) if placed else None,
                "layers": [shape[0] for shape in shapes],
                "shapes": [tuple(int(value) / self.dbu for value in shape[1:]) for shape in shapes],
            })
        self.nets = {}
        for item in sections["NETS"]:
            words = item.split()
            if len(words) < 2 or words[0] != "-":
                continue
            self.nets[unescape(words[1])] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item)]
        self.routing_layers = set(re.findall(r"\b(?:NEW )?(M\d+) ", "\n".join(sections["NETS"])))


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name:24s} {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def check_outline(design, report):
    left, bottom, right, top = design.die
    width, height = right - left, top - bottom
    on_grid = all(abs(value / grid - round(value / grid)) < 1e-6
                  for value, grid in ((width, OUTLINE_WIDTH_GRID_UM), (height, OUTLINE_HEIGHT_GRID_UM)))
    report.check("outline", on_grid and height > width,
                 f"die {width:.3f} x {height:.3f} um, on the {OUTLINE_WIDTH_GRID_UM} x {OUTLINE_HEIGHT_GRID_UM} um grid "
                 "and taller than wide")


def macro_boxes(design, sizes):
    boxes = {}
    for name, (master, status, x, y, orient) in design.components.items():
        if master in MACRO_COUNTS and x is not None:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[name] = (master, orient, status, (x, y, x + width, y + height))
    return boxes


def check_macros(design, sizes, boxes, report):
    counts = {master: 0 for master in MACRO_COUNTS}
    for master, *_ in boxes.values():
        counts[master] += 1
    report.check("macro count", counts == MACRO_COUNTS,
                 ", ".join(f"{master} {count}" for master, count in counts.items()))
    wrong = [name for name, (_, orient, status, _) in boxes.items()
             if orient != MACRO_ORIENTATION or status not in ("FIXED", "FIRM", "PLACED")]
    report.check("macro orientation", not wrong,
                 f"every macro {MACRO_ORIENTATION} (pins west)" if not wrong else f"wrong: {' '.join(wrong)}")
    left, bottom, right, top = design.die
    overlaps = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        box = boxes[first][3]
        if box[0] < left or box[1] < bottom or box[2] > right or box[3] > top:
            overlaps.append(f"{first} outside the die")
        for second in names[index + 1:]:
            if box_overlap(box, boxes[second][3]) > 0:
                overlaps.append(f"{first}/{second}")
    report.check("macro overlap", not overlaps, "none" if not overlaps else " ".join(overlaps))


def check_keepouts(design, sizes, boxes, report):
    inside = []
    channel_area = {name: 0.0 for name in boxes}
    channels = {}
    for name, (master, _, _, box) in boxes.items():
        width = RECORD_CHANNEL_UM if master == "fakeram_256x128" else LIST_CHANNEL_UM
        channels[name] = (max(box[0] - width, design.die[0]), box[1], box[0] - MACRO_KEEPOUT_UM, box[3])
    for cell, (master, _, x, y, orient) in design.components.items():
        if master in MACRO_COUNTS or x is None or master not in sizes:
            continue
        width, height = sizes[master]
        cell_box = (x, y, x + width, y + height)
        for name, (_, _, _, box) in boxes.items():
            halo = (box[0] - MACRO_KEEPOUT_UM, box[1] - MACRO_KEEPOUT_UM,
                    box[2] + MACRO_KEEPOUT_UM, box[3] + MACRO_KEEPOUT_UM)
            if box_overlap(cell_box, halo) > 1e-9:
                inside.append(cell)
            channel_area[name] += box_overlap(cell_box, channels[name])
    report.check("macro keep-out", not inside,
                 f"no cell within {MACRO_KEEPOUT_UM} um of a macro" if not inside
                 else f"{len(inside)} cells inside, first {inside[0]}")
    fills = {name: 100.0 * channel_area[name] / max(box_overlap(channels[name], channels[name]), 1e-9)
             for name in boxes}
    fullest = max(fills, key=fills.get)
    report.check("pin channel fill", fills[fullest] <= CHANNEL_FILL_MAX_PCT,
                 f"fullest {fullest} at {fills[fullest]:.1f}% (limit {CHANNEL_FILL_MAX_PCT}%)")


def check_utilization(design, sizes, report):
    rows_area = 0.0
    core = [min(row[0] for row in design.rows), min(row[1] for row in design.rows),
            max(row[2] for row in design.rows), max(row[1] for row in design.rows) + 0.27]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    missing = set()
    unplaced = 0
    for master, status, x, *_ in design.components.values():
        if master not in sizes:
            missing.add(master)
            continue
        if x is None:
            unplaced += 1
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    if missing:
        report.check("utilization", False, f"no LEF size for {' '.join(sorted(missing))}")
        return
    percent = 100.0 * used / core_area
    report.check("utilization", percent <= UTILIZATION_MAX_PCT and unplaced == 0,
                 f"{percent:.1f}% of {core_area:.0f} um2 core (limit {UTILIZATION_MAX_PCT}%), {unplaced} unplaced")


def check_pins(design, report):
    left, bottom, right, top = design.die
    middle = (top + bottom) / 2
    band = (middle - PIN_BAND_UM / 2, middle + PIN_BAND_UM / 2)
    wrong_layer, off_edge, off_band, off_track, supply = [], [], [], [], []
    clock_y = None
    for name, shapes in design.pins.items():
        for pin in shapes:
            if pin["use"] in ("POWER", "GROUND"):
                if any(layer != SUPPLY_PIN_LAYER for layer in pin["layers"]):
                    supply.append(name)
                continue
            if pin["at"] is None or not pin["layers"]:
                off_edge.append(name)
                continue
            x, y = pin["at"]
            if any(layer != PIN_LAYER for layer in pin["layers"]):
                wrong_layer.append(name)
            if any(x + shape[0] > left + 1e-6 for shape in pin["shapes"]):
                off_edge.append(name)
            if not band[0] <= y <= band[1]:
                off_band.append(name)
            if abs((y - M4_OFFSET_UM) / M4_PITCH_UM - round((y - M4_OFFSET_UM) / M4_PITCH_UM)) > 1e-3:
                off_track.append(name)
            if name == CLOCK_PORT:
                clock_y = y
    report.check("pin layer", not wrong_layer, f"signal pins on {PIN_LAYER}" if not wrong_layer
                 else f"{len(wrong_layer)} elsewhere, first {wrong_layer[0]}")
    report.check("pin side", not off_edge, "signal pins on the west edge" if not off_edge
                 else f"{len(off_edge)} elsewhere, first {off_edge[0]}")
    report.check("pin band", not off_band, f"within y {band[0]:.1f} to {band[1]:.1f} um" if not off_band
                 else f"{len(off_band)} outside, first {off_band[0]}")
    report.check("pin tracks", not off_track, "on M4 tracks" if not off_track
                 else f"{len(off_track)} off track, first {off_track[0]}")
    report.check("clock pin", clock_y is not None and abs(clock_y - middle) <= CLOCK_TOLERANCE_UM,
                 f"{CLOCK_PORT} at y {clock_y} um, mid-height {middle:.3f} um")
    report.check("supply pins", not supply and any(
        pin["use"] in ("POWER", "GROUND") for shapes in design.pins.values() for pin in shapes),
                 f"on {SUPPLY_PIN_LAYER}" if not supply else f"other layers on {' '.join(sorted(set(supply)))}")


def check_routing_layers(design, flow_file, report):
    used = sorted(int(layer[1:]) for layer in design.routing_layers)
    above = [layer for layer in used if layer > TOP_ROUTING_LAYER]
    report.check("routed layers", not above, f"wires on M{used[0]} to M{used[-1]}" if used and not above
                 else ("no wires yet" if not used else f"wires above M{TOP_ROUTING_LAYER}: {above}"))
    if flow_file is None:
        report.check("flow layers", False, "no flow script given")
        return
    text = Path(flow_file).read_text()
    settings = re.findall(r"set_routing_layers(.*)", text)
    ranges = re.findall(r"-(?:signal|clock) M(\d+)-M(\d+)", " ".join(settings))
    ok = bool(ranges) and all(int(high) <= TOP_ROUTING_LAYER for _, high in ranges)
    report.check("flow layers", ok, f"set_routing_layers up to M{max(int(high) for _, high in ranges)}"
                 if ranges else "no set_routing_layers in the flow")


def check_chains(design, chain_file, report):
    scan_flops = {name for name, (master, *_) in design.components.items() if SCAN_MASTER.match(master)}
    driven_by = {}
    loads_of = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            if pin in ("QN", "Y"):
                driven_by[(inst, pin)] = net
            loads_of.setdefault(net, []).append((inst, pin))
    port_net = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                port_net[pin] = net

    def follow(net):
        """SI loads and nets reached from a net through repair buffers and inverters."""
        frontier, reached, flops = [net], [], []
        for _ in range(16):
            following = []
            for current in frontier:
                reached.append(current)
                for inst, pin in loads_of.get(current, []):
                    if pin == "SI":
                        flops.append(inst)
                    elif pin == "A" and REPAIR_MASTER.match(design.components[inst][0]):
                        following.append(driven_by.get((inst, "Y")))
            frontier = [item for item in following if item]
            if not frontier:
                break
        return flops, reached

    seen = set()
    lengths = []
    problems = []
    for chain in range(CHAIN_COUNT):
        net = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        length = 0
        while net is not None:
            flops, reached = follow(net)
            if end in reached and not flops:
                net = end
                break
            if len(flops) != 1:
                problems.append(f"chain {chain} splits or stops after {length} flops")
                net = None
                break
            flop = flops[0]
            if flop in seen:
                problems.append(f"chain {chain} loops at {flop}")
                net = None
                break
            seen.add(flop)
            length += 1
            net = driven_by.get((flop, "QN"))
        if net != end:
            problems.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    missing = scan_flops - seen
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain")
    if max(lengths, default=0) > CHAIN_MAX:
        problems.append(f"a chain holds {max(lengths)} flops")
    if chain_file and Path(chain_file).is_file():
        listed = len(Path(chain_file).read_text().splitlines())
        if listed != len(seen):
            problems.append(f"chain report lists {listed} flops, the DEF chains {len(seen)}")
    elif chain_file:
        problems.append(f"chain report {chain_file} is missing")
    report.check("scan chains", not problems and bool(scan_flops),
                 f"{CHAIN_COUNT} chains of {', '.join(map(str, lengths))} flops (limit {CHAIN_MAX})"
                 if not problems else "; ".join(problems))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of the placed slice")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--flow")
    args = parser.parse_args()

    report = Report()
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    try:
        sizes = read_lef_sizes([platform / path for path in PLATFORM_LEFS])
        design = Design(args.def_file)
    except (OSError, ValueError, AttributeError) as error:
        print(f"FAIL  {'read':24s} {error}")
        print("0 passed, 1 failed")
        return 1

    boxes = macro_boxes(design, sizes)
    check_outline(design, report)
    check_utilization(design, sizes, report)
    check_macros(design, sizes, boxes, report)
    check_keepouts(design, sizes, boxes, report)
    check_pins(design, report)
    check_routing_layers(design, args.flow, report)
    check_chains(design, args.chains, report)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

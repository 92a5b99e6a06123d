#!/usr/bin/env python3
# ==============================================================================
# ir_top.py   Static drop of the top grid under spread slice loads
# ==============================================================================

import argparse
import json
import re
import sys
import time
import tomllib
import warnings
from bisect import bisect_left
from pathlib import Path

import numpy as np
from scipy.sparse import coo_matrix
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import spsolve
from scipy.spatial import cKDTree

NETS = ("VDD", "VSS")
SLICE_MASTER = "ahq_slice"

# A via whose cut array is longer than this is spread along its wires, since
# the M1-M2 arrays run the whole length of a rail. Shorter arrays are split
# into groups of cuts about this far apart, so that a wide crossing joins its
# two straps over its whole width and not only at its centre.
SPREAD_VIA_DBU = 2000
VIA_GROUP_DBU = 400

ORIENTATIONS = ("N", "S", "FN", "FS")


class CheckError(Exception):
    pass


def need_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} is missing")
    return Path(path)


# ------------------------------------------------------------------------------
# Kit and configuration
# ------------------------------------------------------------------------------
def read_technology(tech_lef, layer_rc):
    widths, classes, layer = {}, {}, None
    for line in need_file(tech_lef, "technology LEF").read_text().splitlines():
        words = line.split("#")[0].replace(";", " ").split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["END"]:
            layer = None
        elif layer and len(words) == 2 and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif layer and words[:1] == ["CUTCLASS"] and words[2:3] == ["WIDTH"] and words[4:5] == ["LENGTH"]:
            cuts = int(words[7]) if words[6:7] == ["CUTS"] else 1
            classes.setdefault(layer, []).append((float(words[3]), float(words[5]), cuts))

    per_um, per_cut = {}, {}
    pattern = re.compile(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)")
    for line in need_file(layer_rc, "layer RC file").read_text().splitlines():
        match = pattern.match(line)
        if match:
            kind, name, kilohms = match.groups()
            (per_um if kind == "layer" else per_cut)[name] = float(kilohms) * 1000.0

    sheet = {}
    for name, ohms in per_um.items():
        if name not in widths:
            raise CheckError(f"no minimum width for {name} in {tech_lef}")
        sheet[name] = ohms * widths[name]
    # The kit gives M8 and M9 no resistance. They take M7's sheet resistance,
    # as the sign-off analysis does.
    for name in ("M8", "M9"):
        sheet.setdefault(name, sheet.get("M7"))
    missing = [f"M{level}" for level in range(1, 10) if sheet.get(f"M{level}") is None]
    missing += [f"V{level}" for level in range(1, 9) if f"V{level}" not in per_cut]
    if missing:
        raise CheckError(f"no resistance for {' '.join(missing)} in {layer_rc}")
    return sheet, per_cut, classes


def cut_count(classes, layer, width, length):
    # A long cut counts as the cuts that its class in the technology LEF
    # names, as the sign-off analysis counts it.
    for class_width, class_length, cuts in classes.get(layer, []):
        if abs(min(width, length) - class_width) < 5e-4 and abs(max(width, length) - class_length) < 5e-4:
            return cuts
    return 1


def read_supply(liberty):
    text = need_file(liberty, "Liberty").read_text(errors="replace")
    match = re.search(r'voltage_map\s*\(\s*"?VDD"?\s*,\s*([0-9.]+)\s*\)', text)
    if not match:
        raise CheckError(f"no VDD voltage_map in {liberty}")
    return float(match.group(1))


def merge(into, table):
    for key, value in table.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def read_config(path):
    config = tomllib.loads(need_file(path, "sign-off configuration").read_text())
    merged = {}
    included_files = config.get("include", [])
    for included in [included_files] if isinstance(included_files, str) else included_files:
        merge(merged, tomllib.loads(need_file(included, "included configuration").read_text()))
    merge(merged, config)
    return merged


def read_run(folder):
    report = json.loads(need_file(Path(folder) / "report.json", "sign-off report").read_text())
    powers = {}
    path = need_file(Path(folder) / "power" / "instances.tsv", "power report")
    with open(path) as lines:
        header = lines.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            raise CheckError(f"{path}: unexpected header {' '.join(header)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                watts = float(fields[-1])
                if len(fields) != len(header) or not np.isfinite(watts) or watts < 0:
                    raise ValueError
                powers[fields[0]] = (fields[1], watts)
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable line '{line.strip()[:60]}'")
    return report, powers


def figure(report, name, where):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise CheckError(f"{where}/report.json has no figure {name}")
    return float(value)


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_lefs(paths):
    masters = {}
    for path in paths:
        name, pin, layer = None, None, None
        for line in need_file(path, "LEF").read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                name = words[1]
                masters[name] = {"class": None, "size": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) == 4:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin, layer = words[1], None
            elif pin in NETS and words[0] == "LAYER":
                layer = words[1]
            elif pin in NETS and words[0] == "RECT" and layer:
                masters[name]["pins"].setdefault(pin, []).append((layer, *(float(word) for word in words[1:5])))
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin, layer = None, None
            elif words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
    unread = [name for name, master in masters.items() if master["class"] is None or master["size"] is None]
    if not masters or unread:
        raise CheckError(f"LEF without class or size: {' '.join(unread[:5]) or 'no cell at all'}")
    return masters


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
class Layout:
    def __init__(self, path, masters, with_grid, classes=None):
        self.path = path
        self.masters = masters
        self.classes = classes or {}
        self.dbu = None
        self.components = {}
        self.vias = {}
        self.wires = {net: [] for net in NETS}
        self.via_uses = {net: [] for net in NETS}
        section, statement = None, []
        with open(need_file(path, "DEF")) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.dbu = int(words[3])
                    elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue
                if words[:2] == ["END", section]:
                    if statement:
                        raise CheckError(f"{path}: unfinished statement in {section}")
                    section = None
                    continue
                if section == "NETS" or (section in ("VIAS", "SPECIALNETS") and not with_grid):
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    text = " ".join(statement)
                    statement = []
                    if section == "VIAS":
                        self.read_via(text)
                    elif section == "COMPONENTS":
                        self.read_component(text)
                    else:
                        self.read_special_net(text)
        if self.dbu is None or not self.components:
            raise CheckError(f"{path} has no UNITS line or no components")
        unknown = sorted({master for master, _ in self.components.values() if master not in masters})
        if unknown:
            raise CheckError(f"{path}: no LEF for {' '.join(unknown[:5])}")
        if with_grid and not all(self.wires[net] for net in NETS):
            raise CheckError(f"{path}: no special wiring for {' or '.join(NETS)}")

    def read_via(self, text):
        words = text.replace(";", " ").split()
        name, options = words[1], {}
        cut_rects, metals = 0, []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise CheckError(f"{self.path}: unreadable via {name}")
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                if layer.startswith("V"):
                    left, bottom, right, top = (int(words[index + position]) for position in (4, 5, 8, 9))
                    cut_rects += cut_count(self.classes, layer, (right - left) / self.dbu, (top - bottom) / self.dbu)
                elif layer not in metals:
                    metals.append(layer)
                index += 11
            else:
                end = index + 2
                while end < len(words) and words[end] != "+":
                    end += 1
                options[key] = words[index + 2:end]
                index = end
        if "VIARULE" in options:
            if "PATTERN" in options or "OFFSET" in options or "ORIGIN" in options:
                raise CheckError(f"{self.path}: via {name} uses options that the check does not read")
            bottom, cut_layer, top = options["LAYERS"]
            rows, columns = (int(value) for value in options.get("ROWCOL", ["1", "1"]))
            cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
            space_x, space_y = (int(value) for value in options["CUTSPACING"])
            cuts = rows * columns * cut_count(self.classes, cut_layer, cut_x / self.dbu, cut_y / self.dbu)
            span = (columns * cut_x + (columns - 1) * space_x, rows * cut_y + (rows - 1) * space_y)
        elif cut_rects and len(metals) == 2:
            bottom, top = sorted(metals, key=lambda layer: int(layer[1:]))
            cuts, span = cut_rects, (0, 0)
        else:
            raise CheckError(f"{self.path}: unreadable via {name}")
        self.vias[name] = (bottom, top, cuts, span)

    def read_component(self, text):
        words = text.replace(";", " ").split()
        if words[0] != "-" or len(words) < 3:
            raise CheckError(f"{self.path}: unreadable component '{text.strip()[:60]}'")
        name, master = words[1].replace("\\", ""), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
        self.components[name] = (master, place)

    def read_special_net(self, text):
        header, *elements = re.split(r"\s(?:\+\s*(?:ROUTED|FIXED|COVER)|NEW)\s", " " + text.replace(";", " "))
        words = header.split()
        net = words[1] if words[:1] == ["-"] else None
        if net not in NETS:
            return
        if re.search(r"\+\s*(RECT|POLYGON|VIA)\s", header):
            raise CheckError(f"{self.path}: {net} has shapes that the check does not read")
        for element in elements:
            tokens = element.split()
            try:
                layer, width = tokens[0], int(tokens[1])
                index = 2
                while index < len(tokens) and tokens[index] == "+":
                    if tokens[index + 1] not in ("SHAPE", "MASK", "STYLE"):
                        raise ValueError
                    index += 3
                points, last = [], None
                while index < len(tokens):
                    if tokens[index] == "(":
                        closing = tokens.index(")", index)
                        values = tokens[index + 1:closing]
                        x = last[0] if values[0] == "*" else int(values[0])
                        y = last[1] if values[1] == "*" else int(values[1])
                        last = (x, y)
                        points.append(last)
                        index = closing + 1
                    elif last is not None:
                        if tokens[index] not in self.vias:
                            raise CheckError(f"{self.path}: {net} uses undefined via {tokens[index]}")
                        self.via_uses[net].append((tokens[index], *last))
                        index += 1
                    else:
                        raise ValueError
                for start, end in zip(points, points[1:]):
                    if start[0] != end[0] and start[1] != end[1]:
                        raise ValueError
                    self.wires[net].append((layer, width, *start, *end))
            except (ValueError, IndexError):
                raise CheckError(f"{self.path}: unreadable wiring of {net} '{element.strip()[:60]}'")

    def box(self, name):
        master, place = self.components[name]
        if place is None:
            raise CheckError(f"{self.path}: {name} is not placed")
        x, y, orientation = place
        if orientation not in ORIENTATIONS:
            raise CheckError(f"{self.path}: {name} has orientation {orientation}")
        width, height = self.masters[master]["size"]
        return x / self.dbu, y / self.dbu, width, height, orientation


def transform(point, box):
    x, y = point
    origin_x, origin_y, width, height, orientation = box
    if orientation in ("FN", "S"):
        x = width - x
    if orientation in ("FS", "S"):
        y = height - y
    return origin_x + x, origin_y + y


def transform_rect(rect, box):
    left, bottom = transform(rect[:2], box)
    right, top = transform(rect[2:], box)
    return min(left, right), min(bottom, top), max(left, right), max(bottom, top)


# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------
class Grid:
    def __init__(self, net, dbu, sheet, per_cut):
        self.net = net
        self.dbu = dbu
        self.sheet = sheet
        self.per_cut = per_cut
        self.index = {}
        self.layer, self.x, self.y = [], [], []
        self.ends_a, self.ends_b, self.conductance = [], [], []
        self.wires = []
        self.wire_nodes = {}

    def node(self, layer, x, y):
        key = (layer, x, y)
        if key not in self.index:
            self.index[key] = len(self.layer)
            self.layer.append(layer)
            self.x.append(x)
            self.y.append(y)
        return self.index[key]

    def resistor(self, a, b, ohms):
        if a != b:
            self.ends_a.append(a)
            self.ends_b.append(b)
            self.conductance.append(1.0 / max(ohms, 1e-6))

    def add_wire(self, layer, left, bottom, right, top, owner=None):
        self.wires.append((layer, left, bottom, right, top, owner))

    def add_vias(self, layout, net):
        spread = []
        for name, x, y in layout.via_uses[net]:
            bottom, top, cuts, span = layout.vias[name]
            cut_layer = "V" + bottom[1:]
            if max(span) > SPREAD_VIA_DBU:
                spread.append((bottom, top, cuts, span, x, y))
                continue
            columns = max(1, round(span[0] / VIA_GROUP_DBU))
            rows = max(1, round(span[1] / VIA_GROUP_DBU))
            ohms = self.per_cut[cut_layer] * columns * rows / cuts
            for column in range(columns):
                for row in range(rows):
                    point_x = round(x - span[0] / 2 + (column + 0.5) * span[0] / columns)
                    point_y = round(y - span[1] / 2 + (row + 0.5) * span[1] / rows)
                    self.resistor(self.node(bottom, point_x, point_y), self.node(top, point_x, point_y), ohms)
        return spread

    def add_spread_vias(self, spread):
        # Each long array gets a node on both layers at every node that the
        # upper rail already has along it, and at its ends. Its cuts are shared
        # by the length that each node stands for.
        layers, xs, ys = np.array(self.layer), np.array(self.x), np.array(self.y)
        for bottom, top, cuts, span, x, y in spread:
            along_x = span[0] >= span[1]
            length, breadth = (span[0], span[1]) if along_x else (span[1], span[0])
            low = (x if along_x else y) - length // 2
            high = low + length
            along, across = (xs, ys - y) if along_x else (ys, xs - x)
            on_rail = (layers == top) & (np.abs(across) <= breadth // 2 + 1) & (along >= low) & (along <= high)
            places = sorted({low, high} | {int(value) for value in along[on_rail]})
            bounds = [low] + [(first + second) / 2 for first, second in zip(places, places[1:])] + [high]
            ohms_per_cut = self.per_cut["V" + bottom[1:]]
            for place, start, end in zip(places, bounds, bounds[1:]):
                share = cuts * (end - start) / (high - low)
                point = (place, y) if along_x else (x, place)
                if share > 0:
                    self.resistor(self.node(bottom, *point), self.node(top, *point), ohms_per_cut / share)

    def add_overlaps(self):
        # Wires of one layer that touch are joined by a node in their overlap.
        buckets = {}
        for number, (layer, left, bottom, right, top, _) in enumerate(self.wires):
            for column in range(int(left // 20000), int(right // 20000) + 1):
                for row in range(int(bottom // 20000), int(top // 20000) + 1):
                    buckets.setdefault((layer, column, row), []).append(number)
        joined = set()
        for members in buckets.values():
            for first_index, first in enumerate(members):
                _, left, bottom, right, top, _ = self.wires[first]
                for second in members[first_index + 1:]:
                    if (first, second) in joined:
                        continue
                    layer, other_left, other_bottom, other_right, other_top, _ = self.wires[second]
                    overlap = (max(left, other_left), max(bottom, other_bottom),
                               min(right, other_right), min(top, other_top))
                    if overlap[0] <= overlap[2] and overlap[1] <= overlap[3]:
                        joined.add((first, second))
                        self.node(layer, int((overlap[0] + overlap[2]) // 2), int((overlap[1] + overlap[3]) // 2))
        return len(joined)

    def add_wire_resistors(self):
        layers = np.array(self.layer)
        xs, ys = np.array(self.x), np.array(self.y)
        sorted_by = {}
        for layer in set(self.layer):
            members = np.flatnonzero(layers == layer)
            sorted_by[layer] = {axis: (members[np.argsort(values[members])], np.sort(values[members]))
                                for axis, values in (("x", xs), ("y", ys))}
        for number, (layer, left, bottom, right, top, owner) in enumerate(self.wires):
            if layer not in sorted_by:
                continue
            horizontal = right - left >= top - bottom
            width = (top - bottom) if horizontal else (right - left)
            order, values = sorted_by[layer]["y" if horizontal else "x"]
            low, high = (bottom, top) if horizontal else (left, right)
            candidates = order[np.searchsorted(values, low, "left"):np.searchsorted(values, high, "right")]
            along = xs[candidates] if horizontal else ys[candidates]
            start, end = (left, right) if horizontal else (bottom, top)
            candidates = candidates[(along >= start) & (along <= end)]
            if len(candidates) == 0:
                continue
            along = (xs if horizontal else ys)[candidates]
            ranked = np.argsort(along, kind="stable")
            candidates, along = candidates[ranked], along[ranked]
            ohms_per_dbu = self.sheet[layer] / width
            for first, second, first_at, second_at in zip(candidates, candidates[1:], along, along[1:]):
                self.resistor(int(first), int(second), ohms_per_dbu * max(second_at - first_at, 1))
            self.wire_nodes[number] = (along, candidates)

    def matrix(self):
        count = len(self.layer)
        a, b = np.array(self.ends_a), np.array(self.ends_b)
        g = np.array(self.conductance)
        rows = np.concatenate([a, b, a, b])
        columns = np.concatenate([a, b, b, a])
        values = np.concatenate([g, g, -g, -g])
        return coo_matrix((values, (rows, columns)), shape=(count, count)).tocsr()


# ------------------------------------------------------------------------------
# Model of one supply
# ------------------------------------------------------------------------------
def build_grid(net, layout, masters, sources, sheet, per_cut):
    dbu = layout.dbu
    grid = Grid(net, dbu, sheet, per_cut)
    for layer, width, x1, y1, x2, y2 in layout.wires[net]:
        half = width // 2
        grid.add_wire(layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)

    # Supply pins of macros and slices
    macros = {}
    for name, (master, place) in layout.components.items():
        if not masters[master]["class"].startswith("BLOCK"):
            continue
        box = layout.box(name)
        macros[name] = box
        for layer, *rect in masters[master]["pins"].get(net, []):
            left, bottom, right, top = (round(value * dbu) for value in transform_rect(rect, box))
            grid.add_wire(layer, left, bottom, right, top, owner=name)
        if not masters[master]["pins"].get(net):
            raise CheckError(f"{master} has no {net} pin in its LEF")

    spread = grid.add_vias(layout, net)

    # Feed points
    # Each point holds a square of its strap's width, as the sign-off analysis
    # feeds it.
    source_nodes = []
    for layer, x, y in sources:
        x, y = round(x * dbu), round(y * dbu)
        straps = [wire for wire in grid.wires
                  if wire[0] == layer and wire[1] <= x <= wire[3] and wire[2] <= y <= wire[4]]
        if not straps:
            raise CheckError(f"{net} feed point {layer} ({x / dbu}, {y / dbu}) lies on no {layer} wire")
        _, left, bottom, right, top, _ = straps[0]
        half = min(right - left, top - bottom) // 2
        along = [(x - half, y), (x, y), (x + half, y)] if right - left > top - bottom else \
                [(x, y - half), (x, y), (x, y + half)]
        source_nodes += [grid.node(layer, *point) for point in along]

    overlaps = grid.add_overlaps()
    grid.add_spread_vias(spread)
    grid.add_wire_resistors()
    return grid, macros, sorted(set(source_nodes)), overlaps


def macro_supply_nodes(grid, name):
    nodes = set()
    for number, wire in enumerate(grid.wires):
        if wire[5] == name and number in grid.wire_nodes:
            nodes.update(int(node) for node in grid.wire_nodes[number][1])
    return np.array(sorted(nodes), dtype=int)


def rail_index(grid):
    rails = {}
    for number, (layer, left, bottom, right, top, owner) in enumerate(grid.wires):
        if layer == "M1" and owner is None and number in grid.wire_nodes and right - left > top - bottom:
            rails.setdefault((bottom + top) // 2, []).append((left, right, *grid.wire_nodes[number]))
    return rails, np.array(sorted(rails))


def load_cells(grid, layout, cells, supply, loads):
    # A cell's current goes to the rails of the net along its top and bottom
    # edges, shared linearly between the two rail nodes on either side of it.
    rails, rail_ys = rail_index(grid)
    dbu = layout.dbu
    stranded = []
    for name, watts in cells:
        left, bottom, width, height, _ = layout.box(name)
        centre = round((left + width / 2) * dbu)
        low = np.searchsorted(rail_ys, round(bottom * dbu) - 10, "left")
        high = np.searchsorted(rail_ys, round((bottom + height) * dbu) + 10, "right")
        found = [rail for y in rail_ys[low:high] for rail in rails[int(y)] if rail[0] <= centre <= rail[1]]
        if not found:
            stranded.append(name)
            continue
        amperes = watts / supply / len(found)
        for _, _, along, nodes in found:
            place = bisect_left(along, centre)
            if place == 0 or place == len(along):
                loads[nodes[min(place, len(along) - 1)]] += amperes
                continue
            first, second = along[place - 1], along[place]
            weight = (centre - first) / max(second - first, 1)
            loads[nodes[place - 1]] += amperes * (1 - weight)
            loads[nodes[place]] += amperes * weight
    if stranded:
        raise CheckError(f"{grid.net}: {len(stranded)} cells of the top have no {grid.net} rail node, "
                         f"first {stranded[0]}")


def slice_loads(slice_layout, slice_powers, supply):
    cells, macros = [], []
    for instance, watts in slice_powers.items():
        if watts <= 0:
            continue
        left, bottom, width, height, _ = slice_layout.box(instance)
        master = slice_layout.components[instance][0]
        if slice_layout.masters[master]["class"].startswith("BLOCK"):
            macros.append(((left, bottom, left + width, bottom + height), watts / supply))
        else:
            cells.append((left + width / 2, bottom + height / 2, watts / supply))
    return np.array(cells), macros


def load_slice(grid, name, box, nodes, cells, macros, loads):
    # Cells load the nearest joint, macros every joint over their footprint.
    if len(nodes) == 0:
        raise CheckError(f"{grid.net}: slice {name} has no M5-M6 joint")
    places = np.column_stack([np.array(grid.x)[nodes], np.array(grid.y)[nodes]]) / grid.dbu
    tree = cKDTree(places)
    for rect, amperes in macros:
        left, bottom, right, top = transform_rect(rect, box)
        inside = np.flatnonzero((places[:, 0] >= left) & (places[:, 0] <= right)
                                & (places[:, 1] >= bottom) & (places[:, 1] <= top))
        if len(inside) == 0:
            inside = np.array([tree.query(((left + right) / 2, (bottom + top) / 2))[1]])
        np.add.at(loads, nodes[inside], amperes / len(inside))
    _, nearest = tree.query(np.column_stack(transform((cells[:, 0], cells[:, 1]), box)))
    np.add.at(loads, nodes[nearest], cells[:, 2])


def solve(grid, loads, source_nodes):
    conductance = grid.matrix()
    count = conductance.shape[0]
    is_source = np.zeros(count, dtype=bool)
    is_source[source_nodes] = True

    components, labels = connected_components(conductance, directed=False)
    fed = np.zeros(components, dtype=bool)
    fed[labels[is_source]] = True
    floating = np.flatnonzero(~fed[labels])
    if len(floating):
        first = floating[0]
        raise CheckError(f"{grid.net}: {len(floating)} grid nodes reach no feed point, "
                         f"{int(loads[floating].sum() * 1e3 + 0.5)} mA of load on them, first at "
                         f"{grid.layer[first]} ({grid.x[first] / grid.dbu:.3f}, {grid.y[first] / grid.dbu:.3f})")

    free = np.flatnonzero(~is_source)
    reduced = conductance[free][:, free].tocsc()
    drop = np.zeros(count)
    with warnings.catch_warnings():
        warnings.simplefilter("error")
        try:
            drop[free] = spsolve(reduced, loads[free])
        except Exception as error:
            raise CheckError(f"{grid.net}: the solve failed ({error})")
    residual = np.abs(reduced @ drop[free] - loads[free]).max()
    fed_current = -(conductance[is_source] @ drop).sum()
    if not np.all(np.isfinite(drop)) or drop.min() < -1e-9 or residual > 1e-6 * loads.max():
        raise CheckError(f"{grid.net}: the solve gave no usable answer (residual {residual:.3g} A)")
    if abs(fed_current - loads.sum()) > 1e-6 * loads.sum():
        raise CheckError(f"{grid.net}: the feed points give {fed_current:.6f} A for {loads.sum():.6f} A of load")
    return drop


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
counts = {"passed": 0, "failed": 0}


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name:20s} {detail}", flush=True)
    counts["passed" if ok else "failed"] += 1


def information(name, detail):
    print(f"INFO  {name:20s} {detail}", flush=True)


def check(args):
    started = time.time()
    sheet, per_cut, classes = read_technology(args.tech_lef, args.layer_rc)
    information("resistance", "ohm per square " + " ".join(f"{name} {sheet[name]:.3f}" for name in sorted(sheet))
                + ", ohm per cut " + " ".join(f"{name} {per_cut[name]:.1f}" for name in sorted(per_cut)))
    supply = read_supply(args.liberty)

    top_config = read_config(args.top_config)
    slice_config = read_config(args.slice_config)
    top_limit = float(top_config["limits"]["ir_drop_pct"])
    slice_limit = float(slice_config["limits"]["ir_drop_pct"])
    total_limit = top_limit + slice_limit

    masters = read_lefs(args.lef)
    layout = Layout(args.top_def, masters, with_grid=True, classes=classes)
    slice_layout = Layout(args.slice_def, masters, with_grid=False)

    # Power of each level
    top_report, top_powers = read_run(args.top_run)
    slice_report, slice_powers = read_run(args.slice_run)
    for level, level_layout, powers, config in (("top", layout, top_powers, top_config),
                                                ("slice", slice_layout, slice_powers, slice_config)):
        extra = config.get("power", {}).get("macro_mw", {})
        missing = [name for name in powers if name not in level_layout.components]
        if missing or len(powers) != len(level_layout.components):
            raise CheckError(f"the {level} power report and DEF disagree: {len(powers)} against "
                             f"{len(level_layout.components)} instances, first missing {missing[:1]}")
        for name, (master, watts) in powers.items():
            powers[name] = watts + extra.get(master, 0.0) / 1000.0
    slice_watts = sum(slice_powers.values())
    slice_figure = figure(slice_report, "power_mw", args.slice_run) / 1000.0
    slices = {name: layout.box(name) for name, (master, _) in layout.components.items() if master == SLICE_MASTER}
    if not slices:
        raise CheckError(f"{args.top_def} holds no {SLICE_MASTER}")
    top_watts = sum(watts for name, watts in top_powers.items() if name not in slices)
    total_figure = figure(top_report, "power_mw", args.top_run) / 1000.0
    if abs(slice_watts - slice_figure) > 1e-3 * slice_figure:
        raise CheckError(f"the slice's instances add up to {slice_watts * 1e3:.2f} mW, its run gives "
                         f"{slice_figure * 1e3:.2f} mW")
    if abs(top_watts + len(slices) * slice_watts - total_figure) > 1e-3 * total_figure:
        raise CheckError(f"the top's instances and slices add up to {(top_watts + len(slices) * slice_watts) * 1e3:.2f}"
                         f" mW, its run gives {total_figure * 1e3:.2f} mW")
    # The slice's report gives the drop of its worse rail, and both rails take it.
    slice_drop = figure(slice_report, "ir_drop_pct", args.slice_run)
    slice_cells, slice_macros = slice_loads(slice_layout, slice_powers, supply)
    information("power", f"{supply:.2f} V, top {top_watts * 1e3:.2f} mW, {len(slices)} slices of "
                f"{slice_watts * 1e3:.2f} mW, {(top_watts + len(slices) * slice_watts) * 1e3:.2f} mW in all")

    for net in NETS:
        sources = top_config.get("power", {}).get("sources", {}).get(net)
        if not sources:
            raise CheckError(f"{args.top_config} gives no feed points for {net}")
        grid, macros, source_nodes, overlaps = build_grid(net, layout, masters, sources, sheet, per_cut)
        loads = np.zeros(len(grid.layer))

        cells = [(name, watts) for name, watts in top_powers.items()
                 if watts > 0 and name not in macros]
        load_cells(grid, layout, cells, supply, loads)
        cell_nodes = np.flatnonzero(loads)
        joints = {}
        for name, box in macros.items():
            nodes = macro_supply_nodes(grid, name)
            if name in slices:
                joints[name] = nodes
                load_slice(grid, name, box, nodes, slice_cells, slice_macros, loads)
            elif top_powers[name] > 0:
                if len(nodes) == 0:
                    raise CheckError(f"{net}: macro {name} has no grid node on its pins")
                loads[nodes] += top_powers[name] / supply / len(nodes)

        information(f"grid {net}", f"{len(grid.layer)} nodes, {len(grid.conductance)} resistors, "
                    f"{len(source_nodes)} feed points, {overlaps} wire overlaps, joints per slice "
                    f"{min(len(nodes) for nodes in joints.values())} to {max(len(nodes) for nodes in joints.values())}, "
                    f"load {loads.sum() * 1e3:.1f} mA")
        drop = solve(grid, loads, source_nodes)
        if args.drops:
            Path(args.drops).mkdir(parents=True, exist_ok=True)
            with open(Path(args.drops) / f"{net}.drop.csv", "w") as table:
                table.write("layer,x_um,y_um,drop_mv,load_ma\n")
                for node in range(len(grid.layer)):
                    table.write(f"{grid.layer[node]},{grid.x[node] / grid.dbu:.3f},{grid.y[node] / grid.dbu:.3f},"
                                f"{drop[node] * 1e3:.4f},{loads[node] * 1e3:.5f}\n")

        # Worst places
        loaded = np.flatnonzero(loads)
        worst = loaded[np.argmax(drop[loaded])]
        worst_pct = 100.0 * drop[worst] / supply
        worst_total = 0.0
        for name in sorted(slices):
            nodes = joints[name]
            at = nodes[np.argmax(drop[nodes])]
            pct = 100.0 * drop[at] / supply
            worst_total = max(worst_total, pct + slice_drop)
            information(f"slice {net}", f"{name}: {pct:.3f}% at joints, worst at ({grid.x[at] / grid.dbu:.3f}, "
                        f"{grid.y[at] / grid.dbu:.3f}), {pct + slice_drop:.3f}% with the slice's own {slice_drop:.3f}%")
        if len(cell_nodes):
            at = cell_nodes[np.argmax(drop[cell_nodes])]
            information(f"cells {net}", f"top's own cells: {100.0 * drop[at] / supply:.3f}% at "
                        f"({grid.x[at] / grid.dbu:.3f}, {grid.y[at] / grid.dbu:.3f})")
        report(f"top drop {net}", worst_pct <= top_limit,
               f"{worst_pct:.3f}% (limit {top_limit}%), {drop[worst] * 1e3:.2f} mV at {grid.layer[worst]} "
               f"({grid.x[worst] / grid.dbu:.3f}, {grid.y[worst] / grid.dbu:.3f})")
        report(f"total drop {net}", worst_total <= total_limit,
               f"{worst_total:.3f}% (limit {total_limit}%), worst slice joint and the slice's own drop")
    information("time", f"{time.time() - started:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Static drop of the top grid with the slice currents at their joints")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-rc", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--slice-config", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--slice-run", required=True)
    parser.add_argument("--drops", help="folder for each node's drop, one CSV a supply")
    args = parser.parse_args()

    try:
        check(args)
    except (CheckError, OSError, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        report("ir top", False, str(error))
    except KeyError as error:
        report("ir top", False, f"no entry {error} in an input")
    if counts["passed"] + counts["failed"] == 0:
        report("ir top", False, "no figure")
    print(f"{counts['passed']} passed, {counts['failed']} failed")
    return 1 if counts["failed"] else 0


if __name__ == "__main__":
    sys.exit(main())

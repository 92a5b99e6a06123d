#!/usr/bin/env python3
# ==============================================================================
# slice_budgets.py   Slice port budgets for the hand-off
# ==============================================================================
"""Write the slice's port budgets as one SDC, link by link.

Usage: slice_budgets.py --sdc SLICE_SDC --lef SLICE_LEF --taps TAP_REPORT --out FILE

The budgets are taken from the slice's functional SDC, against which the
slice was built, so the file never promises other figures than those.
"""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Links
# ------------------------------------------------------------------------------
# Name, description and the slice ports of each link, inputs then outputs.
LINKS = [
    ("input lanes", "row of open or finish, two candidates, from the spine",
     ["row_ray_*", "row_cand0_*", "row_cand1_*"], ["row_credit"]),
    ("result lanes", "two results, broadcast from the result ports",
     ["res0_*", "res1_*"], ["res_credit"]),
    ("upstream", "offers and cancels to the batch former",
     ["up_credit"], ["up_valid", "up_cancel", "up_ray*", "up_slot*", "up_record*"]),
    ("notification", "issued or dropped outcome from the batch former",
     ["note_*"], []),
    ("commit", "commits to the commit ports",
     ["commit_credit"], ["commit_valid", "commit_ray*", "commit_record*"]),
    ("events", "event pulses to the counters",
     [], ["event_pulse*"]),
    ("reset", "synchronized core reset from the spine",
     ["rst_n"], []),
    ("scan", "scan chains, shifted in scan shift mode only",
     ["scan_in*"], ["scan_out*"]),
]

CLOCK_PORT = "clk"
MODE_PORT = "scan_en"


def fail(message):
    print(f"slice_budgets: {message}", file=sys.stderr)
    sys.exit(1)


# ------------------------------------------------------------------------------
# Slice pins
# ------------------------------------------------------------------------------
def read_pins(lef_path):
    pins = {}
    name = None
    for line in Path(lef_path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "PIN":
            name = words[1]
            pins[name] = {"direction": None, "use": "SIGNAL"}
        elif name and words[:1] == ["DIRECTION"]:
            pins[name]["direction"] = words[1].lower()
        elif name and words[:1] == ["USE"]:
            pins[name]["use"] = words[1]
        elif name and words[:2] == ["END", name]:
            name = None
    signal = {pin: data for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")}
    if not signal:
        fail(f"no signal pin in {lef_path}")
    for pin, data in signal.items():
        if data["direction"] not in ("input", "output"):
            fail(f"pin {pin} of {lef_path} has no input or output direction")
    return signal


# ------------------------------------------------------------------------------
# Slice constraints
# ------------------------------------------------------------------------------
def read_constraints(sdc_path):
    text = Path(sdc_path).read_text()
    period = re.search(r"^create_clock\s.*-period\s+([\d.]+)\s+\[get_ports\s+" + CLOCK_PORT + r"\]", text, re.M)
    setup = re.search(r"^set_clock_uncertainty\s+-setup\s+([\d.]+)", text, re.M)
    hold = re.search(r"^set_clock_uncertainty\s+-hold\s+([\d.]+)", text, re.M)
    if not (period and setup and hold):
        fail(f"no clock period or uncertainty in {sdc_path}")

    port_lists = {}
    for match in re.finditer(r"^set\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", text, re.M):
        port_lists[match.group(1)] = match.group(2).split()

    delays = []
    for line in text.splitlines():
        if not re.match(r"\s*set_(input|output)_delay\b", line):
            continue
        match = re.match(r"\s*set_(input|output)_delay\s+\{\*\}\$\w+\s+-(max|min)\s+([\d.]+)\s+"
                         r"(?:\$(\w+)|\[get_ports\s+\{?([^\]}]+)\}?\])\s*$", line)
        if not match:
            fail(f"cannot read this line of {sdc_path}: {line.strip()}")
        side, bound, value, variable, patterns = match.groups()
        if variable:
            if variable not in port_lists:
                fail(f"{sdc_path} uses ${variable}, which holds no port list")
            patterns = port_lists[variable]
        else:
            patterns = patterns.split()
        delays.append((side, bound, float(value), patterns))
    if not delays:
        fail(f"no port delay in {sdc_path}")
    derates = [line for line in text.splitlines() if re.match(r"(set sram_cells|set_timing_derate)\b", line)]
    if not derates:
        fail(f"no derate in {sdc_path}")
    return float(period.group(1)), float(setup.group(1)), float(hold.group(1)), derates, delays


def delay_of(pin, side, bound, delays):
    found = [value for delay_side, delay_bound, value, patterns in delays
             if delay_side == side and delay_bound == bound
             and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)]
    if len(set(found)) > 1:
        fail(f"pin {pin} has {len(set(found))} different {side} -{bound} delays")
    return found[0] if found else None


# ------------------------------------------------------------------------------
# Clock at the slice pins
# ------------------------------------------------------------------------------
def read_taps(report_path):
    text = Path(report_path).read_text()
    if not re.search(r"^pin\s+slow\s+fast\s*$", text, re.M):
        fail(f"{report_path} has no 'pin slow fast' table")
    taps = [(float(slow), float(fast)) for slow, fast in
            re.findall(r"^\S+/" + CLOCK_PORT + r"\s+([\d.]+)\s+([\d.]+)\s*$", text, re.M)]
    if not taps:
        fail(f"no slice tap in {report_path}")
    return taps


# ------------------------------------------------------------------------------
# Ports of each link
# ------------------------------------------------------------------------------
def bus_names(pins):
    names = []
    for pin in sorted(pins, key=lambda name: (re.sub(r"\[\d+\]$", "", name), name)):
        bus = re.sub(r"\[\d+\]$", "[*]", pin)
        if bus not in names:
            names.append(bus)
    return names


def assign(pins, delays):
    links = []
    claimed = {}
    for name, description, inputs, outputs in LINKS:
        members = {"input": [], "output": []}
        for side, patterns in (("input", inputs), ("output", outputs)):
            for pin, data in pins.items():
                if data["direction"] == side and any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns):
                    if pin in claimed:
                        fail(f"pin {pin} is in the links {claimed[pin]} and {name}")
                    claimed[pin] = name
                    members[side].append(pin)
        links.append((name, description, members))

    for pin in pins:
        if pin in (CLOCK_PORT, MODE_PORT):
            continue
        if pin not in claimed:
            fail(f"pin {pin} belongs to no link")

    budgets = []
    for name, description, members in links:
        for side in ("input", "output"):
            if not members[side]:
                continue
            values = set()
            for pin in members[side]:
                largest = delay_of(pin, side, "max", delays)
                smallest = delay_of(pin, side, "min", delays)
                if largest is None or smallest is None:
                    fail(f"{side} {pin} has no -max and -min delay in the slice constraints")
                values.add((largest, smallest))
            if len(values) != 1:
                fail(f"the {side}s of the {name} link have different delays: {sorted(values)}")
            largest, smallest = values.pop()
            budgets.append((name, description, side, bus_names(members[side]), len(members[side]), largest, smallest))
    return budgets


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
def write(out_path, sources, period, setup, hold, derates, taps, budgets):
    rule = "# " + "=" * 78
    slow = [tap[0] for tap in taps]
    fast = [tap[1] for tap in taps]
    mean_slow = sum(slow) / len(slow)
    lines = [
        rule,
        f"# {Path(out_path).name}   Slice port budgets, functional mode",
        rule,
        "",
        "# Generated by scripts/slice_budgets.py from",
        f"# {', '.join(sources)}.",
        "# Times in ps, loads in fF.",
        "",
        "# " + "-" * 78,
        "# Core clock",
        "# " + "-" * 78,
        f"create_clock -name core_clk -period {period:g} [get_ports {CLOCK_PORT}]",
        f"set_clock_uncertainty -setup {setup:g} [get_clocks core_clk]",
        f"set_clock_uncertainty -hold  {hold:g}  [get_clocks core_clk]",
        "",
        f"# The top's tree reaches the {len(taps)} slice clock pins {min(slow):.1f} to {max(slow):.1f} ps after",
        f"# the block's clock port at the slow corner, late derated ({min(fast):.1f} to {max(fast):.1f}",
        "# at the fast one). It moves every register and the reference pin below",
        "# alike, so no budget depends on it.",
        f"set_clock_latency -source {mean_slow:.1f} [get_clocks core_clk]",
        "",
        "# " + "-" * 78,
        "# On-chip variation",
        "# " + "-" * 78,
        *derates,
        "",
        "# " + "-" * 78,
        "# Mode and port environment",
        "# " + "-" * 78,
        f"set_case_analysis 0 [get_ports {MODE_PORT}]",
        "set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]",
        "set_load 5 [all_outputs]",
        "",
        "# Each budget counts from the mean clock arrival at the slice's registers.",
        "# The top owns the external delay (the link register, the repeated wire and",
        "# the skew between the two trees), and the slice owns the rest of the cycle",
        "# less the setup uncertainty, for the path between its pin and its port",
        "# register.",
        "source /opt/signoff/sdc.tcl",
        "set outside [at_mean_arrival core_clk]",
    ]
    current = None
    for name, description, side, buses, count, largest, smallest in budgets:
        if name != current:
            lines += ["", "# " + "-" * 78, f"# {name[0].upper() + name[1:]}: {description}", "# " + "-" * 78]
            current = name
        slice_share = period - setup - largest
        command = "set_input_delay " if side == "input" else "set_output_delay"
        ports = "[get_ports {" + " ".join(buses) + "}]"
        plural = "" if count == 1 else "s"
        lines.append(f"# {count} {side}{plural}: top {largest:g} ps, slice {slice_share:g} ps, "
                     f"earliest change {smallest:g} ps")
        lines.append(f"{command} {{*}}$outside -max {largest:<5g} {ports}")
        lines.append(f"{command} {{*}}$outside -min {smallest:<5g} {ports}")
    Path(out_path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Slice port budgets for the hand-off")
    parser.add_argument("--sdc", required=True, help="the slice's functional SDC")
    parser.add_argument("--lef", required=True, help="the slice's LEF")
    parser.add_argument("--taps", required=True, help="the routed top's tap report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in (arguments.sdc, arguments.lef, arguments.taps):
        if not Path(path).is_file():
            fail(f"{path} is missing")

    pins = read_pins(arguments.lef)
    for port in (CLOCK_PORT, MODE_PORT):
        if port not in pins:
            fail(f"the slice has no {port} pin")
    period, setup, hold, derates, delays = read_constraints(arguments.sdc)
    taps = read_taps(arguments.taps)
    budgets = assign(pins, delays)

    sources = [arguments.sdc, Path(arguments.lef).name, Path(arguments.taps).name]
    write(arguments.out, sources, period, setup, hold, derates, taps, budgets)
    ports = sum(budget[4] for budget in budgets)
    print(f"slice_budgets: {ports} ports on {len({budget[0] for budget in budgets})} links, "
          f"{len(taps)} taps, written to {arguments.out}")


if __name__ == "__main__":
    main()

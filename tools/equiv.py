#!/usr/bin/env python3
# ==============================================================================
# equiv.py   Netlist copy and job file for eqcheck
# ==============================================================================

import argparse
import os
import re
import sys

# Reference findings that leave values open in the RTL
OPEN_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def remove_outputs(text, top, ports):
    """Turns output ports of the top module into plain wires."""
    match = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"equiv.py: no module {top} in the netlist")
    names = [name.strip() for name in match.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv.py: {top} has no port {port}")
    kept = [name for name in names if name not in ports]
    header = f"module {top} (" + ",\n    ".join(kept) + ");"
    body = text[match.end():]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;",
                              lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"equiv.py: no output declaration of {port}")
    return text[:match.start()] + header + body


def open_values(findings):
    kinds = set()
    with open(findings) as lines:
        for line in lines:
            words = line.split()
            if words:
                kinds.add(words[0])
    if "stop" in kinds:
        sys.exit("equiv.py: the reference was not written (finding 'stop')")
    return sorted(kinds & OPEN_KINDS)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Writes the netlist copy and the job of one equivalence check.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True, help="working folder; inputs go into its in/")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    inputs = os.path.join(args.work, "in")
    with open(args.netlist) as source:
        text = source.read()
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(remove_outputs(text, args.top, args.remove_port))

    # An x or an open case in the RTL lets the netlist take any value there.
    open_kinds = open_values(os.path.join(inputs, "findings.txt"))
    if open_kinds:
        print(f"equiv.py: the reference leaves values open ({', '.join(open_kinds)}), so its x may take any value")

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in args.constant))
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_kinds else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # With several clocks the pulse guard is refused, so glitches and crossings
    # stay with the timing checks.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append(f"constants: {{{constants}}}")
    lines += [
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    with open(os.path.join(args.work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

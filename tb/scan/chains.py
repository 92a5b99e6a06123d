#!/usr/bin/env python3
# ==============================================================================
# chains.py   Scan chains of a netlist against the flow's chain report
# ==============================================================================
"""Traces the scan chains of a netlist from scan_in to scan_out, compares them
with the flow's chain report, and writes the shift testbench's table, the
design instance and a simulation copy of the netlist into --out. Exits 1 when
a chain differs from the report."""

import argparse
import re
import sys
from pathlib import Path

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$", re.S)


def plain(name):
    """Names as the report writes them: no escape and no escaped brackets."""
    return name.strip().lstrip("\\").replace("\\", "")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = []
        self.loads = {}

    def add_instance(self, cell, name, text):
        pins = {}
        for pin, value in CONNECTION.findall(text):
            value = value.strip()
            if value.startswith("{"):
                pins[pin] = [plain(bit) for bit in value[1:-1].split(",")]
            elif value:
                pins[pin] = [plain(value)]
        index = len(self.instances)
        self.instances.append((cell, plain(name), pins))
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                self.loads.setdefault(net, []).append((index, pin, len(bits) - 1 - position))


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            for statement in match.group(3).split(";"):
                declared = DECLARATION.match(statement)
                if declared:
                    direction, msb, lsb, name = declared.groups()
                    width = None if msb is None else abs(int(msb) - int(lsb)) + 1
                    module.ports[plain(name)] = (direction, width)
                    continue
                instance = INSTANCE.match(statement)
                if instance and instance.group(1) not in ("wire", "assign", "reg"):
                    module.add_instance(*instance.groups())
            modules[module.name] = module
    return modules


# ------------------------------------------------------------------------------
# Cells on a chain
# ------------------------------------------------------------------------------
def cell_kind(cell, pins, modules):
    if cell in modules:
        return "block"
    base = CELL_SUFFIX.sub("", cell)
    if "SI" in pins:
        return "flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith("INV"):
        return "inverter"
    return "logic"


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def chain(self, module_name, index):
        """Flops from scan_in[index] to scan_out[index], and the inversions on the way."""
        key = (module_name, index)
        if key not in self.cache:
            self.cache[key] = self._trace(self.modules[module_name], index)
        return self.cache[key]

    def _trace(self, module, index):
        end = f"scan_out[{index}]"
        net = f"scan_in[{index}]"
        members, inversions, problems = [], 0, []
        limit = len(module.instances)
        links = 0
        while net != end:
            steps = self._next(module, net)
            if not steps:
                problems.append(f"chain {index} reaches nothing scanned from net {net}")
                break
            if len(steps) > 1:
                places = ", ".join(step[0] for step in steps[:4])
                problems.append(f"chain {index} forks at net {net} into {places}")
                break
            name, net, parity, inner = steps[0]
            if net is None:
                problems.append(f"chain {index} has no output after {name}")
                break
            if net.startswith("scan_out[") and net != end:
                problems.append(f"chain {index} ends at {net}")
                break
            inversions += parity
            members.extend(inner[0])
            inversions += inner[1]
            problems.extend(inner[2])
            links += 1
            if links > limit:
                problems.append(f"chain {index} loops at {name}")
                break
        return members, inversions, problems

    def _next(self, module, net):
        """Scan loads reached from a net through buffers and inverters."""
        steps = []
        frontier = [(net, 0)]
        seen = set()
        end_nets = {f"scan_out[{bit}]" for bit in range(module.ports.get("scan_out", ("", 0))[1] or 0)}
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in end_nets and current != net:
                steps.append((current, current, parity, ([], 0, [])))
                continue
            for instance, pin, bit in module.loads.get(current, []):
                cell, name, pins = module.instances[instance]
                kind = cell_kind(cell, pins, self.modules)
                if kind == "flop" and pin == "SI":
                    output, inverting = ("QN", 1) if "QN" in pins else ("Q", 0)
                    after = pins[output][0] if output in pins else None
                    steps.append((name, after, parity, ([name], inverting, [])))
                elif kind in ("buffer", "inverter") and pin == "A" and "Y" in pins:
                    frontier.append((pins["Y"][0], parity + (kind == "inverter")))
                elif kind == "block" and pin == "scan_in":
                    members, inversions, problems = self.chain(cell, bit)
                    outputs = pins["scan_out"]
                    after = outputs[len(outputs) - 1 - bit]
                    steps.append((name, after, parity, ([f"{name}.{m}" for m in members], inversions, problems)))
        return steps


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def read_report(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit():
            sys.exit(f"chains.py: {path}:{number}: unreadable line: {line}")
        chains.setdefault(int(words[0]), []).append(plain(words[1]))
    return chains


def block_pin(module, net, modules):
    """The block scan input that a top scan port reaches through buffers."""
    frontier, found = [net], []
    while frontier:
        current = frontier.pop()
        for instance, pin, bit in module.loads.get(current, []):
            cell, name, pins = module.instances[instance]
            kind = cell_kind(cell, pins, modules)
            if kind == "buffer" and pin == "A" and "Y" in pins:
                frontier.append(pins["Y"][0])
            elif kind == "block" and pin == "scan_in":
                found.append((cell, name, bit))
    return found[0] if len(found) == 1 else None


def expected_chains(top, report, blocks, modules):
    """Report order of every top chain, with the block chains joined in."""
    chains = read_report(report)
    block_reports = {cell: read_report(path) for cell, path in blocks.items()}
    module = modules[top]
    for port in range(module.ports["scan_in"][1]):
        if port in chains:
            continue
        reached = block_pin(module, f"scan_in[{port}]", modules)
        if reached and reached[0] in block_reports:
            cell, name, bit = reached
            chains[port] = [f"{name}.{member}" for member in block_reports[cell].get(bit, [])]
    return chains


# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
def write_sim_netlist(paths, target):
    """Netlist copy with the kit's RVT models for every threshold and no filler."""
    with open(target, "w") as out:
        for path in paths:
            for statement in re.split(r"(?<=;)\n", Path(path).read_text()):
                stripped = statement.lstrip()
                if PHYSICAL.match(stripped) and stripped.rstrip().endswith("();"):
                    continue
                out.write(re.sub(r"\b(\w+)_ASAP7_75t_(?:L|SL)\b", r"\1_ASAP7_75t_R", statement))
                out.write("\n")


def write_table(target, lengths, inversions, design):
    count = len(lengths)
    with open(target, "w") as out:
        out.write("// Generated by tb/scan/chains.py from the netlist and the chain report\n")
        out.write(f"localparam int CHAINS = {count};\n")
        out.write(f"localparam int MAX_LENGTH = {max(lengths)};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(v) for v in lengths) + "};\n")
        out.write("localparam bit INVERT [CHAINS] = '{" + ", ".join(str(v % 2) for v in inversions) + "};\n")
        out.write(f"localparam string DESIGN = \"{design}\";\n")


def write_dut(target, module, clocks, resets):
    lines = []
    for port, (direction, width) in module.ports.items():
        if port in clocks:
            value = "clock"
        elif port in resets:
            value = "reset_n"
        elif port == "scan_en":
            value = "scan_enable"
        elif port in ("scan_in", "scan_out"):
            value = port
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        lines.append(f"    .{port}({value})")
    with open(target, "w") as out:
        out.write("// Generated by tb/scan/chains.py from the netlist's ports\n")
        out.write(f"{module.name} dut (\n" + ",\n".join(lines) + "\n);\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Checks scan chains and writes the shift testbench's inputs.")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block", action="append", default=[], help="MODULE=REPORT of a hardened block")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    modules = read_netlists(args.netlist)
    if args.top not in modules:
        sys.exit(f"chains.py: no module {args.top} in the netlists")
    blocks = dict(item.split("=", 1) for item in args.block)
    top = modules[args.top]
    count = top.ports["scan_in"][1]
    if top.ports.get("scan_out", (None, None))[1] != count:
        sys.exit("chains.py: scan_in and scan_out differ in width")
    for port in args.clock + args.reset + ["scan_en"]:
        if port not in top.ports:
            sys.exit(f"chains.py: {args.top} has no port {port}")

    tracer = Tracer(modules)
    expected = expected_chains(args.top, args.report, blocks, modules)
    lengths, inversions, failures = [], [], []
    with open(out / "chains.txt", "w") as listing:
        for index in range(count):
            members, inverted, problems = tracer.chain(args.top, index)
            wanted = expected.get(index, [])
            for member in members:
                listing.write(f"{index} {member}\n")
            if not wanted:
                problems.append(f"chain {index} is missing from the report")
            elif members != wanted:
                first = next((n for n, (a, b) in enumerate(zip(members, wanted)) if a != b), min(len(members), len(wanted)))
                problems.append(f"chain {index} differs from the report at link {first}: "
                                f"netlist {members[first] if first < len(members) else 'end'}, "
                                f"report {wanted[first] if first < len(wanted) else 'end'}")
            print(f"chain {index:3d}  report {len(wanted):5d}  netlist {len(members):5d}  "
                  f"inversions {inverted:5d}  {'ok' if not problems else 'WRONG'}")
            failures.extend(problems)
            # The testbench expects the report's length and the netlist's polarity.
            lengths.append(len(wanted))
            inversions.append(inverted)

    if min(lengths) < 1:
        failures.append("a chain of the report is empty")
    write_table(out / "scan_table.svh", [max(n, 1) for n in lengths], inversions, args.top)
    write_dut(out / "scan_dut.svh", top, args.clock, args.reset)
    write_sim_netlist(args.netlist, out / "netlist.v")

    for problem in failures:
        print(f"chains.py: {problem}")
    total = sum(lengths)
    print(f"chains: {count} chains, {total} flops in the report, {len(failures)} differences")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# bench_draws.py   The workload's figures over several draws of its random choices
# ==============================================================================
# Draw k (0, 1, ...) runs the testbench on the workload's scenario generated with
# the generator's seed plus k (gen_cases.WORKLOAD_SEED), which draws the distances,
# the accepted candidate and the keys, and with the testbench's random stream
# seeded 1 + k, which draws the shader latencies. Draw 0 is therefore the run of
# the sign-off bench (six slices, seed 101) or of `make bench-slices4` (four
# slices, seed 112).
#
# Prints each draw's figures and, for each figure, the lowest, mean and highest
# value, judged against the goal that the testbench prints with the figure. Exits
# 1 if any draw gives a figure below its goal, and 2 if a run cannot be judged: a
# run that does not end with the testbench's verdict, lacks a figure or its goal,
# or reports any error other than a figure below its goal.

import argparse
import concurrent.futures
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))
import gen_cases  # noqa: E402

# Figures that each workload reports (specification, section 9)
FIGURES = {
    6: ("ingress_rate", "dispatch_rate", "result_rate"),
    4: ("dispatch_rate",),
}
SCENARIO_NAME = {6: "workload", 4: "slices4"}

FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\d+)$")
GOAL_LINE = re.compile(r"^(\S+): \d+ transfers in \d+ cycles, goal (\d+) per 1000,")
ERROR_LINE = re.compile(r"^ERROR \[\d+\] (.*)$")
BELOW_GOAL = re.compile(r"^(\S+) (\d+) is below the goal of (\d+)$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL \((\d+) errors\))$")


def judge(log_text, names):
    """Returns (figures, goals, problems) for one run's log."""
    figures = {}
    goals = {}
    problems = []
    verdict = None
    errors_shown = 0
    errors_counted = 0
    for line in log_text.splitlines():
        if line.startswith("- "):
            continue
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
            continue
        match = GOAL_LINE.match(line)
        if match:
            goals[match.group(1)] = int(match.group(2))
            continue
        match = ERROR_LINE.match(line)
        if match:
            errors_shown += 1
            below = BELOW_GOAL.match(match.group(1))
            if not below or below.group(1) not in names:
                problems.append("error: " + match.group(1))
            continue
        match = VERDICT.match(line)
        if match:
            verdict = match.group(1)
            errors_counted = int(match.group(2) or 0)
    if verdict is None:
        problems.append("no verdict")
    elif errors_counted != errors_shown:
        # the testbench prints only its first 30 errors
        problems.append("%d errors counted, %d shown" % (errors_counted, errors_shown))
    for name in names:
        if name not in figures:
            problems.append("no figure " + name)
        if name not in goals:
            problems.append("no goal for " + name)
    return figures, goals, problems


def run_draw(binary, slices, draw, folder):
    cases = folder / ("draw%02d" % draw)
    cases.mkdir(parents=True, exist_ok=True)
    name = SCENARIO_NAME[slices]
    gen_cases.gen_workload(str(cases / (name + ".txt")), gen_cases.WORKLOAD_SEED[slices] + draw, slices=slices)
    command = [binary, "+test=" + name, "+seed=%d" % (1 + draw), "+cases=" + str(cases),
               "+period_ns=0.847"]
    if slices == 6:
        command.insert(1, "+verilator+seed+1")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=600)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        text = "time-out after 600 s\n"
    except OSError as error:
        text = "cannot run the testbench: %s\n" % error
    (cases / "run.log").write_text(text)
    return judge(text, FIGURES[slices])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--slices", type=int, choices=sorted(FIGURES), required=True)
    parser.add_argument("--draws", type=int, default=16)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.out)
    names = FIGURES[args.slices]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda k: run_draw(args.binary, args.slices, k, folder),
                                range(args.draws)))

    broken = False
    print("draw  scenario seed  bench seed  " + "  ".join("%13s" % name for name in names))
    for draw, (figures, _, problems) in enumerate(results):
        print("%4d  %13d  %10d  " % (draw, gen_cases.WORKLOAD_SEED[args.slices] + draw, 1 + draw)
              + "  ".join("%13s" % figures.get(name, "--") for name in names))
        for problem in problems:
            print("      draw %d: %s (%s)" % (draw, problem, folder / ("draw%02d" % draw) / "run.log"))
            broken = True

    below = False
    print("%d draws with %d slices" % (args.draws, args.slices))
    for name in names:
        judged = [(figures[name], goals[name]) for figures, goals, _ in results
                  if name in figures and name in goals]
        if not judged:
            continue
        values = [value for value, _ in judged]
        misses = sum(1 for value, goal in judged if value < goal)
        below = below or misses > 0
        goal_text = "/".join(str(goal) for goal in sorted({goal for _, goal in judged}))
        print("%-14s lowest %5d  mean %7.1f  highest %5d  goal %5s  below the goal in %d of %d"
              % (name, min(values), sum(values) / len(values), max(values), goal_text, misses, len(values)))
    if broken:
        print("DRAWS BROKEN: a run could not be judged")
        return 2
    print("DRAWS " + ("BELOW GOAL" if below else "PASS"))
    return 1 if below else 0


if __name__ == "__main__":
    sys.exit(main())

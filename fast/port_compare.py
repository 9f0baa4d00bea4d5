#!/usr/bin/env python3
import argparse
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import bench_runs

CLOCK_ORDER = {"core": 0, "link": 1}


def run_name(plusargs):
    return re.sub(r"[^A-Za-z0-9_.=,-]+", "_", plusargs.replace("+", " ").strip())


def output_ports(copy):
    """Outputs in the port list of the copy's top module."""
    description = bench_runs.design(copy)
    top = description["top"]
    for name in description["files"]:
        text = re.sub(r"//.*", "", Path(name).read_text())
        header = re.search(rf"\bmodule\s+{top}\b(.*?)\);", text, re.S)
        if header:
            return re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)*(\w+)", header.group(1))
    raise ValueError(f"{copy}: no module {top}")


# SIMULATION
def simulate(command, copy, bench, plusargs, period_ns, trace, log, timeout):
    trace.unlink(missing_ok=True)
    arguments = shlex.split(command) + bench_runs.sources(copy, bench) + [str(Path(__file__).with_name("port_trace.sv"))]
    # The bench takes the first of two equal plusargs, so the period leads.
    arguments += [f"+period_ns={period_ns}", f"+port_trace={trace}"] + shlex.split(plusargs)
    start = time.monotonic()
    with open(log, "w") as output:
        output.write(shlex.join(arguments) + "\n")
        output.flush()
        try:
            status = subprocess.run(arguments, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = f"stopped after {timeout} s"
        except OSError as error:
            status = str(error)
    return status, time.monotonic() - start


def bench_result(log, status):
    """None when the run ended with BENCH PASS, or else what went wrong."""
    lines = Path(log).read_text(errors="replace").splitlines()
    if "BENCH PASS" in lines:
        return None if status == 0 else f"BENCH PASS, but the simulator's exit status is {status}"
    ends = [line for line in lines if line.startswith("BENCH ")]
    return f"{ends[-1] if ends else 'no BENCH line'}, exit status {status}"


# TRACE COMPARISON
class Trace:
    def __init__(self, path):
        self.file = open(path)
        self.held = []
        self.lines = 0

    def next(self):
        if self.held:
            return self.held.pop()
        line = self.file.readline()
        if line:
            self.lines += 1
        return line

    def hold(self, line):
        self.held.append(line)

    def rest_of_step(self, first):
        """The given line and every one after it of the same time step."""
        stamp = first.split(" ", 1)[0]
        step = [first]
        while True:
            line = self.next()
            if line and line.split(" ", 1)[0] == stamp:
                step.append(line)
            else:
                if line:
                    self.hold(line)
                return step

    def count_rest(self):
        while self.next():
            pass
        return self.lines


def step_key(line, port_order):
    fields = line.split()
    return (CLOCK_ORDER.get(fields[1], 2), port_order.get(fields[2], len(port_order)), line)


def core_cycle(path, stamp):
    """Core edges up to and including the time stamp."""
    edges = 0
    with open(path) as trace:
        for line in trace:
            fields = line.split(" ", 3)
            if int(fields[0]) > stamp:
                break
            if fields[1] == "core" and fields[2] == "chan_en":
                edges += 1
    return edges


def describe(line):
    """Time stamp, clock, port and value of a trace line."""
    fields = line.split()
    if len(fields) < 4:
        return None, None, None, "end of file"
    if fields[1] == "end":
        return int(fields[0]), "end", "of run", f"after {fields[2]} core and {fields[3]} link edges"
    return int(fields[0]), fields[1], fields[2], fields[3]


def first_difference(reference, candidate, port_order):
    """The pair of lines that differ first, or None, and the two traces' lengths in lines."""
    left = Trace(reference)
    right = Trace(candidate)
    while True:
        a = left.next()
        b = right.next()
        if a == b:
            if not a:
                return None, left.lines, right.lines
            continue
        if a and b and a.split(" ", 1)[0] == b.split(" ", 1)[0]:
            # Edges of both clocks in one time step come in either order.
            steps = [sorted(trace.rest_of_step(line), key=lambda x: step_key(x, port_order))
                     for trace, line in ((left, a), (right, b))]
            pairs = [(x, y) for x, y in zip(*steps) if x != y]
            if not pairs and len(steps[0]) == len(steps[1]):
                continue
            a, b = pairs[0] if pairs else (steps[0][-1], steps[1][-1])
        return (a, b), left.count_rest(), right.count_rest()


def trace_end(path):
    """The trace's last line, which the monitor writes when the run ends, or what is wrong."""
    if not path.is_file() or path.stat().st_size == 0:
        return None, f"trace {path} is missing or empty"
    with open(path, "rb") as trace:
        trace.seek(max(0, path.stat().st_size - 200))
        last = trace.read().decode(errors="replace").strip().splitlines()[-1:]
    if not last or last[0].split()[1:2] != ["end"]:
        return None, f"trace {path} is cut short"
    return last[0].split(), None


def compare_run(plusargs, outcomes, ports, labels):
    """One line that starts with pass or FAIL."""
    problems = []
    ends = []
    for side, label in enumerate(labels):
        status, log, trace, seconds = outcomes[side]
        result = bench_result(log, status)
        if result:
            problems.append(f"{label} did not end with BENCH PASS ({result}, log {log})")
        end, wrong = trace_end(trace)
        if wrong:
            problems.append(f"{label}: {wrong}")
        ends.append(end)
    if None in ends:
        return "FAIL " + plusargs + ": " + "; ".join(problems)

    port_order = {port: index for index, port in enumerate(ports)}
    with open(outcomes[0][2]) as trace:
        recorded = {line.split()[2] for line in (trace.readline() for _ in range(4 * len(ports))) if line}
    unrecorded = [port for port in ports if port not in recorded]
    if unrecorded:
        problems.append("outputs not in the trace: " + " ".join(unrecorded))

    difference, reference_lines, candidate_lines = first_difference(outcomes[0][2], outcomes[1][2], port_order)
    if difference:
        sides = [describe(line) for line in difference]
        stamp = min(side[0] for side in sides if side[0] is not None)
        cycle = core_cycle(outcomes[0][2], stamp)
        if sides[0][:3] == sides[1][:3]:
            problems.append(f"first difference at {stamp / 1000:.3f} ns, core cycle {cycle}, {sides[0][1]} edge, "
                            f"port {sides[0][2]}: {labels[0]} {sides[0][3]}, {labels[1]} {sides[1][3]}")
        else:
            # The traces have sampled different edges, or one has ended.
            lines = [f"{label} " + (f"{side[1]} {side[2]} {side[3]} at {side[0] / 1000:.3f} ns" if side[0] is not None
                                    else side[3]) for label, side in zip(labels, sides)]
            problems.append(f"first difference at {stamp / 1000:.3f} ns, core cycle {cycle}: {', '.join(lines)}")
    if reference_lines != candidate_lines:
        problems.append(f"traces differ in length ({labels[0]} {reference_lines} lines, {labels[1]} {candidate_lines})")
    if problems:
        return "FAIL " + plusargs + ": " + "; ".join(problems)
    seconds = " and ".join(f"{outcome[3]:.1f}" for outcome in outcomes)
    return f"pass {plusargs}: {reference_lines} trace lines equal over {ends[0][2]} core cycles, simulated in {seconds} s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that runs a copy's bench with the port trace")
    parser.add_argument("--reference", required=True, help="folder of the reference copy")
    parser.add_argument("--candidate", required=True, help="folder of the copy held to it")
    parser.add_argument("--labels", default="1.3,fast", help="names of the two copies in the report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", default="10.0")
    parser.add_argument("--select", help="only the runs with this plusarg")
    parser.add_argument("--bench", action="append", help="bench file that takes the place of the copy's bench")
    parser.add_argument("--run", action="append", help="plusargs of a run of that bench")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a simulation")
    args = parser.parse_args()
    labels = args.labels.split(",")
    start = time.monotonic()

    try:
        if bool(args.bench) != bool(args.run):
            raise ValueError("a bench of its own needs its runs, and runs need the bench")
        runs = args.run or bench_runs.runs(args.reference, args.select)
        ports = output_ports(args.candidate)
        reference_ports = output_ports(args.reference)
        if ports != reference_ports:
            raise ValueError(f"outputs differ: {labels[0]} {' '.join(reference_ports)}, {labels[1]} {' '.join(ports)}")
        for copy in (args.reference, args.candidate):
            bench_runs.sources(copy, args.bench)
        if not args.bench and bench_runs.runs(args.candidate) != bench_runs.runs(args.reference):
            print(f"note: the {labels[1]} copy lists other bench runs, and those of the {labels[0]} copy are used")
    except (OSError, KeyError, ValueError) as error:
        print(f"FAIL port comparison cannot run: {error}")
        print("port comparison: FAIL, no run compared")
        return 1

    # RUNS
    # Each run is simulated on both copies, at most jobs simulations at once.
    jobs = {}
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for plusargs in runs:
            for side, copy in enumerate((args.reference, args.candidate)):
                folder = Path(args.out) / labels[side]
                folder.mkdir(parents=True, exist_ok=True)
                trace = folder / f"{run_name(plusargs)}.trace"
                log = folder / f"{run_name(plusargs)}.log"
                jobs[plusargs, side] = (pool.submit(simulate, args.simulator, copy, args.bench, plusargs, args.period_ns,
                                                   trace, log, args.timeout), log, trace)

    failed = 0
    for plusargs in runs:
        outcomes = []
        for side in (0, 1):
            future, log, trace = jobs[plusargs, side]
            status, seconds = future.result()
            outcomes.append((status, log, trace, seconds))
        line = compare_run(plusargs, outcomes, ports, labels)
        failed += line.startswith("FAIL")
        print(line, flush=True)

        # The traces of the long run take 0.3 GB each, so only those that differ are kept.
        if line.startswith("pass"):
            for outcome in outcomes:
                outcome[2].unlink()

    elapsed = time.monotonic() - start
    verdict = "FAIL" if failed else "PASS"
    print(f"port comparison: {verdict}, {len(runs) - failed} of {len(runs)} runs equal at every output port, "
          f"{labels[1]} against {labels[0]}, {elapsed:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

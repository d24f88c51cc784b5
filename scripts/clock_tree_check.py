#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import subprocess
import sys
import time
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
REPOSITORY = Path(__file__).resolve().parent.parent
MODES = {mode: REPOSITORY / "constraints" / f"{mode}.sdc" for mode in ("func", "shift")}
SKEW_SINKS = ("register", "macro")
TIMED_SINKS = ("register", "macro", "gate")
KINDS = ("port", "buffer", "inverter", "gate", "logic", "register", "macro", "other")
MEASURE = REPOSITORY / "scripts" / "clock_tree_check.tcl"


class Run:
    def __init__(self, corner, mode):
        self.corner = corner
        self.mode = mode
        self.clocks = {}
        self.pins = []
        self.unclocked = []
        self.complete = False


def measure(corner, mode, args, work):
    result = work / f"{corner}_{mode}.txt"
    log = work / f"{corner}_{mode}.log"
    result.unlink(missing_ok=True)
    env = dict(os.environ,
               CLOCK_DEF=str(args.def_file), CLOCK_PARASITICS=args.parasitics, CLOCK_CORNER=corner,
               CLOCK_MODE=mode, CLOCK_SDC=str(MODES[mode]), CLOCK_RESULT=str(result), CLOCK_THREADS="1")
    start = time.monotonic()
    with open(log, "w") as output:
        try:
            status = subprocess.run(["openroad", "-no_init", "-exit", str(MEASURE)], env=env, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            return corner, mode, f"timed out after {args.timeout} s, see {log}"
    seconds = time.monotonic() - start
    if status != 0:
        tail = log.read_text().strip().splitlines()[-1:] or ["(empty log)"]
        return corner, mode, f"exit {status}, see {log}: {tail[0]}"
    if not result.exists():
        return corner, mode, f"wrote no result, see {log}"
    print(f"measured {corner} {mode} in {seconds:.0f} s", flush=True)
    return corner, mode, None


def number(text):
    return None if text == "-" else float(text)


def read_run(corner, mode, path, failures):
    run = Run(corner, mode)
    for count, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{count}"
        if words[:1] == ["run"] and len(words) == 4:
            if words[1:3] != [corner, mode]:
                failures.append(f"{where} is a result of {words[1]} {words[2]}")
        elif words[:1] == ["clock"] and len(words) == 4 and words[2] == "period":
            run.clocks[words[1]] = 0
        elif words[:1] == ["nets"] and len(words) == 3 and words[1] in run.clocks:
            run.clocks[words[1]] = int(words[2])
        elif words[:1] == ["pin"] and len(words) == 8 and words[1] in run.clocks and words[2] in KINDS:
            clock, kind, slew, rise, fall, edges, pin = words[1:]
            run.pins.append({"clock": clock, "kind": kind, "slew": float(slew), "rise": number(rise),
                             "fall": number(fall), "edges": edges, "pin": pin})
        elif words[:1] == ["unclocked"] and len(words) == 2:
            run.unclocked.append(words[1])
        elif words[:1] == ["end"]:
            run.complete = True
        else:
            failures.append(f"{where}: unparsed line: {line}")
    if not run.complete:
        failures.append(f"{path} ends before its last line")
    if not run.clocks:
        failures.append(f"{path} names no clock")
    for clock, nets in run.clocks.items():
        if not nets:
            failures.append(f"no net found on {clock} at {run.corner}, {run.mode}")
        sinks = [pin for pin in run.pins if pin["clock"] == clock and pin["kind"] in SKEW_SINKS]
        if not sinks:
            failures.append(f"no register or macro clock pin found on {clock} at {run.corner}, {run.mode}")
    return run


def active_latencies(pin):
    # Each sink counts at the port edge that triggers it; a pin of no known edge counts at both.
    found = []
    if "r" in pin["edges"]:
        found.append((pin["rise"], "rising"))
    if "f" in pin["edges"]:
        found.append((pin["fall"], "falling"))
    return found


def judge_tree(run, clock, limits, lines, misses, failures):
    where = f"at {run.corner}, {run.mode}"
    timed = [(latency, edge, pin["pin"], pin["kind"])
             for pin in run.pins if pin["clock"] == clock and pin["kind"] in TIMED_SINKS
             for latency, edge in active_latencies(pin)]
    for latency, edge, pin, kind in timed:
        if latency is None:
            failures.append(f"the {edge} edge of {clock} does not arrive at {pin} {where}")
    timed = [item for item in timed if item[0] is not None]
    if not timed:
        return
    latest = max(timed)
    count = len({item[2] for item in timed})
    lines.append(f"{clock} insertion delay {where}: {latest[0]:.1f} ps (limit {limits.insertion:g}) "
                 f"at {latest[2]}, {latest[1]} edge, over {count} register, macro and clock gate pins")
    if latest[0] > limits.insertion:
        misses.append(f"MISS {clock} insertion delay {where}: {latest[0]:.1f} ps over {limits.insertion:g} "
                      f"at {latest[2]}")

    sinks = [item for item in timed if item[3] in SKEW_SINKS]
    if not sinks:
        failures.append(f"no register or macro clock pin of {clock} has a clock arrival {where}")
        return
    earliest = min(sinks)
    latest = max(sinks)
    skew = latest[0] - earliest[0]
    count = len({item[2] for item in sinks})
    lines.append(f"{clock} skew {where}: {skew:.1f} ps (limit {limits.skew:g}) from {earliest[0]:.1f} ps at "
                 f"{earliest[2]} to {latest[0]:.1f} ps at {latest[2]}, over {count} register and macro pins")
    if skew > limits.skew:
        misses.append(f"MISS {clock} skew {where}: {skew:.1f} ps over {limits.skew:g} between {earliest[2]} "
                      f"and {latest[2]}")


def judge_slew(run, limits, lines, misses):
    where = f"at {run.corner}, {run.mode}"
    worst = max(run.pins, key=lambda pin: pin["slew"])
    over = [pin for pin in run.pins if pin["slew"] > limits.slew]
    lines.append(f"clock slew {where}: {worst['slew']:.1f} ps (limit {limits.slew:g}) at {worst['pin']} "
                 f"({worst['kind']}, {worst['clock']}), {len(over)} of {len(run.pins)} pins over")
    if over:
        misses.append(f"MISS clock slew {where}: {worst['slew']:.1f} ps over {limits.slew:g} at {worst['pin']}, "
                      f"{len(over)} pins over")


def refuse(failures):
    for failure in failures:
        print(f"FAIL {failure}")
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parasitics = parser.add_mutually_exclusive_group(required=True)
    parasitics.add_argument("--spef", type=Path)
    parasitics.add_argument("--estimate", action="store_true", help="estimate wires from placement")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--insertion-limit", dest="insertion", type=float, default=350)
    parser.add_argument("--skew-limit", dest="skew", type=float, default=80)
    parser.add_argument("--slew-limit", dest="slew", type=float, default=60)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    args.report.unlink(missing_ok=True)
    missing = [str(path) for path in [args.def_file, args.spef, *MODES.values()]
               if path is not None and not path.is_file()]
    if missing:
        return refuse([f"input missing: {', '.join(missing)}"])
    args.parasitics = "placement" if args.estimate else str(args.spef)
    args.work.mkdir(parents=True, exist_ok=True)

    failures = []
    jobs = [(corner, mode) for corner in CORNERS for mode in MODES]
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 8)) as pool:
        for corner, mode, failure in pool.map(lambda job: measure(*job, args, args.work), jobs):
            if failure:
                failures.append(f"{corner} {mode}: {failure}")
    runs = [read_run(corner, mode, args.work / f"{corner}_{mode}.txt", failures)
            for corner, mode in jobs if (args.work / f"{corner}_{mode}.txt").exists()]
    clock_sets = {tuple(sorted(run.clocks)) for run in runs}
    if len(clock_sets) > 1:
        failures.append(f"the runs find different clocks: {sorted(clock_sets)}")
    for mode in MODES:
        trees = {run.corner: {(pin["clock"], pin["kind"], pin["pin"]) for pin in run.pins}
                 for run in runs if run.mode == mode}
        first = next(iter(trees.values()), set())
        for corner, tree in trees.items():
            if tree != first:
                failures.append(f"the clock trees found at {corner} in {mode} differ from those at other corners "
                                f"in {len(tree ^ first)} pins")
    if failures:
        return refuse(failures)

    source = "estimated from placement" if args.estimate else f"from {args.spef}"
    lines = [f"clock trees of {args.def_file}, wires {source}",
             "insertion delay and skew use the late arrival of each sink's active clock edge (both edges where the "
             "Liberty gives none) at SS in func, with the constraints' derates; skew is the spread over register "
             "and macro clock pins; slew is the worse of rise and fall at every pin on the tree's nets"]
    misses = []
    # Insertion delay and skew are judged in the functional mode only. In shift mode scan_mode holds every clock
    # gate's SE high, and the kit's clock gates then lose the only arc that carries the rising edge.
    for run in runs:
        if run.corner == "SS" and run.mode == "func":
            for clock in run.clocks:
                judge_tree(run, clock, args, lines, misses, failures)
    if failures:
        return refuse(failures)
    for run in runs:
        judge_slew(run, args, lines, misses)
        for pin in run.unclocked[:10]:
            misses.append(f"MISS register clock pin {pin} is on no clock tree at {run.corner}, {run.mode}")
        if len(run.unclocked) > 10:
            misses.append(f"MISS {len(run.unclocked)} register clock pins are on no clock tree "
                          f"at {run.corner}, {run.mode}")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines + misses) + "\n")
    print("\n".join(lines + misses))
    if misses:
        return 1
    print("the clock trees meet every target")
    return 0


if __name__ == "__main__":
    sys.exit(main())

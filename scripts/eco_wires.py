#!/usr/bin/env python3

import argparse
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
TOP_SIGNAL_LAYER = 7


def statements(path):
    found = {section: {} for section in SECTIONS}
    section, statement = None, []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in SECTIONS and not statement and section is None:
                section = words[0]
                continue
            if section and words[0] == "END" and len(words) == 2 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                joined = " ".join(statement)
                statement = []
                name = joined.split()[1]
                if name in found[section]:
                    raise ValueError(f"{path}: {section} holds {name} twice")
                found[section][name] = joined
    for section in SECTIONS:
        if not found[section]:
            raise ValueError(f"{path}: no {section} section")
    return found


def layers(statement):
    metals = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    cuts = {f"V{low}" for low, high in re.findall(r"\bVIA(\d)(\d)\w*", statement)}
    return metals | cuts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before = statements(args.before)
    after = statements(args.after)
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    if not changed:
        raise ValueError(f"{args.changed} names no net")
    misses = []

    # Cells, fill included, pins and supply wires as they were
    for section, label in (("COMPONENTS", "cell"), ("PINS", "pin"), ("SPECIALNETS", "supply net")):
        for name in sorted(set(before[section]) | set(after[section])):
            if before[section].get(name) != after[section].get(name):
                misses.append(f"{label} {name} differs")

    # Every net outside the patch keeps its wires
    used = set()
    for name in sorted(set(before["NETS"]) | set(after["NETS"])):
        if name in changed:
            used |= layers(before["NETS"].get(name, "")) | layers(after["NETS"].get(name, ""))
            continue
        if before["NETS"].get(name) != after["NETS"].get(name):
            misses.append(f"net {name} differs outside the patch")
    unknown = sorted(changed - set(before["NETS"]) - set(after["NETS"]))
    if unknown:
        misses.append(f"changed nets not in either layout: {unknown[:5]}")
    high = sorted(layer for layer in used if layer.startswith("M") and int(layer[1:]) > TOP_SIGNAL_LAYER)
    if high:
        misses.append(f"the changed nets use {high}")

    rerouted = sorted(name for name in changed if before["NETS"].get(name) != after["NETS"].get(name))
    order = lambda layer: (int(layer[1:]), layer[0])
    with open(args.report, "w") as report:
        report.write(f"cells_kept {len(after['COMPONENTS'])}\n")
        report.write(f"nets_kept {len(after['NETS']) - len(rerouted)}\n")
        report.write(f"nets_rerouted {len(rerouted)}\n")
        report.write(f"layers_changed {' '.join(sorted(used, key=order))}\n")
        for name in rerouted:
            report.write(f"rerouted {name}\n")
    for miss in misses[:20]:
        print(f"MISS {miss}")
    if misses:
        print(f"{len(misses)} differences outside the patch")
        return 1
    print(f"metal-only change: {len(after['COMPONENTS'])} cells and every net but {len(rerouted)} kept")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"wire comparison could not run: {error!r}")
        sys.exit(2)

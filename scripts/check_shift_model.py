#!/usr/bin/env python3

import argparse
import re
import sys

PIN = re.compile(r'\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{\s*$')
TIMING = re.compile(r"\s*timing\s*\(\s*\)\s*\{\s*$")
ATTRIBUTE = re.compile(r'\s*(related_pin|timing_type)\s*:\s*"?([^";]+?)"?\s*;\s*$')
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", re.M)


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def scan_ports(netlist):
    """Bits of scan_in and scan_out as {name: chain}."""
    bits = {}
    for direction, msb, lsb, name in PORT.findall(open(netlist).read()):
        if name not in ("scan_in", "scan_out"):
            continue
        if not msb:
            raise ValueError(f"{netlist}: {name} is no bus")
        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
            bits[f"{name}[{bit}]"] = bit
    if not any(name.startswith("scan_in") for name in bits) or not any(name.startswith("scan_out") for name in bits):
        raise ValueError(f"{netlist} declares no scan_in or no scan_out")
    return bits


def read_arcs(path):
    """{pin: [(related pin, timing type)]} of the model's one cell."""
    arcs, pin, arc, depth, cells = {}, None, None, 0, 0
    for number, line in enumerate(open(path), 1):
        found = PIN.match(line)
        if found:
            pin = found.group(1)
            arcs.setdefault(pin, [])
            pin_depth = depth
        elif TIMING.match(line):
            if pin is None:
                raise ValueError(f"{path}:{number}: timing group outside a pin")
            arc = {"depth": depth}
        elif re.match(r"\s*cell\s*\(", line):
            cells += 1
        found = ATTRIBUTE.match(line)
        if found and arc is not None:
            arc[found.group(1)] = found.group(2)
        depth += line.count("{") - line.count("}")
        if arc is not None and depth == arc["depth"]:
            arcs[pin].append((arc.get("related_pin"), arc.get("timing_type", "combinational")))
            arc = None
        if pin is not None and depth == pin_depth:
            pin = None
    if cells != 1 or depth != 0:
        raise ValueError(f"{path}: {cells} cells, braces {'balanced' if depth == 0 else 'unbalanced'}")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="the shift-mode timing model")
    parser.add_argument("--netlist", required=True, help="the logic netlist, for the scan ports")
    parser.add_argument("--settings", default="flow/config.tcl", help="the flow settings with reg_chain")
    args = parser.parse_args()

    reg_chain = int(read_settings(args.settings)["reg_chain"])
    ports = scan_ports(args.netlist)
    arcs = read_arcs(args.lib)
    misses = []

    # Every chain is captured and launched on its own clock's rising edge.
    for name, chain in sorted(ports.items(), key=lambda item: (item[0].split("[")[0], item[1])):
        clock = "reg_clk" if chain == reg_chain else "core_clk"
        found = {kind for related, kind in arcs.get(name, []) if related == clock}
        if name not in arcs:
            misses.append(f"{name} is not in the model")
        elif name.startswith("scan_in") and not {"setup_rising", "hold_rising"} <= found:
            misses.append(f"{name} has no setup and hold check on {clock} ({', '.join(sorted(found)) or 'none'})")
        elif name.startswith("scan_out") and "rising_edge" not in found:
            misses.append(f"{name} has no clock-to-output arc from {clock} ({', '.join(sorted(found)) or 'none'})")

    for miss in misses:
        print(f"MISS {miss}")
    checks = sum(any(kind == "setup_rising" for _, kind in pin_arcs) for pin_arcs in arcs.values())
    launches = sum(any(kind == "rising_edge" for _, kind in pin_arcs) for pin_arcs in arcs.values())
    if misses:
        print(f"SHIFT MODEL FAIL {args.lib}: {len(misses)} scan ports without their arcs")
        return 1
    print(f"shift model {args.lib}: {len(ports)} scan ports with their arcs, {checks} inputs with a setup check, "
          f"{launches} outputs with a clock-to-output arc")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"SHIFT MODEL FAIL: {error!r}")
        sys.exit(1)

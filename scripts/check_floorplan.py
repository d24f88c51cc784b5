#!/usr/bin/env python3

import argparse
import os
import re
import sys

ASPECT = (1.45, 1.55)
MAX_PLACED_UTILIZATION = 0.70
MIN_CHANNEL = 10.0
CLOCK_CORNER = 10.0
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYER = "M9"
CORE_CHAINS = 15
EDGES = [
    (r"^(s_axis_|core_rst_n$)", "west"),
    (r"^m_(rec|val)_", "east"),
    (r"^(reg_|scan_)", "south"),
]
BANK = re.compile(r"gen_bank\\?\[(\d+)\\?\]")
STORE = re.compile(r"gen_macro\\?\[(\d+)\\?\]")


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_sizes(folder):
    sizes = {}
    for name in os.listdir(folder):
        if not name.endswith(".lef"):
            continue
        macro = None
        for line in open(os.path.join(folder, name)):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text):
    section, statement = None, []
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS") and not statement:
            section = words[0]
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield section, " ".join(statement)
            statement = []


def read_def(path):
    design = {"components": {}, "pins": {}, "soft": [], "nets": {}, "wire_layers": set()}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die
    for section, statement in def_statements(text):
        words = statement.split()
        if words[0] != "-":
            continue
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            if place:
                design["components"][words[1]] = {
                    "master": words[2], "x": float(place.group(2)) / units, "y": float(place.group(3)) / units,
                    "orient": place.group(4)}
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (\S+) (\S+) \)", statement)
            design["pins"][words[1]] = {
                "special": "+ SPECIAL" in statement, "layer": layer.group(1) if layer else None,
                "x": float(place.group(1)) / units if place else None,
                "y": float(place.group(2)) / units if place else None}
        elif section == "BLOCKAGES" and "SOFT" in statement:
            box = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            design["soft"].append([float(v) / units for v in box.groups()])
        elif section == "NETS":
            design["nets"][words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split(" + ")[0])
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
    return design


class Check:
    def __init__(self):
        self.misses = []
        self.passes = 0

    def expect(self, condition, text):
        if condition:
            self.passes += 1
        else:
            self.misses.append(text)


def check_outline(check, design, settings):
    die = [float(value) for value in settings["die_area"].split()]
    core = [float(value) for value in settings["core_area"].split()]
    check.expect(all(abs(a - b) < 1e-6 for a, b in zip(design["die"], die)),
                 f"die {design['die']} is not the fixed outline {die}")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    check.expect(ASPECT[0] <= aspect <= ASPECT[1], f"core aspect {aspect:.3f} is outside {ASPECT}")
    return core


def check_utilization(check, design, sizes, core, report, limit, spares_report=None):
    area = 0.0
    for name, component in design["components"].items():
        if component["master"] not in sizes:
            check.expect(False, f"no LEF size for {component['master']}")
            continue
        width, height = sizes[component["master"]]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    placed = area / core_area
    check.expect(placed <= MAX_PLACED_UTILIZATION, f"placed utilization {placed:.3f} is over {MAX_PLACED_UTILIZATION}")
    if report:
        figures = dict(line.split() for line in open(report) if len(line.split()) == 2)
        start = float(figures["utilization"])
        check.expect(start <= limit, f"starting utilization {start:.3f} is over {limit}")
    if spares_report:
        figures = dict(line.split() for line in open(spares_report) if len(line.split()) == 2)
        start = float(figures["utilization"])
        check.expect(start <= limit, f"starting utilization with the spare cells {start:.3f} is over {limit}")
    print(f"placed utilization {placed:.3f}")


def box_of(component, sizes):
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_macros(check, design, sizes, core, settings):
    halo = float(settings["macro_halo"])
    macros = {n: c for n, c in design["components"].items() if c["master"].startswith(("fakeram", "fakeregfile"))}
    check.expect(len(macros) == 13, f"{len(macros)} macros, 13 expected")
    banks, stores, flow = {}, {}, []
    for name, component in macros.items():
        check.expect(component["orient"] in ("N", "FN"), f"macro {name} has orientation {component['orient']}")
        box = box_of(component, sizes)
        check.expect(core[0] - 1e-6 <= box[0] and box[2] <= core[2] + 1e-6 and core[1] - 1e-6 <= box[1]
                     and box[3] <= core[3] + 1e-6, f"macro {name} lies outside the core")
        if component["master"] == "fakeram_256x64" and BANK.search(name):
            banks[int(BANK.search(name).group(1))] = (component, box)
        elif component["master"] == "fakeram_256x128" and STORE.search(name):
            stores[int(STORE.search(name).group(1))] = (component, box)
        elif component["master"] == "fakeregfile_128x64":
            flow.append((name, component, box))

    # Pairs: the left macro is mirrored (pins east), the right one is not (pins west).
    def check_pair(kind, group, left, right):
        if left not in group or right not in group:
            check.expect(False, f"{kind} {left} or {right} is missing")
            return None
        (a, box_a), (b, box_b) = group[left], group[right]
        check.expect(a["orient"] == "FN" and b["orient"] == "N",
                     f"{kind} pair {left},{right} does not face its channel ({a['orient']}, {b['orient']})")
        channel = box_b[0] - box_a[2]
        check.expect(channel >= MIN_CHANNEL, f"{kind} channel {left},{right} is {channel:.2f} um")
        check.expect(abs(box_a[1] - box_b[1]) < 1e-6, f"{kind} pair {left},{right} is not in one row")
        return (box_a[2], box_a[1], box_b[0], box_a[3])

    channels = []
    for pair in (0, 2, 4, 6):
        channels.append((check_pair("bank", banks, pair, pair + 1), pair < 4))
    for pair in (0, 2):
        channels.append((check_pair("name store", stores, pair, pair + 1), False))
    for index, (component, box) in banks.items():
        if index < 4:
            check.expect(abs(box[1] - core[1]) < 1e-6, f"bank {index} is not flush with the south edge")
        else:
            check.expect(abs(box[3] - core[3]) < 1e-6, f"bank {index} is not flush with the north edge")
    bank_east = max((box[2] for _, box in banks.values()), default=0)
    for index, (component, box) in stores.items():
        check.expect(abs(box[3] - core[3]) < 1e-6, f"name store {index} is not flush with the north edge")
        check.expect(box[0] >= bank_east - 1e-6, f"name store {index} is not east of the banks")
    check.expect(len(flow) == 1, f"{len(flow)} flow-state macros")
    for name, component, box in flow:
        check.expect(abs(box[0] - core[0]) < 1e-6 and abs(box[3] - core[3]) < 1e-6,
                     f"flow-state macro {name} is not at the north-west corner")
        check.expect(component["orient"] == "FN", f"flow-state macro {name} does not face east")

    # Soft blockages at the channel mouths.
    for channel, south in channels:
        if channel is None:
            continue
        mouth_y = channel[3] if south else channel[1]
        covered = any(b[0] <= channel[0] + 1e-6 and b[2] >= channel[2] - 1e-6 and b[1] <= mouth_y <= b[3]
                      and (b[3] > channel[3] if south else b[1] < channel[1]) for b in design["soft"])
        check.expect(covered, f"channel at x {channel[0]:.2f} to {channel[2]:.2f} has no soft blockage at its mouth")

    # Halos: no cell within the halo of a macro.
    zones = [(n, (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)) for n, b in
             ((n, box_of(c, sizes)) for n, c in macros.items())]
    intruders = 0
    for name, component in design["components"].items():
        if name in macros:
            continue
        box = box_of(component, sizes)
        for macro, zone in zones:
            if overlaps(box, zone):
                intruders += 1
                if intruders <= 10:
                    print(f"cell {name} lies in the halo of {macro}")
    check.expect(intruders == 0, f"{intruders} cells lie within {halo} um of a macro")


def check_pins(check, design):
    x0, y0, x1, y1 = design["die"]
    for name, pin in design["pins"].items():
        if pin["special"]:
            check.expect(pin["layer"] == SUPPLY_LAYER, f"supply pin {name} is on {pin['layer']}")
            continue
        layer = int(pin["layer"][1:]) if pin["layer"] and pin["layer"][1:].isdigit() else 99
        check.expect(layer <= TOP_SIGNAL_LAYER, f"pin {name} is on {pin['layer']}")
        if pin["x"] is None:
            check.expect(False, f"pin {name} is not placed")
            continue
        side = ("west" if abs(pin["x"] - x0) < 0.5 else "east" if abs(pin["x"] - x1) < 0.5
                else "south" if abs(pin["y"] - y0) < 0.5 else "north" if abs(pin["y"] - y1) < 0.5 else "inside")
        if name == "core_clk":
            near = pin["x"] - x0 <= CLOCK_CORNER and pin["y"] - y0 <= CLOCK_CORNER
            check.expect(near, f"core_clk at ({pin['x']:.2f}, {pin['y']:.2f}) is not at the south-west corner")
            continue
        wanted = next((edge for pattern, edge in EDGES if re.search(pattern, name)), None)
        check.expect(wanted is None or side == wanted, f"pin {name} is on the {side} edge, not the {wanted}")


def check_chains(check, design, chains_path):
    rows = [line.split() for line in open(chains_path)][1:]
    domains = {int(row[0]): row[1] for row in rows}
    lengths = {int(row[0]): int(row[2]) for row in rows}
    check.expect(sorted(domains) == list(range(CORE_CHAINS + 1)), f"chains {sorted(domains)}, 16 expected")
    for chain, domain in domains.items():
        wanted = "reg_clk" if chain == CORE_CHAINS else "core_clk"
        check.expect(domain == wanted, f"chain {chain} is on {domain}, not {wanted}")

    # Follow each chain through the nets, from its scan input port to its scan output port.
    pins_on = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pins_on[(instance, pin)] = net
    port_net = {name: net for net, pins in design["nets"].items() for instance, name in pins if instance == "PIN"}
    scan_cells = {n for n, c in design["components"].items() if c["master"].startswith("SDF")}
    seen = set()
    loads_of = {net: pins for net, pins in design["nets"].items()}

    def reach(net):
        """Scan inputs and ports reached from a net through buffers and inverters."""
        found, ports, frontier, visited = [], [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in visited or current not in loads_of:
                continue
            visited.add(current)
            for instance, pin in loads_of[current]:
                if instance == "PIN":
                    ports.append(pin)
                elif pin == "SI" and instance in scan_cells:
                    found.append(instance)
                elif pin == "A" and design["components"].get(instance, {}).get("master", "").startswith(("BUF", "INV", "HB")):
                    if (instance, "Y") in pins_on:
                        frontier.append(pins_on[(instance, "Y")])
        return found, ports

    for chain in sorted(domains):
        net = port_net.get(f"scan_in[{chain}]")
        count = 0
        ends = False
        while net is not None:
            inputs, ports = reach(net)
            if not inputs:
                ends = f"scan_out[{chain}]" in ports
                break
            check.expect(len(inputs) == 1, f"chain {chain} forks after {count} flip-flops")
            cell = inputs[0]
            if cell in seen:
                check.expect(False, f"chain {chain} meets flip-flop {cell} a second time")
                break
            seen.add(cell)
            count += 1
            net = pins_on.get((cell, "QN"))
        check.expect(ends, f"chain {chain} does not reach scan_out[{chain}]")
        check.expect(count == lengths.get(chain), f"chain {chain} holds {count} flip-flops, the list says {lengths.get(chain)}")
    check.expect(seen == scan_cells, f"{len(scan_cells - seen)} scan flip-flops are in no chain")


TIE_APART = 5.0
SPARE = re.compile(r"^spare_c(\d+)_r(\d+)_([a-z0-9]+?)(?:_(\d+))?$")


def check_spares(check, design, settings, sizes, core):
    pitch = float(settings["spare_pitch"])
    shift = float(settings["spare_shift"])
    reach = float(settings["spare_reach"])
    flavour = settings["spare_flavour"]
    mix = {}
    for cell in settings["spare_cells"].split() + ["TIELOx1"]:
        master = f"{cell}_{flavour}"
        mix[master] = mix.get(master, 0) + 1

    clusters = {}
    for name, component in design["components"].items():
        found = SPARE.match(name)
        if found:
            key = (int(found.group(1)), int(found.group(2)))
            clusters.setdefault(key, []).append(component)
    check.expect(clusters, "no spare clusters")
    for (column, row), cells in sorted(clusters.items()):
        label = f"spare cluster c{column:02d}_r{row:02d}"
        held = {}
        for component in cells:
            held[component["master"]] = held.get(component["master"], 0) + 1
        for master in sorted(set(mix) | set(held)):
            check.expect(held.get(master, 0) == mix.get(master, 0),
                         f"{label} holds {held.get(master, 0)} {master}, the mix has {mix.get(master, 0)}")
        boxes = [box_of(component, sizes) for component in cells]
        centre_x = (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2
        centre_y = (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2
        grid_x = core[0] + (column + 0.5) * pitch
        grid_y = core[1] + (row + 0.5) * pitch
        distance = ((centre_x - grid_x) ** 2 + (centre_y - grid_y) ** 2) ** 0.5
        check.expect(distance <= shift + 1e-6,
                     f"{label} stands {distance:.2f} um from its grid point, over {shift} um")
        check.expect(max(b[3] for b in boxes) - min(b[1] for b in boxes) < 0.28,
                     f"{label} is spread over more than one row")

    # Reach: the distance from each placed cell to the nearest spare gate
    spares = [box_of(c, sizes) for name, c in design["components"].items() if SPARE.match(name)]
    spare_points = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in spares]
    bucket = {}
    for x, y in spare_points:
        bucket.setdefault((int(x // pitch), int(y // pitch)), []).append((x, y))
    worst, beyond = 0.0, 0
    for name, component in design["components"].items():
        if SPARE.match(name) or component["master"].startswith(("fakeram", "fakeregfile", "TAPCELL", "FILLER", "DECAP")):
            continue
        box = box_of(component, sizes)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        near = float("inf")
        column, row = int(x // pitch), int(y // pitch)
        for dx in (-2, -1, 0, 1, 2):
            for dy in (-2, -1, 0, 1, 2):
                for sx, sy in bucket.get((column + dx, row + dy), ()):
                    near = min(near, ((sx - x) ** 2 + (sy - y) ** 2) ** 0.5)
        if near == float("inf"):
            near = min(((sx - x) ** 2 + (sy - y) ** 2) ** 0.5 for sx, sy in spare_points) if spare_points else near
        worst = max(worst, near)
        if near > reach:
            beyond += 1
    check.expect(beyond == 0, f"{beyond} placed cells lie over {reach} um from a spare gate (worst {worst:.1f} um)")
    # Each revision bit's idle tie cell beside the one in use
    ties = {}
    for name, component in design["components"].items():
        found = re.match(r"^(.*u_revision\.g_bit\\?\[\d+\\?\])\.u_(high|low)$", name)
        if found:
            ties.setdefault(found.group(1), []).append(box_of(component, sizes))
    check.expect(len(ties) == 4 and all(len(pair) == 2 for pair in ties.values()),
                 f"{len(ties)} revision bits with {sum(len(pair) for pair in ties.values())} tie cells, 4 and 8 expected")
    for bit, pair in sorted(ties.items()):
        if len(pair) != 2:
            continue
        (a, b) = pair
        apart = (((a[0] + a[2]) - (b[0] + b[2])) ** 2 + ((a[1] + a[3]) - (b[1] + b[3])) ** 2) ** 0.5 / 2
        check.expect(apart <= TIE_APART, f"the tie cells of {bit} stand {apart:.2f} um apart, over {TIE_APART} um")
    spare_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in spares)
    print(f"spare cells: {len(clusters)} clusters, {len(spares)} cells, {spare_area:.1f} um2, "
          f"farthest placed cell {worst:.1f} um from a spare gate")


def check_layers(check, design, settings):
    for key in ("signal_layers", "clock_layers"):
        top = settings.get(key, "").split("-")[-1]
        check.expect(top.startswith("M") and int(top[1:]) <= TOP_SIGNAL_LAYER, f"{key} reaches {top}")
    high = sorted(layer for layer in design["wire_layers"] if int(layer[1:]) > TOP_SIGNAL_LAYER)
    check.expect(not high, f"signal wires on {high}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--floorplan-report")
    parser.add_argument("--spares-report")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_sizes(args.lef_dir)
    design = read_def(args.def_file)
    check = Check()
    core = check_outline(check, design, settings)
    check_utilization(check, design, sizes, core, args.floorplan_report, float(settings["start_utilization_limit"]),
                      args.spares_report)
    check_macros(check, design, sizes, core, settings)
    check_pins(check, design)
    check_chains(check, design, args.chains)
    check_spares(check, design, settings, sizes, core)
    check_layers(check, design, settings)

    for miss in check.misses:
        print(f"MISS {miss}")
    print(f"floorplan check: {check.passes} passed, {len(check.misses)} missed")
    return 1 if check.misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"floorplan check could not run: {error!r}")
        sys.exit(2)

#!/usr/bin/env python3

import argparse
import re
import sys

TOLERANCE = 0.0005
PLACE = re.compile(r"place_pin -pin_name \{(\S+)\} -layer (\w+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}")


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def read_places(path):
    """Committed pins as {name: (layer, (x0, y0, x1, y1))}."""
    pins = {}
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        found = PLACE.fullmatch(text)
        if not found:
            raise ValueError(f"{path}:{number}: unparsed line")
        name, layer = found.group(1), found.group(2)
        x, y, width, height = (float(value) for value in found.groups()[2:])
        if name in pins:
            raise ValueError(f"{path}:{number}: {name} is placed twice")
        pins[name] = (layer, (x - width / 2, y - height / 2, x + width / 2, y + height / 2))
    return pins


def read_site(path, name):
    """Width and height of a site in a cell LEF."""
    inside = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:2] == ["SITE", name]:
            inside = True
        elif inside and words[:1] == ["SIZE"] and len(words) == 4 and words[2] == "BY":
            return float(words[1]), float(words[3])
        elif inside and words[:1] == ["END"]:
            break
    raise ValueError(f"{path} gives site {name} no size")


def find(pattern, text, path, what):
    found = re.search(pattern, text, re.M)
    if not found:
        raise ValueError(f"{path}: no {what}")
    return found


def supply_straps(power_path, row_height, core):
    """The pin straps that the grid settings give, as {use: [(layer, rect)]}, from the core grid's pin layer, its
    strap pitch in rows, the pair's width and offset and the rails' width."""
    text = open(power_path).read()
    grid = find(r"^define_pdn_grid -name core .*-pins (\w+) -starts_with (POWER|GROUND)\s*$", text, power_path,
                "core grid with its pin layer and first net")
    layer, first = grid.groups()
    rows = int(find(r"^set strap_pitch \[microns \[expr \{(\d+) \* \$row_height\}\]\]\s*$", text, power_path,
                    "strap pitch in rows").group(1))
    pair = find(rf"^add_pairs core {layer} (\S+) \$strap_pitch (\S+)\s*$", text, power_path, f"{layer} pair")
    width, offset = (float(value) for value in pair.groups())
    rail = float(find(r"^add_pdn_stripe -grid core -layer M1 -width (\S+) -followpins\s*$", text, power_path,
                      "M1 rails").group(1))

    # Each pair splits its pitch evenly, the offset counts from the core's west edge to the first strap's centre,
    # and the straps run over the rails at the core's south and north edges.
    pitch = rows * row_height
    second = "GROUND" if first == "POWER" else "POWER"
    straps = {first: [], second: []}
    for use, start in ((first, core[0] + offset), (second, core[0] + offset + pitch / 2)):
        centre = start
        while centre < core[2] - TOLERANCE:
            straps[use].append((layer, (centre - width / 2, core[1] - rail / 2, centre + width / 2, core[3] + rail / 2)))
            centre += pitch
    if not straps[first] or not straps[second]:
        raise ValueError(f"{power_path}: the settings give no {layer} strap inside the core")
    return straps


def read_lef(path, macro):
    """Size, origin and {pin: (use, [(layer, rect)])} of one macro."""
    size, origin, pins = None, (0.0, 0.0), {}
    inside = pin = layer = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == macro:
            break
        if pin is None:
            if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN" and len(words) == 3:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["SIGNAL", []]
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == pin:
            pin = layer = None
        elif words[0] == "USE":
            pins[pin][0] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                raise ValueError(f"{path}:{number}: unparsed RECT")
            pins[pin][1].append((layer, tuple(float(value) for value in words[1:])))
    if size is None:
        raise ValueError(f"{path} has no macro {macro} with a size")
    return size, origin, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--places", required=True, help="the committed pin places")
    parser.add_argument("--settings", required=True, help="the flow settings with die_area, core_area and site")
    parser.add_argument("--power", required=True, help="the power grid script")
    parser.add_argument("--site-lef", required=True, help="the cell LEF with the rows' site")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    die = [float(value) for value in settings["die_area"].split()]
    core = [float(value) for value in settings["core_area"].split()]
    row_height = read_site(args.site_lef, settings["site"])[1]
    straps = supply_straps(args.power, row_height, core)
    places = read_places(args.places)
    size, origin, pins = read_lef(args.lef, args.macro)
    misses = []

    # OUTLINE
    width, height = die[2] - die[0], die[3] - die[1]
    if abs(size[0] - width) > TOLERANCE or abs(size[1] - height) > TOLERANCE:
        misses.append(f"size {size[0]} x {size[1]} um, committed {width:.3f} x {height:.3f} um")
    if abs(origin[0] + die[0]) > TOLERANCE or abs(origin[1] + die[1]) > TOLERANCE:
        misses.append(f"origin {origin}, committed die corner ({die[0]}, {die[1]})")

    # SIGNAL PINS
    signal = {name: shapes for name, (use, shapes) in pins.items() if use not in ("POWER", "GROUND")}
    for name in sorted(set(places) - set(signal)):
        misses.append(f"pin {name} is committed but not in the abstract")
    for name in sorted(set(signal) - set(places)):
        misses.append(f"pin {name} is in the abstract but not committed")
    for name in sorted(set(places) & set(signal)):
        layer, rect = places[name]
        shapes = signal[name]
        if len(shapes) != 1:
            misses.append(f"pin {name} has {len(shapes)} shapes")
            continue
        built_layer, built = shapes[0]
        if built_layer != layer or any(abs(a - b) > TOLERANCE for a, b in zip(built, rect)):
            misses.append(f"pin {name} is {built_layer} {' '.join(f'{v:g}' for v in built)}, committed "
                          f"{layer} {' '.join(f'{v:.3f}' for v in rect)}")

    # SUPPLY PINS
    supply = {name: (use, shapes) for name, (use, shapes) in pins.items() if use in ("POWER", "GROUND")}
    for use in ("POWER", "GROUND"):
        names = sorted(name for name, (kind, _) in supply.items() if kind == use)
        if len(names) != 1:
            misses.append(f"{len(names)} {use.lower()} pins in the abstract ({', '.join(names) or 'none'})")
            continue
        name = names[0]
        built = list(supply[name][1])
        for layer, rect in straps[use]:
            match = next((shape for shape in built if shape[0] == layer
                          and all(abs(a - b) <= TOLERANCE for a, b in zip(shape[1], rect))), None)
            if match:
                built.remove(match)
            else:
                misses.append(f"supply pin {name} has no {layer} strap at x = {(rect[0] + rect[2]) / 2:.3f} um "
                              f"({' '.join(f'{v:.3f}' for v in rect)})")
        for layer, rect in built:
            misses.append(f"supply pin {name} has {layer} {' '.join(f'{v:g}' for v in rect)}, which the grid "
                          f"settings do not give")

    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"ABSTRACT FAIL {args.lef}: {len(misses)} differences from the committed outline and pins")
        return 1
    counts = ", ".join(f"{name} {len(shapes)}" for name, (_, shapes) in sorted(supply.items()))
    print(f"abstract {args.lef}: {size[0]} x {size[1]} um, {len(signal)} signal pins and the supply straps "
          f"({counts}) as committed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"ABSTRACT FAIL: {error!r}")
        sys.exit(1)

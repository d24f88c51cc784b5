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
    parser.add_argument("--settings", required=True, help="the flow settings with die_area")
    args = parser.parse_args()

    die = [float(value) for value in read_settings(args.settings)["die_area"].split()]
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

    for miss in misses:
        print(f"MISS {miss}")
    supply = len(pins) - len(signal)
    if misses:
        print(f"ABSTRACT FAIL {args.lef}: {len(misses)} differences from the committed outline and pins")
        return 1
    print(f"abstract {args.lef}: {size[0]} x {size[1]} um and {len(signal)} signal pins as committed "
          f"({supply} supply pins not compared)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"ABSTRACT FAIL: {error!r}")
        sys.exit(1)

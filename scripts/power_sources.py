#!/usr/bin/env python3
import argparse
import re
import sys


def straps(def_path, layer):
    found = {}
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("SPECIALNETS"):
                in_special = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"^\s*-\s+(\S+)", line)
            if start:
                net = start.group(1)
            shape = re.search(r"(?:ROUTED|NEW)\s+" + layer + r"\s+(\d+).*STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if shape and net:
                width, x0, y0, x1, y1 = (int(value) for value in shape.groups())
                if x0 != x1:
                    sys.exit(f"{layer} strap of {net} at y {y0} is not vertical")
                found.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--every", type=int, default=2, help="feed every Nth strap of a net")
    parser.add_argument("--pitch", type=float, default=43.2, help="feed pitch along a strap, um")
    parser.add_argument("--units", type=int, default=1000)
    args = parser.parse_args()

    found = straps(args.def_path, args.layer)
    print(f"# Written by scripts/power_sources.py from the {args.layer} straps of the routed DEF: every "
          f"{args.every}nd strap of a rail, every {args.pitch} um along it.")
    for index, net in enumerate(args.nets):
        lines = sorted(found.get(net, []))
        if not lines:
            sys.exit(f"no {args.layer} straps of {net}")
        points = []
        for number, (x, y0, y1) in enumerate(lines):
            if number % args.every != index % args.every:
                continue
            # Rails take alternate rows of points, as the bumps of a checkerboard do.
            y = y0 / args.units + args.pitch / 2 + index * args.pitch / 2
            while y <= y1 / args.units:
                points.append(f'["{args.layer}", {x / args.units:.3f}, {y:.3f}]')
                y += args.pitch
        if not points:
            sys.exit(f"no feed points on {net}")
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()

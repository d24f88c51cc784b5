#!/usr/bin/env python3

import argparse
import sys

# Both figures are rounded to 1 fs.
ROUNDING = 0.002


def read_figures(path):
    figures = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 4:
            raise ValueError(f"{path}:{number}: unparsed line")
        figures[tuple(words[:3])] = None if words[3] == "none" else float(words[3])
    if not figures:
        raise ValueError(f"{path} holds no figure")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="slack under the source constraints, one session a corner")
    parser.add_argument("--plain", required=True, help="slack under the hand-off constraints")
    parser.add_argument("--label", required=True)
    args = parser.parse_args()

    source = read_figures(args.source)
    plain = read_figures(args.plain)

    # At each corner the source constraints took the register nearest the mean there, the hand-off ones a register
    # for all corners: port slack may move by as much as their early or late arrivals differ, no other slack.
    apart = {key[0]: value for key, value in source.items() if key[1:] == ("apart", "ports")}
    source = {key: value for key, value in source.items() if key[1] != "apart"}
    misses = [f"{' '.join(key)} is missing from {args.plain}" for key in sorted(set(source) - set(plain))]
    misses += [f"{' '.join(key)} is missing from {args.source}" for key in sorted(set(plain) - set(source))]
    misses += [f"{corner} has no register distance" for corner in sorted({key[0] for key in source} - set(apart))]
    print(f"{args.label}: worst slack (ps) under the source and the hand-off constraints")
    for key in sorted(set(source) & set(plain)):
        before, after = source[key], plain[key]
        side = {"max": "setup", "min": "hold"}.get(key[1], key[1])
        if before is None or after is None:
            print(f"  {key[0]} {side:5} {key[2]:7} {before} {after}")
            if before is not after:
                misses.append(f"{' '.join(key)}: one of the two times no path")
            continue
        allowed = ROUNDING + apart.get(key[0], 0.0)
        print(f"  {key[0]} {side:5} {key[2]:7} {before:10.3f} {after:10.3f} {after - before:+8.3f}  "
              f"(at most {allowed:.3f})")
        if abs(after - before) > allowed:
            misses.append(f"{' '.join(key)} moves by {after - before:+.3f} ps, more than {allowed:.3f}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"SLACK FAIL {args.label}: {len(misses)} differences")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"SLACK FAIL: {error}")
        sys.exit(1)

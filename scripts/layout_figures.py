#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

LEFT_OUT_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
LEFT_OUT_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CELL_CLASSES = ("CORE", "CORE TIEHIGH", "CORE TIELOW", "CORE ANTENNACELL")
HOLD_NAME = re.compile(r"^hold")
HOLD_MASTER = re.compile(r"^HB\d+xp67_")


class Failure(Exception):
    pass


def read_lef(path, masters, sites):
    kind, name, body = None, None, False
    for line in open(path):
        words = line.replace(";", " ;").split()
        if not words:
            continue
        if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
            kind, name, body = words[0], words[1], False
            entry = {"class": None, "size": None, "file": path.name}
            continue
        if name is None:
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == name:
            if entry["size"] is None:
                raise Failure(f"{path}: {kind} {name} has no SIZE")
            table = masters if kind == "MACRO" else sites
            known = table.get(name)
            if known and (known["size"], known["class"]) != (entry["size"], entry["class"]):
                raise Failure(f"{name} differs between {known['file']} and {path.name}")
            table.setdefault(name, entry)
            name = None
            continue
        if words[0] in ("PIN", "OBS"):
            body = True
        if body:
            continue
        if words[0] == "CLASS" and entry["class"] is None:
            entry["class"] = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE" and len(words) >= 5 and words[2] == "BY":
            entry["size"] = (float(words[1]), float(words[3]))


def def_statements(text, section):
    found = re.search(rf"^{section} (\d+) ;$(.*?)^END {section}$", text, re.M | re.S)
    if not found:
        raise Failure(f"no {section} section")
    statements = [" ".join(part.split()) for part in found.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(found.group(1)):
        raise Failure(f"{section} announces {found.group(1)} entries, {len(statements)} were read")
    return statements


def read_def(path, sites):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"{path} gives no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    rows = re.findall(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M)
    if not rows or len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise Failure(f"{path}: the ROW lines could not all be read")
    boxes = []
    for name, site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise Failure(f"row {name} uses site {site}, which no LEF defines")
        width, height = sites[site]["size"]
        x, y = int(x) / scale, int(y) / scale
        boxes.append((x, y, x + (int(across) - 1) * int(step_x) / scale + width,
                      y + (int(up) - 1) * int(step_y) / scale + height))
    core = (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))

    components = []
    for statement in def_statements(text, "COMPONENTS"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            raise Failure(f"{path}: unparsed component: {statement}")
        components.append((words[1], words[2]))
    return core, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--slvt-limit", type=float, default=32)
    parser.add_argument("--hold-limit", type=float, default=10)
    args = parser.parse_args()

    args.report.unlink(missing_ok=True)
    try:
        if not args.def_file.is_file():
            raise Failure(f"{args.def_file} is missing")
        masters, sites = {}, {}
        for lef in args.lef:
            read_lef(lef, masters, sites)
        core, components = read_def(args.def_file, sites)

        cells = cell_area = macro_area = slvt = 0
        left_out = {}
        hold = {}
        other_hold_buffers = [0, 0.0]
        for name, master in components:
            if master not in masters:
                raise Failure(f"component {name} has master {master}, which no LEF defines")
            lef_class = masters[master]["class"] or ""
            width, height = masters[master]["size"]
            area = width * height
            if lef_class.startswith("BLOCK"):
                macro_area += area
                continue
            if lef_class.startswith(LEFT_OUT_CLASSES) or LEFT_OUT_MASTERS.match(master):
                left_out[lef_class] = left_out.get(lef_class, 0) + 1
                continue
            if lef_class not in CELL_CLASSES:
                raise Failure(f"component {name} has master {master} of class '{lef_class}'")
            cells += 1
            cell_area += area
            if master.endswith("_SL"):
                slvt += 1
            if HOLD_NAME.match(name):
                count, total = hold.get(master, (0, 0.0))
                hold[master] = (count + 1, total + area)
            elif HOLD_MASTER.match(master):
                other_hold_buffers[0] += 1
                other_hold_buffers[1] += area
        if not cells:
            raise Failure(f"{args.def_file} holds no standard cells")
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 1

    core_width, core_height = core[2] - core[0], core[3] - core[1]
    utilization = 100 * (cell_area + macro_area) / (core_width * core_height)
    slvt_share = 100 * slvt / cells
    hold_count = sum(count for count, _ in hold.values())
    hold_area = sum(area for _, area in hold.values())
    hold_share = 100 * hold_area / cell_area
    left_out_text = ", ".join(f"{count} {lef_class}" for lef_class, count in sorted(left_out.items())) or "none"

    lines = [
        f"layout figures of {args.def_file}",
        f"standard cells leave out macros, fillers, decaps and taps ({left_out_text})",
        f"utilization {utilization:.1f}% of the core ({core_width:.3f} x {core_height:.3f} um): {cell_area:.1f} um2 "
        f"of standard cells and {macro_area:.1f} um2 of macros",
        f"SLVT share {slvt_share:.1f}% (limit {args.slvt_limit:g}%): {slvt} of {cells} standard cells have a master "
        f"ending in _SL",
        f"hold-buffer area {hold_share:.2f}% (limit under {args.hold_limit:g}%): {hold_area:.1f} um2 in {hold_count} "
        f"instances named hold*, over {cell_area:.1f} um2 of standard cells",
        "hold instances by master: " + (", ".join(f"{master} {count}" for master, (count, _) in sorted(hold.items()))
                                        or "none"),
        f"HB*xp67 cells not named hold*, not counted: {other_hold_buffers[0]} ({other_hold_buffers[1]:.1f} um2)",
    ]
    misses = []
    if slvt_share > args.slvt_limit:
        misses.append(f"MISS SLVT share {slvt_share:.1f}% is over {args.slvt_limit:g}%")
    if hold_share >= args.hold_limit:
        misses.append(f"MISS hold-buffer area {hold_share:.2f}% is not under {args.hold_limit:g}%")

    args.report.parent.mkdir(parents=True, exist_ok=True)
    args.report.write_text("\n".join(lines + misses) + "\n")
    print("\n".join(lines + misses))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import re
import sys

# Commands of the SDC standard, and the object queries that may stand in brackets
COMMANDS = {
    "current_design", "set_units", "set_hierarchy_separator",
    "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency", "set_clock_uncertainty",
    "set_clock_transition", "set_clock_sense", "set_propagated_clock", "set_clock_gating_check",
    "set_input_delay", "set_output_delay", "set_driving_cell", "set_drive", "set_input_transition", "set_load",
    "set_fanout_load", "set_port_fanout_number",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_min_capacitance",
    "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc", "set_disable_timing", "set_sense",
    "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_max_time_borrow",
    "set_min_pulse_width", "set_data_check", "group_path",
    "set_timing_derate", "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode",
    "set_ideal_network", "set_ideal_latency", "set_ideal_transition", "set_resistance",
}
QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
           "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design"}


def statements(path):
    """(line number, text) of each command; a line ending in a backslash continues on the next."""
    start, text = None, ""
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not text and (not stripped or stripped.startswith("#")):
            continue
        if start is None:
            start = number
        if stripped.endswith("\\"):
            text += stripped[:-1] + " "
            continue
        yield start, text + stripped
        start, text = None, ""
    if text:
        yield start, text


def problems(text):
    command = text.split()[0]
    if command not in COMMANDS:
        yield f"{command} is no SDC command"

    # Substitutions count only outside braces, which quote.
    depth = braces = 0
    for index, char in enumerate(text):
        if char == "{":
            braces += 1
        elif char == "}":
            braces -= 1
        elif braces:
            continue
        elif char == "$":
            yield "a variable"
        elif char == ";":
            yield "two commands on one line"
        elif char == "[":
            depth += 1
            query = re.match(r"\[\s*(\w+)", text[index:])
            if not query or query.group(1) not in QUERIES:
                yield f"[{query.group(1) if query else ''} is no object query"
        elif char == "]":
            depth -= 1
        if depth < 0 or braces < 0:
            break
    if depth != 0 or braces != 0:
        yield "unbalanced brackets or braces"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc", nargs="+")
    args = parser.parse_args()

    failed = 0
    for path in args.sdc:
        count = 0
        misses = []
        try:
            for number, text in statements(path):
                count += 1
                misses.extend(f"{path}:{number}: {problem}" for problem in problems(text))
        except OSError as error:
            misses.append(f"{path}: {error.strerror}")
        if not count and not misses:
            misses.append(f"{path}: no command")
        for miss in misses:
            print(f"MISS {miss}")
        if misses:
            failed += 1
        else:
            print(f"plain SDC: {path}, {count} commands")
    if failed:
        print(f"PLAIN SDC FAIL {failed} of {len(args.sdc)} files")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

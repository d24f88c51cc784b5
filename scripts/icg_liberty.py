#!/usr/bin/env python3

import argparse
import os
import re
import sys

GATE = re.compile(r"ICG\w*")
HEAD = re.compile(r"(\w+)\s*\(([^()]*)\)\s*$")


def parse(text):
    """Groups as (name, argument, head start, body start, end, children), ends just past the closing brace."""
    root = ("", "", 0, 0, len(text), [])
    stack = [root]
    quoted = False
    line_start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\n":
            line_start = index + 1
        elif char == '"':
            quoted = not quoted
        elif quoted:
            pass
        elif text.startswith("/*", index):
            close = text.find("*/", index + 2)
            if close < 0:
                raise ValueError("unterminated comment")
            line_start = close + 2
            index = close + 2
            continue
        elif char == "{":
            head = text[line_start:index].strip()
            found = HEAD.fullmatch(head)
            if not found:
                raise ValueError(f"line {text.count(chr(10), 0, index) + 1}: unparsed group head '{head}'")
            stack.append([found.group(1), found.group(2).strip().strip('"'), line_start, index + 1, None, []])
        elif char == "}":
            if len(stack) == 1:
                raise ValueError(f"line {text.count(chr(10), 0, index) + 1}: unbalanced brace")
            group = stack.pop()
            group[4] = index + 1
            stack[-1][5].append(tuple(group))
        index += 1
    if quoted or len(stack) != 1:
        raise ValueError("unterminated group or string")
    return root


def own_text(text, group):
    """The group's body without its child groups."""
    name, argument, head, body, end, children = group
    parts, at = [], body
    for child in children:
        parts.append(text[at:child[2]])
        at = child[4]
    parts.append(text[at:end - 1])
    return "".join(parts)


def attribute(text, group, key):
    found = re.search(rf"(?m)^\s*{key}\s*:\s*\"?([^\";]*)\"?\s*;", own_text(text, group))
    return found.group(1).strip() if found else None


def table(text, group, kind):
    for child in group[5]:
        if child[0] == kind:
            return re.sub(r"\s+", "", own_text(text, child))
    return None


def cuts(text, root):
    """Spans to drop: the conditional CLK to GCLK arcs of every clock gate, after checking that the unconditional
    arc carries both edges and the open gate's fall arc equals its fall."""
    spans, gates = [], []
    libraries = [group for group in root[5] if group[0] == "library"]
    if len(libraries) != 1:
        raise ValueError(f"{len(libraries)} library groups")
    for cell in libraries[0][5]:
        if cell[0] != "cell" or not GATE.fullmatch(cell[1]):
            continue
        outputs = [pin for pin in cell[5] if pin[0] == "pin" and pin[1] == "GCLK"]
        if len(outputs) != 1:
            raise ValueError(f"{cell[1]} has {len(outputs)} GCLK pins")
        arcs = [arc for arc in outputs[0][5] if arc[0] == "timing" and attribute(text, arc, "related_pin") == "CLK"]
        plain = [arc for arc in arcs if attribute(text, arc, "when") is None]
        conditional = [arc for arc in arcs if attribute(text, arc, "when") is not None]
        if len(plain) != 1 or not conditional:
            raise ValueError(f"{cell[1]}: {len(plain)} unconditional and {len(conditional)} conditional clock arcs")
        for kind in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
            if table(text, plain[0], kind) is None:
                raise ValueError(f"{cell[1]}: the unconditional clock arc has no {kind}")
        for arc in conditional:
            if table(text, arc, "cell_rise") is not None:
                raise ValueError(f"{cell[1]}: a conditional clock arc has a rising edge")
        opens = [arc for arc in conditional if attribute(text, arc, "when") == "(ENA) + (!ENA * SE)"]
        if len(opens) != 1:
            raise ValueError(f"{cell[1]}: no single clock arc for the open gate")
        for kind in ("cell_fall", "fall_transition"):
            if table(text, opens[0], kind) != table(text, plain[0], kind):
                raise ValueError(f"{cell[1]}: the open gate's {kind} differs from the unconditional arc's")
        spans.extend((arc[2], arc[4]) for arc in conditional)
        gates.append((cell[1], len(conditional)))
    if not gates:
        raise ValueError("no clock gate cell")
    return spans, gates


def cuts_left(text):
    root = parse(text)
    left = kept = 0
    for cell in [group for group in root[5] if group[0] == "library"][0][5]:
        if cell[0] != "cell" or not GATE.fullmatch(cell[1]):
            continue
        for pin in cell[5]:
            if pin[0] == "pin" and pin[1] == "GCLK":
                arcs = [arc for arc in pin[5] if arc[0] == "timing"]
                left += sum(attribute(text, arc, "when") is not None for arc in arcs)
                kept += len(arcs) == 1
    return left, kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True, help="the kit's sequential Liberty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lib).read()
    spans, gates = cuts(text, parse(text))
    parts, at = [], 0
    for start, end in sorted(spans):
        parts.append(text[at:start])
        at = end + 1 if text[end:end + 1] == "\n" else end
    parts.append(text[at:])
    copy = f"/* Generated by scripts/icg_liberty.py from {args.lib}; do not edit. */\n" + "".join(parts)

    # The copy must parse and keep every gate with its unconditional clock arc alone.
    left, kept = cuts_left(copy)
    if left or kept != len(gates):
        raise ValueError(f"{args.out}: {left} conditional clock arcs left, {kept} gates of {len(gates)}")
    with open(args.out + ".new", "w") as out:
        out.write(copy)
    os.replace(args.out + ".new", args.out)
    print(f"{args.out}: {len(gates)} clock gates, {sum(count for _, count in gates)} conditional clock arcs dropped")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, IndexError) as error:
        print(f"clock gate Liberty: {error}")
        sys.exit(1)

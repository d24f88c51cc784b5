#!/usr/bin/env python3

import argparse
import os
import re

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.S)
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL|R)$")
INSTANCE_TYPE = re.compile(r"^( +\w+_ASAP7_75t_)(L|SL)(?= )", re.M)
# Fill, decap and tap cells are written without connections.
PHYSICAL = re.compile(r"^ +\w+ +\S+ *\( *\) *;[ \t]*\n", re.M)
MODEL = re.compile(r"\bmodule\s+(\w+)\s*(.*?)\bendmodule", re.S)
OUTPUT = re.compile(r"\boutput\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)")
KEYWORDS = {"input", "output", "inout", "reg", "wire", "logic"}
GATE = re.compile(r"^\s*(\w+)\s*\(([^;]*)\)\s*;", re.M)
CHAINS = 16


class Netlist:
    def __init__(self, text):
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.aliases = {}
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.parse()
        del self.tokens

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        found = self.next()
        if found != token:
            raise SystemExit(f"netlist: expected '{token}' but found '{found}' at token {self.position}")

    def parse(self):
        while self.next() != "module":
            pass
        while self.next() != ";":
            pass
        while True:
            word = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                target = self.expression()
                self.expect("=")
                source = self.expression()
                self.expect(";")
                for left, right in zip(target, source):
                    self.aliases[left] = right
            else:
                self.instance(word)

    def declaration(self, kind):
        width = None
        words = []
        while (word := self.next()) != ";":
            words.append(word)
        if words[:1] == ["["]:
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        for name in words:
            if name == ",":
                continue
            if width:
                low, high = min(width), max(width)
                bits = [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)

    def expression(self):
        token = self.next()
        if token == "{":
            nets = []
            while True:
                nets.extend(self.expression())
                token = self.next()
                if token == "}":
                    return nets
                if token != ",":
                    raise SystemExit(f"netlist: unexpected '{token}' in a concatenation")
        if token == ")":
            self.position -= 1
            return []
        if self.tokens[self.position] == "[":
            self.next()
            bit = self.next()
            self.expect("]")
            return [f"{token}[{bit}]"]
        return [token]

    def instance(self, cell):
        name = self.next()
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise SystemExit(f"netlist: instance {name} of {cell}: unexpected '{token}'")
            pin = self.next()
            self.expect("(")
            pins[pin] = self.expression()
            self.expect(")")
        self.expect(";")
        self.instances.append((cell, name, pins))


def model_name(cell):
    return FLAVOUR.sub("_ASAP7_75t_R", cell)


def base_name(cell):
    return FLAVOUR.sub("", cell)


def read_models(files):
    """Output pins of every model, and the input of those that are a lone buffer or inverter."""
    models = {}
    for path in files:
        for module in MODEL.finditer(open(path).read()):
            body = re.sub(r"//[^\n]*|\bspecify\b.*?\bendspecify\b", "", module.group(2), flags=re.S)
            names = set()
            for found in OUTPUT.finditer(body):
                names.update(name.strip() for name in found.group(1).split(","))
            gates = [(gate, [term.strip() for term in terms.split(",")]) for gate, terms in GATE.findall(body)]
            single = None
            if len(gates) == 1 and gates[0][0] in ("buf", "not") and len(gates[0][1]) == 2:
                single = (gates[0][0], gates[0][1][1])
            models[module.group(1)] = (names - KEYWORDS, single)
    return models


def drivers(netlist, models):
    driven = {}
    missing = set()
    for index, (cell, name, pins) in enumerate(netlist.instances):
        model = model_name(cell)
        if model not in models:
            missing.add(cell)
            continue
        for pin, nets in pins.items():
            if pin in models[model][0]:
                for net in nets:
                    driven[net] = (index, pin)
    if missing:
        raise SystemExit("no simulation model for " + ", ".join(sorted(missing)))
    return driven


def read_report(path):
    chains = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split() != ["chain", "domain", "length", "first", "last"]:
        raise SystemExit(f"{path}: no header line 'chain domain length first last'")
    for line in lines[1:]:
        words = line.split()
        if len(words) != 5 or not (words[0] + words[2]).isdigit() or words[1] not in ("core_clk", "reg_clk"):
            raise SystemExit(f"{path}: unreadable line '{line}'")
        chains[int(words[0])] = (words[1], int(words[2]), words[3], words[4])
    if sorted(chains) != list(range(CHAINS)):
        raise SystemExit(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def trace(netlist, models, driven, chain):
    """Walk from scan_out[chain] back to the chain's start; flip-flops come back in shift order."""
    net = f"scan_out[{chain}]"
    if net not in netlist.outputs:
        raise SystemExit(f"the netlist has no port {net}")
    flops = []
    inversions = 0
    seen = set()
    while True:
        while net in netlist.aliases:
            net = netlist.aliases[net]
        if net in seen:
            raise SystemExit(f"chain {chain}: the path loops at net {net}")
        seen.add(net)
        if net in netlist.inputs:
            start = net
            break
        if re.fullmatch(r"\d+'[bB][01]", net):
            start = f"constant {net[-1]}"
            break
        if net not in driven:
            start = f"undriven net {net}"
            break
        index, pin = driven[net]
        cell, name, pins = netlist.instances[index]
        base = base_name(cell)
        outputs, single = models[model_name(cell)]
        if single and re.fullmatch(r"1'b[01]", single[1]):
            gate, source = single
            start = f"constant {int(source[-1]) ^ (gate == 'not')}"
            break
        elif single:
            gate, source = single
            inversions += gate == "not"
            net = pins[source][0]
        elif re.match(r"SDF[HL]", base) and outputs == {"QN"}:
            # The kit's scan flip-flops have only QN, so every stage inverts.
            inversions += 1
            flops.append((name, base.startswith("SDFL")))
            if "SI" not in pins or not pins["SI"]:
                start = f"open SI of {name}"
                break
            net = pins["SI"][0]
        else:
            raise SystemExit(f"chain {chain}: the path passes {cell} {name}, "
                             "which is no buffer, inverter or scan flip-flop")
    flops.reverse()
    return start, flops, inversions % 2


def plain(name):
    return name.replace("\\", "")


def expect_chains(arguments):
    report = read_report(arguments.chains)
    netlist = Netlist(open(arguments.netlist).read())
    models = read_models(arguments.models)
    driven = drivers(netlist, models)
    lines = []
    for chain in range(CHAINS):
        domain, length, first, last = report[chain]
        start, flops, invert = trace(netlist, models, driven, chain)
        falling = 0
        for name, is_falling in reversed(flops):
            if not is_falling:
                break
            falling += 1
        if any(is_falling for name, is_falling in flops[:len(flops) - falling]):
            raise SystemExit(f"chain {chain}: a falling-edge flip-flop stands before a rising one")
        # Trailing falling-edge stages take the bit half a cycle after the last rising one, so the first of them adds
        # no cycle.
        delay = length - (1 if falling else 0)
        print(f"chain {chain}: {domain}, {len(flops)} flip-flops from {start}, "
              f"{'inverting' if invert else 'not inverting'}, {falling} on the falling edge")
        if start != f"scan_in[{chain}]":
            print(f"note: chain {chain} starts at {start}, not scan_in[{chain}]")
        if len(flops) != length:
            print(f"note: chain {chain} has {len(flops)} flip-flops in the netlist and {length} in the report")
        elif (plain(flops[0][0]), plain(flops[-1][0])) != (plain(first), plain(last)):
            print(f"note: chain {chain} runs from {plain(flops[0][0])} to {plain(flops[-1][0])}, not as reported")
        lines.append(f"{chain} {1 if domain == 'reg_clk' else 0} {delay} {invert}\n")
    with open(arguments.out, "w") as listing:
        listing.writelines(lines)


def copy_netlist(arguments):
    text = open(arguments.netlist).read()
    text, flavoured = INSTANCE_TYPE.subn(r"\1R", text)
    text, physical = PHYSICAL.subn("", text)
    print(f"{flavoured} cells mapped to the regular-Vt models, {physical} cells without connections left out")

    # DEFECTS
    if arguments.swap_scan_in:
        first, second = arguments.swap_scan_in
        marks = {f"(scan_in[{first}])": "(@FIRST@)", f"(scan_in[{second}])": "(@SECOND@)"}
        for old, new in marks.items():
            if old not in text:
                raise SystemExit(f"no connection {old} in the netlist")
            text = text.replace(old, new)
        text = text.replace("(@FIRST@)", f"(scan_in[{second}])").replace("(@SECOND@)", f"(scan_in[{first}])")
        print(f"defect: scan_in[{first}] and scan_in[{second}] swapped")
    if arguments.tie_si:
        chain, stage = arguments.tie_si
        netlist = Netlist(text)
        models = read_models(arguments.models)
        start, flops, invert = trace(netlist, models, drivers(netlist, models), chain)
        if stage >= len(flops):
            raise SystemExit(f"chain {chain} has only {len(flops)} flip-flops")
        name = flops[stage][0]
        found = re.search(re.escape(name) + r"\s*\((.*?)\);", text, re.S)
        if not found or ".SI(" not in found.group(1):
            raise SystemExit(f"no SI connection of {name} in the netlist")
        pins = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", found.group(1))
        text = text[:found.start(1)] + pins + text[found.end(1):]
        print(f"defect: SI of {plain(name)}, flip-flop {stage} of chain {chain}, tied low")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    open(arguments.out, "w").write(text)


def drop_reset(arguments):
    """Copy of an RTL file in which one register has lost the assignment of its reset branch."""
    lines = open(arguments.source).read().splitlines(keepends=True)
    in_reset = False
    for index, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*\w*rst\w*\s*\)", line):
            in_reset = True
        elif re.match(r"\s*end\s+else\b", line):
            in_reset = False
        elif in_reset and re.match(rf"\s*{re.escape(arguments.register)}\s*<=", line):
            del lines[index]
            os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
            open(arguments.out, "w").writelines(lines)
            print(f"defect: the reset of {arguments.register} removed from line {index + 1} of {arguments.source}")
            return
    raise SystemExit(f"no reset of {arguments.register} in {arguments.source}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    copy = commands.add_parser("copy", help="simulation copy of a layout netlist")
    copy.add_argument("--netlist", required=True)
    copy.add_argument("--out", required=True)
    copy.add_argument("--models", nargs="+", default=[], help="Verilog models of the cells and macros")
    copy.add_argument("--swap-scan-in", nargs=2, type=int, metavar=("FIRST", "SECOND"))
    copy.add_argument("--tie-si", nargs=2, type=int, metavar=("CHAIN", "STAGE"))

    chains = commands.add_parser("chains", help="shift delay and polarity of every scan chain")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--chains", required=True, help="chain report of the stitch")
    chains.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells and macros")
    chains.add_argument("--out", required=True)

    unreset = commands.add_parser("unreset", help="RTL copy with the reset of one register removed")
    unreset.add_argument("--source", required=True)
    unreset.add_argument("--register", required=True)
    unreset.add_argument("--out", required=True)

    arguments = parser.parse_args()
    for name in ("netlist", "chains", "source"):
        path = getattr(arguments, name, None)
        if path and not os.path.isfile(path):
            raise SystemExit(f"no file {path}")
    if arguments.command == "copy" and arguments.tie_si and not arguments.models:
        raise SystemExit("--tie-si needs --models")
    {"copy": copy_netlist, "chains": expect_chains, "unreset": drop_reset}[arguments.command](arguments)


if __name__ == "__main__":
    main()

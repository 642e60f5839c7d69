#!/usr/bin/env python3
"""Trace the scan chains of a final netlist and write their lengths and parity."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Cells that pass a chain on from pin A to pin Y; the first group inverts.
INVERTING = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(R|L|SL)$")
BUFFERING = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_(R|L|SL)$")

TOKEN = re.compile(r"""
    //[^\n]*|/\*.*?\*/
  | (\\\S+)
  | (\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | ([A-Za-z_][\w$]*)
  | ([()\[\]{},;.=:])
  | (\S)
""", re.S | re.X)


class NetlistError(Exception):
    pass


def tokens(text):
    """Kinds and values of the tokens. Escaped names keep their backslash, so
    that an escaped scalar such as \\a[0] stays apart from bit 0 of bus a."""
    kinds = []
    values = []
    for escaped, number, name, symbol, other in TOKEN.findall(text):
        if name:
            kinds.append("name")
            values.append(name)
        elif symbol:
            kinds.append("symbol")
            values.append(symbol)
        elif escaped:
            kinds.append("name")
            values.append(escaped)
        elif number:
            kinds.append("number")
            values.append(number)
        elif other:
            raise NetlistError(f"unreadable character {other!r}")
    return kinds, values


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []   # (master, name, {pin: [bits]})
        self.assigns = []     # ([bits], [bits])


class Parser:
    def __init__(self, text):
        self.kinds, self.values = tokens(text)
        self.values.append(None)
        self.kinds.append(None)
        self.index = 0

    def peek(self):
        return self.kinds[self.index], self.values[self.index]

    def take(self, expected=None):
        value = self.values[self.index]
        if value is None:
            raise NetlistError("unexpected end of the netlist")
        if expected is not None and value != expected:
            raise NetlistError(f"expected {expected!r}, found {value!r} (token {self.index})")
        self.index += 1
        return value

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, word)

    def declaration(self, module):
        width = None
        if self.peek()[1] == "[":
            width = self.range()
        while True:
            name = self.take()
            if width is not None:
                module.ranges[name] = width
            word = self.take()
            if word == ";":
                return
            if word != ",":
                raise NetlistError(f"declaration of {name}: unexpected {word!r}")

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of an expression, most significant first, as net names or constants."""
        kind, word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                word = self.take()
                if word == "}":
                    return bits
                if word != ",":
                    raise NetlistError(f"concatenation: unexpected {word!r}")
        if kind == "number":
            text = self.take()
            if "'" not in text:
                raise NetlistError(f"bare number {text} in a connection")
            size, value = text.split("'")
            base = value[0].lower() if value[0] not in "sS" else value[1].lower()
            digits = value[1:] if value[0] not in "sS" else value[2:]
            if base != "b":
                digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
            width = int(size) if size else len(digits)
            digits = digits.zfill(width)[-width:]
            return [f"'{bit}" for bit in digits]
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
            else:
                low = high
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def instance(self, module, master):
        if self.peek()[1] == "#":
            raise NetlistError(f"parameterised instance of {master} is not read")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            values = self.values
            here = self.index
            if values[here] == ")":
                bits = []
            elif self.kinds[here] == "name" and values[here + 1] == ")" and values[here] not in module.ranges:
                bits = [values[here]]
                self.index = here + 1
            else:
                bits = self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def port_bits(module, port):
    if port in module.ranges:
        high, low = module.ranges[port]
        step = -1 if high >= low else 1
        return [f"{port}[{bit}]" for bit in range(high, low + step, step)]
    return [port]


class Nets:
    """Nets joined by assign statements, with the scan-relevant loads of each."""

    def __init__(self):
        self.parent = {}
        self.loads = defaultdict(list)

    def find(self, net):
        self.parent.setdefault(net, net)
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def trace_level(module, blocks, chain_count):
    nets = Nets()
    for left, right in module.assigns:
        if len(left) != len(right):
            raise NetlistError("assign of unequal widths")
        for target, source in zip(left, right):
            nets.join(target, source)

    scan_in = port_bits(module, "scan_in")
    scan_out = port_bits(module, "scan_out")
    scan_in.reverse()
    scan_out.reverse()
    if len(scan_in) != chain_count or len(scan_out) != chain_count:
        raise NetlistError(f"{module.name}: {len(scan_in)} scan inputs and {len(scan_out)} outputs, "
                           f"{chain_count} chains expected")

    # loads that carry a chain on
    followers = {}
    scan_flops = {}
    for master, name, pins in module.instances:
        if INVERTING.match(master) or BUFFERING.match(master):
            if len(pins.get("A", [])) == 1 and len(pins.get("Y", [])) == 1:
                nets.loads[nets.find(pins["A"][0])].append(("cell", name))
                followers[name] = (pins["Y"][0], 1 if INVERTING.match(master) else 0)
        elif SCAN_FLOP.match(master):
            if len(pins.get("SI", [])) != 1 or len(pins.get("QN", [])) != 1:
                raise NetlistError(f"scan flop {name} has no single SI and QN")
            nets.loads[nets.find(pins["SI"][0])].append(("flop", name))
            scan_flops[name] = pins["QN"][0]
        elif master in blocks:
            block = blocks[master]
            inputs = list(reversed(pins.get("scan_in", [])))
            outputs = list(reversed(pins.get("scan_out", [])))
            if len(inputs) != len(block) or len(outputs) != len(block):
                raise NetlistError(f"block {name} connects {len(inputs)} scan inputs, {len(block)} expected")
            for chain in block:
                nets.loads[nets.find(inputs[chain["in"]])].append(
                    ("block", (name, chain, outputs[chain["out"]])))
    for index, bit in enumerate(scan_out):
        nets.loads[nets.find(bit)].append(("out", index))

    def next_stop(net):
        """The one scan load reached from net through buffers and inverters."""
        found = []
        pending = [(net, 0, 0, 0)]
        seen = set()
        while pending:
            current, parity, buffers, inverters = pending.pop()
            root = nets.find(current)
            if root in seen:
                continue
            seen.add(root)
            for kind, item in nets.loads.get(root, []):
                if kind == "cell":
                    output, inverts = followers[item]
                    pending.append((output, parity ^ inverts, buffers + 1 - inverts, inverters + inverts))
                else:
                    found.append((kind, item, parity, buffers, inverters))
        return found

    chains = []
    used = set()
    for index, start in enumerate(scan_in):
        net = start
        length = 0
        parity = 0
        buffers = 0
        inverters = 0
        segments = []
        while True:
            stops = next_stop(net)
            if len(stops) != 1:
                where = f"after {length} flops" if length else "at its input"
                names = ", ".join(f"{kind} {item if kind != 'block' else item[0]}" for kind, item, *_ in stops)
                raise NetlistError(f"chain {index} {where}: {len(stops)} scan loads ({names or 'none'})")
            kind, item, step, step_buffers, step_inverters = stops[0]
            parity ^= step
            buffers += step_buffers
            inverters += step_inverters
            if kind == "out":
                chains.append({"in": index, "out": item, "length": length, "inverts": parity,
                               "buffers": buffers, "inverters": inverters, "segments": segments})
                break
            if kind == "flop":
                if item in used:
                    raise NetlistError(f"chain {index} meets scan flop {item} a second time")
                used.add(item)
                length += 1
                parity ^= 1
                net = scan_flops[item]
            else:
                name, chain, output = item
                if (name, chain["in"]) in used:
                    raise NetlistError(f"chain {index} enters {name} chain {chain['in']} a second time")
                used.add((name, chain["in"]))
                segments.append({"block": name, "in": chain["in"], "out": chain["out"], "length": chain["length"]})
                length += chain["length"]
                parity ^= chain["inverts"]
                buffers += chain["buffers"]
                inverters += chain["inverters"]
                net = output

    off_chain = sorted(set(scan_flops) - used)
    return chains, len(scan_flops), off_chain


def write_include(path, level, chains):
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    outputs = ", ".join(str(chain["out"]) for chain in chains)
    inverts = ", ".join(f"1'b{chain['inverts']}" for chain in chains)
    text = (f"// scan chains of {level}, traced by {Path(__file__).name}\n"
            f"localparam int CHAINS = {len(chains)};\n"
            f"localparam int CHAIN_OUT [CHAINS] = '{{{outputs}}};\n"
            f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"localparam bit CHAIN_INVERTS [CHAINS] = '{{{inverts}}};\n")
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True, help="module whose chains are traced")
    parser.add_argument("--chains", type=int, required=True, help="number of scan_in and scan_out bits")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=JSON",
                        help="a hard block's traced chains, from an earlier run")
    parser.add_argument("--json", type=Path, required=True)
    parser.add_argument("--include", type=Path, required=True, help="SystemVerilog include for the testbench")
    args = parser.parse_args()

    try:
        modules = Parser(args.netlist.read_text()).modules()
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {args.netlist}")
        blocks = {}
        for entry in args.block:
            name, _, path = entry.partition("=")
            blocks[name] = json.loads(Path(path).read_text())["chains"]
        chains, flop_count, off_chain = trace_level(modules[args.top], blocks, args.chains)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        sys.exit(f"scan_chains: {error}")

    print(f"scan_chains: {args.top} from {args.netlist}")
    print(f"{'chain':>5} {'out':>4} {'flops':>7} {'buffers':>8} {'inverters':>9} {'inverts':>7}  through")
    for chain in chains:
        through = ", ".join(f"{segment['block']}[{segment['in']}]" for segment in chain["segments"])
        print(f"{chain['in']:>5} {chain['out']:>4} {chain['length']:>7} {chain['buffers']:>8} "
              f"{chain['inverters']:>9} {chain['inverts']:>7}  {through}")
    own = sum(chain["length"] - sum(segment["length"] for segment in chain["segments"]) for chain in chains)
    print(f"scan flops of {args.top}: {flop_count}, on the chains: {own}")

    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps({"top": args.top, "netlist": str(args.netlist), "scan_flops": flop_count,
                                     "off_chain": off_chain, "chains": chains}, indent=1) + "\n")
    write_include(args.include, args.top, chains)

    if off_chain:
        print(f"scan_chains: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
        sys.exit(1)


if __name__ == "__main__":
    main()

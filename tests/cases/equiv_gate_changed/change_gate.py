#!/usr/bin/env python3
"""Netlist copy with one gate of another function: the first two-input gate, in file order, that drives a flop's D pin alone."""

import re
import sys

# function swaps with the same pins (A, B, Y)
SWAPS = {"AND2": "OR2", "OR2": "AND2", "NAND2": "NOR2", "NOR2": "NAND2", "XOR2": "XNOR2", "XNOR2": "XOR2"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    source, target = sys.argv[1:3]
    with open(source) as channel:
        text = channel.read()

    instances = []
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances.append((match, master, name, pins))
        for pin, net in pins.items():
            if pin != "Y" and net:
                loads.setdefault(net, []).append((master, pin))

    for match, master, name, pins in instances:
        kind = re.match(r"([A-Z]+2)x", master)
        if not kind or kind.group(1) not in SWAPS or "Y" not in pins:
            continue
        net_loads = loads.get(pins["Y"], [])
        if len(net_loads) != 1 or net_loads[0][1] != "D" or not re.match(r"S?DF", net_loads[0][0]):
            continue
        other = master.replace(kind.group(1), SWAPS[kind.group(1)], 1)
        start, end = match.span(1)
        with open(target, "w") as channel:
            channel.write(text[:start] + other + text[end:])
        print(f"change_gate: {name} {master} -> {other}, driving the D pin of a {net_loads[0][0]} alone")
        return 0

    print(f"change_gate: no two-input gate drives a flop's D pin alone in {source}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

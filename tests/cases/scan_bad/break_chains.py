#!/usr/bin/env python3
"""Copy a netlist with one scan chain fault: swapped outputs, a cut chain, or a flop left out."""

import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^(\s*SDFH\w+\s+)(\\\S+|\w+)(\s*\()(.*?)(\);)", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def swap_outputs(text, first, second):
    """Exchange every plain reference to scan_out[first] and scan_out[second]."""
    pattern = re.compile(r"(?<![\\\w])scan_out\[(%d|%d)\]" % (first, second))
    count = len(pattern.findall(text))
    if count < 2:
        raise SystemExit(f"break_chains: scan_out[{first}] and scan_out[{second}] not both found")
    other = {str(first): str(second), str(second): str(first)}
    return pattern.sub(lambda match: f"scan_out[{other[match.group(1)]}]", text), \
        f"scan_out[{first}] and scan_out[{second}] swapped ({count} references)"


def scan_flops(text):
    flops = []
    for match in SCAN_FLOP.finditer(text):
        pins = dict(PIN.findall(match.group(4)))
        flops.append((match, pins))
    if not flops:
        raise SystemExit("break_chains: no scan flops")
    return flops


def set_scan_input(text, match, value):
    body = re.sub(r"\.SI\([^()]*\)", f".SI({value})", match.group(4), count=1)
    return text[:match.start(4)] + body + text[match.end(4):]


def cut_chain(text, index):
    """Tie one flop's scan input low, so that the rest of its chain never sees the pattern."""
    match, pins = scan_flops(text)[index]
    return set_scan_input(text, match, "1'b0"), f"scan input of {match.group(2)} tied low"


def skip_flop(text, index):
    """Take one flop out of its chain: the next flop reads the skipped flop's own scan input."""
    flops = scan_flops(text)
    match, pins = flops[index]
    output = pins["QN"].strip()
    following = [(other, other_pins) for other, other_pins in flops if other_pins.get("SI", "").strip() == output]
    if len(following) != 1:
        raise SystemExit(f"break_chains: {match.group(2)} drives {len(following)} scan inputs directly")
    other, _ = following[0]
    return set_scan_input(text, other, pins["SI"].strip()), \
        f"{match.group(2)} left out: {other.group(2)} reads its scan input"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--fault", required=True, choices=["swap", "cut", "skip"])
    parser.add_argument("--flop", type=int, default=1000, help="scan flop, counted in netlist order")
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    if args.fault == "swap":
        text, summary = swap_outputs(text, 0, 1)
    elif args.fault == "cut":
        text, summary = cut_chain(text, args.flop)
    else:
        text, summary = skip_flop(text, args.flop)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"break_chains: {summary}, in {args.output}")


if __name__ == "__main__":
    sys.exit(main())

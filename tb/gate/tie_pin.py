#!/usr/bin/env python3
"""Copy a netlist with one pin of one instance tied to a constant, for the benches' bad-input runs."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--instance", required=True, help="instance name as the netlist writes it")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--value", default="1'b1")
    parser.add_argument("-o", "--output", required=True, type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    statement = re.compile(r"^\s*\S+\s+%s\s*\((.*?)\);" % re.escape(args.instance), re.S | re.M)
    match = statement.search(text)
    if not match:
        sys.exit(f"tie_pin: no instance {args.instance} in {args.netlist}")
    pin = re.compile(r"\.%s\(([^()]*)\)" % re.escape(args.pin))
    body, count = pin.subn(f".{args.pin}({args.value})", match.group(1), count=1)
    if count != 1:
        sys.exit(f"tie_pin: {args.instance} has no pin {args.pin}")
    old = pin.search(match.group(1)).group(1).strip()

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text[:match.start(1)] + body + text[match.end(1):])
    print(f"tie_pin: {args.instance}.{args.pin} tied to {args.value} instead of {old}, in {args.output}")


if __name__ == "__main__":
    main()

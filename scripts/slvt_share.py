#!/usr/bin/env python3
"""Share of SLVT cells in netlists (.v) and placed layouts (.def), against a limit."""
import argparse
import re
import sys

# standard cells only; macros, blocks, taps, fill and decap are not counted
CELL = re.compile(r"_ASAP7_75t_(SL|SRAM|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_verilog(text):
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(", text, re.M):
        yield match.group(1)


def masters_of_def(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise ValueError("no COMPONENTS section")
    for match in re.finditer(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M):
        yield match.group(1)


def share(path):
    with open(path) as handle:
        text = handle.read()
    masters = masters_of_def(text) if path.endswith(".def") else masters_of_verilog(text)
    counts = {}
    for master in masters:
        flavour = CELL.search(master)
        if not flavour or PHYSICAL.match(master):
            continue
        counts[flavour.group(1)] = counts.get(flavour.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        raise ValueError("no standard cells found")
    return counts, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--max", type=float, required=True, help="largest SLVT share in percent")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    failed = False
    print(f"{'file':60} {'cells':>8} {'SLVT':>8} {'share':>7}  by flavour")
    for path in args.files:
        try:
            counts, total = share(path)
        except (OSError, ValueError) as error:
            print(f"{path}: cannot measure: {error}")
            failed = True
            continue
        slvt = counts.get("SL", 0)
        percent = 100.0 * slvt / total
        verdict = "" if percent <= args.max else f"  over {args.max:g}%"
        failed |= percent > args.max
        flavours = " ".join(f"{name}={count}" for name, count in sorted(counts.items()))
        print(f"{path:60} {total:8d} {slvt:8d} {percent:6.1f}%  {flavours}{verdict}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

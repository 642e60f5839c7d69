#!/usr/bin/env python3
"""Bump map of the band, and the IR feed points that it gives."""
import argparse
import csv
import re
import sys


def read_def(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        sys.exit(f"bump_map: {error}")


def die_box(text, path):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not area:
        sys.exit(f"bump_map: no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    return scale, [int(value) / scale for value in area.groups()]


def make_map(args):
    _, (x0, y0, x1, y1) = die_box(read_def(args.def_path), args.def_path)
    width, height = x1 - x0, y1 - y0
    rows = int(height // args.pitch)
    # as many columns as the band's width holds, unless given
    if args.columns is None:
        args.columns = int(width // args.pitch)
    if rows < 1 or args.columns < 1 or (args.columns - 1) * args.pitch > width:
        sys.exit(f"bump_map: {args.columns} columns at {args.pitch} um do not fit {width:.2f} x {height:.2f} um")
    x_first = x0 + (width - (args.columns - 1) * args.pitch) / 2
    y_first = y0 + (height - (rows - 1) * args.pitch) / 2
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["net", "column", "row", "x_um", "y_um"])
        for row in range(rows):
            for column in range(args.columns):
                net = "VDD" if (row + column) % 2 == 0 else "VSS"
                writer.writerow([net, column, row, f"{x_first + column * args.pitch:.3f}",
                                 f"{y_first + row * args.pitch:.3f}"])
    print(f"bump_map: {rows * args.columns} bumps, {args.columns} columns x {rows} rows, "
          f"first at ({x_first:.2f}, {y_first:.2f}) um")


def m9_straps(text, path):
    """Centre x (um) of each vertical M9 strap, by net."""
    scale, _ = die_box(text, path)
    start = text.find("SPECIALNETS")
    if start < 0:
        sys.exit(f"bump_map: no SPECIALNETS in {path}")
    straps = {}
    for block in text[start:text.find("END SPECIALNETS")].split(";"):
        name = re.match(r"\s*-\s+(\S+)", block)
        if not name:
            continue
        for width, x, _, x_end, _ in re.findall(
                r"(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", block):
            if x_end in ("*", x):
                straps.setdefault(name.group(1), set()).add(int(x) / scale)
    return straps


def make_sources(args):
    straps = m9_straps(read_def(args.def_path), args.def_path)
    try:
        with open(args.csv) as handle:
            bumps = list(csv.DictReader(handle))
    except OSError as error:
        sys.exit(f"bump_map: {error}")
    if not bumps:
        sys.exit(f"bump_map: no bumps in {args.csv}")
    points = {}
    for bump in bumps:
        net, x, y = bump["net"], float(bump["x_um"]), float(bump["y_um"])
        under = sorted(s for s in straps.get(net, ()) if abs(s - x) <= args.pad / 2)
        if not under:
            sys.exit(f"bump_map: no M9 strap of {net} under the bump at ({x:.2f}, {y:.2f})")
        for strap in under:
            for dy in (-args.pad / 4, 0.0, args.pad / 4):
                points.setdefault(net, []).append(f'["M9", {strap:.3f}, {y + dy:.3f}]')
    with open(args.out, "w") as handle:
        handle.write("# feed points of the bump map, made by scripts/bump_map.py\n[power]\n")
        for net in sorted(points):
            handle.write(f"sources.{net} = [{', '.join(points[net])}]\n")
    print("bump_map: " + ", ".join(f"{len(v)} feed points on {k}" for k, v in sorted(points.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    grid = commands.add_parser("map", help="VDD and VSS bumps alternating on a grid centred on the die, as CSV")
    grid.add_argument("--def", dest="def_path", required=True, help="floorplan DEF of the band")
    grid.add_argument("--pitch", type=float, default=50.0)
    grid.add_argument("--columns", type=int, help="default: as many as the die's width holds at the pitch")
    grid.add_argument("--csv", required=True)
    feed = commands.add_parser("sources", help="points on each bump's M9 straps under its pad, as TOML for [power]")
    feed.add_argument("--def", dest="def_path", required=True, help="DEF with the power grid")
    feed.add_argument("--csv", required=True, help="bump map")
    feed.add_argument("--pad", type=float, default=16.0, help="pad width in um")
    feed.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "map":
        make_map(args)
    else:
        make_sources(args)


if __name__ == "__main__":
    main()

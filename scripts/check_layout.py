#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import glob
import os
import re
import sys

# what the floorplan sets for each level
TARGETS = {
    "mbo_shard": {
        "utilization": (0.60, 0.70),
        "pins": {"*": ("bottom", "M5")},
        "orientation": {"fakeram": ["N"]},
        "top_signal_layer": "M6",
        "top_supply_layer": "M6",
    },
    "celadon_mbo": {
        "utilization": (0.60, 0.70),
        "pins": {"ev_": ("top", "M7"), "feed": ("bottom", "M7"), "*": ("left", "M4")},
        "orientation": {"fakeram": ["N"], "mbo_shard": ["N", "N", "FS", "FS"]},
        "band": {"aspect": (5.9, 6.1), "max_channel": 10.0},
        "top_signal_layer": "M7",
        "top_supply_layer": "M9",
    },
}
# keep-out around each kind of macro, for logic cells; taps may stand in it
KEEP_OUT_UM = {"fakeram": 2.0, "mbo_shard": 2.0}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    pass


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"unknown layer {name}")
    return int(match.group(1))


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(str(error))


def read_settings(level):
    settings = {}
    for line in read(f"flow/{level}/setup.tcl").splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if match:
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    for name in ("target_utilization", "signal_layers", "scan_in_ports", "scan_out_ports"):
        if name not in settings:
            raise CheckError(f"flow/{level}/setup.tcl sets no {name}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read(path)
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = read(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {"die": [int(v) / scale for v in die.groups()], "components": [], "pins": [], "nets": {},
              "special_layers": set(), "wire_layers": set()}

    def section(name):
        start = text.find(f"\n{name} ")
        end = text.find(f"END {name}")
        if start < 0 or end < 0:
            raise CheckError(f"{path}: no {name} section")
        return text[start:end]

    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if not place:
            raise CheckError(f"{path}: component {name} is not placed")
        layout["components"].append((name, master, int(place.group(2)) / scale, int(place.group(3)) / scale,
                                     place.group(4)))
    for block in section("PINS").split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", block)
        if not name:
            continue
        use = re.search(r"\+ USE (\S+)", block)
        layer = re.search(r"\+ LAYER (\S+)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", block)
        layout["pins"].append((name.group(1), use.group(1) if use else "SIGNAL", layer.group(1) if layer else None,
                               (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None))
    for block in section("NETS").split(";")[:-1]:
        name = re.search(r"-\s+(\S+)", block)
        if not name:
            continue
        head = block.split("+")[0]
        layout["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        layout["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", block))
    if "\nSPECIALNETS " in text:
        layout["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", section("SPECIALNETS")))
    return layout


def size_of(master, orientation, sizes):
    if master not in sizes:
        raise CheckError(f"no LEF size for {master}")
    width, height = sizes[master]
    return (height, width) if orientation in ("E", "W", "FE", "FW") else (width, height)


def check(level, def_path, lefs):
    targets = TARGETS[level]
    settings = read_settings(level)
    sizes = read_lef_sizes(lefs)
    layout = read_def(def_path)
    x0, y0, x1, y1 = layout["die"]
    misses = []

    # utilization: cells and macros over the level's own area
    macros, cell_area, macro_area, shard_area = [], 0.0, 0.0, 0.0
    for name, master, x, y, orientation in layout["components"]:
        width, height = size_of(master, orientation, sizes)
        if master.startswith("fakeram") or master == "mbo_shard":
            macros.append((name, master, x, y, x + width, y + height, orientation))
            if master == "mbo_shard":
                shard_area += width * height
            else:
                macro_area += width * height
        elif not PHYSICAL.match(master):
            cell_area += width * height
    own_area = (x1 - x0) * (y1 - y0) - shard_area
    utilization = (cell_area + macro_area) / own_area
    low, high = targets["utilization"]
    target = float(settings["target_utilization"])
    print(f"utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, "
          f"own area {own_area:.0f} um2; target {100 * target:.0f}%, accepted {100 * low:.0f} to {100 * high:.0f}%)")
    if not low <= target <= high:
        misses.append(f"flow setting target_utilization {target} is outside {low} to {high}")
    if not low <= utilization <= high:
        misses.append(f"utilization {100 * utilization:.1f}% is outside {100 * low:.0f} to {100 * high:.0f}%")

    # keep-outs: no logic cell near a macro
    def keep_out(master):
        return next(value for prefix, value in KEEP_OUT_UM.items() if master.startswith(prefix))

    bins = {}
    step = 20.0
    for index, (_, master, left, bottom, right, top, _) in enumerate(macros):
        margin = keep_out(master)
        for bx in range(int((left - margin) // step), int((right + margin) // step) + 1):
            for by in range(int((bottom - margin) // step), int((top + margin) // step) + 1):
                bins.setdefault((bx, by), []).append(index)
    intrusions = []
    for name, master, x, y, orientation in layout["components"]:
        if master.startswith("fakeram") or master == "mbo_shard" or PHYSICAL.match(master):
            continue
        width, height = size_of(master, orientation, sizes)
        for index in set(bins.get((int((x + width / 2) // step), int((y + height / 2) // step)), [])):
            _, kind, left, bottom, right, top, _ = macros[index]
            margin = keep_out(kind)
            if (x < right + margin - 1e-3 and x + width > left - margin + 1e-3 and
                    y < top + margin - 1e-3 and y + height > bottom - margin + 1e-3):
                intrusions.append(f"{name} ({master}) within {margin} um of {macros[index][0]}")
    print(f"keep-outs: {len(macros)} macros, {len(intrusions)} logic cells inside a keep-out")
    misses += intrusions[:10]

    # pins: side and layer by group
    def edge(point):
        x, y = point
        sides = [side for side, off in (("left", x - x0), ("right", x1 - x), ("bottom", y - y0), ("top", y1 - y))
                 if off < 1.0]
        return sides[0] if sides else "inside"

    wrong = []
    signal_pins = [pin for pin in layout["pins"] if pin[1] not in ("POWER", "GROUND")]
    for name, _, layer, point in signal_pins:
        side, want_layer = next(rule for prefix, rule in targets["pins"].items()
                                if prefix == "*" or name.startswith(prefix))
        if point is None:
            wrong.append(f"pin {name} is not placed")
        elif edge(point) != side or layer != want_layer:
            wrong.append(f"pin {name} on {edge(point)} edge, {layer}; wanted {side}, {want_layer}")
    print(f"pins: {len(signal_pins)} signal pins, {len(wrong)} on a wrong side or layer")
    misses += wrong[:10]

    # macro orientation
    for kind, wanted in targets["orientation"].items():
        placed = sorted((m for m in macros if m[1].startswith(kind)), key=lambda m: natural(m[0]))
        if not placed:
            misses.append(f"no {kind} macros")
            continue
        orientations = [m[6] for m in placed]
        expected = wanted * len(placed) if len(wanted) == 1 else wanted
        print(f"orientation {kind}: {' '.join(orientations)}")
        if orientations != expected:
            misses.append(f"{kind} orientations {orientations}, wanted {expected}")

    # band: length over width, shards north to south across the whole width,
    # and the channels between the outer and inner shards
    if "band" in targets:
        band = targets["band"]
        aspect = (y1 - y0) / (x1 - x0)
        shards = sorted((m for m in macros if m[1] == "mbo_shard"), key=lambda m: natural(m[0]))
        north_to_south = sorted(shards, key=lambda m: -m[3])
        channels = [north_to_south[0][3] - north_to_south[1][5], north_to_south[2][3] - north_to_south[3][5]] \
            if len(shards) == 4 else []
        print(f"band: {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.2f}:1, channels "
              f"{' and '.join(f'{c:.2f}' for c in channels)} um")
        low, high = band["aspect"]
        if not low <= aspect <= high:
            misses.append(f"band aspect {aspect:.2f}:1 is outside {low} to {high}")
        if [m[0] for m in north_to_south] != [m[0] for m in shards]:
            misses.append(f"shards from north to south are {[m[0] for m in north_to_south]}")
        for shard in shards:
            if abs(shard[2] - x0) > 1e-3 or abs(shard[4] - x1) > 1e-3:
                misses.append(f"{shard[0]} does not span the band's width")
        for gap in channels:
            if not 0 <= gap <= band["max_channel"]:
                misses.append(f"channel of {gap:.2f} um between shards, wanted 0 to {band['max_channel']} um")

    # scan chains: from each scan_in port through SI pins to its scan_out port
    chains = trace_chains(layout, settings["scan_in_ports"], settings["scan_out_ports"])
    scan_flops = {name for name, master, *_ in layout["components"] if master.startswith("SDFH")}
    on_chain = set()
    for port, flops, end in chains:
        on_chain.update(flops)
        print(f"chain {port}: {len(flops)} flops, ends at {end}")
        if end is None:
            misses.append(f"chain from {port} reaches no scan output")
    if len(chains) != len(settings["scan_in_ports"]):
        misses.append(f"{len(chains)} chains, wanted {len(settings['scan_in_ports'])}")
    if scan_flops - on_chain:
        misses.append(f"{len(scan_flops - on_chain)} scan flops on no chain, such as {sorted(scan_flops - on_chain)[0]}")

    # routing layers
    top_signal = layer_number(targets["top_signal_layer"])
    low_layer, high_layer = settings["signal_layers"].split("-")
    if layer_number(high_layer) != top_signal:
        misses.append(f"signal_layers {settings['signal_layers']} does not end at {targets['top_signal_layer']}")
    above = sorted({layer for layer in layout["wire_layers"] | {p[2] for p in signal_pins if p[2]}
                    if layer_number(layer) > top_signal})
    supply = sorted(layout["special_layers"], key=layer_number)
    print(f"layers: signals {settings['signal_layers']}, supply {' '.join(supply)}")
    if above:
        misses.append(f"signal shapes on {' '.join(above)}")
    if supply and layer_number(supply[-1]) > layer_number(targets["top_supply_layer"]):
        misses.append(f"supply on {supply[-1]}, above {targets['top_supply_layer']}")
    return misses


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def trace_chains(layout, in_ports, out_ports):
    """Each chain as (input port, flops in order, output port reached or None).

    Buffers and inverters that repair put between stages are followed."""
    masters = {name: master for name, master, *_ in layout["components"]}
    readers = {}
    outputs = {}
    port_nets = {}
    for net, connections in layout["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                port_nets[pin] = net
            elif pin in ("QN", "Y"):
                outputs[inst] = net
            else:
                readers.setdefault(net, []).append((inst, pin))
    out_of = {net: port for port, net in port_nets.items() if port in out_ports}

    def next_stage(net):
        """Scan inputs and output ports reached from a net through repeaters."""
        found, ports, todo, seen = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in out_of:
                ports.append(out_of[current])
            for inst, pin in readers.get(current, []):
                master = masters.get(inst, "")
                if pin == "SI":
                    found.append(inst)
                elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master) and inst in outputs:
                    todo.append(outputs[inst])
        return found, ports

    chains = []
    for port in in_ports:
        net = port_nets.get(port)
        if net is None:
            continue
        flops, seen, end = [], set(), None
        while True:
            found, ports = next_stage(net)
            found = [inst for inst in found if inst not in seen]
            if len(found) != 1:
                end = ports[0] if ports and not found else None
                break
            seen.add(found[0])
            flops.append(found[0])
            net = outputs.get(found[0])
            if net is None:
                break
        chains.append((port, flops, end))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="more LEF files (default: the kit's and the shard's)")
    args = parser.parse_args()
    lefs = args.lef or (glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                               "platforms/asap7/lef/*.lef"))
                        + glob.glob("build/mbo_shard/abstract/mbo_shard.lef"))
    try:
        misses = check(args.level, args.def_path, lefs)
    except CheckError as error:
        print(f"check_layout: cannot check: {error}")
        sys.exit(1)
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"check_layout {args.level}: {'FAIL' if misses else 'PASS'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

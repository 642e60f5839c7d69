#!/usr/bin/env python3
"""Utilization, SLVT share and clock skew at the port registers of one level."""
import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_layout  # noqa: E402
import slvt_share  # noqa: E402

# Ports left out of the skew figures, with the reason. Port registers of
# every other data port must be found, clocked and timed.
NOT_PORT_REGISTERS = {
    "mbo_shard": {
        "scan_en": "scan enable, held by case analysis outside shift and spread over every scan flop",
    },
    "celadon_mbo": {
        "scan_en": "scan enable, held by case analysis outside shift and spread over every scan flop",
        "rst_n": "asynchronous reset, taken by reset synchronizers",
    },
}
SKEW_COLUMNS = ["port", "direction", "register", "through_logic", "clock", "latency_ps", "mean_ps", "skew_ps"]


class CheckError(Exception):
    pass


def verdict(name, level, misses):
    for miss in misses[:20]:
        print(f"MISS: {miss}")
    if len(misses) > 20:
        print(f"MISS: and {len(misses) - 20} more")
    print(f"level_report {name} {level}: {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


def utilization(args):
    """Cells and macros over the level's own area, as the layout check counts them."""
    lefs = args.lef or (glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                               "platforms/asap7/lef/*.lef"))
                        + glob.glob("build/mbo_shard/abstract/mbo_shard.lef"))
    try:
        sizes = check_layout.read_lef_sizes(lefs)
        layout = check_layout.read_def(args.def_path)
        cell_area = macro_area = shard_area = 0.0
        cells = 0
        for _, master, _, _, orientation in layout["components"]:
            width, height = check_layout.size_of(master, orientation, sizes)
            if master == "mbo_shard":
                shard_area += width * height
            elif master.startswith("fakeram"):
                macro_area += width * height
            elif not check_layout.PHYSICAL.match(master):
                cell_area += width * height
                cells += 1
    except check_layout.CheckError as error:
        print(f"level_report: cannot measure {args.def_path}: {error}")
        return verdict("utilization", args.level, [f"no figure for {args.def_path}"])
    x0, y0, x1, y1 = layout["die"]
    own_area = (x1 - x0) * (y1 - y0) - shard_area
    if cells == 0 or own_area <= 0:
        return verdict("utilization", args.level, [f"{args.def_path} holds no cells or no area of its own"])
    share = (cell_area + macro_area) / own_area
    low, high = check_layout.TARGETS[args.level]["utilization"]
    print(f"{args.level}: utilization {100 * share:.1f}% ({cells} cells, {cell_area:.0f} um2; macros {macro_area:.0f} um2; "
          f"own area {own_area:.0f} um2; accepted {100 * low:.0f} to {100 * high:.0f}%) in {args.def_path}")
    misses = [] if low <= share <= high else \
        [f"utilization {100 * share:.1f}% is outside {100 * low:.0f} to {100 * high:.0f}%"]
    return verdict("utilization", args.level, misses)


def slvt(args):
    misses = []
    for path in args.files:
        try:
            counts, total = slvt_share.share(path)
        except (OSError, ValueError) as error:
            misses.append(f"cannot measure {path}: {error}")
            continue
        percent = 100.0 * counts.get("SL", 0) / total
        flavours = " ".join(f"{name}={count}" for name, count in sorted(counts.items()))
        print(f"{args.level}: SLVT {percent:.1f}% of {total} cells ({flavours}) in {path}")
        if percent > args.max:
            misses.append(f"SLVT share {percent:.1f}% in {path}, over {args.max:g}%")
    return verdict("slvt", args.level, misses)


def read_skew(path, level):
    """Header facts, clock means and rows of one port skew report."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(str(error))
    head = re.fullmatch(r"# level (\S+) corner (\S+) clocks (propagated|ideal)", lines[0] if lines else "")
    if not head:
        raise CheckError(f"{path}: no header line")
    if head.group(1) != level:
        raise CheckError(f"{path} is of {head.group(1)}, not {level}")
    clocks, rows, columns = {}, [], None
    for number, line in enumerate(lines[1:], 2):
        clock = re.fullmatch(r"# clock (\S+) registers (\d+) unread (\d+) mean_ps (-?[\d.]+)", line)
        if clock:
            clocks[clock.group(1)] = {"registers": int(clock.group(2)), "unread": int(clock.group(3)),
                                      "mean_ps": float(clock.group(4))}
            continue
        fields = line.split("\t")
        if columns is None:
            if fields != SKEW_COLUMNS:
                raise CheckError(f"{path}:{number}: unexpected line: {line}")
            columns = fields
            continue
        if len(fields) != len(columns):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, wanted {len(columns)}")
        row = dict(zip(columns, fields))
        if row["skew_ps"] != "-":
            try:
                row["skew_ps"] = float(row["skew_ps"])
                row["latency_ps"] = float(row["latency_ps"])
            except ValueError:
                raise CheckError(f"{path}:{number}: a time is not a number")
        rows.append(row)
    if not clocks or not rows:
        raise CheckError(f"{path}: no clock or no port rows")
    return {"corner": head.group(2), "clocks": head.group(3), "means": clocks, "rows": rows}


def port_skew(args):
    exempt = NOT_PORT_REGISTERS[args.level]
    misses = []
    for path in args.reports:
        try:
            report = read_skew(path, args.level)
        except CheckError as error:
            misses.append(f"cannot read: {error}")
            continue
        corner = report["corner"]
        for clock, figures in sorted(report["means"].items()):
            print(f"{args.level} {corner}: clock {clock}, {figures['registers']} registers, mean arrival "
                  f"{figures['mean_ps']:.1f} ps ({report['clocks']} clocks)")
            if figures["unread"]:
                misses.append(f"{corner}: {figures['unread']} registers of {clock} have no readable arrival")
        worst, through_logic, unused, missing, blocks = {}, set(), [], [], set()
        for row in report["rows"]:
            port = row["port"]
            if port in exempt:
                continue
            if row["register"] == "unused":
                unused.append(port)
            elif row["register"] == "none":
                missing.append(f"{port} reaches no register")
            elif row["register"] == "wide":
                missing.append(f"{port} spreads over too many nets to trace")
            elif row["clock"] == "block":
                blocks.add(port)
            elif row["skew_ps"] == "-":
                missing.append(f"{port}: register {row['register']} has no "
                               f"{'clock' if row['clock'] == 'unclocked' else 'readable clock arrival'}")
            else:
                if row["through_logic"] == "1":
                    through_logic.add(port)
                if port not in worst or abs(row["skew_ps"]) > abs(worst[port]["skew_ps"]):
                    worst[port] = row
        for miss in missing:
            misses.append(f"{corner}: {miss}")
        if through_logic:
            print(f"{args.level} {corner}: {len(through_logic)} ports reach a register through logic, such as "
                  f"{', '.join(sorted(through_logic)[:5])}")
        if unused:
            print(f"{args.level} {corner}: {len(unused)} ports reach no cell, such as {', '.join(unused[:3])}")
        if blocks:
            print(f"{args.level} {corner}: {len(blocks)} ports reach a hardened block, whose own run times them, "
                  f"such as {', '.join(sorted(blocks)[:3])}")
        if not worst:
            misses.append(f"{corner}: no port register was timed")
        elif report["clocks"] == "ideal":
            print(f"{args.level} {corner}: {len(worst)} ports reach their registers; ideal clocks give no skew")
        else:
            early = min(worst.values(), key=lambda row: row["skew_ps"])
            late = max(worst.values(), key=lambda row: row["skew_ps"])
            print(f"{args.level} {corner}: {len(worst)} ports timed at their registers; arrival against the mean "
                  f"from {early['skew_ps']:+.1f} ps ({early['port']}) to {late['skew_ps']:+.1f} ps ({late['port']})")
            for row in sorted(worst.values(), key=lambda row: -abs(row["skew_ps"]))[:args.show]:
                print(f"  {row['port']:24} {row['direction']:6} {row['register']:48} {row['clock']:4} "
                      f"{row['latency_ps']:8.1f} {row['skew_ps']:+8.1f}")
    for port, reason in sorted(exempt.items()):
        print(f"{args.level}: {port} is left out: {reason}")
    return verdict("port_skew", args.level, misses)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    area = commands.add_parser("utilization", help="utilization of a placed or final layout")
    area.add_argument("--level", required=True, choices=sorted(check_layout.TARGETS))
    area.add_argument("--def", dest="def_path", required=True)
    area.add_argument("--lef", action="append", default=[], help="LEF files (default: the kit's and the shard's)")
    vt = commands.add_parser("slvt", help="SLVT share of a level's netlists and layouts")
    vt.add_argument("--level", required=True, choices=sorted(check_layout.TARGETS))
    vt.add_argument("--max", type=float, required=True, help="largest SLVT share in percent")
    vt.add_argument("files", nargs="+")
    skew = commands.add_parser("port-skew", help="clock arrival at the port registers, from port_skew.tcl reports")
    skew.add_argument("--level", required=True, choices=sorted(NOT_PORT_REGISTERS))
    skew.add_argument("--show", type=int, default=5, help="ports listed, largest skew first")
    skew.add_argument("reports", nargs="+")
    args = parser.parse_args()
    sys.exit({"utilization": utilization, "slvt": slvt, "port-skew": port_skew}[args.command](args))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Static IR drop of the shard and the top added per rail, at 1.25 times peak power, against 3% of the supply."""
import argparse
import json
import re
import sys

# The workload window of both power runs is the peak case (every shard
# sweeping, both feeds streaming), and a static drop scales with the current.
PEAK_MARGIN = 1.25
LIMIT_PCT = 3.0
LEVELS = ("mbo_shard", "celadon_mbo")


class ReportError(Exception):
    pass


def figure(report, name):
    """A figure of the ir check, or of the run, as a number; None when absent."""
    for figures in (report.get("checks", {}).get("ir", {}).get("figures", {}), report.get("figures", {})):
        if name in figures:
            value = figures[name]
            value = value.get("value") if isinstance(value, dict) else value
            if not isinstance(value, (int, float)) or isinstance(value, bool):
                raise ReportError(f"figure {name} is not a number: {value!r}")
            return float(value)
    return None


# the ir check's item for one rail, as sign-off 1.6d writes it:
# {"name": "drop/VDD", "status": "pass", "text": "0.36486 % (at most 0.6), 2.55 mV at ..."}
DROP_TEXT = re.compile(r"\s*(\d+(?:\.\d+)?) % ")


def rail_drops(path, level, rails):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ReportError(f"{path}: {error}")
    if report.get("top") != level:
        raise ReportError(f"{path} is a run of {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("ir", {})
    status = check.get("status")
    if status not in ("pass", "fail"):
        raise ReportError(f"{path}: the ir check did not run (status {status})")
    items = {item.get("name"): item for item in check.get("items", [])}
    drops, missing = {}, []
    for rail in rails:
        item = items.get(f"drop/{rail}")
        if item is None:
            missing.append(rail)
            continue
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise ReportError(f"{path}: item drop/{rail} reads {item.get('text')!r}, not a drop in %")
        drops[rail] = float(match.group(1))
    if missing:
        raise ReportError(f"{path} has no drop for {' or '.join(missing)}")
    worst = figure(report, "ir_drop_pct")
    if worst is not None and abs(worst - max(drops.values())) > 0.01:
        raise ReportError(f"{path}: ir_drop_pct {worst} is not the worst rail's drop {max(drops.values())}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--shard", required=True, help="report.json of the shard's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--rails", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    drops = {}
    try:
        for level, path in zip(LEVELS, (args.shard, args.top)):
            drops[level] = rail_drops(path, level, args.rails)
    except ReportError as error:
        print(f"ir_sum: cannot add the drops: {error}")
        print("ir_sum: FAIL")
        sys.exit(1)

    print(f"{'rail':6} {'shard':>7} {'top':>7} {'sum':>7} {'x1.25':>7} {'limit':>7}   (% of the supply)")
    failed = False
    for rail in args.rails:
        total = drops["mbo_shard"][rail] + drops["celadon_mbo"][rail]
        scaled = PEAK_MARGIN * total
        over = scaled > LIMIT_PCT
        failed |= over
        print(f"{rail:6} {drops['mbo_shard'][rail]:7.2f} {drops['celadon_mbo'][rail]:7.2f} {total:7.2f} "
              f"{scaled:7.2f} {LIMIT_PCT:7.2f}{'   over' if over else ''}")
    print(f"ir_sum: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Flow checks of one saved stage: the layout and every mode, each in a run of its own."""

import argparse
import glob
import os
import shlex
import subprocess
import sys
import time
import tomllib


def signoff_modes(level):
    path = f"signoff/{level}.toml"
    if not os.path.exists(path):
        return None
    with open(path, "rb") as channel:
        return [mode["name"] for mode in tomllib.load(channel).get("mode", [])]


def run_part(args, part, sdc, environment):
    """Runs one part and returns its finding lines, or a failure if it stopped."""
    result_path = os.path.join(args.out, f"{part}.result")
    log_path = os.path.join(args.out, f"{part}.log")
    if os.path.exists(result_path):
        os.remove(result_path)
    environment = dict(environment, CHECK_PART=part)
    if sdc:
        environment["CHECK_SDC"] = sdc
    with open(log_path, "w") as log:
        code = subprocess.call(shlex.split(args.pnr) + ["flow/common/checks.tcl"], stdout=log,
                               stderr=subprocess.STDOUT, env=environment)

    findings = []
    ended = None
    if os.path.exists(result_path):
        with open(result_path) as channel:
            for line in channel.read().splitlines():
                kind, _, text = line.partition(" ")
                if kind == "end":
                    ended = int(text)
                else:
                    findings.append((kind, f"{part}: {text}"))
    if ended is None:
        findings.append(("fail", f"{part}: the check stopped before its end (exit {code}), see {log_path}"))
    elif code != (1 if ended else 0):
        findings.append(("fail", f"{part}: exit {code} after {ended} failures, see {log_path}"))
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", default="final")
    parser.add_argument("--pnr", required=True, help="command that runs a layout script")
    parser.add_argument("--out", required=True)
    parser.add_argument("--sdc", nargs="+", help="mode constraints in place of constraints/LEVEL/modes/*.sdc")
    parser.add_argument("--db")
    parser.add_argument("--spef")
    parser.add_argument("--drc")
    parser.add_argument("--pending")
    parser.add_argument("--layout-only", action="store_true")
    parser.add_argument("--modes-only", action="store_true")
    parser.add_argument("--expect", help="file of lines that the failures must contain; the run then passes only if it fails")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    findings = []

    # The level's modes are its mode constraints; each mode of its sign-off
    # configuration must have one.
    if args.sdc:
        sdc_files = args.sdc
    else:
        sdc_files = sorted(glob.glob(f"constraints/{args.level}/modes/*.sdc"))
        named = signoff_modes(args.level)
        if named is None:
            findings.append(("fail", f"modes: signoff/{args.level}.toml is missing"))
        for name in named or []:
            if f"constraints/{args.level}/modes/{name}.sdc" not in sdc_files:
                findings.append(("fail", f"modes: mode {name} has no constraints/{args.level}/modes/{name}.sdc"))
    modes = {os.path.splitext(os.path.basename(path))[0]: path for path in sdc_files}
    if not modes and not args.layout_only:
        findings.append(("fail", f"modes: no mode constraints for {args.level}"))

    parts = []
    if not args.modes_only:
        parts.append(("layout", None))
    if not args.layout_only:
        parts += sorted(modes.items())

    environment = dict(os.environ, CHECK_LEVEL=args.level, CHECK_STAGE=args.stage, CHECK_OUT=args.out)
    for name, value in (("CHECK_DB", args.db), ("CHECK_SPEF", args.spef), ("CHECK_DRC", args.drc),
                        ("CHECK_PENDING", args.pending)):
        if value:
            environment[name] = value

    for kind, text in findings:
        print(f"{kind.upper():4} {text}")
    times = []
    for part, sdc in parts:
        start = time.monotonic()
        part_findings = run_part(args, part, sdc, environment)
        times.append(f"{part} {time.monotonic() - start:.0f} s")
        for kind, text in part_findings:
            print(f"{kind.upper():4} {text}", flush=True)
        findings += part_findings

    failures = [text for kind, text in findings if kind == "fail"]
    notes = [text for kind, text in findings if kind == "note"]
    print(f"flow check {args.level} {args.stage}: {len(failures)} failed, {len(notes)} notes ({', '.join(times)})")

    if args.expect:
        with open(args.expect) as channel:
            expected = [line.strip() for line in channel if line.strip() and not line.startswith("#")]
        missed = [line for line in expected if not any(line in text for text in failures)]
        for line in missed:
            print(f"case {args.expect}: no failure contains '{line}'")
        if failures and not missed:
            print(f"case {args.expect}: the check failed as expected")
            return 0
        print(f"case {args.expect}: the check did not fail as expected")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

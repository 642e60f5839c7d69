#!/usr/bin/env python3
"""Proves a level's netlist equal to its RTL with eqcheck; exits with eqcheck's code, or 9 if it could not run."""

import argparse
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
PHYSICAL_CELLS = ["TAPCELL*", "FILLER*", "DECAP*"]


def libraries(level):
    """Slow-corner Liberty of the cells and the level's macros, as the flow reads them."""
    script = (
        "source flow/common/libraries.tcl\n"
        "puts [join [cell_liberty SS] \\n]\n"
        f"foreach macro $level_macros({level}) {{ puts $lib_dir/$macro.lib }}\n"
    )
    text = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    files = text.split()
    for path in files:
        if not os.path.exists(path):
            raise SystemExit(f"equiv: library {path} is missing")
    return files


def link_tree(source, target):
    """Hard links of a folder's files, or copies across file systems."""
    for root, _, files in os.walk(source):
        folder = os.path.join(target, os.path.relpath(root, source))
        os.makedirs(folder, exist_ok=True)
        for name in files:
            try:
                os.link(os.path.join(root, name), os.path.join(folder, name))
            except OSError:
                shutil.copy2(os.path.join(root, name), os.path.join(folder, name))


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl-list", required=True, help="file with the level's sources, one a line")
    parser.add_argument("--stages", required=True, help="the synthesis run's stages, as hints")
    parser.add_argument("--run", required=True, help="run folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, help="wall-clock budget in seconds")
    args = parser.parse_args()

    with open(os.path.join(HERE, "levels.toml"), "rb") as channel:
        settings = tomllib.load(channel)[args.level]
    for path in (args.netlist, args.rtl_list, args.stages):
        if not os.path.exists(path):
            print(f"equiv {args.level}: {path} is missing")
            return 9
    with open(args.rtl_list) as channel:
        sources = channel.read().split()

    # eqcheck refuses paths through a symbolic link and inputs in its own
    # folder, so it runs in the real path of the run folder with its inputs in
    # in/ below it.
    run = os.path.realpath(args.run)
    inputs = os.path.join(run, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)
    for name in os.listdir(run):
        if name.startswith("eqcheck.work") or name in ("report.json", "eqcheck.log", "eqcheck.out", "job.yaml"):
            path = os.path.join(run, name)
            shutil.rmtree(path) if os.path.isdir(path) else os.remove(path)
    liberty = libraries(args.level)

    # reference, written from the sources with the scan outputs taken off
    reference = [
        "gatesyn", "ref", "--top", args.level, "-o", os.path.join(inputs, "ref.v"),
        "--findings", os.path.join(run, "findings.txt"), "--threads", str(args.threads),
    ]
    for path in liberty:
        reference += ["--lib", path]
    for box in settings["boxes"]:
        reference += ["--blackbox", box]
    for port in settings["removed_ports"]:
        reference += ["--remove-port", port]
    with open(os.path.join(run, "ref.log"), "w") as log:
        if subprocess.call(reference + sources, stdout=log, stderr=subprocess.STDOUT):
            print(f"equiv {args.level}: the reference was not written, see {run}/ref.log")
            return 9
    with open(os.path.join(run, "findings.txt")) as channel:
        findings = [line.split(None, 1) for line in channel if line.strip()]
    kinds = {}
    for kind, *_ in findings:
        kinds[kind] = kinds.get(kind, 0) + 1
    if "stop" in kinds:
        print(f"equiv {args.level}: the reference stopped, see {run}/findings.txt")
        return 9

    # netlist copy without the scan outputs and the cells without logic
    copy = [sys.executable, os.path.join(HERE, "netlist_copy.py"), args.netlist, os.path.join(inputs, "net.v"),
            "--top", args.level]
    for port in settings["removed_ports"]:
        copy += ["--remove-port", port]
    for pattern in PHYSICAL_CELLS:
        copy += ["--drop-cells", pattern]
    if subprocess.call(copy):
        return 9
    link_tree(args.stages, os.path.join(inputs, "stages"))

    budget = args.budget or settings["budget_wall_s"]
    constants = ", ".join(f"{name}: {value}" for name, value in settings.get("constants", {}).items())
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        f"liberty_files: {quoted(liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(settings['clocks'])}",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if "control_rule" in settings:
        job.append(f"control_rule: {settings['control_rule']}")
    with open(os.path.join(run, "job.yaml"), "w") as channel:
        channel.write("\n".join(job) + "\n")

    start = time.monotonic()
    with open(os.path.join(run, "eqcheck.out"), "w") as log:
        code = subprocess.call(["eqcheck", "--config", "job.yaml"], cwd=run, stdout=log, stderr=subprocess.STDOUT)
    wall = time.monotonic() - start

    verdict = "no report"
    why = ""
    try:
        with open(os.path.join(run, "report.json")) as channel:
            report = json.load(channel)
        verdict = report.get("verdict", verdict)
        why = report.get("why", "")
    except (OSError, ValueError):
        pass
    notes = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()) if kind in ("x", "undriven", "latch"))
    print(f"equiv {args.level}: {verdict} (exit {code}) in {wall:.0f} s of {budget} s, "
          f"netlist {args.netlist}; reference findings: {notes or 'no x or undriven'}")
    if code != 0:
        print(f"equiv {args.level}: {why}; see {run}/eqcheck.out")
    return code


if __name__ == "__main__":
    sys.exit(main())

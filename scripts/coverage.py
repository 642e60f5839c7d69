#!/usr/bin/env python3
"""Line and branch coverage of the RTL over the bench runs that design.json lists."""
import argparse
import concurrent.futures
import hashlib
import json
import re
import subprocess
import sys
import time
from pathlib import Path

HEADER = "# SystemC::Coverage-3"
POINT = re.compile(r"^C '(?P<body>[^']*)' (?P<count>\d+)$")
LINES = re.compile(r"^\d+(-\d+)?(,\d+(-\d+)?)*$")
IGNORED = ("models/", "tb/")


class CoverageError(Exception):
    pass


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_design(path):
    with open(path) as handle:
        design = json.load(handle)
    bench = design.get("bench") or {}
    runs = bench.get("plusargs") or []
    if not runs:
        raise CoverageError(f"{path}: no bench runs")
    return design, runs


# file list for the build: packages and RTL, simulation models, the bench, then its assertions
def command_files(args):
    design, _ = read_design(args.design)
    for name in design["files"] + args.model + design["bench"]["files"] + args.check:
        print(name)
    return 0


# bench runs
def run_bench(binary, plusargs, period_ns, data_arg, out_dir):
    name = run_name(plusargs)
    data = out_dir / f"{name}.dat"
    data.unlink(missing_ok=True)
    command = [str(binary), *plusargs.split(), f"+period_ns={period_ns}", f"{data_arg}{data}"]
    start = time.monotonic()
    with open(out_dir / f"{name}.log", "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    return name, code, time.monotonic() - start


def command_run(args):
    design, runs = read_design(args.design)
    period_ns = design["clocks"][0]["period_ns"]
    args.out.mkdir(parents=True, exist_ok=True)
    for old in list(args.out.glob("*.dat")) + list(args.out.glob("*.log")):
        old.unlink()
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_bench, args.binary, plusargs, period_ns, args.data_arg, args.out) for plusargs in runs]
        results = [job.result() for job in jobs]
    wall = time.monotonic() - start
    with open(args.out / "results.json", "w") as handle:
        json.dump({"runs": {name: {"exit": code, "seconds": round(seconds, 2)} for name, code, seconds in results},
                   "jobs": args.jobs, "wall_seconds": round(wall, 2)}, handle, indent=1)
    for name, code, seconds in results:
        print(f"{name:<24} exit {code:<3} {seconds:6.1f} s")
    print(f"{len(results)} runs in {wall:.1f} s, {args.jobs} at a time")
    # exit codes and verdicts are judged by the report
    return 0


# coverage data
def parse_points(path):
    with open(path, encoding="latin-1") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise CoverageError(f"{path}: not a coverage file (first line {lines[0][:60] if lines else 'missing'!r})")
    points = []
    for number, text in enumerate(lines[1:], start=2):
        match = POINT.match(text)
        if not match:
            raise CoverageError(f"{path}:{number}: unparsed line {text[:80]!r}")
        fields = {}
        for item in match.group("body").split("\x01"):
            if not item:
                continue
            key, separator, value = item.partition("\x02")
            if not separator:
                raise CoverageError(f"{path}:{number}: unparsed field {item[:40]!r}")
            fields[key] = value
        missing = [key for key in ("f", "l", "n", "t", "o") if key not in fields]
        if missing or not fields["l"].isdigit() or not fields["n"].isdigit():
            raise CoverageError(f"{path}:{number}: unparsed point {text[:80]!r}")
        if "S" in fields and not LINES.match(fields["S"]):
            raise CoverageError(f"{path}:{number}: unparsed line list {fields['S']!r}")
        points.append((fields, int(match.group("count"))))
    if not points:
        raise CoverageError(f"{path}: no coverage points")
    return points


def line_numbers(text):
    numbers = set()
    for part in text.split(","):
        low, _, high = part.partition("-")
        numbers.update(range(int(low), int(high or low) + 1))
    return numbers


# Every module is one set of points whatever its instances and parameters, so
# points are merged by their place in the source.
def merge(paths):
    merged = {}
    for path in paths:
        for fields, count in parse_points(path):
            key = (fields["f"], int(fields["l"]), int(fields["n"]), fields["t"], fields["o"])
            named = line_numbers(fields["S"]) if "S" in fields else set()
            old_count, old_named = merged.get(key, (0, set()))
            merged[key] = (old_count + count, old_named | named)
    return merged


def bench_verdict(log):
    verdict = None
    with open(log, errors="replace") as handle:
        for text in handle:
            if text.startswith("BENCH PASS"):
                verdict = "PASS"
            elif text.startswith("BENCH FAIL"):
                verdict = "FAIL"
    return verdict


# names the RTL that the figures belong to
def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(path.encode() + b"\0" + Path(path).read_bytes())
    return hasher.hexdigest()[:16]


def percent(hit, total):
    return 100.0 * hit / total if total else 100.0


def figures(counts):
    hit = sum(1 for count in counts.values() if count)
    return hit, len(counts)


def command_report(args):
    design, runs = read_design(args.design)
    rtl = [name for name in design["files"] if not name.startswith(IGNORED)]
    problems = []
    notes = []
    missing = [path for path in rtl if not Path(path).exists()]
    if missing:
        raise CoverageError(f"RTL files missing: {' '.join(missing)}")
    print(f"RTL: {len(rtl)} files of {args.design}, sha256 {digest(rtl)}")

    # every run's data, exit code and verdict
    results_path = args.runs / "results.json"
    results = json.loads(results_path.read_text())["runs"] if results_path.exists() else {}
    if not results:
        problems.append(f"no run results ({results_path})")
    data = []
    print(f"{'run':<24} {'exit':>4}  {'bench':<5} {'time':>7}")
    for plusargs in runs:
        name = run_name(plusargs)
        result = results.get(name)
        log = args.runs / f"{name}.log"
        dat = args.runs / f"{name}.dat"
        verdict = bench_verdict(log) if log.exists() else None
        seconds = f"{result['seconds']:.1f} s" if result else "-"
        print(f"{name:<24} {result['exit'] if result else '-':>4}  {verdict or 'none':<5} {seconds:>7}")
        if result is None:
            problems.append(f"run {name}: no result")
        elif result["exit"] != 0:
            problems.append(f"run {name}: exit code {result['exit']}")
        if verdict is None:
            problems.append(f"run {name}: no bench verdict in {log}")
        elif verdict == "FAIL":
            notes.append(f"run {name} ends in BENCH FAIL; its points up to the end of the run are counted")
        if dat.exists():
            data.append(dat)
        else:
            problems.append(f"run {name}: no coverage data ({dat})")
    try:
        merged = merge(data)
    except CoverageError as error:
        problems.append(str(error))
        merged = {}

    # Every point but a plain block is an arm: of an if (else if chains come as points of
    # the line page), of a ?:, or a case item.
    lines = {name: {} for name in rtl}
    branches = {name: {} for name in rtl}
    strangers = set()
    for (path, line, column, kind, label), (count, named) in merged.items():
        if path.startswith(IGNORED) or path in design["bench"]["files"]:
            continue
        if path not in lines:
            strangers.add(path)
            continue
        for number in named:
            lines[path][number] = lines[path].get(number, 0) + count
        if kind == "branch" or label != "block":
            branches[path][(line, column, kind, label)] = count
    for path in sorted(strangers):
        problems.append(f"{path}: points for a file that design.json does not list")

    print()
    print(f"{'file':<32} {'lines':>11} {'%':>6}  {'branches':>11} {'%':>6}")
    uncovered = []
    total = [0, 0, 0, 0]
    for path in rtl:
        if not lines[path] and not branches[path]:
            print(f"{path:<32} {'no points':>11}")
            if merged and path not in args.no_points:
                problems.append(f"{path}: no coverage points")
            continue
        if path in args.no_points:
            problems.append(f"{path}: listed as having no points, but has some")
        line_hit, line_count = figures(lines[path])
        branch_hit, branch_count = figures(branches[path])
        total = [total[0] + line_hit, total[1] + line_count, total[2] + branch_hit, total[3] + branch_count]
        print(f"{path:<32} {line_hit:>5}/{line_count:<5} {percent(line_hit, line_count):6.1f}  "
              f"{branch_hit:>5}/{branch_count:<5} {percent(branch_hit, branch_count):6.1f}")

        source = Path(path).read_text().splitlines()
        places = [(number, "", "line", count) for number, count in sorted(lines[path].items())]
        places += [(number, f"{column}:", label, count)
                   for (number, column, _, label), count in sorted(branches[path].items())]
        for number, column, label, count in places:
            if number > len(source):
                problems.append(f"{path}:{number}: point beyond the end of the file")
            elif not count:
                uncovered.append(f"{path}:{number}:{column} {label}: {source[number - 1].strip()}")
    for path in args.no_points:
        if path not in lines:
            problems.append(f"{path}: listed as having no points, but design.json does not list it")

    line_total = percent(total[0], total[1])
    branch_total = percent(total[2], total[3])
    print(f"{'total':<32} {total[0]:>5}/{total[1]:<5} {line_total:6.1f}  {total[2]:>5}/{total[3]:<5} {branch_total:6.1f}")
    if total[1] == 0 or total[3] == 0:
        problems.append("no line or branch points in the RTL")
    if line_total < args.min:
        problems.append(f"line coverage {line_total:.1f}% is below {args.min:g}%")
    if branch_total < args.min:
        problems.append(f"branch coverage {branch_total:.1f}% is below {args.min:g}%")

    if args.uncovered:
        args.uncovered.write_text("".join(text + "\n" for text in uncovered))
        print(f"\n{len(uncovered)} lines and arms not reached, listed in {args.uncovered}")
    for note in notes:
        print(f"note: {note}")
    for problem in problems:
        print(f"FAIL {problem}")
    print("COVERAGE " + ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files", help="file list of the coverage build")
    files.add_argument("--design", type=Path, default=Path("design.json"))
    files.add_argument("--model", action="append", default=[], help="simulation model, placed before the bench")
    files.add_argument("--check", action="append", default=[], help="assertions bound into the RTL, placed after the bench")

    run = commands.add_parser("run", help="run every bench run of design.json")
    run.add_argument("--design", type=Path, default=Path("design.json"))
    run.add_argument("--binary", type=Path, required=True)
    run.add_argument("--data-arg", required=True, help="plusarg prefix that names a run's coverage file")
    run.add_argument("--out", type=Path, required=True)
    run.add_argument("--jobs", type=int, default=4)

    report = commands.add_parser("report", help="merge the runs and report coverage per RTL file")
    report.add_argument("--design", type=Path, default=Path("design.json"))
    report.add_argument("--runs", type=Path, required=True)
    report.add_argument("--min", type=float, default=90.0)
    report.add_argument("--no-points", nargs="*", default=[], help="RTL files that must have no points")
    report.add_argument("--uncovered", type=Path)

    args = parser.parse_args()
    handlers = {"files": command_files, "run": command_run, "report": command_report}
    try:
        return handlers[args.command](args)
    except (CoverageError, OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print("COVERAGE FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Excerpt of a sign-off console log for runs/signoff/: the status line of
each check and the first item line under it, and the closing figures and
verdict lines where the run has ended, each cut to a width.

Usage: signoff_excerpt.py CONSOLE --header TEXT [--width 160] > EXCERPT

The header is written first, then 'Made by scripts/signoff_excerpt.py from
the run's console output.' and the lines. It fails on a log with no status
line.
"""
import argparse
import re
import sys
import textwrap

STATUS = re.compile(r"^(PASS|FAIL|ERROR|OPEN|N/A|SKIP|WAIVED)\s+\S+")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("console")
    parser.add_argument("--header", required=True)
    parser.add_argument("--width", type=int, default=160)
    args = parser.parse_args()
    lines = open(args.console, encoding="utf-8", errors="replace").read().splitlines()
    out = []
    first_item = False
    for line in lines:
        if STATUS.match(line):
            out.append(line[: args.width])
            first_item = True
        elif line.startswith(("figures:", "SIGNOFF ")):
            out.append(line[: args.width])
            first_item = False
        elif first_item and line.startswith(" ") and not line.strip().startswith("note:"):
            out.append(line.rstrip()[: args.width])
            first_item = False
    if not any(STATUS.match(line) for line in out):
        sys.exit(f"signoff_excerpt: no status line in {args.console}")
    header = textwrap.fill(args.header + " Made by scripts/signoff_excerpt.py from the run's console output.",
                           width=100)
    print(header)
    print()
    print("\n".join(out))


if __name__ == "__main__":
    main()

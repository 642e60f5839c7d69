#!/usr/bin/env python3
"""Copies of the SRAM Liberty views without their own power, for sign-off's power and IR analysis."""
import argparse
import os
import re
import sys

# Sign-off adds the specification's power of each macro to what its Liberty
# states, so the copies state none: the specification's figure is the whole
# macro's power for IR, leakage included.
POWER_GROUPS = ("internal_power", "leakage_power")
POWER_ATTRIBUTES = ("cell_leakage_power",)


class ViewError(Exception):
    pass


def level_macros(path):
    """SRAM names per level, as the flow's library list sets them."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(str(error))
    macros = {}
    for level, names in re.findall(r"^set level_macros\((\w+)\)\s+\{([^}]*)\}", text, re.M):
        macros[level] = names.split()
    if not macros:
        raise ViewError(f"{path} sets no level_macros")
    return macros


def strip_comments(text):
    return re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)


def group_end(text, open_brace):
    """Index just past the brace that closes the one at open_brace."""
    depth = 0
    for index in range(open_brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ViewError(f"the group at character {open_brace} is not closed")


def check_braces(text, label):
    depth = 0
    for line_number, line in enumerate(text.splitlines(), 1):
        depth += line.count("{") - line.count("}")
        if depth < 0:
            raise ViewError(f"{label}: a brace closes nothing on line {line_number}")
    if depth:
        raise ViewError(f"{label}: {'a group is' if depth == 1 else f'{depth} groups are'} not closed")


def without_power(text, label):
    plain = strip_comments(text)
    check_braces(plain, label)
    cuts = []
    for match in re.finditer(r"\b(%s)\s*\([^)]*\)\s*\{" % "|".join(POWER_GROUPS), plain):
        start = plain.rfind("\n", 0, match.start()) + 1
        if plain[start:match.start()].strip():
            start = match.start()
        end = group_end(plain, match.end() - 1)
        if plain[end:end + 1] == "\n":
            end += 1
        cuts.append((start, end))
    for match in re.finditer(r"^[ \t]*(%s)\s*:[^;\n]*;[ \t]*\n" % "|".join(POWER_ATTRIBUTES), plain, re.M):
        cuts.append((match.start(), match.end()))
    cuts.sort()
    for (_, end), (start, _) in zip(cuts, cuts[1:]):
        if start < end:
            raise ViewError(f"{label}: power groups overlap")
    pieces, last = [], 0
    for start, end in cuts:
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    return "".join(pieces), len(cuts)


def summary(text):
    """What a copy must keep: cells, pins and buses, and timing groups."""
    plain = strip_comments(text)
    return {
        "cells": re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", plain),
        "pins": len(re.findall(r"\b(?:pin|bus)\s*\(", plain)),
        "timing groups": len(re.findall(r"\btiming\s*\(\s*\)", plain)),
        "power": len(re.findall(r"\b(?:%s)\b" % "|".join(POWER_GROUPS + POWER_ATTRIBUTES), plain)),
    }


def make_view(name, source, target):
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        raise ViewError(str(error))
    before = summary(text)
    if before["cells"] != [name]:
        raise ViewError(f"{source}: cells {before['cells']}, wanted only {name}")
    if before["power"] == 0:
        raise ViewError(f"{source}: states no power, so there is nothing to take out")
    copy, removed = without_power(text, source)
    after = summary(copy)
    check_braces(strip_comments(copy), target)
    for key in ("cells", "pins", "timing groups"):
        if after[key] != before[key]:
            raise ViewError(f"{target}: {key} changed from {before[key]} to {after[key]}")
    if after["power"]:
        raise ViewError(f"{target}: {after['power']} power statements are left")
    with open(target, "w") as handle:
        handle.write(copy)
    print(f"{target}: {removed} power statements taken out; {before['pins']} pins and buses, "
          f"{before['timing groups']} timing groups kept")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True, help="folder of the kit's SRAM Liberty files")
    parser.add_argument("--libraries", default="flow/common/libraries.tcl", help="the flow's library list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", action="append", help="one SRAM (default: every one that the flow uses)")
    args = parser.parse_args()
    try:
        names = args.macro or sorted({name for names in level_macros(args.libraries).values() for name in names})
        os.makedirs(args.out, exist_ok=True)
        for name in names:
            make_view(name, os.path.join(args.lib_dir, f"{name}.lib"), os.path.join(args.out, f"{name}.lib"))
    except ViewError as error:
        print(f"macro_views: cannot make the views: {error}")
        print("macro_views: FAIL")
        sys.exit(1)
    print(f"macro_views: {len(names)} views in {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Copy of a level's netlist for the equivalence check, without the given output ports and cells."""

import argparse
import fnmatch
import re
import sys


def split_statements(body):
    """Statements of a module body, each with its closing semicolon."""
    statements = []
    start = 0
    depth = 0
    escaped = False
    for index, char in enumerate(body):
        if escaped:
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif char == ";" and depth == 0:
            statements.append(body[start:index + 1])
            start = index + 1
    tail = body[start:]
    if tail.strip():
        raise ValueError("unterminated statement at the end of the module")
    return statements


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[],
                        help="master patterns of cells without logic")
    args = parser.parse_args()

    with open(args.netlist) as channel:
        text = channel.read()

    header = re.search(r"^\s*module\s+%s\s*\(" % re.escape(args.top), text, re.MULTILINE)
    if not header:
        sys.exit(f"netlist_copy: no module {args.top} in {args.netlist}")
    close = text.index(")", header.end())
    semicolon = text.index(";", close)
    ports = [port.strip() for port in text[header.end():close].split(",")]
    end = re.compile(r"^\s*endmodule\b", re.MULTILINE).search(text, semicolon)
    if not end:
        sys.exit(f"netlist_copy: module {args.top} has no endmodule")

    for name in args.remove_port:
        if name not in ports:
            sys.exit(f"netlist_copy: {args.top} has no port {name}")
    kept_ports = [port for port in ports if port not in args.remove_port]

    body = split_statements(text[semicolon + 1:end.start()])
    wires = {statement.split()[-1].rstrip(";") for statement in body if statement.split()[:1] == ["wire"]}

    # A removed output becomes a wire, or goes where a wire of its name exists.
    dropped = {}
    turned = []
    statements = []
    for statement in body:
        words = statement.split()
        if not words:
            continue
        if words[0] == "output" and words[-1].rstrip(";") in args.remove_port:
            turned.append(words[-1].rstrip(";"))
            if turned[-1] in wires:
                continue
            statement = statement.replace("output", "wire", 1)
        elif any(fnmatch.fnmatchcase(words[0], pattern) for pattern in args.drop_cells):
            dropped[words[0]] = dropped.get(words[0], 0) + 1
            continue
        statements.append(statement)

    missing = sorted(set(args.remove_port) - set(turned))
    if missing:
        sys.exit(f"netlist_copy: no output declaration for {', '.join(missing)}")

    with open(args.output, "w") as channel:
        channel.write(text[:header.start()])
        channel.write(f"module {args.top} ({', '.join(kept_ports)});")
        channel.write("".join(statements))
        channel.write("\n")
        channel.write(text[end.start():])

    cells = ", ".join(f"{count} {master}" for master, count in sorted(dropped.items())) or "none"
    print(f"netlist_copy: {args.output}: ports taken off {', '.join(turned) or 'none'}; cells dropped: {cells}")


if __name__ == "__main__":
    main()

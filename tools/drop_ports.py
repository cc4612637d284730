#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into plain wires.

The equivalence check compares the netlist in functional mode, where scan is off.
Scan outputs are rewired by chain stitching, so they are taken off both sides.
"""

import argparse
import fnmatch
import re
import sys


def drop(text, top, patterns):
    header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top}")
    names = [name.strip() for name in header[1].split(",")]
    dropped = [name for name in names if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    if not dropped:
        sys.exit(f"drop_ports: no port of {top} matches {' '.join(patterns)}")
    kept = ", ".join(name for name in names if name not in dropped)
    body = text[header.end():]
    for name in dropped:
        declaration = re.compile(rf"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+{re.escape(name)}\s*;", re.M)
        body, count = declaration.subn(rf"\1wire\3 {name};", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: {name} is not declared as an output of {top}")
    return text[:header.start()] + f"module {top}({kept});" + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port or pattern")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop(text, args.top, args.port))


if __name__ == "__main__":
    main()

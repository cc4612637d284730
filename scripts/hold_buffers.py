#!/usr/bin/env python3
"""Count the hold buffers that repair left in a routed DEF and hold them to a bound.

Repair names each hold buffer holdN. The count fails above --max, and on a DEF
that has no COMPONENTS section or whose section ends early. A count above the
bound whose --key stands as a row of the --pending list is a listed miss: it is
printed as such, with the row, and the exit status is 4.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
HOLD = re.compile(r"^hold\d+$")


def count(def_path):
    masters = Counter()
    declared = None
    seen = 0
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            match = COMPONENT.match(line)
            if match:
                seen += 1
                if HOLD.match(match.group(1)):
                    masters[match.group(2)] += 1
    if declared is None:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    if inside or seen != declared:
        raise ValueError(f"{def_path}: {seen} components read of {declared} declared")
    return masters, seen


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--max", type=int, required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--pending", help="list of open items, one 'KEY reason' row each")
    parser.add_argument("--key", help="the row that lists this count as a miss")
    args = parser.parse_args()

    if not Path(args.def_path).is_file():
        print(f"hold buffers: {args.def_path} is missing", file=sys.stderr)
        return 1
    try:
        masters, components = count(args.def_path)
    except ValueError as error:
        print(f"hold buffers: {error}", file=sys.stderr)
        return 1
    total = sum(masters.values())
    kinds = ", ".join(f"{name} {number}" for name, number in sorted(masters.items()))
    row = None
    if total > args.max and args.pending and args.key:
        with open(args.pending) as handle:
            row = next((line.strip() for line in handle if line.split(maxsplit=1)[:1] == [args.key]), None)
    verdict = "pass" if total <= args.max else ("FAIL, a listed miss" if row else "FAIL")
    print(f"{args.level}: {total} hold buffers of {components} components ({kinds or 'none'}), "
          f"at most {args.max}: {verdict}")
    if total <= args.max:
        return 0
    if row:
        print(f"listed: {row}")
        return 4
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write a run-time copy of a macro LEF whose supply bars and obstructions keep clear of its pin edge."""

import argparse
import re
from pathlib import Path

RECT = re.compile(r"^(\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(\s+\S+\s*;.*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", required=True, help="the layer of the signal pins")
    parser.add_argument("--clearance", type=float, required=True,
                        help="least gap in um between a signal pin and any supply bar or obstruction")
    args = parser.parse_args()

    lines = Path(args.lef).read_text().splitlines()

    # the pin edge: the right-most edge of a signal pin on the layer, pins standing at the left edge
    pin_edge = None
    section = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = words[1]
        elif words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and section not in (None, "OBS", "VDD", "VSS") and layer == args.layer:
            if float(words[1]) > 0:
                raise SystemExit(f"{args.lef}: pin {section} does not stand at the left edge")
            pin_edge = max(pin_edge or 0.0, float(words[3]))
    if pin_edge is None:
        raise SystemExit(f"{args.lef}: no signal pin on {args.layer}")
    start = pin_edge + args.clearance

    out = []
    moved = 0
    section = None
    layer = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            section = words[1]
        elif words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if match and section in ("OBS", "VDD", "VSS") and layer == args.layer and float(match.group(2)) < start:
            line = f"{match.group(1)}{start:.3f}{match.group(3)}{match.group(4)}{match.group(5)}"
            moved += 1
        out.append(line)
    Path(args.out).write_text("\n".join(out) + "\n")
    print(f"{args.out}: {moved} supply and obstruction shapes on {args.layer} start at x = {start:.3f} um, "
          f"{args.clearance:g} um past the pin edge")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Hold a level's layout to the targets of the specification that sign-off does not measure."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FILL = re.compile(r"^(FILLER|DECAP)")
SLVT_MASTER = re.compile(r"_SL$")


def check_slvt(components, masters, limit, faults):
    cells = [comp["master"] for comp in components.values()
             if masters[comp["master"]]["class"] == "CORE" and not PHYSICAL_ONLY.match(comp["master"])]
    if not cells:
        faults.add("slvt", "the DEF holds no standard cells")
        return
    slvt = sum(1 for master in cells if SLVT_MASTER.search(master))
    share = slvt / len(cells)
    print(f"slvt {slvt} of {len(cells)} standard cells ({100 * share:.2f}%), taps, fillers and decaps left out, "
          f"limit {100 * limit:.0f}%")
    if share > limit:
        faults.add("slvt", f"{100 * share:.2f}% of the cells are SLVT, more than {100 * limit:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["qsch_slice", "qsch_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slvt-limit", type=float, default=0.28)
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--max-utilization", type=float, default=0.60)
    args = parser.parse_args()

    masters = floorplan.read_lef(args.lef)
    plan = json.loads(Path(args.plan).read_text())
    sections, units, die, rows = floorplan.def_sections(args.def_file)
    components = floorplan.parse_components(sections["COMPONENTS"], units)
    unknown = {comp["master"] for comp in components.values()} - set(masters)
    if unknown:
        sys.exit(f"check_targets: no LEF for {', '.join(sorted(unknown))}")
    pins = floorplan.parse_pins(sections["PINS"], units)

    # the floorplan check's own tests of utilization, channels and pin sides
    faults = floorplan.Faults()
    checked = ["slvt", "pins"]
    check_slvt(components, masters, args.slvt_limit, faults)
    if args.level == "qsch_slice":
        # fill of a routed DEF is no part of the placement's utilization
        placed = {name: comp for name, comp in components.items() if not FILL.match(comp["master"])}
        floorplan.check_utilization(args, plan, placed, masters, die, faults)
        checked.insert(1, "utilization")
    else:
        boxes = floorplan.macro_boxes(components, masters)
        floorplan.check_top_floorplan(plan, components, masters, boxes, rows, faults)
        checked.insert(1, "channels")
        checked.insert(2, "notch")
    floorplan.check_pins(args.level, pins, die, faults, plan)

    passed = faults.report(checked)
    print(f"targets {args.level}: " + ("PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

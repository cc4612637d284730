#!/usr/bin/env python3
"""Cut a block's abstract LEF to the rectilinear outline of its routed layout and add that outline as an OVERLAP shape."""

import argparse
import re
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")


def read_outline(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = tuple(int(v) for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups())
    blockages = re.search(r"^BLOCKAGES \d+ ;\n(.*?)^END BLOCKAGES", text, re.S | re.M)
    cuts = []
    for entry in blockages.group(1).split(";") if blockages else []:
        match = re.search(r"- PLACEMENT((?: \+ \S+)*) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        if not match or match.group(1):
            continue
        box = tuple(int(v) for v in match.groups()[1:])
        on_x = box[0] == die[0] or box[2] == die[2]
        on_y = box[1] == die[1] or box[3] == die[3]
        if on_x and on_y:
            cuts.append(box)
    if len(cuts) != 1:
        raise SystemExit(f"{path}: {len(cuts)} hard placement blockages hold a corner of the die, not one")
    return units, die, cuts[0]


def outline_rects(die, notch):
    """The L as two rectangles: the full-width band beside the notch, then the part beside it."""
    x0, y0, x1, y1 = die
    nx0, ny0, nx1, ny1 = notch
    band = (x0, y0, x1, ny0) if ny1 == y1 else (x0, ny1, x1, y1)
    side = (x0, ny0, nx0, ny1) if nx1 == x1 else (nx1, ny0, x1, ny1)
    return [band, side]


def clip(rect, area):
    x0, y0 = max(rect[0], area[0]), max(rect[1], area[1])
    x1, y1 = min(rect[2], area[2]), min(rect[3], area[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the writer's view, obstructed over the whole box")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout, with its notch as a hard placement blockage")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, notch = read_outline(args.def_file)
    outline = outline_rects(die, notch)

    def rect_text(indent, rect):
        return f"{indent}RECT  {' '.join(microns(v, units) for v in rect)} ;"

    out = []
    section = None
    layer = None
    layers = set()
    for line in Path(args.lef).read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            section = words[1]
        elif words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] in (["POLYGON"], ["PATH"], ["VIA"]) and section:
            raise SystemExit(f"{args.lef}: {words[0]} in {section} is not handled")
        elif section == "OBS" and words == ["END"]:
            # a reader whose technology LEF lacks the layer drops the rest of the OBS, so it goes last
            out.append("    LAYER OVERLAP ;")
            out += [rect_text("     ", rect) for rect in outline]
            section = None

        match = RECT.match(line)
        if match and section:
            rect = tuple(round(float(v) * units) for v in match.groups()[1:])
            if section != "OBS":
                if clip(rect, notch):
                    raise SystemExit(f"{args.lef}: pin {section} on {layer} reaches into the notch")
            else:
                out += [rect_text(match.group(1), part) for part in (clip(rect, area) for area in outline) if part]
                layers.add(layer)
                continue
        out.append(line)

    if not layers:
        raise SystemExit(f"{args.lef}: no obstruction to cut")
    Path(args.out).write_text("\n".join(out) + "\n")
    width = notch[2] - notch[0]
    height = notch[3] - notch[1]
    print(f"{args.out}: obstructions on {len(layers)} layers cut to the outline, the "
          f"{microns(width, units)} x {microns(height, units)} um notch at ({microns(notch[0], units)}, "
          f"{microns(notch[1], units)}) left free, OVERLAP over the L")


if __name__ == "__main__":
    main()

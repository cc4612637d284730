#!/usr/bin/env python3
"""Cut a block's abstract LEF to the rectilinear outline of its routed layout and add that outline as an OVERLAP shape."""

import argparse
import re
from pathlib import Path

RECT = re.compile(r"^(\s*)RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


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


def subtract(rects, cuts):
    """The area of the rectangles less the cuts, as rectangles: bands between the y edges, each split
    where the cuts cross it, and bands of one x span joined upward."""
    edges = sorted({y for rect in rects + cuts for y in (rect[1], rect[3])})
    bands = []
    for low, high in zip(edges, edges[1:]):
        spans = sorted((r[0], r[2]) for r in rects if r[1] <= low and r[3] >= high)
        for cut in sorted(c for c in cuts if c[1] <= low and c[3] >= high):
            spans = [part for x0, x1 in spans
                     for part in ((x0, min(x1, cut[0])), (max(x0, cut[2]), x1)) if part[0] < part[1]]
        bands += [(x0, low, x1, high) for x0, x1 in spans]
    joined = []
    for band in sorted(bands, key=lambda b: (b[0], b[2], b[1])):
        last = joined[-1] if joined else None
        if last and last[0] == band[0] and last[2] == band[2] and last[3] == band[1]:
            joined[-1] = (last[0], last[1], last[2], band[3])
        else:
            joined.append(band)
    return sorted(joined, key=lambda b: (b[1], b[0]))


def read_technology(path, units):
    """Spacing to a wide shape, wire width and fixed vias' metal by layer, from the technology LEF."""
    spacing, widths, vias = {}, {}, {}
    layer = via = via_layer = None
    in_table = in_definitions = False
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0]
        words = line.replace(";", " ").split()
        if words[:1] == ["PROPERTYDEFINITIONS"] or in_definitions:
            in_definitions = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if not words:
            continue
        if words[0] == "END" and len(words) > 1:
            layer = None if words[1] == layer else layer
            via = None if words[1] == via else via
            in_table = False
        elif words[0] == "VIA" and len(words) > 1 and layer is None and via is None:
            via = words[1]
            vias[via] = {}
        elif words[0] == "LAYER" and via is not None:
            via_layer = words[1]
        elif words[0] == "LAYER" and layer is None:
            layer = words[1]
        elif via is not None and words[0] == "RECT":
            vias[via].setdefault(via_layer, []).append(tuple(round(float(v) * units) for v in words[1:5]))
        elif layer and words[0] == "SPACINGTABLE":
            in_table = True
        elif layer and in_table and words[0] == "WIDTH":
            spacing[layer] = max([spacing.get(layer, 0)] + [round(float(v) * units) for v in words[2:]])
        elif layer and words[0] == "SPACING" and len(words) > 1:
            spacing[layer] = max(spacing.get(layer, 0), round(float(words[1]) * units))
        elif layer and words[0] == "WIDTH" and len(words) == 2:
            widths[layer] = round(float(words[1]) * units)
        if in_table and ";" in line:
            in_table = False
    return spacing, widths, vias


def read_def_vias(text, units, vias):
    """Metal by layer of the DEF's own vias, given as rectangles or made by a via rule."""
    block = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.S | re.M)
    for entry in block.group(1).split(";") if block else []:
        words = entry.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        shapes = {}
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            shapes.setdefault(layer, []).append((int(x0), int(y0), int(x1), int(y1)))
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+)\s+\+ LAYERS (\S+) \S+ (\S+)\s+\+ CUTSPACING (\d+) (\d+)\s+"
                         r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)\s+\+ ROWCOL (\d+) (\d+)", entry)
        if rule:
            if "+ ORIGIN" in entry or "+ OFFSET" in entry or "+ PATTERN" in entry:
                raise SystemExit(f"via {name}: ORIGIN, OFFSET and PATTERN are not handled")
            cut_x, cut_y, bottom, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
            half_x = (int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)) // 2
            half_y = (int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)) // 2
            shapes.setdefault(bottom, []).append((-half_x - int(bottom_x), -half_y - int(bottom_y),
                                                  half_x + int(bottom_x), half_y + int(bottom_y)))
            shapes.setdefault(top, []).append((-half_x - int(top_x), -half_y - int(top_y), half_x + int(top_x), half_y + int(top_y)))
        elif not shapes:
            raise SystemExit(f"via {name}: no rectangles and no via rule that this script reads")
        vias[name] = shapes
    return vias


def read_wires(text, layers, area, vias, widths):
    """Metal of every net on the given layers within the area, as (net, layer, rectangle)."""
    shapes = []
    for section in ("SPECIALNETS", "NETS"):
        block = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
        for entry in block.group(1).split(";\n") if block else []:
            words = entry.split()
            if not words or words[0] != "-":
                continue
            net = words[1]
            for statement in re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW\b", entry)[1:]:
                statement = re.sub(r"\+ (SHAPE|STYLE|MASK) \S+|\bTAPER(RULE \S+)?\b|\bMASK \d+\b", " ", statement)
                words = statement.split()
                if not words:
                    continue
                layer = words[0]
                width = int(words[1]) if len(words) > 1 and words[1].isdigit() else widths.get(layer, 0)
                points = []
                last = None
                for x, y in POINT.findall(statement.split("RECT")[0]):
                    last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
                    points.append(last)
                if not points:
                    continue
                found = []
                if len(points) == 1 and "RECT" in statement:
                    dx0, dy0, dx1, dy1 = (int(v) for v in re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", statement).groups())
                    found.append((layer, (points[0][0] + dx0, points[0][1] + dy0, points[0][0] + dx1, points[0][1] + dy1)))
                for start, end in zip(points, points[1:]):
                    half = width // 2
                    found.append((layer, (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
                                          max(start[0], end[0]) + half, max(start[1], end[1]) + half)))
                via_name = statement.split(")")[-1].split()
                if via_name and via_name[0] in vias:
                    x, y = points[-1]
                    for via_layer, boxes in vias[via_name[0]].items():
                        found += [(via_layer, (x + b[0], y + b[1], x + b[2], y + b[3])) for b in boxes]
                elif via_name and via_name[0] != "RECT" and not via_name[0].startswith("("):
                    raise SystemExit(f"net {net}: via {via_name[0]} is not defined")
                shapes += [(net, found_layer, rect) for found_layer, rect in found
                           if found_layer in layers and clip(rect, area)]
    return shapes


def edge_channel(pin, outline, die, notch):
    """The pin's rectangle carried on to the nearest edge of the L that faces it."""
    x0, y0, x1, y1 = pin
    edges = [
        ("x", die[0], die[1], die[3]),
        ("y", die[1], die[0], die[2]),
        ("x", die[2], die[1], notch[1]),
        ("y", die[3], die[0], notch[0]),
        ("x", notch[0], notch[1], notch[3]),
        ("y", notch[1], notch[0], notch[2]),
    ]
    best = None
    for axis, line, low, high in edges:
        across, along = ((x0, x1), (y0, y1)) if axis == "x" else ((y0, y1), (x0, x1))
        if along[0] < low or along[1] > high:
            continue
        distance = min(abs(across[0] - line), abs(across[1] - line))
        if best is None or distance < best[0]:
            channel = (min(x0, line), y0, max(x1, line), y1) if axis == "x" else (x0, min(y0, line), x1, max(y1, line))
            best = (distance, channel)
    if best is None:
        raise SystemExit(f"pin at {pin} faces no edge of the L")
    return best[1]


def microns(value, units):
    return f"{value / units:.4f}".rstrip("0").rstrip(".")


def channel_cuts(args, units, die, notch, outline):
    """Each signal pin with its channel to the edge, grown by its layer's spacing, by layer, and the
    metal of other nets inside those openings, which stays obstructed at its own size."""
    spacing, widths, vias = read_technology(args.tech_lef, units)
    pins = []
    section = layer = use = None
    for line in Path(args.lef).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            section, use = words[1], "SIGNAL"
        elif words[:1] == ["OBS"]:
            section = None
        elif section and words[:1] == ["USE"]:
            use = words[1]
        elif section and words[:1] == ["LAYER"]:
            layer = words[1]
        match = RECT.match(line)
        if match and section and use == "SIGNAL":
            pins.append((section, layer, tuple(round(float(v) * units) for v in match.groups()[1:])))
    if not pins:
        raise SystemExit(f"{args.lef}: no signal pin to open")

    cuts = {}
    for name, layer, rect in pins:
        if layer not in spacing:
            raise SystemExit(f"{args.tech_lef}: no spacing for {layer}, the layer of pin {name}")
        keep = spacing[layer]
        channel = edge_channel(rect, outline, die, notch)
        grown = (channel[0] - keep, channel[1] - keep, channel[2] + keep, channel[3] + keep)
        for part in outline:
            inside = clip(grown, part)
            if inside:
                cuts.setdefault(layer, []).append((name, inside))

    text = Path(args.def_file).read_text()
    block = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.S | re.M)
    net_of = dict(re.findall(r"^\s*- (\S+) \+ NET (\S+)", block.group(1), re.M)) if block else {}
    vias = read_def_vias(text, units, vias)
    kept = {}
    for layer, layer_cuts in cuts.items():
        area = (min(c[1][0] for c in layer_cuts), min(c[1][1] for c in layer_cuts),
                max(c[1][2] for c in layer_cuts), max(c[1][3] for c in layer_cuts))
        for net, _, rect in read_wires(text, {layer}, area, vias, widths):
            for name, cut in layer_cuts:
                inside = clip(rect, cut)
                if inside and net != net_of.get(name, name):
                    kept.setdefault(layer, set()).add(inside)
    return {layer: [cut for _, cut in layer_cuts] for layer, layer_cuts in cuts.items()}, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="the writer's view, obstructed over the whole box")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout, with its notch as a hard placement blockage")
    parser.add_argument("--open-pins", action="store_true",
                        help="clear each signal pin's layer over the pin and a channel to its edge, with the layer's spacing")
    parser.add_argument("--tech-lef", help="technology LEF, for that spacing and the vias of the wires checked")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.open_pins and not args.tech_lef:
        parser.error("--open-pins needs --tech-lef")

    units, die, notch = read_outline(args.def_file)
    outline = outline_rects(die, notch)
    cuts, kept = {}, {}
    if args.open_pins:
        cuts, kept = channel_cuts(args, units, die, notch, outline)
    kept_counts = {layer: len(shapes) for layer, shapes in kept.items()}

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
                parts = [part for part in (clip(rect, area) for area in outline) if part]
                if layer in cuts:
                    parts = subtract(parts, cuts[layer])
                parts += sorted(kept.pop(layer, []))
                out += [rect_text(match.group(1), part) for part in parts]
                layers.add(layer)
                continue
        out.append(line)

    if not layers:
        raise SystemExit(f"{args.lef}: no obstruction to cut")
    if set(cuts) - layers:
        raise SystemExit(f"{args.lef}: no obstruction on {' '.join(sorted(set(cuts) - layers))} to open for the pins")
    Path(args.out).write_text("\n".join(out) + "\n")
    width = notch[2] - notch[0]
    height = notch[3] - notch[1]
    for layer, layer_cuts in sorted(cuts.items()):
        print(f"{args.out}: {layer} opened over {len(layer_cuts)} pins and their channels to the edge, "
              f"{kept_counts.get(layer, 0)} shapes of other nets in the openings kept as obstructions")
    print(f"{args.out}: obstructions on {len(layers)} layers cut to the outline, the "
          f"{microns(width, units)} x {microns(height, units)} um notch at ({microns(notch[0], units)}, "
          f"{microns(notch[1], units)}) left free, OVERLAP over the L")


if __name__ == "__main__":
    main()

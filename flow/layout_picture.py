#!/usr/bin/env python3
"""Draw a routed GDS as a small PNG of its floorplan: blocks, memories and channels over dimmed wiring."""

import argparse
import os
import re
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

LAYER_PROPERTIES = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/KLayout/asap7.lyp")

# drawn metal from M2 up, dark enough that outlines and names stay readable
WIRING = {"M2": (20, 0x18244c), "M3": (30, 0x14401c), "M4": (40, 0x40380c), "M5": (50, 0x481414),
          "M6": (60, 0x401844), "M7": (70, 0x0c3c3c), "M8": (80, 0x40280c), "M9": (90, 0x383838)}
SUPPLY_COLOUR = 0x2a2a2a

PARTITION_COLOUR = 0x40e0ff
MACRO_COLOUR = 0xffd040
CHANNEL_COLOUR = 0xff50ff
AREA_COLOUR = 0x80ff80
MARK_COLOUR = 0xff3030
TEXT_COLOUR = 0xffffff

OUTLINE_LAYER = 1000
MACRO_LAYER = 1001
CHANNEL_LAYER = 1002
AREA_LAYER = 1003
TEXT_LAYER = 1004
MARK_LAYER = 1005


def read_sizes(paths):
    """Sizes of the LEF macros of class BLOCK, the memories and hardened partitions."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) == 2:
                name, size, block = words[1], None, False
            elif name and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif name and words[:2] == ["CLASS", "BLOCK"]:
                block = True
            elif name and words == ["END", name]:
                if block and size:
                    sizes[name] = size
                name = None
    return sizes


def read_floorplan(def_path, sizes):
    """Placed LEF macros as (name, master, box), the rows' bounding box and hard placement blockages, in um."""
    blocks = []
    rows = db.DBox()
    blockages = []
    units = 1000
    section = None
    with open(def_path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                x, y, count, step = int(words[3]) / units, int(words[4]) / units, int(words[7]), int(words[11]) / units
                rows += db.DBox(x, y, x + count * step, y)
            elif section == "COMPONENTS":
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not found or found.group(2) not in sizes:
                    continue
                name, master, x, y, orient = found.groups()
                width, height = sizes[master]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0, y0 = int(x) / units, int(y) / units
                blocks.append((name.replace("\\", ""), master, db.DBox(x0, y0, x0 + width, y0 + height)))
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"] and "SOFT" not in words:
                corners = [int(value) / units for value in re.findall(r"-?\d+", line)]
                blockages.append(db.DBox(*corners[:4]))
            if words[0] == "NETS":
                break
    return blocks, rows, blockages


def marked_groups(def_path, pattern):
    """Centres of the groups of placed cells whose names match pattern, grouped by its first field."""
    cells = {}
    units = 1000
    section = False
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                found = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                group = found and re.match(pattern, found.group(1))
                if group:
                    cells.setdefault(group.group(1), []).append((int(found.group(2)) / units, int(found.group(3)) / units))
    return [db.DPoint(sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for points in cells.values()]


def channels(boxes, widest):
    """Gaps of at most widest um between two boxes that face each other with nothing between."""
    found = []
    for first in boxes:
        for second in boxes:
            gap = second.left - first.right
            low, high = max(first.bottom, second.bottom), min(first.top, second.top)
            if 0 < gap <= widest and high > low:
                found.append(db.DBox(first.right, low, second.left, high))
            gap = second.bottom - first.top
            low, high = max(first.left, second.left), min(first.right, second.right)
            if 0 < gap <= widest and high > low:
                found.append(db.DBox(low, first.top, high, second.bottom))
    return [box for box in found if not any(box.overlaps(other) for other in boxes)]


def open_area(boxes, bound):
    """Largest rectangle inside bound that overlaps none of the boxes, from their edges."""
    xs = sorted({bound.left, bound.right} | {edge for box in boxes for edge in (box.left, box.right)
                                              if bound.left < edge < bound.right})
    ys = sorted({bound.bottom, bound.top} | {edge for box in boxes for edge in (box.bottom, box.top)
                                              if bound.bottom < edge < bound.top})
    best = None
    for i, left in enumerate(xs):
        for right in xs[i + 1:]:
            for j, bottom in enumerate(ys):
                for top in ys[j + 1:]:
                    candidate = db.DBox(left, bottom, right, top)
                    if any(candidate.overlaps(box) for box in boxes):
                        break
                    if best is None or candidate.area() > best.area():
                        best = candidate
    return best


def short_name(instance):
    # memories sit behind a wrapper, whose instance is the name that the plan uses
    return instance.split(".")[0].split("/")[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layers", default=LAYER_PROPERTIES)
    parser.add_argument("--partition", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--supply-layer", action="append", default=[], help="layer that holds supply straps only")
    parser.add_argument("--widest-channel", type=float, default=12.0)
    parser.add_argument("--logic", default="", help="name of the largest open area of the rows")
    parser.add_argument("--north", default="", help="name of the band above the macros")
    parser.add_argument("--blockage", default="", help="name of the hard placement blockages")
    parser.add_argument("--mark", default="", help="pattern of cell names, grouped by its first field, drawn as dots")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    blocks, rows, blockages = read_floorplan(args.def_file, sizes)
    partitions = [block for block in blocks if block[1] in args.partition]
    macros = [block for block in blocks if block[1] not in args.partition]

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("grid-show-ruler", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#%06x" % TEXT_COLOUR)
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.load_layout(args.gds, True)
    layout = view.cellview(0).layout()
    top = layout.top_cell()
    die = top.dbbox()
    scale = args.width / die.width()

    def layer(number):
        return top.shapes(layout.layer(db.LayerInfo(number, 0)))

    # text height in pixels, shrunk until the text fits its box
    def label(text, box, pixels, rotate=False):
        along, across = (box.height(), box.width()) if rotate else (box.width(), box.height())
        pixels = min(pixels, 0.8 * across * scale, 0.9 * along * scale / (0.75 * len(text)))
        if rotate:
            trans = db.DTrans(db.DTrans.R90, db.DVector(box.center().x, box.center().y))
        else:
            trans = db.DTrans(db.DVector(box.center().x, box.center().y))
        shape = db.DText(text, trans, pixels / scale, 2)
        shape.halign = db.HAlign.HAlignCenter
        shape.valign = db.VAlign.VAlignCenter
        layer(TEXT_LAYER).insert(shape)

    # blocks: hardened partitions first, then memories
    for name, master, box in partitions:
        layer(OUTLINE_LAYER).insert(box)
        label(name, box, 20)
    for name, master, box in macros:
        layer(MACRO_LAYER).insert(box)
        label(short_name(name), box, 14, rotate=box.height() > 2 * box.width())

    # channels between partitions, or between memories in a level without partitions
    outlines = [box for _, _, box in (partitions or macros)]
    gaps = channels(outlines, args.widest_channel)
    for box in gaps:
        layer(CHANNEL_LAYER).insert(box)
        upright = box.height() > box.width()
        label("%.2f um" % (box.width() if upright else box.height()), box, 13, rotate=upright)

    # standard-cell areas and blockages named by the caller
    taken = [box for _, _, box in blocks] + gaps + blockages
    if args.north and macros:
        band = db.DBox(die.left, max(box.top for _, _, box in macros), die.right, die.top)
        layer(AREA_LAYER).insert(band)
        label(args.north, band, 16)
        rows = rows & db.DBox(rows.left, rows.bottom, rows.right, band.bottom)
    if args.logic:
        area = open_area(taken, rows)
        layer(AREA_LAYER).insert(area)
        label(args.logic, area, 16)
    if args.blockage:
        for box in blockages:
            layer(AREA_LAYER).insert(box)
            label(args.blockage, box, 16)

    # marked groups of cells (the spare islands) as small squares
    if args.mark:
        half = 4 / scale
        for centre in marked_groups(args.def_file, args.mark):
            layer(MARK_LAYER).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    view.add_missing_layers()
    view.load_layer_props(args.layers, True)
    view.max_hier()
    supply = {WIRING[name][0] for name in args.supply_layer}
    wiring = {number: colour for number, colour in WIRING.values()}
    overlay = {OUTLINE_LAYER: (PARTITION_COLOUR, 1, 3), MACRO_LAYER: (MACRO_COLOUR, 1, 2),
               CHANNEL_LAYER: (CHANNEL_COLOUR, 5, 1), AREA_LAYER: (AREA_COLOUR, 1, 1), TEXT_LAYER: (TEXT_COLOUR, 1, 1),
               MARK_LAYER: (MARK_COLOUR, 0, 1)}
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current()
        number = properties.source_layer
        properties.visible = properties.source_datatype == 0 and (number in wiring or number in overlay)
        if properties.visible and number in overlay:
            colour, dither, frame = overlay[number]
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = dither
            properties.width = frame
            properties.transparent = dither == 1
        elif properties.visible:
            # supply-only layers are drawn as faint outlines, so that the blocks under them show
            colour = SUPPLY_COLOUR if number in supply else wiring[number]
            properties.frame_color = colour
            properties.fill_color = colour
            properties.dither_pattern = 1 if number in supply else 0
        view.set_layer_properties(layers, properties)
        layers.next()

    view.zoom_box(die)
    height = max(1, round(args.width * die.height() / die.width()))
    view.save_image(args.out, args.width, height)
    print(f"picture: {args.out} ({args.width} x {height})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Write the outline and pin tables of the integration notes from the routed top's DEF and its abstract view."""

import argparse
import re
import sys
from pathlib import Path

GROUPS = [
    ("``ingress_valid``, ``ingress_ready``, ``ingress_data[63:0]``", r"^ingress_"),
    ("``dispatch_valid``, ``dispatch_ready``, ``dispatch_data[47:0]``", r"^dispatch_"),
    ("``clk_core``", r"^clk_core$"),
    ("``clk_ref``, ``rst_core_n``, ``rst_ref_n``, ``scan_en``, ``scan_in[19:0]``, ``scan_out[19:0]``",
     r"^(clk_ref|rst_core_n|rst_ref_n|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$"),
    ("``VDD``", r"^VDD$"),
    ("``VSS``", r"^VSS$"),
]


def fail(message):
    sys.exit(f"outline_table: {message}")


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        fail(f"the DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


def read_layout(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups()]

    # the notch is the one hard placement blockage on a corner of the die
    notches = []
    for entry in section(text, "BLOCKAGES"):
        match = re.search(r"- PLACEMENT((?: \+ \S+)*) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        if match and not match.group(1):
            box = [int(v) for v in match.groups()[1:]]
            if box[2] == die[2] and box[3] == die[3]:
                notches.append(box)
    if len(notches) != 1:
        fail(f"{len(notches)} hard placement blockages hold the die's northeast corner, not one")

    pins = {}
    for entry in section(text, "PINS"):
        name = entry.split()[1]
        for port in re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]:
            place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place:
                fail(f"pin {name} is not placed")
            if place.group(3) != "N":
                fail(f"pin {name} has orientation {place.group(3)}, which this script does not turn")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                pins.setdefault(name, []).append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        if name not in pins:
            fail(f"pin {name} has no shape")

    rails = []
    for entry in section(text, "SPECIALNETS"):
        net = entry.split()[1]
        for layer, width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE FOLLOWPIN \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            rails.append((net, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
    return units, die, notches[0], pins, rails


def read_view(path):
    """Pin shapes and obstructions by layer of the abstract view, in microns."""
    pins, obstructions = {}, {}
    section = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            section = words[1]
        elif words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["LAYER"] and section:
            layer = words[1]
        elif words[:1] == ["RECT"] and section:
            values = words[3:7] if words[1] == "MASK" else words[1:5]
            rect = tuple(float(value) for value in values)
            if section == "OBS":
                obstructions.setdefault(layer, []).append(rect)
            else:
                pins.setdefault(section, []).append((layer, rect))
        elif words[:1] in (["POLYGON"], ["PATH"], ["VIA"]) and section:
            fail(f"{path}: {words[0]} in {section} is not read")
    return pins, obstructions


def distance(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--view", required=True, help="the abstract view written from that layout")
    parser.add_argument("--run", required=True, help="the run whose layout the DEF is")
    parser.add_argument("--command", required=True, help="the command that writes the file, for its first lines")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, notch, pins, rails = read_layout(args.def_file)
    view_pins, obstructions = read_view(args.view)
    for name, shapes in pins.items():
        in_layout = sorted((layer, tuple(round(v / units, 3) for v in rect)) for layer, *rect in shapes)
        in_view = sorted((layer, tuple(round(v, 3) for v in rect)) for layer, rect in view_pins.get(name, []))
        if in_layout != in_view:
            fail(f"pin {name} is {in_view} in the view and {in_layout} in the layout")

    def um(value):
        return f"{value / units:.3f}"

    width, height = die[2] - die[0], die[3] - die[1]
    notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
    box_area = width * height / units ** 2
    outline_area = box_area - notch_width * notch_height / units ** 2

    # the row boundary on the notch's south edge
    edge_rails = sorted({(net, layer, rail_width) for net, layer, rail_width, x0, y0, x1, y1 in rails
                         if y0 == y1 == notch[1] and max(x0, x1) > notch[0]})
    if not edge_rails:
        fail("no supply rail runs along the notch's south edge")
    rail_nets = sorted({net for net, _, _ in edge_rails})
    rail_layers = sorted({layer for _, layer, _ in edge_rails})
    rail_width = max(rail_width for _, _, rail_width in edge_rails)

    # edges of the L, each as a line and the span along it
    edges = [
        ("west", "x", die[0], die[1], die[3]),
        ("south", "y", die[1], die[0], die[2]),
        ("east, under the notch", "x", die[2], die[1], notch[1]),
        ("north, west of the notch", "y", die[3], die[0], notch[0]),
        ("the notch's west-facing edge", "x", notch[0], notch[1], notch[3]),
        ("the notch's south edge", "y", notch[1], notch[0], notch[2]),
    ]

    rows = []
    grouped = set()
    for label, pattern in GROUPS:
        names = sorted(name for name in pins if re.match(pattern, name))
        if not names:
            fail(f"no pin matches {pattern}")
        grouped.update(names)
        shapes = [shape for name in names for shape in pins[name]]
        layers = sorted({shape[0] for shape in shapes})
        box = [min(s[1] for s in shapes), min(s[2] for s in shapes), max(s[3] for s in shapes), max(s[4] for s in shapes)]
        if label in ("``VDD``", "``VSS``"):
            widths = sorted({s[3] - s[1] for s in shapes})
            starts = sorted(s[1] for s in shapes)
            pitch = min(b - a for a, b in zip(starts, starts[1:]))
            rows.append([label, f"over the L, {len(shapes)} straps {'/'.join(um(w) for w in widths)} um wide",
                         ", ".join(layers), f"x = {um(box[0])} to {um(box[2])}, y = {um(box[1])} to {um(box[3])}",
                         um(pitch), "-", "-", "-"])
            continue

        def distance_to(edge):
            _, axis, line, low, high = edge
            across, along = ((box[0], box[2]), (box[1], box[3])) if axis == "x" else ((box[1], box[3]), (box[0], box[2]))
            if along[0] < low or along[1] > high:
                return None
            return min(abs(across[0] - line), abs(across[1] - line))

        distance_to_edge, edge = min((distance_to(e), e[0]) for e in edges if distance_to(e) is not None)
        centers = sorted(((s[1] + s[3]) / 2, (s[2] + s[4]) / 2) for s in shapes)
        axis = next(e[1] for e in edges if e[0] == edge)
        along = sorted(c[1] if axis == "x" else c[0] for c in centers)
        pitch = um(min(b - a for a, b in zip(along, along[1:]))) if len(along) > 1 else "-"
        # the view's opening: its clearance to the wide obstruction, and the wires of other nets kept
        # obstructed at their own width inside it
        wide, narrow = None, []
        for name in names:
            for layer, rect in view_pins[name]:
                pin_width = min(rect[2] - rect[0], rect[3] - rect[1])
                for obstruction in obstructions.get(layer, []):
                    gap = distance(rect, obstruction)
                    if min(obstruction[2] - obstruction[0], obstruction[3] - obstruction[1]) > pin_width + 1e-6:
                        wide = gap if wide is None else min(wide, gap)
                    else:
                        narrow.append((gap, layer, obstruction))
        inside = {(layer, shape) for gap, layer, shape in narrow if wide is not None and gap < wide - 1e-6}
        rows.append([label, edge, ", ".join(layers),
                     f"x = {um(box[0])} to {um(box[2])}, y = {um(box[1])} to {um(box[3])}", pitch, um(distance_to_edge),
                     "-" if wide is None else f"{wide:.3f}", str(len(inside))])
    stray = sorted(set(pins) - grouped)
    if stray:
        fail(f"pins in no group: {' '.join(stray)}")

    lines = [
        f".. Generated by scripts/outline_table.py ({args.command}) from the DEF and the abstract view of the routed top.",
        ".. Edit the script, not this file.",
        "",
        f"The outline and pins below are read from the routed top of run ``{args.run}`` and its abstract view. The "
        "outline and the order and tracks of the pins are frozen, so every later layout keeps them. Coordinates are "
        "in um from the southwest corner of the box.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Item",
        "     - Figure",
        "   * - box",
        f"     - {um(width)} x {um(height)} um ({box_area:,.1f} um2)",
        "   * - notch, at the northeast corner",
        f"     - {um(notch_width)} x {um(notch_height)} um, from x = {um(notch[0])} um and y = {um(notch[1])} um",
        "   * - L",
        f"     - {outline_area:,.1f} um2",
        "   * - supply rail on the notch's south edge",
        f"     - {', '.join(rail_nets)} on {' and '.join(rail_layers)}, {um(rail_width)} um wide, centered on "
        f"y = {um(notch[1])} um",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Pins",
        "     - Edge",
        "     - Layer",
        "     - Bounding box of the pin shapes",
        "     - Least pitch (um)",
        "     - Back from the edge (um)",
        "     - Opening of the pin layer (um)",
        "     - Shapes of other nets in the opening",
    ]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"{args.out}: outline and {len(grouped)} pins of run {args.run}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Compare two GDS files layer by layer and fail where a frozen layer differs."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

LAYER_SOURCE = re.compile(r"\s*(\d+)/(\d+)")
LAYER_NAME = re.compile(r"\s*\d+\s*/\s*\d+\s*(.*)")
STACK_NAME = re.compile(r"([MV])(\d+)$", re.IGNORECASE)
DEFAULT_FROZEN = "below-M1"


def read_layer_names(path):
    """Name of each layer/datatype, and the short and full name of each layer number, from a KLayout layer properties file."""
    names = {}
    numbers = {}
    titles = {}
    for node in ElementTree.parse(path).getroot().iter("properties"):
        source = LAYER_SOURCE.match(node.findtext("source") or "")
        if not source:
            continue
        key = (int(source.group(1)), int(source.group(2)))
        text = node.findtext("name") or ""
        match = LAYER_NAME.match(text)
        name = (match.group(1) if match else text).strip()
        if not name:
            continue
        names.setdefault(key, name)
        numbers.setdefault(key[0], name.split()[0])
        titles.setdefault(key[0], name)
    if not names:
        sys.exit(f"{path}: no layers read")
    return names, numbers, titles


def layer_label(key, names, titles):
    """The layer's name, or for a datatype that the map leaves unnamed, its layer's first name."""
    if key in names:
        return names[key]
    if key[0] in titles:
        return f"{titles[key[0]]}, {key[1]}"
    return "unmapped"


def stack_rank(base):
    """Position in the stack: V0 0, M1 1, V1 2, M2 3 and so on; every other layer -1."""
    match = STACK_NAME.match(base or "")
    if not match:
        return -1
    level = int(match.group(2))
    return 2 * level if match.group(1).upper() == "V" else 2 * level - 1


def frozen_rule(spec, numbers):
    """A test of (layer, datatype) for a list such as 'below-M1', 'M2-and-below,LVT' or '12/0'."""
    by_name = {}
    for number, base in numbers.items():
        by_name.setdefault(base.lower(), set()).add(number)

    def rank_of(name):
        rank = stack_rank(name)
        if rank < 0 or name.lower() not in by_name:
            sys.exit(f"--frozen: {name} is no metal or via of the layer map")
        return rank

    tests = []
    for item in re.split(r"[,\s]+", spec.strip()):
        if not item or item == "none":
            continue
        if item == "base":
            tests.append(lambda key, base, rank: rank < 0)
        elif item.startswith("below-"):
            limit = rank_of(item[len("below-"):])
            tests.append(lambda key, base, rank, limit=limit: rank < limit)
        elif item.endswith("-and-below"):
            limit = rank_of(item[: -len("-and-below")])
            tests.append(lambda key, base, rank, limit=limit: rank <= limit)
        elif re.fullmatch(r"\d+/\d+", item):
            pair = tuple(int(part) for part in item.split("/"))
            tests.append(lambda key, base, rank, pair=pair: key == pair)
        elif re.fullmatch(r"\d+", item):
            tests.append(lambda key, base, rank, number=int(item): key[0] == number)
        elif item.lower() in by_name:
            tests.append(lambda key, base, rank, layers=by_name[item.lower()]: key[0] in layers)
        else:
            sys.exit(f"--frozen: {item} is not in the layer map")

    def frozen(key):
        base = numbers.get(key[0])
        rank = stack_rank(base) if base else -1
        return any(test(key, base, rank) for test in tests)

    return frozen


def read_gds(path, top_name):
    if not Path(path).is_file():
        sys.exit(f"{path}: no such file")
    layout = db.Layout()
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"{path}: {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def used_layers(layout, top):
    """Layer index of every layer/datatype with a shape under the top cell."""
    layers = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty() or not top.shapes(index).is_empty():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = index
    return layers


def placements(layout, cell):
    """The cell's instances as a multiset of child name and placement in microns."""
    found = Counter()
    for instance in cell.each_inst():
        trans = instance.dcplx_trans
        key = (layout.cell(instance.cell_index).name, round(trans.disp.x, 6), round(trans.disp.y, 6),
               round(trans.angle, 6), trans.is_mirror(), round(trans.mag, 9))
        if instance.is_regular_array():
            key += (round(instance.da.x, 6), round(instance.da.y, 6), round(instance.db.x, 6),
                    round(instance.db.y, 6), instance.na, instance.nb)
        found[key] += 1
    return found


def own_texts(cell, index, dbu):
    if index is None:
        return Counter()
    return Counter((text.string, round(text.x * dbu, 6), round(text.y * dbu, 6))
                   for text in db.Texts(cell.shapes(index)).each())


def flat_texts(top, index, dbu):
    if index is None:
        return Counter()
    return Counter((text.string, round(text.x * dbu, 6), round(text.y * dbu, 6))
                   for text in db.Texts(top.begin_shapes_rec(index)).each())


def cell_compare(sides, keys):
    """Layers proved equal cell by cell, and the text differences found there.

    A layer is equal when every cell under both tops draws the same own shapes
    and texts on it and places the same instances. An instance that only one
    side places marks every layer that its subtree draws."""
    (layout_a, top_a, layers_a), (layout_b, top_b, layers_b) = sides
    scale = db.ICplxTrans(layout_b.dbu / layout_a.dbu)
    suspect = set()
    text_changes = Counter()

    cells_a = {layout_a.cell(index).name: layout_a.cell(index) for index in top_a.called_cells()}
    cells_b = {layout_b.cell(index).name: layout_b.cell(index) for index in top_b.called_cells()}
    cells_a[top_a.name] = top_a
    cells_b[top_b.name] = top_b
    if top_a.name != top_b.name:
        cells_b[top_a.name] = cells_b.pop(top_b.name)

    # instances
    for name in cells_a.keys() & cells_b.keys():
        before = placements(layout_a, cells_a[name])
        after = placements(layout_b, cells_b[name])
        if before == after:
            continue
        for layout, cells, layers, moved in ((layout_a, cells_a, layers_a, before - after),
                                             (layout_b, cells_b, layers_b, after - before)):
            for child in {key[0] for key in moved}:
                cell = cells.get(child) or layout.cell(child)
                for key, index in layers.items():
                    if not cell.bbox(index).empty():
                        suspect.add(key)

    # own shapes and texts
    for name in cells_a.keys() & cells_b.keys():
        cell_a = cells_a[name]
        cell_b = cells_b[name]
        for key in keys:
            if key in suspect:
                continue
            index_a = layers_a.get(key)
            index_b = layers_b.get(key)
            empty_a = index_a is None or cell_a.shapes(index_a).is_empty()
            empty_b = index_b is None or cell_b.shapes(index_b).is_empty()
            if empty_a and empty_b:
                continue
            region_a = db.Region() if empty_a else db.Region(cell_a.shapes(index_a))
            region_b = db.Region() if empty_b else db.Region(cell_b.shapes(index_b)).transformed(scale)
            if not (region_a ^ region_b).is_empty():
                suspect.add(key)
            texts_a = own_texts(cell_a, index_a, layout_a.dbu)
            texts_b = own_texts(cell_b, index_b, layout_b.dbu)
            if texts_a != texts_b:
                text_changes[key] += sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    return suspect, text_changes


def xor_area(sides, key):
    """Area in square microns of the XOR of the two flattened top cells on one layer, and the texts that differ."""
    (layout_a, top_a, layers_a), (layout_b, top_b, layers_b) = sides
    index_a = layers_a.get(key)
    index_b = layers_b.get(key)
    region_a = db.Region(top_a.begin_shapes_rec(index_a)) if index_a is not None else db.Region()
    region_b = db.Region(top_b.begin_shapes_rec(index_b)) if index_b is not None else db.Region()
    if layout_a.dbu != layout_b.dbu:
        region_b = region_b.transformed(db.ICplxTrans(layout_b.dbu / layout_a.dbu))
    difference = region_a ^ region_b
    texts_a = flat_texts(top_a, index_a, layout_a.dbu)
    texts_b = flat_texts(top_b, index_b, layout_b.dbu)
    texts = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    return difference.area() * layout_a.dbu * layout_a.dbu, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("from_gds", help="the reference GDS")
    parser.add_argument("to_gds", help="the GDS compared with it")
    parser.add_argument("--top", help="top cell of both files, where a file has several")
    default_layers = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/KLayout/asap7.lyp"
    parser.add_argument("--layers", default=str(default_layers), help="KLayout layer properties file of the PDK")
    parser.add_argument("--frozen", default=DEFAULT_FROZEN,
                        help="layers that must not differ, comma separated: a name (M2, Nselect), a number, "
                             "L/D, NAME-and-below, below-NAME, base (every layer that is no metal or via, "
                             f"unmapped ones too) or none; default {DEFAULT_FROZEN}")
    parser.add_argument("--xor-all", action="store_true", help="XOR every layer, without the cell by cell pass")
    parser.add_argument("--report", help="file for a copy of the table")
    args = parser.parse_args()

    start = time.monotonic()
    if not Path(args.layers).is_file():
        sys.exit(f"{args.layers}: no layer properties file")
    names, numbers, titles = read_layer_names(args.layers)
    frozen = frozen_rule(args.frozen, numbers)

    layout_a, top_a = read_gds(args.from_gds, args.top)
    layout_b, top_b = read_gds(args.to_gds, args.top)
    sides = ((layout_a, top_a, used_layers(layout_a, top_a)), (layout_b, top_b, used_layers(layout_b, top_b)))
    keys = sorted(sides[0][2].keys() | sides[1][2].keys())

    # cell by cell first, XOR of the flattened tops where that finds a difference
    if args.xor_all:
        suspect, text_changes = set(keys), Counter()
    else:
        suspect, text_changes = cell_compare(sides, keys)

    lines = [f"{'layer':<8} {'name':<20} {'frozen':<6} {'result':<8} {'method':<6} {'area_um2':>12} {'texts':>6}"]
    changed = []
    frozen_changed = []
    for key in keys:
        label = layer_label(key, names, titles)
        if key in suspect:
            area, texts = xor_area(sides, key)
            method = "xor"
        else:
            area, texts = 0.0, text_changes[key]
            method = "cells"
        differs = area > 0.0 or texts > 0
        if differs:
            changed.append(key)
            if frozen(key):
                frozen_changed.append(f"{key[0]}/{key[1]} {label}")
        lines.append(f"{key[0]:>3}/{key[1]:<4} {label:<20} {'yes' if frozen(key) else 'no':<6} "
                     f"{'differs' if differs else 'same':<8} {method:<6} {area:>12.6f} {texts:>6}")

    lines.append(f"{args.from_gds} ({top_a.name}) against {args.to_gds} ({top_b.name}): "
                 f"{len(keys)} layers, {len(changed)} differ, {len(frozen_changed)} frozen ({args.frozen}) differ, "
                 f"{time.monotonic() - start:.0f} s")
    if frozen_changed:
        lines.append("FAIL frozen layers differ: " + ", ".join(frozen_changed))
    else:
        lines.append("PASS no frozen layer differs")

    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if frozen_changed else 0


if __name__ == "__main__":
    sys.exit(main())

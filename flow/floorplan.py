#!/usr/bin/env python3
"""Derive a level's outline and macro slots from its synthesized netlist."""

import argparse
import json
import math
import re
import sys
from collections import Counter
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
X_GRID = 0.432
Y_GRID = 2.16

SCAN_TWIN = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")

HORIZONTAL_TRACKS_PER_UM = 7 / ROW_HEIGHT + 1 / M4_PITCH
VERTICAL_TRACKS_PER_UM = 1 / 0.036 + 1 / M4_PITCH
OVER_MACRO_VERTICAL_PER_UM = 1 / M4_PITCH


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                pins[name] = {}
            elif name and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "USE":
                pins[name][pin] = words[1].rstrip(";")
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def count_masters(netlist, known):
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    counts = Counter()
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in known:
            counts[match.group(1)] += 1
    return counts


def measure(netlist, sizes):
    counts = count_masters(netlist, sizes)
    if not counts:
        sys.exit(f"floorplan: no known cells in {netlist}")
    cell_area = 0.0
    scan_area = 0.0
    macros = Counter()
    flops = 0
    for master, count in counts.items():
        width, height = sizes[master]
        if height > 10 * ROW_HEIGHT:
            macros[master] += count
            continue
        area = width * height
        twin = SCAN_TWIN.match(master)
        if twin:
            flops += count
            twin_name = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
            if twin_name not in sizes:
                sys.exit(f"floorplan: no LEF size for the scan twin {twin_name}")
            scan_area += count * (sizes[twin_name][0] * sizes[twin_name][1] - area)
        cell_area += count * area
    macro_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in macros.items())
    return {
        "cells": sum(n for m, n in counts.items() if m not in macros),
        "flops": flops,
        "cell_area": round(cell_area, 2),
        "scan_area": round(scan_area, 2),
        "macros": dict(macros),
        "macro_area": round(macro_area, 2),
    }


def capacity(box, macro_boxes, vertical):
    """Average tracks per um across a box, less the layers that macros block."""
    x0, y0, x1, y1 = box
    span = (x1 - x0) if not vertical else (y1 - y0)
    if span <= 0:
        return VERTICAL_TRACKS_PER_UM if vertical else HORIZONTAL_TRACKS_PER_UM
    blocked = 0.0
    for mx0, my0, mx1, my1 in macro_boxes:
        if vertical:
            if mx0 < x1 and mx1 > x0:
                blocked += max(0.0, min(y1, my1) - max(y0, my0))
        else:
            if my0 < y1 and my1 > y0:
                blocked += max(0.0, min(x1, mx1) - max(x0, mx0))
    share = min(1.0, blocked / span)
    if vertical:
        return VERTICAL_TRACKS_PER_UM * (1 - share) + OVER_MACRO_VERTICAL_PER_UM * share
    return max(HORIZONTAL_TRACKS_PER_UM * (1 - share), 1.0)


def wiring_cost(nets, macro_boxes):
    """Capacity-weighted bounding-box cost, after the FPGA placement paper."""
    total = 0.0
    for points, weight in nets:
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        box = (min(xs), min(ys), max(xs), max(ys))
        q = 1.0 if len(points) <= 3 else 1.0 + 0.03 * (len(points) - 3)
        cost_x = (box[2] - box[0]) / capacity(box, macro_boxes, vertical=False)
        cost_y = (box[3] - box[1]) / capacity(box, macro_boxes, vertical=True)
        total += weight * q * (cost_x + cost_y)
    return total


def pin_edge_point(slot, size):
    x, y, orient = slot
    width, height = size
    edge_x = x + width if orient in ("MY", "R180") else x
    return (edge_x, y + height / 2)


def slice_plan(args, stats, sizes, pins):
    cell_area = stats["cell_area"] + stats["scan_area"]
    total = cell_area + stats["macro_area"]
    core_area = total / args.utilization
    aspect = args.height / args.width
    width = snap_up(math.sqrt(core_area / aspect), X_GRID)
    height = snap_up(core_area / width, Y_GRID)

    # the outline frozen at RTL freeze overrides the one derived from the cell area
    if args.die:
        width = args.die[0] - 2 * args.margin_x
        height = args.die[1] - args.margin_y - args.margin_north

    state = "fakeram_256x64"
    param = "fakeram7_256x32"
    for master, count in ((state, 4), (param, 4)):
        if stats["macros"].get(master) != count:
            sys.exit(f"floorplan: expected {count} {master}, found {stats['macros'].get(master, 0)}")
    state_w, state_h = sizes[state]
    param_w, param_h = sizes[param]

    margin_x, margin_y = args.margin_x, args.margin_y
    core = (margin_x, margin_y, margin_x + width, margin_y + height)
    die = (0.0, 0.0, round(core[2] + margin_x, 4), round(core[3] + args.margin_north, 4))

    stack_gap = Y_GRID
    state_slots = []
    for column, orient in ((core[0], "MY"), (snap_down(core[2] - state_w - core[0], SITE_WIDTH) + core[0], "R0")):
        for level in range(2):
            y = core[1] + level * (snap_up(state_h, Y_GRID) + stack_gap)
            state_slots.append((round(column, 4), round(y, 4), orient))
    if state_slots[1][1] + state_h > core[3] - args.north_band:
        sys.exit("floorplan: state columns reach into the north band")

    centre = (core[0] + core[2]) / 2
    inner_west = core[0] + state_w + args.halo
    inner_east = core[2] - state_w - args.halo
    def signal_pins(master):
        return sum(1 for use in pins[master].values() if use == "SIGNAL")
    metering = (centre, core[1] + (param_h + core[3] - args.north_band) / 2)
    port_edge = (centre, core[3])

    candidates = []
    for spread in (0.25, 0.3, 0.35, 0.4):
        for facing in ("inward", "outward"):
            channel = args.pair_channel
            slots = []
            for sign in (-1, 1):
                pair_centre = centre + sign * spread * (inner_east - inner_west)
                left_x = snap_down(pair_centre - channel / 2 - param_w - core[0], SITE_WIDTH) + core[0]
                right_x = snap_up(pair_centre + channel / 2 - core[0], SITE_WIDTH) + core[0]
                left, right = ("MY", "R0") if facing == "inward" else ("R0", "MY")
                slots.append((round(left_x, 4), core[1], left))
                slots.append((round(right_x, 4), core[1], right))
            xs = sorted(s[0] for s in slots)
            if xs[0] < inner_west + args.halo or xs[-1] + param_w > inner_east - args.halo:
                continue
            if any(b - a < param_w + 2 * args.halo for a, b in zip(xs, xs[1:])):
                continue
            boxes = [(s[0], s[1], s[0] + state_w, s[1] + state_h) for s in state_slots]
            boxes += [(s[0], s[1], s[0] + param_w, s[1] + param_h) for s in slots]
            nets = []
            for slot in state_slots:
                nets.append(([pin_edge_point(slot, (state_w, state_h)), metering], signal_pins(state)))
            for slot in slots:
                nets.append(([pin_edge_point(slot, (param_w, param_h)), metering], signal_pins(param)))
            nets.append(([metering, port_edge], 100))
            cost = wiring_cost(nets, boxes)
            candidates.append((round(cost, 3), spread, facing, slots))
    if not candidates:
        sys.exit("floorplan: no parameter macro arrangement fits the core")
    candidates.sort(key=lambda c: c[0])
    best = candidates[0]

    return {
        "die": [round(v, 4) for v in die],
        "core": [round(v, 4) for v in core],
        "slots": {state: state_slots, param: best[3]},
        "scores": [{"cost": c[0], "spread": c[1], "facing": c[2]} for c in candidates],
    }


def write_outputs(args, stats, plan):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die, core = plan["die"], plan["core"]
    utilization = (stats["cell_area"] + stats["scan_area"] + stats["macro_area"]) / (
        (core[2] - core[0]) * (core[3] - core[1]))
    plan["measured"] = stats
    plan["utilization"] = round(utilization, 4)
    plan["halo"] = args.halo
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")

    lines = [
        "# generated by flow/floorplan.py from the synthesized netlist",
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}",
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}",
        f"export MACRO_ROWS_HALO_X = {args.halo}",
        f"export MACRO_ROWS_HALO_Y = {args.halo}",
        f"export MACRO_PLACE_HALO = {args.halo} {args.halo}",
        f"export MACRO_SLOTS = {(out / 'macro_slots.tcl').resolve()}",
    ]
    (out / "floorplan.mk").write_text("\n".join(lines) + "\n")

    tcl = ["# generated by flow/floorplan.py from the synthesized netlist"]
    tcl.append(f"set macro_halo {args.halo}")
    for master, slots in plan["slots"].items():
        entries = " ".join(f"{{{x:.3f} {y:.3f} {o}}}" for x, y, o in slots)
        tcl.append(f"dict set macro_slots {master} {{{entries}}}")
    (out / "macro_slots.tcl").write_text("\n".join(tcl) + "\n")

    print(f"cells {stats['cells']} ({stats['flops']} flops), cell area {stats['cell_area']:.1f} um2, "
          f"scan swap {stats['scan_area']:.1f} um2, macro area {stats['macro_area']:.1f} um2")
    print(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, utilization {100 * utilization:.1f}%")
    for score in plan["scores"]:
        print(f"parameter pairs {score['facing']:8s} spread {score['spread']:.2f} cost {score['cost']:.2f}")


M2_PITCH = 0.036
M5_PITCH = 0.048
M6_PITCH = 0.064
M7_PITCH = 0.064
ROUTE_ACROSS = 1 / M2_PITCH + 1 / M4_PITCH + 1 / M6_PITCH
ROUTE_UPWARD = 1 / 0.036 + 1 / M5_PITCH + 1 / M7_PITCH
PIN_STEP = 0.288


def read_block_view(path, name):
    """Outline, signal pin centres and M6 obstruction share of a hardened block's LEF."""
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {name}\n(.*?)^END {name}", text, re.S | re.M)
    if not macro:
        sys.exit(f"floorplan: no MACRO {name} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE (\S+) BY (\S+) ;", body)
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    supply = []
    for pin, block in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.S | re.M):
        rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)]
        if re.search(r"USE (POWER|GROUND)", block):
            supply += [r for r in rects if "LAYER M6" in block]
            continue
        x0, y0, x1, y1 = rects[0]
        pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
    blocked = sum(r[3] - r[1] + 2 * 0.032 for r in supply if r[2] - r[0] > r[3] - r[1])
    return {"size": (width, height), "pins": pins, "m6_share": min(1.0, blocked / height)}


def place_point(point, origin, size, orient):
    x, y = point
    width, height = size
    if orient in ("MY", "R180"):
        x = width - x
    if orient in ("MX", "R180"):
        y = height - y
    return (origin[0] + x, origin[1] + y)


def top_plan(args, sizes, pins):
    view = read_block_view(args.slice_lef, "qsch_slice")
    slice_w, slice_h = view["size"]
    channel_x = snap_down(args.channel, SITE_WIDTH)
    channel_y = snap_down(args.channel, 2 * ROW_HEIGHT)
    edge_x, edge_y = args.margin_x, args.margin_y

    stats = measure(args.netlist, sizes)
    blocks = {m: n for m, n in stats["macros"].items() if m != "qsch_slice"}
    if stats["macros"].get("qsch_slice") != 4:
        sys.exit(f"floorplan: expected 4 qsch_slice instances, found {stats['macros'].get('qsch_slice', 0)}")
    macro_area = sum(sizes[m][0] * sizes[m][1] * n for m, n in blocks.items())
    cell_area = stats["cell_area"] + stats["scan_area"]

    # the L: three slices in the southern band, S0 and the top region above
    # place_macro puts a block's pins on tracks, which can shift it by part of a pitch
    core_w = snap_up(3 * slice_w + 2 * channel_x + X_GRID, X_GRID)
    core_h = 2 * slice_h + channel_y + 2 * ROW_HEIGHT
    core = (edge_x, edge_y, edge_x + core_w, edge_y + core_h)
    south_top = core[1] + slice_h
    region_y0 = south_top + channel_y
    region_x0 = core[0] + slice_w + args.halo
    region_h = core[3] - region_y0
    region_w = snap_up((cell_area + macro_area) / args.top_utilization / region_h, SITE_WIDTH)
    if args.region_width:
        region_w = args.region_width
    notch_x = region_x0 + region_w
    if notch_x > core[2] - slice_w / 2:
        sys.exit(f"floorplan: the top region needs {region_w:.1f} um and leaves no notch")
    die = (0.0, 0.0, round(core[2] + edge_x, 4), round(core[3] + edge_y, 4))
    notch = (round(notch_x, 4), round(region_y0, 4), die[2], die[3])
    region = (region_x0, region_y0, notch_x, core[3])

    slots = {"qsch_slice": [
        (core[0], region_y0, "MX"),
        (core[0], core[1], "R0"),
        (round(core[0] + slice_w + channel_x, 4), core[1], "R0"),
        (round(core[0] + 2 * (slice_w + channel_x), 4), core[1], "R0"),
    ]}

    # macros in columns against the notch, from the inner corner up, pins turned west to the logic
    ingress = [p for p in top_ports(args.netlist) if p.startswith("ingress_")]
    ingress_band = snap_up(len(ingress) * PIN_STEP + 2 * args.halo, Y_GRID)
    order = sorted(blocks, key=lambda m: -sizes[m][1])
    queue = [m for m in order for _ in range(blocks[m])]
    column_right = notch_x - args.halo
    ceiling = core[3] - ingress_band
    y = region_y0 + args.halo
    column_w = 0.0
    for master in queue:
        macro_w, macro_h = sizes[master]
        top = snap_up(y - core[1], 2 * ROW_HEIGHT) + core[1] + macro_h
        if top > ceiling - args.halo:
            column_right -= column_w + args.column_gap
            ceiling = core[3]
            y = region_y0 + args.halo
            column_w = 0.0
        y = snap_up(y - core[1], 2 * ROW_HEIGHT) + core[1]
        if y + macro_h > ceiling - args.halo:
            sys.exit(f"floorplan: {master} does not fit the top region")
        x = snap_down(column_right - macro_w - core[0], SITE_WIDTH) + core[0]
        slots.setdefault(master, []).append((round(x, 4), round(y, 4), "R0"))
        y += macro_h + 2 * args.halo
        column_w = max(column_w, macro_w)
    macros_west = min(x for m in blocks for x, _, _ in slots[m])
    if macros_west < region_x0 + args.column_gap:
        sys.exit("floorplan: the macro columns leave no room for the logic")

    # channels: S0/S1 and under the notch (one band), S1/S2 and S2/S3
    channels = [
        (core[0], south_top, core[2], region_y0),
        (core[0] + slice_w, core[1], core[0] + slice_w + channel_x, south_top),
        (core[0] + 2 * slice_w + channel_x, core[1], core[0] + 2 * (slice_w + channel_x), south_top),
    ]

    # pin spans: ingress above the macros on the notch's west edge, dispatch and clk_core at the S1/S2 channel
    west_channel = (core[0] + slice_w, core[0] + slice_w + channel_x)
    spans = {
        "ingress": (round(notch_x, 4), round(core[3] - ingress_band + args.halo, 4), round(core[3] - args.halo, 4)),
        "dispatch": (round(west_channel[0] + 0.5, 4), round(west_channel[1] - 0.5, 4)),
        "clk_core": round((west_channel[0] + west_channel[1]) / 2, 4),
        "west": (round(south_top - slice_h / 4, 4), round(region_y0 + slice_h / 4, 4)),
    }

    # wires over each cut against the tracks there
    located = {}
    for index, (x, y, orient) in enumerate(slots["qsch_slice"]):
        located[index] = {name: place_point(point, (x, y), view["size"], orient)
                          for name, point in view["pins"].items()}
    def count(index, test, names=r"^(?!scan_|clk_core$)"):
        return sum(1 for name, point in located[index].items() if re.match(names, name) and test(point))
    free_m6 = slice_h / M6_PITCH * (1 - view["m6_share"])
    free_m7 = slice_w / M7_PITCH
    scan_of = lambda index: count(index, lambda p: True, r"^scan_(in|out)")
    dispatch = sum(1 for p in top_ports(args.netlist) if p.startswith("dispatch_"))
    cuts = [
        ("S0/S1 channel, east end", count(0, lambda p: True) + count(1, lambda p: True),
         channel_y * ROUTE_ACROSS, 2 * free_m6),
        ("S1/S2 channel", dispatch + 1 + scan_of(2) + 1, channel_x * ROUTE_UPWARD, 0.0),
        ("S2/S3 channel", scan_of(3) + 1, channel_x * ROUTE_UPWARD, 0.0),
        ("under the notch, inner corner", count(3, lambda p: True) + count(2, lambda p: p[0] > notch_x),
         channel_y * ROUTE_ACROSS, free_m6),
        ("top region, south edge", count(2, lambda p: True) + count(3, lambda p: True),
         region_w * ROUTE_UPWARD, 0.0),
    ]

    return {
        "level": "qsch_top",
        "die": list(die),
        "core": [round(v, 4) for v in core],
        "notch": list(notch),
        "top_region": [round(v, 4) for v in region],
        "slice_size": [slice_w, slice_h],
        "channels": {"x": channel_x, "y": channel_y},
        "slice_names": ["u_slice0", "u_slice1", "u_slice2", "u_slice3"],
        "slots": slots,
        "spans": spans,
        "channels_boxes": [[round(v, 4) for v in box] for box in channels],
        "halo": args.halo,
        "measured": stats,
        "top_region_utilization": round((cell_area + macro_area) / (region_w * region_h), 4),
        "slice_m6_share": round(view["m6_share"], 4),
        "cuts": [{"cut": c, "wires": w, "channel_tracks": round(t), "over_slice_tracks": round(o)}
                 for c, w, t, o in cuts],
    }


def top_ports(netlist):
    text = Path(netlist).read_text()
    module = re.search(r"module qsch_top\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"floorplan: no qsch_top module in {netlist}")
    ports = []
    for msb, lsb, names in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", module.group(2), re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                ports += [f"{name}[{i}]" for i in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1)]
            else:
                ports.append(name)
    return ports


def write_top_outputs(args, plan):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=2) + "\n")
    die, core, notch, spans = plan["die"], plan["core"], plan["notch"], plan["spans"]
    lines = [
        "# generated by flow/floorplan.py from the slice view and the top's netlist",
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}",
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}",
        f"export NOTCH_AREA = {' '.join(f'{v:.3f}' for v in notch)}",
        f"export INGRESS_SPAN = {' '.join(f'{v:.3f}' for v in spans['ingress'])}",
        f"export DISPATCH_SPAN = {' '.join(f'{v:.3f}' for v in spans['dispatch'])}",
        f"export CLK_CORE_X = {spans['clk_core']:.3f}",
        f"export WEST_SPAN = {' '.join(f'{v:.3f}' for v in spans['west'])}",
        f"export TOP_CHANNELS = {' '.join(f'{v:.3f}' for box in plan['channels_boxes'] for v in box)}",
        f"export MACRO_ROWS_HALO_X = {args.halo}",
        f"export MACRO_ROWS_HALO_Y = {args.halo}",
        f"export MACRO_PLACE_HALO = {args.halo} {args.halo}",
        f"export MACRO_SLOTS = {(out / 'macro_slots.tcl').resolve()}",
    ]
    (out / "floorplan.mk").write_text("\n".join(lines) + "\n")
    tcl = ["# generated by flow/floorplan.py from the slice view and the top's netlist", f"set macro_halo {args.halo}"]
    for master, slots in plan["slots"].items():
        entries = " ".join(f"{{{x:.3f} {y:.3f} {o}}}" for x, y, o in slots)
        tcl.append(f"dict set macro_slots {master} {{{entries}}}")
    (out / "macro_slots.tcl").write_text("\n".join(tcl) + "\n")

    stats = plan["measured"]
    region = plan["top_region"]
    print(f"top cells {stats['cells']} ({stats['flops']} flops), cell area {stats['cell_area']:.1f} um2, "
          f"scan swap {stats['scan_area']:.1f} um2, macros {stats['macros']}")
    print(f"slice {plan['slice_size'][0]:.3f} x {plan['slice_size'][1]:.3f} um, channels "
          f"{plan['channels']['x']:.3f} and {plan['channels']['y']:.3f} um, slice M6 straps {100 * plan['slice_m6_share']:.1f}%")
    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, notch {notch[2] - notch[0]:.3f} x {notch[3] - notch[1]:.3f} um "
          f"(placement and routing blockage)")
    print(f"top region {region[2] - region[0]:.3f} x {region[3] - region[1]:.3f} um at {100 * plan['top_region_utilization']:.1f}%")
    for master, slots in plan["slots"].items():
        for x, y, orient in slots:
            print(f"{master:20s} {x:9.3f} {y:9.3f} {orient}")
    print(f"{'cut':32s} {'wires':>6s} {'channel':>8s} {'over':>6s} {'total':>6s} {'use':>5s}")
    for cut in plan["cuts"]:
        total = cut["channel_tracks"] + cut["over_slice_tracks"]
        print(f"{cut['cut']:32s} {cut['wires']:6d} {cut['channel_tracks']:8d} {cut['over_slice_tracks']:6d} "
              f"{total:6d} {cut['wires'] / total:5.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["qsch_slice", "qsch_top"], default="qsch_slice")
    parser.add_argument("--netlist")
    parser.add_argument("--slice-lef", help="the slice's abstract, for the top")
    parser.add_argument("--top-utilization", type=float, default=0.55)
    parser.add_argument("--column-gap", type=float, default=5.4)
    parser.add_argument("--channel", type=float, default=10.0)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--width", type=float, default=145.0)
    parser.add_argument("--height", type=float, default=105.0)
    parser.add_argument("--margin-x", type=float, default=1.08)
    parser.add_argument("--margin-y", type=float, default=2.16)
    parser.add_argument("--margin-north", type=float, help="margin of the slice's north edge, default the same as --margin-y")
    parser.add_argument("--die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"), help="the slice's frozen outline")
    parser.add_argument("--region-width", type=float, help="the top region's frozen width")
    parser.add_argument("--halo", type=float, default=1.08)
    parser.add_argument("--pair-channel", type=float, default=10.0)
    parser.add_argument("--north-band", type=float, default=16.0)
    args = parser.parse_args()
    if args.margin_north is None:
        args.margin_north = args.margin_y

    sizes, pins = read_lef_sizes(args.lef)
    if args.level == "qsch_top":
        write_top_outputs(args, top_plan(args, sizes, pins))
        return
    stats = measure(args.netlist, sizes)
    plan = slice_plan(args, stats, sizes, pins)
    write_outputs(args, stats, plan)


if __name__ == "__main__":
    main()

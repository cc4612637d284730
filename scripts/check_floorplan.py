#!/usr/bin/env python3
"""Hold a placed level to its floorplan, pin, scan and layer targets."""

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

DEF_ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
LEGAL_ORIENTS = {"R0", "MY", "MX", "R180"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
M6_PITCH = 0.064
M6_SPACING = 0.04
BUFFERS_PER_INPUT = 5
HOLD_ZONE = 5.0
SCAN_FLOP = re.compile(r"^SDFH")
TAP_CELL = re.compile(r"^TAPCELL")
SPARE = re.compile(r"^spare_(\d+)_")


class Faults:
    def __init__(self):
        self.items = []

    def add(self, group, text):
        self.items.append((group, text))

    def report(self, checked):
        for group in checked:
            faults = [text for name, text in self.items if name == group]
            print(f"{group:12s} {'FAIL' if faults else 'pass'}")
            for text in faults[:20]:
                print(f"    {text}")
            if len(faults) > 20:
                print(f"    ... {len(faults) - 20} more")
        return not self.items


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def def_sections(path):
    text = Path(path).read_text()
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        if not match:
            sys.exit(f"check_floorplan: {path} has no {name} section")
        sections[name] = [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / units for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, _ = match.groups()
        rows.append((int(x) / units, int(y) / units, int(count_x) * int(step_x) / units))
    return sections, units, die, rows


def parse_components(entries, units):
    components = {}
    pattern = re.compile(r"^- (\S+) (\S+)(?:.*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", re.S)
    for entry in entries:
        match = pattern.match(entry)
        name, master, status, x, y, orient = match.groups()
        components[name.replace("\\", "")] = {
            "master": master,
            "placed": status is not None,
            "x": int(x) / units if x else None,
            "y": int(y) / units if y else None,
            "orient": DEF_ORIENT.get(orient, orient),
        }
    return components


def parse_pins(entries, units):
    pins = {}
    for entry in entries:
        name = entry.split()[1]
        if "+ SPECIAL" in entry:
            continue
        net = re.search(r"\+ NET (\S+)", entry).group(1)
        layer = re.search(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        pins[name] = {
            "net": net,
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / units if place else None,
            "y": int(place.group(3)) / units if place else None,
        }
    return pins


def parse_nets(entries):
    nets = {}
    for entry in entries:
        name = entry.split()[1].replace("\\", "")
        nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]
    return nets


def parse_special(entries, units):
    shapes = []
    for entry in entries:
        net = entry.split()[1]
        for layer, width, points in re.findall(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE ((?:\( \S+ \S+(?: \S+)? \) ?)+)", entry):
            coords = re.findall(r"\( (\S+) (\S+)", points)
            shapes.append((net, layer, int(width) / units, coords))
    return shapes


def read_make_vars(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def edge_of(pin, die):
    x0, y0, x1, y1 = die
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    return min(distances, key=distances.get)


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def check_utilization(args, plan, components, masters, die, faults):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    if plan.get("level") == "qsch_top":
        check_top_utilization(args, plan, components, masters, core_area, faults)
        return
    area = 0.0
    for comp in components.values():
        size = masters[comp["master"]]["size"]
        area += size[0] * size[1]
    utilization = area / core_area
    print(f"utilization {100 * utilization:.1f}% (cells, taps and macros over the {core[2] - core[0]:.2f} x "
          f"{core[3] - core[1]:.2f} um core), outline planned at {100 * plan['utilization']:.1f}%")
    if abs(plan["utilization"] - args.utilization) > 0.01:
        faults.add("utilization", f"outline planned at {100 * plan['utilization']:.1f}%, target {100 * args.utilization:.0f}%")
    if utilization > args.max_utilization:
        faults.add("utilization", f"placed at {100 * utilization:.1f}%, more than {100 * args.max_utilization:.0f}%")


def check_top_utilization(args, plan, components, masters, core_area, faults):
    notch = plan["notch"]
    slice_w, slice_h = plan["slice_size"]
    free = core_area - (notch[2] - notch[0]) * (notch[3] - notch[1]) - len(plan["slots"]["qsch_slice"]) * slice_w * slice_h
    area = 0.0
    for comp in components.values():
        if comp["master"] == "qsch_slice":
            continue
        size = masters[comp["master"]]["size"]
        area += size[0] * size[1]
    region = plan["top_region"]
    region_area = (region[2] - region[0]) * (region[3] - region[1])
    print(f"utilization {100 * area / free:.1f}% (top cells, taps and macros over the {free:.0f} um2 of the core "
          f"outside the notch and the slices), {100 * area / region_area:.1f}% of the top region, "
          f"planned at {100 * plan['top_region_utilization']:.1f}%")
    if area / region_area > args.max_utilization + 0.15:
        faults.add("utilization", f"the top's cells fill {100 * area / region_area:.1f}% of the top region")


def check_top_floorplan(plan, components, masters, boxes, rows, faults):
    notch = plan["notch"]
    for x, y, length in rows:
        if y + 0.27 > notch[1] + 1e-6 and y < notch[3] and x + length > notch[0] + 1e-6:
            faults.add("notch", f"row at ({x:.3f}, {y:.3f}) reaches into the notch")
            break
    for name, comp in components.items():
        if not comp["placed"]:
            continue
        width, height = masters[comp["master"]]["size"]
        if comp["x"] + width > notch[0] + 1e-6 and comp["y"] + height > notch[1] + 1e-6 and comp["y"] < notch[3]:
            faults.add("notch", f"{name} lies in the notch")
    slices = sorted((box for name, box in boxes.items() if components[name]["master"] == "qsch_slice"),
                    key=lambda b: (b[1], b[0]))
    if len(slices) != 4:
        faults.add("channels", f"{len(slices)} slices placed, not 4")
        return
    south = sorted(slices[:3])
    north = slices[3]
    gaps = [("S1/S2", south[1][0] - south[0][2]), ("S2/S3", south[2][0] - south[1][2]),
            ("S1/S0", north[1] - south[0][3])]
    for name, gap in gaps:
        print(f"channel {name} {gap:.3f} um")
        if not 0 < gap <= 10.0 + 1e-6:
            faults.add("channels", f"channel {name} is {gap:.3f} um, not within (0, 10]")
    if north[0] > south[0][0] + 1e-6 or north[2] > notch[0]:
        faults.add("channels", "S0 is not in the west of the northwest quarter")


def macro_boxes(components, masters):
    boxes = {}
    for name, comp in components.items():
        master = masters[comp["master"]]
        if master["class"] != "BLOCK":
            continue
        width, height = master["size"]
        if comp["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        boxes[name] = (comp["x"], comp["y"], comp["x"] + width, comp["y"] + height)
    return boxes


def check_macros(plan, components, masters, boxes, units, faults):
    core = plan["core"]
    centre = (core[0] + core[2]) / 2
    for name, box in boxes.items():
        comp = components[name]
        if not comp["placed"]:
            faults.add("macros", f"{name} is not placed")
            continue
        if comp["orient"] not in LEGAL_ORIENTS:
            faults.add("macros", f"{name} has orientation {comp['orient']}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.add("macros", f"{name} lies outside the core")
        for other, other_box in boxes.items():
            if other < name and box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.add("macros", f"{name} overlaps {other}")
        if comp["master"] == "fakeram_256x64":
            wanted = "MY" if (box[0] + box[2]) / 2 < centre else "R0"
            if comp["orient"] != wanted:
                faults.add("macros", f"{name} on the {'west' if wanted == 'MY' else 'east'} column is {comp['orient']}, not {wanted}")
    for master, slots in plan["slots"].items():
        placed = sorted((round(components[n]["x"], 1), round(components[n]["y"], 1), components[n]["orient"])
                        for n in boxes if components[n]["master"] == master)
        wanted = sorted((round(x, 1), round(y, 1), orient) for x, y, orient in slots)
        # slots are snapped to the placement grid after planning, so allow that step
        same = len(placed) == len(wanted) and all(
            abs(p[0] - w[0]) <= 0.15 and abs(p[1] - w[1]) <= 0.15 and p[2] == w[2] for p, w in zip(placed, wanted))
        if not same:
            faults.add("macros", f"{master} placed at {placed}, planned at {wanted}")


def check_keepouts(plan, components, masters, boxes, rows, legal, faults):
    halo = plan["halo"]
    for name, box in boxes.items():
        keepout = (box[0] - halo + 1e-6, box[1] - halo + 1e-6, box[2] + halo - 1e-6, box[3] + halo - 1e-6)
        for x, y, length in rows:
            if x < keepout[2] and x + length > keepout[0] and y < keepout[3] and y + 0.27 > keepout[1]:
                faults.add("keepouts", f"row at ({x:.3f}, {y:.3f}) enters the keep-out of {name}")
                break
        for cell, comp in components.items() if legal else ():
            master = masters[comp["master"]]
            if master["class"] == "BLOCK" or not comp["placed"]:
                continue
            width, height = master["size"]
            if legal and comp["x"] < keepout[2] and comp["x"] + width > keepout[0] and comp["y"] < keepout[3] and comp["y"] + height > keepout[1]:
                faults.add("keepouts", f"{cell} lies in the keep-out of {name}")

        master = masters[components[name]["master"]]
        if components[name]["master"] == "qsch_slice":
            continue
        inputs = sum(1 for pin in master["pins"].values() if pin["direction"] == "INPUT" and pin["use"] == "SIGNAL")
        need = 2 * BUFFERS_PER_INPUT * inputs * 0.27 * 0.27
        if components[name]["orient"] in ("MY", "R180"):
            zone = (box[2] + halo, box[1], box[2] + halo + HOLD_ZONE, box[3])
        else:
            zone = (box[0] - halo - HOLD_ZONE, box[1], box[0] - halo, box[3])
        room = 0.0
        for x, y, length in rows:
            if zone[1] <= y < zone[3]:
                room += max(0.0, min(x + length, zone[2]) - max(x, zone[0])) * 0.27
        if room < need:
            faults.add("keepouts", f"{name}: {room:.1f} um2 of rows within {HOLD_ZONE} um of its pins, "
                                   f"{need:.1f} needed for hold buffers")


def check_pins(level, pins, die, faults, plan=None):
    rules = {
        "qsch_slice": [(r"^scan_", "west"), (r".*", "north")],
        "qsch_top": [(r"^(clk_ref|rst_core_n|rst_ref_n|scan_)", "west"), (r"^ingress_", "notch"),
                     (r"^(dispatch_|clk_core$)", "south")],
    }[level]
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["x"] is None:
            faults.add("pins", f"{name} is not placed")
            continue
        side = edge_of(pin, die)
        if level == "qsch_top":
            notch = plan["notch"]
            if abs(pin["x"] - notch[0]) < 0.5 and notch[1] <= pin["y"] <= notch[3]:
                side = "notch"
        for pattern, wanted in rules:
            if re.match(pattern, name):
                if side != wanted:
                    faults.add("pins", f"{name} on the {side} edge, not {wanted}")
                break
        groups[re.sub(r"\[\d+\]$", "", name)].append((bit_index(name), pin, side))
    for base, bits in groups.items():
        # the top's scan ports follow the slices' places, not their numbers
        if len(bits) < 2 or (level == "qsch_top" and base.startswith("scan_")):
            continue
        bits.sort(key=lambda b: b[0])
        along = [b[1]["x"] if b[2] in ("north", "south") else b[1]["y"] for b in bits]
        if along != sorted(along) and along != sorted(along, reverse=True):
            faults.add("pins", f"{base} bits are not in order along the edge")
    if level == "qsch_top" and pins.get("clk_core", {}).get("x") is not None:
        south = min(y for _, y, _ in plan["slots"]["qsch_slice"])
        slots = sorted(x for x, y, _ in plan["slots"]["qsch_slice"] if y == south)
        west_channel = (slots[0] + plan["slice_size"][0], slots[1])
        if not west_channel[0] <= pins["clk_core"]["x"] <= west_channel[1]:
            faults.add("pins", f"clk_core at x {pins['clk_core']['x']:.3f}, outside the S1/S2 channel "
                               f"{west_channel[0]:.3f} to {west_channel[1]:.3f}")
    if level == "qsch_slice" and "clk_core" in pins and pins["clk_core"]["x"] is not None:
        share = (pins["clk_core"]["x"] - die[0]) / (die[2] - die[0])
        if not 0.45 <= share <= 0.55:
            faults.add("pins", f"clk_core at {100 * share:.0f}% of the north edge, not in its middle tenth")


def next_hop(net, port, sinks, net_of, components, masters, scan_flops):
    """The scan flop or port that a net reaches first, through buffers and inverters only."""
    frontier = [net]
    seen = set()
    for _ in range(8):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks.get(current, []):
                if inst in scan_flops and pin == "SI":
                    return inst
            if port in sinks.get(current, []):
                return "port"
            for inst, pin in sinks.get(current, []):
                if inst in scan_flops or inst == "PIN":
                    continue
                lib_pins = masters[components[inst]["master"]]["pins"]
                inputs = [p for p, d in lib_pins.items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
                if len(inputs) == 1:
                    outputs = [p for p, d in lib_pins.items() if d["direction"] == "OUTPUT"]
                    following += [net_of[(inst, p)] for p in outputs if (inst, p) in net_of]
        frontier = following
    return None


def clock_root(inst, net_of, driver, pins_of_net, components, masters):
    """The clock port behind a flop, through buffers, inverters and clock gates."""
    net = net_of.get((inst, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        if pins_of_net.get(net):
            return pins_of_net[net][0]
        source = driver.get(net)
        if source is None:
            return None
        lib_pins = masters[components[source[0]]["master"]]["pins"]
        clock_pin = next((p for p in ("CLK", "A") if p in lib_pins), None)
        if clock_pin is None:
            return None
        net = net_of.get((source[0], clock_pin))
    return None


def reaches_slice_pin(net, wanted, nets, net_of, components, masters):
    """Whether a port's net meets a slice pin of that name, through port buffers only."""
    frontier = [net]
    seen = set()
    for _ in range(64):
        following = []
        for current in frontier:
            if current in seen:
                continue
            seen.add(current)
            for inst, term in nets.get(current, []):
                master = components.get(inst, {}).get("master")
                if master == "qsch_slice" and term.startswith(wanted):
                    return True
                if master is None or master == "qsch_slice":
                    continue
                lib_pins = masters[master]["pins"]
                signals = [p for p, d in lib_pins.items() if d["use"] == "SIGNAL"]
                if len(signals) == 2:
                    following += [net_of[(inst, p)] for p in signals if (inst, p) in net_of]
        frontier = following
    return False


def trace_chains(components, pins, nets, masters, expected, no_tail, faults, clocks=None, level="qsch_slice"):
    sinks = defaultdict(list)
    driver = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst == "PIN":
                sinks[net].append(("PIN", pin))
                continue
            direction = masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                sinks[net].append((inst, pin))
    net_of = {}
    pins_of_net = defaultdict(list)
    for net, terms in nets.items():
        for term in terms:
            net_of[term] = net
            if term[0] == "PIN":
                pins_of_net[net].append(term[1])

    scan_flops = {name for name, comp in components.items() if SCAN_FLOP.match(comp["master"])}
    enable = pins.get("scan_en", {}).get("net")
    enabled = set()
    frontier = [enable] if enable else []
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in sinks.get(net, []):
            if inst in scan_flops and pin == "SE":
                enabled.add(inst)
            elif inst not in scan_flops and inst != "PIN":
                out = [p for p, d in masters[components[inst]["master"]]["pins"].items() if d["direction"] == "OUTPUT"]
                frontier.extend(net_of.get((inst, p)) for p in out if net_of.get((inst, p)))
    if enabled != scan_flops:
        faults.add("chains", f"scan_en reaches {len(enabled)} of {len(scan_flops)} scan flops")

    visited = set()
    for index in expected:
        start = pins.get(f"scan_in[{index}]")
        end = pins.get(f"scan_out[{index}]")
        if not start or not end:
            faults.add("chains", f"chain {index} has no scan_in or scan_out port")
            continue
        port = ("PIN", f"scan_out[{index}]")
        chain = []
        net = start["net"]
        reached = False
        while net and len(chain) <= len(scan_flops):
            found = next_hop(net, port, sinks, net_of, components, masters, scan_flops)
            if found == "port":
                reached = True
                break
            if found is None:
                break
            chain.append(found)
            net = net_of.get((found, "QN"))
        if not reached:
            faults.add("chains", f"chain {index} does not reach scan_out[{index}] after {len(chain)} flops")
        repeated = visited.intersection(chain)
        if repeated:
            faults.add("chains", f"chain {index} repeats {len(repeated)} flops")
        visited.update(chain)
        if chain and any(re.fullmatch(p.replace("*", ".*"), chain[-1]) for p in no_tail):
            faults.add("chains", f"chain {index} ends on {chain[-1]}")
        if clocks and index in clocks:
            others = [f for f in chain if clock_root(f, net_of, driver, pins_of_net, components, masters) != clocks[index]]
            if others:
                faults.add("chains", f"chain {index} holds {len(others)} flops not on {clocks[index]}, e.g. {others[0]}")
        print(f"scan chain {index}: {len(chain)} flops" + (f" on {clocks[index]}" if clocks and index in clocks else ""))
    if level == "qsch_top":
        for port, pin in pins.items():
            match = re.fullmatch(r"scan_(in|out)\[(\d+)\]", port)
            if not match or int(match.group(2)) in expected:
                continue
            wanted = "scan_" + match.group(1)
            if not reaches_slice_pin(pin["net"], wanted, nets, net_of, components, masters):
                faults.add("chains", f"{port} reaches no slice {wanted} pin")
    missing = scan_flops - visited
    if missing:
        faults.add("chains", f"{len(missing)} scan flops are on no chain")
    plain = [name for name, comp in components.items() if re.match(r"^DFFHQN", comp["master"]) and not SPARE.match(name)]
    if plain:
        faults.add("chains", f"{len(plain)} flops were not replaced by scan flops")


def row_samples(rows):
    """Points of the rows, every fourth row and every micron, as the spare stage samples them."""
    points = []
    by_y = sorted({y for _, y, _ in rows})
    kept = set(by_y[0::4])
    for x, y, length in rows:
        if y not in kept:
            continue
        position = x + 0.5
        while position < x + length:
            points.append((position, y + 0.135))
            position += 1.0
    return points


def check_spares(plan, config, components, masters, nets, rows, faults):
    island = config["SPARE_ISLAND"].split()
    mix = {cell: int(count) for cell, count in zip(island[0::2], island[1::2])}
    tie_cell = config["SPARE_TIE"].split()[0]
    clock = config["SPARE_CLOCK"]
    reach = plan["reach"]
    members = defaultdict(list)
    for name, comp in components.items():
        match = SPARE.match(name)
        if match:
            members[int(match.group(1))].append((name, comp))
    terms_of = defaultdict(list)
    for net, terms in nets.items():
        for inst, pin in terms:
            if SPARE.match(inst):
                terms_of[inst].append((pin, net))

    centres = []
    for entry in plan["islands"]:
        cells = members.pop(entry["index"], [])
        found = defaultdict(int)
        for name, comp in cells:
            found[re.sub(r"_ASAP7_75t_\w+$", "", comp["master"])] += 1
        wanted = dict(mix, **{tie_cell: 1})
        if dict(found) != wanted:
            missing = {cell: count - found.get(cell, 0) for cell, count in wanted.items() if found.get(cell, 0) != count}
            faults.add("spares", f"island {entry['index']} at ({entry['x']:.1f}, {entry['y']:.1f}) lacks {missing}")
            continue
        x = sum(comp["x"] for _, comp in cells) / len(cells)
        y = sum(comp["y"] for _, comp in cells) / len(cells)
        if abs(x - entry["x"]) > 5.0 or abs(y - entry["y"]) > 5.0:
            faults.add("spares", f"island {entry['index']} lies at ({x:.1f}, {y:.1f}), planned at ({entry['x']:.1f}, {entry['y']:.1f})")
        tie_net = f"spare_{entry['index']}_low"
        for name, comp in cells:
            lib_pins = masters[comp["master"]]["pins"]
            connected = {pin for pin, _ in terms_of[name]}
            for pin, info in lib_pins.items():
                if info["direction"] == "INPUT" and info["use"] in ("SIGNAL", "CLOCK") and pin not in connected:
                    faults.add("spares", f"{name}/{pin} is open")
            for pin, net in terms_of[name]:
                if comp["master"].startswith(tie_cell):
                    good = net == tie_net
                elif pin == "CLK":
                    good = net == clock
                else:
                    good = net == tie_net and pin not in ("Y", "QN", "Q")
                if not good:
                    faults.add("spares", f"{name}/{pin} is on {net}")
        centres.append((x, y))
    for index in members:
        faults.add("spares", f"island {index} is not in the plan")

    spares = sum(1 for name in components if SPARE.match(name) and not components[name]["master"].startswith(tie_cell))
    logic = sum(1 for name, comp in components.items() if not SPARE.match(name)
                and not TAP_CELL.match(comp["master"]) and not comp["master"].startswith(("FILLER", "DECAP", "TIE"))
                and comp["master"] not in ("qsch_slice",) and not comp["master"].startswith("fake"))
    share = spares / logic
    print(f"spare cells: {len(plan['islands'])} islands, {spares} cells, {100 * share:.2f}% of the {logic} other cells")
    if not 0.01 <= share <= 0.02:
        faults.add("spares", f"{spares} spare cells are {100 * share:.2f}% of the {logic} other cells, not 1 to 2%")

    samples = row_samples(rows)
    worst = max((min(((px - x) ** 2 + (py - y) ** 2) ** 0.5 for x, y in centres) if centres else float("inf"), px, py)
                for px, py in samples)
    print(f"spare reach: every row point within {worst[0]:.1f} um of an island, {reach} um allowed")
    if worst[0] > reach:
        faults.add("spares", f"the row point ({worst[1]:.1f}, {worst[2]:.1f}) is {worst[0]:.1f} um from the nearest island, "
                             f"more than {reach} um")
    for zone, box in plan["zones"].items():
        inside = [(px, py) for px, py in samples if box[0] <= px <= box[2] and box[1] <= py <= box[3]]
        far = max((min(((px - x) ** 2 + (py - y) ** 2) ** 0.5 for x, y in centres) if centres else float("inf")
                   for px, py in inside), default=float("inf"))
        print(f"spare zone {zone}: every row point within {far:.1f} um of an island, {reach / 2} um allowed")
        if far > reach / 2:
            faults.add("spares", f"zone {zone} has a row point {far:.1f} um from the nearest island, more than {reach / 2} um")
def read_view(path):
    """Name, size, pin shapes and obstructions by layer of the macro in an abstract LEF."""
    view = {"name": None, "size": None, "pins": [], "use": {}, "obs": defaultdict(list), "unread": []}
    section = layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            view["name"] = words[1]
        elif words[0] == "SIZE":
            view["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            section = words[1]
            view["use"][section] = "SIGNAL"
        elif words[0] == "USE" and section and section != "OBS":
            view["use"][section] = words[1]
        elif words[0] == "OBS":
            section = "OBS"
        elif words[0] == "LAYER" and section:
            layer = words[1]
        elif words[0] == "RECT" and section:
            values = words[3:7] if words[1] == "MASK" else words[1:5]
            rect = tuple(float(value) for value in values)
            if section == "OBS":
                view["obs"][layer].append(rect)
            else:
                view["pins"].append((section, layer, rect))
        elif words[0] in ("POLYGON", "PATH", "VIA") and section:
            view["unread"].append(f"line {number}: {words[0]} in {section}")
    return view


def read_spacing(path):
    """Spacing by layer as rows of (least width, spacing), from the technology LEF's SPACING and SPACINGTABLE."""
    rows = defaultdict(list)
    layer = None
    in_table = in_definitions = False
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0]
        words = line.replace(";", " ").split()
        if words[:1] == ["PROPERTYDEFINITIONS"] or in_definitions:
            in_definitions = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if not words:
            continue
        if words[0] == "LAYER" and layer is None and len(words) == 2:
            layer = words[1]
        elif words[0] == "END" and words[1:] == [layer]:
            layer, in_table = None, False
        elif layer and words[0] == "SPACINGTABLE":
            in_table = True
        elif layer and in_table and words[0] == "WIDTH":
            rows[layer].append((float(words[1]), max(float(value) for value in words[2:])))
        elif layer and words[0] == "SPACING" and len(words) == 2:
            rows[layer].append((0.0, float(words[1])))
        if in_table and ";" in line:
            in_table = False
    return {name: sorted(values) for name, values in rows.items()}


def spacing_to(rows, width):
    """The spacing that a shape of this width keeps, the largest of the rows that apply."""
    return max(value for least, value in rows if width >= least)


def rect_distance(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def check_reach(view, spacing, width, height, notch, faults):
    """Every signal pin touches an edge of the L, and no obstruction of its layer comes nearer to the pin or
    its way to that edge than the spacing that the obstruction's width asks for."""
    edges = [
        ("west", "x", 0.0, 0.0, height), ("south", "y", 0.0, 0.0, width),
        ("east", "x", width, 0.0, notch[1]), ("north", "y", height, 0.0, notch[0]),
        ("notch's west-facing", "x", notch[0], notch[1], height), ("notch's south", "y", notch[1], notch[0], width),
    ]
    reached = 0
    back, covered = [], []
    for name, layer, rect in sorted(view["pins"]):
        if view["use"].get(name) != "SIGNAL":
            continue
        nearest = None
        for label, axis, line, low, high in edges:
            across, along = ((rect[0], rect[2]), (rect[1], rect[3])) if axis == "x" else ((rect[1], rect[3]), (rect[0], rect[2]))
            if along[0] < low - 5e-4 or along[1] > high + 5e-4:
                continue
            distance = min(abs(across[0] - line), abs(across[1] - line))
            if nearest is None or distance < nearest[0]:
                channel = ((min(rect[0], line), rect[1], max(rect[2], line), rect[3]) if axis == "x"
                           else (rect[0], min(rect[1], line), rect[2], max(rect[3], line)))
                nearest = (distance, label, channel)
        if nearest is None:
            back.append(f"pin {name} on {layer} at {rect} faces no edge of the L")
            continue
        distance, label, channel = nearest
        if distance > 5e-4:
            back.append(f"pin {name} on {layer} stands {distance:.3f} um back from the {label} edge")
        if layer not in spacing:
            covered.append(f"the technology LEF gives no spacing for {layer}, the layer of pin {name}")
            continue
        blocked = False
        for obstruction in view["obs"].get(layer, []):
            keep = spacing_to(spacing[layer], min(obstruction[2] - obstruction[0], obstruction[3] - obstruction[1]))
            gap = rect_distance(channel, obstruction)
            if gap < keep - 5e-4:
                covered.append(f"pin {name}: {layer} obstruction at {obstruction} is {gap:.3f} um from the pin "
                               f"or its way to the {label} edge, {keep:.3f} um needed")
                blocked = True
                break
        if distance <= 5e-4 and not blocked:
            reached += 1
    for text in back + covered:
        faults.add("reach", text)
    signals = sum(1 for name, _, _ in view["pins"] if view["use"].get(name) == "SIGNAL")
    print(f"view pins: {reached} of {signals} signal pins touch their edge with their layer open to it, "
          f"{len(back)} stand back from their edge, {len(covered)} have an obstruction of their layer in the way")
    return "reach"


def overlap_area(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def check_view(args, limits, plan, faults):
    width, height, notch_width, notch_height = args.outline
    notch = (width - notch_width, height - notch_height, width, height)
    outline = [(0.0, 0.0, width, notch[1]), (0.0, notch[1], notch[0], height)]
    outline_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in outline)
    view = read_view(args.view)
    print(f"view {args.view}: {view['name']}, {len(view['pins'])} pin shapes, obstructions on "
          f"{len(view['obs'])} layers, held to the {width:.3f} x {height:.3f} um box less its "
          f"{notch_width:.3f} x {notch_height:.3f} um northeast notch")

    for text in view["unread"]:
        faults.add("view", f"{text} is not read")
    if view["name"] != args.level:
        faults.add("view", f"the view holds {view['name']}, not {args.level}")
    if view["size"] is None or abs(view["size"][0] - width) > 5e-4 or abs(view["size"][1] - height) > 5e-4:
        faults.add("view", f"SIZE is {view['size']}, the frozen box is {width:.3f} x {height:.3f} um")
    frozen_die = (0.0, 0.0, width, height)
    if any(abs(a - b) > 5e-4 for a, b in zip(plan["die"] + plan["notch"], frozen_die + notch)):
        faults.add("view", f"the floorplan's die {plan['die']} and notch {plan['notch']} are not the frozen outline")

    # every shape inside the L, so that the notch is free on every layer
    shapes = [(f"pin {name}", layer, rect) for name, layer, rect in view["pins"]]
    shapes += [("obstruction", layer, rect) for layer, rects in view["obs"].items() for rect in rects]
    for what, layer, rect in shapes:
        area = (rect[2] - rect[0]) * (rect[3] - rect[1])
        if overlap_area(rect, notch) > 1e-6:
            faults.add("view", f"{what} on {layer} at {rect} reaches into the notch")
        elif abs(sum(overlap_area(rect, part) for part in outline) - area) > 1e-6:
            faults.add("view", f"{what} on {layer} at {rect} lies outside the box")

    # the OVERLAP shapes tile the L exactly
    overlap = view["obs"].get("OVERLAP", [])
    inside = sum(overlap_area(rect, part) for rect in overlap for part in outline)
    shared = sum(overlap_area(a, b) for index, a in enumerate(overlap) for b in overlap[index + 1:])
    if not overlap:
        faults.add("view", "no OVERLAP shape gives the outline")
    elif abs(inside - outline_area) > 1e-3 or shared > 1e-6:
        faults.add("view", f"the OVERLAP shapes cover {inside:.1f} um2 of the {outline_area:.1f} um2 L "
                           f"and overlap on {shared:.1f} um2")

    supply = limits["routing"]["top_supply_layer"]
    for layer in LAYER_ORDER[:LAYER_ORDER.index(supply)]:
        if not view["obs"].get(layer):
            faults.add("view", f"{layer} has no obstruction, though only {supply} is open above the block")
    return "view"


def check_layers(config, limits, pins, shapes, die, faults):
    top = limits["routing"]["top_layer"]
    supply = limits["routing"]["top_supply_layer"]
    if config.get("MAX_ROUTING_LAYER") != top:
        faults.add("layers", f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, the limit is {top}")
    for name, pin in pins.items():
        if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top):
            faults.add("layers", f"port {name} on {pin['layer']}, above {top}")
    layers = {shape[1] for shape in shapes}
    highest = max(layers, key=LAYER_ORDER.index) if layers else None
    if highest != supply:
        faults.add("layers", f"supply straps reach {highest}, the limit is {supply}")
    if supply == "M6":
        blocked = sum((width + 2 * M6_SPACING) / M6_PITCH for _, layer, width, _ in shapes if layer == "M6")
        tracks = (die[3] - die[1]) / M6_PITCH
        share = blocked / tracks
        print(f"M6 straps take {blocked:.0f} of {tracks:.0f} tracks ({100 * share:.1f}%)")
        if share > float(config.get("M6_TRACK_SHARE", "0.05")):
            faults.add("layers", f"M6 straps take {100 * share:.1f}% of the tracks, more than "
                                 f"{100 * float(config.get('M6_TRACK_SHARE', '0.05')):.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=["qsch_slice", "qsch_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--legal", action="store_true", help="the DEF is legalized: cells may not touch keep-outs")
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--max-utilization", type=float, default=0.60)
    parser.add_argument("--spares", help="the spare stage's plan, held against the DEF")
    parser.add_argument("--view", help="the top's abstract LEF, held to the outline")
    parser.add_argument("--outline", type=float, nargs=4, metavar=("WIDTH", "HEIGHT", "NOTCH_WIDTH", "NOTCH_HEIGHT"),
                        help="the frozen box and its northeast notch, in um")
    parser.add_argument("--tech-lef", help="technology LEF, for the spacing that the view's pins keep from its obstructions")
    args = parser.parse_args()
    if args.view and (args.level != "qsch_top" or not args.outline or not args.tech_lef):
        parser.error("--view holds the top's view and needs --outline and --tech-lef")

    masters = read_lef(args.lef)
    plan = json.loads(Path(args.plan).read_text())
    config = read_make_vars(args.config)
    limits = tomllib.loads(Path(args.limits).read_text())
    sections, units, die, rows = def_sections(args.def_file)
    components = parse_components(sections["COMPONENTS"], units)
    unknown = {c["master"] for c in components.values()} - set(masters)
    if unknown:
        sys.exit(f"check_floorplan: no LEF for {', '.join(sorted(unknown))}")
    pins = parse_pins(sections["PINS"], units)
    nets = parse_nets(sections["NETS"])
    shapes = parse_special(sections["SPECIALNETS"], units)

    faults = Faults()
    boxes = macro_boxes(components, masters)
    check_utilization(args, plan, components, masters, die, faults)
    check_macros(plan, components, masters, boxes, units, faults)
    check_keepouts(plan, components, masters, boxes, rows, args.legal, faults)
    groups_checked = ["utilization", "macros", "keepouts", "pins", "chains", "layers"]
    if args.level == "qsch_top":
        check_top_floorplan(plan, components, masters, boxes, rows, faults)
        groups_checked[3:3] = ["notch", "channels"]
    check_pins(args.level, pins, die, faults, plan)
    groups = config.get("SCAN_GROUPS", "").split()
    if len(groups) % 4:
        sys.exit(f"check_floorplan: SCAN_GROUPS is not in fours (first, count, clock, pattern): {groups}")
    expected = []
    clocks = {}
    for first, count, clock, _ in zip(groups[0::4], groups[1::4], groups[2::4], groups[3::4]):
        chains = range(int(first), int(first) + int(count))
        expected += chains
        clocks.update({index: clock for index in chains})
    trace_chains(components, pins, nets, masters, expected, config.get("SCAN_NO_TAIL", "").split(), faults,
                 clocks, args.level)
    check_layers(config, limits, pins, shapes, die, faults)
    if args.spares:
        check_spares(json.loads(Path(args.spares).read_text()), config, components, masters, nets, rows, faults)
        groups_checked.append("spares")
    if args.view:
        groups_checked.append(check_view(args, limits, plan, faults))
        width, height, notch_width, notch_height = args.outline
        groups_checked.append(check_reach(read_view(args.view), read_spacing(args.tech_lef), width, height,
                                          (width - notch_width, height - notch_height, width, height), faults))

    passed = faults.report(groups_checked)
    print("floorplan check: " + ("PASS" if passed else "FAIL"))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

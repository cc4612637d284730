#!/usr/bin/env python3
"""Pin trial of the top's abstract view: write a floorplan with a neighbor block in the notch, and count the routed result."""

import argparse
import re
from collections import defaultdict
from pathlib import Path

from outline_lef import read_def_vias, read_technology, read_wires

TRACK = 0.048
TRACK_OFFSET = 0.012


def read_view(path):
    """Signal pins of the view: name, direction, layer and rectangle."""
    pins = {}
    name = direction = use = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            name, direction, use = words[1], None, "SIGNAL"
        elif words[0] == "OBS":
            name = None
        elif name and words[0] == "DIRECTION":
            direction = words[1]
        elif name and words[0] == "USE":
            use = words[1]
        elif name and words[0] == "LAYER":
            layer = words[1]
        elif name and words[0] == "RECT" and use == "SIGNAL":
            values = words[3:7] if words[1] == "MASK" else words[1:5]
            if name in pins:
                raise SystemExit(f"{path}: pin {name} has more than one shape")
            pins[name] = (direction, layer, tuple(float(value) for value in values))
    return pins


def on_track(value):
    return round((value - TRACK_OFFSET) / TRACK) * TRACK + TRACK_OFFSET


def prepare(args):
    width, height, notch_width, notch_height = args.outline
    notch_x, notch_y = width - notch_width, height - notch_height
    pins = read_view(args.view)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # the pins on the notch's west-facing edge go to the neighbor, the rest to ports of the trial
    ingress = sorted((name for name, (_, _, rect) in pins.items()
                      if rect[0] > notch_x - 1.0 and rect[1] >= notch_y), key=lambda name: -pins[name][2][1])
    ports = sorted(set(pins) - set(ingress))
    if not ingress:
        raise SystemExit(f"{args.view}: no pin stands near the notch's west-facing edge")

    # neighbor: the notch less the gap, its pins on its west edge, centered on the top's
    origin = (args.margin + notch_x + args.gap, args.margin + notch_y + args.gap)
    size = (notch_width - args.gap, notch_height - args.gap)
    centre = sum(pins[name][2][1] + pins[name][2][3] for name in ingress) / 2 / len(ingress) + args.margin
    first = on_track(centre + args.pitch * (len(ingress) - 1) / 2)
    pin_length = 0.2
    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
             "MACRO qsch_trial_neighbor", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {size[0]:.3f} BY {size[1]:.3f} ;"]
    spans = []
    for index, name in enumerate(ingress):
        direction, layer, _ = pins[name]
        y = first - index * args.pitch - origin[1]
        spans.append((y - 0.012, y + 0.012))
        lines += [f"  PIN {name}", f"    DIRECTION {'OUTPUT' if direction == 'INPUT' else 'INPUT'} ;", "    USE SIGNAL ;",
                  "    PORT", f"      LAYER {layer} ;", f"        RECT 0 {y - 0.012:.3f} {pin_length:.3f} {y + 0.012:.3f} ;",
                  "    END", f"  END {name}"]

    # obstructions on every layer but beside the pins, where the pins' layer is left open
    clear = pin_length + 0.072
    low, high = min(s[0] for s in spans) - 0.072, max(s[1] for s in spans) + 0.072
    lines.append("  OBS")
    for layer in ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]:
        lines.append(f"    LAYER {layer} ;")
        if layer == pins[ingress[0]][1]:
            lines += [f"      RECT {clear:.3f} 0 {size[0]:.3f} {size[1]:.3f} ;",
                      f"      RECT 0 0 {clear:.3f} {low:.3f} ;",
                      f"      RECT 0 {high:.3f} {clear:.3f} {size[1]:.3f} ;"]
        else:
            lines.append(f"      RECT 0 0 {size[0]:.3f} {size[1]:.3f} ;")
    lines += ["  END", "END qsch_trial_neighbor", "", "END LIBRARY", ""]
    (out / "qsch_trial_neighbor.lef").write_text("\n".join(lines))

    # netlist: the top, the neighbor and the trial's own ports, bits gathered into buses
    def buses(names):
        widths = {}
        for name in names:
            match = re.match(r"^(\w+)\[(\d+)\]$", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            widths.setdefault(base, []).append(bit)
        return {base: (None if bits == [None] else max(bits)) for base, bits in sorted(widths.items())}

    def declare(kind, base, high):
        return f"  {kind} {'' if high is None else f'[{high}:0] '}{base};"

    directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    port_buses = buses(ports)
    link_buses = buses(ingress)
    direction_of = {re.sub(r"\[\d+\]$", "", name): directions[pins[name][0]] for name in ports}
    lines = ["module qsch_pin_trial (", ",\n".join(f"  {base}" for base in port_buses), ");"]
    lines += [declare(direction_of[base], base, high) for base, high in port_buses.items()]
    lines += [declare("wire", f"link_{base}", high) for base, high in link_buses.items()]
    connections = [f"    .{base}({base})" for base in port_buses]
    connections += [f"    .{base}(link_{base})" for base in link_buses]
    lines += ["  qsch_top u_top (", ",\n".join(connections), "  );"]
    lines += ["  qsch_trial_neighbor u_neighbor (", ",\n".join(f"    .{base}(link_{base})" for base in link_buses), "  );"]
    lines += ["endmodule", ""]
    (out / "qsch_pin_trial.v").write_text("\n".join(lines))

    # places: die, the two blocks and a port on the die's edge facing each pin of the top
    die = (0.0, 0.0, args.margin + width, args.margin + height)
    lines = [f"set trial_die {{{' '.join(f'{v:.3f}' for v in die)}}}",
             f"set trial_top {{{args.margin:.3f} {args.margin:.3f}}}",
             f"set trial_neighbor {{{origin[0]:.3f} {origin[1]:.3f}}}",
             "set trial_ports {"]
    for name in ports:
        _, layer, rect = pins[name]
        if rect[0] == 0.0:
            lines.append(f"  {{{name} {layer} 0.042 {args.margin + (rect[1] + rect[3]) / 2:.3f} 0.084 0.024}}")
        elif rect[1] == 0.0:
            lines.append(f"  {{{name} {layer} {args.margin + (rect[0] + rect[2]) / 2:.3f} 0.100 0.024 0.200}}")
        else:
            raise SystemExit(f"{args.view}: pin {name} is on no edge that the trial serves")
    lines.append("}")
    (out / "places.tcl").write_text("\n".join(lines) + "\n")
    print(f"pin trial in {out}: {len(ingress)} pins to the neighbor at pitch {args.pitch:.3f} um across "
          f"{args.gap:.3f} um, {len(ports)} to ports across {args.margin:.3f} um")


def block_pins(path, units):
    """Pin rectangles of each macro in a LEF, in database units from its origin."""
    pins = defaultdict(dict)
    macro = name = layer = None
    for line in Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["OBS"] or words[:1] == ["END"] and words[1:] == [name]:
            name = None
        elif name and words[:1] == ["LAYER"]:
            layer = words[1]
        elif name and words[:1] == ["RECT"]:
            values = words[3:7] if words[1] == "MASK" else words[1:5]
            pins[macro].setdefault(name, []).append((layer, tuple(round(float(v) * units) for v in values)))
    return pins


def count(args):
    text = Path(args.def_file).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = tuple(int(v) for v in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \) ;", text, re.M).groups())
    macros = {}
    for path in args.lef:
        macros.update(block_pins(path, units))

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
        return [entry for entry in match.group(1).split(";\n") if entry.split()[:1] == ["-"]] if match else []

    places = {}
    for entry in section("COMPONENTS"):
        match = re.search(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|FIRM|PLACED|COVER) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if match.group(5) != "N":
            raise SystemExit(f"{match.group(1)} is turned {match.group(5)}, which the count does not follow")
        places[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    ports = {}
    for entry in section("PINS"):
        name = entry.split()[1]
        place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) N", entry)
        shape = re.search(r"\+ LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry)
        if not place or not shape:
            raise SystemExit(f"port {name} is not placed")
        x, y = int(place.group(1)), int(place.group(2))
        ports[name] = [(shape.group(1), (x + int(shape.group(2)), y + int(shape.group(3)), x + int(shape.group(4)), y + int(shape.group(5))))]

    terminals = {}
    for entry in section("NETS"):
        net = entry.split()[1]
        found = []
        for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0]):
            if owner == "PIN":
                found.append((pin, ports[pin]))
            else:
                master, x, y = places[owner]
                found.append((f"{owner}/{pin}", [(layer, (x + r[0], y + r[1], x + r[2], y + r[3]))
                                                for layer, r in macros[master][pin]]))
        if len(found) > 1:
            terminals[net] = found

    _, widths, vias = read_technology(args.tech_lef, units)
    vias = read_def_vias(text, units, vias)
    layers = {layer for found in terminals.values() for _, shapes in found for layer, _ in shapes}
    metal = defaultdict(list)
    for net, layer, rect in read_wires(text, layers, die, vias, widths):
        metal[net].append((layer, rect))

    report = Path(args.drc).read_text()
    violations = len(re.findall(r"^violation type:", report, re.M))
    crossing = set(re.findall(r"^\s*srcs: net:(\S+) inst:u_top\s*$", report, re.M))
    crossing |= set(re.findall(r"^\s*srcs: inst:u_top net:(\S+)\s*$", report, re.M))

    # a pin is reached where a wire of its net meets its shape on its own layer,
    # and a pin of the top only where no violation lies between its net and the view
    def touches(a, b):
        return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]

    unreached = []
    pins = 0
    for net, found in sorted(terminals.items()):
        for name, shapes in found:
            pins += 1
            met = any(layer == wire_layer and touches(rect, wire)
                      for layer, rect in shapes for wire_layer, wire in metal[net])
            if not met or (name.startswith("u_top/") and net in crossing):
                unreached.append(name)
    routed = sum(1 for net in terminals if metal[net])
    lines = [f"view {args.view}", f"router {args.router}", f"nets {len(terminals)}", f"routed {routed}", f"pins {pins}",
             f"violations {violations}", f"nets in violation at the top's view {len(crossing)}",
             f"unreached pins {len(unreached)}"] + [f"  {name}" for name in unreached]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pin trial ({args.router}): {len(terminals)} nets, {routed} routed, {violations} violations, "
          f"{len(unreached)} of {pins} pins unreached")
    return not unreached and violations == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("prepare", help="write the neighbor's view, the netlist and the places")
    step.add_argument("--view", required=True)
    step.add_argument("--outline", type=float, nargs=4, required=True, metavar=("WIDTH", "HEIGHT", "NOTCH_WIDTH", "NOTCH_HEIGHT"))
    step.add_argument("--margin", type=float, required=True, help="room west and south of the top, in um")
    step.add_argument("--gap", type=float, required=True, help="room between the notch's edges and the neighbor, in um")
    step.add_argument("--pitch", type=float, required=True, help="pitch of the neighbor's pins, in um")
    step.add_argument("--out", required=True)
    step = steps.add_parser("count", help="count nets, wires, violations and unreached pins of the routed trial")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--drc", required=True, help="the router's report of violations")
    step.add_argument("--view", required=True)
    step.add_argument("--lef", action="append", required=True, help="views of the blocks, the top's included")
    step.add_argument("--tech-lef", required=True)
    step.add_argument("--router", required=True, help="the router's name, for the report")
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    elif not count(args):
        raise SystemExit(1)


if __name__ == "__main__":
    main()

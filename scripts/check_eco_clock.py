#!/usr/bin/env python3
"""Check that an ECO left the clock tree as it was and hung each new flop on one of its leaves."""

import argparse
import re
import sys
from pathlib import Path

TREE_CELL = re.compile(r"^(BUF|INV|CLKBUF|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(SDF|DFF)")
OUTPUTS = {"Y", "GCLK"}
INPUTS = {"A", "CLK"}


def read_def(path):
    """Components (master, place) and the pins of each net."""
    components = {}
    nets = {}
    pins = {}
    section = None
    statement = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section not in ("COMPONENTS", "NETS"):
            continue
        statement += words
        if not line.rstrip().endswith(";"):
            continue
        if statement[0] == "-":
            if section == "COMPONENTS":
                name, master = statement[1], statement[2]
                place = " ".join(statement[3:-1])
                components[name] = (master, place)
            else:
                name = statement[1]
                connections = []
                index = 2
                while index < len(statement) and statement[index] == "(":
                    connections.append((statement[index + 1], statement[index + 2]))
                    index += 4
                nets[name] = connections
                for instance, pin in connections:
                    pins[(instance, pin)] = name
        statement = []
    if not components or not nets:
        sys.exit(f"check_eco_clock: {path} has no components or no nets")
    return components, nets, pins


def clock_tree(components, nets, pins, port):
    """Tree cells and leaf nets below the clock port, through buffers, inverters and clock gates."""
    roots = [name for name, connections in nets.items() if ("PIN", port) in connections]
    if len(roots) != 1:
        sys.exit(f"check_eco_clock: {len(roots)} nets reach port {port}")
    cells = set()
    leaves = set()
    queue = list(roots)
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets[net]:
            if instance == "PIN" or pin not in INPUTS:
                continue
            master = components[instance][0]
            if TREE_CELL.match(master) or CLOCK_GATE.match(master):
                cells.add(instance)
                for output in OUTPUTS:
                    if (instance, output) in pins:
                        queue.append(pins[(instance, output)])
            elif FLOP.match(master) and pin == "CLK":
                leaves.add(net)
    return cells, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the database the ECO started from")
    parser.add_argument("--final", required=True, help="DEF after the ECO")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--flops", type=int, default=1, help="flops that the ECO must add")
    args = parser.parse_args()

    start_components, start_nets, start_pins = read_def(args.start)
    final_components, final_nets, final_pins = read_def(args.final)
    start_cells, start_leaves = clock_tree(start_components, start_nets, start_pins, args.clock)
    final_cells, final_leaves = clock_tree(final_components, final_nets, final_pins, args.clock)

    faults = []
    for cell in sorted(start_cells):
        if cell not in final_components:
            faults.append(f"tree cell {cell} is gone")
            continue
        if final_components[cell] != start_components[cell]:
            faults.append(f"tree cell {cell} changed from {' '.join(start_components[cell])} "
                          f"to {' '.join(final_components[cell])}")
        for pin in INPUTS | OUTPUTS:
            if start_pins.get((cell, pin)) != final_pins.get((cell, pin)):
                faults.append(f"tree cell {cell} pin {pin} moved from net {start_pins.get((cell, pin))} "
                              f"to {final_pins.get((cell, pin))}")
    for cell in sorted(final_cells - start_cells):
        faults.append(f"tree cell {cell} is new")

    new_flops = sorted(name for name, (master, _) in final_components.items()
                       if FLOP.match(master) and name not in start_components)
    for flop in new_flops:
        net = final_pins.get((flop, "CLK"))
        if net is None:
            faults.append(f"new flop {flop} has no clock")
        elif net not in start_leaves:
            faults.append(f"new flop {flop} is clocked by {net}, which is no leaf net of the start's tree")
        else:
            print(f"new flop {flop} on leaf net {net}")
    for net in sorted(start_leaves):
        lost = set(start_nets[net]) - set(final_nets.get(net, []))
        if lost:
            faults.append(f"leaf net {net} lost {len(lost)} pins")

    print(f"clock tree of {args.clock}: {len(start_cells)} cells and {len(start_leaves)} leaf nets at the start, "
          f"{len(final_cells)} and {len(final_leaves)} after; {len(new_flops)} new flops")
    if len(new_flops) != args.flops:
        faults.append(f"the ECO added {len(new_flops)} flops, not {args.flops}")
    for fault in faults:
        print(f"FAIL: {fault}")
    print("eco clock check: " + ("FAIL" if faults else "PASS"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

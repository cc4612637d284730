#!/usr/bin/env python3
"""Slow- and fast-corner derates for the typical-only memories, from the kit's own flop and buffer tables."""

import argparse
import gzip
import math
import os
import re
import sys
from pathlib import Path

MEMORIES = ["fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64"]
FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = re.compile(r"BUFx\w+_ASAP7_75t_R$")
DELAY_TABLES = ("cell_rise", "cell_fall")
CHECK_TABLES = ("rise_constraint", "fall_constraint")
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # the kit leaves the semicolon off some simple attributes
    text = re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1;", text, flags=re.M)
    return TOKEN.findall(text)


def parse_group(words, at, kind, args):
    """A group's body from the token after its opening brace; returns the group and the index after its closing brace."""
    group = Group(kind, args)
    while at < len(words):
        word = words[at]
        if word == "}":
            return group, at + 1
        if word == ";":
            at += 1
            continue
        name = word
        at += 1
        if words[at] == ":":
            value = []
            at += 1
            while words[at] not in (";", "}"):
                value.append(words[at].strip('"'))
                at += 1
            group.attributes[name] = " ".join(value)
            continue
        if words[at] == "(":
            values = []
            at += 1
            while words[at] != ")":
                if words[at] != ",":
                    values.append(words[at].strip('"'))
                at += 1
            at += 1
            if at < len(words) and words[at] == "{":
                child, at = parse_group(words, at + 1, name, values)
                group.groups.append(child)
            else:
                group.attributes[name] = values
            continue
        sys.exit(f"memory_derates: Liberty not understood near '{name} {words[at]}'")
    sys.exit(f"memory_derates: group {kind} {args} is not closed")


def read_text(path):
    if not Path(path).is_file():
        sys.exit(f"memory_derates: {path} is missing")
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def header_units(text, path):
    """Factors that turn the library's times into ps and its loads into fF."""
    time = re.search(r'time_unit\s*:\s*"?1(ps|ns)"?', text)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)", text, flags=re.I)
    if not time or not load:
        sys.exit(f"memory_derates: no time or load unit in {path}")
    return {"ps": 1.0, "ns": 1000.0}[time.group(1)], {"ff": 1.0, "pf": 1000.0}[load.group(1).lower()]


def cell_text(text, name, path):
    """The text of one cell group, found by matching its braces."""
    match = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(name), text)
    if not match:
        sys.exit(f"memory_derates: no cell {name} in {path}")
    depth = 0
    for at in range(match.end() - 1, len(text)):
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return text[match.start():at + 1]
    sys.exit(f"memory_derates: cell {name} is not closed in {path}")


def read_cell(text, name, path):
    words = tokens(cell_text(text, name, path))
    cell, _ = parse_group(words, words.index("{") + 1, "cell", [name])
    return cell


def numbers(values):
    return [float(word) for value in values for word in value.replace(",", " ").split()]


def table(group, time, load, variables):
    """Indices and values in ps and fF; variables names what each index holds."""
    scales = {"slew": time, "load": load}
    first = [value * scales[variables[0]] for value in numbers(group.attributes.get("index_1", []))]
    second = [value * scales[variables[1]] for value in numbers(group.attributes.get("index_2", []))]
    flat = [value * time for value in numbers(group.attributes["values"])]
    if not first or not second or len(flat) != len(first) * len(second):
        sys.exit(f"memory_derates: table {group.kind} is not a full two-index table")
    rows = [flat[row * len(second):(row + 1) * len(second)] for row in range(len(first))]
    return first, second, rows


def arcs(cell, time, load):
    """{(pin, related pin, kind, table): (index_1, index_2, values)}, kind being delay, setup or hold."""
    found = {}
    for pin in cell.all("pin"):
        for timing in pin.all("timing"):
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in CHECKS:
                names, variables, kind = CHECK_TABLES, ("slew", "slew"), CHECKS[kind]
            elif kind in ("rising_edge", "combinational"):
                names, variables, kind = DELAY_TABLES, ("slew", "load"), "delay"
            else:
                continue
            for group in timing.groups:
                if group.kind in names and "index_1" in group.attributes:
                    found[(pin.args[0], related, kind, group.kind)] = table(group, time, load, variables)
    return found


def memory_span(paths):
    """The input slews and output loads that the memories' own tables cover, in ps and fF."""
    slews, loads = [], []
    for path in paths:
        text = read_text(path)
        time, load = header_units(text, path)
        cell = read_cell(text, Path(path).name.split(".")[0], path)
        for bus in cell.all("bus") + cell.all("pin"):
            for timing in bus.all("timing"):
                for group in timing.groups:
                    if "index_1" not in group.attributes or "index_2" not in group.attributes:
                        continue
                    first = [value * time for value in numbers(group.attributes["index_1"])]
                    if group.kind in DELAY_TABLES:
                        slews += first
                        loads += [value * load for value in numbers(group.attributes["index_2"])]
                    elif group.kind in CHECK_TABLES:
                        slews += first + [value * time for value in numbers(group.attributes["index_2"])]
    if not slews or not loads:
        sys.exit("memory_derates: the memories' tables give no slew or load span")
    return (min(slews), max(slews)), (min(loads), max(loads))


def kit_file(folder, group, corner):
    found = sorted(folder.glob(f"asap7sc7p5t_{group}_RVT_{corner}_nldm_*.lib*"))
    if len(found) != 1:
        sys.exit(f"memory_derates: expected one {group} RVT {corner} library in {folder}, found {[str(path) for path in found]}")
    return found[0]


def inside(value, span):
    return span[0] - 1e-9 <= value <= span[1] + 1e-9


def ratios(typical, other, kind, slew_span, load_span, floor):
    """Ratios at the table points inside the span, and the count of check points left out below the floor."""
    first, second, rows = typical
    other_first, other_second, other_rows = other
    if first != other_first or second != other_second:
        sys.exit("memory_derates: the corners' tables have different indices")
    second_span = load_span if kind == "delay" else slew_span
    found, skipped = [], 0
    for row, index_1 in enumerate(first):
        for column, index_2 in enumerate(second):
            if not inside(index_1, slew_span) or not inside(index_2, second_span):
                continue
            base = rows[row][column]
            if base < floor:
                skipped += 1
                continue
            found.append(other_rows[row][column] / base)
    return found, skipped


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", default=f"{flow_home}/platforms/asap7/lib/NLDM", help="the platform's NLDM folder")
    parser.add_argument("--memory", action="append", help="memory cell whose Liberty sets the span (default: the project's three)")
    # A ratio of two check values of a few ps, or of opposite sign, tells nothing
    # about the memories' 50 ps checks, so such points are left out.
    parser.add_argument("--check-floor", type=float, default=10.0,
                        help="setup and hold points whose typical value is under this many ps give no ratio")
    args = parser.parse_args()

    folder = Path(args.lib_dir)
    memories = args.memory or MEMORIES
    slew_span, load_span = memory_span([folder / f"{name}.lib" for name in memories])
    print(f"memories: {' '.join(memories)}")
    print(f"span of their tables: input slew {slew_span[0]:g} to {slew_span[1]:g} ps, load {load_span[0]:g} to {load_span[1]:g} fF")
    print(f"setup and hold points with a typical value under {args.check_floor:g} ps are left out")
    print()

    cells = {}
    for group, pick in (("SEQ", lambda name: name == FLOP), ("INVBUF", lambda name: BUFFER.match(name))):
        texts = {}
        for corner in ("TT", "SS", "FF"):
            path = kit_file(folder, group, corner)
            text = read_text(path)
            texts[corner] = (text, header_units(text, path), path)
        names = sorted(set(re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", texts["TT"][0])), key=lambda name: (len(name), name))
        for name in filter(pick, names):
            cells[name] = {corner: arcs(read_cell(text, name, path), *units) for corner, (text, units, path) in texts.items()}
    if FLOP not in cells or len(cells) < 2:
        sys.exit("memory_derates: the flop or the buffers are missing from the kit's libraries")

    print(f"{'cell':<22} {'arc':<10} {'table':<16} {'kind':<6} {'points':>6} {'SS/TT':>13} {'FF/TT':>13}")
    # a setup check takes the late derate and a hold check the early one
    # One SDC serves every corner, and a hold check is longest at the slow one,
    # so the hold check takes the worst slow-to-typical ratio too: a derate below
    # one would ease it.
    worst = {("late", "cell_delay"): [], ("early", "cell_delay"): [], ("late", "cell_check"): [], ("early", "cell_check"): []}
    for name, corners in cells.items():
        for key in sorted(corners["TT"]):
            pin, related, kind, table_name = key
            if key not in corners["SS"] or key not in corners["FF"]:
                sys.exit(f"memory_derates: {name} {key} is missing at a corner")
            floor = args.check_floor if kind != "delay" else -math.inf
            slow, skipped = ratios(corners["TT"][key], corners["SS"][key], kind, slew_span, load_span, floor)
            fast, _ = ratios(corners["TT"][key], corners["FF"][key], kind, slew_span, load_span, floor)
            arc = f"{related}->{pin}"
            if not slow:
                print(f"{name:<22} {arc:<10} {table_name:<16} {kind:<6} {0:>6}   every point under the floor")
                continue
            note = f"  {skipped} under the floor" if skipped else ""
            print(f"{name:<22} {arc:<10} {table_name:<16} {kind:<6} {len(slow):>6} "
                  f"{min(slow):>6.3f}-{max(slow):<6.3f} {min(fast):>6.3f}-{max(fast):<6.3f}{note}")
            label = f"{name} {arc} {table_name}"
            if kind in ("delay", "setup"):
                worst[("late", "cell_check" if kind == "setup" else "cell_delay")].append((max(slow), label))
            if kind == "delay":
                worst[("early", "cell_delay")].append((min(fast), label))
            if kind == "hold":
                worst[("early", "cell_check")].append((max(slow), label))

    print()
    for (side, kind), found in worst.items():
        if not found:
            sys.exit(f"memory_derates: no ratio for the {side} {kind} derate")
        slow_side = side == "late" or kind == "cell_check"
        if slow_side:
            ratio, label = max(found)
            derate = math.ceil(ratio * 100 - 1e-9) / 100
        else:
            ratio, label = min(found)
            derate = math.floor(ratio * 100 + 1e-9) / 100
        corner = "SS/TT" if slow_side else "FF/TT"
        print(f"{side:<5} -{kind:<10} {derate:.2f}  (worst {corner} {ratio:.3f}, {label})")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import glob
import hashlib
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(SDF|DFF|ASYNC_DFF|DHL|DLL)")
HOLD_BUFFER = re.compile(r"^hold\d+$")
NUMBER = r"([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
COLUMNS = ("sequential", "clock tree", "combinational", "hold buffers")
HEADINGS = tuple(name.capitalize() for name in COLUMNS)
CLASSES = ("shift SI", "functional D", "macro input pin", "block port", "other")
FIGURES = ("synth_cells", "placed_cells", "cell_area_um2", "power_mw", "macro_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "setup_slack_func_SS_ns", "hold_slack_func_FF_ns",
           "setup_slack_shift_SS_ns", "hold_slack_shift_FF_ns", "setup_slack_ns", "hold_slack_ns")


def fail(message):
    sys.exit(f"power_table: {message}")


def lines_of(path):
    try:
        with open(path) as stream:
            yield from enumerate(stream, 1)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lefs(patterns):
    cells = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)) or fail(f"no LEF matches {pattern}"):
            text = "".join(line for number, line in lines_of(path))
            for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
                kind = re.search(r"^\s*CLASS\s+(\w+)", match.group(2), re.M)
                size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
                if not kind or not size:
                    fail(f"{path}: {match.group(1)} has no CLASS or SIZE")
                outputs = re.findall(r"^\s*PIN\s+(\S+)\s*$(?:(?!^\s*END\s).)*?^\s*DIRECTION\s+OUTPUT", match.group(2), re.M | re.S)
                cells[match.group(1)] = (kind.group(1), float(size.group(1)) * float(size.group(2)), set(outputs))
    return cells


def read_def(path):
    components, nets, clock_nets = {}, {}, set()
    section, net = None, None
    for number, line in lines_of(path):
        words = line.replace("\\", "").split()
        if not words:
            continue
        if words[:1] in (["COMPONENTS"], ["NETS"], ["SPECIALNETS"]) or words[:2] == ["END", section]:
            section = words[0] if words[0] != "END" else None
        elif section == "COMPONENTS":
            match = re.fullmatch(r"- (\S+) (\S+)( \+ SOURCE \w+)?( \+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+)? ;", " ".join(words))
            if not match:
                fail(f"{path}:{number}: unparsed component: {line.strip()}")
            components[match.group(1)] = match.group(2)
        elif section == "NETS":
            if words[:1] == ["-"]:
                net, words = words[1], words[2:]
                nets[net] = []
            while net and words[:1] == ["("]:
                if len(words) < 4 or words[3] != ")":
                    fail(f"{path}:{number}: unparsed connection: {line.strip()}")
                nets[net].append((words[1], words[2]))
                words = words[4:]
            if net and words and words[0] not in ("+", ";"):
                fail(f"{path}:{number}: unparsed net line: {line.strip()}")
            if net and "CLOCK" in words:
                clock_nets.add(net)
            net = None if words else net
    if not components or not nets:
        fail(f"{path}: no components or nets")
    return components, nets, clock_nets


# the activity file ends in the loop that applies its values, which is not read
def read_values(path, pattern, header=None, stop=None):
    values = {}
    for number, line in lines_of(path):
        if number == 1 and header is not None:
            if line.rstrip("\n") != header:
                fail(f"{path}: unexpected header {line.strip()}")
            continue
        if stop and line.startswith(stop) and values:
            break
        match = re.fullmatch(pattern, line.rstrip("\n"))
        if not match:
            fail(f"{path}:{number}: unparsed line: {line.strip()}")
        values[match.group(1).replace("\\", "")] = float(match.group(2))
    return values


def register_group(name):
    name = re.sub(r"\[\d+\]$", "", re.sub(r"\$_\w+$", "", name))
    return re.sub(r"\[\d+\]", "[*]", name)


def analyse(label, folder, def_path, lef_cells, partition):
    try:
        report = json.load(open(f"{folder}/report.json"))
        figures = report["figures"]
        with open(def_path, "rb") as stream:
            digest = hashlib.file_digest(stream, "sha256").hexdigest()
    except (OSError, ValueError, KeyError) as error:
        fail(f"run {label}: {error}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"run {label}: report.json lacks {', '.join(missing)}")
    if digest not in report.get("inputs", {}).values():
        fail(f"run {label}: {def_path} is not a DEF that the run read")
    components, nets, clock_nets = read_def(def_path)
    power = read_values(f"{folder}/power/instances.tsv", r"(\S+)" + r"\t\S+" * 4 + r"\t" + NUMBER,
                        header="instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w")
    activity = read_values(f"{folder}/activity/activity.tcl", r'set "::so::activity\((.+)\)" \{' + NUMBER + r' \S+\}',
                           stop="foreach ")
    if set(power) != set(components):
        fail(f"run {label}: {len(set(power) ^ set(components))} instances differ between the DEF and the power table")
    for master in set(components.values()) - set(lef_cells):
        fail(f"run {label}: no LEF given names the cell {master}")

    # drivers and loads of every net, where a port drives a net that no cell drives
    driver, loads, input_nets, out_nets = {}, collections.defaultdict(list), collections.defaultdict(list), collections.defaultdict(list)
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN" and pin in lef_cells[components[inst]][2]:
                driver[net] = (inst, pin)
                out_nets[inst].append(net)
            else:
                loads[net].append((inst, pin))
                input_nets[inst].append(net)
        port = next((end for end in loads[net] if end[0] == "PIN"), None)
        if net not in driver and port:
            loads[net].remove(port)
            driver[net] = port
    clock_drivers = {driver[net][0] for net in clock_nets if net in driver}
    kinds = {inst: "hold" if HOLD_BUFFER.match(inst) else "block" if lef_cells[master][0] == "BLOCK"
             else "flop" if SEQUENTIAL.match(master) else "clock" if inst in clock_drivers else "logic"
             for inst, master in components.items()}
    group = {inst: register_group(inst) for inst, kind in kinds.items() if kind in ("flop", "block")}

    # clock cells shared out over the flops and macro pins below them
    below, rows = {}, collections.defaultdict(collections.Counter)

    def sinks(inst):
        if inst not in below:
            below[inst] = [sink for net in out_nets[inst] for load, pin in loads[net]
                           for sink in (sinks(load) if kinds.get(load) == "clock" else [load] if load in group else [])]
        return below[inst]

    for inst in (inst for inst, kind in kinds.items() if kind == "clock"):
        for sink in sinks(inst):
            rows[group[sink]]["clock tree"] += power[inst] / len(below[inst])

    # logic and hold buffers go to the nearest register group that they feed
    for net, (inst, pin) in driver.items():
        if inst != "PIN" and inst not in group and any(load == "PIN" for load, _ in loads[net]):
            group[inst] = "(output ports)"
    frontier = sorted(group)
    while frontier:
        following = []
        for inst, net in ((inst, net) for inst in frontier for net in input_nets[inst]):
            source = driver.get(net, ("PIN",))[0]
            if source != "PIN" and source not in group and kinds[source] in ("logic", "hold"):
                group[source] = group[inst]
                following.append(source)
        frontier = following

    column = {"flop": "sequential", "logic": "combinational", "hold": "hold buffers"}
    for inst in (inst for inst, kind in kinds.items() if kind in column):
        rows[group.get(inst, "(unattributed)")][column[kinds[inst]]] += power[inst]
    for row in rows.values():
        row["total"] = sum(row[name] for name in COLUMNS)
    logic = sum(power[inst] for inst, kind in kinds.items() if kind != "block")
    expected = figures["power_mw"] - figures["macro_power_mw"]
    if abs(logic * 1e3 - expected) > 0.005 * expected:
        fail(f"run {label}: instances give {logic * 1e3:.3f} mW of logic, the report {expected:.3f} mW")

    # Q toggles bound the loads from below, and clock edges show the gating
    cycle_rate = max((activity.get(pin, 0) for net in clock_nets for inst, pin in nets[net] if inst == "PIN"), default=0) / 2
    if not cycle_rate:
        fail(f"run {label}: no clock port toggles in the activity file")
    for inst in (inst for inst, kind in kinds.items() if kind == "flop"):
        pin = "QN" if f"{inst}.QN" in activity else "Q"
        if f"{inst}.{pin}" not in activity or f"{inst}.CLK" not in activity:
            fail(f"run {label}: no activity for {inst}")
        edges = activity[f"{inst}.CLK"] / 2 / cycle_rate
        rows[group[inst]].update({"flops": 1, "q toggles": 1000 * activity[f"{inst}.{pin}"] / cycle_rate,
                                  "clock edges": edges, "always clocked": edges > 0.99})

    # hold buffers by the pins that end their chain
    def ends(inst):
        return [end for net in out_nets[inst] for load, pin in loads[net]
                for end in (ends(load) if kinds.get(load) == "hold" else [(load, pin)])]

    def end_class(load, pin):
        if load == "PIN" or kinds[load] == "block" and fnmatch.fnmatch(components[load], partition):
            return "block port"
        if kinds[load] == "block":
            return "macro input pin"
        return {"SI": "shift SI", "D": "functional D"}.get(pin, "other") if kinds[load] == "flop" else "other"

    holds, end_pins = collections.defaultdict(collections.Counter), collections.defaultdict(set)
    for inst in (inst for inst, kind in kinds.items() if kind == "hold"):
        found = ends(inst)
        name = " and ".join(sorted({end_class(*end) for end in found} - {"other"} or {"other"}, key=CLASSES.index))
        holds[name].update({"buffers": 1, "area": lef_cells[components[inst]][1], "power": power[inst]})
        end_pins[name].update(found)
    return figures, rows, holds, end_pins, logic


def table(title, header, rows):
    print(f".. list-table:: {title}\n   :header-rows: 1\n")
    for row in [header] + rows:
        print(f"   * - {row[0]}")
        for item in row[1:]:
            print(f"     - {item}".rstrip())
    print()


def mw(value):
    return f"{value * 1e3:.3f}"


def power_row(name, row, *extra):
    return (f"``{name}``" if name[0] != "(" else name, f"{row['flops']:,}", f"{row['always clocked']:,}",
            *(mw(row[column]) for column in COLUMNS + ("total",)), *extra)


def main():
    parser = argparse.ArgumentParser(description="Print reST tables of logic power, hold buffers and sign-off figures of one or two sign-off runs.")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=FOLDER", help="sign-off folder of one level")
    parser.add_argument("--def", action="append", required=True, dest="defs", metavar="NAME=DEF", help="routed DEF that the run read")
    parser.add_argument("--lef", action="append", required=True, help="LEF file or pattern")
    parser.add_argument("--partition", default="qsch_*", help="master pattern of hardened partitions")
    parser.add_argument("--groups", type=int, default=15, help="register groups listed")
    arguments = parser.parse_args()

    runs = dict(entry.split("=", 1) for entry in arguments.run if "=" in entry)
    defs = dict(entry.split("=", 1) for entry in arguments.defs if "=" in entry)
    if len(runs) != len(arguments.run) or not 1 <= len(runs) <= 2 or set(runs) != set(defs):
        fail("give one or two --run NAME=FOLDER, each with its --def NAME=DEF")
    lef_cells = read_lefs(arguments.lef)
    results = {label: analyse(label, runs[label], defs[label], lef_cells, arguments.partition) for label in runs}

    unit_totals = collections.defaultdict(dict)
    for label, (figures, rows, holds, end_pins, logic) in results.items():
        units = collections.defaultdict(collections.Counter)
        for name, row in rows.items():
            unit = name.split(".")[0] if "." in name or name.startswith("(") else "(top module)"
            units["(spare cells)" if name.startswith("spare_") else unit].update(row)
        everything = sum(units.values(), collections.Counter())
        order = sorted(units, key=lambda name: -units[name]["total"])
        table(f"Logic power of {label} by unit (mW)",
              ("Unit", "Flops", "Clocked every cycle", *HEADINGS, "Total", "Share"),
              [power_row(name, units[name], f"{100 * units[name]['total'] / logic:.1f}%") for name in order]
              + [power_row("(all)", everything, "100.0%")])
        for name in units:
            unit_totals[name][label] = units[name]["total"]

        order = sorted((name for name in rows if rows[name]["flops"]), key=lambda name: -rows[name]["total"])
        table(f"Largest register groups of {label} (mW, Q toggles per 1,000 cycles and clock edges per cycle, mean over the flops)",
              ("Register group", "Flops", "Clocked every cycle", *HEADINGS, "Total", "Q toggles", "Clock edges"),
              [power_row(name, rows[name], f"{rows[name]['q toggles'] / rows[name]['flops']:.3g}",
                         f"{rows[name]['clock edges'] / rows[name]['flops']:.3f}") for name in order[:arguments.groups]])

        order = list(CLASSES) + sorted(set(holds) - set(CLASSES))
        everything = sum(holds.values(), collections.Counter())
        table(f"Hold buffers of {label} by the end of their chain",
              ("End of chain", "Buffers", "End pins", "Area (um2)", "Power (mW)"),
              [(name, f"{holds[name]['buffers']:,}", f"{len(end_pins[name]):,}", f"{holds[name]['area']:.2f}", mw(holds[name]["power"]))
               for name in order]
              + [("(all)", f"{everything['buffers']:,}", f"{len(set().union(*end_pins.values())):,}", f"{everything['area']:.2f}",
                  mw(everything["power"]))])

    labels = list(results)
    if len(labels) == 2:
        table(f"Logic power by unit, {labels[0]} against {labels[1]} (mW)",
              ("Unit", *labels, "Change"),
              [(f"``{name}``" if name[0] != "(" else name, *(mw(unit_totals[name].get(label, 0)) for label in labels),
                f"{100 * (unit_totals[name].get(labels[1], 0) / unit_totals[name][labels[0]] - 1):+.1f}%" if unit_totals[name].get(labels[0]) else "new")
               for name in sorted(unit_totals, key=lambda name: -max(unit_totals[name].values()))])
    table("Sign-off figures", ("Figure", *labels),
          [(f"``{name}``", *(f"{results[label][0][name]:,.6g}" for label in labels)) for name in FIGURES]
          + [("logic power (mW), ``power_mw`` less ``macro_power_mw``", *(mw(results[label][4]) for label in labels))])


if __name__ == "__main__":
    main()

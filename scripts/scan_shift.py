#!/usr/bin/env python3
"""Shift patterns through every scan chain of a stitched netlist in simulation."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT_TAGS = ("R", "L", "SL")
FLUSH_MARGIN = 16
PULSE_OFFSET = 8
PULSE_STEP = 5
TAIL = 32


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}


def bus_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def parse_expression(tokens, widths):
    """The bits of a connection, most significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        item = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += parse_expression(item, widths)
                item = []
                continue
            depth += token == "{"
            depth -= token == "}"
            item.append(token)
        return bits + parse_expression(item, widths)
    name = tokens[0].lstrip("\\")
    if "'" in name:
        return [f"const:{name}"]
    if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    return bus_bits(name, widths.get(name))


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        statements = body.split(";")
        header = TOKEN.findall(statements[0])
        module = Module(header[0])
        for statement in statements[1:]:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword in ("input", "output", "inout", "wire"):
                width = None
                names = tokens[1:]
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in (t.lstrip("\\") for t in names if t != ","):
                    module.widths[name] = width
                    if keyword != "wire":
                        for bit in bus_bits(name, width):
                            module.ports[bit] = keyword
                continue
            if keyword == "assign":
                sys.exit(f"scan_shift: {path} has an assign statement, which the chain trace does not follow")
            master, name = keyword, tokens[1].lstrip("\\")
            pins = {}
            position = 3
            while position < len(tokens) - 1:
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    depth = 0
                    start = position + 3
                    end = start
                    while True:
                        if tokens[end] == "(":
                            depth += 1
                        elif tokens[end] == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    pins[pin] = tokens[start:end]
                    position = end + 1
                else:
                    position += 1
            module.instances[name] = (master, pins)
        for name, (master, pins) in module.instances.items():
            module.instances[name] = (master, {pin: parse_expression(expr, module.widths) for pin, expr in pins.items()})
        modules[module.name] = module
    return modules


def pin_bits(pin, bits):
    """Pin bit names of a connection, for bus pins of a hardened block."""
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]


def trace_chains(module, blocks):
    """Length, inversions and flops of each chain from scan_in[i] to scan_out[i]."""
    sinks = defaultdict(list)
    for name, (master, pins) in module.instances.items():
        for pin, bits in pins.items():
            for pin_bit, net in pin_bits(pin, bits):
                sinks[net].append((name, master, pin_bit))
    outputs = {bit for bit, direction in module.ports.items() if direction == "output"}

    def continuations(net):
        found = []
        frontier = [(net, 0)]
        seen = set()
        while frontier:
            current, inversions = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs and current.startswith("scan_out["):
                found.append(("port", current, inversions, None))
            for name, master, pin in sinks.get(current, []):
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inversions, None))
                elif master in blocks and pin.startswith("scan_in["):
                    found.append(("block", name, inversions, int(pin[8:-1])))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = module.instances[name][1].get("Y")
                    if output:
                        frontier.append((output[0], inversions + bool(INVERTER.match(master))))
        return found

    chains = {}
    for index in sorted(int(bit[8:-1]) for bit in module.ports if re.fullmatch(r"scan_in\[\d+\]", bit)):
        net = f"scan_in[{index}]"
        length = 0
        inversions = 0
        path = []
        fault = None
        while True:
            found = continuations(net)
            if len(found) != 1:
                fault = (f"net {net} after {length} flops reaches "
                         + ("nothing of the chain" if not found else f"{len(found)} chain elements"))
                break
            kind, name, count, block_chain = found[0]
            inversions += count
            if kind == "port":
                if name != f"scan_out[{index}]":
                    fault = f"reaches {name}"
                break
            if kind == "flop":
                length += 1
                inversions += 1
                path.append(name)
                net = module.instances[name][1]["QN"][0]
            else:
                master = module.instances[name][0]
                inner = blocks[master][block_chain]
                if inner["fault"]:
                    fault = f"passes {name} chain {block_chain}, which is broken"
                    break
                length += inner["length"]
                inversions += inner["inversions"]
                path.append(f"{name}/chain {block_chain}")
                bits = dict(pin_bits("scan_out", module.instances[name][1]["scan_out"]))
                net = bits[f"scan_out[{block_chain}]"]
            if len(path) > len(module.instances):
                fault = "loops"
                break
        chains[index] = {"length": length, "inversions": inversions % 2, "path": path, "fault": fault}
    return chains


def read_stitch_report(path):
    lengths = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            lengths[int(words[1])] = int(words[3])
    return lengths


def stimulus(index, count, longest):
    """Alternating bits that fill the chain, then a walking one in a zero background."""
    flush = longest + FLUSH_MARGIN
    bits = [(cycle + index) % 2 for cycle in range(flush)]
    walk = [0] * (PULSE_OFFSET + PULSE_STEP * count + longest + TAIL)
    walk[PULSE_OFFSET + PULSE_STEP * index] = 1
    return "".join(str(bit) for bit in bits + walk)


def kit_models(kit, work):
    kit_files = sorted(str(path) for path in Path(kit).glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(kit_files) != 5 or not (Path(kit) / "empty.v").exists():
        sys.exit(f"scan_shift: expected five cell model files and empty.v in {kit}, found {len(kit_files)}")
    kit_files.append(str(Path(kit) / "empty.v"))

    # the kit models the RVT cells only, and the other thresholds behave the same
    copies = []
    for tag in VT_TAGS[1:]:
        copy = work / f"cells_{tag}.v"
        with copy.open("w") as out:
            for path in kit_files:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", Path(path).read_text()))
        copies.append(str(copy))
    return kit_files + copies


def prepare(args):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    modules = {}
    for path in args.netlist:
        modules.update(read_netlist(path))
    if args.top not in modules:
        sys.exit(f"scan_shift: no module {args.top} in {' '.join(args.netlist)}")

    blocks = {}
    for name in modules:
        if name != args.top:
            blocks[name] = trace_chains(modules[name], {})
    chains = trace_chains(modules[args.top], blocks)

    reports = {}
    for path in args.stitch_report:
        reports.update(read_stitch_report(path))
    for name, block_chains in blocks.items():
        for index, chain in block_chains.items():
            print(f"{name} chain {index}: {chain['length']} flops, {'inverting' if chain['inversions'] else 'true'}"
                  + (f", {chain['fault']}" if chain["fault"] else ""))

    longest = max([chain["length"] for chain in chains.values()] + list(reports.values()))
    inputs = {index: stimulus(index, len(chains), longest) for index in chains}
    cycles = len(next(iter(inputs.values())))
    count = len(chains)
    with (work / "stimulus.mem").open("w") as out:
        for cycle in range(cycles):
            out.write("".join(inputs[index][cycle] for index in reversed(range(count))) + "\n")

    with (work / "files.f").open("w") as out:
        out.write(f"+define+SCAN_CHAINS={count}\n+define+SCAN_CYCLES={cycles}\n")
        out.write(f"+stimulus={work / 'stimulus.mem'}\n+trace={work / 'trace.txt'}\n")
        if args.top == "qsch_top":
            out.write("+define+SCAN_TOP\n")
        for path in kit_models(args.kit_models, work) + args.model + args.netlist + [args.bench]:
            out.write(f"{Path(path).resolve()}\n")

    (work / "chains.json").write_text(json.dumps(
        {"top": args.top, "cycles": cycles, "inputs": inputs, "chains": chains, "reports": reports}, indent=1))
    print(f"{args.top}: {count} chains, longest {longest} flops, {cycles} shift cycles prepared in {work}")


def best_lag(observed, sent):
    """The lags and polarities at which the output repeats the input exactly, the walking one included."""
    inverted = sent.translate(str.maketrans("01", "10"))
    matches = []
    for lag in range(1, len(sent) - sent.rindex("1")):
        for polarity, expected in ((0, sent), (1, inverted)):
            if observed[lag:] == expected[:len(sent) - lag]:
                matches.append((lag, polarity))
    return matches


def judge(args):
    work = Path(args.work)
    setup = json.loads((work / "chains.json").read_text())
    trace_path = work / "trace.txt"
    if not trace_path.exists():
        sys.exit(f"scan_shift: no trace {trace_path}, so the simulation did not run to its end")
    rows = [line.strip().lower() for line in trace_path.read_text().splitlines() if line.strip()]
    count = len(setup["chains"])
    if len(rows) != setup["cycles"] or any(len(row) != count or set(row) - set("01xz") for row in rows):
        sys.exit(f"scan_shift: {trace_path} holds {len(rows)} rows, not {setup['cycles']} rows of {count} bits")

    failed = 0
    print(f"{'chain':>5} {'netlist':>8} {'stitched':>8} {'shifted':>8} {'polarity':>9}  result")
    for key, chain in sorted(setup["chains"].items(), key=lambda item: int(item[0])):
        index = int(key)
        observed = "".join(row[count - 1 - index] for row in rows)
        matches = best_lag(observed, setup["inputs"][key])
        faults = []
        if chain["fault"]:
            faults.append(f"netlist trace: {chain['fault']}")
        stitched = setup["reports"].get(key)
        if stitched is not None and stitched != chain["length"] and not chain["fault"]:
            faults.append(f"the stitching report gives {stitched} flops")
        if len(matches) != 1:
            known = len(observed) - observed.count("x") - observed.count("z")
            faults.append(f"output repeats the input at {len(matches)} lags ({known} of {len(observed)} samples known)")
            shifted = polarity = "-"
        else:
            lag, inverted = matches[0]
            shifted, polarity = str(lag), "inverted" if inverted else "true"
            if lag != chain["length"]:
                faults.append(f"shifted through {lag} flops, the netlist holds {chain['length']}")
            if inverted != chain["inversions"]:
                faults.append(f"polarity {polarity}, the netlist gives the other")
        failed += bool(faults)
        stitched_text = "-" if stitched is None else str(stitched)
        print(f"{index:5d} {chain['length']:8d} {stitched_text:>8} {shifted:>8} {polarity:>9}  "
              + ("FAIL: " + "; ".join(faults) if faults else "pass"))
    print(f"scan shift {setup['top']}: {count - failed} of {count} chains pass, "
          + ("PASS" if not failed else "FAIL"))
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="trace the chains and write the stimulus and file list")
    setup.add_argument("--top", required=True)
    setup.add_argument("--netlist", action="append", required=True, help="the level's netlist, then its blocks'")
    setup.add_argument("--stitch-report", action="append", default=[], help="chain lengths written by the stitching")
    setup.add_argument("--kit-models", required=True, help="folder of the kit's cell models")
    setup.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    setup.add_argument("--bench", required=True)
    setup.add_argument("--work", required=True)
    result = commands.add_parser("judge", help="compare the simulated outputs with the inputs")
    result.add_argument("--work", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Find the logic of a revised netlist that a routed database lacks, and write it as a patch."""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"x(p\d+|\d+(p\d+)?)f?$")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
STATE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SE", "SI"}


def matches(name, pattern):
    """Whether a name fits a pattern whose only wildcard is *."""
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def family(master):
    """The cell's function, without its threshold and drive."""
    return DRIVE.sub("", KIT_SUFFIX.sub("", master))


def read_directions(lef_paths):
    outputs = defaultdict(set)
    for path in lef_paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def bus_bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def expression_bits(tokens, widths):
    if not tokens:
        return []
    if tokens[0] == "{":
        bits = []
        depth = 0
        item = []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expression_bits(item, widths)
                item = []
                continue
            depth += token == "{"
            depth -= token == "}"
            item.append(token)
        return bits + expression_bits(item, widths)
    name = tokens[0].lstrip("\\")
    if "'" in name:
        size, value = name.split("'")
        radix = value[0].lower()
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[radix])
        return [f"const:{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
    if len(tokens) >= 4 and tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) >= 6 and tokens[1] == "[" and tokens[3] == ":":
        return bus_bits(name, (int(tokens[2]), int(tokens[4])))
    return bus_bits(name, widths.get(name))


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
        statements = body.split(";")
        module = Module(TOKEN.findall(statements[0])[0])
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
                for name in (token.lstrip("\\") for token in names if token != ","):
                    module.widths[name] = width
                    if keyword != "wire":
                        for bit in bus_bits(name, width):
                            module.ports[bit] = keyword
                continue
            if keyword == "assign":
                equal = tokens.index("=")
                module.assigns.append((tokens[1:equal], tokens[equal + 1:]))
                continue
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
        modules[module.name] = module
    for module in modules.values():
        module.instances = {name: (master, {pin: expression_bits(expr, module.widths) for pin, expr in pins.items()})
                            for name, (master, pins) in module.instances.items()}
        module.assigns = [(expression_bits(left, module.widths), expression_bits(right, module.widths))
                          for left, right in module.assigns]
    return modules


class Design:
    """A flat view of a netlist: cells with their pins' nets, and the top's ports."""

    def __init__(self, modules, top, outputs):
        self.cells = {}
        self.ports = modules[top].ports
        self.alias = {}
        self.outputs = outputs
        self.flatten(modules, modules[top], "", {})
        self.drivers = {}
        self.sinks = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def flatten(self, modules, module, prefix, bound):
        def net_of(bit):
            if bit.startswith("const:"):
                return bit
            return bound.get(bit, prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[net_of(target)] = net_of(source)
        for name, (master, pins) in module.instances.items():
            if master in modules:
                inner = modules[master]
                inner_bound = {}
                for pin, bits in pins.items():
                    width = inner.widths.get(pin)
                    for inner_bit, outer_bit in zip(bus_bits(pin, width), bits):
                        inner_bound[inner_bit] = net_of(outer_bit)
                self.flatten(modules, inner, f"{prefix}{name}/", inner_bound)
            else:
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        connections[pin] = net_of(bits[0])
                    else:
                        for index, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - index}]"] = net_of(bit)
                self.cells[prefix + name] = (master, connections)
        if not prefix:
            for name, (master, pins) in list(self.cells.items()):
                self.cells[name] = (master, {pin: self.resolve(net) for pin, net in pins.items()})


def read_functions(liberty_paths):
    """Output functions of the library's combinational cells, as Liberty writes them."""
    functions = defaultdict(dict)
    for path in liberty_paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    functions[cell][pin] = compile_function(found.group(1))
    return functions


def compile_function(text):
    """A Liberty function as a Python expression over the dict p, with m as all ones."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            value = f"(m ^ {operand()})"
        elif token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            value = "0" if token == "0" else "m"
        else:
            value = f"p[{token!r}]"
        while peek() == "'":
            take()
            value = f"(m ^ {value})"
        return value

    def product():
        value = operand()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {operand()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    body = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return eval(f"lambda p, m: {body}")


class Simulation:
    """Values of every net under one set of random patterns, the same in each design.

    Inputs, register and macro outputs are free variables keyed by name, so a net
    of one design and a net of another have equal values when they compute the
    same function of those, except for a chance that the pattern count makes small.
    """

    def __init__(self, functions, bits):
        self.functions = functions
        self.bits = bits
        self.mask = (1 << bits) - 1
        self.free = {}
        self.index = {}

    def variable(self, key):
        if key not in self.free:
            self.free[key] = random.Random(repr(key)).getrandbits(self.bits)
            self.index[key] = len(self.index)
        return self.free[key]

    def support(self, design):
        """Free variables that each net reads, as a bit mask by variable."""
        supports = {}
        for net in set(design.drivers) | set(design.sinks) | set(design.ports):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in supports:
                    stack.pop()
                    continue
                if current.startswith("const:"):
                    supports[current] = 0
                    stack.pop()
                    continue
                if current not in design.drivers:
                    key = ("port", current)
                    supports[current] = 1 << self.index[key] if key in self.index else 0
                    stack.pop()
                    continue
                name, pin = design.drivers[current]
                master, pins = design.cells[name]
                if STATE.match(family(master)):
                    supports[current] = 1 << self.index[("state", name, pin)]
                    stack.pop()
                    continue
                inputs = [input_net for input_pin, input_net in pins.items()
                          if input_pin not in design.outputs.get(master, ())]
                pending = [input_net for input_net in inputs if input_net not in supports]
                if pending:
                    stack.extend(pending)
                    continue
                mask = 0
                for input_net in inputs:
                    mask |= supports[input_net]
                supports[current] = mask
                stack.pop()
        return supports

    def of_design(self, design):
        values = {}
        for net in set(design.drivers) | set(design.sinks) | set(design.ports):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                value, pending = self.value(design, current, values)
                if pending:
                    stack.extend(pending)
                    continue
                values[current] = value
                stack.pop()
        return values

    def value(self, design, net, values):
        """The net's value, or the input nets still to be valued."""
        if net.startswith("const:"):
            return (self.mask if net == "const:1" else 0), []
        if net not in design.drivers:
            if design.ports.get(net) == "input":
                return self.variable(("port", net)), []
            return 0, []
        name, pin = design.drivers[net]
        master, pins = design.cells[name]
        if STATE.match(family(master)):
            return self.variable(("state", name, pin)), []
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            sys.exit(f"eco_patch: no function for {master}/{pin}")
        inputs = {input_pin: input_net for input_pin, input_net in pins.items()
                  if input_pin not in design.outputs.get(master, ())}
        pending = [input_net for input_net in inputs.values() if input_net not in values]
        if pending:
            return None, pending
        return function({input_pin: values[input_net] for input_pin, input_net in inputs.items()}, self.mask), []


def state_inputs(design, name):
    """Data and enable pins of a register, clock gate or macro, without clock and scan."""
    master, pins = design.cells[name]
    return {pin: net for pin, net in pins.items()
            if pin not in design.outputs.get(master, ()) and pin not in CLOCK_PINS and pin not in SCAN_PINS}


def depends_on(design, registers):
    """Nets whose logic cone, cut at registers, reads an output of one of the registers."""
    front = [net for name in registers for pin, net in design.cells[name][1].items()
             if pin in design.outputs.get(design.cells[name][0], ())]
    reached = set(front)
    while front:
        net = front.pop()
        for name, _ in design.sinks.get(net, []):
            master, pins = design.cells[name]
            if STATE.match(family(master)):
                continue
            for pin, output in pins.items():
                if pin in design.outputs.get(master, ()) and output not in reached:
                    reached.add(output)
                    front.append(output)
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist written from the routed database")
    parser.add_argument("--base", required=True, help="synthesized netlist that the routed database was built from")
    parser.add_argument("--revised", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--inserted", action="append", default=[],
                        help="output ports that layout rewired, such as scan outputs, left out of the comparison")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns for the comparison of nets")
    parser.add_argument("--prefix", required=True, help="start of the names of new cells and nets")
    parser.add_argument("--patch", required=True, help="Tcl list file for the layout script")
    args = parser.parse_args()

    outputs = read_directions(args.lef)
    routed = Design(read_netlist(args.routed), args.top, outputs)
    base = Design(read_netlist(args.base), args.top, outputs)
    revised = Design(read_netlist(args.revised), args.top, outputs)
    for design, path in ((routed, args.routed), (base, args.base), (revised, args.revised)):
        unknown = sorted({master for master, _ in design.cells.values() if master not in outputs})
        if unknown:
            sys.exit(f"eco_patch: {path} uses cells without a LEF view: {' '.join(unknown[:5])}")

    simulation = Simulation(read_functions(args.liberty), args.patterns)
    routed_values = simulation.of_design(routed)
    base_values = simulation.of_design(base)
    revised_values = simulation.of_design(revised)
    constants = (0, simulation.mask)

    def registers(design):
        return {name for name, (master, _) in design.cells.items() if STATE.match(family(master))}

    # the routed database must compute what its netlist does, or nothing it holds can be trusted
    base_registers = registers(base)
    missing = sorted(base_registers - set(routed.cells))
    if missing:
        sys.exit(f"eco_patch: registers of the base are missing from the routed design: {' '.join(missing[:5])}")
    differing = []
    for name in sorted(base_registers):
        routed_pins = state_inputs(routed, name)
        for pin, net in state_inputs(base, name).items():
            if pin not in routed_pins or routed_values[routed_pins[pin]] != base_values[net]:
                differing.append(f"{name}/{pin}")
    for port, direction in base.ports.items():
        if any(matches(port, pattern) for pattern in args.inserted):
            continue
        if direction == "output" and routed_values.get(routed.resolve(port)) != base_values.get(base.resolve(port)):
            differing.append(port)
    if differing:
        sys.exit(f"eco_patch: the routed design differs from its netlist at {len(differing)} points: "
                 f"{' '.join(differing[:5])}")

    # endpoints whose function the revision changes
    new_registers = sorted(registers(revised) - base_registers)
    lost = sorted(base_registers - registers(revised))
    if lost:
        sys.exit(f"eco_patch: registers of the base are missing from the revision: {' '.join(lost[:5])}")
    # Random patterns seldom reach a decode of a full address, so a net that reads
    # a new register is taken as changed whatever its patterns say.
    reads_new = depends_on(revised, new_registers)
    changed = []
    for name in sorted(registers(revised) & base_registers):
        base_pins = state_inputs(base, name)
        for pin, net in sorted(state_inputs(revised, name).items()):
            if pin not in base_pins:
                sys.exit(f"eco_patch: {name}/{pin} is new in the revision")
            if net in reads_new or revised_values[net] != base_values[base_pins[pin]]:
                changed.append((name, pin))
    for port, direction in revised.ports.items():
        if direction == "output" and revised_values.get(revised.resolve(port)) != base_values.get(base.resolve(port)):
            sys.exit(f"eco_patch: output {port} changes outside a register, which the patch does not rewire")

    # nets of the routed design by function
    # Equal patterns are trusted only where both nets read the same registers
    # and ports, and where the patterns set the net often enough either way. A
    # full address decode is set by no random pattern, and would otherwise be
    # taken for a tie cell or for a net that differs from it at that address.
    routed_supports = simulation.support(routed)
    revised_supports = simulation.support(revised)
    rare = max(16, args.patterns // 256)
    anchors = defaultdict(list)
    for net, value in routed_values.items():
        if net in routed.drivers:
            name, pin = routed.drivers[net]
            kind = family(routed.cells[name][0])
            anchors[(value, routed_supports[net])].append((1 if kind in BUFFERS else 0, net, ("pin", name, pin)))
        elif routed.ports.get(net) == "input":
            anchors[(value, routed_supports[net])].append((2, net, ("port", net)))
    for key in anchors:
        anchors[key].sort()

    def tie_driven(design, net):
        if net.startswith("const:"):
            return True
        return net in design.drivers and family(design.cells[design.drivers[net][0]][0]).startswith("TIE")

    def anchor(net):
        """The routed design's equal of a revised net, or None."""
        if net in reads_new:
            return None
        value = revised_values[net]
        ones = bin(value).count("1")
        if value in constants:
            if not tie_driven(revised, net):
                return None
            for rank, routed_net, ref in anchors.get((value, 0), []):
                if tie_driven(routed, routed_net):
                    return ref
            return None
        if ones < rare or args.patterns - ones < rare:
            return None
        found = anchors.get((value, revised_supports[net]))
        return found[0][2] if found else None

    cells = {}
    nets = {}
    used = set()
    lines = []

    def reference(net):
        if net in nets:
            used.add(nets[net])
            return ["new", nets[net]]
        found = anchor(net)
        if found:
            return list(found)
        if net not in revised.drivers:
            sys.exit(f"eco_patch: net {net} has no driver and no equal in the routed design")
        name, pin = revised.drivers[net]
        if STATE.match(family(revised.cells[name][0])):
            sys.exit(f"eco_patch: register {name} of the revision is missing from the routed design")
        copy_cell(name)
        used.add(nets[net])
        return ["new", nets[net]]

    def copy_cell(name):
        if name in cells:
            return
        master, pins = revised.cells[name]
        cells[name] = f"{args.prefix}{len(cells)}"
        for pin, net in pins.items():
            if pin in outputs[master] and net not in nets:
                nets[net] = f"{args.prefix}net_{len(nets)}"
        connections = []
        for pin, net in sorted(pins.items()):
            connections += [pin, ["new", nets[net]] if pin in outputs[master] else reference(net)]
        lines.append(["cell", cells[name], master, connections])

    # registers of the revision that the base lacks keep their names
    clashes = [name for name in new_registers if name in routed.cells]
    if clashes:
        sys.exit(f"eco_patch: new registers already stand in the routed design: {clashes[:5]}")
    for name in new_registers:
        master, pins = revised.cells[name]
        cells[name] = name
        for pin, net in pins.items():
            if pin in outputs[master]:
                nets[net] = f"{args.prefix}net_{len(nets)}"

    for name in new_registers:
        master, pins = revised.cells[name]
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                roots = [ref for rank, _, ref in anchors.get((revised_values[net], revised_supports[net]), [])
                         if rank != 1]
                if not roots:
                    sys.exit(f"eco_patch: no clock root in the routed design for {name}")
                connections += [pin, ["clock"] + list(roots[0])]
            elif pin in outputs[master]:
                connections += [pin, ["new", nets[net]]]
            else:
                connections += [pin, reference(net)]
        lines.append(["register", name, master, connections])

    for name, pin in changed:
        lines.append(["rewire", name, pin, reference(state_inputs(revised, name)[pin])])

    # outputs that nothing reads stay unconnected
    for line in lines:
        if line[0] in ("cell", "register"):
            connections = line[3]
            kept = []
            for pin, ref in zip(connections[::2], connections[1::2]):
                if ref[0] == "new" and ref[1] not in used and pin in outputs[line[2]]:
                    continue
                kept += [pin, ref]
            line[3] = kept

    def tcl(item):
        if isinstance(item, list):
            return "{" + " ".join(tcl(part) for part in item) + "}"
        text = str(item)
        if re.fullmatch(r"[\w./:-]+", text):
            return text
        return "{" + text + "}"

    with open(args.patch, "w") as stream:
        for line in lines:
            stream.write(" ".join(tcl(part) for part in line) + "\n")

    added = sum(1 for line in lines if line[0] in ("cell", "register"))
    print(f"eco patch: {args.patterns} patterns, {len(changed)} register inputs change, "
          f"{added} cells to add ({len(new_registers)} registers)")
    for name in new_registers:
        print(f"  new register {name}")
    for name, pin in changed:
        print(f"  rewired {name}/{pin}")


if __name__ == "__main__":
    main()

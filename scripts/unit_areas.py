#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    sys.exit(f"unit_areas: {message}")


def read_usage(path):
    modules = {}
    hierarchy = None
    current = None
    in_submodules = False
    patterns = {
        "header": re.compile(r"^=== (.+) ===$"),
        "skip": re.compile(r"^\d+\s+-\s+(ports|port bits)$"),
        "total": re.compile(r"^(\d+)\s+([\d.]+)\s+cells$"),
        "cell": re.compile(r"^(\d+)\s+([\d.]+|-)\s+(\S+)$"),
        "submodules": re.compile(r"^\d+\s+-\s+submodules$"),
        "submodule": re.compile(r"^(\d+)\s+-\s+(\S+)$"),
        "area": re.compile(r"^Chip area for (top )?module '\\?(.+)': [\d.]+$"),
        "sequential": re.compile(r"^of which used for sequential elements: .*$"),
    }
    with open(path) as report:
        for number, raw in enumerate(report, 1):
            line = raw.strip()
            if not line:
                continue
            match = patterns["header"].match(line)
            if match:
                name = match.group(1)
                current = {"cells": {}, "submodules": {}, "total": None}
                if name == "design hierarchy":
                    hierarchy = current
                else:
                    modules[name] = current
                in_submodules = False
                continue
            if current is None:
                fail(f"{path}:{number}: line before the first module: {line}")
            if patterns["skip"].match(line) or patterns["area"].match(line) or patterns["sequential"].match(line):
                continue
            if patterns["submodules"].match(line):
                in_submodules = True
                continue
            match = patterns["total"].match(line)
            if match:
                current["total"] = (int(match.group(1)), float(match.group(2)))
                continue
            match = patterns["submodule"].match(line)
            if match and in_submodules:
                current["submodules"][match.group(2)] = int(match.group(1))
                continue
            match = patterns["cell"].match(line)
            if match and not in_submodules:
                area = None if match.group(2) == "-" else float(match.group(2))
                current["cells"][match.group(3)] = (int(match.group(1)), area)
                continue
            fail(f"{path}:{number}: unparsed line: {line}")
    if hierarchy is None or hierarchy["total"] is None:
        fail(f"{path}: no totals for the design hierarchy")
    return modules, hierarchy


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read the LEF {path}: {error.strerror}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+(\w+)", match.group(2), re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", match.group(2), re.M)
            if not kind or not size:
                fail(f"{path}: {match.group(1)} has no CLASS or SIZE")
            cells[match.group(1)] = (kind.group(1), float(size.group(1)) * float(size.group(2)))
    return cells


def read_instances(path, modules, macros):
    instances = {}
    statement = re.compile(r"^\s*\\?(\S+)\s+\\?(\S+)\s+\($")
    owner = None
    with open(path) as netlist:
        for line in netlist:
            declaration = re.match(r"^module\s+\\?([^\s(]+)", line)
            if declaration:
                owner = declaration.group(1)
                instances.setdefault(owner, [])
                continue
            match = statement.match(line)
            if match and owner is not None and (match.group(1) in modules or match.group(1) in macros):
                instances[owner].append((match.group(1), match.group(2)))
    return instances


def span(names):
    numbered = [re.fullmatch(r"(.*?)(\d+)", name) for name in names]
    if len(names) > 1 and all(numbered):
        stems = {match.group(1) for match in numbered}
        indexes = sorted(int(match.group(2)) for match in numbered)
        if len(stems) == 1 and indexes == list(range(indexes[0], indexes[0] + len(indexes))):
            stem = stems.pop()
            return f"``{stem}{indexes[0]}`` to ``{stem}{indexes[-1]}``"
    return ", ".join(f"``{name}``" for name in names)


def main():
    parser = argparse.ArgumentParser(description="Print a reST table of cells and area by unit from a hierarchical cell usage report.")
    parser.add_argument("report")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    arguments = parser.parse_args()

    modules, hierarchy = read_usage(arguments.report)
    if arguments.top not in modules:
        fail(f"{arguments.report}: no module {arguments.top}")
    lef_cells = read_lef_cells(arguments.lef)
    sizes = {name: area for name, (kind, area) in lef_cells.items()}

    # every cell needs a LEF, and macros are the blocks among them
    macros = set()
    for name, module in modules.items():
        for cell, (count, area) in module["cells"].items():
            if cell not in lef_cells:
                fail(f"no LEF given names the cell {cell}")
            if lef_cells[cell][0] == "BLOCK":
                macros.add(cell)
            elif area is None:
                fail(f"{name}: the standard cell {cell} has no area in the report")
        listed = sum(count for count, area in module["cells"].values())
        if module["total"] is None or module["total"][0] != listed:
            fail(f"{name}: the cells listed give {listed}, the module total {module['total']}")

    instances = read_instances(arguments.netlist, modules, macros)

    units = []
    macro_places = {}

    def standard(module):
        cells = 0
        area = 0.0
        for cell, (count, cell_area) in modules[module]["cells"].items():
            if cell not in macros:
                cells += count
                area += cell_area
        return cells, area

    def visit(module, path):
        placed = instances.get(module, [])
        for child, name in placed:
            if child in macros:
                macro_places.setdefault(child, []).append(path + [name.split(".")[0]])
                continue
            visit(child, path + [name])
        counted = {}
        for child, _ in placed:
            if child not in macros:
                counted[child] = counted.get(child, 0) + 1
        if counted != modules[module]["submodules"]:
            fail(f"{module}: the netlist places {counted}, the report lists {modules[module]['submodules']}")
        if path:
            units.append((".".join(path), *standard(module)))

    visit(arguments.top, [])
    glue_cells, glue_area = standard(arguments.top)

    # the sum over units must give the report's own totals
    total_cells = sum(unit[1] for unit in units) + glue_cells
    total_area = sum(unit[2] for unit in units) + glue_area
    macro_count = sum(len(places) for places in macro_places.values())
    for cell in macros:
        counted = sum(module["cells"].get(cell, (0, 0))[0] for module in modules.values())
        if counted != len(macro_places.get(cell, [])):
            fail(f"{cell}: {counted} in the report, {len(macro_places.get(cell, []))} found in the netlist")
    macro_library_area = sum(area or 0.0 for cell, (count, area) in hierarchy["cells"].items() if cell in macros)
    if total_cells + macro_count != hierarchy["total"][0]:
        fail(f"units give {total_cells + macro_count} cells, the report {hierarchy['total'][0]}")
    if abs(total_area + macro_library_area - hierarchy["total"][1]) > 0.01 * (len(units) + 1):
        fail(f"units give {total_area + macro_library_area:.3f} um2, the report {hierarchy['total'][1]:.3f}")

    # largest first, each nested unit below the one that holds it
    outer = {unit[0]: unit[2] for unit in units if "." not in unit[0]}
    order = sorted(units, key=lambda unit: (-outer[unit[0].split(".")[0]], unit[0].count("."), -unit[2]))

    rows = []
    for name, cells, area in order:
        rows.append((f"``{name}``", f"{cells:,}", f"{area:,.1f}", f"{100 * area / total_area:.1f}%"))
    rows.append((f"glue logic in ``{arguments.top}``", f"{glue_cells:,}", f"{glue_area:,.1f}", f"{100 * glue_area / total_area:.1f}%"))
    rows.append(("standard cells", f"{total_cells:,}", f"{total_area:,.1f}", "100.0%"))
    for cell in sorted(macro_places, key=lambda name: -sizes[name]):
        places = [".".join(place) for place in macro_places[cell]]
        count = len(places)
        rows.append((f"{span(sorted(places))} ({cell})", f"{count:,}", f"{count * sizes[cell]:,.1f}", ""))

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for row in [("Unit", "Cells", "Area (um2)", "Share of standard-cell area")] + rows:
        print(f"   * - {row[0]}")
        for item in row[1:]:
            print(f"     - {item}".rstrip())


if __name__ == "__main__":
    main()

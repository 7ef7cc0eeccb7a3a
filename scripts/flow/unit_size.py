#!/usr/bin/env python3
"""Per-unit table of synthesized cells and area from Yosys stat reports.

Usage: unit_size.py LANE_FLOW.stat LANE_UNITS.stat TOP_FLOW.stat TOP_UNITS.stat
"""
import re
import sys

NUMBER = r"(\d+|-)"
AREA = r"([0-9.]+(?:[eE][+-]?\d+)?|-)"
COUNTER = re.compile(rf"^\s*{NUMBER}\s+{AREA}\s+(wires|wire bits|public wires|public wire bits|ports"
                     r"|port bits|memories|memory bits|processes)$")
CELLS = re.compile(rf"^\s*{NUMBER}\s+{AREA}\s+cells$")
SUBMODULES = re.compile(rf"^\s*{NUMBER}\s+{AREA}\s+submodules$")
ENTRY = re.compile(rf"^\s*(\d+)\s+{AREA}\s{{3}}(\S+)$")
HIERARCHY_ENTRY = re.compile(rf"^\s*(\d+)\s+{AREA}\s(\s*)(\S+)$")
SECTION = re.compile(r"^=== (.+) ===$")
MODULE_AREA = re.compile(r"^\s*Chip area for (top )?module '\\(.+)': ([0-9.]+)$")
UNKNOWN_AREA = re.compile(r"^\s*Area for cell type \\(\S+) is unknown!$")
SEQUENTIAL = re.compile(r"^\s*of which used for sequential elements: [0-9.]+ \([0-9.]+%\)$")
IGNORED = [
    re.compile(r"^$"),
    re.compile(r"^\d+\. Printing statistics\.$"),
    re.compile(r"^Found gzip magic in file `.*', decompressing using zlib\.$"),
    re.compile(r"^\s*\+-+(Local )?Count(, excluding submodules| including submodules)\.$"),
    re.compile(r"^\s*\|\s+\+-(Local )?Area(, excluding submodules| including submodules)\.$"),
    re.compile(r"^\s*\|\s+\|\s*$"),
]

# units whose own parts get rows of their own
EXPANDED = {"spine_slice"}
# cells that stand for a level or a macro, counted apart from the standard cells
MACROS = {"xtc_lane", "fakeram_256x128", "fakeregfile_128x64"}


def fail(message):
    sys.exit(f"unit_size: {message}")


def parse(path):
    modules = {}
    hierarchy_total = None
    module = None
    block = None
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        where = f"{path}:{number}"
        section = SECTION.match(line)
        if section:
            name = section.group(1)
            if name == "design hierarchy":
                module, block = None, "hierarchy"
            else:
                if name in modules:
                    fail(f"{where}: module {name} listed twice")
                module = modules[name] = {"count": None, "types": {}, "children": {}, "area": None}
                block = "counters"
            continue
        if any(pattern.match(line) for pattern in IGNORED):
            continue
        if SEQUENTIAL.match(line):
            continue
        unknown = UNKNOWN_AREA.match(line)
        if unknown and unknown.group(1) in MACROS:
            continue
        module_area = MODULE_AREA.match(line)
        if module_area:
            top, name, value = module_area.groups()
            if top:
                hierarchy_total = (hierarchy_total or {}) | {"module": name, "area": float(value)}
            elif module is None or modules.get(name) is not module:
                fail(f"{where}: area line for {name} outside its section")
            else:
                module["area"] = float(value)
            continue
        if block == "hierarchy":
            cells = CELLS.match(line)
            if cells:
                hierarchy_total = (hierarchy_total or {}) | {"cells": int(cells.group(1))}
                block = "hierarchy types"
                continue
            if COUNTER.match(line) or HIERARCHY_ENTRY.match(line):
                continue
            fail(f"{where}: unparsed line: {line!r}")
        if block == "hierarchy types":
            if ENTRY.match(line) or SUBMODULES.match(line) or HIERARCHY_ENTRY.match(line):
                continue
            fail(f"{where}: unparsed line: {line!r}")
        if module is None:
            fail(f"{where}: unparsed line outside a module: {line!r}")
        if COUNTER.match(line):
            continue
        cells = CELLS.match(line)
        if cells:
            module["count"] = int(cells.group(1))
            block = "types"
            continue
        if SUBMODULES.match(line):
            block = "children"
            continue
        entry = ENTRY.match(line)
        if entry and block in ("types", "children"):
            count, _, name = entry.groups()
            target = module["types"] if block == "types" else module["children"]
            target[name] = target.get(name, 0) + int(count)
            continue
        fail(f"{where}: unparsed line: {line!r}")
    if not modules:
        fail(f"{path}: no module statistics")
    for name, module in modules.items():
        if module["count"] is None or module["area"] is None:
            fail(f"{path}: module {name} has no cell count or area")
        listed = sum(module["types"].values())
        if listed != module["count"]:
            fail(f"{path}: module {name} lists {listed} cells against {module['count']}")
        for child in module["children"]:
            if child not in modules:
                fail(f"{path}: module {name} instantiates {child}, which has no statistics")
    return modules, hierarchy_total


def local(module):
    macros = sum(count for name, count in module["types"].items() if name in MACROS)
    flops = sum(count for name, count in module["types"].items() if re.match(r"(SDF|DFF)", name))
    return {"cells": module["count"] - macros, "macros": macros, "flops": flops, "area": module["area"]}


def total(modules, name):
    result = local(modules[name])
    for child, count in modules[name]["children"].items():
        part = total(modules, child)
        for key in result:
            result[key] += count * part[key]
    return result


def base(name):
    return name.split("$")[0]


def add(rows, label, figures, copies):
    row = rows.setdefault(label, {"cells": 0, "macros": 0, "flops": 0, "area": 0.0, "copies": 0})
    for key in ("cells", "macros", "flops", "area"):
        row[key] += figures[key]
    row["copies"] += copies


def units(modules, top):
    rows = {}
    add(rows, f"``{top}``, own cells", local(modules[top]), 1)
    for child, count in modules[top]["children"].items():
        if base(child) in EXPANDED:
            add(rows, f"``{base(child)}``, own cells", local(modules[child]), count)
            for part, part_count in modules[child]["children"].items():
                figures = {key: value * part_count for key, value in total(modules, part).items()}
                add(rows, f"``{base(part)}`` in ``{base(child)}``", figures, count * part_count)
        else:
            figures = {key: value * count for key, value in total(modules, child).items()}
            add(rows, f"``{base(child)}``", figures, count)
    return rows


def flow_cells(path, top):
    modules, _ = parse(path)
    if top not in modules:
        fail(f"{path}: no module {top}")
    return total(modules, top)


def table(level, rows, whole):
    print(level)
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    headings = ("Unit", "Instances", "Cells per instance", "Cells", "Flops", "Area (um2)")
    for index, heading in enumerate(headings):
        print(f"   {'*' if index == 0 else ' '} - {heading}")
    for label, row in sorted(rows.items(), key=lambda item: -item[1]["cells"]):
        print(f"   * - {label}")
        print(f"     - {row['copies']}")
        print(f"     - {row['cells'] / row['copies']:,.0f}")
        print(f"     - {row['cells']:,}")
        print(f"     - {row['flops']:,}")
        print(f"     - {row['area']:,.1f}")
    print("   * - sum of the units")
    print("     - ")
    print("     - ")
    print(f"     - {whole['cells']:,}")
    print(f"     - {whole['flops']:,}")
    print(f"     - {whole['area']:,.1f}")
    print()


def main():
    if len(sys.argv) != 5:
        fail("usage: unit_size.py LANE_FLOW.stat LANE_UNITS.stat TOP_FLOW.stat TOP_UNITS.stat")
    lane_flow, lane_units, top_flow, top_units = sys.argv[1:]
    for level, flow_stat, units_stat in (("xtc_lane", lane_flow, lane_units), ("xtc_top", top_flow, top_units)):
        modules, hierarchy_total = parse(units_stat)
        if level not in modules:
            fail(f"{units_stat}: no module {level}")
        rows = units(modules, level)
        whole = total(modules, level)
        summed = sum(row["cells"] for row in rows.values())
        if summed != whole["cells"]:
            fail(f"{level}: rows add up to {summed} cells against {whole['cells']}")
        if hierarchy_total is None or hierarchy_total.get("module") != level:
            fail(f"{units_stat}: no design hierarchy totals for {level}")
        if hierarchy_total.get("cells") != whole["cells"] + whole["macros"]:
            fail(f"{units_stat}: hierarchy gives {hierarchy_total.get('cells')} cells against "
                 f"{whole['cells']} and {whole['macros']} macros")
        table(level, rows, whole)
        flow = flow_cells(flow_stat, level)
        print(f"{level} with its units kept: {whole['cells']:,} cells, {whole['flops']:,} flops, "
              f"{whole['area']:,.1f} um2")
        print(f"{level} as the flow synthesizes it: {flow['cells']:,} cells, {flow['flops']:,} flops, "
              f"{flow['area']:,.1f} um2")
        print(f"{level} difference: {whole['cells'] - flow['cells']:+,} cells, "
              f"{whole['flops'] - flow['flops']:+,} flops, {whole['area'] - flow['area']:+,.1f} um2")
        print()


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = [
    ("capture", "u_capture", "crx_capture"),
    ("FIFO", "u_rx_fifo", "crx_rx_fifo"),
    ("sample buffer", "u_sample_buffer", "crx_sample_buffer"),
    ("rotator", "u_rotator", "crx_rotator"),
    ("gap timer", "u_gap_timer", "crx_gap_timer"),
    ("FFT", "u_fft", "crx_fft"),
    ("combiner", "u_combiner", "crx_combiner"),
    ("estimator", "u_estimator", "crx_estimator"),
    ("registers", "u_regs", "crx_regs"),
    ("wake timer", "u_wake_timer", "crx_wake_timer"),
    ("clock and reset", "u_clkrst", "crx_clkrst"),
]
TOP = "crx"

FLOP = re.compile(r"^sky130_fd_sc_hd__(s|e|se)?df")
MACRO = re.compile(r"^sky130_sram_")
SECTION = re.compile(r"^=== (.+) ===$")
CELLS = re.compile(r"^\s+(\d+)\s+\S+\s+cells$")
CELL = re.compile(r"^\s+(\d+)\s+(\S+)\s+(sky130\w+)$")
SUBMODULE = re.compile(r"^\s+(\d+)\s+-   (\S+)$")
AREA = re.compile(r"^\s+Chip area for module '(.+)': ([\d.]+)$")
TOP_COUNT = re.compile(r"^\s+(\d+)\s+\S+\s+" + TOP + r"$")
TOP_AREA = re.compile(r"^\s+Chip area for top module '\\" + TOP + r"': ([\d.]+)$")


def base_name(module):
    if module.startswith("$paramod"):
        return module.split("\\")[1]
    return module.lstrip("\\")


def read_report(path):
    modules = {}
    totals = {}
    module = None
    in_hierarchy = False
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            heading = SECTION.match(line)
            if heading:
                in_hierarchy = heading.group(1) == "design hierarchy"
                module = None
                if not in_hierarchy:
                    module = {"cells": 0, "listed": 0, "flops": 0, "macros": {},
                              "small_area": 0.0, "area": None, "children": {}}
                    modules[heading.group(1)] = module
                continue

            if in_hierarchy:
                match = TOP_COUNT.match(line)
                if match and "cells" not in totals:
                    totals["cells"] = int(match.group(1))
                match = TOP_AREA.match(line)
                if match:
                    totals["area"] = float(match.group(1))
                continue
            if module is None:
                continue

            match = CELLS.match(line)
            if match:
                module["cells"] = int(match.group(1))
                continue
            match = CELL.match(line)
            if match:
                count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
                module["listed"] += count
                if FLOP.match(cell):
                    module["flops"] += count
                if MACRO.match(cell):
                    module["macros"][cell] = count
                elif area < 1000:
                    module["small_area"] += area
                continue
            match = SUBMODULE.match(line)
            if match:
                module["children"][match.group(2)] = int(match.group(1))
                continue
            match = AREA.match(line)
            if match:
                module["area"] = float(match.group(2))

    for name, module in modules.items():
        if module["area"] is None or module["cells"] != module["listed"]:
            sys.exit(f"unit_cells: module {name} is incomplete in {path}")
    return modules, totals


# the report rounds a cell type's area to three digits, 1,000 um2 on a macro,
# so a macro's area is taken from a wrapper that holds it and a few small cells
def macro_areas(modules):
    areas = {}
    for module in modules.values():
        small_cells = module["listed"] - sum(module["macros"].values())
        if list(module["macros"].values()) == [1] and small_cells < 10:
            areas.update({cell: module["area"] - module["small_area"] for cell in module["macros"]})
    return areas


def roll_up(modules, name, areas):
    module = modules[name]
    missing = set(module["macros"]) - set(areas)
    if missing:
        sys.exit(f"unit_cells: no exact area for {sorted(missing)}")
    total = {"cells": module["cells"], "flops": module["flops"], "area": module["area"],
             "macros": sum(module["macros"].values()),
             "macro_area": sum(count * areas[cell] for cell, count in module["macros"].items())}
    for child, count in module["children"].items():
        if child not in modules:
            sys.exit(f"unit_cells: submodule {child} has no section")
        below = roll_up(modules, child, areas)
        for key in total:
            total[key] += count * below[key]
    return total


def row(label, instance, figures, share=None):
    cells = figures["cells"] - figures["macros"]
    area = figures["area"] - figures["macro_area"]
    share = "" if share is None else f"{share:,}"
    return [label, instance, f"{cells:,}", f"{figures['flops']:,}", f"{area:,.0f}", str(figures["macros"]), share]


# a unit kept alone in an otherwise flat synthesis has its own modules
# flattened into it, and only its own ports stop optimization
def alone_counts(paths):
    counts = {}
    for path in paths:
        modules, _ = read_report(path)
        names = {base_name(name): name for name in modules}
        units = set(names) - {TOP}
        if TOP not in names or len(units) != 1:
            sys.exit(f"unit_cells: {path} does not keep exactly one unit")
        unit = units.pop()
        module = modules[names[unit]]
        if module["children"]:
            sys.exit(f"unit_cells: {unit} keeps submodules in {path}")
        counts[unit] = module["cells"] - sum(module["macros"].values())
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("hierarchical", help="synth_stat.txt of a run with SYNTH_HIERARCHICAL=1")
    parser.add_argument("flat", nargs="?", help="synth_stat.txt of the flat run, for the last row")
    parser.add_argument("kept", nargs="*", help="synth_stat.txt of flat runs that each keep one unit")
    args = parser.parse_args()

    modules, totals = read_report(args.hierarchical)
    top = next((name for name in modules if base_name(name) == TOP), None)
    if top is None:
        sys.exit(f"unit_cells: no module {TOP} in {args.hierarchical}")

    # every unit must stand as its own module, or its cells are counted in the top
    by_base = {base_name(name): name for name in modules[top]["children"]}
    missing = [module for _, _, module in UNITS if module not in by_base]
    extra = sorted(set(by_base) - {module for _, _, module in UNITS})
    if missing or extra:
        sys.exit(f"unit_cells: units not kept {missing}, unknown units {extra}")

    areas = macro_areas(modules)
    flat = None
    if args.flat:
        flat_modules, _ = read_report(args.flat)
        flat_top = [name for name in flat_modules if base_name(name) == TOP]
        if len(flat_modules) != 1 or not flat_top:
            sys.exit(f"unit_cells: {args.flat} is not a flat synthesis of {TOP}")
        flat = roll_up(flat_modules, flat_top[0], areas)
    shares = alone_counts(args.kept)
    if args.kept and set(shares) != {module for _, _, module in UNITS}:
        sys.exit(f"unit_cells: units kept alone {sorted(shares)}, not every unit")

    # units, then the top's own logic
    rows = []
    for label, instance, module in UNITS:
        rows.append(row(label, f"``{instance}``", roll_up(modules, by_base[module], areas), shares.get(module)))
    rows.append(row("top-level logic", "``crx``", roll_up({top: dict(modules[top], children={})}, top, areas)))

    whole = roll_up(modules, top, areas)
    if whole["cells"] != totals.get("cells") or abs(whole["area"] - totals.get("area", -1.0)) > 0.01:
        sys.exit(f"unit_cells: units add up to {whole['cells']} cells and {whole['area']:.3f} um2, "
                 f"the report's top says {totals.get('cells')} and {totals.get('area')}")
    rows.append(row("total", "", whole, sum(shares.values()) if shares else None))
    if flat:
        rows.append(row("flat synthesis", "", flat))

    # table
    print(".. list-table:: Cells by unit at synthesis")
    print("   :header-rows: 1")
    print()
    header = ["Unit", "Instance", "Standard cells", "Flip-flops", "Area (um2)", "Macros"]
    if not shares:
        rows = [line[:-1] for line in rows]
    else:
        header.append("Standard cells, unit kept alone")
    for line in [header] + rows:
        print(f"   * - {line[0]}")
        for value in line[1:]:
            print(f"     - {value}".rstrip())


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Cell counts and areas of the synthesized netlist, from Yosys's stat -json."""
import argparse
import json
import re
import sys


def liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*area\s*:\s*([0-9.eE+-]+)', line)
                if match and cell and cell not in areas:
                    areas[cell] = float(match.group(1))
    return areas


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--scan-map", nargs="*", default=[], help="FLOP=SCANFLOP pairs")
    parser.add_argument("--json", help="figures to write")
    args = parser.parse_args()

    stat = json.load(open(args.stat))
    modules = stat["modules"]
    if len(modules) != 1:
        sys.exit(f"expected one flat module, found {len(modules)}")
    counts = next(iter(modules.values()))["num_cells_by_type"]
    areas = liberty_areas(args.liberty)
    scan_map = dict(pair.split("=") for pair in args.scan_map)

    missing = [cell for cell in counts if cell not in areas]
    if missing:
        sys.exit(f"no Liberty area for {', '.join(missing)}")

    # CLASSES
    groups = {"macros": 0, "buffers": 0, "flops": 0, "latches": 0, "ties": 0, "logic": 0}
    group_area = dict.fromkeys(groups, 0.0)
    scan_area = 0.0
    for cell, count in counts.items():
        if cell == args.macro:
            group = "macros"
        elif re.match(r"sg13g2_buf_\d+$", cell):
            group = "buffers"
        elif re.match(r"sg13g2_s?df", cell):
            group = "flops"
        elif re.match(r"sg13g2_dl", cell) and "dlygate" not in cell:
            group = "latches"
        elif cell in ("sg13g2_tiehi", "sg13g2_tielo"):
            group = "ties"
        else:
            group = "logic"
        groups[group] += count
        group_area[group] += count * areas[cell]
        target = scan_map.get(cell, cell)
        if group != "macros":
            scan_area += count * areas[target] if target in areas else count * areas[cell]

    standard = sum(n for g, n in groups.items() if g != "macros")
    figures = {
        "instances": standard + groups["macros"],
        "instances_without_buffers": standard - groups["buffers"] + groups["macros"],
        "logic_cells": groups["logic"],
        "buffers": groups["buffers"],
        "flops": groups["flops"],
        "latches": groups["latches"],
        "ties": groups["ties"],
        "macros": groups["macros"],
        "std_area_um2": round(sum(a for g, a in group_area.items() if g != "macros"), 1),
        "std_area_without_buffers_um2": round(
            sum(a for g, a in group_area.items() if g not in ("macros", "buffers")), 1),
        "std_area_after_scan_um2": round(scan_area - group_area["buffers"], 1),
        "flop_area_um2": round(group_area["flops"], 1),
        "macro_area_um2": round(group_area["macros"], 1),
    }

    width = max(len(name) for name in figures)
    for name, value in figures.items():
        print(f"{name:<{width}}  {value}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(figures, handle, indent=2)


if __name__ == "__main__":
    main()

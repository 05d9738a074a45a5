#!/usr/bin/env python3
"""Cells of each top-level unit, from a synthesis that kept the units."""

import argparse
import collections
import re


def module_cells(report):
    cells = {}
    module = None
    for line in open(report):
        match = re.match(r"=== (.+?) ===", line)
        if match:
            module = match[1]
            continue
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+cells\s*$", line)
        if match and module and module != "design hierarchy":
            cells[module] = (int(match[1]), float(match[2]))
    return cells


def top_instances(netlist):
    """Module of each instance in the top module."""
    text = open(netlist).read()
    top = re.search(r"^module fte\b.*?^endmodule", text, re.M | re.S)[0]
    return re.findall(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?\\?([\w.\[\]$]+)\s*\(", top, re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("netlist")
    args = parser.parse_args()

    cells = module_cells(args.report)
    units = collections.defaultdict(lambda: [0, 0, 0.0])
    for module, _ in top_instances(args.netlist):
        if module not in cells:
            continue
        unit = module.split("__")[0]
        count, area = cells[module]
        units[unit][0] += 1
        units[unit][1] += count
        units[unit][2] += area
    top_count, top_area = cells.get("fte", (0, 0.0))

    print(f"{'unit':16} {'copies':>6} {'cells':>8} {'area um2':>10}")
    for unit, (copies, count, area) in sorted(units.items(), key=lambda item: -item[1][1]):
        print(f"{unit:16} {copies:6d} {count:8d} {area:10.1f}")
    print(f"{'fte (glue)':16} {1:6d} {top_count:8d} {top_area:10.1f}")
    total = sum(unit[1] for unit in units.values()) + top_count
    area = sum(unit[2] for unit in units.values()) + top_area
    print(f"{'total':16} {'':6} {total:8d} {area:10.1f}")


if __name__ == "__main__":
    main()

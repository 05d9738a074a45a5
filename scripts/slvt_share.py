#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

import netlist

LIMIT_PCT = 28.0

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")


def leaf_cells(modules, top):
    """Count leaf cell types under top, through any hierarchy."""
    counts = Counter()
    stack = [(top, (top,))]
    while stack:
        name, path = stack.pop()
        for cell_type, _, _, _ in modules[name].instances:
            if cell_type in modules:
                if cell_type in path:
                    raise netlist.NetlistError(f"module {cell_type} instantiates itself")
                stack.append((cell_type, path + (cell_type,)))
            else:
                counts[cell_type] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="fte")
    parser.add_argument("--macro", action="append", default=[],
                        help="cell type counted as a macro (default fakeregfile_32x46)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent")
    args = parser.parse_args()
    macros = set(args.macro or ["fakeregfile_32x46"])

    try:
        modules = netlist.read(args.netlist)
        if args.top not in modules:
            raise netlist.NetlistError(f"no module {args.top}")
        counts = leaf_cells(modules, args.top)
    except (OSError, UnicodeDecodeError, netlist.NetlistError) as error:
        print(f"SLVT FAIL: {args.netlist}: {error}")
        return 1

    # CLASSIFY
    logic = Counter()
    physical = Counter()
    macro_count = Counter()
    unknown = Counter()
    for cell_type, count in counts.items():
        kit = KIT_CELL.match(cell_type)
        if cell_type in macros:
            macro_count[cell_type] += count
        elif kit and PHYSICAL.match(kit.group(1)):
            physical[FLAVOURS[kit.group(2)]] += count
        elif kit:
            logic[FLAVOURS[kit.group(2)]] += count
        else:
            unknown[cell_type] += count

    # REPORT
    total = sum(logic.values())
    print(f"netlist {args.netlist}, top {args.top}")
    print(f"{'class':<26}{'cells':>9}{'share':>9}")
    for flavour in FLAVOURS.values():
        share = 100.0 * logic[flavour] / total if total else 0.0
        print(f"{flavour:<26}{logic[flavour]:>9}{share:>8.2f}%")
    print(f"{'logic cells':<26}{total:>9}")
    for flavour, count in sorted(physical.items()):
        print(f"{'fill, tap, decap ' + flavour:<26}{count:>9}  (not in the share)")
    for cell_type, count in sorted(macro_count.items()):
        print(f"{'macro ' + cell_type:<26}{count:>9}  (not in the share)")
    for cell_type, count in sorted(unknown.items()):
        print(f"{'unknown ' + cell_type:<26}{count:>9}")

    if unknown:
        print(f"SLVT FAIL: {len(unknown)} cell types have no known Vt flavour")
        return 1
    if total == 0:
        print("SLVT FAIL: no logic cells in the netlist")
        return 1
    share = 100.0 * logic["SLVT"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"SLVT {verdict}: {share:.2f}% of {total} cells (limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

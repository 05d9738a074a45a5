#!/usr/bin/env python3
"""Counts the cells and registers that one synthesized netlist has more or fewer than another."""

import argparse
import sys
from collections import Counter

import netlist


def top_module(path, top):
    modules = netlist.read(path)
    if top not in modules:
        raise netlist.NetlistError(f"{path}: no module {top}")
    return modules[top]


def flavourless(cell):
    kit = netlist.KIT_CELL.match(cell)
    return kit.group(1) if kit else cell


def registers(module):
    return {name for cell, name, _, _ in module.instances if cell.startswith(("DFF", "SDF", "ASYNC_DFF"))}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--top", default="fte")
    args = parser.parse_args()
    try:
        base = top_module(args.base, args.top)
        patched = top_module(args.patched, args.top)
    except (OSError, UnicodeDecodeError, netlist.NetlistError) as error:
        print(f"COUNT FAIL: {error}")
        return 1

    before = Counter(cell for cell, _, _, _ in base.instances)
    after = Counter(cell for cell, _, _, _ in patched.instances)
    print(f"cells: base {sum(before.values())}, patched {sum(after.values())}, "
          f"difference {sum(after.values()) - sum(before.values()):+d}")
    added = sum((after - before).values())
    removed = sum((before - after).values())
    print(f"by cell type and flavour: {added} more, {removed} fewer")

    # The same with the threshold flavours merged, since synthesis picks the
    # flavour of a cell by slack and a small change moves many of them.
    merged_before = Counter(flavourless(cell) for cell in before.elements())
    merged_after = Counter(flavourless(cell) for cell in after.elements())
    print(f"by function: {sum((merged_after - merged_before).values())} more, "
          f"{sum((merged_before - merged_after).values())} fewer")
    for cell in sorted(set(merged_before) | set(merged_after)):
        if merged_before[cell] != merged_after[cell]:
            print(f"  {cell:28s} {merged_before[cell]:6d} {merged_after[cell]:6d} "
                  f"{merged_after[cell] - merged_before[cell]:+5d}")

    old = registers(base)
    new = registers(patched)
    print(f"registers: base {len(old)}, patched {len(new)}, {len(new - old)} new names, {len(old - new)} gone")
    for name in sorted(new - old)[:20]:
        print(f"  new  {name}")
    for name in sorted(old - new)[:20]:
        print(f"  gone {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""The largest change of each kind of timing arc between two Liberty views of fte."""

import argparse
import collections
import re
import sys
from pathlib import Path

ARC = re.compile(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}\s*\n(?=\s*(?:timing|\}|internal_power|pin|bus))", re.S)


def arcs(path):
    """{(pin, related pin, timing type, table): [values]} of one view."""
    text = Path(path).read_text()
    found = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        name = pin.group(1)
        depth, index = 1, pin.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[pin.end():index]
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            depth, end = 1, timing.end()
            while depth and end < len(body):
                depth += {"{": 1, "}": -1}.get(body[end], 0)
                end += 1
            block = body[timing.end():end]
            related = re.search(r"related_pin\s*:\s*\"?([^\s\";]+)", block)
            kind = re.search(r"timing_type\s*:\s*\"?([^\s\";]+)", block)
            for table in re.finditer(r"(\w+)\s*\(\s*\w*\s*\)\s*\{[^{}]*?values\s*\(([^)]*)\)", block, re.S):
                values = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table.group(2))]
                key = (name, related.group(1) if related else "", kind.group(1) if kind else "combinational",
                       table.group(1))
                found[key] = values
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    args = parser.parse_args()
    old, new = arcs(args.old), arcs(args.new)
    if not old or not new:
        print("COMPARE FAIL: a view holds no timing arc")
        return 1
    only = sorted(set(old) ^ set(new))
    worst = collections.defaultdict(lambda: (0.0, None))
    for key in sorted(set(old) & set(new)):
        if len(old[key]) != len(new[key]):
            only.append(key)
            continue
        change = max(abs(a - b) for a, b in zip(old[key], new[key]))
        kind = key[2]
        if change >= worst[kind][0]:
            worst[kind] = (change, key)
    print(f"{len(set(old) & set(new))} tables in both views, {len(only)} in one only")
    for kind, (change, key) in sorted(worst.items()):
        print(f"{kind:<24} largest change {change:8.1f} ps at {key[0]} from {key[1]} ({key[3]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

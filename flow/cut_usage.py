#!/usr/bin/env python3
"""Global-route demand at the middle cut of the strip, against the tracks there."""

import argparse
import re

LENGTHWISE = ("M2", "M4", "M6")
BUDGET = 0.70                                # demand over the tracks that straps and rails leave


def cut_tracks(path):
    tracks = {}
    cut = None
    for line in open(path):
        if line.startswith("#"):
            continue
        layer, total, held, cut = line.split()
        tracks[layer] = (int(total), int(held))
    return tracks, float(cut)


def crossings(guides, cut):
    """Guide boxes of each layer that span the cut: one track each."""
    counts = {layer: 0 for layer in LENGTHWISE}
    with open(guides) as text:
        for line in text:
            words = line.split()
            if len(words) != 5 or words[4] not in counts:
                continue
            x1, x2 = int(words[0]) / 1000, int(words[2]) / 1000
            if x1 < cut < x2:
                counts[words[4]] += 1
    return counts


def route_table(log):
    """Layer rows and the total of the router's final congestion report."""
    rows = []
    for line in open(log):
        match = re.match(r"\s*(M\d|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)", line)
        if match:
            rows.append(match.groups())
    # The report is printed once per run; keep its last copy.
    last = {}
    for row in rows:
        last[row[0]] = row
    return last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--guides", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    tracks, cut = cut_tracks(args.tracks)
    counts = crossings(args.guides, cut)
    table = route_table(args.log)

    print(f"global route, whole design (resource, demand, usage, overflow H/V/total)")
    for layer, row in table.items():
        print(f"  {layer:6} {row[1]:>8} {row[2]:>8} {row[3]:>6}%  {row[4]}/{row[5]}/{row[6]}")
    print(f"middle cut at x = {cut:.3f} um (lengthwise layers)")
    print(f"  {'layer':6} {'tracks':>6} {'held':>5} {'free':>5} {'demand':>6} {'share':>6}")
    for layer in LENGTHWISE:
        total, held = tracks[layer]
        free = total - held
        share = counts[layer] / free if free else float("inf")
        print(f"  {layer:6} {total:6d} {held:5d} {free:5d} {counts[layer]:6d} {100 * share:5.1f}%")
    free = sum(tracks[layer][0] - tracks[layer][1] for layer in ("M4", "M6"))
    demand = counts["M4"] + counts["M6"]
    verdict = "within" if demand <= BUDGET * free else "over"
    print(f"  M4+M6 demand {demand} of {free} free tracks, {100 * demand / free:.1f}% ({verdict} the {BUDGET:.0%} budget)")


if __name__ == "__main__":
    main()

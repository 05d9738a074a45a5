#!/usr/bin/env python3
"""Supply current of each region of the strip, from a DEF and sign-off's instance power."""

import argparse
import re
import sys

VOLTS = 0.7


def placements(path):
    """Lower-left corner in um of every placed component, with its master."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                         section, re.M):
        found[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return die, found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off's power group")
    parser.add_argument("--macro", default="fakeregfile_32x46")
    parser.add_argument("--macro-mw", type=float, default=1.2, help="added to each macro, as the IR check does")
    args = parser.parse_args()

    die, found = placements(args.def_file)
    macros = {name: place for name, place in found.items() if place[0] == args.macro}
    if not macros:
        sys.exit(f"no {args.macro} in {args.def_file}")
    band = min(y for _, _, y in macros.values())

    # REGIONS
    watts = {"register files": 0.0, "logic beside the register files": 0.0, "logic below them": 0.0}
    area = {"register files": 0.0, "logic beside the register files": 0.0, "logic below them": 0.0}
    lines = open(args.power).read().splitlines()
    if not lines or not lines[0].startswith("instance"):
        sys.exit(f"{args.power}: no header")
    missing = 0
    for line in lines[1:]:
        name, _, _, _, _, total = line.split("\t")
        if name not in found:
            missing += 1
            continue
        master, _, y = found[name]
        if master == args.macro:
            region = "register files"
            total = float(total) + args.macro_mw / 1000
        else:
            region = "logic beside the register files" if y >= band else "logic below them"
        watts[region] += float(total)
    if missing:
        sys.exit(f"{missing} instances of {args.power} are not in {args.def_file}")
    width = die[2] - die[0]
    macro_area = len(macros) * 6.08 * 16.8
    area["register files"] = macro_area
    area["logic beside the register files"] = width * (die[3] - band) - macro_area
    area["logic below them"] = width * band

    print(f"{'region':34s} {'mW':>8s} {'mA':>8s} {'um2':>9s} {'uA/um2':>7s}")
    for region, power in watts.items():
        current = power / VOLTS * 1000
        print(f"{region:34s} {power * 1000:8.2f} {current:8.2f} {area[region]:9.0f} {current * 1000 / area[region]:7.2f}")
    total = sum(watts.values())
    print(f"{'total':34s} {total * 1000:8.2f} {total / VOLTS * 1000:8.2f}")
    print(f"register file band from y = {band:.3f} um")


if __name__ == "__main__":
    main()

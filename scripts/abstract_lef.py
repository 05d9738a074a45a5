"""Rewrite the obstructions of the abstract of fte so that a chip can route over it on M8 and M9."""

import argparse
import re
import sys

import klayout.db as kdb

BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6", "V7"]
OPEN = {"M8": (80, 0), "M9": (90, 0)}          # layer, GDS layer and datatype
SUPPLY_USES = ("POWER", "GROUND")


def fail(message):
    sys.exit(f"ABSTRACT LEF FAIL {message}")


def macro_text(text, name):
    match = re.search(rf"^MACRO {re.escape(name)}\n(.*?)^END {re.escape(name)}\n", text, re.M | re.S)
    if match is None:
        fail(f"no macro {name}")
    return match


def supply_shapes(body):
    """Rectangles of the supply pins on the open layers, in um."""
    shapes = {layer: [] for layer in OPEN}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
        use = re.search(r"USE (\w+) ;", pin.group(2))
        if use is None or use.group(1) not in SUPPLY_USES:
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in OPEN:
                shapes[layer].append(kdb.DBox(*(float(value) for value in words[1:5])))
    for layer, boxes in shapes.items():
        if not boxes:
            fail(f"no supply pin shape on {layer}")
    return shapes


def stray_metal(gds, top_name, shapes):
    """Metal of the layout on M8 and M9 that no supply pin shape covers."""
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds} has no cell {top_name}")
    stray = {}
    for layer, (number, datatype) in OPEN.items():
        index = layout.find_layer(number, datatype)
        metal = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
        pins = kdb.Region()
        for box in shapes[layer]:
            pins.insert(box.to_itype(layout.dbu))
        stray[layer] = [polygon.bbox().to_dtype(layout.dbu) for polygon in (metal - pins).merged().each()]
        print(f"{layer}: {metal.merged().count()} metal shapes in the layout, {len(shapes[layer])} supply pin shapes, "
              f"{len(stray[layer])} shapes outside them")
    return stray


def obstructions(size, kept, stray):
    width, height = size
    lines = ["  OBS"]
    for layer, rects in kept:
        lines.append(f"    LAYER {layer} ;")
        lines.extend(rects)
    for layer in BLOCKED:
        lines.append(f"    LAYER {layer} ;")
        lines.append(f"     RECT  0 0 {width} {height} ;")

    # Metal beyond the straps would be invisible to the chip, so it stays obstructed where it lies.
    for layer, boxes in stray.items():
        if boxes:
            lines.append(f"    LAYER {layer} ;")
        for box in boxes:
            corners = (f"{value:.4f}".rstrip("0").rstrip(".") for value in (box.left, box.bottom, box.right, box.top))
            lines.append(f"     RECT  {' '.join(corners)} ;")
    lines.append("  END")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract with the whole outline obstructed")
    parser.add_argument("--gds", required=True, help="layout of the block")
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", default="fte")
    args = parser.parse_args()

    text = open(args.lef).read()
    macro = macro_text(text, args.macro)
    body = macro.group(1)
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", body, re.M)
    if size is None:
        fail("macro has no SIZE")
    old = list(re.finditer(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S))
    if len(old) != 1:
        fail(f"macro has {len(old)} OBS sections, not one")

    # IMPLANT LAYERS
    # Layers that are neither metal nor cut keep their obstruction as written.
    kept = []
    for group in re.finditer(r"^    LAYER (\S+) ;\n((?:     RECT .*\n)+)", old[0].group(1), re.M):
        if not re.fullmatch(r"(M|V)\d+|Pad", group.group(1)):
            kept.append((group.group(1), group.group(2).rstrip("\n").split("\n")))

    stray = stray_metal(args.gds, args.macro, supply_shapes(body))
    new_obs = obstructions((size.group(1), size.group(2)), kept, stray)
    start = macro.start(1) + old[0].start()
    end = macro.start(1) + old[0].end()
    with open(args.out, "w") as out:
        out.write(text[:start] + new_obs + text[end:])
    print(f"wrote {args.out}: {', '.join(BLOCKED)} obstructed over {size.group(1)} x {size.group(2)} um, "
          f"{sum(len(boxes) for boxes in stray.values())} obstructions on M8 and M9")


if __name__ == "__main__":
    main()

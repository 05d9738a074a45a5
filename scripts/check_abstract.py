"""Count the free tracks over the abstract of fte and route a chip bus across it at a one-instance top."""

import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import time

import klayout.db as kdb

BLOCKED = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6", "V7"]
OPEN = ["M8", "M9"]
OVER_BLOCK = {"M8", "M9", "V8"}             # layers that a chip route may use over the block
MARGIN_X = 8.0                              # um west and east of the block
MARGIN_Y = 12.0                             # um south and north of the block
ACROSS_NETS = 8                             # north-south nets, pinned on M7 so that an open M7 draws them
BLOCKED_MARGIN = ["M6", "M8"]               # horizontal layers closed in the margins north and south
TRACK_LAYERS = ["M5", "M7", "M8", "M9"]    # layers that take the block's tracks, shifted to its origin
NEIGHBOUR_GAP = 0.04                        # um from the block's edge to a neighbour's metal, the M8 spacing
STRAP_OVERLAP = 0.1                         # um of a top strap over the end of the block's strap that it carries

# ROUTING OVER THE BLOCK
# Targets of release 1.5, from Ubrique-FTE floorplan, "Power grid". A free
# track counts only in a band of at least MIN_BAND adjacent free tracks,
# because the chip routes buses, not single nets, along the row of lanes.
MIN_BAND = 16
M8_TARGET = 476                             # free M8 tracks in bands, of 951 over the outline
M9_SHARE = 0.5                              # free M9 tracks in bands, share of those over the outline
BUS_NETS = 32                               # west-east chip bus on the M8 bands


class Checks:
    def __init__(self):
        self.failures = []
        self.lines = []

    def say(self, line=""):
        print(line)
        self.lines.append(line)

    def fail(self, message):
        self.failures.append(message)
        self.say(f"FAIL {message}")

    def expect(self, condition, message):
        if not condition:
            self.fail(message)
        return condition


# TECHNOLOGY
def read_tech(path):
    """Units, routing rules of the open layers and the layers of each fixed via."""
    text = open(path).read()
    tech = {"dbu": int(re.search(r"DATABASE MICRONS (\d+)", text).group(1)), "layers": {}, "vias": {}}
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
        name, body = match.groups()
        if "TYPE ROUTING" not in body:
            continue
        rule = {"direction": re.search(r"DIRECTION (\w+)", body).group(1),
                "width": float(re.search(r"^\s*WIDTH ([\d.]+) ;", body, re.M).group(1))}
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH([\d.\s]+)((?:WIDTH[\d.\s]+)+);", body)
        if table:
            rule["lengths"] = [float(value) for value in table.group(1).split()]
            rule["rows"] = [[float(value) for value in row.split()]
                            for row in table.group(2).split("WIDTH") if row.strip()]
        else:
            rule["spacing"] = float(re.search(r"^\s*SPACING ([\d.]+) ;", body, re.M).group(1))
        tech["layers"][name] = rule
    for match in re.finditer(r"^VIA (\S+)[^\n]*\n(.*?)^END \1", text, re.M | re.S):
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT (\S+) (\S+) (\S+) (\S+) ;", match.group(2))
        tech["vias"][match.group(1)] = {layer: tuple(round(float(value) * tech["dbu"]) for value in box)
                                        for layer, *box in shapes}
    return tech


def spacing(rule, width, length):
    """Spacing to a wire of the given width along the given parallel run, from the layer's table."""
    if "rows" not in rule:
        return rule["spacing"]
    row = [entry for entry in rule["rows"] if width >= entry[0]][-1]
    column = [index for index, run in enumerate(rule["lengths"]) if length > run][-1]
    return row[column + 1]


# BLOCK
def read_lef(path):
    """Outline, supply pin and obstruction shapes on M8 and M9 and signal pin shapes, in um, from the LEF text."""
    text = open(path).read()
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    if size is None:
        raise ValueError("no SIZE in the macro")
    supplies = {}
    signals = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        use = re.search(r"USE (\w+) ;", pin.group(2))
        supply = use is not None and use.group(1) in ("POWER", "GROUND")
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and supply and layer in OPEN:
                supplies.setdefault(pin.group(1), []).append((layer, *map(float, words[1:5])))
            elif words[:1] == ["RECT"] and not supply:
                signals.setdefault(pin.group(1), []).append((layer, *map(float, words[1:5])))
    obstructions = []
    for section in re.finditer(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S):
        layer = None
        for line in section.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in OPEN:
                obstructions.append((layer, *map(float, words[1:5])))
    return (float(size.group(1)), float(size.group(2))), supplies, signals, obstructions


def read_tracks(path):
    """Tracks of the block's DEF, in um: the first grid of each layer and axis."""
    tracks = {}
    dbu = None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", line)
            if match and (match.group(5), match.group(1)) not in tracks:
                axis, start, count, step, layer = match.groups()
                tracks[(layer, axis)] = [(int(start) + index * int(step)) / dbu for index in range(int(count))]
            if line.startswith("COMPONENTS"):
                break
    return tracks


def free_tracks(checks, tech, size, shapes, tracks):
    """Tracks over the block that a minimum-width wire can take along the whole crossing."""
    free = {}
    checks.say("Free tracks over the block (minimum-width wire along the whole crossing)")
    checks.say(f"  {'layer':5s} {'direction':10s} {'pitch':>6s} {'crossing':>8s} {'shapes':>6s} "
               f"{'spacing':>7s} {'blocked':>7s} {'free':>5s}")
    for layer in OPEN:
        rule = tech["layers"][layer]
        horizontal = rule["direction"] == "HORIZONTAL"
        axis, extent = ("Y", size[1]) if horizontal else ("X", size[0])
        positions = tracks.get((layer, axis))
        if not checks.expect(positions, f"block DEF has no {axis} tracks on {layer}"):
            continue
        crossing = [position for position in positions if 0 < position < extent]

        # Spacing by the shape's width and its parallel run with the wire, which spans the outline.
        halo = []
        for _, x0, y0, x1, y1 in (shape for shape in shapes if shape[0] == layer):
            low, high = (y0, y1) if horizontal else (x0, x1)
            along = (min(x1, size[0]) - max(x0, 0)) if horizontal else (min(y1, size[1]) - max(y0, 0))
            clearance = spacing(rule, min(x1 - x0, y1 - y0), along) + rule["width"] / 2
            halo.append((low - clearance, high + clearance, clearance))
        blocked = [position for position in crossing
                   if any(low + 1e-6 < position < high - 1e-6 for low, high, _ in halo)]
        free[layer] = [position for position in crossing if position not in blocked]
        pitch = positions[1] - positions[0]
        worst = max((clearance for _, _, clearance in halo), default=rule["width"] / 2) - rule["width"] / 2
        checks.say(f"  {layer:5s} {rule['direction'].lower():10s} {pitch:6.3f} {len(crossing):8d} {len(halo):6d} "
                   f"{worst:7.3f} {len(blocked):7d} {len(free[layer]):5d}")
    return free


def runs(positions, pitch):
    """Free tracks grouped into bands of adjacent tracks: (first, last, count)."""
    bands = []
    for position in positions:
        if bands and position - bands[-1][1] < pitch * 1.5:
            bands[-1] = (bands[-1][0], position, bands[-1][2] + 1)
        else:
            bands.append((position, position, 1))
    return bands


def judge_bands(checks, tech, free, tracks, size):
    """Bands of each open layer against the targets; returns the counted bands by layer."""
    counted = {}
    checks.say("")
    checks.say(f"Bands of free tracks (counted from {MIN_BAND} adjacent tracks)")
    for layer in OPEN:
        horizontal = tech["layers"][layer]["direction"] == "HORIZONTAL"
        axis, extent = ("Y", size[1]) if horizontal else ("X", size[0])
        positions = tracks.get((layer, axis), [])
        if len(positions) < 2:
            continue
        bands = runs(free.get(layer, []), positions[1] - positions[0])
        counted[layer] = [band for band in bands if band[2] >= MIN_BAND]
        total = sum(1 for position in positions if 0 < position < extent)
        in_bands = sum(count for _, _, count in counted[layer])
        target = M8_TARGET if layer == "M8" else math.ceil(total * M9_SHARE)
        coordinate = axis.lower()
        checks.say(f"  {layer}: {len(free.get(layer, []))} free of {total}, {in_bands} in {len(counted[layer])} "
                   f"bands, target {target}")
        checks.say(f"    {'first ' + coordinate:>10s} {'last ' + coordinate:>10s} {'tracks':>6s}")
        for first, last, count in bands:
            note = "" if count >= MIN_BAND else "  narrow, not counted"
            checks.say(f"    {first:10.3f} {last:10.3f} {count:6d}{note}")
        checks.expect(in_bands >= target, f"{layer} has {in_bands} free tracks in bands of at least {MIN_BAND}, "
                                          f"the target is {target} ({len(free.get(layer, []))} free in all)")
    return counted


# TOP
def edge_pins(size, signals):
    """One signal pin of the block on each long edge and layer: the nearest to a quarter of the edge."""
    chosen = []
    for edge in ("north", "south"):
        for layer, target in (("M5", size[0] / 4), ("M7", size[0] * 3 / 4)):
            candidates = [(abs((shapes[0][1] + shapes[0][3]) / 2 - target), name, shapes[0])
                          for name, shapes in signals.items()
                          if len(shapes) == 1 and shapes[0][0] == layer
                          and (shapes[0][4] >= size[1] if edge == "north" else shapes[0][2] <= 0)]
            if candidates:
                chosen.append((edge, *min(candidates)[1:]))
    return chosen


def bus_tracks(free, counted):
    """M8 tracks of the chip bus: the middle of the widest band, or else the bands, widest first."""
    positions = free.get("M8", [])
    bands = sorted(counted.get("M8", []), key=lambda band: -band[2])
    if bands and bands[0][2] >= BUS_NETS:
        start = positions.index(bands[0][0]) + (bands[0][2] - BUS_NETS) // 2
        return positions[start:start + BUS_NETS], BUS_NETS
    chosen = []
    for first, _, count in bands:
        start = positions.index(first)
        chosen += positions[start:start + count]
    chosen = chosen[:BUS_NETS]
    on_bands = len(chosen)

    # Short of band tracks the bus takes any free track, so that the router
    # still judges the layers over the block.
    chosen += [position for position in positions if position not in chosen][:BUS_NETS - len(chosen)]
    return sorted(chosen), on_bands


def band_text(positions, pitch):
    """Runs of adjacent bus tracks as first to last."""
    return [f"{first:.3f} to {last:.3f}" for first, last, _ in runs(positions, pitch)] or ["none"]


def subtract(box, cut):
    """Pieces of a box outside a cut, each wider and taller than the minimum width."""
    if cut[2] <= box[0] or box[2] <= cut[0] or cut[3] <= box[1] or box[3] <= cut[1]:
        return [box]
    pieces = [(box[0], box[1], box[2], cut[1]), (box[0], cut[3], box[2], box[3]),
              (box[0], max(box[1], cut[1]), cut[0], min(box[3], cut[3])),
              (cut[2], max(box[1], cut[1]), box[2], min(box[3], cut[3]))]
    return [piece for piece in pieces if piece[2] - piece[0] > 0.04 and piece[3] - piece[1] > 0.04]


def via_centres(low, high):
    """Cut centres of a VIA89 array across one side of a strap crossing, 0.3 um apart and 0.1 um in."""
    count = max(1, int((high - low - 0.2) / 0.3 + 1e-6) + 1)
    start = (low + high) / 2 - (count - 1) * 0.15
    return [start + 0.3 * index for index in range(count)]


def write_top(work, tech, size, supplies, signals, free, tracks, bus):
    """Netlist and plan of the top: die, block origin, nets and supply grid."""
    dbu = tech["dbu"]
    first, second = tracks[("M8", "Y")][:2]
    die_width, die_height = size[0] + 2 * MARGIN_X, size[1] + 2 * MARGIN_Y
    grids = []
    for layer in TRACK_LAYERS:
        xs, ys = tracks[(layer, "X")], tracks[(layer, "Y")]
        grids.append((layer, (MARGIN_X + xs[0]) % (xs[1] - xs[0]), xs[1] - xs[0],
                      (MARGIN_Y + ys[0]) % (ys[1] - ys[0]), ys[1] - ys[0]))
    pin_nets = []
    for edge, name, (layer, x0, y0, x1, y1) in edge_pins(size, signals):
        location = (MARGIN_X + (x0 + x1) / 2, die_height if edge == "north" else 0)
        pin_nets.append((f"pin_{edge}_{layer}", layer, location, name,
                         tuple(round(value * dbu) for value in (MARGIN_X + x0, MARGIN_Y + y0,
                                                                MARGIN_X + x1, MARGIN_Y + y1))))
    nets = []
    for index, y in enumerate(bus):
        nets.append((f"bus_{index}", "M8", "M8", (0, MARGIN_Y + y), (die_width, MARGIN_Y + y)))
    bands = [band for band in runs(free.get("M9", []), second - first) if band[2] >= 3]
    step = max(1, len(bands) // ACROSS_NETS)
    for index, band in enumerate(bands[::step][:ACROSS_NETS]):
        middle = free["M9"][free["M9"].index(band[0]) + band[2] // 2]
        nets.append((f"across_{index}", "M7", "M9", (MARGIN_X + middle, 0), (MARGIN_X + middle, die_height)))

    def units(value):
        return round(value * dbu)

    # TOP SUPPLY GRID
    # M8 rows in the margins north and south and M9 columns in the margins
    # west and east, VSS outside and VDD inside. Every supply shape of the
    # block on M8 is carried from its ends west and east to the columns, and
    # every one on M9 north and south over the rows, so the grid joins the
    # block's pins wherever the LEF puts them. Vias go only where two straps
    # of one net cross outside the outline.
    block = (MARGIN_X, MARGIN_Y, MARGIN_X + size[0], MARGIN_Y + size[1])
    margin_rows = {"VSS": [(2.0, 3.6), (die_height - 3.6, die_height - 2.0)],
                   "VDD": [(4.8, 6.4), (die_height - 6.4, die_height - 4.8)]}
    margin_columns = {"VSS": [(2.0, 3.6), (die_width - 3.6, die_width - 2.0)],
                      "VDD": [(4.8, 6.4), (die_width - 6.4, die_width - 4.8)]}
    straps = {}
    vias = {}
    for supply in ("VDD", "VSS"):
        rows = [(2.0, low, die_width - 2.0, high) for low, high in margin_rows[supply]]
        rows += [piece for layer, x0, y0, x1, y1 in supplies.get(supply, []) if layer == "M8"
                 for piece in ((2.0, MARGIN_Y + y0, MARGIN_X + x0 + STRAP_OVERLAP, MARGIN_Y + y1),
                               (MARGIN_X + x1 - STRAP_OVERLAP, MARGIN_Y + y0, die_width - 2.0, MARGIN_Y + y1))]
        columns = [(left, 2.0, right, die_height - 2.0) for left, right in margin_columns[supply]]
        columns += [(MARGIN_X + x0, 2.0, MARGIN_X + x1, die_height - 2.0)
                    for layer, x0, y0, x1, y1 in supplies.get(supply, []) if layer == "M9"]
        straps[supply] = [("M8", *map(units, box)) for box in rows] + [("M9", *map(units, box)) for box in columns]
        vias[supply] = []
        for row in rows:
            for column in columns:
                left, right = max(row[0], column[0]), min(row[2], column[2])
                low, high = max(row[1], column[1]), min(row[3], column[3])
                if right <= left or high <= low or inside((left, low, right, high), block):
                    continue
                vias[supply] += [(units(x), units(y)) for x in via_centres(left, right)
                                 for y in via_centres(low, high)]
    supply_pins = {supply: ("M8", *map(units, (2.0, low, 3.6, high)))
                   for supply, ((low, high), _) in margin_rows.items()}

    # The margins stand for the lane's neighbours north and south, so the
    # horizontal layers are blocked there but for a window at each net
    # that crosses north to south. A net along the row then cannot go
    # round the block. The neighbours keep the M8 spacing from the shared
    # edge, which leaves the outermost free track, 4 nm inside the north
    # edge, usable, and the wide-metal spacing from the margin straps.
    blockages = []
    windows = sorted(start[0] for name, _, _, start, _ in nets if name.startswith("across"))
    edges = [0.0] + [edge for x in windows for edge in (x - 1.5, x + 1.5)] + [die_width]
    rows = sorted((low - 1.0, high + 1.0) for bands in margin_rows.values() for low, high in bands)
    for low, high in ((0, MARGIN_Y - NEIGHBOUR_GAP), (MARGIN_Y + size[1] + NEIGHBOUR_GAP, die_height)):
        for layer in BLOCKED_MARGIN:
            spans = [(low, high)]
            if layer == "M8":
                for cut_low, cut_high in rows:
                    spans = [piece for span_low, span_high in spans
                             for piece in ((span_low, min(span_high, cut_low)), (max(span_low, cut_high), span_high))
                             if piece[1] - piece[0] > 0.04]
            for span_low, span_high in spans:
                for left, right in zip(edges[::2], edges[1::2]):
                    blockages.append((layer, left, span_low, right, span_high))

    # The neighbours keep the wide-metal spacing from the block's M8 straps
    # too, because the top's pieces of a strap make one shape with it. What
    # this opens lies within that spacing, so no way round the block opens.
    rule = tech["layers"]["M8"]
    for layer, x0, y0, x1, y1 in (shape for pins in supplies.values() for shape in pins):
        if layer != "M8":
            continue
        clearance = spacing(rule, y1 - y0, die_width)
        cut = (0.0, MARGIN_Y + y0 - clearance, die_width, MARGIN_Y + y1 + clearance)
        blockages = [(blockage[0], *piece) for blockage in blockages
                     for piece in (subtract(blockage[1:], cut) if blockage[0] == "M8" else [blockage[1:]])]
    blockages = [(layer, *map(units, box)) for layer, *box in blockages]

    with open(os.path.join(work, "top.v"), "w") as out:
        out.write("module top ();\n  fte u_fte ();\nendmodule\n")
    with open(os.path.join(work, "top_plan.tcl"), "w") as out:
        out.write(f"set die {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write(f"set block_origin {{{MARGIN_X} {MARGIN_Y}}}\n")
        out.write("set track_grids {\n")
        for grid in grids:
            out.write(f"  {{{grid[0]} {' '.join(f'{value:.3f}' for value in grid[1:])}}}\n")
        out.write("}\n")
        out.write("set pin_nets {\n")
        for name, layer, location, pin, _ in pin_nets:
            out.write(f"  {{{name} {layer} {{{location[0]:.3f} {location[1]:.3f}}} {pin}}}\n")
        out.write("}\n")
        out.write("set routing_layers M5-M9\n")
        out.write("set crossing_nets {\n")
        for name, layer, _, start, end in nets:
            out.write(f"  {{{name} {layer} {{{start[0]:.3f} {start[1]:.3f}}} {{{end[0]:.3f} {end[1]:.3f}}}}}\n")
        out.write("}\n")
        for name, table in (("straps", straps), ("vias", vias)):
            out.write(f"set {name} [dict create]\n")
            for supply, items in table.items():
                out.write(f"dict set {name} {supply} {{{' '.join('{' + ' '.join(map(str, item)) + '}' for item in items)}}}\n")
        out.write("set blockages {\n")
        for blockage in blockages:
            out.write(f"  {{{' '.join(map(str, blockage))}}}\n")
        out.write("}\n")
        out.write("set supply_pins [dict create]\n")
        for supply, pin in supply_pins.items():
            out.write(f"dict set supply_pins {supply} {{{' '.join(map(str, pin))}}}\n")
    return nets, pin_nets, tuple(map(units, block))


def run_router(router, script, env, log, timeout):
    command = shlex.split(router) + [script]
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, env={**os.environ, **env}, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s"
    except OSError as error:
        return f"could not start: {error}"
    if result.returncode != 0:
        return f"exit code {result.returncode}"
    return None


# ABSTRACT AS THE ROUTER READ IT
def check_shapes(checks, path, size, dbu):
    obstructions = {}
    pins = {}
    read_size = None
    for line in open(path):
        fields = line.split()
        if fields[0] == "size":
            read_size = (int(fields[1]), int(fields[2]))
        elif fields[0] == "obs":
            obstructions.setdefault(fields[1], kdb.Region()).insert(kdb.Box(*map(int, fields[2:6])))
        elif fields[0] == "pin":
            pins.setdefault(fields[1].strip("{}"), []).append((fields[2], fields[3], *map(int, fields[4:8])))
        else:
            raise ValueError(f"unread line in {path}: {line.strip()}")
    outline = kdb.Region(kdb.Box(0, 0, round(size[0] * dbu), round(size[1] * dbu)))
    checks.expect(read_size == (round(size[0] * dbu), round(size[1] * dbu)),
                  f"the router reads the macro as {read_size}, the LEF gives {size}")
    for layer in BLOCKED:
        uncovered = outline - obstructions.get(layer, kdb.Region())
        checks.expect(uncovered.is_empty(), f"{layer} is not obstructed over the outline "
                                            f"({uncovered.area() / dbu / dbu:.1f} um2 open)")
    for layer in OPEN:
        region = obstructions.get(layer, kdb.Region())
        checks.expect(region.is_empty(), f"OBS on {layer} over {region.area() / dbu / dbu:.1f} um2, "
                                         f"{region.bbox().to_dtype(1 / dbu)}")
    supply = {name for name, shapes in pins.items() if any(kind in ("POWER", "GROUND") for kind, *_ in shapes)}
    for name, shapes in sorted(pins.items()):
        layers = {layer for _, layer, *_ in shapes}
        if name in supply:
            checks.expect(layers & set(OPEN), f"supply pin {name} has no shape on {' or '.join(OPEN)}")
        else:
            checks.expect(not layers & set(OPEN), f"signal pin {name} has a shape on {sorted(layers & set(OPEN))}")
    checks.say(f"Abstract as read by the router: {len(pins)} pins, {sorted(supply)} on "
               f"{sorted({layer for name in supply for _, layer, *_ in pins[name]}, key=layer_order)}, "
               f"obstructions on {', '.join(sorted(obstructions, key=layer_order))}")


def check_klayout(checks, lef, tech_lef, size):
    """KLayout must read the LEF too, with the same outline and obstructed layers."""
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.lefdef_config.lef_files = [tech_lef]
    try:
        layout.read(lef, options)
    except RuntimeError as error:
        checks.fail(f"KLayout cannot read {lef}: {error}")
        return
    cell = layout.cell("fte")
    if not checks.expect(cell is not None, f"KLayout finds no cell fte in {lef}"):
        return
    box = cell.dbbox()
    checks.expect((round(box.width(), 3), round(box.height(), 3)) == size,
                  f"KLayout reads fte as {box.width():.3f} x {box.height():.3f} um")
    shapes = {layout.get_info(index).name: cell.shapes(index).size() for index in layout.layer_indexes()}
    obstructed = {name[:-4] for name, count in shapes.items() if name.endswith(".OBS") and count}
    checks.expect(set(BLOCKED) <= obstructed and not obstructed & set(OPEN),
                  f"KLayout reads obstructions on {sorted(obstructed, key=layer_order)}")
    checks.say(f"KLayout: fte {box.width():.2f} x {box.height():.2f} um, "
               + ", ".join(f"{shapes.get(layer + '.PIN', 0)} pin shapes on {layer}" for layer in OPEN))


def layer_order(layer):
    match = re.fullmatch(r"([MV])(\d+)", layer)
    return (0, int(match.group(2)), match.group(1)) if match else (1, 0, layer)


# ROUTED TOP
def read_def(path, tech):
    """Pins and routes of the top's signal nets: shapes (layer, box) and vias (layers, point)."""
    text = open(path).read()
    vias = {name: (via_layers(list(shapes)), shapes) for name, shapes in tech["vias"].items()}
    section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+)(.*?);", section.group(1) if section else "", re.S):
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
        if layers is None:
            raise ValueError(f"via {match.group(1)} has no LAYERS")
        bottom, cut, top = via_layers(layers.groups())
        cut_size = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", match.group(2)).groups()]
        vias[match.group(1)] = ((bottom, cut, top), {cut: (-cut_size[0] // 2, -cut_size[1] // 2,
                                                          cut_size[0] // 2, cut_size[1] // 2)})
    pins = {}
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section.group(1), re.S):
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(3))
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N", match.group(3))
        if layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = map(int, layer.groups()[1:])
            pins.setdefault(match.group(2), []).append((layer.group(1), (x + x0, y + y0, x + x1, y + y1)))
    nets = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", section.group(1), re.M | re.S):
        routed = re.split(r"\+ ROUTED ", match.group(2), maxsplit=1)
        pieces = re.split(r"\bNEW ", routed[1]) if len(routed) == 2 else []
        nets[match.group(1)] = [parse_piece(piece, tech, vias) for piece in pieces]
    return pins, nets


def parse_piece(piece, tech, vias):
    """One routed piece: its wire boxes and vias, in database units."""
    tokens = re.findall(r"\(|\)|[^\s()]+", piece.split("+")[0])
    layer = tokens[0]
    shapes, cuts = [], []
    last = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            values = []
            index += 1
            while tokens[index] != ")":
                values.append(tokens[index])
                index += 1
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            if last is not None and last != (x, y):
                half = round(tech["layers"][layer]["width"] * tech["dbu"] / 2)
                shapes.append((layer, (min(last[0], x) - half, min(last[1], y) - half,
                                       max(last[0], x) + half, max(last[1], y) + half)))
            last = (x, y)
        elif token == "RECT":
            numbers = [int(value) for value in tokens[index + 2:index + 6]]
            shapes.append((layer, (last[0] + numbers[0], last[1] + numbers[1],
                                   last[0] + numbers[2], last[1] + numbers[3])))
            index += 6
        elif token in vias:
            (bottom, cut, top), metal = vias[token]
            half = {name: round(tech["layers"][name]["width"] * tech["dbu"] / 2) for name in (bottom, top)}
            boxes = {name: metal.get(name, (-half[name], -half[name], half[name], half[name]))
                     for name in (bottom, top)}
            cuts.append(((bottom, cut, top), last,
                         [(name, (last[0] + box[0], last[1] + box[1], last[0] + box[2], last[1] + box[3]))
                          for name, box in boxes.items()]))
            layer = top if layer == bottom else bottom
        elif token == "MASK":
            index += 1
        else:
            raise ValueError(f"unread route token {token} in: {piece.strip()}")
        index += 1
    return shapes, cuts


def via_layers(layers):
    """Bottom metal, cut and top metal of a via, whatever order its definition lists them in."""
    cuts = [layer for layer in layers if re.fullmatch(r"V\d+", layer)]
    metals = sorted((layer for layer in layers if layer not in cuts), key=layer_order)
    return metals[0], cuts[0], metals[-1]


def touches(box, other):
    return box[0] <= other[2] and other[0] <= box[2] and box[1] <= other[3] and other[1] <= box[3]


def inside(box, block):
    return box[0] < block[2] and block[0] < box[2] and box[1] < block[3] and block[1] < box[3]


def check_net(checks, name, layer, pins, pieces, block, dbu, reach=None):
    """Pin to pin connection, layers over the block and that the route crosses it or reaches its pin."""
    shapes = [shape for piece in pieces for shape in piece[0]]
    cuts = [cut for piece in pieces for cut in piece[1]]
    if not checks.expect(shapes, f"net {name} is not routed"):
        return None
    nodes = [(layer_name, box) for layer_name, box in pins] + shapes
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for _, _, metal in cuts:
        first = len(nodes)
        nodes.extend(metal)
        parent.extend(range(first, len(nodes)))
        parent[root(first + 1)] = root(first)
    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if nodes[first][0] == nodes[second][0] and touches(nodes[first][1], nodes[second][1]):
                parent[root(first)] = root(second)
    checks.expect(len(pins) == 2 and root(0) == root(1), f"net {name} is open between its pins")

    over = [(layer_name, box) for layer_name, box in shapes if inside(box, block)]
    wrong = [(layer_name, box) for layer_name, box in over
             if layer_name not in OVER_BLOCK and not (reach and within(clip(box, block), reach))]
    wrong += [(layers[1], (x, y, x, y)) for layers, (x, y), _ in cuts
              if inside((x - 1, y - 1, x + 1, y + 1), block) and layers[1] not in OVER_BLOCK]
    first = " ".join(f"{value / dbu:g}" for value in wrong[0][1]) if wrong else ""
    checks.expect(not wrong, f"net {name} runs on {sorted({layer_name for layer_name, _ in wrong})} over the block, "
                             f"first at ({first}) um")
    if reach is None:
        checks.expect(any(layer_name == layer for layer_name, _ in over),
                      f"net {name} does not cross the block on {layer}")
    return sorted({layer_name for layer_name, _ in over})


def clip(box, block):
    return (max(box[0], block[0]), max(box[1], block[1]), min(box[2], block[2]), min(box[3], block[3]))


def within(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def read_drc(checks, path, label):
    """Markers of one DRC report; a missing report fails."""
    if not checks.expect(os.path.isfile(path), f"{label}: no report {path}"):
        return None
    lines = [line.strip() for line in open(path) if line.strip()]
    markers = [line for line in lines if line.startswith("violation type:")]
    kinds = {}
    for line in markers:
        kind = line.split(":", 1)[1].strip()
        kinds[kind] = kinds.get(kind, 0) + 1
    known = re.compile(r"(violation type:|srcs:|bbox = )")
    unread = [line for line in lines if not known.match(line)]
    checks.expect(not unread, f"{label}: unread line in {path}: {unread[0] if unread else ''}")
    checks.expect(not markers, f"{label}: {len(markers)} markers {kinds}")
    return len(markers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract LEF of fte")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block, for its tracks")
    parser.add_argument("--router", required=True, help="the router's command line, the script appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    checks = Checks()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)
    tech_lef = os.path.join(args.platform, "lef/asap7_tech_1x_201209.lef")
    site_lef = os.path.join(args.platform, "lef/asap7sc7p5t_28_R_1x_220121a.lef")
    for path in (args.lef, args.def_file, tech_lef, site_lef):
        checks.expect(os.path.isfile(path) and os.path.getsize(path) > 0, f"{path} is missing or empty")
    if checks.failures:
        return finish(checks, work)

    # FREE TRACKS
    tech = read_tech(tech_lef)
    try:
        size, supplies, signals, obstructions = read_lef(args.lef)
    except (OSError, ValueError) as error:
        checks.fail(f"LEF {args.lef}: {error}")
        return finish(checks, work)
    checks.say(f"LEF: macro {size[0]} x {size[1]} um, supply pins {sorted(supplies)}, "
               f"{len(obstructions)} obstructions on M8 and M9")
    check_klayout(checks, args.lef, tech_lef, size)
    tracks = read_tracks(args.def_file)
    shapes = [shape for pins in supplies.values() for shape in pins] + obstructions
    free = free_tracks(checks, tech, size, shapes, tracks)
    counted = judge_bands(checks, tech, free, tracks, size)
    checks.say("")

    # TOP IN THE ROUTER
    bus, on_bands = bus_tracks(free, counted)
    checks.expect(on_bands >= BUS_NETS, f"the M8 bands take {on_bands} of the {BUS_NETS} nets of the chip bus, "
                                        f"{len(bus)} are laid on free tracks")
    nets, pin_nets, block = write_top(work, tech, size, supplies, signals, free, tracks, bus)
    pitch = tracks[("M8", "Y")][1] - tracks[("M8", "Y")][0]
    checks.say(f"Top: die {size[0] + 2 * MARGIN_X:.2f} x {size[1] + 2 * MARGIN_Y:.2f} um, fte at "
               f"({MARGIN_X}, {MARGIN_Y}), a bus of {len(bus)} nets west to east on M8 pins "
               f"({on_bands} on band tracks, y {', '.join(band_text(bus, pitch))} um in the block), "
               f"{sum(1 for net in nets if net[1] == 'M7')} north to south on M7 pins, "
               f"{len(pin_nets)} to edge pins of the block")
    for stale in ("abstract_shapes.txt", "top.def", "route_drc.rpt", "check_drc.rpt"):
        if os.path.exists(os.path.join(work, stale)):
            os.remove(os.path.join(work, stale))
    env = {"WORK_DIR": work, "TECH_LEF": tech_lef, "SITE_LEF": site_lef, "VIEW_LEF": os.path.abspath(args.lef)}
    log = os.path.join(work, "top.log")
    started = time.monotonic()
    router_error = run_router(args.router, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        "abstract_top.tcl"), env, log, args.timeout)
    checks.say(f"Router session: {time.monotonic() - started:.0f} s")
    if router_error:
        checks.fail(f"the router's session on the top failed ({router_error}), see {log}")
    try:
        check_shapes(checks, os.path.join(work, "abstract_shapes.txt"), size, tech["dbu"])
    except (OSError, ValueError) as error:
        checks.fail(f"abstract not read back ({error})")
    if router_error:
        return finish(checks, work)

    # ROUTES
    try:
        pins, routes = read_def(os.path.join(work, "top.def"), tech)
    except (OSError, ValueError, AttributeError) as error:
        checks.fail(f"routed top not read ({error})")
        return finish(checks, work)
    checks.say("")
    checks.say("Crossing nets")
    for name, layer, crossing, _, _ in nets:
        over = check_net(checks, name, crossing, pins.get(name, []), routes.get(name, []), block, tech["dbu"])
        pieces = routes.get(name, [])
        length = sum(max(box[2] - box[0], box[3] - box[1]) for piece in pieces for _, box in piece[0]) / tech["dbu"]
        checks.say(f"  {name:10s} pins on {layer}, {len(pieces):3d} pieces, {length:7.1f} um, over the block on {over}")
    checks.say("Nets to edge pins of the block")
    for name, layer, _, pin, box in pin_nets:
        pieces = routes.get(name, [])
        check_net(checks, name, layer, pins.get(name, []) + [(layer, box)], pieces, block, tech["dbu"], reach=box)
        length = sum(max(box[2] - box[0], box[3] - box[1]) for piece in pieces for _, box in piece[0]) / tech["dbu"]
        checks.say(f"  {name:12s} to {pin} on {layer}, {len(pieces)} pieces, {length:.1f} um")

    # DRC AND SUPPLY
    checks.say("")
    for label, report in (("detailed route", "route_drc.rpt"), ("DRC check", "check_drc.rpt")):
        count = read_drc(checks, os.path.join(work, report), label)
        checks.say(f"{label}: {count} markers")
    text = open(log).read()
    for supply in ("VDD", "VSS"):
        verdict = re.search(rf"^grid {supply}: (pass|fail.*)$", text, re.M)
        checks.expect(verdict is not None and verdict.group(1) == "pass",
                      f"top grid {supply} not joined: {verdict.group(1) if verdict else 'no verdict in ' + log}")
        if verdict:
            checks.say(f"top grid {supply}: {verdict.group(1)}")
    return finish(checks, work)


def finish(checks, work):
    verdict = "ABSTRACT CHECK PASS" if not checks.failures else f"ABSTRACT CHECK FAIL ({len(checks.failures)})"
    checks.say(verdict)
    with open(os.path.join(work, "abstract_check.txt"), "w") as out:
        out.write("\n".join(checks.lines) + "\n")
    return 0 if not checks.failures else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Outline, macro slots, pin places, clock gate sites and grid pitches of fte."""

import argparse
import json
import math
import re
import sys

# GRIDS
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACKS = {                                  # vertical layers: x offset and pitch
    "M5": (0.012, 0.048),
    "M7": (0.016, 0.064),
}
M4_PITCH = 0.048                            # macro pins sit on M4 tracks

# OUTLINE
UTILIZATION = 0.50
# The outline that 50% utilization gave at RTL freeze (rows, sites). Later
# netlists keep it.
FROZEN_OUTLINE = (278, 6890)
ASPECT = 5.0                                # width over height
MARGIN = 0.54                               # die edge to core edge, both ways
UTILIZATION_BAND = (0.45, 0.65)             # placed cells, taps and macros over the core

# MACROS
MACRO = "fakeregfile_32x46"
MACRO_SIZE = (6.08, 16.8)
MACRO_COUNT = 16
HALO = 1.08                                 # pin side, outer side and south edge
PAIRS = MACRO_COUNT // 2

# PINS
PIN_LENGTH = 0.24
PIN_WIDTH = {"M5": 0.024, "M7": 0.032}
SERDES_GAP = 3.0                            # middle of the south edge, for clocks and resets
PCS_GAP = 30.0                              # middle of the north edge, for the packet and test ports

# POWER GRID: layer, width, spacing between VDD and VSS, pitch of a pair,
# offset. M7 and M9 take their pitch from the macro pairs: one pair of
# straps stands over the middle of every macro pair, and PAIR_STRAPS gives
# how many stand in one pair pitch. The M8 bands are placed by the grid
# script from the macros' rows.
STRAPS = [
    ("M5", 0.216, 0.072, 2.7, 1.0),
    ("M6", 0.544, 0.128, 10.8, 1.0),
    ("M7", 0.544, 0.128, None, None),
    ("M9", 1.600, 1.000, None, None),
]
PAIR_STRAPS = {"M7": 4, "M9": 2}
# Sign-off injects each macro's current at one node in the middle of its
# middle rail, so a VDD strap stands over the macro's centre line and every
# rail gets six double cuts on each supply.
MACRO_STRAPS = [                            # over each macro, from its M4 pins to the core M6
    ("M5", 0.216, 0.072, 0.96, 0.052),
]

# CLOCK GATES: site name, clock, instance pattern of its gate
GATES = [
    ("correlator_west", "rclk", "*corr_west_gate*"),
    ("receive_loop", "rclk", "*loop_gate*"),
    ("controller", "rclk", "*control_gate*"),
    ("correlator_east", "rclk", "*corr_east_gate*"),
    ("transmit_west", "tclk", "*tx_west_gate*"),
    ("transmit_east", "tclk", "*tx_east_gate*"),
]

# SCAN
SCAN_CHAINS = 16

GRID = []                                   # the straps of this outline, set by main

def snap(value, pitch, offset=0.0):
    return offset + round((value - offset) / pitch) * pitch


def cell_area(report):
    """Standard-cell area from the synthesis cell report, macros left out."""
    total = None
    macros = 0.0
    for line in open(report):
        words = line.split()
        if len(words) == 3 and words[2] == MACRO:
            macros += float(words[1])
        match = re.search(r"Chip area for module .*: ([\d.]+)", line)
        if match:
            total = float(match[1])
    if total is None:
        sys.exit(f"{report}: no chip area")
    return total - macros


def outline(area):
    macro_area = MACRO_COUNT * MACRO_SIZE[0] * MACRO_SIZE[1]
    core_area = (area + macro_area) / UTILIZATION
    height = math.sqrt(core_area / ASPECT)
    # Rows: the core top must lie on the M4 grid so that the macro pins,
    # flush with it, land on tracks. With the core 2 rows in, that takes
    # a row count of 6 modulo 8.
    rows = round(height / ROW_HEIGHT)
    while (rows - 6) % 8:
        rows += 1
    core_height = rows * ROW_HEIGHT
    sites = math.ceil(core_area / core_height / SITE_WIDTH)
    if FROZEN_OUTLINE:
        rows, sites = FROZEN_OUTLINE
        core_height = rows * ROW_HEIGHT
    core = [MARGIN, MARGIN, MARGIN + sites * SITE_WIDTH, MARGIN + core_height]
    die = [0.0, 0.0, core[2] + MARGIN, core[3] + MARGIN]
    assert abs(core[3] / M4_PITCH - round(core[3] / M4_PITCH)) < 1e-6
    return die, core, rows, sites


def macro_slots(core):
    """Bank b at slot b, west to east: pairs back to back, pins outward."""
    width, height = MACRO_SIZE
    pitch = (core[2] - core[0]) / PAIRS
    y = round(core[3] - height, 3)
    slots = []
    for pair in range(PAIRS):
        middle = core[0] + (pair + 0.5) * pitch
        west = core[0] + round((middle - width - core[0]) / SITE_WIDTH) * SITE_WIDTH
        slots.append({"x": round(west, 3), "y": y, "orient": "R0"})
        slots.append({"x": round(west + width, 3), "y": y, "orient": "MY"})
    return slots


def straps(core, slots):
    """The core straps, with the pitch and offset of M7 and M9 from the macro pairs."""
    abutments = [slot["x"] for slot in slots if slot["orient"] == "MY"]
    pair_pitch = (abutments[-1] - abutments[0]) / (len(abutments) - 1)
    found = []
    for layer, width, spacing, pitch, offset in STRAPS:
        if pitch is None:
            pitch = pair_pitch / PAIR_STRAPS[layer]
            offset = (abutments[0] - core[0] - (2 * width + spacing) / 2) % pitch
        found.append((layer, width, spacing, round(pitch, 4), round(offset, 4)))
    return found


def strap_keepouts(core, layer, grid):
    """x ranges of the power straps of a vertical layer, with one track of room."""
    ranges = []
    for name, width, spacing, pitch, offset in grid:
        if name != layer:
            continue
        room = TRACKS[layer][1]
        x = core[0] + offset
        while x < core[2]:
            ranges.append((x - room, x + 2 * width + spacing + room))
            x += pitch
    return ranges


def free_track(x, layer, keepouts, taken, above):
    """The nearest track to x, east of above, that no strap and no other pin holds."""
    offset, pitch = TRACKS[layer]
    x = snap(max(x, above + pitch), pitch, offset)
    for shift in range(2000):
        for candidate in (x - shift * pitch, x + shift * pitch):
            candidate = round(candidate, 3)
            if candidate <= above:
                continue
            if (layer, candidate) not in taken and not any(a <= candidate <= b for a, b in keepouts):
                return candidate
    sys.exit(f"no free {layer} track near {x}")


def place_row(names, layer, low, high, y, core, taken, above=-1.0):
    """Spread names evenly over [low, high] on free tracks, in order west to east."""
    keepouts = strap_keepouts(core, layer, GRID)
    step = (high - low) / len(names)
    places = []
    for index, name in enumerate(names):
        above = free_track(low + (index + 0.5) * step, layer, keepouts, taken, above)
        taken.add((layer, above))
        places.append({"name": name, "layer": layer, "x": above, "y": y})
    return places


def symbol_bits(port, width, bits_per_symbol, low, high):
    """Bits of a symbol bus in symbol order, each symbol in its own slice."""
    symbols = width // bits_per_symbol
    slice_width = (high - low) / symbols
    groups = []
    for symbol in range(symbols):
        start = low + symbol * slice_width
        names = [f"{port}[{symbol * bits_per_symbol + bit}]" for bit in range(bits_per_symbol)]
        groups.append((names, start, start + slice_width))
    return groups


def bus(port, width):
    return [f"{port}[{bit}]" for bit in range(width)] if width > 1 else [port]


def pins(ports, die, core):
    south, north = die[1], die[3]
    low, high = core[0], core[2]
    middle = (low + high) / 2
    taken = set()
    places = []

    # SERDES EDGE
    gap = (middle - SERDES_GAP / 2, middle + SERDES_GAP / 2)
    halves = {"rx": (low, gap[0]), "tx": (gap[1], high)}
    for port, layer, half in (("serdes_rx_data", "M5", "rx"), ("serdes_tx_data", "M5", "tx")):
        above = -1.0
        for names, a, b in symbol_bits(port, ports[port], 8, *halves[half]):
            places += place_row(names, layer, a, b, south, core, taken, above)
            above = places[-1]["x"]
    places += place_row(["rrst_n", "rclk", "tclk", "trst_n"], "M7", gap[0], gap[1], south, core, taken)

    # PCS EDGE
    gap = (middle - PCS_GAP / 2, middle + PCS_GAP / 2)
    halves = {"rx": (low, gap[0]), "tx": (gap[1], high)}
    for port, layer, half in (("pcs_rx_data", "M5", "rx"), ("pcs_tx_data", "M7", "tx")):
        above = -1.0
        for names, a, b in symbol_bits(port, ports[port], 2, *halves[half]):
            places += place_row(names, layer, a, b, north, core, taken, above)
            above = places[-1]["x"]
    inputs = bus("pkt_in_data", 32) + ["pkt_in_valid", "pkt_in_last", "pkt_in_ready"]
    outputs = bus("pkt_out_data", 32) + ["pkt_out_valid", "pkt_out_last", "pkt_out_ready"]
    test = ["mclk", "mrst_n", "sclk", "test_mode", "scan_en", "pcs_rx_valid"]
    third = PCS_GAP / 3
    places += place_row(inputs, "M5", gap[0], gap[0] + third, north, core, taken)
    places += place_row(outputs, "M7", gap[0], gap[0] + third, north, core, taken)
    places += place_row(bus("scan_in", SCAN_CHAINS), "M5", gap[0] + third, gap[1] - third, north, core, taken)
    places += place_row(bus("scan_out", SCAN_CHAINS), "M7", gap[0] + third, gap[1] - third, north, core, taken)
    places += place_row(test, "M5", gap[1] - third, gap[1], north, core, taken)

    placed = {place["name"] for place in places}
    missing = [name for port, width in ports.items() for name in bus(port, width) if name not in placed]
    if missing:
        sys.exit(f"no place for {len(missing)} ports, such as {missing[0]}")
    return places


def netlist_ports(netlist):
    """Port widths from the top module's declarations."""
    text = open(netlist).read()
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):0\]\s+)?(\w+)\s*;", text, re.M):
        ports[name] = int(msb) + 1 if msb else 1
    return ports


def gate_sites(core):
    """First sites, before placement. Both trunks run along the middle of
    the strip, and the flow moves each gate along its trunk to its sinks."""
    width = core[2] - core[0]
    middle_y = round((core[1] + core[3]) / 2, 3)
    x = lambda share: round(core[0] + share * width, 3)
    return {
        "rclk": {
            "correlator_west": (x(0.25), middle_y),
            "receive_loop": (x(0.5) - 8.0, middle_y),
            "controller": (x(0.5) + 8.0, middle_y),
            "correlator_east": (x(0.75), middle_y),
        },
        "tclk": {
            "transmit_west": (x(0.25), middle_y),
            "transmit_east": (x(0.75), middle_y),
        },
    }


def tcl_list(items):
    return "{" + " ".join(tcl_list(item) if isinstance(item, (list, tuple)) else str(item) for item in items) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cell report of the first synthesis")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    area = cell_area(args.cells)
    die, core, rows, sites = outline(area)
    slots = macro_slots(core)
    GRID[:] = straps(core, slots)
    sites_by_clock = gate_sites(core)
    places = pins(netlist_ports(args.netlist), die, core)

    plan = {
        "cell_area_um2": round(area, 1),
        "die": [round(v, 3) for v in die],
        "core": [round(v, 3) for v in core],
        "rows": rows,
        "sites": sites,
        "halo": HALO,
        "macro": MACRO,
        "macro_slots": slots,
        "gate_sites": sites_by_clock,
        "straps": GRID,
        "macro_straps": MACRO_STRAPS,
        "pins": places,
    }
    with open(args.json, "w") as out:
        json.dump(plan, out, indent=1)

    with open(args.tcl, "w") as out:
        out.write(f"set die_area {tcl_list(plan['die'])}\n")
        out.write(f"set core_area {tcl_list(plan['core'])}\n")
        out.write(f"set macro_halo {HALO}\n")
        out.write(f"set macro_master {MACRO}\n")
        out.write("set macro_slots {\n")
        for slot in slots:
            out.write(f"  {{{slot['x']} {slot['y']} {slot['orient']}}}\n")
        out.write("}\n")
        out.write("set gate_sites {\n")
        for name, clock, pattern in GATES:
            x, y = sites_by_clock[clock][name]
            out.write(f"  {name} {{{clock} {x} {y} {pattern}}}\n")
        out.write("}\n")
        out.write("set straps {\n")
        for strap in GRID:
            out.write(f"  {tcl_list(strap)}\n")
        out.write("}\n")
        out.write("set macro_straps {\n")
        for strap in MACRO_STRAPS:
            out.write(f"  {tcl_list(strap)}\n")
        out.write("}\n")

        out.write("set pin_places {\n")
        for place in places:
            out.write(f"  {{{place['name']} {place['layer']} {place['x']} {place['y']} "
                      f"{PIN_WIDTH[place['layer']]} {PIN_LENGTH}}}\n")
        out.write("}\n")
    print(f"cells {area:.1f} um2, die {die[2]:.3f} x {die[3]:.3f} um, core {rows} rows of {sites} sites")


if __name__ == "__main__":
    main()

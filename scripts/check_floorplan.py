#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan plan."""

import argparse
import collections
import glob
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan as plan  # noqa: E402

SOUTH = ("serdes_", "rclk", "tclk", "rrst_n", "trst_n")
NORTH = ("pcs_", "pkt_", "scan_", "mclk", "sclk", "mrst_n", "test_mode")
PIN_LAYERS = ("M5", "M7")
TOP_LAYER = 7
SCAN_BALANCE = 1.25                         # longest chain over the mean
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
BUFFERS = re.compile(r"^(BUF|HB)")
CLOCK_GATES = re.compile(r"^ICG")
SCAN_ENABLE = "scan_en"


def lef_sizes(files):
    sizes = {}
    for path in files:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            block = re.search(r"CLASS BLOCK", body)
            sizes[name] = (float(size[1]), float(size[2]), bool(block))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match[1] if match else ""


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path, sizes):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(value) / self.units for value in die.groups()]

        self.rows = []
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
            x, y = int(x) / self.units, int(y) / self.units
            self.rows.append((x, y, x + int(count) * int(step) / self.units, y + plan.ROW_HEIGHT))

        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)",
                section(text, "COMPONENTS"), re.M):
            width, height, block = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(x) / self.units, int(y) / self.units
            self.components[unescape(name)] = {
                "master": master, "box": (x, y, x + width, y + height), "orient": orient, "block": block}

        self.pins = {}
        for block in re.split(r"\n\s*- ", section(text, "PINS"))[1:]:
            name = unescape(block.split()[0])
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", block)
            if not layer or not place:
                self.pins[name] = None
                continue
            x, y = int(place[1]) / self.units, int(place[2]) / self.units
            x1, y1, x2, y2 = (int(value) / self.units for value in layer.groups()[1:])
            self.pins[name] = {"layer": layer[1], "box": (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))}

        self.nets = {}
        self.net_of = {}
        for block in re.split(r"\n\s*- ", section(text, "NETS"))[1:]:
            name = unescape(block.split()[0])
            members = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", block)]
            self.nets[name] = members
            for member in members:
                self.net_of[member] = name

    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def check_utilization(design, faults):
    core = design.core()
    used = sum(area(part["box"]) for part in design.components.values())
    share = used / area(core)
    low, high = plan.UTILIZATION_BAND
    print(f"utilization {100 * share:.1f}% (band {100 * low:.0f} to {100 * high:.0f}%)")
    if not low <= share <= high:
        faults.append(f"utilization {100 * share:.1f}% lies outside {100 * low:.0f} to {100 * high:.0f}%")


def check_macros(design, faults):
    core = design.core()
    macros = sorted((part["box"][0], name) for name, part in design.components.items() if part["block"])
    print(f"macros {len(macros)}")
    if len(macros) != plan.MACRO_COUNT:
        faults.append(f"{len(macros)} macros, {plan.MACRO_COUNT} planned")
    boxes = {name: design.components[name]["box"] for _, name in macros}
    for index, (_, name) in enumerate(macros):
        part = design.components[name]
        box = part["box"]
        if abs(box[3] - core[3]) > 0.001:
            faults.append(f"{name} is not flush with the north core edge ({box[3]:.3f} against {core[3]:.3f})")
        wanted = "N" if index % 2 == 0 else "FN"
        if part["orient"] != wanted:
            faults.append(f"{name} stands {part['orient']}, its slot wants {wanted} (pins facing its channel)")
        partner = macros[index + 1 if index % 2 == 0 else index - 1][1] if len(macros) % 2 == 0 else None
        halo = plan.HALO
        zone = (box[0] - halo, box[1] - halo, box[2] + halo, box[3])
        for other, other_box in boxes.items():
            if other == name:
                continue
            if other == partner:
                west, east = sorted((box, other_box))
                if abs(west[2] - east[0]) > 0.001 or abs(west[1] - east[1]) > 0.001:
                    faults.append(f"{name} and {other} are a pair but do not stand back to back")
                continue
            if overlap(zone, other_box):
                faults.append(f"{other} lies inside the halo of {name}")
    cells = [(name, part["box"]) for name, part in design.components.items() if not part["block"]]
    for _, name in macros:
        box = boxes[name]
        zone = (box[0] - plan.HALO, box[1] - plan.HALO, box[2] + plan.HALO, box[3])
        inside = [cell for cell, cell_box in cells if overlap(zone, cell_box)]
        if inside:
            faults.append(f"{len(inside)} cells lie in the halo of {name}, such as {inside[0]}")


def check_pins(design, faults):
    die = design.die
    buses = collections.defaultdict(list)
    for name, pin in sorted(design.pins.items()):
        if name in ("VDD", "VSS"):
            continue
        if pin is None:
            faults.append(f"pin {name} is not placed")
            continue
        box = pin["box"]
        if pin["layer"] not in PIN_LAYERS:
            faults.append(f"pin {name} is on {pin['layer']}, not on {' or '.join(PIN_LAYERS)}")
        if box[0] <= die[0] + 1e-6 or box[2] >= die[2] - 1e-6:
            faults.append(f"pin {name} is on a short edge")
            continue
        edge = "south" if box[1] <= die[1] + 1e-6 else "north" if box[3] >= die[3] - 1e-6 else None
        wanted = "south" if name.startswith(SOUTH) else "north" if name.startswith(NORTH) else None
        if edge is None:
            faults.append(f"pin {name} is not on a die edge")
        elif edge != wanted:
            faults.append(f"pin {name} is on the {edge} edge, its port belongs on the {wanted} edge")
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            buses[match[1]].append((int(match[2]), (box[0] + box[2]) / 2))
    for bus, bits in buses.items():
        bits.sort()
        for (bit, x), (next_bit, next_x) in zip(bits, bits[1:]):
            if next_x <= x:
                faults.append(f"{bus}[{next_bit}] lies west of {bus}[{bit}]: bit order must rise west to east")
                break
    print(f"pins {len(design.pins)}, buses {len(buses)}")


def check_layers(flow, faults):
    found = 0
    for path in sorted(glob.glob(os.path.join(flow, "*.tcl"))):
        for line in open(path):
            line = line.split("#")[0]
            if "set_routing_layers" not in line:
                continue
            for low, high in re.findall(r"-(?:signal|clock)\s+M(\d+)-M(\d+)", line):
                found += 1
                if int(high) > TOP_LAYER:
                    faults.append(f"{path}: routing up to M{high}, above M{TOP_LAYER}")
    if not found:
        faults.append(f"no set_routing_layers in {flow}")
    print(f"routing layer settings {found}")


def chain_from(design, start_net, end_pin):
    """Flops from a scan input net to the scan output, through buffers."""
    masters = {name: part["master"] for name, part in design.components.items()}
    flops = []
    net = start_net
    seen = set()
    while net not in seen:
        seen.add(net)
        frontier = [net]
        found = None
        while frontier and found is None:
            current = frontier.pop()
            for inst, pin in design.nets.get(current, []):
                if inst == "PIN" and pin == end_pin:
                    return flops, True
                if pin == "SI":
                    found = inst
                    break
                if pin == "A" and PASS_THROUGH.match(masters.get(inst, "")):
                    output = design.net_of.get((inst, "Y"))
                    if output:
                        frontier.append(output)
        if found is None:
            return flops, False
        flops.append(found)
        net = design.net_of.get((found, "QN"))
    return flops, False


def check_scan(design, faults):
    inputs = sorted((name for name in design.pins if name.startswith("scan_in[")),
                    key=lambda name: int(name[8:-1]))
    chains = {}
    for name in inputs:
        net = design.net_of.get(("PIN", name))
        flops, closed = chain_from(design, net, name.replace("scan_in", "scan_out")) if net else ([], False)
        chains[name] = (flops, closed)
    if not any(flops for flops, _ in chains.values()):
        print("scan chains not stitched yet: not judged")
        return
    lengths = [len(flops) for flops, _ in chains.values()]
    print(f"scan chains {len(lengths)}, lengths {min(lengths)} to {max(lengths)}")
    if len(lengths) != plan.SCAN_CHAINS:
        faults.append(f"{len(lengths)} scan chains, {plan.SCAN_CHAINS} planned")
    for name, (flops, closed) in chains.items():
        if not closed:
            faults.append(f"the chain from {name} does not reach {name.replace('scan_in', 'scan_out')}")
    mean = sum(lengths) / len(lengths)
    if max(lengths) > SCAN_BALANCE * mean:
        faults.append(f"longest chain {max(lengths)} flops, over {SCAN_BALANCE} times the mean {mean:.0f}")


def check_gate_enables(design, faults):
    """Every clock gate's test enable must be the net of scan_en, through buffers only."""
    masters = {name: part["master"] for name, part in design.components.items()}
    gates = sorted(name for name, master in masters.items() if CLOCK_GATES.match(master))
    if not gates:
        faults.append("no clock gate in the design")
        return
    start = design.net_of.get(("PIN", SCAN_ENABLE))
    reached = set()
    frontier = [start] if start else []
    while frontier:
        net = frontier.pop()
        if net in reached:
            continue
        reached.add(net)
        for inst, pin in design.nets.get(net, []):
            if pin == "A" and BUFFERS.match(masters.get(inst, "")):
                output = design.net_of.get((inst, "Y"))
                if output:
                    frontier.append(output)
    held = [gate for gate in gates if design.net_of.get((gate, "SE")) in reached]
    print(f"clock gates {len(gates)}, test enable on {SCAN_ENABLE} {len(held)}")
    if start is None:
        faults.append(f"port {SCAN_ENABLE} is on no net")
    for gate in gates:
        net = design.net_of.get((gate, "SE"))
        if net in reached:
            continue
        if net is None:
            faults.append(f"test enable of clock gate {gate} is on no net, not on {SCAN_ENABLE}")
            continue
        others = [f"{inst} {pin} of {masters.get(inst, 'the port')}" for inst, pin in design.nets[net]
                  if (inst, pin) != (gate, "SE")]
        faults.append(f"test enable of clock gate {gate} is on net {net} ({', '.join(others[:3]) or 'alone'}), "
                      f"not on {SCAN_ENABLE} through buffers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flow", default="flow", help="folder of the flow's Tcl settings")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEFs (default: the kit's)")
    args = parser.parse_args()

    platform = os.path.expandvars(os.environ.get("PLATFORM_DIR", "$FLOW_HOME/platforms/asap7"))
    lefs = args.lef or sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")) + \
        [f"{platform}/lef/{plan.MACRO}.lef"]
    design = Design(args.def_file, lef_sizes(lefs))

    faults = []
    check_utilization(design, faults)
    check_macros(design, faults)
    check_pins(design, faults)
    check_layers(args.flow, faults)
    check_scan(design, faults)
    check_gate_enables(design, faults)

    for fault in faults:
        print(f"FAIL {fault}")
    print("floorplan check " + ("failed" if faults else "passed"))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

"""Read the hand-off views of fte back and hold them against the routed layout."""

import argparse
import os
import re
import shlex
import subprocess
import sys

VIEWS = ["fte.gds", "fte.lef", "fte.v", "fte.spef", "shift.sdc", "common.sdc", "instance.sdc"]
PERIODS = [941, 888]                        # RCLK and TCLK at each lane rate, ps
DIE = (373.14, 76.14)                       # outline frozen at RTL freeze, um
DBU = 1000

# A few ports of each interface set. The mode pins are held by case
# analysis in func mode, so neither side may time them. Resets and scan
# ports keep a bound of one cycle that ignores the clock tree, so their
# figures are shown but not compared.
PORTS = [
    ("serdes receive", "in", "serdes_rx_data[0]", True),
    ("serdes receive", "in", "serdes_rx_data[399]", True),
    ("serdes transmit", "out", "serdes_tx_data[0]", True),
    ("serdes transmit", "out", "serdes_tx_data[399]", True),
    ("pcs receive", "out", "pcs_rx_data[0]", True),
    ("pcs receive", "out", "pcs_rx_data[99]", True),
    ("pcs receive", "out", "pcs_rx_valid", True),
    ("pcs transmit", "in", "pcs_tx_data[0]", True),
    ("pcs transmit", "in", "pcs_tx_data[99]", True),
    ("packet", "in", "pkt_in_data[0]", True),
    ("packet", "in", "pkt_in_valid", True),
    ("packet", "in", "pkt_out_ready", True),
    ("packet", "out", "pkt_out_data[31]", True),
    ("packet", "out", "pkt_in_ready", True),
    ("mode", "in", "test_mode", False),
    ("mode", "in", "scan_en", False),
    ("reset", "in", "rrst_n", False),
    ("reset", "in", "trst_n", False),
    ("reset", "in", "mrst_n", False),
    ("scan", "in", "scan_in[0]", False),
    ("scan", "out", "scan_out[0]", False),
]

# Shift mode: the chains and the ports that stay live with scan_en held at 1.
# The reset and packet ports are timed against sclk in this mode.
SHIFT_PORTS = [
    ("scan", "in", "scan_in[0]", True),
    ("scan", "in", "scan_in[15]", True),
    ("scan", "out", "scan_out[0]", True),
    ("scan", "out", "scan_out[15]", True),
    ("reset", "in", "rrst_n", True),
    ("reset", "in", "mrst_n", True),
    ("packet", "out", "pkt_in_ready", True),
    ("serdes transmit", "out", "serdes_tx_data[0]", True),
    ("mode", "in", "test_mode", False),
    ("mode", "in", "scan_en", False),
]

# The views hold the block's derate in every arc, so nothing is set on the
# instance, and a port agrees with the block within this bar (ps).
TOLERANCE = 1.0

# Budgets of the one-instance top, as in the block's functional constraints,
# after a line that sets the rate's period. The false path from mrst_n to
# pkt_in_ready is left out on purpose: the functional views must hold no arc
# there.
CHIP_FUNC_SDC = """\
create_clock -name rclk -period $period [get_ports rclk]
create_clock -name tclk -period $period [get_ports tclk]
create_clock -name mclk -period 3200 [get_ports mclk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_load 4 [all_outputs]

set_input_delay -clock rclk -max 380 [get_ports serdes_rx_data*]
set_input_delay -clock rclk -min 0 [get_ports serdes_rx_data*]
set_output_delay -clock tclk -max 380 [get_ports serdes_tx_data*]
set_output_delay -clock tclk -min 0 [get_ports serdes_tx_data*]
set_output_delay -clock rclk -max 470 [get_ports pcs_rx_*]
set_output_delay -clock rclk -min 0 [get_ports pcs_rx_*]
set_input_delay -clock tclk -max 470 [get_ports pcs_tx_*]
set_input_delay -clock tclk -min 0 [get_ports pcs_tx_*]

set packet_inputs [get_ports {pkt_in_data* pkt_in_valid pkt_in_last pkt_out_ready}]
set packet_outputs [get_ports {pkt_in_ready pkt_out_data* pkt_out_valid pkt_out_last}]
set_input_delay -clock mclk -max 1600 $packet_inputs
set_input_delay -clock mclk -min 0 $packet_inputs
set_output_delay -clock mclk -max 1600 $packet_outputs
set_output_delay -clock mclk -min 0 $packet_outputs

set resets [get_ports {rrst_n trst_n mrst_n}]
set_max_delay $period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

set_max_delay $period -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay $period -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
"""

# Budgets of the one-instance top in shift mode, as in the block's shift
# constraints.
CHIP_SHIFT_SDC = """\
create_clock -name sclk -period 5000 [get_ports sclk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_load 4 [all_outputs]

set_input_delay -clock sclk -max 2000 [all_inputs -no_clocks]
set_input_delay -clock sclk -min 0 [all_inputs -no_clocks]
set_output_delay -clock sclk -max 2000 [all_outputs]
set_output_delay -clock sclk -min 0 [all_outputs]
"""

MODES = {"func": (PORTS, CHIP_FUNC_SDC), "shift": (SHIFT_PORTS, CHIP_SHIFT_SDC)}


def view_name(mode, corner):
    return f"fte_{corner}" if mode == "func" else f"fte_{mode}_{corner}"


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


def side(box, width, height):
    """The die edge that a pin shape touches."""
    x0, y0, x1, y1 = box
    edges = []
    if y0 <= 0:
        edges.append("south")
    if y1 >= height:
        edges.append("north")
    if x0 <= 0:
        edges.append("west")
    if x1 >= width:
        edges.append("east")
    return "+".join(edges) if edges else "inside"


# ROUTED LAYOUT
def def_pins(path):
    """Die and pin shapes of the routed DEF, in database units."""
    die = None
    pins = {}
    current = None
    origin = None
    shapes = []

    def close():
        if current is None:
            return
        if origin is None:
            raise ValueError(f"pin {current['name']} is not placed")
        dx, dy, orient = origin
        if orient != "N":
            raise ValueError(f"pin {current['name']} has orientation {orient}")
        current["shapes"] = sorted((layer, x0 + dx, y0 + dy, x1 + dx, y1 + dy)
                                   for layer, x0, y0, x1, y1 in shapes)
        pins[current["name"]] = current

    with open(path) as text:
        in_pins = False
        for line in text:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                close()
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+) \+ NET \S+.*DIRECTION (\w+)", line)
                if match:
                    close()
                    current = {"name": match.group(1), "direction": match.group(2).lower()}
                    origin = None
                    shapes = []
                    continue
                match = re.search(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    shapes.append((match.group(1), *map(int, match.groups()[1:])))
                    continue
                match = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    origin = (int(match.group(1)), int(match.group(2)), match.group(3))
                    continue
                if line.strip() and not re.match(r"\s*\+ PORT\s*$", line):
                    raise ValueError(f"unread DEF pin line: {line.strip()}")
    if die is None or not pins:
        raise ValueError("no die area or no pins in the DEF")
    return die, pins


def bus_order(pins, die):
    """West-to-east order of each bus along its edge, for the record."""
    rows = []
    buses = {}
    for name, pin in pins.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match:
            layer, x0, y0, x1, y1 = pin["shapes"][0]
            buses.setdefault(match.group(1), []).append((int(match.group(2)), (x0 + x1) / 2 / DBU,
                                                          side((x0, y0, x1, y1), *die)))
    for bus, bits in sorted(buses.items()):
        bits.sort()
        rising = all(a[1] < b[1] for a, b in zip(bits, bits[1:]))
        edges = sorted({edge for _, _, edge in bits})
        rows.append(f"{bus:16s} {len(bits):4d} bits  {'/'.join(edges):6s} "
                    f"x {min(x for _, x, _ in bits):7.3f} to {max(x for _, x, _ in bits):7.3f} um  "
                    f"bit 0 at x {bits[0][1]:.3f}  {'ascending west to east' if rising else 'not monotonic'}")
    return rows


# ABSTRACT AND TIMING VIEWS IN THE ROUTER
def top_verilog(pins):
    buses = {}
    for name, pin in pins.items():
        if pin["direction"] not in ("input", "output"):
            continue
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, [pin["direction"], []])[1].append(bit)
    names = sorted(buses)
    lines = [f"module chip ({', '.join(names)});"]
    for base in names:
        direction, bits = buses[base]
        width = "" if bits == [None] else f"[{max(bits)}:0] "
        lines.append(f"  {direction} {width}{base};")
    lines.append(f"  fte u_fte ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def run_router(router, script, env, log, timeout):
    """A router session on a script. A variable set to None in env is taken out."""
    command = shlex.split(router) + [script]
    environment = {key: value for key, value in {**os.environ, **env}.items() if value is not None}
    try:
        with open(log, "w") as out:
            result = subprocess.run(command, env=environment, stdout=out,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s"
    except OSError as error:
        return f"could not start: {error}"
    if result.returncode != 0:
        return f"exit code {result.returncode}"
    return None


def read_lef_pins(path):
    size = None
    pins = {}
    for line in open(path):
        fields = line.split()
        if fields[0] == "size":
            size = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin":
            name, direction, layer = fields[1].strip("{}"), fields[2], fields[3]
            pin = pins.setdefault(name, {"direction": direction, "shapes": []})
            pin["shapes"].append((layer, *map(int, fields[4:8])))
        else:
            raise ValueError(f"unread line in {path}: {line.strip()}")
    for pin in pins.values():
        pin["shapes"].sort()
    return size, pins


def read_lib_pins(path):
    ports = {}
    for line in open(path):
        match = re.match(r"port \{?([^}\s]+)\}? (\w+)$", line.strip())
        if not match:
            raise ValueError(f"unread line in {path}: {line.strip()}")
        ports[match.group(1)] = match.group(2)
    return ports


def read_paths(path, tag):
    """Worst path per port and delay type: (start, end, slack) or None."""
    paths = {}
    for line in open(path):
        match = re.match(rf"{tag} \{{?([^}}\s]+)\}}? (max|min) (.*)$", line.strip())
        if not match:
            raise ValueError(f"unread line in {path}: {line.strip()}")
        rest = match.group(3)
        if rest == "none":
            paths[(match.group(1), match.group(2))] = None
            continue
        fields = re.findall(r"\{[^}]*\}|\S+", rest)
        if len(fields) != 3:
            raise ValueError(f"unread line in {path}: {line.strip()}")
        paths[(match.group(1), match.group(2))] = (fields[0].strip("{}"), fields[1].strip("{}"),
                                                   float(fields[2]))
    return paths


def compare_pins(checks, corner, die, block_pins, size, view_pins, lib_ports):
    checks.expect(size is not None and abs(size[0] - die[0] / DBU) < 1e-3 and abs(size[1] - die[1] / DBU) < 1e-3,
                  f"{corner}: LEF macro size {size} is not the outline {die[0] / DBU} x {die[1] / DBU}")
    checks.expect(abs(die[0] / DBU - DIE[0]) < 1e-3 and abs(die[1] / DBU - DIE[1]) < 1e-3,
                  f"DEF die {die[0] / DBU} x {die[1] / DBU} is not {DIE[0]} x {DIE[1]}")
    width, height = die
    for name in sorted(set(block_pins) | set(view_pins)):
        if not checks.expect(name in view_pins, f"{corner}: DEF pin {name} is missing from the LEF"):
            continue
        if not checks.expect(name in block_pins, f"{corner}: LEF pin {name} is not in the DEF"):
            continue
        block, view = block_pins[name], view_pins[name]
        checks.expect(block["direction"] == view["direction"],
                      f"{corner}: {name} is {view['direction']} in the LEF, {block['direction']} in the DEF")
        block_layers = sorted({shape[0] for shape in block["shapes"]})
        view_layers = sorted({shape[0] for shape in view["shapes"]})
        checks.expect(block_layers == view_layers,
                      f"{corner}: {name} is on {view_layers} in the LEF, {block_layers} in the DEF")
        block_sides = sorted({side(shape[1:], width, height) for shape in block["shapes"]})
        view_sides = sorted({side(shape[1:], width, height) for shape in view["shapes"]})
        checks.expect(block_sides == view_sides,
                      f"{corner}: {name} is on side {view_sides} in the LEF, {block_sides} in the DEF")
        checks.expect(block["shapes"] == view["shapes"],
                      f"{corner}: {name} has {len(view['shapes'])} shapes in the LEF that differ from the DEF's "
                      f"{len(block['shapes'])}")
    for name in sorted(set(view_pins) | set(lib_ports)):
        checks.expect(name in lib_ports, f"{corner}: LEF pin {name} has no Liberty pin")
        checks.expect(name in view_pins, f"{corner}: Liberty pin {name} has no LEF pin")
        if name in lib_ports and name in view_pins:
            lib_direction = {"power": "inout", "ground": "inout"}.get(lib_ports[name], lib_ports[name])
            checks.expect(lib_direction == view_pins[name]["direction"],
                          f"{corner}: {name} is {lib_ports[name]} in the Liberty view, "
                          f"{view_pins[name]['direction']} in the LEF")


# LIBERTY FIGURES
def liberty_pin(text, name):
    start = text.find(f'pin("{name}")')
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    return None


def liberty_arcs(block):
    """(related pin, timing type, early, first table entry of each table) of a pin."""
    arcs = []
    for group in re.finditer(r"timing\(\) \{(.*?)\n      \}", block, re.S):
        body = group.group(1)
        related = re.search(r'related_pin : "(\w+)"', body)
        kind = re.search(r"timing_type : (\w+)", body)
        tables = {match.group(1): float(match.group(2).strip('"').split(",")[0])
                  for match in re.finditer(r"(\w+)\(\w+\) \{\s*values\(([^,)]+)", body)}
        arcs.append((related.group(1) if related else "", kind.group(1) if kind else "",
                     "sdf_cond" in body, tables))
    return arcs


def clock_rows(text):
    """Insertion delay and minimum period of each clock pin."""
    rows = []
    for clock in ("rclk", "tclk", "mclk", "sclk"):
        arcs = liberty_arcs(liberty_pin(text, clock) or "")
        figures = {}
        for _, kind, _, tables in arcs:
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                figures[kind] = f"{tables['cell_rise']:.1f}"
            elif kind == "minimum_period":
                figures[kind] = f"{max(tables.values()):.1f}"
        if not figures:
            rows.append(f"  {clock:5s} no arcs")
            continue
        rows.append(f"  {clock:5s} insertion {figures.get('min_clock_tree_path', '-')} to "
                    f"{figures.get('max_clock_tree_path', '-')} ps, minimum period "
                    f"{figures.get('minimum_period', '-')} ps")
    return rows


def port_figures(text, port):
    """Setup, hold and clock-to-output of a port at zero slew, first load."""
    block = liberty_pin(text, port)
    if block is None:
        return None
    figures = []
    for related, kind, early, tables in liberty_arcs(block):
        if kind in ("setup_rising", "hold_rising", "recovery_rising", "removal_rising"):
            figures.append(f"{kind.split('_')[0]} {related} {max(tables.values()):.1f}")
        elif kind == "rising_edge":
            figures.append(f"{'min' if early else 'max'} out {related} "
                           f"{max(tables.get('cell_rise', -1e9), tables.get('cell_fall', -1e9)):.1f}")
    return figures


def bus_figures(text):
    """Worst setup and hold, and the range of clock-to-output, over each bus."""
    groups = {}
    for match in re.finditer(r'pin\("([^"]+)"\)', text):
        name = match.group(1)
        base = name.split("[")[0]
        figures = groups.setdefault(base, {"bits": 0})
        figures["bits"] += 1
        for related, kind, early, tables in liberty_arcs(liberty_pin(text, name) or ""):
            if kind in ("setup_rising", "hold_rising"):
                key = (kind.split("_")[0], related)
                figures[key] = max(figures.get(key, -1e9), max(tables.values()))
            elif kind == "rising_edge":
                value = [tables[table] for table in ("cell_rise", "cell_fall") if table in tables]
                if early:
                    figures[("min out", related)] = min(figures.get(("min out", related), 1e9), min(value))
                else:
                    figures[("max out", related)] = max(figures.get(("max out", related), -1e9), max(value))
    rows = []
    for base, figures in sorted(groups.items()):
        items = [f"{kind} {related} {value:.1f}" for (kind, related), value in
                 sorted((key, value) for key, value in figures.items() if key != "bits")]
        rows.append(f"  {base:16s} {figures['bits']:4d}  {'; '.join(items) if items else 'no arcs'}")
    return rows


# GDS
def check_gds(checks, path):
    try:
        import klayout.db as kdb
    except ImportError as error:
        checks.fail(f"GDS: KLayout's Python module is missing ({error})")
        return
    layout = kdb.Layout()
    try:
        layout.read(path)
    except Exception as error:
        checks.fail(f"GDS: {path} is unreadable ({error})")
        return
    tops = [cell.name for cell in layout.top_cells()]
    checks.say(f"GDS top cells: {', '.join(tops)}")
    if not checks.expect(tops == ["fte"], f"GDS: top cells are {tops}, not exactly fte"):
        return
    box = layout.top_cell().dbbox()
    checks.say(f"GDS bounding box: ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um")
    checks.expect(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.right - DIE[0]) < 1e-3
                  and abs(box.top - DIE[1]) < 1e-3,
                  f"GDS: bounding box {box} is not the outline 0 0 {DIE[0]} {DIE[1]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the block")
    parser.add_argument("--router", required=True, help="the router's command line, the script appended")
    parser.add_argument("--work", required=True)
    parser.add_argument("--period", type=int, required=True, choices=PERIODS,
                        help="RCLK and TCLK period of the lane rate, ps")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    parser.add_argument("--corners", nargs="*", default=["SS", "TT", "FF"], help="corners of the functional views")
    parser.add_argument("--shift-corners", nargs="*", default=["SS", "FF"], help="corners of the shift views")
    parser.add_argument("--no-block-timing", action="store_true",
                        help="read the views only, without the routed block's own port timing")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    checks = Checks()
    os.makedirs(args.work, exist_ok=True)
    here = os.path.dirname(os.path.abspath(__file__))
    work = os.path.abspath(args.work)
    sessions = [("func", corner) for corner in args.corners] + [("shift", corner) for corner in args.shift_corners]

    checks.say(f"lane rate: RCLK and TCLK at {args.period} ps")

    # PRESENCE
    views = VIEWS + [f"func_{args.period}.sdc"] + [f"{view_name(mode, corner)}.lib" for mode, corner in sessions]
    for view in views:
        path = os.path.join(args.views, view)
        checks.expect(os.path.isfile(path) and os.path.getsize(path) > 0, f"view {path} is missing or empty")
    for path in (args.def_file, os.path.join(args.platform, "lef/asap7_tech_1x_201209.lef")):
        checks.expect(os.path.isfile(path), f"{path} is missing")
    if checks.failures:
        return finish(checks, work, args.period)

    # ROUTED PINS
    try:
        die, block_pins = def_pins(args.def_file)
    except (OSError, ValueError) as error:
        checks.fail(f"DEF {args.def_file}: {error}")
        return finish(checks, work, args.period)
    checks.say(f"DEF: die {die[0] / DBU} x {die[1] / DBU} um, {len(block_pins)} pins")
    checks.say("")
    checks.say("Bus order along the edges (DEF)")
    for row in bus_order(block_pins, die):
        checks.say(f"  {row}")
    checks.say("")
    with open(os.path.join(work, "chip.v"), "w") as out:
        out.write(top_verilog(block_pins))
    for mode, (_, chip_sdc) in MODES.items():
        with open(os.path.join(work, f"chip_{mode}.sdc"), "w") as out:
            out.write((f"set period {args.period}\n" if mode == "func" else "") + chip_sdc)

    # EACH VIEW IN A SESSION OF ITS OWN
    for mode, corner in sessions:
        tag = f"{mode}_{corner}"
        ports = MODES[mode][0]
        library = os.path.join(args.views, f"{view_name(mode, corner)}.lib")
        env = {"WORK_DIR": work, "MODE": mode, "CORNER": corner,
               "ARC_PORTS": " ".join(f"{kind} {name}" for _, kind, name, _ in ports),
               "TECH_LEF": os.path.join(args.platform, "lef/asap7_tech_1x_201209.lef"),
               "VIEW_LEF": os.path.abspath(os.path.join(args.views, "fte.lef")),
               "VIEW_LIB": os.path.abspath(library),
               "INSTANCE_SDC": os.path.abspath(os.path.join(args.views, "instance.sdc"))}
        for stale in (f"lef_pins_{tag}.txt", f"lib_pins_{tag}.txt", f"view_arcs_{tag}.rpt",
                      f"view_through_{tag}.rpt", f"instance_sdc_{tag}.txt"):
            if os.path.exists(os.path.join(work, stale)):
                os.remove(os.path.join(work, stale))
        error = run_router(args.router, os.path.join(here, "handoff_view.tcl"), env,
                           os.path.join(work, f"view_{tag}.log"), args.timeout)
        if error:
            checks.fail(f"{tag}: the router's session on the views failed ({error}), "
                        f"see {work}/view_{tag}.log")
        try:
            size, view_pins = read_lef_pins(os.path.join(work, f"lef_pins_{tag}.txt"))
            lib_ports = read_lib_pins(os.path.join(work, f"lib_pins_{tag}.txt"))
        except (OSError, ValueError) as error:
            checks.fail(f"{tag}: pins not read back ({error})")
            continue
        before = len(checks.failures)
        compare_pins(checks, tag, die, block_pins, size, view_pins, lib_ports)
        checks.say(f"{tag}: LEF macro {size[0]} x {size[1]} um, {len(view_pins)} LEF pins, "
                   f"{len(lib_ports)} Liberty pins, {len(checks.failures) - before} mismatches")
        if error:
            continue

        try:
            view_paths = read_paths(os.path.join(work, f"view_arcs_{tag}.rpt"), "arc")
            through = read_through(os.path.join(work, f"view_through_{tag}.rpt"))
            instances = open(os.path.join(work, f"instance_sdc_{tag}.txt")).read().split()
        except (OSError, ValueError) as error:
            checks.fail(f"{tag}: arcs of the view not read ({error})")
            continue
        checks.say(f"{tag}: paths from input to output ports through the view: "
                   f"{', '.join(f'{start} to {end}' for start, end in through) or 'none'}")
        if mode == "func":
            checks.expect(("mrst_n", "pkt_in_ready") not in through,
                          f"{tag}: the view holds an arc from mrst_n to pkt_in_ready, a false path of the block")
        if checks.expect(len(instances) == 6 and instances[0:5:2] == ["instances", "before", "after"],
                         f"{tag}: instance constraints report not read: {instances}"):
            checks.say(f"{tag}: instance constraints: {instances[1]} instances of fte, timed paths from "
                       f"mrst_n to pkt_in_ready {instances[3]} before them and {instances[5]} after")
            checks.expect(instances[1] == "1", f"{tag}: the instance constraints found {instances[1]} instances")
            if mode == "func":
                checks.expect(instances[5] == "0", f"{tag}: mrst_n to pkt_in_ready is still timed at the chip")
        block_paths = {}
        if not args.no_block_timing:
            # The block is timed from the rate's constraints as handed off, with
            # LINE_PERIOD unset, so they must hold the period themselves.
            write_block_constraints(work, args.views, mode, corner, args.period)
            env_block = {**env, "PLATFORM_DIR": args.platform, "BLOCK_DEF": os.path.abspath(args.def_file),
                         "BLOCK_SPEF": os.path.abspath(os.path.join(args.views, "fte.spef")),
                         "LINE_PERIOD": None}
            for stale in (f"block_paths_{tag}.rpt", f"block_paths_{tag}.full", f"annotation_{tag}.txt",
                          f"macro_outputs_{tag}.txt", f"insertion_{tag}.txt"):
                if os.path.exists(os.path.join(work, stale)):
                    os.remove(os.path.join(work, stale))
            error = run_router(args.router, os.path.join(here, "handoff_block.tcl"), env_block,
                               os.path.join(work, f"block_{tag}.log"), args.timeout)
            if error:
                checks.fail(f"{tag}: the router's session on the routed block failed ({error}), "
                            f"see {work}/block_{tag}.log")
                continue
            try:
                block_paths = read_paths(os.path.join(work, f"block_paths_{tag}.rpt"), "path")
                macro = open(os.path.join(work, f"macro_outputs_{tag}.txt")).read().split()
            except (OSError, ValueError) as error:
                checks.fail(f"{tag}: paths of the block not read ({error})")
                continue
            if checks.expect(len(macro) == 4 and macro[0] == "macro_pins" and macro[2] == "paths"
                             and macro[1] != "0", f"{tag}: macro output report not read: {macro}"):
                checks.say(f"{tag}: output paths through a register file: {macro[3]}")
                checks.expect(macro[3] == "0", f"{tag}: {macro[3]} output paths pass a register file, "
                              f"so one derate does not hold for every output arc")
            try:
                insertion = read_insertion(os.path.join(work, f"insertion_{tag}.txt"))
            except (OSError, ValueError) as error:
                checks.fail(f"{tag}: clock insertion of the block not read ({error})")
                insertion = {}
            compare_insertion(checks, tag, library, insertion)
            check_annotation(checks, tag, os.path.join(work, f"annotation_{tag}.txt"),
                             os.path.join(args.views, "fte.v"))
        port_table(checks, mode, corner, library, ports, view_paths, block_paths, args.no_block_timing)

    # GDS
    check_gds(checks, os.path.join(args.views, "fte.gds"))
    return finish(checks, work, args.period)


def read_insertion(path):
    clocks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5 or fields[0] != "insertion" or int(fields[2]) == 0:
            raise ValueError(f"unread line in {path}: {line.strip()}")
        clocks[fields[1]] = (float(fields[3]), float(fields[4]))
    if not clocks:
        raise ValueError(f"no clock in {path}")
    return clocks


def compare_insertion(checks, tag, library, insertion):
    """The views' clock tree arcs against the block's arrival at its registers."""
    text = open(library).read()
    for clock, (early, late) in sorted(insertion.items()):
        figures = {}
        for _, kind, _, tables in liberty_arcs(liberty_pin(text, clock) or ""):
            if kind in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in tables:
                figures[kind] = tables["cell_rise"]
        if not checks.expect(len(figures) == 2, f"{tag}: the view has no clock tree arcs at {clock}"):
            continue
        checks.say(f"{tag}: {clock} insertion {figures['min_clock_tree_path']:.1f} to "
                   f"{figures['max_clock_tree_path']:.1f} ps in the view, {early:.1f} to {late:.1f} in the block")
        checks.expect(abs(figures["min_clock_tree_path"] - early) <= TOLERANCE
                      and abs(figures["max_clock_tree_path"] - late) <= TOLERANCE,
                      f"{tag}: {clock} insertion differs between the view and the block")


def read_through(path):
    pairs = []
    for line in open(path):
        match = re.match(r"through \{?([^}\s]+)\}? \{?([^}\s]+)\}?$", line.strip())
        if not match:
            raise ValueError(f"unread line in {path}: {line.strip()}")
        pairs.append((match.group(1), match.group(2)))
    return sorted(set(pairs))


def check_annotation(checks, corner, report, netlist):
    """Every driver that the parasitics leave out must drive no load."""
    try:
        lines = open(report).read().splitlines()
    except OSError as error:
        checks.fail(f"{corner}: no annotation report ({error})")
        return
    counts = [re.match(r"Found (\d+) (unannotated|partially unannotated) drivers", line) for line in lines]
    counts = {match.group(2): int(match.group(1)) for match in counts if match}
    drivers = [line.strip() for line in lines if line.startswith(" ")]
    if not checks.expect(set(counts) == {"unannotated", "partially unannotated"},
                         f"{corner}: annotation report {report} not read"):
        return
    checks.expect(counts["partially unannotated"] == 0,
                  f"{corner}: {counts['partially unannotated']} drivers are partly without parasitics")
    checks.expect(len(drivers) == counts["unannotated"] + counts["partially unannotated"],
                  f"{corner}: annotation report lists {len(drivers)} drivers, counts say otherwise")
    text = open(netlist).read()
    uses = {}
    for net in re.findall(r"\.\w+\(([^()]*)\)", text):
        uses[net.strip()] = uses.get(net.strip(), 0) + 1
    instances = {match.group(1): match.group(2)
                 for match in re.finditer(r"^\s*\S+ (\S+) \((.*?)\);", text, re.M | re.S)}
    loaded = []
    for driver in drivers:
        if "/" not in driver:
            loaded.append(driver)
            continue
        instance, pin = driver.rsplit("/", 1)
        if instance not in instances:
            loaded.append(driver)
            continue
        net = re.search(rf"\.{pin}\(([^()]*)\)", instances[instance])
        if net is not None and uses.get(net.group(1).strip(), 0) != 1:
            loaded.append(driver)
    checks.say(f"{corner}: {counts['unannotated']} drivers without parasitics, "
               f"{counts['unannotated'] - len(loaded)} of them unconnected or without load in the netlist")
    checks.expect(not loaded, f"{corner}: drivers with loads but no parasitics, such as {loaded[:3]}")


def write_block_constraints(work, views, mode, corner, period):
    """The hand-off's constraints of the mode as the views were written from: no driving cell."""
    common = os.path.join(work, f"common_{corner}.sdc")
    source = f"func_{period}.sdc" if mode == "func" else f"{mode}.sdc"
    for name, target in (("common.sdc", common), (source, os.path.join(work, f"{mode}_{corner}.sdc"))):
        lines = open(os.path.join(views, name)).read().split("\n")
        lines = [line for line in lines if not line.startswith("set_driving_cell")]
        text = "\n".join(lines).replace("source constraints/common.sdc", f"source {common}")
        with open(target, "w") as out:
            out.write(text)


def port_table(checks, mode, corner, library, ports, view_paths, block_paths, views_only):
    """Worst slack of each port through the view at the top and in the block."""
    tag = f"{mode}_{corner}"
    text = open(library).read()
    name = re.search(r"^library \((\w+)\)", text, re.M)
    checks.expect(name is not None and name.group(1) == view_name(mode, corner),
                  f"{tag}: {library} holds library {name.group(1) if name else 'none'}, "
                  f"not {view_name(mode, corner)}")
    checks.say("")
    checks.say(f"{tag}: clock pins of the Liberty view (rising edge, zero slew)")
    for row in clock_rows(text):
        checks.say(row)
    checks.say("")
    checks.say(f"{tag}: Liberty figures over every bit, in ps (zero slew, no external load; "
               f"worst setup and hold, earliest and latest output)")
    for row in bus_figures(text):
        checks.say(row)
    checks.say("")
    checks.say(f"{tag}: worst slack (ps) through the Liberty view at the top and in the routed block")
    checks.say(f"  {'set':16s} {'port':20s} {'type':4s} {'view':>9s} {'block':>9s} {'view-block':>10s}  Liberty")
    for group, kind, port, compared in ports:
        figures = port_figures(text, port)
        checks.expect(figures is not None, f"{tag}: Liberty view has no pin {port}")
        for delay in ("max", "min"):
            view = view_paths.get((port, delay), "unread")
            block = block_paths.get((port, delay), "unread") if not views_only else None
            if "unread" in (view, block):
                checks.fail(f"{tag}: no {delay} path read for {port}")
                continue
            view_slack = "-" if view is None else f"{view[2]:.1f}"
            block_slack = "-" if block is None else f"{block[2]:.1f}"
            gap = "-" if view is None or block is None else f"{view[2] - block[2]:+.1f}"
            checks.say(f"  {group:16s} {port:20s} {delay:4s} {view_slack:>9s} {block_slack:>9s} "
                       f"{gap:>10s}  {'; '.join(figures or []) if delay == 'max' else ''}")
            if views_only:
                continue
            if not checks.expect((view is None) == (block is None),
                                 f"{tag}: {port} {delay} is timed in "
                                 f"{'the block only' if view is None else 'the view only'}"):
                continue
            if view is None or not compared:
                continue
            checks.expect(abs(view[2] - block[2]) <= TOLERANCE,
                          f"{tag}: {port} {delay} slack is {view[2]:.1f} ps through the view, "
                          f"{block[2]:.1f} ps in the block")


def finish(checks, work, period):
    verdict = f"HANDOFF CHECK PASS at {period} ps" if not checks.failures else \
        f"HANDOFF CHECK FAIL ({len(checks.failures)}) at {period} ps"
    checks.say(verdict)
    with open(os.path.join(work, "handoff_check.txt"), "w") as out:
        out.write("\n".join(checks.lines) + "\n")
    return 0 if not checks.failures else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Power, cells and area of a routed layout by kind of cell and by unit.

The power of each instance is the sign-off's own table of the power run
(instances.tsv: the workload's activity, its corner and parasitics). This
script only sorts those figures, by the netlist of the same layout:

  macro        the register files
  register     scan flip-flops
  clock gate   integrated clock gates
  clock tree   buffers, inverters and the clock multiplexers from a clock
               port to the clock pins; their switching power is that of the
               clock wires and clock pins they drive
  inverter behind register
               an inverter whose input is a register's QN, the register's
               value again in the polarity of the RTL
  hold buffer  inserted by hold repair (named hold*)
  repair buffer
               inserted by design and setup repair (rebuffer*, split*,
               load*, wire*, remap*)
  port buffer  behind an input port or before an output port
  tie, physical
               tie cells; taps, fill and decap (no power)
  logic        every other cell

A cell with a name from the RTL counts to that unit. A gate that synthesis
named (_123_) counts to the unit of the nearest register, register-file pin
or clock-gate enable that it feeds, found by a breadth-first search back
from all of them at once; a tie goes to the first unit found. The clock tree
is a unit of its own.
"""

import argparse
import collections
import glob
import json
import os
import re
import sys
import tomllib
from pathlib import Path

import netlist

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rdata_out"}
REPAIR_PREFIXES = ("rebuffer", "split", "load", "wire", "remap", "max_")
PORT_PREFIXES = ("input", "output", "port")
KINDS = ["macro", "register", "clock gate", "clock tree", "inverter behind register", "hold buffer",
         "repair buffer", "port buffer", "logic", "tie", "physical"]


class BreakdownError(Exception):
    pass


def bits(connection):
    """The nets of one pin connection, a bus as its parts."""
    text = connection.strip()
    if text.startswith("{") and text.endswith("}"):
        return [netlist.net_name(part) for part in re.split(r",(?![^\[]*\])", text[1:-1]) if part.strip()]
    return [netlist.net_name(text)] if text else []


def read_power(path):
    table = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t")[:3] != ["instance", "cell", "internal_w"]:
        raise BreakdownError(f"{path}: not a table of instance power")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise BreakdownError(f"{path} line {number}: {len(fields)} fields, not 6")
        try:
            table[fields[0]] = (fields[1], *[float(value) for value in fields[2:5]])
        except ValueError:
            raise BreakdownError(f"{path} line {number}: a power that is not a number")
    return table


def read_areas(lef_files):
    areas = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                areas[name] = float(words[1]) * float(words[3])
    if not areas:
        raise BreakdownError("no cell sizes in the LEF files")
    return areas


def base_kind(name, cell):
    if cell.startswith("fakeregfile"):
        return "macro"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if cell.startswith("TIE"):
        return "tie"
    if cell.startswith(("SDFH", "SDFL", "DFF", "ASYNC_DFF", "DHL", "DLL")):
        return "register"
    if cell.startswith("ICG"):
        return "clock gate"
    return None


def unit_of(name):
    if "." not in name:
        return None
    return re.sub(r"\[\d+\]", "", name.split(".")[0])


def classify(module, power):
    """Kind and unit of each instance of the netlist."""
    cells = {}
    driver = {}
    readers = collections.defaultdict(list)
    for cell, name, pins, _ in module.instances:
        name = name.lstrip("\\")
        cells[name] = (cell, pins)
        for pin, connection in pins.items():
            for net in bits(connection):
                if pin in OUTPUT_PINS:
                    driver[net] = (name, pin)
                else:
                    readers[net].append((name, pin))

    kind = {name: base_kind(name, cell) for name, (cell, _) in cells.items()}

    # CLOCK TREE: back from every clock pin through single-input cells and
    # the clock multiplexers, never through a clock gate's enable.
    clock_pins = {"CLK", "rclk", "wclk"}
    work = [net for name, (cell, pins) in cells.items() if kind[name] in ("register", "clock gate", "macro")
            for pin, connection in pins.items() if pin in clock_pins for net in bits(connection)]
    seen = set()
    while work:
        net = work.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        source, _ = driver[net]
        if kind[source] in ("register", "macro", "tie"):
            continue
        if kind[source] == "clock gate":
            work += bits(cells[source][1]["CLK"])
            continue
        kind[source] = "clock tree"
        for pin, connection in cells[source][1].items():
            if pin not in OUTPUT_PINS:
                work += bits(connection)

    for name, (cell, pins) in cells.items():
        if kind[name]:
            continue
        if name.startswith("hold"):
            kind[name] = "hold buffer"
        elif cell.startswith("INV") and any(kind.get(driver.get(net, ("", ""))[0]) == "register"
                                            for net in bits(pins.get("A", ""))):
            kind[name] = "inverter behind register"
        elif name.startswith(REPAIR_PREFIXES) and cell.startswith(("BUF", "INV")):
            kind[name] = "repair buffer"
        elif name.startswith(PORT_PREFIXES) and cell.startswith(("BUF", "INV")):
            kind[name] = "port buffer"
        else:
            kind[name] = "logic"

    # UNITS: named cells by their name; the rest by the nearest sink that
    # they feed, searched from all sinks at once.
    unit = {}
    frontier = []
    for name in sorted(cells):
        if kind[name] == "clock tree":
            unit[name] = "clock tree"
        elif kind[name] in ("register", "macro", "clock gate") or (unit_of(name) and kind[name] != "physical"):
            unit[name] = unit_of(name) or "top"
            if kind[name] in ("register", "macro", "clock gate"):
                frontier.append(name)
    while frontier:
        following = []
        for name in frontier:
            for pin, connection in cells[name][1].items():
                if pin in OUTPUT_PINS or (kind[name] != "clock tree" and pin in clock_pins):
                    continue
                for net in bits(connection):
                    source = driver.get(net, (None, None))[0]
                    if source and source not in unit and kind[source] not in ("register", "macro", "physical"):
                        unit[source] = unit[name]
                        following.append(source)
        frontier = following
    for name in cells:
        unit.setdefault(name, "top" if kind[name] != "physical" else "physical")

    # Instances of the power table that the netlist lacks (fill and taps).
    for name, (cell, *_rest) in power.items():
        if name not in kind:
            kind[name] = base_kind(name, cell) or "physical"
            unit[name] = "physical"
    return kind, unit


def quiet_registers(path, power, kind):
    """Registers whose output changes at under 5% of their rising clock edges.

    The synthesized register's name ends in its kind: $_DFFE_PP_ has a load
    enable in the RTL, $_DFF_P_ loads every cycle.
    """
    rates = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        found = pattern.match(line)
        if found:
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
    if not rates:
        raise BreakdownError(f"{path}: no activity read")
    groups = collections.defaultdict(lambda: [0, 0.0])
    totals = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage) in power.items():
        if kind.get(name) != "register":
            continue
        clock = rates.get(f"{name}.CLK", 0.0)
        output = rates.get(f"{name}.QN")
        if output is None:
            raise BreakdownError(f"no activity for {name}.QN")
        quiet = clock > 0 and output < 0.05 * clock / 2
        mw = (internal + switching + leakage) * 1e3
        form = "enable" if name.endswith("$_DFFE_PP_") else "no enable"
        totals[("quiet" if quiet else "busy", form)][0] += 1
        totals[("quiet" if quiet else "busy", form)][1] += mw
        if quiet:
            base = re.sub(r"\[\d+\]", "[]", name.rsplit("$", 1)[0])
            entry = groups[(base, form)]
            entry[0] += 1
            entry[1] += mw
    out = ["registers by activity (quiet: the output changes at under 5% of the rising clock edges)",
           f"{'class':<26}{'form':<12}{'bits':>8}{'total mW':>10}"]
    for (state, form), (count, mw) in sorted(totals.items()):
        out.append(f"{state:<26}{form:<12}{count:>8}{mw:>10.3f}")
    out += ["", f"{'quiet register group':<60}{'form':<12}{'bits':>6}{'total mW':>10}"]
    for (base, form), (count, mw) in sorted(groups.items(), key=lambda item: -item[1][1])[:30]:
        out.append(f"{base:<60}{form:<12}{count:>6}{mw:>10.3f}")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--instances", required=True, help="the sign-off's instances.tsv of its power run")
    parser.add_argument("--netlist", required=True, help="netlist of the same layout")
    parser.add_argument("--limits", default="signoff/fte.limits.toml", help="for the macros' fixed power")
    parser.add_argument("--report", help="text report (default: stdout only)")
    parser.add_argument("--json", help="figures as JSON")
    parser.add_argument("--activity", help="the sign-off's activity.tcl of the same run, for the quiet registers")
    args = parser.parse_args()

    try:
        power = read_power(args.instances)
        modules = netlist.read(args.netlist)
        if "fte" not in modules:
            raise BreakdownError(f"no module fte in {args.netlist}")
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        lefs = sorted(glob.glob(str(platform / "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
            [str(platform / "fakeregfile_32x46.lef")]
        areas = read_areas(lefs)
        limits = tomllib.loads(Path(args.limits).read_text())
        macro_mw = float(limits["power"]["macro_mw"]["fakeregfile_32x46"])
        kind, unit = classify(modules["fte"], power)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError, netlist.NetlistError,
            BreakdownError) as error:
        print(f"BREAKDOWN FAIL: {error}")
        return 1

    missing = [name for name in kind if name not in power and kind[name] != "physical"]
    if missing:
        print(f"BREAKDOWN FAIL: {len(missing)} cells of the netlist have no power, such as {missing[0]}")
        return 1
    unsized = sorted({power[name][0] for name in power if power[name][0] not in areas})
    if unsized:
        print(f"BREAKDOWN FAIL: no size for {', '.join(unsized[:5])}")
        return 1

    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage) in power.items():
        row = by_kind[kind[name]]
        row[0] += 1
        row[1] += internal * 1e3
        row[2] += switching * 1e3
        row[3] += leakage * 1e3
        row[4] += areas[cell] if kind[name] != "physical" else 0.0
        if kind[name] != "physical":
            entry = by_unit[unit[name]]
            entry[0] += 1
            entry[1] += (internal + switching + leakage) * 1e3
            entry[2] += areas[cell]
    macros = by_kind["macro"][0]
    fixed = macro_mw * macros
    total = sum(row[1] + row[2] + row[3] for row in by_kind.values()) + fixed
    standard = sum(row[1] + row[2] + row[3] for key, row in by_kind.items() if key != "macro")

    out = [f"instances {args.instances}", f"netlist {args.netlist}", "",
           f"{'kind':<26}{'cells':>8}{'area um2':>11}{'internal':>10}{'switching':>10}{'leakage':>9}"
           f"{'total mW':>10}{'share %':>9}"]
    for key in KINDS:
        count, internal, switching, leakage, area = by_kind[key]
        sum_ = internal + switching + leakage
        out.append(f"{key:<26}{count:>8}{area:>11.1f}{internal:>10.3f}{switching:>10.3f}{leakage:>9.3f}"
                   f"{sum_:>10.3f}{100 * sum_ / total:>9.1f}")
    out.append(f"{'macro fixed power':<26}{macros:>8}{'':>11}{'':>10}{'':>10}{'':>9}{fixed:>10.3f}"
               f"{100 * fixed / total:>9.1f}")
    cell_count = sum(row[0] for key, row in by_kind.items() if key != "physical")
    cell_area = sum(row[4] for key, row in by_kind.items() if key not in ("physical", "macro"))
    out += [f"{'total':<26}{cell_count:>8}{cell_area:>11.1f}{'':>39}{total:>10.3f}",
            f"standard cells {standard:.3f} mW, {cell_area:.1f} um2 without the macros "
            f"({macros} macros with {macro_mw:g} mW each of fixed power from the limits)", "",
            f"{'unit':<26}{'cells':>8}{'area um2':>11}{'total mW':>10}"]
    for name, (count, mw, area) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        out.append(f"{name:<26}{count:>8}{area:>11.1f}{mw:>10.3f}")
    if args.activity:
        try:
            out += [""] + quiet_registers(args.activity, power, kind)
        except (OSError, BreakdownError) as error:
            print(f"BREAKDOWN FAIL: {error}")
            return 1
    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    if args.json:
        figures = {"total_mw": total, "standard_cell_mw": standard, "cell_area_um2": cell_area,
                   "kinds": {key: dict(zip(["cells", "internal_mw", "switching_mw", "leakage_mw", "area_um2"],
                                           by_kind[key])) for key in KINDS},
                   "units": {name: dict(zip(["cells", "total_mw", "area_um2"], entry))
                             for name, entry in by_unit.items()}}
        Path(args.json).write_text(json.dumps(figures, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

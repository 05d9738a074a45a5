#!/usr/bin/env python3
"""Report of the routed RCLK and TCLK trunks against the clocking plan, from
the two timing sessions of trunk_report.tcl, the DEF and the gate lists."""

import argparse
import json
import re
import sys

CLOCKS = ("rclk", "tclk")

# PLAN: gate, clock, and the first site of the plan as x / L and y / H of the
# strip. Since the gates follow their registers, the site that is judged is
# the median x of the cells behind the gate, on the middle row.
PLAN_SITES = [
    ("u_loop_gate", "rclk", 0.50, 0.50),
    ("u_corr_west_gate", "rclk", 0.25, 0.50),
    ("u_corr_east_gate", "rclk", 0.75, 0.50),
    ("u_control_gate", "rclk", 0.50, 0.50),
    ("u_tx_west_gate", "tclk", 0.25, 0.20),
    ("u_tx_east_gate", "tclk", 0.75, 0.20),
]
MUX_PS = 25.0
GATE_INPUT_PS = 115.0
GATE_OUTPUT_PS = 160.0
LEAF_PS = 300.0
INSERTION_PS = 350.0
SKEW_PS = 80.0
RCLK_REGIONS = 4
SITE_TOLERANCE_UM = 31.0
TRUNK_ROW = 0.50
TRUNK_LAYERS = {"riser": "M7", "trunk": "M6"}
RULE_FACTOR = 2.0

FIELDS = {
    "corner": 1, "def": 1, "spef": 1, "die": 4, "layer": 5, "loose_gate": 1,
    "enable": 9, "mux": 7, "gate": 6, "tap": 4, "trunk": 2, "feed": 2, "sinks": 7, "middle": 3, "insertion": 2, "end": 0,
    "local": 9,
}


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is not a number")


def read_session(path, corner):
    """The records of one timing session, checked for their fields and end."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    session = {key: [] for key in FIELDS}
    for number_, line in enumerate(lines, 1):
        words = line.split()
        if not words:
            continue
        key = words[0]
        if key not in FIELDS or len(words) - 1 != FIELDS[key]:
            raise Unreadable(f"{path}:{number_}: unparsed line '{line}'")
        session[key].append(words[1:])
    if not session["end"]:
        raise Unreadable(f"{path} ends early (no end line)")
    if session["corner"] != [[corner]]:
        raise Unreadable(f"{path} is not a session at {corner}")
    for key in ("die", "layer", "enable", "mux", "gate", "trunk", "sinks", "middle", "insertion"):
        if not session[key]:
            raise Unreadable(f"{path} has no {key} section")
    for clock in CLOCKS:
        for key in ("mux", "gate", "trunk", "insertion"):
            if not any(record[0] == clock for record in session[key]):
                raise Unreadable(f"{path} has no {key} record for {clock}")
    return session


def read_gate_list(path):
    """region clock gate x y sinks N, middle at x y"""
    gates = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    for number_, line in enumerate(lines, 1):
        words = line.replace(",", " ").split()
        if not words:
            continue
        if len(words) != 11 or words[5] != "sinks" or words[7:9] != ["middle", "at"]:
            raise Unreadable(f"{path}:{number_}: unparsed line '{line}'")
        where = f"{path}:{number_}"
        gates[words[2]] = {
            "region": words[0], "clock": words[1],
            "x": number(words[3], where), "y": number(words[4], where),
            "sinks": int(number(words[6], where)),
            "middle": (number(words[9], where), number(words[10], where)),
        }
    if not gates:
        raise Unreadable(f"{path} lists no gates")
    return gates


def def_tokens(path, wanted):
    """Nondefault rules and the statements of the wanted nets in the DEF."""
    rules = {}
    nets = {}
    section = None
    statement = None
    ended = False
    dbu = None
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = number(words[3], path)
                if words[0] in ("NONDEFAULTRULES", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "NETS":
                    ended = True
                    break
                section = None
                continue
            if statement is None and words[0] == "-":
                name = words[1]
                if section == "NONDEFAULTRULES" or name in wanted:
                    statement = [section, name, []]
                else:
                    statement = ["skip", name, []]
            if statement is None:
                continue
            if statement[0] != "skip":
                statement[2].extend(words)
            if words[-1] == ";":
                kind, name, tokens = statement
                if kind == "NONDEFAULTRULES":
                    rules[name] = tokens
                elif kind == "NETS":
                    nets[name] = tokens
                statement = None
    if not ended:
        raise Unreadable(f"{path} has no complete NETS section")
    if not dbu:
        raise Unreadable(f"{path} gives no distance units")
    return rules, nets, dbu


def rule_layers(tokens):
    layers = {}
    for index, word in enumerate(tokens):
        if word == "LAYER":
            entry = layers.setdefault(tokens[index + 1], {})
            for key in ("WIDTH", "SPACING"):
                if index + 3 < len(tokens) and key in tokens[index + 2:index + 6]:
                    at = tokens.index(key, index + 2)
                    entry[key.lower()] = int(tokens[at + 1])
    return layers


def routed_lengths(name, tokens, dbu):
    """Length on each layer in um, tapered length apart, and the rule."""
    rule = None
    if "NONDEFAULTRULE" in tokens:
        rule = tokens[tokens.index("NONDEFAULTRULE") + 1]
    lengths = {}
    tapered = {}
    vias = 0
    index = 0
    routed = False
    while index < len(tokens):
        word = tokens[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            routed = True
            layer = tokens[index + 1]
            index += 2
            taper = False
            last = None
            while index < len(tokens) and tokens[index] not in ("NEW", ";", "+"):
                word = tokens[index]
                if word == "TAPER":
                    taper = True
                    index += 1
                elif word in ("TAPERRULE", "STYLE", "MASK"):
                    taper = taper or word == "TAPERRULE"
                    index += 2
                elif word == "RECT":
                    index += 6
                elif word == "VIRTUAL":
                    index += 4
                elif word == "(":
                    close = tokens.index(")", index)
                    x, y = tokens[index + 1:index + 3]
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        length = (abs(x - last[0]) + abs(y - last[1])) / dbu
                        lengths[layer] = lengths.get(layer, 0.0) + length
                        if taper:
                            tapered[layer] = tapered.get(layer, 0.0) + length
                    last = (x, y)
                    index = close + 1
                else:
                    vias += 1
                    index += 1
            continue
        index += 1
    if not routed:
        raise Unreadable(f"trunk net {name} has no routing in the DEF")
    return rule, lengths, tapered, vias


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for column, cell in enumerate(row):
            text = str(cell)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        lines.append("  ".join(cells).rstrip())
    return lines


def plan_site(gate):
    for prefix, clock, x_share, y_share in PLAN_SITES:
        if gate.split(".")[0] == prefix:
            return clock, x_share, y_share
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--ss", required=True, help="record of the SS session")
    parser.add_argument("--ff", required=True, help="record of the FF session")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True, help="plan.json of the floorplan stage")
    parser.add_argument("--gates", required=True, help="placed gate list")
    parser.add_argument("--planned", required=True, help="planned gate list")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines, failures = report(args)
    except Unreadable as error:
        print(f"TRUNK FAIL: {error}")
        return 1
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as out:
        out.write(text)
    print(text, end="")
    return 1 if failures else 0


def report(args):
    ss = read_session(args.ss, "SS")
    ff = read_session(args.ff, "FF")
    for key in ("def", "die"):
        if ss[key] != ff[key]:
            raise Unreadable(f"the SS and FF sessions read different layouts ({key})")
    if ss["def"][0][0] != args.def_file:
        raise Unreadable(f"the sessions read {ss['def'][0][0]}, not {args.def_file}")
    try:
        plan = json.load(open(args.plan))
        plan_die = [float(value) for value in plan["die"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"cannot read the die from {args.plan}: {error}")
    die = [number(value, args.ss) for value in ss["die"][0]]
    if any(abs(a - b) > 0.001 for a, b in zip(die, plan_die)):
        raise Unreadable(f"{args.plan} has die {plan_die}, the layout {die}")
    placed_list = read_gate_list(args.gates)
    planned_list = read_gate_list(args.planned)
    length = die[2] - die[0]
    height = die[3] - die[1]

    failures = []
    out = [
        "Routed clock trunks against the clocking plan, written by scripts/trunk_report.py",
        "",
        "INPUTS",
        f"  layout       {args.def_file}",
        f"  parasitics   SS {ss['spef'][0][0]}",
        f"               FF {ff['spef'][0][0]}",
        f"  plan         {args.plan}",
        f"  gate lists   {args.planned} (planned), {args.gates} (placed)",
        f"  strip        L = {length:.2f} um, H = {height:.2f} um (die)",
        "",
    ]

    # GATE SITES
    gates = {}
    for clock, name, x, y, clock_in, clock_out in ss["gate"]:
        gates[name] = {"clock": clock, "x": number(x, args.ss), "y": number(y, args.ss),
                       "in": number(clock_in, args.ss), "out": number(clock_out, args.ss)}
    for (name,) in ss["loose_gate"]:
        failures.append(f"gate {name} is on neither trunk")
    middles = {}
    for clock, region, x in ss["middle"]:
        middles[region] = number(x, args.ss)
    rows = []
    sites_within = 0
    for prefix, clock, x_share, y_share in PLAN_SITES:
        matches = [name for name in gates if name.split(".")[0] == prefix]
        if len(matches) != 1:
            raise Unreadable(f"{len(matches)} gates of {prefix} in the layout")
        name = matches[0]
        gate = gates[name]
        if gate["clock"] != clock:
            failures.append(f"{name} is on {gate['clock']}, planned on {clock}")
        for listed, label in ((placed_list, "placed"), (planned_list, "planned")):
            if name not in listed:
                raise Unreadable(f"{name} is missing from the {label} gate list")
        placed = placed_list[name]
        if abs(placed["x"] - gate["x"]) > 0.05 or abs(placed["y"] - gate["y"]) > 0.05:
            failures.append(f"{name} stands at {gate['x']:.2f}, {gate['y']:.2f} in the layout, "
                            f"at {placed['x']:.2f}, {placed['y']:.2f} in the placed gate list")
        if name not in middles:
            raise Unreadable(f"{args.ss} gives no median x of the cells behind {name}")
        first_x = die[0] + x_share * length
        first_y = die[1] + y_share * height
        first_distance = abs(gate["x"] - first_x) + abs(gate["y"] - first_y)
        site_x = middles[name]
        site_y = die[1] + TRUNK_ROW * height
        distance = abs(gate["x"] - site_x) + abs(gate["y"] - site_y)
        within = distance <= SITE_TOLERANCE_UM
        sites_within += within
        rows.append([name, clock, f"{x_share:.2f}, {y_share:.2f}", f"{first_x:.2f}, {first_y:.2f}",
                     f"{first_distance:.1f}", f"{site_x:.2f}, {site_y:.2f}",
                     f"{gate['x']:.2f}, {gate['y']:.2f}", f"{distance:.1f}", "yes" if within else "no"])
    extra = sorted(set(gates) - {row[0] for row in rows})
    for name in extra:
        failures.append(f"gate {name} is not in the plan")
    out.append(f"GATE SITES (um; the site is the median x of the cells behind the gate on the middle row; "
               f"distance is |dx| + |dy|, tolerance {SITE_TOLERANCE_UM:.0f} um; the first plan is reported, "
               f"not judged)")
    out += ["  " + line for line in table(
        ["gate", "clock", "first x/L, y/H", "first site", "from first", "site", "placed (DEF)",
         "distance", "within"], rows)]
    out.append("")

    # ARRIVALS
    sinks = {clock: {} for clock in CLOCKS}
    for clock, region, kind, count, early, mean, late in ss["sinks"]:
        sinks[clock][(region, kind)] = (int(number(count, args.ss)), number(early, args.ss),
                                        number(mean, args.ss), number(late, args.ss))
    taps = {clock: {} for clock in CLOCKS}
    for clock, pin, net, arrival in ss["tap"]:
        taps[clock][pin] = (net, number(arrival, args.ss))
    mux = {}
    for clock, pin, arrival, mux_x, mux_y, port_x, port_y in ss["mux"]:
        mux[clock] = (pin, number(arrival, args.ss), number(mux_x, args.ss), number(mux_y, args.ss),
                      number(port_x, args.ss), number(port_y, args.ss))
    insertion = {clock: number(value, args.ss) for clock, value in ss["insertion"]}

    out.append("ARRIVALS AT SS (ps, rising edge, extracted, derates of the SDC removed; earliest from the early")
    out.append("arrivals, mean and latest from the late ones)")
    out.append(f"  plan: root mux output {MUX_PS:.0f}, gate input {GATE_INPUT_PS:.0f}, "
               f"gate output {GATE_OUTPUT_PS:.0f}, registers {LEAF_PS:.0f}, insertion {INSERTION_PS:.0f}")
    skew = {}
    regions = {}
    for clock in CLOCKS:
        pin, arrival, mux_x, mux_y, port_x, port_y = mux[clock]
        out.append(f"  {clock}: root mux output {pin} at {arrival:.1f}"
                   + ("" if arrival <= MUX_PS else f", {arrival - MUX_PS:.1f} over the plan")
                   + f"; mux at {mux_x:.2f}, {mux_y:.2f} um, {abs(mux_x - port_x) + abs(mux_y - port_y):.1f} um"
                   + f" from the {clock} pin at {port_x:.2f}, {port_y:.2f}")
        rows = []
        early_all, late_all = 1e9, -1e9
        regions[clock] = 0
        for region, kind in sorted(sinks[clock]):
            count, early, mean, late = sinks[clock][(region, kind)]
            early_all = min(early_all, early)
            late_all = max(late_all, late)
        for name in sorted(n for n in gates if gates[n]["clock"] == clock):
            registers = sinks[clock].get((name, "register"))
            macros = sinks[clock].get((name, "macro"))
            if registers:
                regions[clock] += 1
            rows.append(region_row(name, gates[name]["in"], gates[name]["out"], registers, macros))
        for pin, (net, arrival) in sorted(taps[clock].items()):
            rows.append(region_row("tap " + pin, arrival, None, sinks[clock].get((f"tap:{pin}", "register")),
                                   sinks[clock].get((f"tap:{pin}", "macro"))))
        for region, kind in sorted(sinks[clock]):
            known = region in gates or (region.startswith("tap:") and region[4:] in taps[clock])
            if not known:
                count = sinks[clock][(region, kind)][0]
                failures.append(f"{clock}: {count} {kind} sinks reached from {region}, not through a gate or tap")
        out += ["    " + line for line in table(
            ["region", "input", "gate out", "registers", "earliest", "mean", "latest",
             "macro pins", "macro earliest", "macro latest"], rows)]
        skew[clock] = late_all - early_all
        out.append(f"    all sinks {early_all:.1f} to {late_all:.1f}, skew {skew[clock]:.1f} (limit {SKEW_PS:.0f}); "
                   f"insertion with derates {insertion[clock]:.1f} (limit {INSERTION_PS:.0f})")
        out.append("")
        if insertion[clock] > INSERTION_PS:
            failures.append(f"{clock} insertion {insertion[clock]:.1f} ps over {INSERTION_PS:.0f} ps")
        if skew[clock] > SKEW_PS:
            failures.append(f"{clock} skew {skew[clock]:.1f} ps over {SKEW_PS:.0f} ps")
    over = [f"{name} input {gate['in']:.1f}" for name, gate in sorted(gates.items()) if gate["in"] > GATE_INPUT_PS]
    over += [f"{name} output {gate['out']:.1f}" for name, gate in sorted(gates.items())
             if gate["out"] > GATE_OUTPUT_PS]
    over += [f"tap {pin} {arrival:.1f}" for clock in CLOCKS for pin, (net, arrival) in sorted(taps[clock].items())
             if arrival > GATE_INPUT_PS]
    over += [f"{clock} {region} registers {late:.1f}" for clock in CLOCKS
             for (region, kind), (count, early, mean, late) in sorted(sinks[clock].items())
             if kind == "register" and late > LEAF_PS]
    out.append("  over the plan's stage arrivals (reported, not judged): " + (", ".join(over) if over else "none"))
    out.append("")

    # TRUNK NETS
    wanted = {}
    for clock, net in ss["feed"]:
        wanted[net] = (clock, "pin to mux")
    for clock, net in ss["trunk"]:
        wanted[net] = (clock, "trunk")
    rules, nets, dbu = def_tokens(args.def_file, set(wanted))
    defaults = {name: (int(number(width, args.ss)), int(number(spacing, args.ss)))
                for name, _, width, _, spacing in ss["layer"]}
    out.append(f"TRUNK NETS (routed um by layer from the DEF; plan: {TRUNK_LAYERS['riser']} riser, "
               f"{TRUNK_LAYERS['trunk']} trunk, rule of double width and double spacing)")
    for name, tokens in sorted(rules.items()):
        layers = rule_layers(tokens)
        parts = []
        for layer in (TRUNK_LAYERS["trunk"], TRUNK_LAYERS["riser"]):
            entry = layers.get(layer, {})
            if layer in defaults and "width" in entry:
                width, spacing = defaults[layer]
                parts.append(f"{layer} width x{entry['width'] / width:.1f}, spacing x{entry.get('spacing', spacing) / spacing:.1f}")
        out.append(f"  rule {name}: " + "; ".join(parts))
    rows = []
    layer_names = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    unruled = []
    order = {"pin to mux": 0, "trunk": 1}
    for net, (clock, part) in sorted(wanted.items(), key=lambda item: (item[1][0], order[item[1][1]], item[0])):
        if net not in nets:
            raise Unreadable(f"trunk net {net} is not in {args.def_file}")
        rule, lengths, tapered, vias = routed_lengths(net, nets[net], dbu)
        if rule is None and part == "trunk":
            unruled.append(net)
        total = sum(lengths.values())
        rows.append([net, clock, part, rule or "default"] + [f"{lengths.get(layer, 0.0):.1f}" for layer in layer_names[1:8]]
                    + [f"{total:.1f}", f"{sum(tapered.values()):.1f}", vias])
    out += ["  " + line for line in table(
        ["net", "clock", "part", "rule", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "total", "tapered", "vias"], rows)]
    out.append("  trunk nets without the rule (reported, not judged): " + (", ".join(unruled) if unruled else "none"))
    out.append("")

    # GATE ENABLES
    enables = {}
    for session, label in ((ss, "SS"), (ff, "FF")):
        for clock, gate, register, x, y, distance, delay, slack, clock_pin in session["enable"]:
            if clock_pin != f"{gate}/CLK":
                failures.append(f"the {label} check of {gate} is taken at {clock_pin}")
            entry = enables.setdefault(gate, {"register": register, "distance": number(distance, args.ss)})
            if entry["register"] != register:
                failures.append(f"{gate} is launched by {entry['register']} at SS and {register} at FF")
            entry[label] = number(slack, args.ss)
    rows = []
    met = 0
    for gate in sorted(gates):
        entry = enables.get(gate)
        if entry is None or "SS" not in entry or "FF" not in entry:
            raise Unreadable(f"no enable timing for {gate} at both corners")
        good = entry["SS"] >= 0 and entry["FF"] >= 0
        met += good
        rows.append([gate, entry["register"], f"{entry['distance']:.2f}", f"{entry['SS']:.1f}",
                     f"{entry['FF']:.1f}", "yes" if good else "no"])
    out.append("GATE ENABLES (slack at the gate's own clock pin, propagated clocks, derates of the SDC)")
    out += ["  " + line for line in table(
        ["gate", "launching register", "distance (um)", "setup SS (ps)", "hold FF (ps)", "met"], rows)]
    out.append("")

    # LOCAL CLOCK GATES
    local_gates = {}
    for session, label, where in ((ss, "SS", args.ss), (ff, "FF", args.ff)):
        for clock, gate, region, clock_in, clock_out, registers, slack, launcher, clock_pin in session["local"]:
            if clock_pin != f"{gate}/CLK":
                failures.append(f"the {label} check of {gate} is taken at {clock_pin}")
            local_gates.setdefault(gate, {})[label] = {
                "clock": clock, "region": region, "in": number(clock_in, where), "out": number(clock_out, where),
                "registers": int(number(registers, where)), "slack": number(slack, where), "launcher": launcher}
    local_met = 0
    by_region = {}
    rows = []
    for gate in sorted(local_gates, key=natural):
        if len(local_gates[gate]) < 2:
            found = next(iter(local_gates[gate]))
            failures.append(f"local gate {gate} is in the {found} session and not in the "
                            f"{'FF' if found == 'SS' else 'SS'} one")
            continue
        setup = local_gates[gate]["SS"]
        hold = local_gates[gate]["FF"]
        clock = setup["clock"]
        region = setup["region"]
        if (hold["clock"], hold["region"]) != (clock, region):
            failures.append(f"local gate {gate} is below {region} at SS and below {hold['region']} at FF")
        known = clock in CLOCKS and ((region in gates and gates[region]["clock"] == clock)
                                     or (region.startswith("tap:") and region[4:] in taps[clock]))
        if not known:
            failures.append(f"local gate {gate} is below {region}, which is neither a gate nor a tap of {clock}")
        if setup["slack"] < 0:
            failures.append(f"local gate {gate} misses its enable setup at SS by {-setup['slack']:.1f} ps, "
                            f"launched by {setup['launcher']}")
        if hold["slack"] < 0:
            failures.append(f"local gate {gate} misses its enable hold at FF by {-hold['slack']:.1f} ps, "
                            f"launched by {hold['launcher']}")
        good = setup["slack"] >= 0 and hold["slack"] >= 0
        local_met += good
        by_region.setdefault((clock, region), []).append((gate, setup, hold))
        rows.append([gate, clock, region.replace("tap:", "tap "), f"{setup['in']:.1f}", f"{setup['out']:.1f}",
                     setup["registers"], f"{setup['slack']:.1f}", f"{hold['slack']:.1f}", "yes" if good else "no"])
    out.append("LOCAL CLOCK GATES (ps; clock arrivals at SS without derates, enable slack at the gate's own clock pin")
    out.append("with propagated clocks and the derates of the SDC)")
    if not local_gates:
        out.append("  none")
    summary = []
    for (clock, region), members in sorted(by_region.items()):
        worst_setup = min(members, key=lambda member: member[1]["slack"])
        worst_hold = min(members, key=lambda member: member[2]["slack"])
        summary.append([clock, region.replace("tap:", "tap "), len(members),
                        sum(setup["registers"] for _, setup, _ in members),
                        f"{min(setup['in'] for _, setup, _ in members):.1f}",
                        f"{max(setup['in'] for _, setup, _ in members):.1f}",
                        f"{worst_setup[1]['slack']:.1f}", worst_setup[0],
                        f"{worst_hold[2]['slack']:.1f}", worst_hold[0]])
    if summary:
        out += ["  " + line for line in table(
            ["clock", "region", "gates", "registers", "earliest input", "latest input", "worst setup SS", "gate",
             "worst hold FF", "gate"], summary)]
        out.append("")
        out += ["  " + line for line in table(
            ["gate", "clock", "region", "input", "gate out", "registers", "setup SS", "hold FF", "met"], rows)]
    out.append("")

    # VERDICT
    out.append(f"GATED RCLK REGIONS: {regions['rclk']} (at least {RCLK_REGIONS}); TCLK: {regions['tclk']}")
    out.append("")
    if regions["rclk"] < RCLK_REGIONS:
        failures.append(f"{regions['rclk']} gated rclk regions, fewer than {RCLK_REGIONS}")
    if met < len(gates):
        failures.append(f"{len(gates) - met} of {len(gates)} enables missed")
    if sites_within < len(PLAN_SITES):
        failures.append(f"{len(PLAN_SITES) - sites_within} of {len(PLAN_SITES)} gates farther than "
                        f"{SITE_TOLERANCE_UM:.0f} um from their site")
    for failure in failures:
        out.append(f"  not met: {failure}")
    figures = (f"rclk insertion {insertion['rclk']:.1f} ps, skew {skew['rclk']:.1f} ps; "
               f"tclk insertion {insertion['tclk']:.1f} ps, skew {skew['tclk']:.1f} ps "
               f"(limits {INSERTION_PS:.0f}, {SKEW_PS:.0f}); {regions['rclk']} gated rclk regions "
               f"(at least {RCLK_REGIONS}); {met} of {len(gates)} enables met; {sites_within} of "
               f"{len(PLAN_SITES)} gate sites within {SITE_TOLERANCE_UM:.0f} um; "
               + (f"{local_met} of {len(local_gates)} local gate enables met" if local_gates else "no local gates"))
    out.append(("TRUNK FAIL: " if failures else "TRUNK PASS: ") + figures)
    return out, failures


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def region_row(name, clock_in, clock_out, registers, macros):
    row = [name, f"{clock_in:.1f}", "" if clock_out is None else f"{clock_out:.1f}"]
    if registers:
        count, early, mean, late = registers
        row += [count, f"{early:.1f}", f"{mean:.1f}", f"{late:.1f}"]
    else:
        row += [0, "", "", ""]
    if macros:
        count, early, mean, late = macros
        row += [count, f"{early:.1f}", f"{late:.1f}"]
    else:
        row += [0, "", ""]
    return row


if __name__ == "__main__":
    sys.exit(main())

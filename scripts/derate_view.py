"""Put the block's on-chip variation derate into the output and clock tree arcs of a timing view of fte."""

import argparse
import re
import sys

OUTPUT_ARCS = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall",
               "three_state_enable", "three_state_disable"}
CLOCK_TREE_ARCS = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
DELAY_TABLES = ("cell_rise", "cell_fall")


def derates(path):
    """Early and late derate of the block's constraints, which must hold for cells and nets alike."""
    found = {}
    for line in open(path):
        match = re.match(r"\s*set_timing_derate\s+-(early|late)\s+-(cell_delay|net_delay)\s+([\d.]+)\s*$", line)
        if match:
            found[(match.group(1), match.group(2))] = float(match.group(3))
    for kind in ("early", "late"):
        cell, net = found.get((kind, "cell_delay")), found.get((kind, "net_delay"))
        if cell is None or net is None:
            raise ValueError(f"{path} sets no {kind} derate on every cell and net")
        if cell != net:
            raise ValueError(f"{path}: {kind} derate {cell} on cells and {net} on nets cannot be one arc factor")
    return found[("early", "cell_delay")], found[("late", "cell_delay")]


def false_paths(path):
    """Port pairs that the mode's constraints take out of timing altogether."""
    pairs = set()
    for line in open(path):
        match = re.match(r"\s*set_false_path\s+-from\s+\[get_ports\s+(\S+)\]\s+-to\s+\[get_ports\s+(\S+)\]\s*$", line)
        if match:
            pairs.add((match.group(1), match.group(2)))
    return pairs


def group_end(text, start):
    """Index after the brace that closes the group whose first brace is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"group at {start} is not closed")


def scale_values(body, factor):
    def scale_table(match):
        numbers = re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?",
                         lambda number: f"{float(number.group(0)) * factor:.4f}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    count = 0
    for table in DELAY_TABLES:
        pattern = rf"({table}\(\w*\)\s*\{{\s*values\()([^)]*)(\))"
        body, found = re.subn(pattern, scale_table, body)
        count += found
    return body, count


def derate_view(text, early, late, dropped_pairs):
    output_pins = set()
    pieces = []
    position = 0
    counts = {"early": 0, "late": 0, "dropped": 0}
    for pin in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        end = group_end(text, pin.start())
        head = text[pin.start():end]
        direction = re.search(r"^\s*direction : (\w+);", head, re.M)
        output = direction is not None and direction.group(1) == "output"
        if output:
            output_pins.add(pin.group(1))
        elif not any(f"timing_type : {kind};" in head for kind in CLOCK_TREE_ARCS):
            continue
        pieces.append(text[position:pin.start()])
        body = []
        inner = pin.start()
        for timing in re.finditer(r"\n\s*timing\(\)\s*\{", head):
            start = pin.start() + timing.start()
            stop = group_end(text, start)
            group = text[start:stop]
            body.append(text[inner:start])
            inner = stop
            related = re.search(r'related_pin : "([^"]+)";', group)
            kind = re.search(r"timing_type : (\w+);", group)
            if kind is None or (related is None and kind.group(1) not in CLOCK_TREE_ARCS):
                raise ValueError(f"timing group of {pin.group(1)} without related pin or type")
            related_name = related.group(1) if related else pin.group(1)
            if kind.group(1) in CLOCK_TREE_ARCS:
                side = CLOCK_TREE_ARCS[kind.group(1)]
            elif output and kind.group(1) in OUTPUT_ARCS:
                side = "early" if "sdf_cond" in group else "late"
            else:
                body.append(group)
                continue
            if (related_name, pin.group(1)) in dropped_pairs:
                counts["dropped"] += 1
                continue
            group, tables = scale_values(group, early if side == "early" else late)
            if tables == 0:
                raise ValueError(f"arc {related_name} to {pin.group(1)} has no delay table")
            counts[side] += 1
            body.append(group)
        body.append(text[inner:end])
        pieces.append("".join(body))
        position = end
    pieces.append(text[position:])
    return "".join(pieces), counts, output_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="timing view as the model writer gave it")
    parser.add_argument("output")
    parser.add_argument("--derate", required=True, help="constraints that set the block's derate")
    parser.add_argument("--mode", required=True, help="constraints of the mode that the view was written in")
    args = parser.parse_args()

    early, late = derates(args.derate)
    pairs = false_paths(args.mode)
    text = open(args.view).read()
    if not re.search(r"^library \(\w+\)", text, re.M):
        sys.exit(f"{args.view}: no library group")
    derated, counts, outputs = derate_view(text, early, late, pairs)
    missing = [pair for pair in pairs if pair[1] not in outputs]
    if missing:
        sys.exit(f"{args.view}: no output pin for the false paths {missing}")
    if counts["early"] == 0 or counts["early"] != counts["late"]:
        sys.exit(f"{args.view}: {counts['early']} early and {counts['late']} late output arcs do not pair up")
    note = (f"/* Output and clock tree arcs scaled by the block's derate (early {early}, late {late}) and arcs of false paths "
            f"between ports left out, by scripts/derate_view.py. */\n")
    derated = re.sub(r"^(library \(\w+\) \{\n)", lambda match: match.group(1) + "  " + note, derated,
                     count=1, flags=re.M)
    with open(args.output, "w") as out:
        out.write(derated)
    print(f"{args.output}: {counts['early']} early arcs x {early}, {counts['late']} late arcs x {late}, "
          f"{counts['dropped']} arcs of false paths left out")


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)+)([\^v]\s+)?(.*)$")


def fail(message):
    print(f"PATH BREAKDOWN FAIL: {message}")
    sys.exit(1)


def unit(name):
    parts = re.split(r"\.(?![^\[]*\])", name.split("/")[0])
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def split_paths(text):
    blocks = re.split(r"\n(?=Startpoint: )", text)
    return [block for block in blocks if block.startswith("Startpoint: ")]


def parse(block):
    start = re.search(r"^Startpoint: (\S+)", block, re.M).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M).group(1)
    slack = re.search(rf"^\s*({NUMBER})\s+slack", block, re.M)
    if not slack:
        fail(f"no slack in the path {start} to {end}")
    launch, capture = [], []
    side = launch
    for line in block.splitlines():
        if "data arrival time" in line:
            side = capture
            continue
        if "data required time" in line:
            break
        match = ROW.match(line)
        if not match:
            continue
        numbers = [float(value) for value in match.group(1).split()]
        side.append((numbers, match.group(3).strip()))
    return start, end, float(slack.group(1)), launch, capture


def pin_row(description):
    match = re.match(r"(\S+) \((\S+)\)$", description)
    return (match.group(1), match.group(2)) if match else (None, None)


def breakdown(block):
    start, end, slack, launch, capture = parse(block)
    start_instance = start.split("/")[0]
    end_instance = end.split("/")[0]

    launch_latency = 0.0
    edge = 0.0
    data = []
    in_data = False
    for numbers, description in launch:
        pin, master = pin_row(description)
        if description.startswith("clock ") and "edge" in description:
            edge = numbers[-1]
        if not in_data and description.startswith("input external delay"):
            launch_latency = numbers[-1] - numbers[-2] - edge
        if not in_data and pin and pin.startswith(start_instance + "/") and master not in ("in", "out"):
            launch_latency = numbers[-1] - edge
            in_data = True
            continue
        if not in_data and pin == start_instance and master == "in":
            in_data = True
        if in_data and pin:
            data.append((numbers, pin, master))
    if not data:
        fail(f"no data rows in the path {start} to {end}")

    clock_to_output = 0.0
    cells = wires = buffers = 0.0
    levels = buffer_count = 0
    largest_wire = 0.0
    macro = ""
    for index, (numbers, pin, master) in enumerate(data):
        delay = numbers[-2]
        is_output = len(numbers) >= 5
        if master == "in":
            clock_to_output += delay
        elif is_output and pin.split("/")[0] == start_instance:
            clock_to_output += delay
            if master.startswith("fakeregfile"):
                macro = f"macro clock to output {delay:.1f}"
        elif is_output:
            cells += delay
            levels += 1
            if re.match(r"(BUF|HB)", master):
                buffers += delay
                buffer_count += 1
        else:
            wires += delay
            largest_wire = max(largest_wire, delay)

    capture_latency = None
    edge = 0.0
    checks = {}
    for numbers, description in capture:
        pin, master = pin_row(description)
        if description.startswith("clock ") and "edge" in description:
            edge = numbers[-1]
        if pin and pin.split("/")[0] == end_instance and master not in ("in", "out"):
            capture_latency = numbers[-1] - edge
            if master.startswith("fakeregfile"):
                macro = (macro + ", " if macro else "") + "macro check"
        for name in ("clock uncertainty", "clock reconvergence pessimism", "library setup time",
                     "library hold time", "output external delay", "max_delay"):
            if description.startswith(name):
                checks[name] = numbers[-2]
    skew = None if capture_latency is None else capture_latency - launch_latency
    return {
        "slack": slack, "start": start, "end": end, "unit": f"{unit(start)} -> {unit(end)}",
        "launch": launch_latency, "capture": capture_latency, "skew": skew,
        "crpr": checks.get("clock reconvergence pessimism", 0.0),
        "check": checks.get("library setup time", checks.get("library hold time", 0.0)),
        "clock_to_output": clock_to_output, "cells": cells, "levels": levels,
        "buffers": buffers, "buffer_count": buffer_count, "wires": wires,
        "largest_wire": largest_wire, "macro": macro,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    try:
        text = open(args.report).read()
    except OSError as error:
        fail(str(error))
    paths = [breakdown(block) for block in split_paths(text)]
    if not paths:
        fail(f"no path in {args.report}")
    paths.sort(key=lambda path: path["slack"])
    for path in paths[: args.count]:
        capture = "-" if path["capture"] is None else f"{path['capture']:.1f}"
        skew = "-" if path["skew"] is None else f"{path['skew']:+.1f}"
        print(f"slack {path['slack']:.2f}  {path['start']} -> {path['end']}")
        print(f"  unit {path['unit']}")
        print(f"  clock launch {path['launch']:.1f} capture {capture} skew {skew} "
              f"crpr {path['crpr']:.1f} check {path['check']:.1f}")
        print(f"  clock to output {path['clock_to_output']:.1f}, cells {path['cells']:.1f} "
              f"in {path['levels']} levels ({path['buffer_count']} buffers {path['buffers']:.1f}), "
              f"wire {path['wires']:.1f} (largest {path['largest_wire']:.1f})"
              + (f", {path['macro']}" if path["macro"] else ""))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

CLASSES = ["macro", "crossing", "scan", "other"]


def fail(message):
    print(f"HOLD BUFFERS FAIL: {message}")
    sys.exit(1)


def read_lef_outputs(files):
    outputs = defaultdict(set)
    masters = set()
    for file in files:
        master = pin = None
        with open(file) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    masters.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return masters, outputs


def read_def(file):
    components = {}
    nets = {}
    declared = {}
    section = None
    statement = []
    with open(file) as def_file:
        for line in def_file:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS ") or stripped.startswith("NETS "):
                section = stripped.split()[0].lower()
                declared[section] = int(stripped.split()[1])
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                statement = [stripped]
            elif statement:
                statement.append(stripped)
            if statement and stripped.endswith(";"):
                text = " ".join(statement)
                statement = []
                if section == "components":
                    words = text.split()
                    components[words[1]] = words[2]
                else:
                    name = text.split()[1]
                    head = text.split(" + ", 1)[0]
                    nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    for section, found in (("components", components), ("nets", nets)):
        if declared.get(section) != len(found) or not found:
            fail(f"{file}: {len(found)} {section} read, {declared.get(section)} declared")
    return components, nets


def plain(name):
    return name.replace("\\", "")


def sink_class(instance, pin, master, masters_of_blocks):
    name = plain(instance)
    if master in masters_of_blocks:
        return "macro"
    if pin == "SI":
        return "scan"
    if pin in ("CLK", "SE"):
        return "other"
    if re.search(r"(^|\.)u?_?stage1(\$|\[|_|$)", name) or re.search(r"handshake\.(held|dst_data)(\[|\$)", name):
        return "crossing"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold buffers")
    parser.add_argument("--list", help="write each hold buffer and its class to this file")
    args = parser.parse_args()

    known, outputs = read_lef_outputs(args.lef)
    blocks = {master for master in known if master.startswith("fakeregfile")}
    components, nets = read_def(args.def_file)
    unknown = {master for master in components.values() if master not in known}
    if unknown:
        fail(f"masters with no LEF: {' '.join(sorted(unknown)[:5])}")

    driver_net = {}
    net_driver = {}
    input_net = {}
    loads = {}
    for net, pins in nets.items():
        sinks = []
        for instance, pin in pins:
            if instance == "PIN":
                sinks.append(("PIN", pin))
            elif pin in outputs[components.get(instance, "")]:
                driver_net[instance] = net
                net_driver[net] = instance
            else:
                sinks.append((instance, pin))
                input_net[instance] = net
        loads[net] = sinks

    holds = [name for name in components if plain(name).startswith(args.prefix)]
    if not holds:
        fail(f"no instance named {args.prefix}* in {args.def_file}")

    def is_buffer(instance):
        master = components.get(instance, "")
        return re.match(r"(BUF|HB)", master) is not None

    def classes_of(instance):
        found = set()
        ends = set()
        seen = set()
        todo = [instance]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            net = driver_net.get(current)
            if net is None:
                fail(f"{plain(current)} drives no net")
            for sink, pin in loads[net]:
                if sink == "PIN":
                    found.add("scan" if plain(pin).startswith("scan_out") else "other")
                    ends.add(plain(pin))
                elif is_buffer(sink):
                    todo.append(sink)
                else:
                    found.add(sink_class(sink, pin, components[sink], blocks))
                    ends.add(f"{plain(sink)}/{pin}")
        return found, ends

    # An other buffer on a port path has a port behind it or ahead of it,
    # through buffers alone.
    def from_port(instance):
        seen = set()
        while instance not in seen and is_buffer(instance):
            seen.add(instance)
            net = input_net.get(instance)
            if net is None:
                return False
            if net not in net_driver:
                return any(sink == "PIN" for sink, pin in loads[net])
            instance = net_driver[net]
        return False

    counts = Counter()
    others = Counter()
    mixed = 0
    listing = []
    for name in sorted(holds):
        found, ends = classes_of(name)
        if not found:
            fail(f"{plain(name)} reaches no load")
        chosen = next(kind for kind in CLASSES if kind in found)
        counts[chosen] += 1
        if chosen == "other":
            if from_port(name):
                others["from an input port"] += 1
            elif any("/" not in end for end in ends):
                others["to an output port"] += 1
            else:
                others["inside the block"] += 1
        mixed += len(found) > 1
        listing.append(f"{plain(name)} {components[name]} {chosen} {','.join(sorted(found))} {' '.join(sorted(ends))}")

    if args.list:
        with open(args.list, "w") as file:
            file.write("\n".join(listing) + "\n")
    print(f"hold buffers {len(holds)} in {args.def_file}")
    for kind in CLASSES:
        print(f"{kind:9s} {counts[kind]:6d}")
    for place in ("from an input port", "to an output port", "inside the block"):
        print(f"  other, {place} {others[place]}")
    print(f"reaching more than one class {mixed} (counted once, in the order above)")


if __name__ == "__main__":
    main()

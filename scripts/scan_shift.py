#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import sys
from pathlib import Path

import netlist
import runner

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
HELD = {"test_mode": 1, "scan_en": 1, "rrst_n": 1, "trst_n": 1, "mrst_n": 1}
EXTRA_CYCLES = 32


class ScanError(Exception):
    pass


class Nets:
    """Net names joined by assign statements."""

    def __init__(self, module):
        self.parent = {}
        for left, right, line in module.assigns:
            lefts, rights = self.items(left), self.items(right)
            if len(lefts) != len(rights):
                raise ScanError(f"line {line}: assign of {len(lefts)} bits from {len(rights)}")
            for one, other in zip(lefts, rights):
                self.parent[self.find(one)] = self.find(other)

    @staticmethod
    def items(text):
        text = text.strip()
        if text.startswith("{") and text.endswith("}"):
            return [netlist.net_name(item) for item in text[1:-1].split(",")]
        return [netlist.net_name(text)]

    def find(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name


def trace_chains(module, blocks):
    """Length and inversion of every chain, from scan_in[i] to scan_out[i]."""
    nets = Nets(module)
    ports = {name: (msb, lsb) for _, name, msb, lsb in module.ports}
    for port in ("scan_in", "scan_out"):
        if port not in ports or ports[port][0] is None:
            raise ScanError(f"no bus port {port}")
    msb, lsb = ports["scan_in"]
    chains = abs(msb - lsb) + 1
    scan_out = {nets.find(f"scan_out[{index}]"): index for index in range(chains)}

    # DRIVERS OF EVERY NET
    drivers = {}
    for cell_type, name, pins, _ in module.instances:
        for pin in netlist.outputs(blocks, cell_type):
            if pins.get(pin):
                net = nets.find(netlist.net_name(pins[pin]))
                drivers.setdefault(net, []).append(f"{name}/{pin}")
    for net, index in scan_out.items():
        if len(drivers.get(net, [])) != 1:
            found = ", ".join(drivers.get(net, [])[:3]) or "nothing"
            raise ScanError(f"scan_out[{index}] is driven by {found}")

    # LOADS OF EVERY NET
    # Only the pins that can carry a chain are kept: SI of a scan flop and
    # the input of a buffer or inverter.
    loads = {}
    flops = set()
    for cell_type, name, pins, _ in module.instances:
        if SCAN_FLOP.match(cell_type):
            flops.add(name)
            if "SI" not in pins or "QN" not in pins:
                raise ScanError(f"scan flop {name} has no SI or QN connection")
            loads.setdefault(nets.find(netlist.net_name(pins["SI"])), []).append(
                (name, "flop", nets.find(netlist.net_name(pins["QN"]))))
        elif BUFFER.match(cell_type) or INVERTER.match(cell_type):
            if "A" in pins and "Y" in pins:
                kind = "inverter" if INVERTER.match(cell_type) else "buffer"
                loads.setdefault(nets.find(netlist.net_name(pins["A"])), []).append(
                    (name, kind, nets.find(netlist.net_name(pins["Y"]))))

    # WALK EACH CHAIN
    results = []
    on_chain = set()
    for index in range(chains):
        net = nets.find(f"scan_in[{index}]")
        length = 0
        inverted = 0
        while net not in scan_out:
            ends = []
            stack = [(net, 0, 0)]
            seen = set()
            while stack:
                current, inversions, depth = stack.pop()
                if current in seen or depth > 200:
                    continue
                seen.add(current)
                if current in scan_out:
                    ends.append(("port", current, inversions))
                    continue
                for name, kind, output in loads.get(current, []):
                    if kind == "flop":
                        ends.append((name, output, inversions))
                    else:
                        stack.append((output, inversions + (kind == "inverter"), depth + 1))
            if not ends:
                raise ScanError(f"chain {index} stops after {length} flops")
            if len(ends) > 1:
                names = ", ".join(str(end[0]) for end in ends[:4])
                raise ScanError(f"chain {index} forks after {length} flops into {names}")
            name, net, inversions = ends[0]
            inverted += inversions
            if name == "port":
                break
            if name in on_chain:
                raise ScanError(f"chain {index} reaches {name} a second time")
            on_chain.add(name)
            length += 1
            inverted += 1
        if scan_out[net] != index:
            raise ScanError(f"scan_in[{index}] arrives at scan_out[{scan_out[net]}]")
        if length == 0:
            raise ScanError(f"chain {index} has no flops")
        results.append((length, inverted % 2))

    off_chain = flops - on_chain
    if off_chain:
        raise ScanError(f"{len(off_chain)} scan flops are on no chain, such as {sorted(off_chain)[0]}")
    return results


def bench(module, top, chains, clock):
    """Shift bench: a random stream into every chain, compared at its output."""
    cycles = 2 * max(length for length, _ in chains) + EXTRA_CYCLES
    lengths = ", ".join(str(length) for length, _ in chains)
    inverts = ", ".join(f"1'b{inverted}" for _, inverted in chains)
    lines = [
        "`timescale 1ns / 1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERT [CHAINS] = '{{{inverts}}};",
        "",
    ]
    connections = []
    for direction, name, msb, lsb in module.ports:
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        if direction == "input":
            value = HELD.get(name, 0)
            lines.append(f"  logic {width}{name} = '{value};")
        else:
            lines.append(f"  wire {width}{name};")
        connections.append(f"    .{name}({name})")
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        f"  always #2.5ns {clock} = ~{clock};",
        "",
        "  bit sent [CHAINS][CYCLES];",
        "  int compared [CHAINS];",
        "  int mismatches [CHAINS];",
        "  int cycle = 0;",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      sent[chain][0] = 1'($urandom);",
        "      scan_in[chain] = sent[chain][0];",
        "    end",
        "  end",
        "",
        "  // After rising edge t the last flop of a chain of length L holds bit t - L + 1.",
        f"  always @(negedge {clock}) begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (cycle >= LENGTH[chain] - 1) begin",
        "        compared[chain]++;",
        "        if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain])) begin",
        "          mismatches[chain]++;",
        "        end",
        "      end",
        "    end",
        "    cycle++;",
        "    if (cycle == CYCLES) begin",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        $display(\"SCAN chain %0d: %0d flops, %s, %0d bits compared, %0d mismatches\", chain,",
        "                 LENGTH[chain], INVERT[chain] ? \"inverting\" : \"not inverting\",",
        "                 compared[chain], mismatches[chain]);",
        "      end",
        "      $display(\"SCAN DONE\");",
        "      $finish;",
        "    end",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      sent[chain][cycle] = 1'($urandom);",
        "      scan_in[chain] = sent[chain][cycle];",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", cycles


def judge(log, ending, chains, cycles):
    problems = []
    if ending:
        problems.append(f"the simulator {ending}")
    seen = {}
    pattern = re.compile(r"^SCAN chain (\d+): (\d+) flops, (inverting|not inverting), "
                         r"(\d+) bits compared, (\d+) mismatches$")
    lines = log.splitlines()
    for line in lines:
        if not line.startswith("SCAN") or line == "SCAN DONE":
            continue
        match = pattern.match(line)
        if not match:
            problems.append(f"unread line {line!r}")
            continue
        seen[int(match.group(1))] = (int(match.group(2)), int(match.group(4)), int(match.group(5)))
    if "SCAN DONE" not in lines:
        problems.append("the bench did not finish")
    for index, (length, _) in enumerate(chains):
        if index not in seen:
            problems.append(f"chain {index} was not reported")
            continue
        reported, compared, mismatches = seen[index]
        if reported != length or compared != cycles - length + 1:
            problems.append(f"chain {index} reported {reported} flops and {compared} bits")
        if mismatches:
            problems.append(f"chain {index}: {mismatches} of {compared} bits wrong")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="fte")
    parser.add_argument("--clock", default="sclk")
    parser.add_argument("--model", action="append", default=[],
                        help="macro model (default tb/models/fakeregfile_32x46.sv)")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--simulator", required=True,
                        help="command with {files} and {top}, run from the project root")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    model_folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

    # CHAINS FROM THE NETLIST
    try:
        modules = netlist.read(args.netlist)
        if args.top not in modules:
            raise ScanError(f"no module {args.top}")
        module = modules[args.top]
        hierarchy = [cell for cell, _, _, _ in module.instances if cell in modules]
        if hierarchy:
            raise ScanError(f"the netlist is not flat ({hierarchy[0]})")
        blocks = netlist.kit_models(model_folder)
        chains = trace_chains(module, blocks)
        netlist.cell_models(module, blocks, work / "cells.v")
    except (OSError, UnicodeDecodeError, netlist.NetlistError, ScanError) as error:
        print(f"SCAN FAIL: {args.netlist}: {error}")
        return 1
    for index, (length, inverted) in enumerate(chains):
        print(f"chain {index}: {length} flops, {'inverting' if inverted else 'not inverting'}")

    # SIMULATION
    text, cycles = bench(module, args.top, chains, args.clock)
    (work / "scan_shift_tb.sv").write_text(text)
    files = [work / "cells.v"] + [Path(model) for model in args.model or ["tb/models/fakeregfile_32x46.sv"]]
    files += [Path(args.netlist), work / "scan_shift_tb.sv"]
    (work / "files.f").write_text("".join(f"{file}\n" for file in files))
    command = shlex.split(args.simulator.format(files=work / "files.f", top="scan_shift_tb"))
    try:
        returncode, log = runner.run(command, args.timeout)
        ending = None if returncode == 0 else f"ended with code {returncode}"
        if returncode is None:
            ending = f"ran past {args.timeout} s"
    except OSError as error:
        ending, log = f"did not start: {error}", ""
    (work / "simulation.log").write_text(log)

    problems = judge(log, ending, chains, cycles)
    for problem in problems:
        print(f"SCAN FAIL: {problem}")
    if problems:
        print(f"log in {work / 'simulation.log'}")
        return 1
    flops = sum(length for length, _ in chains)
    print(f"SCAN PASS: {len(chains)} chains, {flops} flops, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())

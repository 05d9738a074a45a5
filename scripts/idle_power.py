#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import sys
from pathlib import Path

import netlist
import runner

LIMIT_PCT = 15.0
ANNOTATION_MIN_PCT = 95.0
WINDOWS = {"search": ("search_start_ns", "search_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
ROOT = Path(__file__).resolve().parents[1]


class PowerError(Exception):
    pass


def run(command, log, timeout, env=None):
    """Run a command from the project root into a log. A crash or a time-out is an error."""
    try:
        returncode, output = runner.run(command, timeout, cwd=ROOT, env=env)
    except OSError as error:
        raise PowerError(f"{command[0]}: {error}")
    log.write_text(output)
    if returncode is None:
        raise PowerError(f"{command[0]} ran past {timeout} s, see {log}")
    if returncode != 0:
        raise PowerError(f"{command[0]} ended with code {returncode}, see {log}")
    return output


def workload(design_file, period_ps=None):
    """Bench top, files and the workload run's plusargs from the design description.

    The packages of the design come along, because the bench imports them.
    RCLK and TCLK run at period_ps where it is given, else at the first
    clock's period of the description.
    """
    design = json.loads(Path(design_file).read_text())
    bench = design["bench"]
    packages = [file for file in design["files"]
                if re.search(r"^\s*package\s+\w+", (ROOT / file).read_text(), re.M)]
    runs = [entry for entry in bench["plusargs"] if "workload" in entry] or bench["plusargs"][:1]
    if not runs:
        raise PowerError(f"{design_file} names no bench run")
    period = design["clocks"][0]["period_ns"] if period_ps is None else period_ps / 1000
    return bench["top"], packages + bench["files"], shlex.split(runs[0]) + [f"+period_ns={period:g}"]


def figures(log):
    found = {}
    for line in log.splitlines():
        match = re.match(r"^FIGURE (\w+) (\S+)$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def simulate(args, work):
    """Build the netlist with the bench, find the windows, and write one VCD for each."""
    model_folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    netlist_file = Path(args.netlist).resolve()
    top, bench_files, plusargs = workload(ROOT / args.design, args.period_ps)
    modules = netlist.read(netlist_file)
    if "fte" not in modules:
        raise PowerError(f"no module fte in {args.netlist}")
    netlist.cell_models(modules["fte"], netlist.kit_models(model_folder), work / "cells.v")

    # BUILD
    models = [str(ROOT / model) for model in args.model or ["tb/models/fakeregfile_32x46.sv"]]
    sources = [str(work / "cells.v")] + models + [str(netlist_file)]
    sources += [str(ROOT / file) for file in bench_files]
    build = shlex.split(args.verilate) + [
        "--cc", "--exe", "--build", "-j", "2", "--timing", "--trace-vcd", "--trace-underscore",
        "--prefix", "Vbench", "--top-module", top, "-Mdir", str(work / "build"),
        "-o", str(work / "simulation"), "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--x-assign", "unique", "--x-initial", "unique",
    ] + sources + [str(ROOT / "scripts" / "power_harness.cpp")]
    run(build, work / "build.log", args.timeout)

    # FIRST RUN: WINDOWS
    start_state = ["+verilator+rand+reset+2", "+verilator+seed+1"]
    log = run([str(work / "simulation")] + start_state + plusargs, work / "workload.log", args.timeout)
    found = figures(log)
    lines = [line.strip() for line in log.splitlines()]
    summary = {"netlist": args.netlist, "corner": args.corner, "period_ns": float(plusargs[-1].split("=")[1]),
               "parasitics": args.spef or "none",
               "bench": "pass" if "BENCH PASS" in lines and "BENCH FAIL" not in lines else "fail"}
    windows = []
    for name, (start, end) in WINDOWS.items():
        if start not in found or end not in found or found[end] <= found[start]:
            raise PowerError(f"the workload printed no window {start} to {end}")
        summary[name] = [found[start], found[end]]
        windows.append(f"+window={name}:{found[start]}:{found[end]}")

    # SECOND RUN: ACTIVITY
    # The same start state gives the same run, which the figures confirm.
    log = run([str(work / "simulation")] + start_state + plusargs + windows + [f"+vcd_folder={work}"],
              work / "activity.log", args.timeout)
    if figures(log) != found:
        raise PowerError("the second run printed other figures than the first")

    # POWER OF EACH WINDOW
    for name in WINDOWS:
        # The constraints read the same period as the bench ran at.
        rate = {} if args.period_ps is None else {"LINE_PERIOD": str(args.period_ps)}
        environment = dict(os.environ, **rate, POWER_NETLIST=str(netlist_file), POWER_SDC=args.sdc,
                           POWER_SPEF=args.spef, POWER_CORNER=args.corner,
                           POWER_VCD=str(work / f"{name}.vcd"), POWER_SCOPE=f"TOP/{top}/dut",
                           POWER_REPORT=str(work / f"{name}.json"))
        run(["openroad", "-no_init", "-exit", str(ROOT / "scripts" / "idle_power.tcl")],
            work / f"{name}_power.log", args.timeout, env=environment)
        (work / f"{name}.vcd").unlink()
    (work / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")


def power(report):
    """Standard-cell power and every group in mW from report_power's JSON."""
    data = json.loads(Path(report).read_text())
    groups = {}
    for key, value in data.items():
        if isinstance(value, dict) and "total" in value:
            groups[key.lower()] = float(value["total"]) * 1e3
    for name in ("sequential", "combinational", "clock", "macro", "pad", "total"):
        if name not in groups:
            raise PowerError(f"{report} has no {name} group")
    cells = groups["sequential"] + groups["combinational"] + groups["clock"]
    if abs(cells + groups["macro"] + groups["pad"] - groups["total"]) > 1e-6 + 1e-2 * groups["total"]:
        raise PowerError(f"{report}: the groups do not add up to the total")
    return cells, groups


def annotation(report):
    """Share of pins with activity from the VCD, from report_activity_annotation."""
    counts = {}
    for line in Path(report).read_text().splitlines():
        if not line.strip():
            continue
        match = re.match(r"^\s*(\w[\w ]*?)\s+(\d+)\s*$", line)
        if not match:
            raise PowerError(f"{report}: cannot read {line.strip()!r}")
        counts[match.group(1)] = int(match.group(2))
    if "vcd" not in counts or "unannotated" not in counts:
        raise PowerError(f"{report} has no vcd or unannotated count")
    total = sum(counts.values())
    return 100.0 * counts["vcd"] / total if total else 0.0


def judge(work):
    summary = json.loads((work / "summary.json").read_text())
    results = {}
    for name in WINDOWS:
        cells, groups = power(work / f"{name}.json")
        results[name] = (cells, groups, annotation(work / f"{name}.json.annotation"))

    period = f"{summary['period_ns']:g} ns" if "period_ns" in summary else "not recorded"
    print(f"netlist {summary['netlist']}, corner {summary['corner']}, parasitics {summary['parasitics']}, "
          f"RCLK and TCLK period {period}")
    print(f"{'window':<8}{'from ns':>10}{'to ns':>10}{'cells mW':>11}{'clock mW':>11}{'macro mW':>11}"
          f"{'pins %':>8}")
    for name in WINDOWS:
        cells, groups, share = results[name]
        start, end = summary[name]
        print(f"{name:<8}{start:>10.1f}{end:>10.1f}{cells:>11.4f}{groups['clock']:>11.4f}"
              f"{groups['macro']:>11.4f}{share:>8.1f}")

    if results["search"][0] <= 0:
        raise PowerError("no standard-cell power in the search window")
    ratio = 100.0 * results["idle"][0] / results["search"][0]
    print(f"idle is {ratio:.2f}% of full-search standard-cell power (limit {LIMIT_PCT:g}%)")
    problems = []
    if summary["bench"] != "pass":
        problems.append("the workload does not pass on this netlist")
    for name in WINDOWS:
        if results[name][2] < ANNOTATION_MIN_PCT:
            problems.append(f"{name}: only {results[name][2]:.1f}% of pins have activity")
    if ratio > LIMIT_PCT:
        problems.append(f"idle power at {ratio:.2f}% is over {LIMIT_PCT:g}%")
    for problem in problems:
        print(f"POWER FAIL: {problem}")
    if not problems:
        print(f"POWER PASS: idle at {ratio:.2f}% of full search")
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Idle against full-search standard-cell power")
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("--verilate", help="command that builds with Verilator's options")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--spef", default="")
    parser.add_argument("--corner", default="SS", choices=["SS", "TT"])
    parser.add_argument("--period-ps", type=int, choices=[941, 888],
                        help="RCLK and TCLK period of the lane rate (default: the design's first clock)")
    parser.add_argument("--model", action="append", default=[],
                        help="macro model (default tb/models/fakeregfile_32x46.sv)")
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--judge", metavar="FOLDER",
                        help="judge the reports of an earlier run in FOLDER and simulate nothing")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each step")
    args = parser.parse_args()

    try:
        if args.judge:
            work = Path(args.judge)
        else:
            if not args.netlist or not args.verilate:
                raise PowerError("a netlist and --verilate are needed")
            work = (ROOT / args.work).resolve()
            work.mkdir(parents=True, exist_ok=True)
            for old in ["summary.json"] + [f"{name}.json" for name in WINDOWS]:
                (work / old).unlink(missing_ok=True)
            simulate(args, work)
        passed = judge(work)
    except (OSError, KeyError, ValueError, IndexError, TypeError, netlist.NetlistError,
            PowerError) as error:
        print(f"POWER FAIL: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Writes the cell models and the file list of a testbench run on a flat netlist."""

import argparse
import os
import sys
from pathlib import Path

import netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--work", required=True, help="folder for cells.v and files.f")
    parser.add_argument("--top", default="fte")
    parser.add_argument("--before", nargs="*", default=[], help="files ahead of the netlist")
    parser.add_argument("--after", nargs="*", default=[], help="files after the netlist")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    model_folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"

    try:
        modules = netlist.read(args.netlist)
        if args.top not in modules:
            raise netlist.NetlistError(f"no module {args.top}")
        netlist.cell_models(modules[args.top], netlist.kit_models(model_folder), work / "cells.v")
    except (OSError, UnicodeDecodeError, netlist.NetlistError) as error:
        print(f"GATE FILES FAIL: {args.netlist}: {error}")
        return 1
    files = [*args.before, work / "cells.v", args.netlist, *args.after]
    missing = [str(file) for file in files if not Path(file).is_file()]
    if missing:
        print(f"GATE FILES FAIL: missing {' '.join(missing)}")
        return 1
    (work / "files.f").write_text("".join(f"{file}\n" for file in files))
    return 0


if __name__ == "__main__":
    sys.exit(main())

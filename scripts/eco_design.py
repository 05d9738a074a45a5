#!/usr/bin/env python3
"""Prints the design description with its RTL and testbench taken from a patched copy."""

import argparse
import json
import sys
from pathlib import Path


def moved(path, folder):
    for source in ("rtl/", "tb/"):
        if path.startswith(source):
            return f"{folder}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the base's design.json")
    parser.add_argument("folder", help="folder that holds the patched rtl/ and tb/")
    args = parser.parse_args()
    design = json.loads(Path(args.design).read_text())
    folder = args.folder.rstrip("/")
    design["files"] = [moved(path, folder) for path in design["files"]]
    design["bench"]["files"] = [moved(path, folder) for path in design["bench"]["files"]]
    for path in design["files"] + design["bench"]["files"]:
        if not Path(path).is_file():
            print(f"no file {path}", file=sys.stderr)
            return 1
    print(json.dumps(design, indent=2))
    return 0


if __name__ == "__main__":
    sys.exit(main())

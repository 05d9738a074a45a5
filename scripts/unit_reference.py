#!/usr/bin/env python3
"""Adds an unread scan_en input to the port list of one module.

The units of release 1.2 had no scan_en, while their clock-gated versions
take one for the gates' test enable. The copy of the old unit gets the same
input, unread, so that both sides of an equivalence proof have the same
ports.
"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--module", required=True)
    args = parser.parse_args()

    text = Path(args.source).read_text()
    header = re.search(rf"\bmodule\s+{args.module}\b", text)
    if not header:
        print(f"unit_reference: no module {args.module} in {args.source}")
        return 1
    end = re.compile(r"\n\);").search(text, header.end())
    if not end or "scan_en" in text[header.end():end.start()]:
        print(f"unit_reference: cannot add scan_en to the ports of {args.module}")
        return 1
    last = text.rfind("\n", 0, end.start()) + 1
    line = text[last:end.start()]
    code, comment = (line.split("//", 1) + [None])[:2]
    line = code.rstrip() + "," + (f"  //{comment}" if comment is not None else "")
    text = text[:last] + line + "\n  input  logic scan_en" + text[end.start():]
    Path(args.target).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())

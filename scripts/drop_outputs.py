#!/usr/bin/env python3
import argparse
import re
import sys


def drop_outputs(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise ValueError(f"module {top} has no end")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"not a port of {top}: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    new_header = f"module {top} ({', '.join(kept)});"

    body = text[header.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
        if count != 1:
            raise ValueError(f"{count} output declarations of {port}")

    return text[:header.start()] + new_header + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with outputs of the top turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output of the top, repeatable")
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            text = source.read()
        result = drop_outputs(text, args.top, args.port)
    except (OSError, ValueError) as error:
        print(f"drop_outputs: {error}", file=sys.stderr)
        return 1

    with open(args.output, "w") as target:
        target.write(result)
    print(f"{args.output}: {' '.join(args.port)} taken off {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells as instances.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="KLayout technology of the platform, with its layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout (regex)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    # The LEF paths of the technology count from the DEF's folder, which
    # would drop every via without an error. They are given in full here.
    lefdef.lef_files = args.lef
    lefdef.read_lef_with_def = False
    # Cells of the DEF stay empty until their own layouts are read.
    lefdef.macro_resolution_mode = 2

    layout = db.Layout()
    layout.dbu = technology.dbu
    layout.read(args.def_file, options)
    top = layout.top_cell()

    for path in args.gds:
        layout.read(path)

    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_ghost_cell():
            continue
        if allowed and allowed.fullmatch(cell.name):
            cell.ghost_cell = False
        else:
            missing.append(cell.name)
    if missing:
        print("no layout for: " + " ".join(sorted(missing)), file=sys.stderr)
        return 1

    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            cell.prune_cell()

    layout.write(args.out)
    print(f"{args.out}: top {top.name}, {len(list(layout.each_cell()))} cells, {top.child_instances()} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())

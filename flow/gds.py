# ============================================================================
# gds.py : merge a routed DEF with its cells' layouts into GDS
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="",
                        help="cells that may have no layout (regular expression)")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    lefdef = options.lefdef_config

    # LEF paths are given in full, since the technology file counts its own
    # from the DEF's folder
    lefdef.lef_files = args.lef
    lefdef.macro_layout_files = args.gds
    lefdef.macro_resolution_mode = 2
    lefdef.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no top cell {args.top} in {args.def_file}")

    # Every cell that is placed needs a layout of its own
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.is_ghost_cell():
            if allowed is None or not allowed.fullmatch(cell.name):
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells without layout: {', '.join(sorted(empty)[:10])}")

    # No time stamps, so that the same layout always gives the same file:
    # sign-off ties a block's verdict to its GDS by checksum
    writer = db.SaveLayoutOptions()
    writer.format = "GDS2"
    writer.gds2_write_timestamps = False
    layout.write(args.output, writer)
    print(f"gds: {args.output} written, {len(list(top.called_cells()))} cells under {args.top}")


if __name__ == "__main__":
    main()

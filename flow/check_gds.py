# ============================================================================
# check_gds.py : hand-off GDS against the cells placed in the routed DEF
# ============================================================================

import argparse
import collections
import re
import sys

import klayout.db as db


def placed_cells(def_file):
    """Count of placed instances by master, from the DEF's COMPONENTS."""
    counts = collections.Counter()
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if match:
                    counts[match.group(1)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--allow-empty", default="fakeram_.*",
                        help="cells that may have no layout (regular expression)")
    args = parser.parse_args()
    name = args.gds.rsplit("/", 1)[-1]

    faults = []
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"check: gds {name} FAIL: {str(error).splitlines()[0]}")
        return 1

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        print(f"check: gds {name} FAIL: top cells {tops}, expected {args.top}")
        return 1
    top = layout.cell(args.top)

    # Instances of each child cell, arrays counted by their members
    found = collections.Counter()
    for instance in top.each_inst():
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        found[instance.cell.name] += count

    expected = placed_cells(args.def_file)
    for master, count in sorted(expected.items()):
        if found[master] != count:
            faults.append(f"{master} placed {found[master]} times, DEF {count}")

    allowed = re.compile(args.allow_empty)
    for master in expected:
        cell = layout.cell(master)
        if cell is not None and (cell.is_empty() or cell.is_ghost_cell()) and not allowed.fullmatch(master):
            faults.append(f"{master} has no layout")

    if faults:
        print(f"check: gds {name} FAIL: {len(faults)} faults: {'; '.join(faults[:5])}")
        return 1
    print(f"check: gds {name} pass: top cell {args.top}, {sum(expected.values())} instances "
          f"of {len(expected)} cells as in the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())

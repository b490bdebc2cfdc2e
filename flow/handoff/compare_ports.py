#!/usr/bin/env python3
# ============================================================================
# compare_ports.py : top Liberty against flat timing at the ports
# ============================================================================

import argparse
import os
import sys

QUANTITIES = [
    ("input", "max", "Setup time at the inputs"),
    ("input", "min", "Hold time at the inputs"),
    ("output", "max", "Clock to output, late"),
    ("output", "min", "Clock to output, early"),
    ("cap", "", "Input pin capacitance"),
]


def read_rows(path):
    """Port figures of one session: {(kind, port, side): (value, mark)}."""
    figures = {}
    with open(path) as handle:
        for line in handle:
            row = line.rstrip("\n").split("\t")
            if row[0] == "port" and row[4] != "none":
                mark = row[5] if len(row) > 5 else ""
                figures[(row[2], row[1], row[3])] = (float(row[4]), mark)
            elif row[0] == "cap":
                figures[("cap", row[1], "")] = (float(row[2]), "")
    return figures


def compare(folder, corner):
    flat = read_rows(os.path.join(folder, "flat_%s.tsv" % corner))
    model = read_rows(os.path.join(folder, "model_%s.tsv" % corner))
    rows = []
    for kind, side, title in QUANTITIES:
        keys = sorted(key for key in flat if key[0] == kind and key[2] == side)
        missing = [key[1] for key in keys if key not in model]
        pairs = [(model[key][0] - flat[key][0], key[1], flat[key][1] or model[key][1])
                 for key in keys if key in model]
        if not pairs:
            rows.append((title, corner, 0, "-", "-", "", missing))
            continue
        worst = max(pairs, key=lambda pair: abs(pair[0]))
        mean = sum(abs(pair[0]) for pair in pairs) / len(pairs)
        sram = any(pair[2] == "sram" for pair in pairs)
        rows.append((title, corner, len(pairs), worst[0], mean, worst[1] + (" (SRAM)" if sram else ""), missing))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--corners", default="SS,FF")
    args = parser.parse_args()

    unit = {"Input pin capacitance": "fF"}
    print("%-28s %-6s %5s %12s %10s  %s" % ("quantity", "corner", "ports", "worst", "mean", "worst port"))
    failed = False
    for corner in args.corners.split(","):
        for title, corner, count, worst, mean, port, missing in compare(args.folder, corner):
            scale = unit.get(title, "ps")
            if count == 0:
                print("%-28s %-6s %5d %12s %10s  %s" % (title, corner, 0, "-", "-", "no figures"))
                failed = True
                continue
            print("%-28s %-6s %5d %+9.2f %s %7.2f %s  %s" % (title, corner, count, worst, scale, mean, scale, port))
            if missing:
                print("    %d ports without an arc in the model: %s" % (len(missing), " ".join(missing[:8])))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

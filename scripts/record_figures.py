#!/usr/bin/env python3
# ============================================================================
# record_figures.py : recorded sign-off figures into runs/signoff.csv
# ============================================================================

import argparse
import csv
import json
import pathlib
import sys


def recorded(report):
    figures = {}
    for check in report.get("checks", {}).values():
        for name, item in (check.get("figures") or {}).items():
            if isinstance(item, dict) and item.get("recorded"):
                figures[name] = item["value"]
    return figures


def main():
    parser = argparse.ArgumentParser(description="Replace a level's rows of the sign-off record with a run's figures.")
    parser.add_argument("level")
    parser.add_argument("reports", type=pathlib.Path, nargs="+",
                        help="report.json of the run, or of --only runs on one layout")
    parser.add_argument("--csv", type=pathlib.Path, default=pathlib.Path("runs/signoff.csv"))
    args = parser.parse_args()

    figures = {}
    for path in args.reports:
        found = recorded(json.loads(path.read_text()))
        if not found:
            sys.exit("record_figures: no recorded figure in %s" % path)
        figures.update(found)

    with args.csv.open() as handle:
        rows = [row for row in csv.DictReader(handle) if row["name"] != args.level]
    for name, value in figures.items():
        rows.append({"name": args.level, "figure": name, "value": "%.6g" % value})
    rows.sort(key=lambda row: (row["name"], row["figure"]))

    with args.csv.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print("record_figures: %d figures of %s" % (len(figures), args.level))


if __name__ == "__main__":
    main()

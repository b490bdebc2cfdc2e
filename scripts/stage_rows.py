#!/usr/bin/env python3
# ============================================================================
# stage_rows.py : run-table rows from a level's stage reports
# ============================================================================

import argparse
import datetime
import pathlib
import re
import sys

STAGES = ["place", "cts", "grt", "final"]


def metrics(path):
    figures = {}
    for line in path.read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            figures[parts[0]] = parts[1]
    return figures


def last_overflow(log):
    found = re.findall(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks", log)
    if not found:
        return "0"
    return found[-1][1]


def router_markers(log):
    found = re.findall(r"post_(?:route|eco): (\d+) router markers left", log)
    if not found:
        sys.exit("stage_rows: no router marker count in the route log")
    return found[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("commit")
    parser.add_argument("build", type=pathlib.Path)
    args = parser.parse_args()

    today = datetime.date.today().isoformat()
    logs = args.build / "logs"
    for stage in STAGES:
        report = args.build / "reports" / f"{stage}.metrics"
        if not report.exists():
            sys.exit(f"stage_rows: {report} is missing")
        figures = metrics(report)
        overflow = figures.get("overflow", "-")
        drc = "-"
        if stage == "grt":
            overflow = last_overflow((logs / "grt.log").read_text())
        if stage == "final":
            route_log = (logs / "route.log").read_text()
            overflow = last_overflow(route_log)
            drc = router_markers(route_log + (logs / "eco.log").read_text())
        row = [f"{args.run}_{stage}", today, args.commit, stage,
               "%.1f" % float(figures["wns"]), "%.1f" % float(figures["tns"]),
               "%.1f" % float(figures["hold_wns"]), overflow, drc,
               "%.1f" % float(figures["area"]), figures["cells"]]
        print(",".join(row))


if __name__ == "__main__":
    main()

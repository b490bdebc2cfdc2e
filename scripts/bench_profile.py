#!/usr/bin/env python3
# ============================================================================
# bench_profile.py : CPU profile of the bench runs by module
# ============================================================================
"""Profile each bench run of the sign-off build with perf and share the
samples out by design module and evaluation region."""

import argparse
import json
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

CLASS = re.compile(r"^V\w+?_(\w+?)___(act|nba|ico|stl)_(sequent|comb)")
ROOT = re.compile(r"^V\w+?___024root___(eval_triggers|eval_act|eval_nba|eval|act|nba)")
CPU = re.compile(r"cpu ([0-9.]+) s")
CYCLES = re.compile(r"SIGNOFF clock core_clk \S+ ([0-9]+)")


def runs_of(design):
    settings = json.loads(Path(design).read_text())
    return settings["bench"]["plusargs"], settings["clocks"][0]["period_ns"]


def demangle(names):
    result = subprocess.run(["c++filt"], input="\n".join(names), capture_output=True, text=True, check=True)
    return result.stdout.splitlines()


def profile(binary, plusargs, period, folder):
    data = Path(folder) / "perf.data"
    command = ["perf", "record", "-q", "-F", "997", "-o", str(data), "--", binary,
               "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
    run = subprocess.run(command, capture_output=True, text=True)
    output = run.stdout + run.stderr
    if run.returncode != 0 or "BENCH PASS" not in output:
        sys.exit(f"bench_profile: run {plusargs} failed or did not print BENCH PASS")
    cpu = CPU.search(output)
    cycles = CYCLES.search(output)
    if not cpu or not cycles:
        sys.exit(f"bench_profile: no cpu time or clock count in the output of {plusargs}")
    report = subprocess.run(["perf", "report", "-i", str(data), "--no-children", "--sort", "symbol",
                             "-g", "none", "--stdio"], capture_output=True, text=True, check=True).stdout
    rows = []
    for line in report.splitlines():
        fields = line.split()
        if len(fields) >= 3 and fields[0].endswith("%") and fields[1] == "[.]":
            rows.append((float(fields[0][:-1]), fields[2]))
    if not rows:
        sys.exit(f"bench_profile: perf read no samples for {plusargs}")
    names = demangle([name for _, name in rows])
    return float(cpu.group(1)), int(cycles.group(1)), list(zip([share for share, _ in rows], names))


def group(name):
    match = CLASS.match(name)
    if match:
        module = "top level" if match.group(1).strip("_") == "024root" else match.group(1)
        region = "active" if match.group(2) == "act" else "non-blocking"
        return module, region
    match = ROOT.match(name)
    if match:
        return "scheduler", {"eval_triggers": "triggers", "eval_act": "active", "act": "active"}.get(
            match.group(1), "non-blocking")
    return "runtime and testbench", "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="bench binary built by the sign-off run")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    total_cpu = 0.0
    total_sim = 0
    shares = defaultdict(float)
    print(f"{'Run':<22}{'Cycles':>10}{'CPU s':>8}{'Cycles per s':>14}")
    with tempfile.TemporaryDirectory() as folder:
        runs, period = runs_of(args.design)
        for plusargs in runs:
            cpu, simulated, rows = profile(args.bench, plusargs, period, folder)
            total_cpu += cpu
            total_sim += simulated
            print(f"{plusargs:<22}{simulated:>10}{cpu:>8.2f}{simulated / cpu:>14.0f}")
            for share, name in rows:
                shares[group(name)] += share * cpu / 100.0
    print(f"{'all':<22}{total_sim:>10}{total_cpu:>8.2f}{total_sim / total_cpu:>14.0f}")
    print()
    print(f"{'Module':<26}{'Region':<14}{'CPU s':>8}{'Share':>8}")
    for (module, region), seconds in sorted(shares.items(), key=lambda item: -item[1]):
        if seconds >= 0.005 * total_cpu:
            print(f"{module:<26}{region:<14}{seconds:>8.2f}{100 * seconds / total_cpu:>7.1f}%")
    rest = sum(seconds for seconds in shares.values() if seconds < 0.005 * total_cpu)
    print(f"{'below 0.5% each':<26}{'':<14}{rest:>8.2f}{100 * rest / total_cpu:>7.1f}%")


if __name__ == "__main__":
    main()

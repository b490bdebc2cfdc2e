#!/usr/bin/env python3
# ============================================================================
# design_files.py : writes design.json and designs/bdp_tile.json
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

BENCH_TOP = "shiraz_bdp_tb"
BENCH_FILE = "tb/shiraz_bdp_tb.sv"
SRAM = "fakeram_256x128"

# Used until the testbench names its own tests
PLANNED_TESTS = [
    "workload", "backpressure", "six_sweeps", "corner_values", "sweep_limits", "malformed",
    "registers", "core_reset", "cfg_reset", "both_resets", "parallel_layers",
]

COMMON = {
    "inc": [],
    "spec": "doc/specification.rst",
    "model": "model/bdp_model.py",
    "platform": "asap7",
    "goal": {"figure": "bench_max_job_cycles", "claimed": None},
    "lineage": {"kind": "own", "documents": ["Shiraz-BDP requirements", "Shiraz-BDP architecture plan"]},
}


# ----------------------------------------------------------------------------
# Source scan
# ----------------------------------------------------------------------------

def code_of(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def scan_sources():
    """{name: (path, kind, words)} of every module and package under rtl/."""
    units = {}
    for path in sorted((ROOT / "rtl").rglob("*.sv")):
        code = code_of(path.read_text())
        words = set(re.findall(r"\b\w+\b", code))
        for kind, name in re.findall(r"^\s*(module|package)\s+(?:automatic\s+)?(\w+)", code, re.M):
            units[name] = (path.relative_to(ROOT).as_posix(), kind, words)
    return units


def closure(units, top):
    """The files that top needs, packages first, then in folder order."""
    wanted, waiting = set(), [top]
    while waiting:
        name = waiting.pop()
        if name in wanted or name not in units:
            continue
        wanted.add(name)
        waiting += [other for other in units if other != name and other in units[name][2]]
    packages = sorted({units[name][0] for name in wanted if units[name][1] == "package"})
    modules = sorted({units[name][0] for name in wanted if units[name][1] == "module"} - set(packages))
    return packages + modules


def bench_tests():
    path = ROOT / BENCH_FILE
    if not path.exists():
        return PLANNED_TESTS
    code = code_of(path.read_text())
    block = re.search(r"\bcase\s*\(\s*test_name\s*\)(.*?)\bendcase\b", code, re.S)
    found = re.findall(r'^\s*"(\w+)"\s*:', block[1], re.M) if block else []
    return found or PLANNED_TESTS


def bench_files():
    """The testbench's own files, the file with its top last."""
    others = sorted(path.relative_to(ROOT).as_posix() for path in (ROOT / "tb").glob("*.sv"))
    return [name for name in others if name != BENCH_FILE] + [BENCH_FILE]


# ----------------------------------------------------------------------------
# Designs
# ----------------------------------------------------------------------------

def bench(files, instance=None):
    table = {
        "top": BENCH_TOP,
        "files": files,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "plusargs": [f"+test={name}" for name in bench_tests()],
    }
    if instance:
        table["instance"] = instance
    return table


def top_design(units):
    return {
        "top": "shiraz_bdp",
        "files": closure(units, "shiraz_bdp"),
        "clocks": [
            {"port": "core_clk", "period_ns": 0.74, "target_ns": 0.74},
            {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0},
        ],
        "reset": {"port": "core_rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": False}],
        "bench": bench(bench_files()),
        "macros": [SRAM, "bdp_tile"],
        "flow": {"config": "flow/flow.mk", "sdc": ["constraints/shiraz_bdp_func.sdc"]},
        **COMMON,
    }


def tile_design(units):
    tile_files = closure(units, "bdp_tile")
    rest = [name for name in closure(units, "shiraz_bdp") if name not in tile_files]
    return {
        "top": "bdp_tile",
        "files": tile_files,
        "clocks": [{"port": "core_clk", "period_ns": 0.74, "target_ns": 0.74}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": bench(rest + bench_files(), "dut.u_tile_0"),
        "macros": [SRAM],
        "flow": {"config": "flow/flow.mk", "sdc": ["constraints/bdp_tile_func.sdc"]},
        **COMMON,
    }


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write the design descriptions from the sources.")
    parser.add_argument("--check", action="store_true", help="fail if a written file is out of date")
    parser.add_argument("--files", metavar="LEVEL", help="print the RTL files of a level and stop")
    args = parser.parse_args()

    units = scan_sources()
    if args.files:
        if args.files not in units:
            sys.exit(f"design_files: no module {args.files} under rtl/")
        print("\n".join(closure(units, args.files)))
        return

    stale = []
    for path, design in ((ROOT / "design.json", top_design(units)), (ROOT / "designs/bdp_tile.json", tile_design(units))):
        text = json.dumps(design, indent=2) + "\n"
        if path.exists() and path.read_text() == text:
            continue
        if args.check:
            stale.append(path.relative_to(ROOT).as_posix())
        else:
            path.parent.mkdir(exist_ok=True)
            path.write_text(text)
    if stale:
        sys.exit(f"design_files: out of date, run make design: {', '.join(stale)}")


if __name__ == "__main__":
    main()

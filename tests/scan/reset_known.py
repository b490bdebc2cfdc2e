#!/usr/bin/env python3
# ============================================================================
# reset_known.py : four-state reset and idle run of a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gate_netlist

BENCH = Path(__file__).resolve().parent / "reset_known_tb.sv"
BENCH_TOP = "reset_known_tb"


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from X, idle, and check its control outputs.")
    parser.add_argument("netlist", help="netlist of the level to check")
    parser.add_argument("--tile-netlist", help="the tile's netlist, needed at the top")
    parser.add_argument("--sram-model", default="tests/models/fakeram_256x128.sv")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulate", required=True, help="simulator command with {top}, {files} and {args}")
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--idle", type=int, default=400, help="core_clk cycles checked after reset")
    args = parser.parse_args()

    for path in [args.netlist, args.tile_netlist]:
        if path and not Path(path).exists():
            sys.exit(f"reset check: FAIL, {path} is missing")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    text = Path(args.netlist).read_text()
    level = "shiraz_bdp" if re.search(r"^module\s+shiraz_bdp\b", text, re.M) else "bdp_tile"
    if not re.search(rf"^module\s+{level}\b", text, re.M):
        sys.exit(f"reset check: FAIL, {args.netlist} holds neither bdp_tile nor shiraz_bdp")

    # Sources, with the tile netlist and the SRAM model at the top
    sources = [Path(args.netlist)]
    if level == "shiraz_bdp":
        if not args.tile_netlist:
            sys.exit("reset check: FAIL, the top needs --tile-netlist")
        sources = [Path(args.tile_netlist), Path(args.netlist), Path(args.sram_model)]
    sources.append(BENCH)
    originals, copies = gate_netlist.prepare_models(args.cell_models, work / "cells")
    libraries = [file for file in originals if "_SEQ_" not in file.name] + copies
    file_list = work / "reset.f"
    gate_netlist.write_file_list(file_list, libraries, sources, {"LEVEL_TOP": int(level == "shiraz_bdp")})

    code, log, seconds = gate_netlist.simulate(args.simulate, BENCH_TOP, file_list, [f"+idle={args.idle}"],
                                               work / "reset.log")

    # Results
    print(f"reset check: {level} from {args.netlist}, {args.idle} idle cycles, {seconds:.0f} s")
    outputs = re.findall(r"^output (\S+) unknown_cycles (\d+) last_unknown (-?\d+) final (\S+)", log, re.M)
    failed = 0
    for name, unknown, last, final in outputs:
        good = int(unknown) == 0
        failed += 0 if good else 1
        note = "known" if good else f"unknown in {unknown} cycles, last at cycle {last}"
        print(f"  {name:20s} {note}, ends at {final}: {'pass' if good else 'FAIL'}")
    data = re.search(r"^data outputs unknown (\d+) of (\d+) bits", log, re.M)
    if data:
        print(f"  data outputs (not checked): {data.group(1)} of {data.group(2)} bits unknown at the end")

    # Expected fail: without reset some control output must stay unknown
    code_control, log_control, seconds_control = gate_netlist.simulate(
        args.simulate, BENCH_TOP, file_list, [f"+idle={args.idle}", "+no_reset"], work / "no_reset.log")
    unknown = re.findall(r"^output (\S+) unknown_cycles [1-9]", log_control, re.M)
    shown = code_control != 0 and len(unknown) > 0
    print(f"  expected fail: without reset {len(unknown)} control outputs unknown, {seconds_control:.0f} s: "
          f"{'detected' if shown else 'NOT DETECTED, the simulator does not keep unknowns'}")

    print(f"reset check: {len(outputs) - failed} passed, {failed} failed")
    if not outputs or failed or code != 0 or not shown:
        print(f"reset check: FAIL, log {work / 'reset.log'}")
        sys.exit(1)
    print("reset check: PASS")


if __name__ == "__main__":
    main()

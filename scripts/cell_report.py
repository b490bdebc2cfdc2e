#!/usr/bin/env python3
# ============================================================================
# cell_report.py : cell counts and area of synthesized netlists
# ============================================================================

import argparse
import collections
import gzip
import os
import re
from pathlib import Path

LIB_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
SLVT_LIMIT = 0.35


def liberty_areas():
    """{cell: area in um2} of the slow-corner cell libraries and the SRAM."""
    areas = {}
    for path in sorted(LIB_DIR.glob("asap7sc7p5t_*_SS_nldm_*.lib*")) + [LIB_DIR / "fakeram_256x128.lib"]:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as text:
            cell = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found[1]
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found[1])
    return areas


def instances(netlist):
    """Cell names of the top module's instances, one per instance."""
    text = Path(netlist).read_text()
    return re.findall(r"^\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?\\?[\w.\[\]$/]+\s*\(", text, re.M)


def kind_of(cell, macros):
    if cell in macros:
        return "macros"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "flops"
    if re.match(r"(BUF|HB\d)", cell):
        return "buffers"
    if cell.startswith("INV"):
        return "inverters"
    if cell.startswith(("TIE", "TAPCELL", "FILLER", "DECAP")):
        return "ties"
    if cell.startswith("ICG"):
        return "clock_gates"
    return "logic"


def vt_of(cell):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return found[1] if found else None


def main():
    parser = argparse.ArgumentParser(description="Count the cells of synthesized netlists.")
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    parser.add_argument("--macros", default="fakeram_256x128,bdp_tile")
    args = parser.parse_args()

    macros = set(args.macros.split(","))
    areas = liberty_areas()
    columns = ["cells", "logic", "flops", "buffers", "inverters", "clock_gates", "ties", "macros", "slvt_pct", "area_um2"]
    print(f"{'level':<12}" + "".join(f"{name:>12}" for name in columns))
    over = []
    for entry in args.netlists:
        level, netlist = entry.split("=", 1)
        cells = [cell for cell in instances(netlist) if cell in areas or cell in macros]
        counts = collections.Counter(kind_of(cell, macros) for cell in cells)
        standard = [cell for cell in cells if cell not in macros]
        slvt = sum(vt_of(cell) == "SL" for cell in standard) / max(len(standard), 1)
        area = sum(areas.get(cell, 0.0) for cell in standard)
        row = [len(standard), counts["logic"], counts["flops"], counts["buffers"], counts["inverters"],
               counts["clock_gates"], counts["ties"], counts["macros"], f"{100 * slvt:.1f}", f"{area:.1f}"]
        print(f"{level:<12}" + "".join(f"{value:>12}" for value in row))
        if slvt > SLVT_LIMIT:
            over.append(level)
    print("area: standard cells at the slow corner, macros excluded; cells: standard cells only")
    if over:
        raise SystemExit(f"cell_report: SLVT share over {100 * SLVT_LIMIT:.0f}% in {', '.join(over)}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# unit_cells.py : cells and registers by unit, synthesized and routed
# ============================================================================

import argparse
import collections
import gzip
import re
import sys
import textwrap
from pathlib import Path

from cell_report import LIB_DIR, kind_of

# Units by instance prefix
TILE_UNITS = [
    ("``tile_seq``",             r"u_seq\."),
    ("``tile_lane`` (x4)",       r"g_lane\[\d+\]\.u_lane\."),
    ("``tile_acc``",             r"u_acc\."),
    ("``tile_normrot``",         r"u_normrot\."),
    ("``tile_norms``",           r"u_norms\."),
    ("``tile_refbuf`` (x2)",     r"g_refbuf\[\d+\]\.u_refbuf\."),
    ("``tile_colbuf`` (x2)",     r"g_colbuf\[\d+\]\.u_colbuf\."),
    ("``tile_wb``",              r"u_wb\."),
    ("``tile_memif``",           r"u_memif\."),
    ("Job port registers",       r"[A-Za-z][\w\[\]]*\$"),
]

TOP_UNITS = [
    ("``chan_feeder``",          r"u_chan_feeder\."),
    ("``job_dispatch``",         r"u_job_dispatch\."),
    ("``bank_port`` (x8)",       r"u_bank_port_\d+\."),
    ("``wgt_gather``",           r"u_wgt_gather\."),
    ("``csr_port``",             r"u_csr_port\."),
    ("``csr_regs``",             r"u_csr_regs\."),
    ("Reset synchronizers",      r"u_(core|cfg)_reset_sync\.|tile_reset_(stage|n)\$"),
]

LEVELS = {"bdp_tile": TILE_UNITS, "shiraz_bdp": TOP_UNITS}
MACROS = {"fakeram_256x128", "bdp_tile"}

TIES = "Tie cells"
PORT_BUFFERS = "Port buffers"
UNASSIGNED = "Not assigned"

# Cells added by layout
LAYOUT_ROWS = [
    ("Clock tree",               r"clkbuf|clkload|sram_clock_buffer"),
    ("Repair buffers",           r"rebuffer|load_slew|max_length|split\d|wire\d|input\d|output\d"),
    ("Hold buffers",             r"hold\d|eco_hold"),
]
TAPS = "Taps and end caps (not in total)"
TAP_NAMES = re.compile(r"TAP_TAPCELL|PHY_EDGE_ROW|TAPCELL")
FILL_CELLS = re.compile(r"(FILLER|DECAP)")

# Timing repair rebuilds logic under new names; it is counted with the
# unit it feeds, like the synthesized logic.
RESTRUCTURED = re.compile(r"remap\d+$")
TIE_NAME = re.compile(r".*_\d+$")

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign"}
PORT = re.compile(r"\s*(?:input|output|inout)\s+(?:\[[^\]]*\]\s*)?(\w+)")
INSTANCE = re.compile(r"\s*(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(")
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def output_pins():
    """{cell: set of output pin names} from the slow-corner libraries."""
    outputs = collections.defaultdict(set)
    paths = sorted(LIB_DIR.glob("asap7sc7p5t_*_SS_nldm_*.lib*")) + [LIB_DIR / "fakeram_256x128.lib"]
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as text:
            cell = pin = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell, pin = found[1], None
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)", line)
                if found:
                    pin = found[1]
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell and pin and found[1] == "output":
                    outputs[cell].add(pin)
    if not outputs:
        sys.exit(f"unit_cells: no cell library under {LIB_DIR}")
    return outputs


def nets_of(text):
    text = text.strip().strip("{}")
    nets = []
    for token in text.split(","):
        token = token.strip().lstrip("\\").strip()
        if token and "'" not in token:
            nets.append(token)
    return nets


def read_netlist(path):
    """Instances and port names of the netlist's only module, fill left out."""
    instances = []
    ports = set()
    with open(path) as text:
        block = None
        for line in text:
            if block is None:
                found = PORT.match(line)
                if found:
                    ports.add(found[1])
                    continue
                found = INSTANCE.match(line)
                if not found or found[1] in KEYWORDS:
                    continue
                if FILL_CELLS.match(found[1]):
                    continue
                block = [line]
            else:
                block.append(line)
            if block[-1].rstrip().endswith(");"):
                whole = "".join(block)
                block = None
                found = INSTANCE.match(whole)
                pins = {pin: nets_of(nets) for pin, nets in PIN.findall(whole[found.end():])}
                instances.append(Instance(found[1], found[2].lstrip("\\"), pins))
    if not instances:
        sys.exit(f"unit_cells: no instances in {path}")
    return instances, ports


def unit_of(name, units):
    for label, pattern in units:
        if re.match(pattern, name):
            return label
    return None


def layout_row(name):
    for label, pattern in LAYOUT_ROWS:
        if re.match(pattern, name):
            return label
    return None


def assign(instances, ports, units, outputs, known):
    """{name: label} for every standard cell, by name or by the registers it feeds.

    known holds labels from an earlier netlist of the same design, so that
    routed cells keep the unit they had after synthesis.
    """
    drivers = {}
    loads = collections.defaultdict(list)
    for inst in instances:
        for pin, nets in inst.pins.items():
            for net in nets:
                if pin in outputs.get(inst.cell, ()):
                    drivers[net] = inst.name
                else:
                    loads[net].append(inst.name)

    by_name = {inst.name: inst for inst in instances}
    labels = {}
    for inst in instances:
        if inst.cell in MACROS:
            labels[inst.name] = unit_of(inst.name, units)
        elif inst.name in known:
            labels[inst.name] = known[inst.name]
        elif inst.cell.startswith("TIE"):
            labels[inst.name] = TIES
        elif "." in inst.name or kind_of(inst.cell, MACROS) == "flops":
            labels[inst.name] = unit_of(inst.name, units)
            if labels[inst.name] is None:
                sys.exit(f"unit_cells: {inst.name} ({inst.cell}) belongs to no unit")

    fanout = {}
    fanin = {}
    for inst in instances:
        fanout[inst.name] = [load for pin, nets in inst.pins.items() if pin in outputs.get(inst.cell, ())
                             for net in nets for load in loads[net]]
        fanin[inst.name] = [drivers[net] for pin, nets in inst.pins.items()
                            if pin not in outputs.get(inst.cell, ()) for net in nets if net in drivers]

    # Backward from the loads, then forward from the drivers for cells that
    # feed only ports or tile pins
    for edges in (fanout, fanin):
        derived = {}
        for start in by_name:
            if start in labels or start in derived:
                continue
            stack = [(start, False)]
            visiting = set()
            while stack:
                name, done = stack.pop()
                if done:
                    votes = collections.Counter()
                    for other in edges[name]:
                        label = labels.get(other) or derived.get(other)
                        if label and label != TIES:
                            votes[label] += 1
                    derived[name] = votes.most_common(1)[0][0] if votes else None
                    visiting.discard(name)
                    continue
                if name in derived or name in labels or name in visiting:
                    continue
                visiting.add(name)
                stack.append((name, True))
                for other in edges[name]:
                    if other not in labels and other not in derived and other not in visiting:
                        stack.append((other, False))
        for name, label in derived.items():
            if label:
                labels[name] = label

    # Buffers that only drive ports, such as the scan outputs before the
    # chains are stitched
    for inst in instances:
        if inst.name not in labels and inst.cell not in MACROS:
            driven = [net.split("[")[0] for pin, nets in inst.pins.items()
                      if pin in outputs.get(inst.cell, ()) for net in nets]
            if driven and all(net in ports for net in driven):
                labels[inst.name] = PORT_BUFFERS

    return {inst.name: labels.get(inst.name) or UNASSIGNED for inst in instances if inst.cell not in MACROS}


def count(instances, labels, layout):
    cells = collections.Counter()
    registers = collections.Counter()
    for inst in instances:
        if inst.cell in MACROS:
            continue
        row = layout.get(inst.name, labels[inst.name])
        cells[row] += 1
        if kind_of(inst.cell, MACROS) == "flops":
            registers[row] += 1
    return cells, registers


def level_table(level, units, build, outputs):
    synthesized, ports = read_netlist(build / level / "synth.v")
    synth_labels = assign(synthesized, ports, units, outputs, {})
    synth_names = set(synth_labels)

    routed, ports = read_netlist(build / level / "final.v")
    layout = {}
    for inst in routed:
        if inst.cell in MACROS or inst.name in synth_names:
            continue
        if TAP_NAMES.match(inst.name):
            layout[inst.name] = TAPS
        elif layout_row(inst.name):
            layout[inst.name] = layout_row(inst.name)
        elif inst.cell.startswith("TIE") and TIE_NAME.match(inst.name):
            continue
        elif not RESTRUCTURED.match(inst.name) and not unit_of(inst.name, units):
            sys.exit(f"unit_cells: {level}: layout cell {inst.name} ({inst.cell}) fits no row")
    routed_labels = assign(routed, ports, units, outputs, synth_labels)

    synth_cells, synth_registers = count(synthesized, synth_labels, {})
    routed_cells, routed_registers = count(routed, routed_labels, layout)
    macros = collections.Counter(inst.cell for inst in routed if inst.cell in MACROS)

    rows = [label for label, _ in units] + [TIES]
    for row in (PORT_BUFFERS, UNASSIGNED):
        if synth_cells[row] or routed_cells[row]:
            rows.append(row)
    table = []
    for row in rows:
        table.append((row, synth_cells[row], synth_registers[row], routed_cells[row], routed_registers[row]))
    for row, _ in LAYOUT_ROWS:
        table.append((row, None, None, routed_cells[row], routed_registers[row]))

    total_synth = sum(synth_cells.values())
    total_routed = sum(value for row, value in routed_cells.items() if row != TAPS)
    total = ("Total", total_synth, sum(synth_registers.values()), total_routed,
             sum(value for row, value in routed_registers.items() if row != TAPS))
    if sum(row[1] or 0 for row in table) != total_synth or sum(row[3] for row in table) != total_routed:
        sys.exit(f"unit_cells: {level}: rows do not add up to the netlist")
    return table, total, (TAPS, None, None, routed_cells[TAPS], 0), macros


def number(value):
    return "-" if value is None else f"{value:,}"


def render(level, table, total, taps, macros, run):
    widths = (34, 11, 9, 9, 9)
    rule = "  ".join("=" * width for width in widths)
    head = ("Unit", "Synthesized", "Registers", "Routed", "Registers")
    lines = [rule, "  ".join(f"{text:<{width}}" for text, width in zip(head, widths)).rstrip(), rule]
    for row in table + [total, taps]:
        label, *values = row
        cells = [f"{label:<{widths[0]}}"] + [f"{number(value):>{width}}" for value, width in zip(values, widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    macro_text = " and ".join(f"{count} ``{cell}``" for cell, count in sorted(macros.items()))
    intro = (f"The cells and registers of ``{level}`` by unit are listed below, from the synthesized "
             f"and the routed netlists of run ``{run}``. Fill cells are left out, and taps and end caps "
             f"are not in the total.")
    if macro_text:
        intro += f" The {macro_text} macros are not counted."
    return "\n".join(textwrap.wrap(intro, 78) + [""] + lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Count cells and registers by unit at each level.")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--run", default="first_pass")
    parser.add_argument("--levels", default="bdp_tile,shiraz_bdp")
    parser.add_argument("-o", "--output", type=Path)
    args = parser.parse_args()

    outputs = output_pins()
    parts = [f".. Generated by scripts/unit_cells.py from the synthesized and routed netlists of run {args.run}.",
             "   Do not edit; run the script again instead.", ""]
    for level in args.levels.split(","):
        table, total, taps, macros = level_table(level, LEVELS[level], args.build, outputs)
        parts.append(render(level, table, total, taps, macros, args.run))
    text = "\n".join(parts)
    if args.output:
        args.output.write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()

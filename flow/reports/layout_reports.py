#!/usr/bin/env python3
# ============================================================================
# layout_reports.py : layout figures of a level against their limits
# ============================================================================

import argparse
import os
import statistics
import subprocess
import sys
import time

REPORT_DIR = os.path.dirname(os.path.abspath(__file__))
FLOW_DIR = os.path.dirname(REPORT_DIR)
ROOT_DIR = os.path.dirname(FLOW_DIR)


class SessionFailed(Exception):
    pass


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(options, script, name, settings):
    """Runs one report script in the layout program and returns its rows."""
    sessions = os.path.join(options.reports, "sessions")
    os.makedirs(sessions, exist_ok=True)
    data = os.path.join(sessions, name + ".tsv")
    log = os.path.join(sessions, name + ".log")
    if os.path.exists(data):
        os.remove(data)
    env = dict(os.environ)
    env.update(FLOW_DIR=FLOW_DIR, LEVEL=options.level, RESULTS=os.path.dirname(options.reports),
               THREADS=str(options.threads), REPORT_DATA=data)
    env.update(settings)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run([options.pnr, "-exit", os.path.join(REPORT_DIR, script)],
                                stdout=handle, stderr=subprocess.STDOUT, env=env, cwd=sessions)
    print("%s: %s took %d s" % (options.command, name, time.time() - start))
    if result.returncode != 0 or not os.path.exists(data):
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        raise SessionFailed("%s ended with %d, see %s\n    %s" % (name, result.returncode, log, "\n    ".join(tail)))
    with open(data) as handle:
        return [line.rstrip("\n").split("\t") for line in handle if line.strip()]


def stage_file(build, stage, suffix):
    return os.path.join(build, stage + suffix)


def level_settings(options, corner, mode):
    """Database, parasitics, constraints and block views of the level."""
    settings = {"REPORT_DB": require(stage_file(options.build, options.stage, ".odb")),
                "REPORT_CORNER": corner,
                "REPORT_SDC": require(sdc_file(options, options.level, mode))}
    if options.parasitics == "spef":
        settings["REPORT_SPEF"] = "{} " + require(stage_file(options.build, options.stage, ".spef"))
    if options.level != options.block:
        settings["REPORT_BLOCK_LIBS"] = require(os.path.join(options.block_views,
                                                             "%s_%s.lib" % (options.block, corner)))
    return settings


def sdc_file(options, level, mode):
    return os.path.join(options.sdc_dir, "%s_%s.sdc" % (level, mode))


def require(path):
    if not os.path.exists(path):
        raise SessionFailed("missing input %s" % path)
    return path


def rows_of(rows, kind):
    return [row[1:] for row in rows if row[0] == kind]


# ----------------------------------------------------------------------------
# Report text
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, options, title):
        self.options = options
        self.title = title
        self.lines = []
        self.read = {}
        self.notes = {}
        self.faults = []

    def note_read(self, rows, context=""):
        """Files read, each once, with the sessions that read it."""
        for kind, what in rows_of(rows, "read"):
            entry = "%-10s %s" % (kind, what)
            # The kit's files carry no date
            if os.path.exists(what) and os.path.getmtime(what) > 86400:
                stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(what)))
                entry += " (%s)" % stamp
            contexts = self.read.setdefault(entry, [])
            if context and context not in contexts:
                contexts.append(context)
        for line, in rows_of(rows, "note"):
            contexts = self.notes.setdefault(line.strip(), [])
            if context and context not in contexts:
                contexts.append(context)

    def add(self, *lines):
        self.lines.extend(lines)

    def table(self, header, rows):
        widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
        for row in [header] + rows:
            self.lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())

    def fail(self, text):
        self.faults.append(text)

    def write(self, name, head=()):
        os.makedirs(self.options.reports, exist_ok=True)
        path = os.path.join(self.options.reports, name)
        text = list(head) + ([""] if head else [])
        text += ["%s of %s" % (self.title, self.options.level),
                "=" * len("%s of %s" % (self.title, self.options.level)), "",
                "Inputs read:"]
        text += ["  %s%s" % (entry, "  [%s]" % ", ".join(contexts) if contexts else "")
                 for entry, contexts in self.read.items()]
        if self.notes:
            text += ["", "Timer warnings while the constraints were read:"]
            text += ["  %s%s" % (line, "  [%s]" % ", ".join(contexts) if contexts else "")
                     for line, contexts in self.notes.items()]
        text += [""] + self.lines + [""]
        if self.faults:
            text += ["Result: FAIL"] + ["  " + fault for fault in self.faults]
        else:
            text += ["Result: PASS"]
        with open(path, "w") as handle:
            handle.write("\n".join(text) + "\n")
        print("%s: %s written, %s" % (self.options.command, path, "FAIL" if self.faults else "PASS"))
        for fault in self.faults:
            print("  " + fault)
        return 1 if self.faults else 0


def ps(value):
    return "%.1f" % value


# ----------------------------------------------------------------------------
# Vt share
# ----------------------------------------------------------------------------

def vt_share(options):
    report = Report(options, "Threshold voltage share")
    rows = run_session(options, "vt_share.tcl", "vt_share",
                       {"REPORT_DB": require(stage_file(options.build, options.stage, ".odb"))})
    report.note_read(rows)
    counts = {vt: int(count) for vt, count in rows_of(rows, "cells")}
    total = sum(counts.values())
    if total == 0:
        report.fail("no standard cell found")
        return report.write("vt_share.txt")
    report.add("Standard cells by threshold voltage, without fill, taps, decaps and macros:", "")
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    report.table(["Vt", "Cells", "Share"],
                 [[names[vt], counts[vt], "%.1f %%" % (100.0 * counts[vt] / total)] for vt in ("R", "L", "SL")]
                 + [["Total", total, ""]])
    left = rows_of(rows, "left_out")
    report.add("", "Left out: %d instances (%s)." % (
        sum(int(count) for _, count in left), ", ".join("%s %s" % (name, count) for name, count in left) or "none"))
    share = 100.0 * counts["SL"] / total
    report.add("", "SLVT share %.1f %% against a limit of %.1f %%." % (share, options.max_pct))
    if share > options.max_pct:
        report.fail("SLVT share %.1f %% over the limit of %.1f %%" % (share, options.max_pct))
    return report.write("vt_share.txt")


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

def utilization(options):
    report = Report(options, "Utilization")
    rows = run_session(options, "utilization.tcl", "utilization",
                       {"REPORT_DB": require(stage_file(options.build, options.stage, ".odb"))})
    report.note_read(rows)
    values = {row[0]: row[1:] for row in rows}
    core_area = float(values["core_area"][0])
    macro_area = float(values["macro_area"][0])
    cell_area = float(values["cell_area"][0])
    figure = 100.0 * cell_area / (core_area - macro_area)
    low = options.target_pct - options.below_pct
    high = options.target_pct + options.above_pct
    report.add("Placed standard-cell area over core area, without fill, taps and decaps:", "")
    report.table(["Item", "Value"],
                 [["Core", "%s x %s um" % tuple(values["core"])],
                  ["Core area", "%.1f um2" % core_area],
                  ["Macro area in the core", "%.1f um2" % macro_area],
                  ["Standard cells", values["cells"][0]],
                  ["Standard-cell area", "%.1f um2" % cell_area],
                  ["Left out (fill, taps, decaps)", values["left_out"][0]],
                  ["Utilization", "%.1f %%" % figure],
                  ["Target", "%.1f %%" % options.target_pct],
                  ["Accepted range", "%.1f to %.1f %%" % (low, high)]])
    if not low <= figure <= high:
        report.fail("utilization %.1f %% outside %.1f to %.1f %%" % (figure, low, high))
    return report.write("utilization.txt")


# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

def register_arrivals(rows):
    """{clock: {pin: arrival}} and {clock: period} of one session."""
    periods = {name: float(period) for name, period in rows_of(rows, "clock")}
    arrivals = {name: {} for name in periods}
    for clock, pin, arrival in rows_of(rows, "register"):
        arrivals[clock][pin] = float(arrival)
    return arrivals, periods


def port_skew(options):
    report = Report(options, "Port register skew")
    summary = []
    details = []
    for corner in options.corners:
        rows = run_session(options, "port_skew.tcl", "port_skew_%s_%s" % (corner, options.mode),
                           level_settings(options, corner, options.mode))
        report.note_read(rows, corner)
        arrivals, periods = register_arrivals(rows)
        ports = {}
        for port, direction, pin in rows_of(rows, "port_register"):
            ports.setdefault(pin, set()).add(port)
        for clock, pins in arrivals.items():
            if not pins:
                continue
            mean = statistics.mean(pins.values())
            bar = max(options.share_pct / 100.0 * periods[clock], options.least_ps)
            offsets = sorted(((abs(pins[pin] - mean), pin) for pin in ports if pin in pins), reverse=True)
            if not offsets:
                summary.append([corner, clock, ps(periods[clock]), len(pins), ps(mean), 0, "-", ps(bar), "none"])
                continue
            worst, pin = offsets[0]
            over = sum(1 for offset, _ in offsets if offset > bar)
            summary.append([corner, clock, ps(periods[clock]), len(pins), ps(mean), len(offsets),
                            ps(worst), ps(bar), "%d over" % over])
            if over:
                report.fail("%s %s: %d port registers more than %.1f ps from the mean, worst %s at %.1f ps" % (
                    corner, clock, over, bar, pin, worst))
            for offset, pin in offsets[:options.list]:
                details.append([corner, clock, pin, ",".join(sorted(ports[pin]))[:40],
                                ps(pins[pin]), "%+.1f" % (pins[pin] - mean)])
        if not any(pins for pins in arrivals.values()):
            report.fail("%s: no register clock pin found" % corner)
    report.add("Clock arrival at the registers of each port path, against the mean of all registers",
               "of the clock. A port register ends a timed path from a signal input or starts one to an",
               "output, through buffers, inverters or any other logic, so a port that reaches logic",
               "first (such as a reset) brings every register behind it. Arrivals are midway between",
               "early and late, so the derates cancel.",
               "The limit is %g %% of the period or %g ps, whichever is larger." % (options.share_pct, options.least_ps), "")
    report.table(["Corner", "Clock", "Period", "Registers", "Mean", "Port regs", "Worst", "Limit", "Result"], summary)
    report.add("", "Port registers furthest from the mean (ps):", "")
    report.table(["Corner", "Clock", "Clock pin", "Ports", "Arrival", "Offset"], details)
    return report.write("port_skew.txt")


# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

def spread(values):
    return [ps(min(values)), ps(statistics.mean(values)), ps(max(values))]


def corner_limits(entries, flag):
    """{corner: ps} from CORNER=PS entries."""
    limits = {}
    for entry in entries:
        corner, _, value = entry.partition("=")
        try:
            limits[corner] = float(value)
        except ValueError:
            raise SystemExit("%s: %r is not CORNER=PS" % (flag, entry))
    return limits


def read_block_insertion(path):
    """{(corner, clock): mean} from the registers rows of a block's table."""
    means = {}
    with open(require(path)) as handle:
        lines = handle.read().splitlines()
    header = lines[0].split()
    for line in lines[1:]:
        if not line.strip():
            break
        row = dict(zip(header, line.split()))
        if row.get("group") == "registers":
            means[(row["corner"], row["clock"])] = float(row["mean_ps"])
    return means


def insertion(options):
    report = Report(options, "Clock insertion delay")
    table = []
    blocks = []
    memories = []
    block_means = read_block_insertion(options.block_insertion) if options.level != options.block else {}
    insertion_limits = corner_limits(options.max_insertion_ps, "--max-insertion-ps")
    skew_limits = corner_limits(options.max_skew_ps, "--max-skew-ps")
    for corner in set(insertion_limits) | set(skew_limits):
        if corner not in options.corners:
            report.fail("a target is given at %s, which is not among the corners read" % corner)
    targets = []
    for corner in options.corners:
        rows = run_session(options, "insertion.tcl", "insertion_%s_%s" % (corner, options.mode),
                           level_settings(options, corner, options.mode))
        report.note_read(rows, corner)
        arrivals, periods = register_arrivals(rows)
        if not any(arrivals.values()):
            report.fail("%s: no register clock pin found" % corner)
        for clock, pins in arrivals.items():
            if pins:
                table.append([corner, clock, "registers", len(pins)] + spread(list(pins.values())))
                values = list(pins.values())
                if clock == options.loop_clock:
                    for name, figure, limits in (("insertion", max(values), insertion_limits),
                                                 ("skew", max(values) - min(values), skew_limits)):
                        if corner not in limits:
                            continue
                        verdict = "PASS" if figure <= limits[corner] else "FAIL"
                        targets.append([corner, clock, name, ps(figure), ps(limits[corner]), verdict])
                        if verdict == "FAIL":
                            report.fail("%s %s: register %s %.1f ps, over the target of %.1f ps" % (
                                corner, clock, name, figure, limits[corner]))
        macro_pins = {}
        for clock, pin, arrival, kind, cell in rows_of(rows, "macro_pin"):
            macro_pins[pin.rpartition("/")[0]] = (clock, float(arrival), kind, cell)
        for group in ("block", "memory"):
            for clock in periods:
                values = [arrival for pin_clock, arrival, kind, _ in macro_pins.values()
                          if kind == group and pin_clock == clock]
                if values:
                    table.append([corner, clock, group + "_pins", len(values)] + spread(values))
        registers = {}
        for inst, side, pin in rows_of(rows, "macro_register"):
            registers.setdefault(inst, []).append(pin)
        every = {pin: arrival for pins in arrivals.values() for pin, arrival in pins.items()}
        for inst, (clock, arrival, kind, cell) in sorted(macro_pins.items()):
            found = [every[pin] for pin in registers.get(inst, []) if pin in every]
            mean = statistics.mean(found) if found else None
            if kind == "block":
                inside = block_means.get((corner, clock))
                if inside is None:
                    report.fail("%s: no %s insertion of %s at %s" % (options.block_insertion, clock, cell, corner))
                    continue
                effective = arrival + inside
                difference = effective - mean if found else None
                blocks.append([corner, inst, ps(arrival), ps(inside), ps(effective), len(found),
                               ps(mean) if found else "-", "%+.1f" % difference if found else "-"])
                if corner == options.align_corner and (difference is None or abs(difference) > options.align_ps):
                    report.fail("%s %s: block registers %s ps from the registers on its paths, limit %.0f ps" % (
                        corner, inst, "%+.1f" % difference if found else "unknown", options.align_ps))
            else:
                memories.append([corner, inst, ps(arrival), len(found), ps(mean) if found else "-",
                                 ps(mean - arrival) if found else "-"])
    header = ["corner", "clock", "group", "pins", "min_ps", "mean_ps", "max_ps"]
    report.add("The table at the head of this file gives the clock arrival from the clock port to each",
               "clock pin (ps), midway between early and late, so the derates cancel. Registers exclude",
               "macros and clock gates. The table ends at the first blank line.")
    if targets:
        report.add("", "Targets of the specification for %s: the latest register and the spread" % options.loop_clock,
                   "between the earliest and the latest register (ps).", "")
        report.table(["Corner", "Clock", "Figure", "Measured", "Target", "Result"], targets)
    elif insertion_limits or skew_limits:
        report.fail("targets were given but no register of %s was read" % options.loop_clock)
    if blocks:
        report.add("", "Hardened blocks: the clock pin plus the block's own mean insertion (%s), against" % (
            options.block_insertion),
                   "the registers that drive or take the block's signals. At %s they must be within %.0f ps." % (
            options.align_corner, options.align_ps), "")
        report.table(["Corner", "Instance", "Pin", "Inside", "Block regs", "Top regs", "Top mean", "Difference"],
                     blocks)
    if memories:
        report.add("", "SRAMs: the clock pin against the registers that drive the SRAM's inputs. The lead",
                   "is their mean arrival less the pin's, and should be about %.0f ps." % options.sram_lead_ps, "")
        report.table(["Corner", "Instance", "Pin", "Registers", "Their mean", "Lead"], memories)
    head = Report(options, "")
    head.table(header, table)
    return report.write("insertion.txt", head.lines)


# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

def clock_slew(options):
    report = Report(options, "Clock tree slew")
    table = []
    limits_seen = []
    for mode in options.modes:
        for corner in options.corners:
            rows = run_session(options, "clock_slew.tcl", "clock_slew_%s_%s" % (corner, mode),
                               level_settings(options, corner, mode))
            report.note_read(rows, "%s %s" % (mode, corner))
            limits = []
            for value, clock_path, objects in rows_of(rows, "slew_limit"):
                seen = [mode, corner, value, "clock path" if clock_path == "1" else "all paths", objects]
                if seen not in limits_seen:
                    limits_seen.append(seen)
                if clock_path == "1":
                    limits.append((float(value), objects.split(",")))
            pins = {}
            for clock, pin, slew, kind in rows_of(rows, "tree_pin"):
                pins.setdefault(clock, []).append((float(slew), pin, kind))
            for clock, found in sorted(pins.items()):
                worst, pin, _ = max(found)
                clock_pins = [slew for slew, _, kind in found if kind == "clock_pin"]
                typical = "%d over %.0f" % (sum(1 for slew in clock_pins if slew > options.typical_ps),
                                            options.typical_ps) if corner == options.typical_corner else "-"
                bound = [value for value, objects in limits if clock in objects or "design" in objects]
                if bound:
                    over = sum(1 for slew, _, _ in found if slew > min(bound))
                    judged = "%d over %.1f" % (over, min(bound))
                    if over:
                        report.fail("%s %s %s: %d tree pins over the SDC's clock path limit of %.1f ps, worst %s at %.1f ps" % (
                            mode, corner, clock, over, min(bound), pin, worst))
                else:
                    judged = "no limit"
                table.append([mode, corner, clock, len(found), ps(worst), pin[:48],
                              ps(max(clock_pins)) if clock_pins else "-", typical, judged])
            if not pins:
                report.fail("%s %s: no clock tree pin found" % (mode, corner))
    report.add("Slew (ps) at every pin of each clock tree, the worse of rise and fall, late. Clock pins",
               "of registers and macros are also taken alone. The kit's clock pin limit of %.0f ps applies" % (
                   options.typical_ps),
               "at the typical corner (%s). A limit that an SDC sets on clock paths (set_max_transition" % (
                   options.typical_corner),
               "-clock_path) binds every tree pin at every corner.", "")
    report.table(["Mode", "Corner", "Clock", "Tree pins", "Worst", "Worst pin", "Clock pins", "Typical", "SDC limit"],
                 table)
    report.add("")
    if limits_seen:
        report.add("Slew limits set by the SDCs:", "")
        report.table(["Mode", "Corner", "Value", "Applies to", "Objects"], limits_seen)
    else:
        report.add("No SDC sets a slew limit, so only the typical figure is reported.")
    return report.write("clock_slew.txt")


# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

def loop_rows(report, options, rows, mode, corner, loops, instances):
    """Per loop and per block instance figures of one session."""
    context = "%s %s" % (mode, corner)
    blocks = [what.split(" at ")[1] for kind, what in rows_of(rows, "read") if kind == "spef" and " at " in what]
    worst = {}
    found = {}
    for row in rows_of(rows, "loop"):
        inst, loop, count, side, pins, reached, odd = row[:7]
        found.setdefault(inst, set()).add(loop)
        entry = loops.setdefault((mode, inst, loop), {"count": count, "problems": []})
        if odd == "none":
            entry["problems"].append("%s %s: no path" % (corner, side))
            entry["covered"] = True
            continue
        capture, slack, cells, rvt, lvt, slvt = row[7:13]
        entry[(corner, side)] = slack
        if int(reached) < int(pins):
            entry["problems"].append("%s %s: %d of %s data pins without a path" % (
                corner, side, int(pins) - int(reached), pins))
            entry["covered"] = True
        if int(odd):
            entry["problems"].append("%s %s: %s paths not plain single-cycle checks (worst captured at %s ps)" % (
                corner, side, odd, capture))
            entry["covered"] = True
        if float(slack) < options.min_slack_ps:
            entry["problems"].append("%s %s: slack %s ps" % (corner, side, slack))
        key = (inst, side)
        if key not in worst or float(slack) < float(worst[key][0]):
            worst[key] = (slack, loop.rpartition("/")[2], cells, "%s/%s/%s" % (rvt, lvt, slvt))
    if not found:
        report.fail("%s: no accumulator loop section" % context)
        return
    if set(found) != set(blocks):
        report.fail("%s: accumulator loops found in %s, blocks are %s" % (
            context, ", ".join(sorted(found)), ", ".join(sorted(blocks))))
    if len({len(names) for names in found.values()}) != 1:
        report.fail("%s: accumulator loops differ between block instances: %s" % (
            context, {inst: len(names) for inst, names in found.items()}))
    for inst in sorted(found):
        row = [mode, corner, inst]
        for side in ("setup", "hold"):
            if (inst, side) not in worst:
                report.fail("%s %s: no timed %s path in any accumulator loop" % (context, inst, side))
                row += ["-"] * 4
            else:
                row += list(worst[(inst, side)])
        instances.append(row)


def flat_timing(options):
    report = Report(options, "Flat timing")
    summary = []
    references = []
    overall = []
    boundary = []
    scans = []
    instances = []
    loops = {}
    exceptions = []
    loop_exceptions = []
    loop_faults = 0
    block = options.block_build
    for mode in options.modes:
        for corner in options.corners:
            context = "%s %s" % (mode, corner)

            # Reference registers of the port budgets, from the top alone
            rows = run_session(options, "port_reference.tcl", "reference_%s_%s" % (corner, mode),
                               level_settings(options, corner, mode))
            report.note_read(rows, context + " alone")
            alone = {clock: (pin, arrival, mean) for clock, pin, arrival, mean in rows_of(rows, "reference")}
            if not alone:
                report.fail("%s: the top timed alone gave no reference register" % context)
                continue

            # Flat session
            paths = os.path.join(options.reports, "flat_paths_%s_%s.rpt" % (mode, corner))
            if os.path.exists(paths):
                os.remove(paths)
            settings = {"REPORT_CORNER": corner,
                        "REPORT_SDC": require(sdc_file(options, options.level, mode)),
                        "REPORT_NETLISTS": " ".join([require(stage_file(block, options.stage, ".v")),
                                                     require(stage_file(options.build, options.stage, ".v"))]),
                        "REPORT_TOP": options.level,
                        "REPORT_BLOCK": options.block,
                        "REPORT_TOP_SPEF": require(stage_file(options.build, options.stage, ".spef")),
                        "REPORT_BLOCK_SPEF": require(stage_file(block, options.stage, ".spef")),
                        "REPORT_PORT_REFERENCE": " ".join("{%s} {%s}" % (clock, pin)
                                                          for clock, (pin, _, _) in sorted(alone.items())),
                        "REPORT_PATHS": paths}
            rows = run_session(options, "flat_timing.tcl", "flat_%s_%s" % (corner, mode), settings)
            report.note_read(rows, context)
            periods = {clock: float(period) for clock, period in rows_of(rows, "clock")}
            if not periods:
                report.fail("%s: no clock section" % context)

            # References
            applied = {}
            for clock, pin, mid, early, late, top_count, top_mean, all_count, all_mean in rows_of(rows, "reference"):
                applied[clock] = pin
                pin_alone, arrival_alone, mean_alone = alone.get(clock, ("-", "-", "-"))
                references.append([mode, corner, clock, pin[:44], arrival_alone, mean_alone, mid, top_mean,
                                   all_mean, "%+.1f" % (float(all_mean) - float(top_mean))])
            for clock in periods:
                if clock not in alone:
                    report.fail("%s: the top timed alone gave no reference register of %s" % (context, clock))
                elif applied.get(clock) != alone[clock][0]:
                    report.fail("%s: port budgets of %s count from %s, not from the top's own %s" % (
                        context, clock, applied.get(clock, "the mean of all registers"), alone[clock][0]))

            # Worst paths
            worst = {side: (slack, total) for side, slack, total in rows_of(rows, "worst")}
            for check in ("setup", "hold"):
                ranked = sorted([row for row in rows_of(rows, "worst_path") if row[0] == check],
                                key=lambda row: float(row[1]))
                if check not in worst or not ranked:
                    report.fail("%s: no worst %s section" % (context, check))
                    continue
                slack, total = worst[check]
                summary.append([mode, corner, check, slack, total, ranked[0][2][:52], ranked[0][3][:52]])
                if float(slack) < options.min_slack_ps:
                    report.fail("%s: worst %s slack %s ps, below %.1f ps" % (context, check, slack,
                                                                            options.min_slack_ps))
                for side, slack, start, end in ranked[:options.list]:
                    overall.append([mode, corner, side, slack, start[:56], end[:56]])
                crossing = sorted([row for row in rows_of(rows, "boundary") if row[0] == check],
                                  key=lambda row: float(row[1]))
                for side, slack, start, end in crossing[:options.list]:
                    boundary.append([mode, corner, side, slack, start[:56], end[:56]])

            # Scan outputs
            found = rows_of(rows, "scan_out")
            if not found:
                report.fail("%s: no scan output section" % context)
            for row in found:
                if row[1] == "none":
                    report.fail("%s: no timed path to %s" % (context, row[0]))
                    continue
                port, clock, slack, launch, reference, crpr, data, budget, start = row
                skew = float(launch) - float(reference) - float(crpr)
                scans.append([mode, corner, port, slack, launch, reference, crpr, "%+.1f" % skew, data, budget,
                              start[:44]])

            # Exceptions and accumulator loops
            for command, words in rows_of(rows, "exception"):
                entry = [mode, command, words[:90]]
                if entry not in exceptions:
                    exceptions.append(entry)
            for command, words in rows_of(rows, "loop_exception"):
                loop_exceptions.append([mode, command, words[:90]])
                report.fail("%s: %s names an accumulator: %s" % (mode, command, words[:90]))
            loop_rows(report, options, rows, mode, corner, loops, instances)

    details = []
    for (mode, inst, loop), entry in sorted(loops.items()):
        slacks = [entry.get((corner, side), "-") for corner in options.corners for side in ("setup", "hold")]
        details.append([mode, inst, loop.rpartition("/")[2], entry["count"]] + slacks
                       + ["; ".join(entry["problems"]) or "plain, met"])
        if entry.get("covered"):
            loop_faults += 1
        if entry["problems"]:
            report.fail("%s %s %s: %s" % (mode, inst, loop, "; ".join(entry["problems"])))

    report.add("The top's netlist and each %s copy's netlist are linked flat, with the top's SPEF and" % options.block,
               "the block's SPEF read for every copy at its instance path. Clocks are propagated. Port",
               "budgets count from the reference register that the top's own SDC takes when the top is",
               "timed alone with the block's Liberty view, the one nearest the mean clock arrival of",
               "the top's own registers.", "")
    report.add("Reference registers (ps): the top alone, its arrival and the mean of its registers,",
               "then the flat session, the reference's arrival, the mean of the top's own registers,",
               "the mean of all registers and how far that mean lies from the top's. Arrivals are",
               "midway between early and late.", "")
    report.table(["Mode", "Corner", "Clock", "Reference", "Alone", "Mean", "Flat", "Top mean", "All mean",
                  "All-top"], references)
    report.add("", "Summary (ps): worst slack, total negative slack and the worst path of each check:", "")
    report.table(["Mode", "Corner", "Check", "Worst", "TNS", "Startpoint", "Endpoint"], summary)
    report.add("", "Worst paths (ps), full paths in flat_paths_MODE_CORNER.rpt:", "")
    report.table(["Mode", "Corner", "Check", "Slack", "Startpoint", "Endpoint"], overall)
    report.add("", "Worst paths across a block boundary (ps), full paths in the same files:", "")
    report.table(["Mode", "Corner", "Check", "Slack", "Startpoint", "Endpoint"], boundary)
    report.add("", "Scan outputs, worst setup path to each (ps): the launching register's late clock arrival,",
               "the reference's early arrival, the common part of both trees (CRPR), the skew left, the",
               "delay from the launching clock pin to the port, and the output delay:", "")
    report.table(["Mode", "Corner", "Port", "Slack", "Launch", "Ref", "CRPR", "Skew", "Data", "Budget",
                  "Startpoint"], scans)
    report.add("", "Accumulator loops of each block instance (ps): the worst setup and hold slack over its",
               "loops, the loop, and the cells of that path by threshold voltage (RVT/LVT/SLVT):", "")
    report.table(["Mode", "Corner", "Instance", "Setup", "Loop", "Cells", "R/L/SL", "Hold", "Loop", "Cells",
                  "R/L/SL"], instances)
    report.add("", "Accumulator loops, from each loop's registers to themselves, worst slack (ps) by corner",
               "and check:", "")
    report.table(["Mode", "Instance", "Loop", "Regs"]
                 + ["%s %s" % (side.capitalize(), corner) for corner in options.corners for side in ("setup", "hold")]
                 + ["Path"], details)
    report.add("", "Timing exceptions read from the SDC of each mode:", "")
    if exceptions:
        report.table(["Mode", "Command", "Arguments"], exceptions)
    else:
        report.add("  none")
    report.add("", "Timing exceptions that name an accumulator register:", "")
    if loop_exceptions:
        report.table(["Mode", "Command", "Arguments"], loop_exceptions)
    else:
        report.add("  none")
    report.add("", "A loop must be timed as a plain check that captures one period after launch (setup)",
               "or on the launch edge (hold), so that no exception of the SDC reaches it. Loops with no",
               "path, a delay constraint or another capture edge: %d of %d." % (loop_faults, len(loops)))
    return report.write("flat_timing.txt")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Static IR drop of the top with its blocks
# ----------------------------------------------------------------------------

def ir_drop(options):
    import concurrent.futures
    import json
    import tomllib

    report = Report(options, "Static IR drop with the blocks' current along their supply pins")
    sessions = os.path.join(options.reports, "sessions")
    os.makedirs(sessions, exist_ok=True)
    block_lef = require(os.path.join(options.block_views, options.block + ".lef"))

    # Instance power: the top's own from its sign-off run, each SRAM with
    # its extra share, and each block copy at its own run's power
    power_list = require(os.path.join(options.signoff_run, "power", "instances.tsv"))
    with open(require(options.block_report)) as handle:
        block_run = json.load(handle)
    if block_run.get("verdict") != "PASS":
        report.fail("the block's sign-off run says %s" % block_run.get("verdict"))
    block_mw = float(block_run["figures"]["power_mw"])
    extra_mw = dict(item.split("=") for item in options.macro_mw)
    watts = os.path.join(sessions, "ir_power.tsv")
    counted = {"cells": 0.0, "macros": 0.0, "blocks": 0.0}
    with open(power_list) as handle, open(watts, "w") as out:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise SessionFailed("unexpected header in %s: %s" % (power_list, header))
        total_column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            name, cell, total = fields[0], fields[1], float(fields[total_column])
            if cell == options.block:
                total = block_mw / 1000.0
                counted["blocks"] += total
            elif cell in extra_mw:
                total += float(extra_mw[cell]) / 1000.0
                counted["macros"] += total
            else:
                counted["cells"] += total
            if total > 0.0:
                out.write("%s\t%.6e\n" % (name, total))

    # Feed points of the sign-off configuration, and the level's limit
    with open(require(options.sources), "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    with open(require(options.limits), "rb") as handle:
        limit_pct = float(tomllib.load(handle)["limits"]["ir_drop_pct"])

    def run_net(net):
        points = os.path.join(sessions, "ir_sources_%s.txt" % net)
        with open(points, "w") as out:
            for layer, x, y in sources[net]:
                out.write("%s %.4f %.4f %.4f\n" % (layer, x, y, options.feed_um / 2))
        settings = {"REPORT_NET": net, "REPORT_VOLTS": "%g" % options.volts,
                    "REPORT_BLOCK_LEFS": block_lef, "REPORT_POWER": watts,
                    "REPORT_SOURCES": points,
                    "REPORT_DEF": require(stage_file(options.build, options.stage, ".def"))}
        return run_session(options, "ir_drop.tcl", "ir_drop_" + net, settings)

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(options.nets)) as pool:
        results = dict(zip(options.nets, pool.map(run_net, options.nets)))

    report.add("Static drop at %.2f V, fed at the feed points of the sign-off configuration" % options.volts,
               "(%s on %s). The solver spreads each block's current over the nodes of its" % (
               ", ".join("%d" % len(sources[net]) for net in options.nets), " and ".join(options.nets)),
               "supply pins. Each copy of %s draws its own run's %.1f mW, and each SRAM" % (
               options.block, block_mw),
               "%s mW over its Liberty power. The power of the top's cells is its sign-off run's." % (
               ", ".join(extra_mw.values()) or "0"), "")
    report.table(["Share", "Power"],
                 [["Top cells", "%.1f mW" % (1000 * counted["cells"])],
                  ["SRAMs", "%.1f mW" % (1000 * counted["macros"])],
                  ["Blocks", "%.1f mW" % (1000 * counted["blocks"])],
                  ["Total", "%.1f mW" % (1000 * sum(counted.values()))]])
    summary = []
    for net in options.nets:
        rows = results[net]
        report.note_read(rows, net)
        drops = sorted(((float(drop), name) for name, drop in rows_of(rows, "drop")), reverse=True)
        if not drops:
            report.fail("%s: no drop read" % net)
            continue
        blocks = {row[0] for row in rows_of(rows, "block")}
        with open(os.path.join(sessions, "blocks.txt"), "w") as out:
            for row in rows_of(rows, "block"):
                out.write("%s %s\n" % (row[0], " ".join(row[2:6])))
        worst_block = max(((drop, name) for drop, name in drops if name in blocks), default=(0.0, "none"))
        worst_cell = max(((drop, name) for drop, name in drops if name not in blocks), default=(0.0, "none"))
        worst = drops[0]
        pct = 100.0 * worst[0] / options.volts
        summary.append([net, "%.1f" % (1000 * worst[0]), "%.2f %%" % pct, worst[1],
                        "%.1f" % (1000 * worst_block[0]), "%.1f" % (1000 * worst_cell[0]), worst_cell[1]])
        if pct > limit_pct:
            report.fail("%s drops %.2f %% at %s, over %.1f %%" % (net, pct, worst[1], limit_pct))
    report.add("", "Worst drop of each net against the limit of %.1f %%:" % limit_pct, "")
    report.table(["Net", "mV", "Share", "Worst", "Block mV", "Cell mV", "Worst cell"], summary)
    return report.write("ir_drop.txt")

CHECKS = {"vt-share": vt_share, "utilization": utilization, "port-skew": port_skew,
          "insertion": insertion, "clock-slew": clock_slew, "flat-timing": flat_timing,
          "ir-drop": ir_drop}


def parse(argv):
    parser = argparse.ArgumentParser(description="Layout figures of a level against their limits.")
    parser.add_argument("command", choices=sorted(CHECKS))
    parser.add_argument("build", help="build folder of the level, with STAGE.odb, .spef and .v")
    parser.add_argument("--level", required=True, help="design of the build folder")
    parser.add_argument("--stage", default="final", help="database and files of this stage (final)")
    parser.add_argument("--reports", help="report folder (BUILD/reports)")
    parser.add_argument("--pnr", default=os.environ.get("PNR"), help="layout program (PNR)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--sdc-dir", default=os.path.join(ROOT_DIR, "constraints"))
    parser.add_argument("--parasitics", choices=["spef", "estimate"], default="spef",
                        help="read STAGE.spef, or estimate wires from the placement")
    parser.add_argument("--block", default="bdp_tile", help="hardened block of the top")
    parser.add_argument("--block-views", help="folder of the block's LEF and Liberty views")
    parser.add_argument("--block-build", help="build folder of the block, for flat timing")
    parser.add_argument("--block-insertion", help="the block's insertion.txt")
    parser.add_argument("--corners", nargs="+")
    parser.add_argument("--mode", default="func", help="mode of port skew and insertion")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--list", type=int, default=5, help="rows of worst items to list")
    parser.add_argument("--max-pct", type=float, default=35.0, help="SLVT share limit")
    parser.add_argument("--target-pct", type=float, default=66.0, help="utilization target")
    parser.add_argument("--below-pct", type=float, default=1.0)
    parser.add_argument("--above-pct", type=float, default=10.0)
    parser.add_argument("--share-pct", type=float, default=5.0, help="port skew limit, share of the period")
    parser.add_argument("--least-ps", type=float, default=30.0, help="port skew limit, least value")
    parser.add_argument("--max-insertion-ps", nargs="+", default=[], metavar="CORNER=PS",
                        help="limit on the latest register's insertion at each corner")
    parser.add_argument("--max-skew-ps", nargs="+", default=[], metavar="CORNER=PS",
                        help="limit on the spread of register insertion at each corner")
    parser.add_argument("--align-corner", default="SS")
    parser.add_argument("--align-ps", type=float, default=30.0, help="block registers against their neighbours")
    parser.add_argument("--sram-lead-ps", type=float, default=60.0, help="planned SRAM clock lead, reported")
    parser.add_argument("--typical-corner", default="TT")
    parser.add_argument("--typical-ps", type=float, default=60.0, help="clock pin slew limit at typical")
    parser.add_argument("--min-slack-ps", type=float, default=0.0)
    parser.add_argument("--loop-clock", default="core_clk")
    parser.add_argument("--signoff-run", help="the level's sign-off run folder, for its power list")
    parser.add_argument("--block-report", help="report.json of the block's sign-off run")
    parser.add_argument("--sources", help="sign-off configuration that holds the feed points")
    parser.add_argument("--macro-mw", nargs="*", default=[], help="CELL=MW added to each instance")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--volts", type=float, default=0.7, help="supply at the typical corner")
    parser.add_argument("--limits", help="limits file that holds the level's ir_drop_pct")
    parser.add_argument("--feed-um", type=float, default=0.544, help="side of a feed point")
    options = parser.parse_args(argv)
    for name in ("build", "block_views", "block_build", "block_insertion", "sdc_dir",
                 "signoff_run", "block_report", "sources", "limits"):
        if getattr(options, name):
            setattr(options, name, os.path.abspath(getattr(options, name)))
    options.reports = os.path.abspath(options.reports or os.path.join(options.build, "reports"))
    if options.corners is None:
        options.corners = {"insertion": ["SS", "TT", "FF"], "clock-slew": ["SS", "TT", "FF"]}.get(
            options.command, ["SS", "FF"])
    if options.command == "flat-timing" and not (options.block_build and options.block_views):
        parser.error("flat-timing needs --block-build and --block-views")
    if options.level != options.block and options.command in ("port-skew", "insertion", "clock-slew"):
        if not options.block_views:
            parser.error("%s of %s needs --block-views" % (options.command, options.level))
        if options.command == "insertion" and not options.block_insertion:
            parser.error("insertion of %s needs --block-insertion" % options.level)
    if options.command == "ir-drop" and not (options.signoff_run and options.block_report and options.limits
                                             and options.sources and options.block_views):
        parser.error("ir-drop needs --signoff-run, --block-report, --sources, --limits and --block-views")
    if not options.pnr:
        parser.error("no layout program: give --pnr or set PNR")
    return options


def main(argv):
    options = parse(argv)
    try:
        return CHECKS[options.command](options)
    except SessionFailed as error:
        print("%s: FAIL, the check could not run: %s" % (options.command, error))
        os.makedirs(options.reports, exist_ok=True)
        with open(os.path.join(options.reports, options.command.replace("-", "_") + ".txt"), "w") as handle:
            handle.write("%s of %s could not run.\n\n%s\n\nResult: FAIL\n" % (options.command, options.level, error))
        return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

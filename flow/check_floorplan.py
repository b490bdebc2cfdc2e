#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
          "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(\d+)\s+(\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, count_y))

    components = {}
    for item in def_statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if place:
            status, x, y, orient = place.groups()
            components[words[1]] = (words[2], int(x) / units, int(y) / units, orient, status)
        else:
            components[words[1]] = (words[2], None, None, None, "UNPLACED")

    pins = {}
    supplies = {}
    for item in def_statements(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        if use and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = set(re.findall(r"\+\s*LAYER\s+(\S+)", item))
            continue
        layer = re.search(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if layer and place:
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            pins[name] = (layer.group(1), x, y)

    nets = {}
    for item in def_statements(text, "NETS"):
        name = item.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "supplies": supplies,
            "nets": nets}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.faults = []
        self.passed = []

    def check(self, condition, text):
        (self.passed if condition else self.faults).append(text)


def unescape(name):
    return name.replace("\\", "")


def pin_edge(layout, x, y):
    x_low, y_low, x_high, y_high = layout["die"]
    distances = {"west": x - x_low, "east": x_high - x, "south": y - y_low, "north": y_high - y}
    return min(distances, key=distances.get)


def core_box(layout):
    rows = layout["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows))


def std_cell_area(layout, sizes):
    area = 0.0
    for master, *_ in layout["components"].values():
        if master in sizes and not master.startswith(("TAPCELL", "FILLER", "DECAP")) \
                and not master.startswith(("fakeram", "bdp_tile")):
            width, height = sizes[master]
            area += width * height
    return area


def check_routing(report, settings, top_layer):
    highest = settings["signal_layers"].split("-")[1]
    report.check(LAYER_ORDER.index(highest) <= LAYER_ORDER.index(top_layer),
                 "signal routing ends at %s (limit %s)" % (highest, top_layer))


def check_pin_layers(report, layout, allowed):
    wrong = [name for name, pin in layout["pins"].items() if pin[0] not in allowed]
    report.check(not wrong, "signal pins on %s (others: %s)" % (" ".join(sorted(allowed)), wrong[:5]))


def check_supply_pins(report, layout, layer):
    supplies = layout["supplies"]
    report.check(set(supplies) == {"VDD", "VSS"} and all(layers == {layer} for layers in supplies.values()),
                 "supply pins VDD and VSS on %s (%s)" % (layer, {name: sorted(layers) for name, layers in supplies.items()}))


def check_pins_on(report, layout, pattern, edge, low=None, high=None):
    names = [name for name in layout["pins"] if re.match(pattern, unescape(name))]
    wrong = []
    for name in names:
        layer, x, y = layout["pins"][name]
        along = x if edge in ("south", "north") else y
        if pin_edge(layout, x, y) != edge or (low is not None and not low - 0.05 <= along <= high + 0.05):
            wrong.append(name)
    report.check(names and not wrong, "%d pins %s on the %s edge%s (off: %s)" % (
        len(names), pattern, edge,
        "" if low is None else " from %.1f to %.1f um" % (low, high), wrong[:5]))


# Instances whose pin pin_wanted (or ports, for "PIN") a net reaches through
# buffers and inverters, which repair may have put on a chain link.
def follow(layout, outputs, net, pin_wanted, depth=40):
    found = []
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            for inst, pin in layout["nets"].get(current, []):
                if inst == "PIN":
                    if pin_wanted == "PIN":
                        found.append(unescape(pin))
                    continue
                if pin == pin_wanted:
                    found.append(unescape(inst))
                master = layout["components"].get(inst, ("",))[0]
                if pin == "A" and master.startswith(("BUF", "HB", "INV")) and inst in outputs:
                    following.append(outputs[inst])
        frontier = following
        if not frontier:
            break
    return found


def check_scan_chains(report, layout, chains, avoid_end=None):
    components = layout["components"]
    outputs = {}
    port_net = {}
    for net, terminals in layout["nets"].items():
        for inst, pin in terminals:
            if inst == "PIN":
                port_net[unescape(pin)] = net
            elif pin in ("Y", "QN"):
                outputs[inst] = net
    qn_net = {unescape(inst): net for inst, net in outputs.items()
              if components.get(inst, ("",))[0].startswith("SDFH")}
    seen = set()
    for scan_in, scan_out in chains:
        net = port_net.get(scan_in)
        length = 0
        last = None
        closed = False
        while net is not None and length < 10 ** 6:
            if scan_out in follow(layout, outputs, net, "PIN"):
                closed = True
                break
            flops = follow(layout, outputs, net, "SI")
            if len(flops) != 1 or flops[0] in seen:
                break
            last = flops[0]
            seen.add(last)
            length += 1
            net = qn_net.get(last)
        report.check(length > 0 and closed, "chain %s to %s closes over %d flops" % (scan_in, scan_out, length))
        if avoid_end and last:
            report.check(not re.search(avoid_end, last), "chain %s ends on %s" % (scan_in, last))
    scan_flops = {unescape(name) for name, item in components.items() if item[0].startswith("SDFH")}
    report.check(scan_flops == seen, "%d of %d scan flops in the chains" % (len(seen & scan_flops), len(scan_flops)))


def check_tile(report, layout, settings, sizes, floorplan):
    x_low, y_low, x_high, y_high = layout["die"]
    width, height = x_high - x_low, y_high - y_low
    margin = float(settings["core_margin"])
    frozen = (float(settings["core_width"]) + 2 * margin, float(settings["core_height"]) + 2 * margin)
    report.check(abs(width - frozen[0]) < 1e-3 and abs(height - frozen[1]) < 1e-3,
                 "outline %.3f x %.3f um (frozen %.3f x %.3f um)" % (width, height, frozen[0], frozen[1]))

    density = float(settings["place_density"])
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] + 0.27 - core[1])
    if floorplan:
        start = std_cell_area(floorplan, sizes) / core_area
        report.check(start <= density - 0.05, "starting utilization %.3f (placement density %.2f)" % (start, density))
    placed = std_cell_area(layout, sizes) / core_area
    report.check(placed <= density, "placed utilization %.3f (placement density %.2f)" % (placed, density))

    check_routing(report, settings, "M6")
    report.check(float(settings["m6_reserve"]) >= 0.333, "M6 reserve %s of the tracks" % settings["m6_reserve"])
    check_pin_layers(report, layout, set(settings["pin_layers"].split()))
    check_supply_pins(report, layout, "M6")
    check_pins_on(report, layout, r".*", "south")
    check_pins_on(report, layout, r"mem_", "south", x_low + width / 4, x_high - width / 4)
    clock = layout["pins"].get("core_clk")
    report.check(clock is not None and abs(clock[1] - (x_low + width / 2)) < 0.1,
                 "core_clk at %.3f um, centre %.3f um" % (clock[1] if clock else -1, width / 2))
    check_scan_chains(report, layout, [("scan_in[0]", "scan_out[0]"), ("scan_in[1]", "scan_out[1]")])


def check_top(report, layout, settings, sizes):
    x_low, y_low, x_high, y_high = layout["die"]
    width, height = x_high - x_low, y_high - y_low
    report.check(1.2 <= width / height <= 1.7, "aspect %.3f (about 3:2)" % (width / height))

    macros = {name: item for name, item in layout["components"].items() if item[0] in ("bdp_tile", "fakeram_256x128")}
    tiles = sorted((item[1], item[2], name, item) for name, item in macros.items() if item[0] == "bdp_tile")
    srams = [(name, item) for name, item in macros.items() if item[0] == "fakeram_256x128"]
    report.check(len(tiles) == 8 and len(srams) == 16, "%d tiles and %d SRAMs" % (len(tiles), len(srams)))
    middle = (y_low + y_high) / 2

    upper = sorted(tile for tile in tiles if tile[1] > middle)
    lower = sorted(tile for tile in tiles if tile[1] < middle)
    report.check(all(ORIENT[tile[3][3]] == "R0" for tile in upper) and len(upper) == 4, "upper tiles in R0")
    report.check(all(ORIENT[tile[3][3]] == "MX" for tile in lower) and len(lower) == 4, "lower tiles in MX")
    tile_width = sizes["bdp_tile"][0]
    for row in (upper, lower):
        gaps = [row[index + 1][0] - row[index][0] - tile_width for index in range(len(row) - 1)]
        report.check(gaps and max(gaps) <= 10.0 and min(gaps) > 0, "channels between tiles %s um (at most 10)" %
                     " ".join("%.2f" % gap for gap in gaps))

    sram_width, sram_height = sizes["fakeram_256x128"]
    wanted = {("upper", "left"): "MY", ("upper", "right"): "R0", ("lower", "left"): "R180", ("lower", "right"): "MX"}
    for tile in tiles:
        tile_x = tile[0]
        side = 1 if tile[1] > middle else -1
        pair = sorted((item[1], name, item) for name, item in srams
                      if tile_x <= item[1] + sram_width / 2 <= tile_x + tile_width and (item[2] - middle) * side > 0)
        report.check(len(pair) == 2, "tile %s has a pair of SRAMs below or above it" % unescape(tile[2]))
        if len(pair) != 2:
            continue
        side_row = "upper" if tile[1] > middle else "lower"
        for side, (x, name, item) in zip(("left", "right"), pair):
            report.check(ORIENT[item[3]] == wanted[(side_row, side)], "SRAM %s in %s (wanted %s)" % (
                unescape(name), ORIENT[item[3]], wanted[(side_row, side)]))
        channel = pair[1][0] - pair[0][0] - sram_width
        report.check(abs(channel - float(settings["sram_channel"])) < 0.5, "bank port channel %.2f um" % channel)

    # No standard cell inside a macro halo
    halo = float(settings["macro_halo"]) - 0.01
    boxes = []
    for name, item in macros.items():
        macro_width, macro_height = sizes[item[0]]
        if ORIENT[item[3]] in ("R90", "R270", "MX90", "MY90"):
            macro_width, macro_height = macro_height, macro_width
        boxes.append((item[1] - halo, item[2] - halo, item[1] + macro_width + halo, item[2] + macro_height + halo))
    intruders = []
    for name, item in layout["components"].items():
        if item[0] in sizes and item[0] not in ("bdp_tile", "fakeram_256x128") and item[1] is not None:
            cell_width, cell_height = sizes[item[0]]
            for box in boxes:
                if item[1] < box[2] and item[1] + cell_width > box[0] and item[2] < box[3] and item[2] + cell_height > box[1]:
                    intruders.append(name)
                    break
    report.check(not intruders, "no cell inside a macro halo of %s um (inside: %s)" % (settings["macro_halo"], intruders[:5]))

    check_routing(report, settings, "M7")
    check_pin_layers(report, layout, set(settings["pin_layers_h"].split()) | set(settings["pin_layers_v"].split()))
    check_supply_pins(report, layout, "M7")
    check_pins_on(report, layout, r"s_axis_chan_", "west")
    check_pins_on(report, layout, r"m_axis_wgt_", "east")
    check_pins_on(report, layout, r"(csr_|scan_en|scan_(in|out)\[1[67]\]|test_mode|cfg_clk|core_rst_n|cfg_rst_n)",
                  "south", x_low + width / 2 - 40, x_low + width / 2 + 40)
    for slot, tile in enumerate(upper):
        chains = [2 * slot, 2 * slot + 1, 2 * slot + 8, 2 * slot + 9]
        check_pins_on(report, layout, r"scan_(in|out)\[(%s)\]$" % "|".join(map(str, chains)), "south",
                      tile[0] + tile_width / 2, tile[0] + tile_width)
    clock = layout["pins"].get("core_clk")
    report.check(clock is not None and pin_edge(layout, clock[1], clock[2]) == "south" and
                 abs(clock[1] - (x_low + width / 2)) < 0.1, "core_clk at the centre of the south edge")
    check_scan_chains(report, layout, [("scan_in[16]", "scan_out[16]"), ("scan_in[17]", "scan_out[17]")],
                      avoid_end=r"sync.*stage_1")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan targets.")
    parser.add_argument("level", choices=["bdp_tile", "shiraz_bdp"])
    parser.add_argument("def_file")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("--tile-lef", help="abstract of the tile, for the top")
    arguments = parser.parse_args()

    flow_dir = os.path.dirname(os.path.abspath(__file__))
    settings = read_settings(os.path.join(flow_dir, arguments.level, "setup.tcl"))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs.append(os.path.join(platform, "fakeram_256x128.lef"))
    if arguments.tile_lef:
        lefs.append(arguments.tile_lef)
    sizes = read_lef_sizes(lefs)

    layout = read_def(arguments.def_file)
    report = Report()
    if arguments.level == "bdp_tile":
        floorplan = read_def(arguments.floorplan_def) if arguments.floorplan_def else None
        check_tile(report, layout, settings, sizes, floorplan)
    else:
        check_top(report, layout, settings, sizes)

    for text in report.passed:
        print("pass  %s" % text)
    for text in report.faults:
        print("FAIL  %s" % text)
    print("%s: %d passed, %d failed" % (arguments.level, len(report.passed), len(report.faults)))
    return 1 if report.faults else 0


if __name__ == "__main__":
    sys.exit(main())

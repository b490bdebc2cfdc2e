#!/usr/bin/env python3
# ============================================================================
# sram_hold_buffers.py : hold buffers in front of the SRAMs' inputs
# ============================================================================

"""Counts the hold buffers that the layout put on each SRAM input.

Reads a final netlist as the layout program writes it: one instance a
statement, named connections, hold buffers named hold<N>. Each SRAM input
net is followed back through buffers, and every hold buffer on the way
counts.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)


def connections(body):
    pins = {}
    for name, net in PIN.findall(body.strip()):
        pins[name] = net.strip()
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--macro", default="fakeram_256x128")
    parser.add_argument("--outputs", default="rd_out")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    drivers = {}
    srams = []
    for cell, name, body in INSTANCE.findall(text):
        pins = connections(body)
        if cell == args.macro:
            srams.append((name, pins))
        elif cell.startswith("BUF") and "A" in pins and "Y" in pins:
            drivers[pins["Y"]] = (name, pins["A"])
    if not srams:
        sys.exit(f"sram_hold_buffers: no {args.macro} in {args.netlist}")

    total = 0
    pins_with = 0
    for name, pins in srams:
        count = 0
        for pin, nets in pins.items():
            if pin in args.outputs.split(",") or pin == "clk":
                continue
            for net in re.split(r"[{},]", nets):
                net = net.strip()
                on_pin = 0
                while net in drivers:
                    buffer, net = drivers[net]
                    if buffer.lstrip("\\").startswith("hold"):
                        on_pin += 1
                count += on_pin
                pins_with += on_pin > 0
        total += count
        print(f"{name.lstrip(chr(92))}: {count} hold buffers")
    print(f"sram_hold_buffers: {total} hold buffers on {pins_with} SRAM input pins of {len(srams)} SRAMs")


if __name__ == "__main__":
    main()

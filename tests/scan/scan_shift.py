#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation of a tile or top netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gate_netlist

BENCH = Path(__file__).resolve().parent / "scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
CHAINS = {"bdp_tile": 2, "shiraz_bdp": 18}
PASSING = {"INV": 1, "BUF": 0, "HB": 0}
RESULT = re.compile(r"^chain (\d+) length \d+ invert \d first_known (-?\d+) checked (\d+) mismatches (\d+)", re.M)


# ----------------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------------

class ChainError(Exception):
    pass


class Tracer:
    """Follows each scan output back to its scan input through the SI pins,
    counting scan flops and inversions. Tile instances at the top are taken
    as the tile's own chains, traced in the tile netlist."""

    def __init__(self, modules, outputs):
        self.modules = modules
        self.outputs = outputs
        self.summaries = {}

    def drivers(self, module):
        table = {}
        for instance in module.instances:
            if instance.cell in self.modules:
                pins = self.modules[instance.cell].port_bits("output")
                for pin, bits in instance.pins.items():
                    names = [name for name in pins if name == pin or name.startswith(pin + "[")]
                    for name, bit in zip(names, bits):
                        table[bit] = (instance, name)
                continue
            outputs = self.outputs.get(gate_netlist.cell_base(instance.cell), set())
            for pin, bits in instance.pins.items():
                if pin in outputs and bits:
                    table[bits[0]] = (instance, pin)
        return table

    def pin_net(self, instance, pin):
        if instance.cell in self.modules:
            name = pin.partition("[")[0]
            bits = instance.pins.get(name, [])
            ports = self.modules[instance.cell].port_bits("input")
            names = [bit for bit in ports if bit == name or bit.startswith(name + "[")]
            return bits[names.index(pin)] if pin in names and len(bits) == len(names) else None
        bits = instance.pins.get(pin, [])
        return bits[0] if bits else None

    def chains(self, module_name):
        """{scan output bit: (scan input bit, flop count, inversions, this
        module's flops from input to output) or the reason it has no chain}."""
        if module_name in self.summaries:
            return self.summaries[module_name]
        module = self.modules[module_name]
        drivers = self.drivers(module)
        inputs = set(module.port_bits("input"))
        limit = len(module.instances) + len(module.assigns) + 2
        result = {}
        for output in [bit for bit in module.port_bits("output") if bit.startswith("scan_out[")]:
            try:
                result[output] = self.trace(module, drivers, inputs, output, limit)
            except ChainError as error:
                result[output] = str(error)
        self.summaries[module_name] = result
        return result

    def trace(self, module, drivers, inputs, output, limit):
        net = output
        flops = 0
        inversions = 0
        members = []
        for _ in range(limit):
            while net in module.assigns:
                net = module.assigns[net]
            if net in inputs:
                if not net.startswith("scan_in["):
                    raise ChainError(f"{output} reaches input {net} after {flops} flops")
                return net, flops, inversions, members[::-1]
            if net not in drivers:
                raise ChainError(f"{output}: net {net} has no driver after {flops} flops")
            instance, pin = drivers[net]
            base = gate_netlist.cell_base(instance.cell)
            passing = re.match(r"(INV|BUF|HB)", base)
            if instance.cell in self.modules and pin.startswith("scan_out["):
                inner = self.chains(instance.cell).get(pin)
                if not isinstance(inner, tuple):
                    raise ChainError(f"{output} passes {instance.name}, whose {inner}")
                flops += inner[1]
                inversions += inner[2]
                net = self.pin_net(instance, inner[0])
            elif base.startswith("SDFH") and pin == "QN":
                flops += 1
                inversions += 1
                members.append(instance)
                net = self.pin_net(instance, "SI")
            elif passing and pin == "Y":
                inversions += PASSING[passing.group(1)]
                net = self.pin_net(instance, "A")
            else:
                raise ChainError(f"{output} is driven by {instance.cell} {instance.name} pin {pin} "
                                 f"after {flops} flops")
            if net is None:
                raise ChainError(f"{output}: {instance.name} has an open input after {flops} flops")
        raise ChainError(f"{output} loops")


def flow_lengths(log):
    """Chain lengths that the layout flow printed as it stitched."""
    lengths = {}
    for number, count in re.findall(r"^scan: chain scan_in\[(\d+)\] on \w+, (\d+) flops", Path(log).read_text(), re.M):
        lengths[int(number)] = int(count)
    return lengths


# ----------------------------------------------------------------------------
# Broken copy
# ----------------------------------------------------------------------------

def break_chain(netlist, members, copy):
    """Writes a copy of the netlist in which the flop in the middle of a
    chain takes its SI from the net at its predecessor's SI, so that the
    chain loses one flop. Returns the names of both flops."""
    if len(members) < 3:
        raise ChainError(f"{len(members)} flops are too few to break")
    victim = members[len(members) // 2]
    skipped = members[len(members) // 2 - 1]
    text = Path(netlist).read_text()

    def si_pin(name):
        return re.compile(r"(\s\\?" + re.escape(name) + r"\s*\([^;]*?\.SI\()([^()]*)(\))", re.S)

    before = si_pin(skipped.name).search(text)
    if not before:
        raise ChainError(f"SI of {skipped.name} not found in {netlist}")
    edited, count = si_pin(victim.name).subn(lambda found: found.group(1) + before.group(2) + found.group(3),
                                             text, count=1)
    if count != 1:
        raise ChainError(f"SI of {victim.name} not found in {netlist}")
    Path(copy).write_text(edited)
    return victim.name, skipped.name


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def run_bench(args, level, netlists, plan, cycles, tag):
    """Runs the bench on a plan of {chain: (length, invert)} and returns the
    exit code, {chain: result} and the seconds taken."""
    sources = list(netlists)
    if level == "shiraz_bdp":
        sources.append(args.sram_model)
    sources.append(BENCH)
    file_list = args.work / f"{tag}.f"
    gate_netlist.write_file_list(file_list, args.libraries, sources, {"LEVEL_TOP": int(level == "shiraz_bdp")})
    plusargs = [f"+cycles={cycles}"]
    for chain, (length, invert) in sorted(plan.items()):
        plusargs += [f"+length_{chain}={length}", f"+invert_{chain}={invert}"]
    code, log, seconds = gate_netlist.simulate(args.simulate, BENCH_TOP, file_list, plusargs,
                                               args.work / f"{tag}.log")
    results = {}
    for found in RESULT.finditer(log):
        chain, first, checked, mismatches = map(int, found.groups())
        results[chain] = {"first_known": first, "checked": checked, "mismatches": mismatches}
    return code, results, seconds


def expected_length(logged, level, chain):
    if chain in logged.get(level, {}):
        return logged[level][chain]
    if level == "shiraz_bdp" and chain < 16:
        return logged.get("bdp_tile", {}).get(chain % 2)
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a random pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", help="netlist of the level to check")
    parser.add_argument("--tile-netlist", help="the tile's netlist, needed at the top")
    parser.add_argument("--sram-model", default="tests/models/fakeram_256x128.sv")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's cell models")
    parser.add_argument("--simulate", required=True, help="simulator command with {top}, {files} and {args}")
    parser.add_argument("--work", required=True, type=Path, help="folder for the run's files")
    parser.add_argument("--flow-log", action="append", default=[], metavar="LEVEL=LOG",
                        help="layout log with the stitched chain lengths of a level")
    parser.add_argument("--chains", help="comma-separated chains to check, all by default")
    parser.add_argument("--extra", type=int, default=256, help="shift cycles beyond the longest chain")
    parser.add_argument("--break-chain", type=int, help="chain cut in the expected-fail run")
    parser.add_argument("--no-break", action="store_true", help="leave out the expected-fail run")
    args = parser.parse_args()

    # Netlists and cell models
    for path in [args.netlist, args.tile_netlist]:
        if path and not Path(path).exists():
            sys.exit(f"scan shift: FAIL, {path} is missing")
    args.work.mkdir(parents=True, exist_ok=True)
    modules = gate_netlist.read_netlist(args.netlist)
    level = "shiraz_bdp" if "shiraz_bdp" in modules else "bdp_tile"
    if level not in modules:
        sys.exit(f"scan shift: FAIL, {args.netlist} holds neither bdp_tile nor shiraz_bdp")
    netlists = [Path(args.netlist)]
    if level == "shiraz_bdp":
        if not args.tile_netlist:
            sys.exit("scan shift: FAIL, the top needs --tile-netlist")
        gate_netlist.read_netlist(args.tile_netlist, modules)
        netlists.insert(0, Path(args.tile_netlist))
    originals, copies = gate_netlist.prepare_models(args.cell_models, args.work / "cells")
    args.libraries = [file for file in originals if "_SEQ_" not in file.name] + copies
    tracer = Tracer(modules, gate_netlist.output_pins(originals))
    failed = set()
    notes = []

    # Lengths and parity come from a static trace of the SI pins, checked against the flow's log, not from a run
    traced = tracer.chains(level)
    logged = {}
    for item in args.flow_log:
        owner, _, log = item.partition("=")
        if Path(log).exists():
            logged[owner] = flow_lengths(log)
        else:
            notes.append(f"flow log {log} is missing")
    wanted = list(range(CHAINS[level]))
    if args.chains:
        wanted = [int(chain) for chain in args.chains.split(",")]

    plan = {}
    members = {}
    print(f"scan shift: {level} from {args.netlist}")
    for chain in wanted:
        outcome = traced.get(f"scan_out[{chain}]", f"scan_out[{chain}] is missing")
        if not isinstance(outcome, tuple):
            print(f"  chain {chain:2d}: trace failed, {outcome}")
            failed.add(chain)
            continue
        source, flops, inversions, chain_flops = outcome
        if source != f"scan_in[{chain}]":
            print(f"  chain {chain:2d}: scan_out[{chain}] comes from {source}")
            failed.add(chain)
            continue
        expected = expected_length(logged, level, chain)
        if expected is not None and expected != flops:
            print(f"  chain {chain:2d}: {flops} flops traced, {expected} in the flow log")
            failed.add(chain)
        plan[chain] = (flops, inversions % 2)
        members[chain] = chain_flops

    # Shift
    if plan:
        cycles = max(length for length, _ in plan.values()) + args.extra
        code, results, seconds = run_bench(args, level, netlists, plan, cycles, "shift")
        print(f"  {cycles} shift cycles in {seconds:.0f} s, log {args.work / 'shift.log'}")
        for chain, (length, invert) in sorted(plan.items()):
            result = results.get(chain)
            if result is None:
                print(f"  chain {chain:2d}: no result from the bench")
                failed.add(chain)
                continue
            good = result["mismatches"] == 0 and result["checked"] > 0
            print(f"  chain {chain:2d}: {length:5d} flops, {'inverting' if invert else 'non-inverting'}, "
                  f"first known at cycle {result['first_known']}, {result['checked']} bits checked, "
                  f"{result['mismatches']} wrong: {'pass' if good else 'FAIL'}")
            if not good:
                failed.add(chain)
        if code != 0 and not failed:
            notes.append(f"bench ended with code {code}")

    # Expected fail: one flop bypassed in the shortest chain of this level
    if not args.no_break:
        chain = args.break_chain
        if chain is None:
            chain = min(plan, key=lambda number: plan[number][0], default=None)
        try:
            if chain not in plan:
                raise ChainError("no traced chain to break")
            copy = args.work / f"broken_{Path(args.netlist).name}"
            victim, skipped = break_chain(args.netlist, members[chain], copy)
            broken = [copy if path == Path(args.netlist) else path for path in netlists]
            code, results, seconds = run_bench(args, level, broken, {chain: plan[chain]},
                                               plan[chain][0] + args.extra, "broken")
            result = results.get(chain, {"mismatches": 0, "checked": 0})
            detected = code != 0 and result["mismatches"] > 0
            print(f"  expected fail: chain {chain} with {skipped} bypassed at {victim}, "
                  f"{result['mismatches']} of {result['checked']} bits wrong in {seconds:.0f} s: "
                  f"{'failed as it must' if detected else 'PASSED'}")
            if not detected:
                notes.append("the broken chain passed")
        except ChainError as error:
            print(f"  expected fail: not run, {error}")
            notes.append("no expected-fail run")

    print(f"scan shift: {len(wanted) - len(failed)} passed, {len(failed)} failed")
    if failed or notes:
        reasons = [f"chains {', '.join(str(chain) for chain in sorted(failed))}"] if failed else []
        print(f"scan shift: FAIL ({'; '.join(reasons + notes)})")
        sys.exit(1)
    print("scan shift: PASS")

if __name__ == "__main__":
    main()

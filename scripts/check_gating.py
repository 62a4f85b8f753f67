#!/usr/bin/env python3
"""Share of clk_core flops behind a clock gate, per level and for the whole block."""

import argparse
import pathlib
import re
import sys

import netlist

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
SPARE = re.compile(r"(^|/)spare_")


class ClockTracer:
    """Follows clock nets back to a port through buffers, inverters and clock gates."""

    def __init__(self, module, directions):
        self.module = module
        self.aliases = dict(module.assigns)
        self.drivers = {}
        self.unknown_cells = set()
        for cell, name, pins in module.instances:
            if cell not in directions:
                self.unknown_cells.add(cell)
                continue
            for pin, nets in pins.items():
                if directions[cell].get(pin) == "output":
                    for net in nets:
                        self.drivers[net] = (cell, name, pins, directions[cell])
        self.inputs = set()
        for port, direction in module.ports.items():
            if direction == "input":
                self.inputs.update(module.bits(port))
        self.cache = {}

    def trace(self, net):
        """(root port or None, the gates passed, the cell where the trace stopped)."""
        if net in self.cache:
            return self.cache[net]
        start = net
        gates = []
        stop = None
        root = None
        for _ in range(256):
            if net in self.inputs:
                root = net
                break
            if net in self.aliases:
                net = self.aliases[net]
                continue
            if net not in self.drivers:
                stop = f"undriven net {net}"
                break
            cell, name, pins, pin_directions = self.drivers[net]
            if GATE.match(cell):
                gates.append(name)
                net = pins["CLK"][0]
                continue
            inputs = [pin for pin in pins if pin_directions.get(pin) == "input"]
            if len(inputs) != 1:
                stop = f"{cell} {name}"
                break
            net = pins[inputs[0]][0]
        result = (root, gates, stop)
        self.cache[start] = result
        return result


def count_level(module, directions, clock, label):
    """Flops on the clock and those behind a gate, after a line of progress."""
    tracer = ClockTracer(module, directions)
    faults = []
    if tracer.unknown_cells:
        faults.append(f"{label}: no pin directions for {' '.join(sorted(tracer.unknown_cells))}")
    total = 0
    gated = 0
    gates = set()
    other_roots = {}
    spares = 0
    for cell, name, pins in module.instances:
        if not FLOP.match(cell):
            continue
        if "CLK" not in pins:
            faults.append(f"{label}: clock pin of {name} is open")
            continue
        root, passed, stop = tracer.trace(pins["CLK"][0])

        # Count the spare flops apart while their clocks are tied low. One that an ECO has clocked
        # counts as any other flop.
        if SPARE.search(name) and root is None and stop.startswith("TIE"):
            spares += 1
            continue
        if root is None:
            faults.append(f"{label}: clock of {name} stops at {stop}")
            continue
        if root != clock:
            other_roots[root] = other_roots.get(root, 0) + 1
            continue
        total += 1
        if passed:
            gated += 1
            gates.update(passed)
    share = 100.0 * gated / total if total else 0.0
    others = ", ".join(f"{count} on {root}" for root, count in sorted(other_roots.items()))
    print(f"check_gating: {label}: {total} {clock} flops, {gated} behind one of {len(gates)} gates "
          f"({share:.1f}%); other clocks: {others or 'none'}; {spares} spare flops with tied clocks apart")
    return total, gated, tracer, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, type=pathlib.Path, help="the lane's placed netlist")
    parser.add_argument("--top", required=True, type=pathlib.Path, help="the top's placed netlist")
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path,
                        help="cell and macro abstracts, for the pin directions")
    parser.add_argument("--lane-module", default="fec_lane")
    parser.add_argument("--top-module", default="fec_top")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--min-share", type=float, default=90.0, help="percent of the clock's flops behind a gate")
    args = parser.parse_args()

    missing = [str(path) for path in [args.lane, args.top] + args.lef if not path.is_file()]
    if missing:
        print(f"check_gating: missing {' '.join(missing)}")
        print("GATING FAIL")
        return 1
    directions = {}
    for lef in args.lef:
        directions.update(netlist.read_lef_pins(lef))

    # Read both levels
    print(f"check_gating: reading {args.lane} and {args.top}")
    try:
        lane = netlist.read_module(args.lane, args.lane_module)
        top = netlist.read_module(args.top, args.top_module)
    except ValueError as error:
        print(f"check_gating: {error}")
        print("GATING FAIL")
        return 1

    # Lane level: flops behind the stage gates
    lane_total, lane_gated, _, faults = count_level(lane, directions, args.clock, args.lane_module)

    # Top level: the top's own flops behind the trunk gates
    top_total, top_gated, tracer, top_faults = count_level(top, directions, args.clock, args.top_module)
    faults += top_faults

    # Each lane's clock pin, which counts all its flops as gated when a trunk gate drives it
    block_total = top_total
    block_gated = top_gated
    lanes = [(name, pins) for cell, name, pins in top.instances if cell == args.lane_module]
    if not lanes:
        faults.append(f"{args.top_module} places no {args.lane_module}")
    for name, pins in lanes:
        root, passed, stop = tracer.trace(pins[args.clock][0])
        if root != args.clock:
            faults.append(f"{name}: {args.clock} pin does not come from the {args.clock} port ({stop})")
        block_total += lane_total
        block_gated += lane_total if passed else lane_gated
        print(f"check_gating: {name}.{args.clock} behind {', '.join(passed) if passed else 'no gate'}")

    # Count the SRAM clock pins behind a gate, for the record
    macro_pins = 0
    macro_gated = 0
    for cell, name, pins in top.instances:
        if cell == args.lane_module or FLOP.match(cell) or GATE.match(cell):
            continue
        for pin, nets in pins.items():
            if re.fullmatch(r"[rw]?clk", pin, re.IGNORECASE):
                root, passed, _ = tracer.trace(nets[0])
                if root == args.clock:
                    macro_pins += 1
                    macro_gated += bool(passed)
    print(f"check_gating: {macro_gated} of {macro_pins} macro clock pins on {args.clock} behind a gate")

    # Hold the whole block to the target
    share = 100.0 * block_gated / block_total if block_total else 0.0
    print(f"check_gating: block: {block_gated} of {block_total} {args.clock} flops behind a gate ({share:.1f}%), "
          f"target at least {args.min_share:.0f}%")
    if share < args.min_share:
        faults.append(f"block share {share:.1f}% is under {args.min_share:.0f}%")
    for fault in faults:
        print(f"check_gating: {fault}")
    print("GATING FAIL" if faults else "GATING PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

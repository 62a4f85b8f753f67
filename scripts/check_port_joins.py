#!/usr/bin/env python3
"""Ports joined straight to a hardened block's pins meet a buffer inside the block."""

import argparse
import pathlib
import re
import sys

import netlist

BUFFER = re.compile(r"^(BUF|HB)")


def connections(module):
    """Net bit to the (instance, cell, pin bit) that it reaches, with assigns merged."""
    alias = {}

    def root(bit):
        while bit in alias:
            bit = alias[bit]
        return bit

    for left, right in module.assigns:
        if root(left) != root(right):
            alias[root(left)] = root(right)
    reached = {}
    for cell, name, pins in module.instances:
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                reached.setdefault(root(bit), []).append((name, cell, pin, index, len(bits)))
    return root, reached


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--block", required=True)
    args = parser.parse_args()
    name = "port_joins"

    missing = [str(path) for path in (args.top_netlist, args.block_netlist) if not path.is_file()]
    if missing:
        print(f"{name}: missing {' '.join(missing)}")
        print("PORT JOINS FAIL")
        return 1
    try:
        top = netlist.read_module(args.top_netlist, args.top)
        block = netlist.read_module(args.block_netlist, args.block)
    except ValueError as error:
        print(f"{name}: {error}")
        print("PORT JOINS FAIL")
        return 1
    print(f"{name}: {args.top} from {args.top_netlist.name}, {args.block} from {args.block_netlist.name}")

    # Find the top's port bits whose only connection is one pin of a copy of the block
    top_root, top_reached = connections(top)
    joined = []
    for port, direction in sorted(top.ports.items()):
        for bit in top.bits(port):
            reached = top_reached.get(top_root(bit), [])
            if len(reached) == 1 and reached[0][1] == args.block:
                instance, _, pin, index, width = reached[0]
                block_bits = block.bits(pin)
                if len(block_bits) != width:
                    print(f"{name}: {instance}/{pin} has {width} bits at the top and {len(block_bits)} in the block")
                    print("PORT JOINS FAIL")
                    return 1
                joined.append((bit, direction, instance, block_bits[index]))
    print(f"{name}: {len(joined)} port bits reach a {args.block} pin and nothing else")
    if not joined:
        print(f"{name}: no port joins a {args.block} pin, so there is nothing to check")
        print("PORT JOINS FAIL")
        return 1

    # Inside the block, each such pin must reach exactly one buffer, or a clock tree's root
    block_root, block_reached = connections(block)
    faults = []
    kinds = {}
    for bit, direction, instance, pin_bit in joined:
        reached = block_reached.get(block_root(pin_bit), [])
        cells = sorted({cell for _, cell, _, _, _ in reached})
        if pin_bit.startswith("clk_"):
            kind = "clock root"
            if len(reached) != 1 or not BUFFER.match(reached[0][1]):
                faults.append(f"{bit} -> {instance}/{pin_bit}: clock pin reaches {', '.join(cells) or 'nothing'}")
        elif len(reached) == 1 and BUFFER.match(reached[0][1]):
            kind = "buffer"
        else:
            kind = "other"
            faults.append(f"{bit} -> {instance}/{pin_bit}: reaches {len(reached)} pins ({', '.join(cells) or 'none'})")
        kinds[kind] = kinds.get(kind, 0) + 1
    for kind, count in sorted(kinds.items()):
        print(f"{name}: {count} pins meet {'a ' if kind != 'other' else ''}{kind} inside {args.block}")
    for fault in faults[:20]:
        print(f"{name}: {fault}")
    if faults:
        print(f"{name}: {len(faults)} joined pins meet no single buffer inside {args.block}")
        print("PORT JOINS FAIL")
        return 1
    print("PORT JOINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

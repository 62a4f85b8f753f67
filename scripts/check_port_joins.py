#!/usr/bin/env python3
"""Ports joined straight to a hardened block's pins touch those pins and meet a buffer inside the block."""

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


def read_def_shapes(path, block):
    """Port shapes and the block's placed copies of a DEF, in microns."""
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    copies = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", components):
        instance, master, x, y, orient = match.groups()
        if master == block:
            copies[instance.replace("\\", "")] = (int(x) / units, int(y) / units, orient)
    ports = {}
    pins = text[text.index("\nPINS"):text.index("END PINS")]
    for entry in pins.split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        layers = re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not layers or not place:
            continue
        px, py, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = []
        for layer, x1, y1, x2, y2 in layers:
            if orient != "N":
                raise ValueError(f"{path}: port {name} is placed {orient}; only N is read")
            shapes.append((layer, (px + int(x1)) / units, (py + int(y1)) / units,
                           (px + int(x2)) / units, (py + int(y2)) / units))
        ports[name] = shapes
    return ports, copies


def read_lef_shapes(path, macro):
    """Pin shapes of one macro of a LEF, in its own frame."""
    text = path.read_text()
    body = text[text.index(f"MACRO {macro}"):]
    body = body[:body.index(f"END {macro}")]
    pins = {}
    for match in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.DOTALL):
        name, pin = match.groups()
        shapes = []
        layer = None
        for line in pin.splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"] and layer:
                shapes.append((layer, *map(float, fields[1:5])))
        pins[name] = shapes
    return pins


def touching(port_shapes, pin_shapes, origin):
    """Whether a port shape and a pin shape of the placed copy overlap on one layer."""
    x0, y0, orient = origin
    if orient != "N":
        return False
    for layer, px1, py1, px2, py2 in port_shapes:
        for pin_layer, x1, y1, x2, y2 in pin_shapes:
            if layer == pin_layer and min(px2, x0 + x2) > max(px1, x0 + x1) and min(py2, y0 + y2) > max(py1, y0 + y1):
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--block-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--block", required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path, help="the top's routed DEF")
    parser.add_argument("--block-lef", required=True, type=pathlib.Path, help="the block's abstract")
    args = parser.parse_args()
    name = "port_joins"

    missing = [str(path) for path in (args.top_netlist, args.block_netlist, args.def_file, args.block_lef)
               if not path.is_file()]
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

    # Each such port's shape must overlap the pin of its copy of the block
    try:
        port_shapes, copies = read_def_shapes(args.def_file, args.block)
        pin_shapes = read_lef_shapes(args.block_lef, args.block)
    except ValueError as error:
        print(f"{name}: {error}")
        print("PORT JOINS FAIL")
        return 1
    apart = [f"{bit} -> {instance}/{pin_bit}" for bit, _, instance, pin_bit in joined
             if instance not in copies or not touching(port_shapes.get(bit, []), pin_shapes.get(pin_bit, []),
                                                       copies[instance])]
    print(f"{name}: {len(joined) - len(apart)} of {len(joined)} ports overlap their pin in {args.def_file.name}")
    for pair in apart[:20]:
        print(f"{name}: {pair}: the port's shape does not touch the pin")
    if apart:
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

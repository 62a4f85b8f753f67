#!/usr/bin/env python3
"""Shape of one clock's tree in a placed DEF: each leaf net's depth, sinks, spread and path.

Follows the clock from its port through every buffer whose input sits on the clock's nets, and
reports for each net that drives clock pins its buffer depth, its number of sinks, the span of
those sinks (width plus height of their box), their centre, and the Manhattan length of the tree
from the root buffer to the leaf buffer. It reads placement only, no wires or timing, so it
explains where a tree's insertion comes from; the clock check measures the insertion itself.
"""

import argparse
import re
import statistics
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\b.*?\( (-?\d+) (-?\d+) \)")
NET_START = re.compile(r"^\s*- (\S+)")
PIN_REF = re.compile(r"\( (\S+) (\S+) \)")
BUFFER_MASTER = re.compile(r"^(BUF|CKBUF|HB)")
BUFFER_IN, BUFFER_OUT = "A", "Y"


class DefError(Exception):
    pass


def read_def(path):
    """Component masters and locations (um), and each net's pin references."""
    comps, nets = {}, {}
    units = None
    section = None
    net_name, net_text = None, []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif re.match(r"^COMPONENTS \d+", line):
                section = "comp"
            elif re.match(r"^NETS \d+", line):
                section = "net"
            elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
            elif section == "comp":
                match = COMPONENT.match(line)
                if match:
                    if units is None:
                        raise DefError("COMPONENTS before UNITS")
                    comps[match.group(1)] = (match.group(2), int(match.group(3)) / units,
                                             int(match.group(4)) / units)
            elif section == "net":
                if net_name is None:
                    match = NET_START.match(line)
                    if not match:
                        continue
                    net_name, net_text = match.group(1), [line[match.end():]]
                else:
                    net_text.append(line)
                # A net ends at its semicolon; its pins stand before its first property, so
                # the routing's points are never read as pins
                if ";" in line:
                    text = " ".join(net_text).split(" + ")[0].split(";")[0]
                    nets[net_name] = PIN_REF.findall(text)
                    net_name = None
    if not comps or not nets:
        raise DefError(f"{path}: no COMPONENTS or NETS read")
    return comps, nets


def walk(comps, nets, clock):
    """Leaf nets of the tree below the clock's port net."""
    if clock not in nets:
        raise DefError(f"no net named {clock}")
    drivers = {}
    for name, pins in nets.items():
        for inst, pin in pins:
            if pin == BUFFER_OUT and inst in comps:
                drivers[inst] = name
    root = None
    leaves = []
    stack = [(clock, 0, None)]
    seen = set()
    while stack:
        net, depth, start = stack.pop()
        if net in seen:
            raise DefError(f"loop through net {net}")
        seen.add(net)
        sinks = []
        for inst, pin in nets[net]:
            if inst == "PIN" or inst not in comps:
                continue
            master, x, y = comps[inst]
            if pin == BUFFER_OUT and drivers.get(inst) == net:
                continue
            if pin == BUFFER_IN and BUFFER_MASTER.match(master) and inst in drivers:
                if root is None:
                    root = (x, y)
                here = (x, y, 0.0) if start is None else start
                length = here[2] + abs(x - here[0]) + abs(y - here[1])
                stack.append((drivers[inst], depth + 1, (x, y, length)))
            else:
                sinks.append((inst, x, y))
        if sinks:
            xs = [s[1] for s in sinks]
            ys = [s[2] for s in sinks]
            leaves.append({"net": net, "depth": depth, "sinks": len(sinks),
                           "span": max(xs) - min(xs) + max(ys) - min(ys),
                           "x": statistics.mean(xs), "y": statistics.mean(ys),
                           "path": start[2] if start else 0.0})
    if root is None:
        raise DefError(f"{clock} drives no buffer")
    return root, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("clock", help="the clock's port net")
    parser.add_argument("--leaves", action="store_true", help="list every leaf net")
    args = parser.parse_args()
    try:
        comps, nets = read_def(args.def_file)
        root, leaves = walk(comps, nets, args.clock)
    except (OSError, DefError) as error:
        print(f"clock_tree_paths: {error}", file=sys.stderr)
        return 1
    depths = {}
    for leaf in leaves:
        depths[leaf["depth"]] = depths.get(leaf["depth"], 0) + 1
    print(f"{args.clock}: root buffer at ({root[0]:.1f}, {root[1]:.1f}) um, "
          f"{sum(leaf['sinks'] for leaf in leaves)} sinks under {len(leaves)} leaf nets")
    print("leaf nets by buffer depth: " + ", ".join(f"{d}: {n}" for d, n in sorted(depths.items())))
    print(f"sinks a leaf net: mean {statistics.mean(l['sinks'] for l in leaves):.1f}, "
          f"largest {max(l['sinks'] for l in leaves)}")
    print(f"tree path from the root buffer: mean {statistics.mean(l['path'] for l in leaves):.0f} um, "
          f"longest {max(l['path'] for l in leaves):.0f} um")
    if args.leaves:
        for leaf in sorted(leaves, key=lambda l: (l["x"], l["y"])):
            print(f"  {leaf['net']:32s} depth {leaf['depth']:2d} sinks {leaf['sinks']:3d} "
                  f"centre ({leaf['x']:6.1f}, {leaf['y']:6.1f}) span {leaf['span']:5.1f} path {leaf['path']:5.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

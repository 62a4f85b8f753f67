#!/usr/bin/env python3
"""SLVT share of the cells of each level and of the whole block."""

import argparse
import pathlib
import re
import sys

import netlist

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SPARE = re.compile(r"(^|/)spare_")


def count_level(path, module_name):
    """Cells of the level by flavour, with the physical-only cells and the spares apart, and its macro instances."""
    module = netlist.read_module(path, module_name)
    flavours = {"R": 0, "L": 0, "SL": 0}
    spares = {"R": 0, "L": 0, "SL": 0}
    physical = 0
    macros = {}
    for cell, name, _ in module.instances:
        match = FLAVOUR.search(cell)
        if not match:
            macros[cell] = macros.get(cell, 0) + 1
        elif PHYSICAL.match(cell):
            physical += 1
        elif SPARE.search(name):
            spares[match.group(1)] += 1
        else:
            flavours[match.group(1)] += 1
    return flavours, spares, physical, macros


def report(label, flavours, spares, physical, limit):
    """Print a level's mix and return its SLVT share of the logic cells without the spares."""
    logic = sum(flavours.values())
    spare_count = sum(spares.values())
    share = 100.0 * flavours["SL"] / logic if logic else 100.0
    share_spares = 100.0 * (flavours["SL"] + spares["SL"]) / (logic + spare_count) if logic + spare_count else 100.0
    share_all = 100.0 * flavours["SL"] / (logic + physical) if logic + physical else 100.0
    print(f"check_vt_mix: {label}: {logic} cells (RVT {flavours['R']}, LVT {flavours['L']}, SLVT {flavours['SL']}), "
          f"SLVT {share:.2f}%, or {share_all:.2f}% with {physical} tap and filler cells; limit {limit:.0f}%")
    print(f"check_vt_mix: {label}: {spare_count} spare cells apart (RVT {spares['R']}, LVT {spares['L']}, "
          f"SLVT {spares['SL']}), SLVT {share_spares:.2f}% with them")
    return share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", required=True, type=pathlib.Path, help="the lane's placed netlist")
    parser.add_argument("--top", required=True, type=pathlib.Path, help="the top's placed netlist")
    parser.add_argument("--lane-module", default="fec_lane")
    parser.add_argument("--top-module", default="fec_top")
    parser.add_argument("--max-share", type=float, default=25.0, help="percent of SLVT cells at most")
    args = parser.parse_args()

    missing = [str(path) for path in (args.lane, args.top) if not path.is_file()]
    if missing:
        print(f"check_vt_mix: missing {' '.join(missing)}")
        print("VT MIX FAIL")
        return 1
    faults = []

    # Count each level, tap and filler cells apart because they hold no logic
    print(f"check_vt_mix: reading {args.lane} and {args.top}")
    try:
        lane, lane_spares, lane_physical, lane_macros = count_level(args.lane, args.lane_module)
        top, top_spares, top_physical, top_macros = count_level(args.top, args.top_module)
    except ValueError as error:
        print(f"check_vt_mix: {error}")
        print("VT MIX FAIL")
        return 1
    if lane_macros:
        faults.append(f"{args.lane_module} has cells of no known flavour: {' '.join(sorted(lane_macros))}")
    lanes = top_macros.get(args.lane_module, 0)
    if lanes == 0:
        faults.append(f"{args.top_module} places no {args.lane_module}")
    placed = ", ".join(f"{count} {cell}" for cell, count in top_macros.items())
    print(f"check_vt_mix: {args.top_module} places {placed}")
    shares = {
        args.lane_module: report(args.lane_module, lane, lane_spares, lane_physical, args.max_share),
        f"{args.top_module} own cells": report(f"{args.top_module} own cells", top, top_spares, top_physical,
                                               args.max_share),
    }

    # Add the lanes to the top's own cells
    block = {flavour: top[flavour] + lanes * lane[flavour] for flavour in top}
    block_spares = {flavour: top_spares[flavour] + lanes * lane_spares[flavour] for flavour in top}
    shares["block"] = report(f"block with {lanes} lanes", block, block_spares, top_physical + lanes * lane_physical,
                             args.max_share)

    # The spares are RVT like nearly all synthesized flops, so that they leave the SLVT share as it is
    for label, spares in ((args.lane_module, lane_spares), (args.top_module, top_spares)):
        if spares["L"] or spares["SL"]:
            faults.append(f"{label}: {spares['L']} LVT and {spares['SL']} SLVT spare cells, where every spare is RVT")
    for label, share in shares.items():
        if share > args.max_share:
            faults.append(f"{label}: SLVT share {share:.2f}% is over {args.max_share:.0f}%")
    for fault in faults:
        print(f"check_vt_mix: {fault}")
    print("VT MIX FAIL" if faults else "VT MIX PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

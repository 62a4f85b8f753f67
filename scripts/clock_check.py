#!/usr/bin/env python3
"""Clock insertion, lane pin matching and skew across the flat top and its lanes."""

import argparse
import json
import math
import re
import sys

import flat_timing
from flat_timing import LANES, SCRIPTS

# The specification's clock targets, in ps
LIMITS = {
    "top_insertion": 350.0,
    "lane_insertion": 590.0,
    "lane_pin_spread": 20.0,
    "rx_insertion": 590.0,
    "level_skew": 80.0,
    "hierarchy_skew": 100.0,
}

# Spare flops, whose clock pins are tied low until an ECO takes them into use
SPARE = re.compile(r"(^|/)spare_")

# Taps of the clk_core trunk, as clock_check.tcl names them
TAPS = [f"lane_gate{index}" for index in range(4)] + [f"region_gate{index}" for index in range(4)] + ["ungated"]


def sink_groups():
    """(name, clock, levels, insertion limit, skew limit) of every group that is checked."""
    groups = [("clk_core top", "clk_core", ["top"], "top_insertion", "level_skew")]
    for lane in LANES:
        groups.append((f"clk_core {lane}", "clk_core", [lane], "lane_insertion", "level_skew"))
    for index, lane in enumerate(LANES):
        groups.append((f"clk_rx{index} {lane}", f"clk_rx{index}", [lane], "rx_insertion", "level_skew"))
    groups.append(("clk_ring top", "clk_ring", ["top"], None, "level_skew"))
    for lane in LANES:
        groups.append((f"clk_ring {lane}", "clk_ring", [lane], None, "level_skew"))
    groups.append(("clk_core all levels", "clk_core", ["top"] + LANES, None, "hierarchy_skew"))
    groups.append(("clk_ring all levels", "clk_ring", ["top"] + LANES, None, "hierarchy_skew"))
    return groups


def judge(lines, limits):
    """Rows (group, sinks, min, max, spread, verdict) and faults of one mode and corner."""
    faults = []
    sources = {fields[1]: float(fields[4]) for fields in lines if fields[0] == "source"}
    if ["derate", "none"] not in lines:
        faults.append("the derates were not removed")

    # Sort the sinks by clock and level
    arrivals = {}
    seen = {}
    unclocked = []
    spares = 0
    for fields in lines:
        if fields[0] != "sink":
            continue
        clock, level, _, _, _, late, pin = fields[1:8]
        if clock == "-" and SPARE.search(pin):
            spares += 1
            continue
        if clock == "-" or not math.isfinite(float(late)):
            unclocked.append(pin)
            continue
        seen[pin] = seen.get(pin, 0) + 1
        arrivals.setdefault((clock, level), []).append(float(late) - sources.get(clock, 0.0))
    print(f"  {spares} spare flops with tied clocks left out")
    if unclocked:
        faults.append(f"{len(unclocked)} sinks reached by no clock, such as {' '.join(unclocked[:3])}")
    shared = [pin for pin, count in seen.items() if count > 1]
    if shared:
        faults.append(f"{len(shared)} sinks reached by more than one clock, such as {' '.join(shared[:3])}")

    rows = []
    used = set()
    for name, clock, levels, insertion, skew in sink_groups():
        values = [value for level in levels for value in arrivals.get((clock, level), [])]
        used.update((clock, level) for level in levels)
        if not values:
            rows.append((name, 0, None, None, None, "FAIL"))
            faults.append(f"{name}: no sinks")
            continue
        low, high = min(values), max(values)
        local = []
        if insertion and high > limits[insertion]:
            local.append(f"{name}: insertion {high:.1f} ps over {limits[insertion]:g} ps")
        if high - low > limits[skew]:
            local.append(f"{name}: skew {high - low:.1f} ps over {limits[skew]:g} ps")
        rows.append((name, len(values), low, high, high - low, "FAIL" if local else "PASS"))
        faults += local

    # Match the lanes' clk_core pins
    pins = {fields[1]: float(fields[3]) - sources.get("clk_core", 0.0) for fields in lines if fields[0] == "entry"}
    missing = [lane for lane in LANES if not math.isfinite(pins.get(lane, math.inf))]
    if missing:
        faults.append(f"no clk_core arrival at {', '.join(f'{lane}/clk_core' for lane in missing)}")
        rows.append(("clk_core lane pins", len(LANES) - len(missing), None, None, None, "FAIL"))
    else:
        low, high = min(pins.values()), max(pins.values())
        verdict = "PASS"
        if high - low > limits["lane_pin_spread"]:
            faults.append(f"clk_core lane pins: spread {high - low:.1f} ps over {limits['lane_pin_spread']:g} ps")
            verdict = "FAIL"
        rows.append(("clk_core lane pins", len(pins), low, high, high - low, verdict))

    others = {key: len(values) for key, values in arrivals.items() if key not in used}
    for (clock, level), count in sorted(others.items()):
        faults.append(f"{count} sinks of {clock} in {level}, where no group expects them")
    return rows, faults


def trunk_arrivals(lines):
    """Arrivals at the lanes' clk_core pins and at the trunk's taps, in ps from the clk_core source,
    and a fault for each tap without one."""
    sources = {fields[1]: float(fields[4]) for fields in lines if fields[0] == "source"}
    source = sources.get("clk_core", 0.0)
    pins = {}
    for fields in lines:
        if fields[0] == "entry":
            latency = float(fields[3]) - source
            pins[fields[1]] = latency if math.isfinite(latency) else None

    taps = {}
    for fields in lines:
        if fields[0] != "tap":
            continue
        name, late, pin = fields[1], fields[3], fields[4]
        latency = None if late == "-" else float(late) - source
        taps[name] = {"pin": pin, "latency": latency if latency is not None and math.isfinite(latency) else None}

    faults = []
    for name in TAPS:
        if name not in taps:
            faults.append(f"tap {name} was not reported")
        elif taps[name]["latency"] is None:
            faults.append(f"tap {name}: no clk_core arrival at {taps[name]['pin']}")
    return pins, taps, faults


def sram_groups(lines, rows):
    """Groups whose earliest or latest sink is an SRAM clock pin. Those figures rest on the SRAM's
    typical-only view."""
    sources = {fields[1]: float(fields[4]) for fields in lines if fields[0] == "source"}
    pins = {}
    for fields in lines:
        if fields[0] == "sink" and fields[3] == "macro" and fields[1] != "-":
            pins.setdefault((fields[1], fields[2]), []).append(float(fields[6]) - sources.get(fields[1], 0.0))
    groups = {name: (clock, levels) for name, clock, levels, _, _ in sink_groups()}
    found = set()
    for name, _, low, high, _, _ in rows:
        if name not in groups or low is None:
            continue
        clock, levels = groups[name]
        values = [value for level in levels for value in pins.get((clock, level), [])]
        if low in values or high in values:
            found.add(name)
    return found


def record(mode, corner, rows, extras, faults, trial):
    """One mode and corner of the JSON summary."""
    pins, taps, srams = extras
    group_limits = {name: (insertion, skew) for name, _, _, insertion, skew in sink_groups()}
    group_limits["clk_core lane pins"] = (None, "lane_pin_spread")
    return {
        "mode": mode,
        "corner": corner,
        "verdict": "FAIL" if faults else "TRIAL" if trial else "PASS",
        "rows": [{"group": name, "sinks": count, "min": low, "max": high, "spread": spread,
                  "verdict": verdict, "sram": name in srams, "insertion_limit": group_limits[name][0],
                  "skew_limit": group_limits[name][1]}
                 for name, count, low, high, spread, verdict in rows],
        "lane_pins": pins,
        "taps": taps,
        "faults": faults,
    }


def table(results, args, limits):
    """The summary table of every mode and corner."""
    lines = ["Clock arrivals in the flat top, in ps from each clock's source port",
             "Every derate removed; late arrival of each sink's active edge"]
    if args.no_top_spef:
        lines.append("TRIAL: the top's parasitics were not read, so these figures are not a result")
    lines += ["Limits: " + ", ".join(f"{name} {value:g}" for name, value in limits.items()),
              "",
              f"{'mode':6} {'corner':6} {'group':22} {'sinks':>6} {'min':>8} {'max':>8} {'spread':>8}  verdict"]
    for (mode, corner), rows in results.items():
        for name, count, low, high, spread, verdict in rows:
            figures = "".join(f" {value:8.1f}" if value is not None else f" {'-':>8}"
                              for value in (low, high, spread))
            lines.append(f"{mode:6} {corner:6} {name:22} {count:6d}{figures}  {verdict}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    flat_timing.common_arguments(parser, ["SS", "FF"])
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=PS",
                        help=f"replace a limit, one of {', '.join(LIMITS)}")
    args = parser.parse_args()
    if not args.tool:
        raise SystemExit("FAIL: no layout tool command (--tool or LAYOUT_TCL)")
    limits = dict(LIMITS)
    for item in args.limit:
        name, _, value = item.partition("=")
        if name not in limits:
            raise SystemExit(f"FAIL: unknown limit {name}")
        limits[name] = float(value)
    args.out.mkdir(parents=True, exist_ok=True)
    print("Clock arrivals are taken with every derate removed")

    # Drop an earlier run's figures, so that no trunk plan is generated from them
    summary_file = args.out / "clock_check.json"
    summary_file.unlink(missing_ok=True)

    faults = []
    inputs = flat_timing.level_inputs(args, faults)
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        print("CLOCK CHECK FAIL: inputs missing")
        return 1

    # Run func first at each corner, so that every other mode's sink counts can be held to it
    modes = ["func"] + [mode for mode in args.modes if mode != "func"]
    results = {}
    runs = []
    for corner in args.corners:
        liberty = flat_timing.liberty_files(args.platform, corner, args.vt, args.macro_lib)
        for mode in modes:
            lines, fault = flat_timing.flat_session(args, inputs, liberty, mode, corner, SCRIPTS / "clock_check.tcl")
            local = [fault] if fault else []
            rows = []
            extras = ({}, {}, set())
            try:
                if lines is not None:
                    found, notes = flat_timing.load_faults(lines, args.no_top_spef)
                    for note in notes:
                        print(f"  note: {note}")
                    rows, more = judge(lines, limits)
                    local += found + more
                    pins, taps, missing = trunk_arrivals(lines)
                    local += missing
                    extras = (pins, taps, sram_groups(lines, rows))
            except (ValueError, IndexError) as error:
                local.append(f"unreadable output: {error}")

            # Hold every other mode's sink counts to the functional mode's
            if mode != "func" and ("func", corner) in results:
                reference = {row[0]: row[1] for row in results[("func", corner)]}
                for index, row in enumerate(rows):
                    if row[1] < reference.get(row[0], 0):
                        local.append(f"{row[0]}: {row[1]} sinks against {reference[row[0]]} in func")
                        rows[index] = row[:5] + ("FAIL",)
            results[(mode, corner)] = rows
            for name, count, low, high, spread, verdict in rows:
                figures = "-" if low is None else f"min {low:.1f} max {high:.1f} spread {spread:.1f}"
                print(f"  {name:22} {count:6d} sinks  {figures}  {verdict}")
            for name, tap in extras[1].items():
                latency = "-" if tap["latency"] is None else f"{tap['latency']:.1f} ps"
                print(f"  tap {name:18} {latency:>10}  {tap['pin']}")
            runs.append(record(mode, corner, rows, extras, local, args.no_top_spef))
            for fault in local:
                print(f"  FAIL: {fault}")
                faults.append(f"{mode} {corner}: {fault}")

    report = args.out / "clock_check.txt"
    report.write_text(table(results, args, limits))
    print(f"Table written to {report}")

    # Write the figures that the trunk plan is generated from
    summary = {
        "verdict": "FAIL" if faults else "TRIAL" if args.no_top_spef else "PASS",
        "trial": args.no_top_spef,
        "lane_run": str(args.lane),
        "top_run": str(args.top),
        "limits": limits,
        "lanes": LANES,
        "taps": TAPS,
        "runs": runs,
    }
    summary_file.write_text(json.dumps(summary, indent=1) + "\n")
    print(f"Figures written to {summary_file}")
    if faults:
        trial = " (trial without the top's parasitics)" if args.no_top_spef else ""
        print(f"CLOCK CHECK FAIL: {len(faults)} faults{trial}")
        for fault in faults:
            print(f"  {fault}")
        return 1
    if args.no_top_spef:
        print("CLOCK CHECK TRIAL: the top's parasitics were not read, so this is not a pass")
        return 2
    print(f"CLOCK CHECK PASS: {len(results)} mode and corner runs within every limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""clk_core trunk plan"""

import argparse
import json
import pathlib
import sys
import textwrap

from clock_check import LIMITS, TAPS
from flat_timing import LANES

MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]
RUNS = [(mode, corner) for corner in CORNERS for mode in MODES]

TAP_NAMES = {f"lane_gate{index}": f"Lane gate {index}" for index in range(4)}
TAP_NAMES.update({f"region_gate{index}": f"Region gate {index}" for index in range(4)})
TAP_NAMES["ungated"] = "Ungated branch"

INTRODUCTION = [
    "clk_core enters at the centre of the north edge and runs as a placed trunk to nine taps. A tap is the "
    "output of the trunk cell that starts a branch. Lane gate N drives the clk_core pin of u_laneN, region "
    "gate N drives the flops and SRAM clock pins of the SRAM region above that lane, and the ungated branch "
    "drives the top flops that no gate stops. The ungated branch leaves the trunk at its centre, ahead of the "
    "gates, and delay cells at the start of each region and ungated branch bring the top's flops to one latency, "
    "so the taps differ by more than the flops below them.",
    "Every figure is a late arrival in ps, counted from the clock's own pin. At a tap or lane pin it is that of "
    "the rising edge, and at a flop or SRAM that of the edge it acts on. The figures are taken on the flat top, "
    "which holds the lanes' routed netlists, with the extracted parasitics of both levels and every derate "
    "removed. Each mode and corner is timed in a session of its own. The SRAM has only a typical timing view, "
    "which is read at both corners, so a figure set by an SRAM clock pin is an estimate and is marked so.",
    "You generate this file again with make trunk-plan after make clock-check.",
]


def fail(message):
    raise SystemExit(f"TRUNK PLAN FAIL: {message}")


def load(path):
    """The clock check's figures, with every run, tap, lane pin and group that the plan needs."""
    if not path.is_file():
        fail(f"no clock check figures at {path} (run make clock-check)")
    try:
        summary = json.loads(path.read_text())
    except ValueError as error:
        fail(f"{path} is not readable: {error}")
    if not isinstance(summary, dict):
        fail(f"{path} holds no clock check figures")
    if summary.get("trial"):
        fail(f"{path} is from a trial without the top's parasitics")
    relaxed = [name for name, value in LIMITS.items() if summary.get("limits", {}).get(name) != value]
    if relaxed:
        fail(f"{path} was judged against other limits than the specification's: {', '.join(relaxed)}")

    runs = {(run.get("mode"), run.get("corner")): run for run in summary.get("runs", [])}
    for mode, corner in RUNS:
        run = runs.get((mode, corner))
        if run is None:
            fail(f"no {mode} {corner} run in {path}")
        taps = run.get("taps", {})
        missing = [name for name in TAPS if taps.get(name, {}).get("latency") is None]
        if missing:
            fail(f"{mode} {corner}: no latency at tap {', '.join(missing)}")
        pins = run.get("lane_pins", {})
        missing = [lane for lane in LANES if pins.get(lane) is None]
        if missing:
            fail(f"{mode} {corner}: no clk_core arrival at {', '.join(missing)}")
        run["groups"] = {row["group"]: row for row in run.get("rows", []) if row.get("max") is not None}
        needed = ["clk_core top", "clk_core lane pins", "clk_core all levels", "clk_ring all levels"]
        needed += [f"clk_core {lane}" for lane in LANES]
        needed += [f"clk_rx{index} {lane}" for index, lane in enumerate(LANES)]
        missing = [name for name in needed if name not in run["groups"]]
        if missing:
            fail(f"{mode} {corner}: no figures for {', '.join(missing)}")
        if run.get("verdict") != "PASS":
            print(f"trunk_plan: note: the clock check failed at {mode} {corner}, and the plan shows it")
    return summary, runs


def heading(text, underline):
    return [text, underline * len(text), ""]


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def cell(text, row, notes=()):
    """A figure with its notes in parentheses, where an SRAM clock pin sets it."""
    notes = list(notes) + (["estimate"] if row["sram"] else [])
    return f"{text} ({', '.join(notes)})" if notes else text


def span(row):
    return cell(f"{row['min']:.1f} to {row['max']:.1f}", row)


def tap_table(runs):
    rows = []
    for name in TAPS:
        pin = runs[RUNS[0]]["taps"][name]["pin"]
        rows.append([TAP_NAMES[name], f"``{pin}``"]
                    + [f"{runs[run]['taps'][name]['latency']:.1f}" for run in RUNS])
    return table("Tap latency (ps)", ["Tap", "Pin"] + [f"{mode} {corner}" for mode, corner in RUNS], rows)


def pin_table(runs, limits):
    rows = []
    for mode, corner in RUNS:
        run = runs[(mode, corner)]
        row = run["groups"]["clk_core lane pins"]
        rows.append([mode, corner] + [f"{run['lane_pins'][lane]:.1f}" for lane in LANES]
                    + [f"{row['spread']:.1f}", f"{limits['lane_pin_spread']:g}", row["verdict"]])
    header = ["Mode", "Corner"] + LANES + ["Spread", "Target", "Verdict"]
    return table("Arrival at the lanes' clk_core pins (ps)", header, rows)


def worst(run, limit):
    """The group with the widest spread among those held to one skew limit."""
    rows = [row for row in run["groups"].values() if row.get("skew_limit") == limit]
    if not rows:
        fail(f"{run['mode']} {run['corner']}: no group is held to {limit}")
    row = max(rows, key=lambda item: item["spread"])
    return cell(f"{row['spread']:.1f}", row, [row["group"]])


def insertion_table(runs, limits):
    rows = [["clk_core to the top's flops and SRAM clock pins", f"{limits['top_insertion']:g}"]
            + [span(runs[run]["groups"]["clk_core top"]) for run in RUNS]]
    for lane in LANES:
        rows.append([f"clk_core to the flops of {lane}", f"{limits['lane_insertion']:g}"]
                    + [span(runs[run]["groups"][f"clk_core {lane}"]) for run in RUNS])
    for index, lane in enumerate(LANES):
        rows.append([f"clk_rx{index} to the flops of {lane}", f"{limits['rx_insertion']:g}"]
                    + [span(runs[run]["groups"][f"clk_rx{index} {lane}"]) for run in RUNS])
    rows.append(["Skew within a level, widest group", f"{limits['level_skew']:g}"]
                + [worst(runs[run], "level_skew") for run in RUNS])
    for clock in ["clk_core", "clk_ring"]:
        rows.append([f"{clock} skew across the hierarchy", f"{limits['hierarchy_skew']:g}"]
                    + [cell(f"{runs[run]['groups'][f'{clock} all levels']['spread']:.1f}",
                            runs[run]["groups"][f"{clock} all levels"]) for run in RUNS])
    rows.append(["Clock check", "Every limit"] + [runs[run]["verdict"] for run in RUNS])
    header = ["Figure", "Target"] + [f"{mode} {corner}" for mode, corner in RUNS]
    return table("Insertion and skew (ps)", header, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", type=pathlib.Path, required=True, help="clock_check.json of the clock check")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="reStructuredText file to write")
    args = parser.parse_args()

    print(f"trunk_plan: reading {args.check}")
    summary, runs = load(args.check)
    limits = summary["limits"]

    lines = [".. Generated by scripts/trunk_plan.py from the clock check of the signed-off layout. Do not edit.", ""]
    lines += heading("clk_core trunk plan", "=")
    for paragraph in INTRODUCTION:
        lines += textwrap.wrap(paragraph, 100) + [""]
    lines += heading("Taps", "-")
    lines += tap_table(runs)
    lines += heading("Lane clock pins", "-")
    lines += textwrap.wrap("A lane pin has no timing node in the flat design, so its arrival is that of the lane gate "
                           "that drives it, without the wire into the lane.", 100) + [""]
    lines += pin_table(runs, limits)
    lines += heading("Insertion and skew", "-")
    lines += insertion_table(runs, limits)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))
    print(f"trunk_plan: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

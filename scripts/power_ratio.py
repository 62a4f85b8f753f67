#!/usr/bin/env python3
"""Idle against sustained power of the block's cells, from the testbench's idle and workload runs."""

import argparse
import csv
import json
import math
import os
import pathlib
import re
import subprocess
import sys
import tomllib

LIMIT_PCT = 15.0
PARTS = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]

# Testbench run and window of each figure, as the [vars] of both configurations take them
WINDOWS = {
    "idle": {"power_run": "+test=idle", "power_from": "idle_from_ns", "power_to": "idle_to_ns"},
    "workload": {"power_run": "+test=workload", "power_from": "load_from_ns", "power_to": "load_to_ns"},
}

COUNTED = re.compile(r"activity is counted from ([0-9.]+) to ([0-9.]+) ns")
TOTAL = re.compile(r"on the run (\S+),")
OWN_RUN = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")


class RunError(Exception):
    pass


def say(text):
    print(f"power_ratio: {text}", flush=True)


def run_signoff(command, config, window, folder, jobs):
    arguments = [*command, "run", str(config), "--only", "power", "-j", str(jobs), "--out", str(folder)]
    for name, value in WINDOWS[window].items():
        arguments += ["-D", f"{name}={value}"]
    say(f"running {' '.join(arguments)}")
    log_path = folder.parent / f"{folder.name}.log"
    with open(log_path, "w") as log:
        process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            print(f"  {line.rstrip()}", flush=True)
        process.wait()
    say(f"signoff exited with {process.returncode}; log in {log_path}")


def read_run(folder, window):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise RunError(f"{report_path} is missing")
    try:
        report = json.loads(report_path.read_text())
        power = report["checks"]["power"]
    except (ValueError, KeyError, TypeError) as error:
        raise RunError(f"{report_path} has no power check ({error})")
    if power.get("status") != "pass":
        raise RunError(f"{report_path}: the power check says {power.get('status')}")

    # Take every figure from the power check itself
    figures = {}
    for name in ["power", *PARTS]:
        key = f"{name}_mw" if name == "power" else f"{name}_power_mw"
        value = power.get("figures", {}).get(key, {}).get("value")
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise RunError(f"{report_path} lacks the figure {key}")
        figures[name] = float(value)
    workload_ns = power.get("figures", {}).get("workload_ns", {}).get("value")
    if not isinstance(workload_ns, (int, float)) or workload_ns <= 0:
        raise RunError(f"{report_path} lacks a positive workload_ns")

    # Check that the run and window are the ones asked for
    texts = [item.get("text", "") for item in power.get("items", []) if item.get("name") == "total"]
    runs = [match.group(1) for match in map(TOTAL.search, texts) if match]
    expected = WINDOWS[window]["power_run"]
    if runs != [expected]:
        raise RunError(f"{report_path} is the run {' '.join(runs) or 'unknown'}, not {expected}")
    windows = [match.groups() for match in map(COUNTED.search, power.get("notes", [])) if match]
    if len(windows) != 1:
        raise RunError(f"{report_path} names no window of the run")
    start, end = (float(value) for value in windows[0])
    if not math.isclose(end - start, workload_ns, abs_tol=0.2):
        raise RunError(f"{report_path}: window {start} to {end} ns against workload_ns {workload_ns}")

    inputs = report.get("inputs")
    if not isinstance(inputs, dict) or not inputs:
        raise RunError(f"{report_path} lists no inputs")
    return {"top": report.get("top"), "folder": folder, "figures": figures, "window": (start, end),
            "inputs": inputs, "notes": power.get("notes", [])}


def show_run(label, run):
    figures = run["figures"]
    start, end = run["window"]
    say(f"{label}: {figures['power']:.3f} mW from {start:.1f} to {end:.1f} ns")
    for group in [PARTS[:3], PARTS[3:]]:
        parts = ", ".join(f"{name} {figures[name]:.3f}" for name in group)
        say(f"{label}: {parts} mW")


def read_macros(config):
    """Macro names of a configuration and its includes, and the power that [power] macro_mw adds to each."""
    data = tomllib.loads(config.read_text())
    includes = data.get("include", [])
    tables = [tomllib.loads(pathlib.Path(path).read_text()) for path in
              ([includes] if isinstance(includes, str) else includes)] + [data]
    names = [entry["name"] for table in tables for entry in table.get("macro", [])]
    fixed = {}
    for table in tables:
        for name, value in table.get("power", {}).get("macro_mw", {}).items():
            if not isinstance(value, (int, float)):
                raise RunError(f"{config}: macro_mw.{name} is {value!r}, not a number")
            fixed[name] = float(value)
    return names, fixed


def macro_split(run, macros):
    """Liberty power of each macro's instances in the run's power table, in mW."""
    table = run["folder"] / "power" / "instances.tsv"
    if not table.is_file():
        raise RunError(f"{table} is missing")
    split = {name: [] for name in macros}
    with open(table, newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row.get("cell") in split:
                try:
                    split[row["cell"]].append(float(row["total_w"]) * 1000.0)
                except (TypeError, ValueError):
                    raise RunError(f"{table}: unread power of {row.get('instance')}")
    return split


def compose(window, top, lane, macros, fixed, lane_cell):
    """Whole-block power of one window, with each lane at its own run's power for that window."""
    split = macro_split(top, macros)
    lanes = split.pop(lane_cell)
    if not lanes:
        raise RunError(f"{top['folder']} places no {lane_cell}")
    if not all(math.isclose(a, b, abs_tol=0.1) for a, b in zip(top["window"], lane["window"])):
        raise RunError(f"{window}: the top's window {top['window']} differs from the lane's {lane['window']}")
    figures = top["figures"]
    own = figures["power"] - figures["macro"]
    srams = {name: values for name, values in split.items() if values}
    liberty = sum(sum(values) for values in srams.values())
    adder = sum(len(values) * fixed.get(name, 0.0) for name, values in srams.items())

    # Find what the top's run gave the lanes, so that it is not counted twice
    counted = figures["macro"] - liberty - adder
    stated = sum(lanes)
    for match in map(OWN_RUN.search, top["notes"]):
        if match and match.group(1) == lane_cell:
            stated += len(lanes) * float(match.group(2))
    if not math.isclose(counted, stated, rel_tol=0.002, abs_tol=0.05):
        raise RunError(f"{top['folder']}: macro_power_mw leaves {counted:.3f} mW for the lanes, "
                       f"where their Liberty power and the run's notes give {stated:.3f} mW")
    lane_power = lane["figures"]["power"]
    total = own + liberty + adder + len(lanes) * lane_power

    say(f"{window}: top's own cells {own:.3f} mW (power_mw {figures['power']:.3f} less macro_power_mw {figures['macro']:.3f})")
    for name, values in srams.items():
        say(f"{window}: {len(values)} x {name}, {sum(values):.3f} mW from Liberty "
            f"({min(values):.3f} to {max(values):.3f} each) and {len(values)} x {fixed.get(name, 0.0):.3f} mW "
            f"from [power] macro_mw")
    say(f"{window}: {len(lanes)} x {lane_cell}, {len(lanes)} x {lane_power:.3f} mW from its own {window} run "
        f"(in place of the {counted:.3f} mW that the top's run gave them)")
    say(f"{window}: whole block {total:.3f} mW")
    return {"total": total, "adder": adder, "liberty": liberty, "cells": own + len(lanes) * lane_power}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane", type=pathlib.Path, default=pathlib.Path("signoff/fec_lane.toml"))
    parser.add_argument("--top", type=pathlib.Path, help="top configuration; without it the lane alone is judged")
    parser.add_argument("--out", type=pathlib.Path, help="folder for new sign-off runs")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--max-pct", type=float, default=LIMIT_PCT, help=f"idle share bar, {LIMIT_PCT} or tighter")
    for level in ["lane", "top"]:
        for window in WINDOWS:
            parser.add_argument(f"--{level}-{window}", type=pathlib.Path, metavar="RUN",
                                help=f"existing run folder for the {level}'s {window} window")
    args = parser.parse_args()
    command = os.environ.get("SIGNOFF", "signoff").split()

    if args.max_pct > LIMIT_PCT:
        parser.error(f"--max-pct may only tighten the bar of {LIMIT_PCT}%")
    levels = ["lane", "top"] if args.top else ["lane"]
    needed = [(level, window) for level in levels for window in WINDOWS
              if getattr(args, f"{level}_{window}") is None]
    if needed and args.out is None:
        parser.error("--out is needed for runs that are not given")

    # Run or collect each level's idle and workload windows
    runs = {}
    try:
        for level in levels:
            config = args.lane if level == "lane" else args.top
            for window in WINDOWS:
                folder = getattr(args, f"{level}_{window}")
                if folder is None:
                    folder = args.out / f"{level}_{window}"
                    args.out.mkdir(parents=True, exist_ok=True)
                    run_signoff(command, config, window, folder, args.jobs)
                say(f"reading the {level}'s {window} run in {folder}")
                runs[level, window] = read_run(folder, window)
                show_run(f"{runs[level, window]['top']} {window}", runs[level, window])

            # Hold both windows of a level to the same layout and sources. A whole sign-off run
            # also reads files that the power check alone does not (the GDS), so every file of
            # the run that read fewer must be in the other, unchanged.
            inputs = sorted((runs[level, window]["inputs"] for window in WINDOWS), key=len)
            changed = sorted(path for path in inputs[0] if inputs[0][path] != inputs[1].get(path))
            if changed:
                raise RunError(f"the {level}'s idle and workload runs read different files: {', '.join(changed)}")

        # Hold the levels to the same RTL and testbench
        if args.top:
            lane_inputs, top_inputs = runs["lane", "workload"]["inputs"], runs["top", "workload"]["inputs"]
            changed = sorted(path for path in set(lane_inputs) & set(top_inputs)
                             if lane_inputs[path] != top_inputs[path])
            if changed:
                raise RunError(f"the lane's and the top's runs read different files: {', '.join(changed)}")

            # Compose the whole block from both levels
            lane_cell = runs["lane", "workload"]["top"]
            macros, fixed = read_macros(args.top)
            if lane_cell not in macros:
                raise RunError(f"{args.top} has no [[macro]] {lane_cell}")
            block = {window: compose(window, runs["top", window], runs["lane", window], macros, fixed, lane_cell)
                     for window in WINDOWS}
            # The specification bounds the idle cell power: the standard cells of the top and its
            # lanes. The SRAMs are shown beside it, with and without the fixed share that the
            # specification sets for the IR drop, which the power check adds in both windows.
            idle, workload = block["idle"]["cells"], block["workload"]["cells"]
            scope = "cells of the top and its lanes"
            total_idle, total_workload = block["idle"]["total"], block["workload"]["total"]
            say(f"the SRAMs' Liberty power is {block['idle']['liberty']:.3f} mW idle and "
                f"{block['workload']['liberty']:.3f} mW sustained")
            say(f"whole block with the SRAMs: idle {total_idle:.3f} mW is "
                f"{100.0 * total_idle / total_workload:.2f}% of sustained {total_workload:.3f} mW")
            if block["idle"]["adder"] > 0.0:
                plain = 100.0 * (total_idle - block["idle"]["adder"]) / (total_workload - block["workload"]["adder"])
                say(f"[power] macro_mw adds a fixed {block['idle']['adder']:.3f} mW to both windows; without it "
                    f"the whole block's idle is {plain:.2f}% of sustained")
        else:
            idle = runs["lane", "idle"]["figures"]["power"]
            workload = runs["lane", "workload"]["figures"]["power"]
            scope = f"{runs['lane', 'workload']['top']} alone"
    except (RunError, OSError, ZeroDivisionError, tomllib.TOMLDecodeError) as error:
        say(str(error))
        print("POWER RATIO FAIL")
        sys.exit(1)

    if workload <= 0.0:
        say(f"sustained power is {workload:.3f} mW")
        print("POWER RATIO FAIL")
        sys.exit(1)
    share = 100.0 * idle / workload
    verdict = "PASS" if share <= args.max_pct else "FAIL"
    say(f"{scope}: idle {idle:.3f} mW, sustained {workload:.3f} mW")
    print(f"POWER RATIO {verdict}: {scope}, idle is {share:.2f}% of sustained (at most {args.max_pct:g}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

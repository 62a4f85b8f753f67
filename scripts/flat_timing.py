#!/usr/bin/env python3
"""Flat setup and hold of the top with its four lanes, by mode and corner."""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys
import time

SCRIPTS = pathlib.Path(__file__).resolve().parent
PROJECT = SCRIPTS.parent
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
PLATFORM_CORNERS = {"SS": "WC", "TT": "TC", "FF": "BC"}
INFINITE = 1e20


def common_arguments(parser, corners):
    """Inputs shared by the flat checks."""
    parser.add_argument("--tool", default=os.environ.get("LAYOUT_TCL"),
                        help="command that runs an OpenROAD Tcl script (default: $LAYOUT_TCL)")
    parser.add_argument("--top", type=pathlib.Path, help="sign-off run folder of fec_top")
    parser.add_argument("--lane", type=pathlib.Path, required=True, help="sign-off run folder of fec_lane")
    parser.add_argument("--no-top-spef", action="store_true",
                        help="trial without the top's parasitics, on a netlist written from --top-db")
    parser.add_argument("--top-db", type=pathlib.Path, help="top layout database for the trial")
    parser.add_argument("--platform", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT"], help="threshold-voltage flavours of the cells")
    parser.add_argument("--macro-lib", type=pathlib.Path, action="append",
                        help="Liberty of a macro (default: the platform's fakeregfile_128x64)")
    parser.add_argument("--constraints", type=pathlib.Path, default=PROJECT / "constraints",
                        help="folder of fec_top.MODE.sdc")
    parser.add_argument("--extra-sdc", type=pathlib.Path, action="append", default=[],
                        help="constraints read after the mode's own, in every mode")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=corners, choices=sorted(PLATFORM_CORNERS))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="build folder for logs and tables")


def liberty_files(platform, corner, flavours, macros):
    """The platform's NLDM list for the corner, as its config.mk builds it, then the macros."""
    printer = f"print:\n\t@echo $({PLATFORM_CORNERS[corner]}_NLDM_LIB_FILES)\n"
    result = subprocess.run(
        ["make", "-s", "--no-print-directory", "-f", str(platform / "config.mk"), "-f", "-", "print",
         f"PLATFORM_DIR={platform}", f"ASAP7_USE_VT={' '.join(flavours)}", "LIB_MODEL=NLDM"],
        input=printer, capture_output=True, text=True)
    files = [pathlib.Path(name) for name in result.stdout.split()]
    if result.returncode or not files:
        raise SystemExit(f"FAIL: no {corner} library list from {platform}/config.mk: {result.stderr.strip()}")
    files += macros or [platform / "lib/NLDM/fakeregfile_128x64.lib"]
    missing = [str(name) for name in files if not name.is_file()]
    if missing:
        raise SystemExit(f"FAIL: missing Liberty {' '.join(missing)}")
    return files


def spef_design(path):
    """The design name in a SPEF header."""
    with open(path, errors="replace") as spef:
        for _, line in zip(range(40), spef):
            if line.startswith("*DESIGN "):
                return line.split()[1].strip('"')
    return None


def trial_netlist(args, faults):
    """Top netlist for the trial, written from its layout database without the physical cells."""
    netlist = args.out / "trial/fec_top.v"
    if not args.top_db or not args.top_db.is_file():
        faults.append(f"--no-top-spef needs --top-db, and {args.top_db} is missing")
        return None
    if netlist.is_file() and netlist.stat().st_mtime > args.top_db.stat().st_mtime:
        print(f"Using the trial netlist {netlist}", flush=True)
        return netlist
    netlist.parent.mkdir(parents=True, exist_ok=True)
    print(f"Writing the trial netlist {netlist} from {args.top_db}", flush=True)
    env = dict(os.environ, LAYOUT_DB=str(args.top_db), LAYOUT_NETLIST=str(netlist))
    code, _ = run_session(args.tool, SCRIPTS / "flat_trial_netlist.tcl", env, netlist.with_suffix(".log"),
                          args.timeout)
    if code != 0 or not netlist.is_file():
        faults.append(f"the trial netlist was not written (exit {code}, see {netlist.with_suffix('.log')})")
        return None
    return netlist


def level_inputs(args, faults):
    """Netlists of both levels and each corner's parasitics, with any missing input listed in faults."""
    inputs = {"lane_netlist": args.lane / "layout/final.v", "top_spef": {}, "lane_spef": {}}
    if args.no_top_spef:
        inputs["top_netlist"] = trial_netlist(args, faults)
    elif args.top is None:
        faults.append("no --top run folder given (or --no-top-spef for a trial)")
        inputs["top_netlist"] = None
    else:
        inputs["top_netlist"] = args.top / "layout/final.v"
    for key in ("top_netlist", "lane_netlist"):
        if inputs[key] is not None and not inputs[key].is_file():
            faults.append(f"missing netlist {inputs[key]}")
    levels = [("lane", args.lane, "fec_lane")]
    if not args.no_top_spef and args.top is not None:
        levels.append(("top", args.top, "fec_top"))
    for corner in args.corners:
        for level, folder, design in levels:
            spef = folder / f"parasitics/{corner}.spef"
            if not spef.is_file():
                faults.append(f"missing {level} parasitics {spef}")
                continue
            name = spef_design(spef)
            if name != design:
                faults.append(f"{spef} describes {name}, not {design}")
            inputs[f"{level}_spef"][corner] = spef
    return inputs


def run_session(tool, script, env, log, timeout):
    """Run one Tcl script in the layout tool; (exit code or None on time-out, output)."""
    started = time.time()
    try:
        result = subprocess.run(shlex.split(tool) + [str(script)], env=env, capture_output=True, text=True,
                                timeout=timeout)
        code, output = result.returncode, result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        code = None
        output = (expired.stdout or b"").decode(errors="replace") + (expired.stderr or b"").decode(errors="replace")
    log.write_text(output)
    state = "timed out" if code is None else f"exit {code}"
    print(f"  {script.name}: {state} after {time.time() - started:.0f} s, log {log}", flush=True)
    return code, output


def flat_session(args, inputs, liberty, mode, corner, script):
    """Load the flat design at one mode and corner, run the script, and return its FLAT lines or a fault."""
    sdc = args.constraints / f"fec_top.{mode}.sdc"
    for name in [sdc] + args.extra_sdc:
        if not name.is_file():
            return None, f"missing constraints {name}"
    env = dict(os.environ,
               FLAT_THREADS=str(args.threads),
               FLAT_LANES=" ".join(LANES),
               FLAT_LIBERTY=" ".join(str(name) for name in liberty),
               FLAT_TOP_NETLIST=str(inputs["top_netlist"]),
               FLAT_LANE_NETLIST=str(inputs["lane_netlist"]),
               FLAT_TOP_SPEF=str(inputs["top_spef"].get(corner, "")),
               FLAT_LANE_SPEF=str(inputs["lane_spef"][corner]),
               FLAT_SDC=str(sdc),
               FLAT_EXTRA_SDC=" ".join(str(name) for name in args.extra_sdc))
    log = args.out / f"{script.stem}_{mode}_{corner}.log"
    print(f"{mode} {corner}: loading the flat design", flush=True)
    code, output = run_session(args.tool, script, env, log, args.timeout)
    if code is None:
        return None, f"timed out after {args.timeout} s (see {log})"
    lines = [line.split()[1:] for line in output.splitlines() if line.startswith("FLAT ")]
    if code != 0 or ["done"] not in lines:
        errors = [line for line in output.splitlines() if "ERROR" in line or line.startswith("Error")]
        return None, f"session failed with exit {code}: {' | '.join(errors[-3:]) or 'no error line'} (see {log})"
    return lines, None


def load_faults(lines, trial):
    """Faults of the flat load: lanes linked unlike, clocks without a reference register for their port
    budgets, drivers without parasitics or with them on part of their net, and cells that stand like spares
    outside their name rule. Dangling drivers and the spares' open outputs are only counted."""
    faults = []
    notes = []
    if ["port", "budgets", "count", "from", "the", "top's", "own", "registers"] not in lines:
        faults.append("the port budgets were not narrowed to the top's own registers")
    references = [fields[1:] for fields in lines if fields[0] == "reference"]
    if not references:
        faults.append("no clock was defined")
    for clock, pin in references:
        if pin == "-":
            faults.append(f"the constraints found no register to count {clock}'s port budgets from")
        else:
            notes.append(f"{clock} port budgets count from {pin}")
    if not any(fields[0] == "annotation_reports" for fields in lines):
        return faults + ["the parasitic annotation report was not parsed"], notes
    cells = {fields[1]: int(fields[2]) for fields in lines if fields[0] == "cells"}
    lane_cells = {cells.get(lane, 0) for lane in LANES}
    if 0 in lane_cells or len(lane_cells) != 1:
        counts = ", ".join(f"{lane} {cells.get(lane, 0)}" for lane in LANES)
        faults.append(f"the lanes were not linked alike: {counts} cells")
    for fields in lines:
        if fields[0] != "annotation":
            continue
        level, kind, count = fields[1], fields[2], int(fields[3])
        text = f"{level}: {count} drivers {'with no' if kind == 'none' else 'with partial'} parasitics"
        if kind == "dangling":
            notes.append(f"{level}: {count} drivers without loads and without parasitics")
        elif kind == "spare":
            notes.append(f"{level}: {count} open spare outputs, apart from the drivers without loads")
        elif kind == "unnamed_spare":
            faults.append(f"{level}: {count} open outputs of cells whose every input is tied, named outside "
                          f"the spare rule")
        elif trial and level in ("top", "boundary", "abutted"):
            notes.append(f"{text} (top parasitics not read)")
        elif level == "abutted":
            faults.append(f"{text}, all top ports that abut a lane pin with no top wire")
        else:
            faults.append(text)
    return faults, notes


def judge(lines, args, result):
    """Faults of one mode and corner, with its slack and worst paths kept in result."""
    local, notes = load_faults(lines, args.no_top_spef)
    for note in notes:
        print(f"  note: {note}")
    slack = {fields[1]: (float(fields[2]), float(fields[3]), int(fields[4]))
             for fields in lines if fields[0] == "slack" and len(fields) == 5}
    result["worst"] = {fields[1]: " ".join(fields[2:]) for fields in lines if fields[0] == "worst"}
    for side in ("setup", "hold"):
        if side not in slack:
            local.append(f"no {side} slack in the output")
        elif abs(slack[side][0]) > INFINITE:
            local.append(f"no {side} path was timed")
        elif slack[side][0] < args.min_slack:
            local.append(f"{side} slack {slack[side][0]:.1f} ps is below {args.min_slack:g} ps, "
                         f"{slack[side][2]} endpoints below 0; worst {result['worst'].get(side, '?')}")
    if len(slack) == 2:
        result["slack"] = slack
        for side in ("setup", "hold"):
            print(f"  {side}: WNS {slack[side][0]:.1f} ps, TNS {slack[side][1]:.1f} ps, "
                  f"{slack[side][2]} failing endpoints; worst {result['worst'].get(side, '?')}")
    return local


def slack_table(results, args):
    """Rows of the summary table, one for each mode and corner."""
    lines = [f"Flat timing of fec_top with {', '.join(LANES)}, slack in ps"]
    if args.no_top_spef:
        lines.append("TRIAL: the top's parasitics were not read, so these figures are not a result")
    lines += ["",
              f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'failing':>8} "
              f"{'hold WNS':>10} {'hold TNS':>10} {'failing':>8}  verdict"]
    for (mode, corner), result in results.items():
        if "slack" not in result:
            lines.append(f"{mode:6} {corner:6} {'-':>10} {'-':>10} {'-':>8} {'-':>10} {'-':>10} {'-':>8}  "
                         f"{result['verdict']}")
            continue
        setup, hold = result["slack"]["setup"], result["slack"]["hold"]
        lines.append(f"{mode:6} {corner:6} {setup[0]:10.1f} {setup[1]:10.1f} {setup[2]:8d} "
                     f"{hold[0]:10.1f} {hold[1]:10.1f} {hold[2]:8d}  {result['verdict']}")
    lines.append("")
    lines.append("Worst paths (slack, startpoint, endpoint)")
    for (mode, corner), result in results.items():
        for side, path in result.get("worst", {}).items():
            lines.append(f"{mode:6} {corner:6} {side:5} {path}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    common_arguments(parser, ["SS", "TT", "FF"])
    parser.add_argument("--min-slack", type=float, default=0.0, help="least slack that passes, in ps")
    args = parser.parse_args()
    if not args.tool:
        raise SystemExit("FAIL: no layout tool command (--tool or LAYOUT_TCL)")
    args.out.mkdir(parents=True, exist_ok=True)

    faults = []
    inputs = level_inputs(args, faults)
    if faults:
        for fault in faults:
            print(f"FAIL: {fault}")
        print("FLAT TIMING FAIL: inputs missing")
        return 1

    results = {}
    for corner in args.corners:
        liberty = liberty_files(args.platform, corner, args.vt, args.macro_lib)
        for mode in args.modes:
            result = {"verdict": "PASS"}
            results[(mode, corner)] = result
            lines, fault = flat_session(args, inputs, liberty, mode, corner, SCRIPTS / "flat_timing.tcl")
            local = [fault] if fault else []
            try:
                local += judge(lines, args, result) if lines is not None else []
            except (ValueError, IndexError) as error:
                local.append(f"unreadable output: {error}")
            for fault in local:
                print(f"  FAIL: {fault}")
                faults.append(f"{mode} {corner}: {fault}")
            if local:
                result["verdict"] = "FAIL"
            elif args.no_top_spef:
                result["verdict"] = "TRIAL"

    table = args.out / "flat_timing.txt"
    table.write_text(slack_table(results, args))
    print(f"Table written to {table}")
    if faults:
        trial = " (trial without the top's parasitics)" if args.no_top_spef else ""
        print(f"FLAT TIMING FAIL: {len(faults)} faults{trial}")
        for fault in faults:
            print(f"  {fault}")
        return 1
    if args.no_top_spef:
        print("FLAT TIMING TRIAL: the top's parasitics were not read, so this is not a pass")
        return 2
    print(f"FLAT TIMING PASS: {len(results)} mode and corner runs, every slack at least {args.min_slack:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Repair cells by the timing paths through them."""

import argparse
import collections
import json
import os
import pathlib
import re
import sys
import time

from flat_timing import liberty_files, run_session
from repair_census import STAGE_NAMES, print_table, rst_table

SCRIPTS = pathlib.Path(__file__).resolve().parent
MODES = {"functional": "Functional", "shift": "Shift", "shift and functional": "Both"}

Path = collections.namedtuple("Path", "slack start start_kind start_clock end end_kind end_clock")

# Register names of the synchronizers, the Gray-coded counters and the ring nodes
SECOND_STAGE = re.compile(r"(sync_out|sync_rst_n)$")
RESET_OUTPUT = re.compile(r"sync_rst_n$")
COUNT_SYNC = re.compile(r"counter\.u_sync\.sync_out$")
BASE = re.compile(r"counter\.dst_base$")
RING_NODE = re.compile(r"^(u_ring_node|u_ring)/")
BYTE_PATH = re.compile(r"/(ring_out_\w+|position|serve_\w+|target|frame_byte)$")
SRAM = re.compile(r"regfile|ram", re.IGNORECASE)


def register(pin):
    """Register of a cell pin: its instance without the synthesis suffix and the bit index."""
    instance = pin.rsplit("/", 1)[0]
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$_\w+_$", "", instance))


def shape(name):
    return re.sub(r"\[\d+\]", "[]", name)


def unit(name, kind):
    """Top-level instance that holds a pin, or ports."""
    if kind == "port" or "/" not in name:
        return "ports"
    first = re.sub(r"\$_\w+_$", "", name.split("/", 1)[0])
    return re.sub(r"(\[\d+\])+$", "", first.split(".", 1)[0])


def side(path, end):
    """Name and kind of a path's start or end."""
    return (path.end, path.end_kind) if end else (path.start, path.start_kind)


def port(path, end):
    name, kind = side(path, end)
    return re.sub(r"\[\d+\]$", "", name) if kind == "port" else ""


def block_pin(path, end):
    """Master and pin of a block at a path's start or end."""
    name, kind = side(path, end)
    if not kind.startswith("block"):
        return "", ""
    return kind.split()[1], re.sub(r"\[\d+\]$", "", name.rsplit("/", 1)[1])


def cell_register(path, end):
    name, kind = side(path, end)
    return register(name) if kind == "cell" else ""


def is_scan(path):
    return path.end_kind == "cell" and path.end.endswith("/SI") or port(path, False).startswith("scan_in") \
        or port(path, True).startswith("scan_out")


def is_ring_input(path):
    return port(path, False).startswith("ring_in") or block_pin(path, False)[1].startswith("ring_out")


def is_ring_output(path):
    return port(path, True).startswith("ring_out") or block_pin(path, True)[1].startswith("ring_in")


def is_loop(path):
    return cell_register(path, False) != "" and cell_register(path, False) == cell_register(path, True)


def is_gray(path):
    return bool(COUNT_SYNC.search(cell_register(path, False)) and BASE.search(cell_register(path, True)))


def is_byte_path(path):
    return bool(RING_NODE.search(cell_register(path, True)) and BYTE_PATH.search(cell_register(path, True)))


def in_ring_node(path):
    return bool(RING_NODE.search(cell_register(path, True)) or RING_NODE.search(cell_register(path, False)))


# Hold path classes, first match: key, name and test of one start-to-end path
HOLD_CLASSES = [
    ("scan", "Scan hops", is_scan),
    ("second stage", "Synchronizer second stages", lambda path: bool(SECOND_STAGE.search(cell_register(path, True)))),
    ("ring in", "Ring inputs", is_ring_input),
    ("ring out", "Ring outputs", is_ring_output),
    ("dsp", "DSP input pins", lambda path: port(path, False).startswith("rx")),
    ("outputs", "Other output ports", lambda path: port(path, True) != ""),
    ("sram", "SRAM input pins", lambda path: bool(SRAM.search(block_pin(path, True)[0]))),
    ("reset stage", "Reset synchronizer, second rising stage",
     lambda path: cell_register(path, True).endswith("rise_rst_n")),
    ("reset", "Synchronous reset", lambda path: bool(RESET_OUTPUT.search(cell_register(path, False)))),
    ("fifo", "FIFO write side", lambda path: cell_register(path, True).startswith("u_fifo/")),
    ("front end", "Precode and erasure marking",
     lambda path: cell_register(path, True).startswith(("u_precode/", "u_erasure_mark/"))),
    ("loop", "Enable and count loops", is_loop),
    ("gray", "Gray count into base register", is_gray),
    ("read", "Register reads", lambda path: cell_register(path, True).endswith("/read_value")),
    ("byte", "Ring node byte path", is_byte_path),
    ("write", "Ring node register writes", in_ring_node),
]
CLASS_ORDER = [key for key, _, _ in HOLD_CLASSES]
CLASS_NAMES = {key: name for key, name, _ in HOLD_CLASSES}


def hold_class(path):
    for key, _, test in HOLD_CLASSES:
        if test(path):
            return key
    return "other " + re.sub(r"\d+$", "", unit(path.end, path.end_kind))


def class_label(key):
    return CLASS_NAMES.get(key) or "Other, " + key.split(" ", 1)[1]


def class_rank(key):
    return (CLASS_ORDER.index(key) if key in CLASS_ORDER else len(CLASS_ORDER), key)


def census_clock(cause):
    """Clock of a hold cell as the census gives it, with the lanes' rx clocks taken together."""
    return re.sub(r"clk_rx\d", "clk_rx", cause.split(", ")[1]) if cause.count(", ") >= 2 else "none"


def census_mode(cause):
    return cause.rsplit(", ", 1)[-1] if cause.count(", ") >= 2 else "none"


class PathsError(Exception):
    pass


def read_session(output, hold, setup):
    """Chains, their paths and delays, and the setup cells' worst paths, from the session's PATHS lines."""
    chains, paths, delays, setups = {}, collections.defaultdict(list), {}, {}
    counts = done = None
    for line in output.splitlines():
        if not line.startswith("PATHS "):
            continue
        fields = line[6:].split("\t")
        words = fields[0].split(" ")
        if words[0] == "cells":
            counts = (int(words[2]), int(words[4]))
        elif words[0] == "chain":
            chains[words[1]] = words[2:]
        elif words[0] == "path":
            if len(fields) != 8:
                raise PathsError(f"cannot read {line[:100]}")
            paths[words[1]].append(Path(float(fields[1]), *fields[2:]))
        elif words[0] == "delay":
            delays[words[2]] = float(fields[1])
        elif words[0] == "setup":
            setups[words[1]] = {"place": (float(fields[1]), float(fields[2])), "fields": fields[3:]}
        elif words[0] == "done":
            done = True
    if not done:
        raise PathsError("the session ended before its last line")
    if counts != (len(hold), len(setup)):
        raise PathsError(f"the session read {counts} hold and setup cells, the census lists {len(hold), len(setup)}")
    members = [member for chain in chains.values() for member in chain]
    if sorted(members) != sorted(hold):
        raise PathsError(f"the chains hold {len(members)} cells ({len(set(members))} distinct), "
                         f"the census lists {len(hold)} hold cells")
    if sorted(setups) != sorted(setup):
        raise PathsError(f"the session traced {len(setups)} setup cells, the census lists {len(setup)}")
    return chains, paths, delays, setups


def served_paths(paths, delay):
    """Paths through a cell that need it."""
    # Repair stopped adding cells when the tightest path met its margin, so a path needs the cell when
    # it would fall below that path's slack without the cell's own delay.
    if not paths:
        return []
    tightest = min(path.slack for path in paths)
    return [path for path in paths if path.slack <= tightest + delay]


def margin_only(members, paths, delays):
    """Members of a chain that its tightest path could lose, smallest delay first, and keep 0 ps slack.

    These cells pay for the repair's own margin rather than for a hold check.
    """
    spare = min((path.slack for path in paths), default=0.0)
    found = set()
    for member in sorted(members, key=lambda name: delays.get(name, 0.0)):
        if delays.get(member, 0.0) > spare:
            break
        spare -= delays.get(member, 0.0)
        found.add(member)
    return found


def hold_rows(cells, chains, paths, delays):
    """Rows of clock and class with the census's mode split, the cells for the margin alone, the endpoints
    served and their registers."""
    groups = {}
    shared_cells = 0
    for chain, members in chains.items():
        spare = margin_only(members, paths.get(chain, []), delays)
        for member in members:
            cause = cells[member]
            served = served_paths(paths.get(chain, []), delays.get(member, 0.0))
            keys = sorted({hold_class(path) for path in served}, key=class_rank)
            if not keys:
                label = "No timed hold path"
            elif len(keys) == 1:
                label = class_label(keys[0])
            else:
                label = "Shared: " + " + ".join(class_label(key) for key in keys)
                shared_cells += 1
            group = (census_clock(cause), len(keys) > 1, tuple(class_rank(key) for key in keys), label)
            row = groups.setdefault(group, {"modes": collections.Counter(), "ends": set(),
                                            "registers": collections.Counter(), "margin": 0})
            row["modes"][census_mode(cause)] += 1
            row["margin"] += member in spare
            for path in served:
                row["ends"].add(path.end)
                row["registers"][shape(register(path.end) if path.end_kind == "cell" else path.end)] += 1
    clocks = sorted({key[0] for key in groups}, key=lambda clock: (clock == "none", clock))
    lines = []
    for clock in clocks:
        keys = sorted(key for key in groups if key[0] == clock)
        total = collections.Counter()
        margin = 0
        for key in keys:
            row = groups[key]
            total.update(row["modes"])
            margin += row["margin"]
            names = [name for name, _ in row["registers"].most_common(2)]
            lines.append([clock, key[3]] + [str(row["modes"][mode]) for mode in MODES]
                         + [str(sum(row["modes"].values())), str(row["margin"]), str(len(row["ends"])),
                            ", ".join(names)])
        lines.append([clock, "Total"] + [str(total[mode]) for mode in MODES]
                     + [str(sum(total.values())), str(margin), "", ""])
    return lines, shared_cells


def setup_class(fields):
    """Class of a setup repair cell by its worst path: reset fan-out, the pair of units, or the source of a net
    that no path times."""
    if fields[0] == "-":
        source, kind = fields[1].rsplit(" ", 1)
        if kind == "port":
            return "No timed path, from port " + re.sub(r"\[\d+\]$", "", source)
        if kind == "block":
            return "No timed path, from " + re.sub(r"\[\d+\]$", "", source)
        return "No timed path, from " + shape(register(source) if kind == "cell" else source)
    start, start_kind, _, end, end_kind, clock = fields[1:7]
    if start_kind == "cell" and RESET_OUTPUT.search(register(start)):
        return f"Synchronous reset fan-out, {clock}"
    into, out_of = unit(end, end_kind), unit(start, start_kind)
    return f"{into} from {out_of}, {clock}" if into != out_of else f"Within {into}, {clock}"


def setup_rows(setups, stages, order):
    """Rows of setup repair cells by class, with the stage that added them, where they sit, the worst slack and
    the endpoints."""
    groups = {}
    for name, entry in setups.items():
        fields = entry["fields"]
        row = groups.setdefault(setup_class(fields), {"places": [], "slacks": [], "registers": collections.Counter(),
                                                      "stages": collections.Counter()})
        row["places"].append(entry["place"])
        row["stages"][stages[name]] += 1
        if fields[0] != "-":
            row["slacks"].append(float(fields[0]))
            row["registers"][shape(register(fields[4]) if fields[5] == "cell" else fields[4])] += 1

    # Fold classes of under one percent into one row
    small = max(5, len(setups) // 100)
    folded = {}
    for label, row in groups.items():
        target = label if len(row["places"]) >= small else "Other paths"
        entry = folded.setdefault(target, {"places": [], "slacks": [], "registers": collections.Counter(),
                                           "stages": collections.Counter()})
        entry["places"] += row["places"]
        entry["slacks"] += row["slacks"]
        entry["registers"].update(row["registers"])
        entry["stages"].update(row["stages"])
    lines = []
    for label, row in sorted(folded.items(), key=lambda item: (item[0] == "Other paths", -len(item[1]["places"]))):
        xs = [x for x, _ in row["places"]]
        ys = [y for _, y in row["places"]]
        where = (f"{sum(xs) / len(xs):.0f}, {sum(ys) / len(ys):.0f} "
                 f"(x {min(xs):.0f} to {max(xs):.0f}, y {min(ys):.0f} to {max(ys):.0f})")
        slack = f"{min(row['slacks']):.1f}" if row["slacks"] else "-"
        names = [name for name, _ in row["registers"].most_common(2)]
        lines.append([label, str(len(row["places"]))] + [str(row["stages"][stage]) for stage in order]
                     + [where, slack, ", ".join(names)])
    lines.append(["Total", str(len(setups))] + [str(sum(1 for name in setups if stages[name] == stage))
                                                 for stage in order] + ["", "", ""])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", type=pathlib.Path, help="the census's list of added cells (repair_census.py --cells)")
    parser.add_argument("--database", type=pathlib.Path, required=True, help="the level's routed database")
    parser.add_argument("--sdc", type=pathlib.Path, required=True,
                        help="the constraints of the database's stage, which hold the repair's own")
    parser.add_argument("--tool", default=os.environ.get("LAYOUT_TCL"),
                        help="command that runs an OpenROAD Tcl script (default: $LAYOUT_TCL)")
    parser.add_argument("--platform", type=pathlib.Path,
                        default=pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    parser.add_argument("--vt", nargs="+", default=["LVT", "RVT"], help="threshold-voltage flavours of the cells")
    parser.add_argument("--slow-macro-lib", type=pathlib.Path, action="append", default=[],
                        help="slow-corner Liberty of a block, besides the SRAM")
    parser.add_argument("--fast-macro-lib", type=pathlib.Path, action="append", default=[],
                        help="fast-corner Liberty of a block, besides the SRAM")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the session")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for the session's inputs and log")
    parser.add_argument("--rst", type=pathlib.Path, help="write the tables here as reStructuredText")
    args = parser.parse_args()
    started = time.monotonic()

    try:
        # Read the census's cells and find the inputs
        if not args.tool:
            raise PathsError("no --tool and no LAYOUT_TCL to run the timing session")
        for name in (args.cells, args.database, args.sdc, args.platform / "setRC.tcl",
                     *args.slow_macro_lib, *args.fast_macro_lib):
            if not name.is_file():
                raise PathsError(f"missing {name}")
        listing = json.loads(args.cells.read_text())
        design = listing["design"]
        cells = {cell["instance"]: cell["cause"] for cell in listing["cells"]}
        hold = sorted(name for name, cause in cells.items() if cause.startswith("hold"))
        setup = sorted(name for name, cause in cells.items() if cause == "setup repair")
        stages = {cell["instance"]: pathlib.Path(cell["stage"]).name.removesuffix(".def") for cell in listing["cells"]}
        order = [stage for stage in (pathlib.Path(name).name.removesuffix(".def") for name in listing["stages"])
                 if any(stages[name] == stage for name in setup)]
        print(f"repair_paths: {design}: {len(hold)} hold and {len(setup)} setup repair cells of {len(cells)} added",
              flush=True)
        sram = args.platform / "lib/NLDM/fakeregfile_128x64.lib"
        liberty = {corner: liberty_files(args.platform, corner, args.vt, macros + [sram])
                   for corner, macros in (("SS", args.slow_macro_lib), ("FF", args.fast_macro_lib))}

        # Trace the paths through every cell in one session
        args.out.mkdir(parents=True, exist_ok=True)
        listed = args.out / f"{design}_repair_cells.txt"
        listed.write_text("".join(f"hold {name}\n" for name in hold) + "".join(f"setup {name}\n" for name in setup))
        env = dict(os.environ,
                   CENSUS_THREADS=str(args.threads),
                   CENSUS_SLOW_LIBERTY=" ".join(str(name) for name in liberty["SS"]),
                   CENSUS_FAST_LIBERTY=" ".join(str(name) for name in liberty["FF"]),
                   CENSUS_DB=str(args.database.resolve()),
                   CENSUS_SDC=str(args.sdc.resolve()),
                   CENSUS_RC=str(args.platform / "setRC.tcl"),
                   CENSUS_CELLS=str(listed))
        print(f"repair_paths: tracing in {args.database.name} with {args.sdc.name}, estimated parasitics "
              f"from placement, {args.threads} threads", flush=True)
        log = args.out / f"{design}_repair_paths.log"
        code, output = run_session(args.tool, SCRIPTS / "repair_paths.tcl", env, log, args.timeout)
        if code != 0:
            errors = [line for line in output.splitlines() if "rror" in line][:3]
            raise PathsError(f"the timing session ended with {'a time-out' if code is None else f'exit {code}'}"
                             + (": " + " | ".join(errors) if errors else ""))
        chains, paths, delays, setups = read_session(output, hold, setup)
        print(f"repair_paths: {len(chains)} hold chains, {sum(len(found) for found in paths.values())} hold paths, "
              f"{sum(1 for entry in setups.values() if entry['fields'][0] != '-')} setup cells on a timed path",
              flush=True)
    except (PathsError, OSError, ValueError, KeyError, SystemExit) as error:
        print(f"repair_paths: {error}")
        print("REPAIR PATHS FAIL")
        return 1

    # Hold cells by clock and path class
    hold_header = (["Clock", "Path class"] + list(MODES.values())
                   + ["Cells", "Margin only", "Endpoints", "Main endpoints"])
    lines, shared = hold_rows(cells, chains, paths, delays)
    print(f"repair_paths: {design} hold cells by the class of the paths that need them, {shared} shared")
    print_table(hold_header, lines)
    untimed = sum(int(line[5]) for line in lines if line[1] == "No timed hold path")

    # Setup repair cells by where their worst path runs
    setup_header = (["Worst path through the cell", "Cells"] + [STAGE_NAMES.get(stage, stage) for stage in order]
                    + ["Mean and span (um)", "Worst slack (ps)", "Main endpoints"])
    setup_lines = setup_rows(setups, stages, order)
    print(f"repair_paths: {design} setup repair cells by their worst path")
    print_table(setup_header, setup_lines)

    if args.rst:
        text = [f".. Generated by scripts/repair_paths.py from {args.cells.name}, {args.database.name} and "
                f"{args.sdc.name}.", ""]
        text += rst_table(f"{design} hold cells by path class", hold_header, lines)
        text += rst_table(f"{design} setup repair cells by worst path", setup_header, setup_lines)
        args.rst.write_text("\n".join(text))
        print(f"repair_paths: wrote {args.rst}")

    if untimed:
        print(f"repair_paths: {untimed} hold cells are on no timed hold path, so no class holds them")
    print(f"repair_paths: {time.monotonic() - started:.1f} s")
    print("REPAIR PATHS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cells added by the layout's repair and clock tree steps, by cause."""

import argparse
import json
import pathlib
import re
import sys
import time

PHYSICAL_NAME = re.compile(r"^(FILLER|TAP_|PHY_EDGE_|DECAP)")
PHYSICAL_MASTER = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
SCAN_PINS = {"SI", "SE"}
ODD_HOLD = (" + ", "output", "port ", "undriven", "no endpoint", "too large", " pin ", "no clock")
LIBRARY_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES",
            "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES",
            "PROPERTYDEFINITIONS", "BEGINEXT"}
COUNTED = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS")
WIRING = ("NEW ", "+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD", "+ SHAPE", "+ MASK", "+ VIRTUAL", "+ RECT")
STAGE_NAMES = {"3_3_place_gp": "global placement", "3_place": "placement", "4_cts": "clock tree",
               "5_route": "routing", "6_final": "final"}
ROUTE_STAGE = "5_route"

# Causes by instance name, first match counts. Spares are placed on purpose, so they are a cause
# of their own and never repair.
SPARE = re.compile(r"^spare_")
NAME_CAUSES = [
    (SPARE, "spares"),
    (re.compile(r"hold"), "hold"),
    (re.compile(r"^(clkbuf|clkload|clk_|cts_)|_root_delay|_branch_delay"), "clock tree"),
    (re.compile(r"^(input|output|port_buffer)\d"), "port buffers"),
    (re.compile(r"^(load_slew|wire|max_cap|max_length|fanout|slew|load|drvr)\d"), "design repair"),
    (re.compile(r"^(rebuffer|remap|clone|gate_clone|split)\d"), "setup repair"),
    (re.compile(r"^scan_lockup_\d"), "scan lockups"),
]
CAUSE_ORDER = ["hold", "setup repair", "design repair", "port buffers", "clock tree", "scan lockups", "tie cells",
               "spares", "other"]

# Macro data pins by the macro clock pin that times them; scan pins are timed in shift mode
MACRO_PIN_CLOCKS = [
    (re.compile(r"^scan"), None),
    (re.compile(r"^(rx_enable|low_power)$"), "clk_core"),
    (re.compile(r"^rx_"), "clk_rx"),
    (re.compile(r"^ring_"), "clk_ring"),
    (re.compile(r"^(word_|pattern_)"), "clk_core"),
    (re.compile(r"^(raddr|ren)"), "rclk"),
    (re.compile(r"^(waddr|wdata|wen|wmask)"), "wclk"),
]


def bare_name(pin):
    return re.sub(r"\[\d+\]$", "", pin.replace("\\", ""))


class CensusError(Exception):
    pass


class Def:
    """Components of one DEF, and its ports and nets when asked for."""

    def __init__(self):
        self.design = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.clock_nets = set()


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        found = 0
        master = pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    master = {"class": None, "size": None, "pins": {}, "clock_pins": set()}
                    masters[words[1]] = master
                    name, pin, found = words[1], None, found + 1
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    if master["size"] is None:
                        raise CensusError(f"{path}:{number}: {name} has no SIZE")
                    master = None
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                    pin = None
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                elif words[0] == "SIZE":
                    if len(words) < 4 or words[2] != "BY":
                        raise CensusError(f"{path}:{number}: cannot read {line.strip()}")
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                    master["clock_pins"].add(pin)
        if found == 0:
            raise CensusError(f"{path}: no MACRO in this LEF")
    return masters


def statements(path):
    """Section name, first line number and tokens of every statement in the COMPONENTS, PINS and NETS sections.

    Routing lines of nets are checked for their end but not split, which keeps a routed DEF fast to read.
    """
    section = None
    declared = counted = 0
    tokens, start, inside = [], 0, False
    seen = set()
    ended = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if ended:
                raise CensusError(f"{path}:{number}: text after END DESIGN")

            # Open a section, or read a line between sections
            if section is None:
                words = text.split()
                if words[0] in SECTIONS:
                    section = words[0]
                    if section in seen:
                        raise CensusError(f"{path}:{number}: second {section} section")
                    seen.add(section)
                    declared = int(words[1]) if len(words) > 2 and words[1].isdigit() else None
                    counted = 0
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                elif words[0] == "DESIGN" and len(words) >= 2:
                    yield "DESIGN", number, words
                continue

            # Close the section and check its count
            if text == f"END {section}":
                if inside:
                    raise CensusError(f"{path}:{start}: statement in {section} has no ';'")
                if section in COUNTED and declared is not None and counted != declared:
                    raise CensusError(f"{path}:{number}: {section} declares {declared} and holds {counted}")
                section = None
                continue
            if section not in COUNTED:
                continue

            # Start a statement
            if inside and text.startswith("- "):
                raise CensusError(f"{path}:{start}: statement in {section} has no ';'")
            if not inside:
                if not text.startswith("- "):
                    raise CensusError(f"{path}:{number}: cannot read {text[:80]}")
                tokens, start, inside = [], number, True
                counted += 1
            closed = text.endswith(";")
            if section == "SPECIALNETS" or (section == "NETS" and text.startswith(WIRING)):
                pass
            elif closed and text.split()[-1] != ";":
                raise CensusError(f"{path}:{number}: cannot read {text[:80]}")
            else:
                tokens.extend(text.split())
            if closed:
                inside = False
                if section != "SPECIALNETS":
                    yield section, start, tokens[:-1] if tokens and tokens[-1] == ";" else tokens
    if section is not None:
        raise CensusError(f"{path}: {section} section has no end")
    if not ended:
        raise CensusError(f"{path}: no END DESIGN")
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in seen:
            raise CensusError(f"{path}: no {needed} section")


def read_def(path, connectivity):
    """Components of a DEF, with its ports and nets when connectivity is asked for."""
    design = Def()
    for section, number, tokens in statements(path):
        if section == "DESIGN":
            design.design = tokens[1]
        elif section == "COMPONENTS":
            if len(tokens) < 3 or tokens[0] != "-":
                raise CensusError(f"{path}:{number}: cannot read component {' '.join(tokens)[:80]}")
            design.components[tokens[1]] = tokens[2]
        elif not connectivity:
            continue
        elif section == "PINS":
            name, direction = tokens[1], None
            for index, token in enumerate(tokens[:-1]):
                if token == "DIRECTION" and tokens[index - 1] == "+":
                    direction = tokens[index + 1]
            if direction is None:
                raise CensusError(f"{path}:{number}: pin {name} has no DIRECTION")
            design.ports[name] = direction
        elif section == "NETS":
            name, pins, index = tokens[1], [], 2
            while index < len(tokens) and tokens[index] == "(":
                close = tokens.index(")", index)
                if close - index < 3:
                    raise CensusError(f"{path}:{number}: cannot read a pin of net {name}")
                pins.append((tokens[index + 1], tokens[index + 2]))
                index = close + 1
            while index < len(tokens):
                if tokens[index] != "+":
                    raise CensusError(f"{path}:{number}: cannot read net {name} at {tokens[index]}")
                if tokens[index + 1] == "USE" and tokens[index + 2] == "CLOCK":
                    design.clock_nets.add(name)
                index += 2
                while index < len(tokens) and tokens[index] != "+":
                    index += 1
            design.nets[name] = pins
    if design.design is None:
        raise CensusError(f"{path}: no DESIGN line")
    return design


class Netlist:
    """Drivers, loads and clock roots of the last stage's nets."""

    def __init__(self, last, masters, added):
        self.last = last
        self.masters = masters
        self.added = added
        self.pin_nets = {}
        for net, pins in last.nets.items():
            for instance, pin in pins:
                if instance != "PIN":
                    self.pin_nets.setdefault(instance, {})[pin] = net
        self.clock_roots = {}

    def master(self, instance):
        return self.masters.get(self.last.components.get(instance))

    def is_macro(self, instance):
        master = self.master(instance)
        return master is None or master["class"] == "BLOCK"

    def direction(self, instance, pin):
        if instance == "PIN":
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.last.ports.get(pin), "INOUT")
        master = self.master(instance)
        if master is None or master["class"] == "BLOCK":
            return None
        return master["pins"].get(pin)

    def driver(self, net):
        """The pin that drives a net; a macro pin drives only a net that nothing else drives."""
        pins = self.last.nets.get(net, [])
        drivers = [pin for pin in pins if self.direction(*pin) == "OUTPUT"]
        if not drivers:
            drivers = [pin for pin in pins if self.direction(*pin) is None]
        return drivers[0] if len(drivers) == 1 else None

    def output_nets(self, instance):
        return [net for pin, net in self.pin_nets.get(instance, {}).items()
                if self.direction(instance, pin) == "OUTPUT"]

    def input_nets(self, instance):
        return [net for pin, net in self.pin_nets.get(instance, {}).items()
                if self.direction(instance, pin) == "INPUT"]

    def clock_root(self, net):
        """Port or macro output at the root of a clock net, through buffers, inverters and clock gates."""
        if net in self.clock_roots:
            return self.clock_roots[net]
        path = []
        root = None
        while root is None:
            if net in self.clock_roots:
                root = self.clock_roots[net]
                break
            if net in path:
                root = "loop"
                break
            path.append(net)
            driver = self.driver(net)
            if driver is None:
                root = f"undriven net {net}"
            elif driver[0] == "PIN":
                root = driver[1]
            elif self.is_macro(driver[0]):
                root = f"{driver[0]} {driver[1]}"
            else:
                master = self.master(driver[0])
                clock_pins = [pin for pin in master["clock_pins"] if pin in self.pin_nets[driver[0]]]
                inputs = clock_pins or [pin for pin in self.pin_nets[driver[0]] if master["pins"].get(pin) == "INPUT"]
                if len(inputs) != 1:
                    root = f"{self.last.components[driver[0]]} output"
                else:
                    net = self.pin_nets[driver[0]][inputs[0]]
        for net in path:
            self.clock_roots[net] = root
        return root

    def macro_pin_clock(self, instance, pin):
        """Clock of a macro pin by its name, or None for a scan pin."""
        bare = bare_name(pin)
        for pattern, clock_pin in MACRO_PIN_CLOCKS:
            if pattern.search(bare):
                if clock_pin is None:
                    return None
                net = self.pin_nets.get(instance, {}).get(clock_pin)
                return self.clock_root(net) if net else f"{instance} has no {clock_pin}"
        return f"{self.last.components[instance]} pin {bare}"

    def flop_clock(self, instance):
        clock_pins = sorted(self.master(instance)["clock_pins"])
        net = self.pin_nets[instance].get(clock_pins[0])
        return self.clock_root(net) if net else f"{instance} has no clock"

    def hold_endpoints(self, instance):
        """Clock and mode of each endpoint that a hold buffer feeds, with no clock yet for ports and scan pins.

        The search goes on through added buffers and through logic, so that a buffer in front of a gate
        still finds the flops that the gate feeds.
        """
        found = set()
        queue = list(self.output_nets(instance))
        seen = set(queue)
        while queue:
            net = queue.pop()
            for sink, pin in self.last.nets.get(net, []):
                if sink == instance or self.direction(sink, pin) == "OUTPUT":
                    continue
                if sink == "PIN":
                    found.add((None, "shift" if pin.startswith("scan") else "functional"))
                elif self.is_macro(sink):
                    # A block's timing view holds no mode, so its data pins are timed in both
                    clock = self.macro_pin_clock(sink, pin)
                    found.add((clock, "shift"))
                    if clock is not None:
                        found.add((clock, "functional"))
                elif self.master(sink)["clock_pins"]:
                    if pin in self.master(sink)["clock_pins"]:
                        found.add((f"clock pin of {sink}", "functional"))
                    else:
                        found.add((self.flop_clock(sink), "shift" if pin in SCAN_PINS else "functional"))
                else:
                    for out in self.output_nets(sink):
                        if out not in seen:
                            seen.add(out)
                            queue.append(out)
        return found

    def chain_start(self, instance):
        """Driver at the start of the chain of added buffers that ends at this one."""
        current = instance
        for _ in range(1000):
            inputs = self.input_nets(current)
            driver = self.driver(inputs[0]) if len(inputs) == 1 else None
            if driver is None:
                return None
            if driver[0] == "PIN" or driver[0] not in self.added or \
                    not PASS_THROUGH.match(self.last.components[driver[0]]):
                return driver
            current = driver[0]
        return None

    def launch_clocks(self, start):
        """Clocks of the flops, ports and macro pins that launch into the start of a chain, through logic."""
        if start is None:
            return {"undriven chain"}
        found = set()
        queue, seen = [start], {start}
        while queue and len(seen) < 10000:
            instance, pin = queue.pop()
            if instance == "PIN":
                found.add(f"port {bare_name(pin)}")
            elif self.is_macro(instance):
                found.add(self.macro_pin_clock(instance, pin) or f"{self.last.components[instance]} {bare_name(pin)}")
            elif self.master(instance)["clock_pins"]:
                found.add(self.flop_clock(instance))
            else:
                for net in self.input_nets(instance):
                    driver = self.driver(net)
                    if driver is None:
                        found.add(f"undriven net {net}")
                    elif driver not in seen:
                        seen.add(driver)
                        queue.append(driver)
        if queue:
            found.add("cone too large")
        return found


def cause_of(netlist, instance, master_name):
    """Cause of an added cell, with the hold buffers split by clock and mode."""
    leaf = instance.rsplit("/", 1)[-1]
    cause = next((label for pattern, label in NAME_CAUSES if pattern.search(leaf)), None)
    if cause is None and any(net in netlist.last.clock_nets for net in netlist.output_nets(instance)):
        cause = "clock tree"
    if cause is None and TIE_MASTER.match(master_name):
        cause = "tie cells"
    if cause != "hold":
        return cause or "other"

    # Find the mode from the endpoints and the start of the chain
    endpoints = netlist.hold_endpoints(instance)
    if not endpoints:
        return "hold, no endpoint"
    start = netlist.chain_start(instance)
    scan_start = start is not None and (start[1] == "SO" or bare_name(start[1]).startswith(("scan_in", "scan_out")))
    modes = {mode for _, mode in endpoints}
    if scan_start or modes == {"shift"}:
        mode = "shift"
    elif modes == {"functional"}:
        mode = "functional"
    else:
        mode = "shift and functional"

    # Give a port or a scan pin the clock that launches the chain
    domains = {domain for domain, _ in endpoints if domain is not None}
    if any(domain is None for domain, _ in endpoints):
        domains |= netlist.launch_clocks(start)
    return f"hold, {' + '.join(sorted(domains))}, {mode}"


def prefix_of(instance):
    """Name of an added cell up to its first digit, as the layout tool numbers what it inserts."""
    leaf = instance.rsplit("/", 1)[-1]
    match = re.match(r"[A-Za-z_]*[A-Za-z]", leaf)
    return match.group(0) if match else "numbered"


def sort_key(cause):
    base = cause.split(",")[0]
    return (CAUSE_ORDER.index(base) if base in CAUSE_ORDER else len(CAUSE_ORDER), cause)


def cause_rows(cells, stages):
    """Rows of cause, cell count, area and, when stages are given, the count first held in each."""
    rows = {}
    for cell in cells:
        row = rows.setdefault(cell["cause"], {"count": 0, "area": 0.0, "stages": dict.fromkeys(stages, 0)})
        row["count"] += 1
        row["area"] += cell["area"]
        if cell["stage"] in row["stages"]:
            row["stages"][cell["stage"]] += 1
    lines = []
    for cause in sorted(rows, key=sort_key):
        row = rows[cause]
        lines.append([cause, str(row["count"]), f"{row['area']:.2f}"] + [str(row["stages"][stage]) for stage in stages])
    lines.append(["total", str(len(cells)), f"{sum(cell['area'] for cell in cells):.2f}"]
                 + [str(sum(1 for cell in cells if cell["stage"] == stage)) for stage in stages])
    return lines


def prefix_rows(cells):
    """Rows of name prefix, the causes given to it and its cell count."""
    prefixes = {}
    for cell in cells:
        entry = prefixes.setdefault(cell["prefix"], {"causes": set(), "count": 0})
        entry["causes"].add(cell["cause"].split(",")[0])
        entry["count"] += 1
    return [[prefix, ", ".join(sorted(entry["causes"], key=sort_key)), str(entry["count"])]
            for prefix, entry in sorted(prefixes.items())]


def print_table(header, lines):
    widths = [max(len(row[index]) for row in [header] + lines) for index in range(len(header))]
    for row in [header] + lines:
        cells = [text.ljust(width) if index == 0 or not text[:1].isdigit() else text.rjust(width)
                 for index, (text, width) in enumerate(zip(row, widths))]
        print("  " + "  ".join(cells).rstrip())


def rst_table(title, header, lines):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + lines:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return text + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("baseline", type=pathlib.Path, help="the floorplan DEF, or the synthesized netlist's DEF")
    parser.add_argument("stages", type=pathlib.Path, nargs="+", help="the stage DEFs in flow order")
    parser.add_argument("--lef", type=pathlib.Path, nargs="+", required=True, help="the standard cell LEFs")
    parser.add_argument("--rst", type=pathlib.Path, help="write the tables here as reStructuredText")
    parser.add_argument("--cells", type=pathlib.Path, help="write every added cell with its cause here as JSON")
    args = parser.parse_args()
    started = time.monotonic()

    missing = [str(path) for path in [args.baseline, *args.stages, *args.lef] if not path.is_file()]
    if missing:
        print(f"repair_census: missing {' '.join(missing)}")
        print("REPAIR CENSUS FAIL")
        return 1
    try:
        # Read the cell library and every stage
        masters = read_lef(args.lef)
        print(f"repair_census: {len(masters)} cell masters from {len(args.lef)} LEF files")
        baseline = read_def(args.baseline, False)
        print(f"repair_census: {baseline.design} baseline {args.baseline.name}, {len(baseline.components)} components")
        stages = []
        for index, path in enumerate(args.stages):
            stage = read_def(path, index == len(args.stages) - 1)
            if stage.design != baseline.design:
                raise CensusError(f"{path} holds {stage.design}, not {baseline.design}")
            stages.append(stage)
            print(f"repair_census: {path.name}, {len(stage.components)} components")
        last = stages[-1]
        print(f"repair_census: {len(last.nets)} nets and {len(last.ports)} ports in {args.stages[-1].name}")

        # Sort the components into logic, physical cells and macros
        def logic(design):
            found = {}
            for instance, master_name in design.components.items():
                if PHYSICAL_NAME.match(instance) or PHYSICAL_MASTER.match(master_name):
                    continue
                master = masters.get(master_name)
                if master is not None and master["class"] != "BLOCK":
                    found[instance] = master_name
            return found

        def area(components):
            return sum(masters[master]["size"][0] * masters[master]["size"][1] for master in components.values())

        baseline_logic = logic(baseline)
        last_logic = logic(last)
        macros = {instance: master for instance, master in last.components.items()
                  if not (PHYSICAL_NAME.match(instance) or PHYSICAL_MASTER.match(master))
                  and instance not in last_logic}
        added = {instance: master for instance, master in last_logic.items() if instance not in baseline_logic}
        removed = [instance for instance in baseline_logic if instance not in last_logic]

        # Stop on a standard cell that no LEF describes, because it would pass for a macro
        unlisted = sorted({master for design in (baseline, *stages) for master in design.components.values()
                           if master not in masters and LIBRARY_CELL.search(master)})
        if unlisted:
            raise CensusError(f"no LEF for {', '.join(unlisted[:5])}{' and more' if len(unlisted) > 5 else ''}")

        # Classify each added cell and find the stage it first appears in
        netlist = Netlist(last, masters, set(added))
        stage_names = [path.name.removesuffix(".def") for path in args.stages]
        cells = []
        for instance, master_name in sorted(added.items()):
            stage = next(name for name, design in zip(stage_names, stages) if instance in design.components)
            width, height = masters[master_name]["size"]
            cells.append({"instance": instance, "cause": cause_of(netlist, instance, master_name),
                          "prefix": prefix_of(instance), "stage": stage, "area": width * height})
        print(f"repair_census: {len(cells)} added cells classified")
    except (CensusError, OSError, ValueError, IndexError) as error:
        print(f"repair_census: {error}")
        print("REPAIR CENSUS FAIL")
        return 1

    # Print the totals and check that every added cell has its cause
    faults = []
    print(f"repair_census: {baseline.design}: baseline {len(baseline_logic)} cells ({area(baseline_logic):.2f} um2), "
          f"last stage {len(last_logic)} cells ({area(last_logic):.2f} um2), {len(added)} added, "
          f"{len(removed)} of the baseline removed; taps, end caps, fillers and decaps apart")
    macro_counts = {}
    for master in macros.values():
        macro_counts[master] = macro_counts.get(master, 0) + 1
    if macro_counts:
        print("repair_census: macros skipped: " + ", ".join(f"{count} {master}"
                                                           for master, count in sorted(macro_counts.items())))
    if len(last_logic) != len(baseline_logic) - len(removed) + len(added):
        faults.append("the baseline less the removed plus the added cells is not the last stage's count")
    lines = cause_rows(cells, stage_names)
    if int(lines[-1][1]) != len(added):
        faults.append(f"causes sum to {lines[-1][1]} cells, {len(added)} were added")

    # Hold every spare to the cell it was placed as, from the first stage that holds it to the last,
    # since repair must not resize or remove one
    first = {}
    for name, design in zip(stage_names, stages):
        for instance, master_name in design.components.items():
            if SPARE.match(instance.rsplit("/", 1)[-1]) and instance not in first:
                first[instance] = (name, master_name)
    changed = []
    for instance, (name, master_name) in sorted(first.items()):
        later = stages[stage_names.index(name):]
        for stage_name, design in zip(stage_names[stage_names.index(name):], later):
            if design.components.get(instance) != master_name:
                changed.append(f"{instance} ({master_name} in {name}.def) is "
                               f"{design.components.get(instance, 'gone')} in {stage_name}.def")
                break
    print(f"repair_census: {baseline.design}: {len(first)} spare cells, {len(first) - len(changed)} kept as placed")
    if changed:
        faults.append(f"{len(changed)} spare cells were resized or removed, such as {changed[0]}")

    # Print the cells by cause and stage
    header = ["Cause", "Cells", "Area (um2)"] + [STAGE_NAMES.get(name, name) for name in stage_names]
    print(f"repair_census: {baseline.design} added cells by cause and by the stage that first holds them")
    print_table(header, lines)

    # Print the router's own additions apart
    route_lines = []
    if ROUTE_STAGE in stage_names:
        route_lines = cause_rows([cell for cell in cells if cell["stage"] == ROUTE_STAGE], [])
        print(f"repair_census: {baseline.design} cells added after global routing, first held in {ROUTE_STAGE}.def")
        print_table(header[:3], route_lines)
    else:
        print(f"repair_census: no {ROUTE_STAGE}.def among the stages, so the router's additions are not given apart")

    # Print the name prefixes and what each was taken for
    prefix_header = ["Name prefix", "Cause", "Cells"]
    prefix_lines = prefix_rows(cells)
    print(f"repair_census: {baseline.design} name prefixes of the added cells")
    print_table(prefix_header, prefix_lines)
    others = [line[0] for line in prefix_lines if "other" in line[1]]
    if others:
        print(f"repair_census: no rule names {', '.join(others)}")
    odd = {}
    for cell in cells:
        if cell["cause"].startswith("hold") and any(word in cell["cause"] for word in ODD_HOLD):
            odd.setdefault(cell["cause"], []).append(cell["instance"])
    for cause, instances in sorted(odd.items()):
        more = f" and {len(instances) - 3} more" if len(instances) > 3 else ""
        print(f"repair_census: {cause}: {', '.join(instances[:3])}{more}")

    if args.rst:
        text = [f".. Generated by scripts/repair_census.py from {args.baseline.name} and "
                f"{', '.join(path.name for path in args.stages)}.", ""]
        text += rst_table(f"{baseline.design} cells added by cause", header, lines)
        if route_lines:
            text += rst_table(f"{baseline.design} cells added after global routing", header[:3], route_lines)
        text += rst_table(f"{baseline.design} name prefixes of the added cells", prefix_header, prefix_lines)
        args.rst.write_text("\n".join(text))
        print(f"repair_census: wrote {args.rst}")

    if args.cells:
        listing = {"design": baseline.design, "stages": [str(path) for path in args.stages],
                   "cells": [{key: cell[key] for key in ("instance", "cause", "stage")} for cell in cells]}
        args.cells.write_text(json.dumps(listing, indent=1) + "\n")
        print(f"repair_census: wrote {len(cells)} cells to {args.cells}")

    for fault in faults:
        print(f"repair_census: {fault}")
    print(f"repair_census: {time.monotonic() - started:.1f} s")
    print("REPAIR CENSUS FAIL" if faults else "REPAIR CENSUS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

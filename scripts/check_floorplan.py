#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import pathlib
import re
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
LANE_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.01
CHANNEL_LIMIT = 12.0
MAX_CHAIN_LENGTH = 1000
SYNCHRONIZER = re.compile(r"[./](sync_meta|sync_out|rst_meta_n|sync_rst_n)(\\?\[|\$|$)")
OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "CON", "SN", "H", "L"}
LAYER_LIMIT = {"fec_lane": "M5", "fec_top": "M7"}
SPARE = re.compile(r"^spare_")
SPARE_NAME = re.compile(r"^spare_([a-z0-9_]+)_(\d\d)_(inv|nand2|nor2|aoi21|oai21|ao22|xor2|buf|sdfh|dfflqn|tie)_(\d+)$")
TIE = re.compile(r"^TIE(LO|HI)")
MAX_TIE_LOADS = 12

# Pin sides by port name, first match counts
PIN_SIDES = {
    "fec_lane": [
        (r"rx_(data|rel|mark)\b|clk_rx$|rst_rx_n$", "south"),
        (r"word_|pattern_|lane_busy$|rx_stopped$|low_power$|rx_enable$|clk_core$|rst_core_n$", "north"),
        (r"ring_in_|clk_ring$|rst_ring_n$|scan_in|scan_en$", "west"),
        (r"ring_out_|scan_out", "east"),
    ],
    "fec_top": [
        (r"rx\d_|clk_rx\d$|rst_rx\d_n$", "south"),
        (r"mac\d_|clk_core$|rst_core_n$", "north"),
        (r"ring_in_|clk_ring$|rst_ring_n$|scan_in|scan_en$", "west"),
        (r"ring_out_|scan_out", "east"),
    ],
}


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = pathlib.Path(path).read_text()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        box = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = [v / self.units for v in box]
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = set()
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            self.rows.append((x, y, x + count_x * max(step_x, 1), y + count_y * max(step_y, 1)))
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", statement)
            self.components[words[1]] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }
        for statement in self.section(text, "PINS"):
            words = statement.split()
            layer = re.search(r"\+ LAYER (\S+)", statement)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
            self.pins[words[1]] = {
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
            }
        for statement in self.section(text, "BLOCKAGES"):
            rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
            kind = re.search(r"- (PLACEMENT|LAYER (\S+))", statement)
            if rect and kind:
                coords = [int(v) / self.units for v in rect.groups()]
                self.blockages.append((kind.group(2) or "PLACEMENT", coords))
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
        for statement in self.section(text, "SPECIALNETS"):
            self.special_layers.update(re.findall(r"(?:ROUTED|NEW) (\S+) ", statement))

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = pathlib.Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE (\S+) BY (\S+)", match.group(2))
            kind = re.search(r"CLASS ([A-Z ]+?) ;", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def config_value(path, name):
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(rf"\s*(?:override\s+)?(?:export\s+)?{name}\s*\??=\s*(\S+)", line)
        if match:
            return match.group(1)
    return None


def config_words(path, name):
    """Words of a setting that may continue over several lines, or an empty list."""
    text = pathlib.Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(rf"\s*(?:override\s+)?(?:export\s+)?{name}\s*\??=(.*)", line)
        if match:
            return match.group(1).split()
    return []


def side_of(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_utilization(level, floorplan, sizes, faults):
    cell_area = 0.0
    macro_area = 0.0
    spares = 0
    for name, component in floorplan.components.items():
        width, height, kind = sizes.get(component["master"], (0.0, 0.0, ""))
        if SPARE.match(name):
            spares += 1
        elif kind.startswith("CORE") and "WELLTAP" not in kind and "ENDCAP" not in kind:
            cell_area += width * height
        elif kind.startswith("BLOCK"):
            macro_area += width * height
    units = floorplan.units
    core = [min(r[0] for r in floorplan.rows), min(r[1] for r in floorplan.rows),
            max(r[2] for r in floorplan.rows), max(r[3] for r in floorplan.rows)]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units**2 - macro_area
    utilization = cell_area / core_area
    print(f"check_floorplan: cell area {cell_area:.1f} um2 in {core_area:.1f} um2 of core outside the macros, "
          f"utilization {100 * utilization:.1f}% at the floorplan, {spares} spare cells left out")
    if level == "fec_lane" and abs(utilization - LANE_UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"lane utilization {100 * utilization:.1f}% is not {100 * LANE_UTILIZATION:.0f}% "
                      f"within {100 * UTILIZATION_TOLERANCE:.0f} points")


def check_pins(level, placed, faults):
    rules = PIN_SIDES[level]
    wrong = 0
    for name, pin in placed.pins.items():
        if pin["x"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        if name in ("VDD", "VSS"):
            continue
        bare = name.replace("\\", "")
        wanted = next((side for pattern, side in rules if re.match(pattern, bare)), None)
        actual = side_of(pin, placed.die)
        if wanted is None:
            faults.append(f"pin {bare} has no side rule")
        elif actual != wanted:
            wrong += 1
            faults.append(f"pin {bare} is on the {actual} edge, not the {wanted}")
    clock = placed.pins.get("clk_core")
    centre = (placed.die[0] + placed.die[2]) / 2
    if clock is None or abs(clock["x"] - centre) > 0.02 * (placed.die[2] - placed.die[0]):
        faults.append("clk_core is not at the north edge centre")
    print(f"check_floorplan: {len(placed.pins)} pins, {wrong} on a wrong edge")


def check_top_macros(placed, sizes, faults):
    die = placed.die
    lanes = sorted((c for c in placed.components.values() if c["master"] == "fec_lane"), key=lambda c: c["x"])
    srams = [c for c in placed.components.values() if c["master"] == "fakeregfile_128x64"]
    if len(lanes) != 4 or len(srams) != 8:
        faults.append(f"found {len(lanes)} lanes and {len(srams)} SRAMs, expected 4 and 8")
        return lanes
    lane_width, lane_height, _ = sizes["fec_lane"]
    sram_width, sram_height, _ = sizes["fakeregfile_128x64"]

    # Lanes in one row on the port strip, channels between them, at the sides and under them
    gaps = [lanes[0]["x"] - die[0]]
    gaps += [b["x"] - (a["x"] + lane_width) for a, b in zip(lanes, lanes[1:])]
    gaps.append(die[2] - (lanes[-1]["x"] + lane_width))
    lane_y = lanes[0]["y"]
    gaps.append(lane_y - die[1])
    print(f"check_floorplan: lanes stand {lane_y - die[1]:.3f} um above the south edge")
    for lane in lanes:
        if abs(lane["y"] - lane_y) > 1e-3:
            faults.append(f"a lane stands at y {lane['y']}, not in line with lane 0 at {lane_y}")
        if lane["y"] - die[1] < 1e-3:
            faults.append(f"a lane stands on the south edge, with no port strip under it")
        if lane["status"] != "FIXED":
            faults.append(f"a lane is {lane['status']}, not fixed")

    # SRAM pairs: pin edge towards the partner, inner gap and the channel below them
    for sram in srams:
        partner = min((s for s in srams if s is not sram), key=lambda s: abs(s["x"] - sram["x"]) + abs(s["y"] - sram["y"]))
        pins_east = sram["orient"] in ("FN", "S")
        partner_east = partner["x"] > sram["x"]
        if pins_east != partner_east:
            faults.append(f"SRAM at x {sram['x']:.2f} ({sram['orient']}) has its pin edge away from the buffer column")
        if partner_east:
            gaps.append(partner["x"] - (sram["x"] + sram_width))
        gaps.append(sram["y"] - (lane_y + lane_height))
        if sram["status"] != "FIXED":
            faults.append(f"SRAM at x {sram['x']:.2f} is {sram['status']}, not fixed")
    # DSP pins under their lane, MAC pins above it
    strays = 0
    for name, pin in placed.pins.items():
        match = re.match(r"(?:rx|clk_rx|rst_rx|mac)(\d)", name)
        if match and pin["x"] is not None:
            lane = lanes[int(match.group(1))]
            if not lane["x"] <= pin["x"] <= lane["x"] + lane_width:
                strays += 1
                faults.append(f"pin {name.replace(chr(92), '')} is not over lane {match.group(1)}")
    print(f"check_floorplan: {strays} lane pins outside their lane's span")

    widest = max(gaps)
    print(f"check_floorplan: 4 lanes and 8 SRAMs, widest channel {widest:.3f} um")
    if widest > CHANNEL_LIMIT + 1e-6:
        faults.append(f"a channel is {widest:.3f} um wide, over {CHANNEL_LIMIT} um")
    return lanes


def check_keep_outs(placed, lanes, sizes, faults):
    lane_width, lane_height, _ = sizes["fec_lane"]
    lane_top = lanes[0]["y"] + lane_height
    placement = [box for kind, box in placed.blockages if kind == "PLACEMENT"]
    for lane in lanes:
        centre = lane["x"] + lane_width / 2
        site = [b for b in placement if b[0] < centre < b[2] and b[2] - b[0] < 10
                and lane_top <= b[1] < lane_top + CHANNEL_LIMIT]
        if not site:
            faults.append(f"no tap site reserved above the lane at x {lane['x']:.2f}")
    centre_x = (placed.die[0] + placed.die[2]) / 2
    if not [b for b in placement if b[0] < centre_x < b[2] and b[3] >= placed.die[3] - 1e-3]:
        faults.append("no trunk corridor reserved down the die's centre")
    first = lanes[0]["x"] + lane_width / 2
    last = lanes[-1]["x"] + lane_width / 2
    if not [b for b in placement if b[0] <= first + 1e-3 and b[2] >= last - 1e-3 and b[1] > lane_top]:
        faults.append("no trunk corridor reserved along the channel above the lanes")
    layers = {kind for kind, box in placed.blockages if kind != "PLACEMENT"}
    if not {"M6", "M7"} <= layers:
        faults.append(f"trunk tracks reserved on {sorted(layers)}, not on M6 and M7")
    print(f"check_floorplan: {len(placement)} placement blockages, routing blockages on {sorted(layers)}")


def clock_root(placed, pin_net, drivers, component, depth=0):
    net = pin_net.get((component, "CLK"))
    while net is not None and depth < 64:
        ports = [pin for comp, pin in placed.nets[net] if comp == "PIN"]
        if ports:
            return ports[0]
        driver = drivers.get(net)
        if driver is None:
            return None
        net = pin_net.get((driver, "CLK")) or pin_net.get((driver, "A"))
        depth += 1
    return None


def check_chains(placed, faults, used=frozenset()):
    pin_net = {}
    drivers = {}
    for net, connections in placed.nets.items():
        for component, pin in connections:
            pin_net[(component, pin)] = net
            if component != "PIN" and pin in OUTPUT_PINS:
                drivers[net] = component
    scan_flops = {name for name, c in placed.components.items() if c["master"].startswith("SDFH")}
    falling = {name for name, c in placed.components.items() if c["master"].startswith("DFFLQN")}

    def advance(net, hop_allowed):
        """The next scan flop or scan output from a net, through buffers, inverters, hold cells and,
        once a chain has begun, a falling-edge hop flop."""
        frontier = [(net, None)]
        seen = set()
        for _ in range(24):
            following = []
            for current, hop in frontier:
                if current in seen or current not in placed.nets:
                    continue
                seen.add(current)
                connections = placed.nets[current]
                if any(c == "PIN" and pin.startswith("scan_out") for c, pin in connections):
                    return "end", None, hop
                flops = [c for c, pin in connections if pin == "SI" and c in scan_flops and c not in on_chain]
                if flops:
                    return "flop", flops[0], hop
                for c, pin in connections:
                    master = placed.components.get(c, {}).get("master", "")
                    if pin == "A" and re.match(r"(INV|BUF|HB)", master) and (c, "Y") in pin_net:
                        following.append((pin_net[(c, "Y")], hop))
                    elif hop_allowed and hop is None and pin == "D" and c in falling and (c, "QN") in pin_net:
                        following.append((pin_net[(c, "QN")], c))
            frontier = following
        return None, None, None

    on_chain = set()
    chains = 0
    for port in sorted(p for p in placed.pins if p.startswith("scan_in")):
        net = pin_net.get(("PIN", port))
        members = []
        hops = []
        ends = []
        while net is not None:
            kind, flop, hop = advance(net, bool(members))
            if kind == "end":
                ends.append(net)
                break
            if kind != "flop":
                break
            if hop is not None:
                hops.append(hop)
            members.append(flop)
            on_chain.add(flop)
            net = pin_net.get((flop, "QN"))
        if not members:
            continue
        chains += 1
        domains = {clock_root(placed, pin_net, drivers, member) for member in members + hops}
        if hops:
            print(f"check_floorplan: chain from {port.replace(chr(92), '')}: {len(hops)} hops through falling-edge flops")
        bare = port.replace("\\", "")
        print(f"check_floorplan: chain from {bare}: {len(members)} flops, clock {', '.join(sorted(map(str, domains)))}")
        if not ends:
            faults.append(f"chain from {bare} reaches no scan output")
        if len(members) > MAX_CHAIN_LENGTH:
            faults.append(f"chain from {bare} has {len(members)} flops, over {MAX_CHAIN_LENGTH}")
        if len(domains) != 1 or None in domains:
            faults.append(f"chain from {bare} mixes or loses clock domains: {sorted(map(str, domains))}")
        for member in members:
            if SYNCHRONIZER.search(member):
                faults.append(f"synchronizer flop {member} is on a chain")
    # Spare scan flops stay off the chains until an ECO takes them into use, and then join one
    spares = {name for name in scan_flops if SPARE.match(name) and name not in used}
    for name in sorted(spares & on_chain):
        faults.append(f"spare flop {name} is on a chain")
    for name in sorted(used & scan_flops - on_chain):
        faults.append(f"spare scan flop {name}, which the ECO uses, is on no chain")
    left = scan_flops - on_chain - spares
    if left:
        faults.append(f"{len(left)} scan flops on no chain, such as {sorted(left)[0]}")
    if chains == 0:
        faults.append("no scan chain found")
    print(f"check_floorplan: {chains} chains, {len(on_chain - spares)} of {len(scan_flops - spares)} scan flops stitched, "
          f"{len(spares)} spare scan flops apart")


def check_spares(config, placed, sizes, faults, used=frozenset()):
    """Spare cells by the name rule: groups in every planned region, inputs tied low, outputs open."""
    pins = {}
    for net, connections in placed.nets.items():
        for component, pin in connections:
            pins.setdefault(component, []).append((pin, net))
    tied = {net for net, connections in placed.nets.items()
            if any(TIE.match(placed.components.get(c, {}).get("master", "")) and pin in OUTPUT_PINS
                   for c, pin in connections)}

    # Hold every spare to its name, its tie cells and its open outputs
    groups = {}
    area = {}
    for name, component in sorted(placed.components.items()):
        if not SPARE.match(name):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            faults.append(f"spare {name} does not follow the name rule spare_REGION_GROUP_KIND_INDEX")
            continue
        region, group, kind, _ = match.groups()
        groups.setdefault(region, {}).setdefault(group, set()).add(kind)
        width, height, _ = sizes.get(component["master"], (0.0, 0.0, ""))
        area[(region, kind)] = area.get((region, kind), 0.0) + width * height
        for pin, net in pins.get(name, []):
            if name in used:
                continue
            if kind == "tie":
                loads = len(placed.nets[net]) - 1
                if loads > MAX_TIE_LOADS:
                    faults.append(f"spare tie cell {name} holds {loads} pins low, over {MAX_TIE_LOADS}")
            elif pin in OUTPUT_PINS:
                faults.append(f"spare {name} drives net {net}")
            elif net not in tied:
                faults.append(f"spare {name} pin {pin} is on net {net}, which no tie cell drives")
        if not component["master"].endswith("_R"):
            faults.append(f"spare {name} is {component['master']}, not RVT")

    # Find cells that stand like spares, every input tied and no output wired, outside the name rule
    for name, component in placed.components.items():
        connected = pins.get(name, [])
        if SPARE.match(name) or TIE.match(component["master"]) or not connected:
            continue
        if all(net in tied for pin, net in connected) and not any(pin in OUTPUT_PINS for pin, _ in connected):
            faults.append(f"{name} ({component['master']}) has every input tied and no output wired, "
                          f"but its name is not a spare's")

    # Count the groups of each region against the plan
    plan = config_words(config, "SPARE_REGIONS")
    logic_words = config_words(config, "SPARE_LOGIC_GROUPS")
    logic_plan = dict(zip(logic_words[::2], map(int, logic_words[1::2])))
    total_area = sum(width * height for component in placed.components.values()
                     for width, height, kind in [sizes.get(component["master"], (0.0, 0.0, ""))]
                     if kind.startswith("CORE") and "WELLTAP" not in kind and "ENDCAP" not in kind)
    spare_area = sum(area.values())
    for instance, minimum in zip(plan[::2], map(int, plan[1::2])):
        region = instance.removeprefix("u_")
        full = sum(1 for kinds in groups.get(region, {}).values() if "sdfh" in kinds)
        logic = len(groups.get(region, {})) - full
        region_area = sum(value for (name, _), value in area.items() if name == region)
        print(f"check_floorplan: spares in {region}: {full} full groups and {logic} of gates alone, {region_area:.2f} um2")
        if full < minimum:
            faults.append(f"region {region} has {full} full spare groups, fewer than its {minimum}")
        if logic < logic_plan.get(instance, 0):
            faults.append(f"region {region} has {logic} spare groups of gates alone, fewer than its "
                          f"{logic_plan[instance]}")
    unplanned = set(groups) - {instance.removeprefix("u_") for instance in plan[::2]}
    for region in sorted(unplanned):
        faults.append(f"spares in region {region}, which the settings do not plan")
    if plan and not groups:
        faults.append("the settings plan spares, and the placed design has none")
    share = 100 * spare_area / total_area if total_area else 0.0
    print(f"check_floorplan: {sum(len(g) for g in groups.values())} spare groups, {spare_area:.2f} um2, "
          f"{share:.2f}% of {total_area:.1f} um2 of placed cells")


def check_layers(level, config, placed, faults):
    limit = LAYER_LIMIT[level]
    top = config_value(config, "MAX_ROUTING_LAYER")
    used = {pin["layer"] for pin in placed.pins.values() if pin["layer"]} | placed.special_layers
    highest = max(used, key=LAYER_ORDER.index)
    print(f"check_floorplan: routing layer limit {top} in the settings, layers in use {sorted(used)}")
    if top is None or LAYER_ORDER.index(top) > LAYER_ORDER.index(limit):
        faults.append(f"MAX_ROUTING_LAYER is {top}, above {limit}")
    if LAYER_ORDER.index(highest) > LAYER_ORDER.index(limit):
        faults.append(f"layer {highest} is in use, above {limit}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LAYER_LIMIT))
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan step")
    parser.add_argument("--placed", required=True, help="DEF after global placement")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of the cells and macros")
    parser.add_argument("--eco-changes", help="the ECO's record of the spares that it uses, for an ECO's layout")
    parser.add_argument("--blockages", help="DEF whose placement and routing blockages stand for the checked one's, "
                        "for a routed layout whose reservations the trunk has since filled")
    args = parser.parse_args()
    faults = []

    print(f"check_floorplan: {args.level}, reading {args.floorplan} and {args.placed}")
    for path in [args.config, args.floorplan, args.placed, *args.lef]:
        if not pathlib.Path(path).is_file():
            print(f"check_floorplan: missing {path}")
            print("FLOORPLAN CHECK FAIL")
            return 1
    used = set()
    if args.eco_changes:
        if not pathlib.Path(args.eco_changes).is_file():
            print(f"check_floorplan: missing {args.eco_changes}")
            print("FLOORPLAN CHECK FAIL")
            return 1
        for line in pathlib.Path(args.eco_changes).read_text().splitlines():
            fields = line.split()
            if fields[:1] == ["spare"]:
                if len(fields) != 5:
                    print(f"check_floorplan: cannot read the ECO record's line: {line}")
                    print("FLOORPLAN CHECK FAIL")
                    return 1
                used.add(fields[2])
        print(f"check_floorplan: {len(used)} spares used by the ECO")
    sizes = read_lef_sizes(args.lef)
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)
    if args.blockages:
        if not pathlib.Path(args.blockages).is_file():
            print(f"check_floorplan: missing {args.blockages}")
            print("FLOORPLAN CHECK FAIL")
            return 1
        placed.blockages = Def(args.blockages).blockages

    check_utilization(args.level, floorplan, sizes, faults)
    check_pins(args.level, placed, faults)
    if args.level == "fec_top":
        lanes = check_top_macros(placed, sizes, faults)
        if len(lanes) == 4:
            check_keep_outs(placed, lanes, sizes, faults)
    check_chains(placed, faults, used)
    check_spares(args.config, placed, sizes, faults, used)
    check_layers(args.level, args.config, placed, faults)

    for fault in faults:
        print(f"  {fault}")
    print("FLOORPLAN CHECK PASS" if not faults else f"FLOORPLAN CHECK FAIL ({len(faults)} faults)")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Scan shift simulation through every chain of a placed or routed netlist."""

import argparse
import pathlib
import random
import re
import sys

import netlist
import simulation


SPARE = re.compile(r"(^|/)spare_")
TIE = re.compile(r"^TIE(LO|HI)")


def scan_flop_count(module):
    """Scan flops of a module, and its spare scan flops apart, whose every input a tie cell holds.

    A spare that an ECO has wired counts as a scan flop, so that it must be on a chain of the report.
    """
    tied = {net for cell, _, pins in module.instances if TIE.match(cell)
            for pin in ("L", "H") for net in pins.get(pin, [])}
    flops = 0
    spares = 0
    for cell, name, pins in module.instances:
        if not cell.startswith("SDF"):
            continue
        inputs = [net for pin, nets in pins.items() if pin != "QN" for net in nets]
        if SPARE.search(name) and all(net in tied for net in inputs):
            spares += 1
        else:
            flops += 1
    return flops, spares


def read_chains(report):
    """Chains of the stitcher's report: (port index, clock, length)."""
    chains = []
    for line in report.read_text().splitlines():
        fields = line.split()
        if line.startswith("#") or len(fields) < 3:
            continue
        chains.append((int(fields[0]), fields[1], int(fields[2])))
    return chains


def stub_module(name, pins):
    """An empty module with the macro's ports, bits gathered into buses."""
    buses = {}
    for pin, direction in pins.items():
        match = re.match(r"(\w+)\[(\d+)\]$", pin)
        base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
        known = buses.setdefault(base, [direction, -1])
        if bit is not None:
            known[1] = max(known[1], bit)
    lines = [f"module {name} ("]
    lines.append(",\n".join(f"  {direction} wire {f'[{high}:0] ' if high >= 0 else ''}{base}"
                            for base, (direction, high) in sorted(buses.items())))
    lines.append(");\nendmodule\n")
    return "\n".join(lines)


def cell_variants(models, cells, work):
    """Copies of the cell models renamed for each threshold-voltage flavour that the netlist uses."""
    flavours = {match.group(1) for cell in cells if (match := re.search(r"_ASAP7_75t_(\w+)$", cell))}
    files = list(models)
    for flavour in sorted(flavours - {"R"}):
        for model in models:
            copy = work / f"{model.stem}_{flavour}.v"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", model.read_text()))
            files.append(copy)
    return files, sorted(flavours)


def bench(top, ports, chains, clocks, streams, cycles):
    """The shift bench: every clock at 100 MHz, scan_en high, one pattern a chain."""
    scan_width = ports["scan_in"][1] + 1
    lines = [
        "// Scan shift bench",
        "",
        "module scan_flush_tb;",
        "",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int PORT [CHAINS] = '{{{', '.join(str(port) for port, _, _ in chains)}}};",
        f"  localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for _, _, length in chains)}}};",
        f"  localparam logic [CYCLES-1:0] STREAM [CHAINS] = '{{",
        ",\n".join(f"    {cycles}'b{''.join(str(bit) for bit in reversed(stream))}" for stream in streams),
        "  };",
        "",
        "  logic shift_clk = 1'b0;",
        f"  logic [{scan_width - 1}:0] scan_in = '0;",
        f"  wire [{scan_width - 1}:0] scan_out;",
        "  int errors = 0;",
        "",
        "  always #5ns shift_clk = ~shift_clk;",
        "",
    ]
    # Hold the resets released, so that only scan_en opens the clock gates
    connections = []
    for name, (direction, high, low) in sorted(ports.items()):
        if name == "scan_in":
            source = "scan_in"
        elif name == "scan_out":
            source = "scan_out"
        elif direction != "input":
            lines.append(f"  wire {f'[{high}:{low}] ' if high is not None else ''}out_{name};")
            source = f"out_{name}"
        elif name in clocks:
            source = "shift_clk"
        elif name == "scan_en":
            source = "1'b1"
        elif re.fullmatch(r"rst_\w*_n", name):
            source = "1'b1"
        else:
            source = "'0"
        connections.append(f"    .{name}({source})")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]
    lines += [
        "  // Each stage drives the next from QN, so a chain of odd length inverts the pattern",
        "  task automatic check(int cycle);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (cycle >= LENGTH[chain] - 1) begin",
        "        logic expected;",
        "        expected = STREAM[chain][cycle - LENGTH[chain] + 1] ^ LENGTH[chain][0];",
        "        if (scan_out[PORT[chain]] !== expected) begin",
        "          errors++;",
        "          if (errors <= 20) begin",
        "            $display(\"scan_flush: chain %0d, cycle %0d: scan_out %b, expected %b\",",
        "                     PORT[chain], cycle, scan_out[PORT[chain]], expected);",
        "          end",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    $display(\"scan_flush: shifting %0d cycles through %0d chains\", CYCLES, CHAINS);",
        "    for (int chain = 0; chain < CHAINS; chain++) scan_in[PORT[chain]] = STREAM[chain][0];",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(posedge shift_clk);",
        "      #2.5ns;",
        "      check(cycle);",
        "      if (cycle + 1 < CYCLES) begin",
        "        for (int chain = 0; chain < CHAINS; chain++) scan_in[PORT[chain]] = STREAM[chain][cycle + 1];",
        "      end",
        "    end",
        "    if (errors == 0) begin",
        "      $display(\"scan_flush: PASS\");",
        "    end else begin",
        "      $display(\"scan_flush: FAIL, %0d wrong scan_out samples\", errors);",
        "      $fatal(1, \"scan flush failed\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, type=pathlib.Path, help="the stitcher's chain report")
    parser.add_argument("--cells", action="append", default=[], type=pathlib.Path, help="the kit's cell models")
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path, help="abstracts of the black boxes")
    parser.add_argument("--simulator", required=True, help="command that takes a file list, top, seed and threads")
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--block-netlist", type=pathlib.Path, help="netlist of a hardened block, linked in")
    parser.add_argument("--block-top", help="the block's module")
    parser.add_argument("--block-chains", type=pathlib.Path, help="the block's chain report")
    parser.add_argument("--block-ports", help="first scan port of each copy of the block, with commas between")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    name = f"scan_flush {args.top}"

    block_files = [args.block_netlist, args.block_chains] if args.block_netlist or args.block_chains else []
    if block_files and not (args.block_netlist and args.block_chains and args.block_top and args.block_ports):
        print(f"{name}: a block needs --block-netlist, --block-top, --block-chains and --block-ports")
        print("SCAN FLUSH FAIL")
        return 1
    missing = [str(path) for path in [args.netlist, args.chains] + block_files + args.cells + args.lef
               if not path.is_file()]
    if missing:
        print(f"{name}: missing {' '.join(missing)}")
        print("SCAN FLUSH FAIL")
        return 1
    args.work.mkdir(parents=True, exist_ok=True)
    faults = []

    # Read the chains and the netlist
    chains = read_chains(args.chains)
    try:
        module = netlist.read_module(args.netlist, args.top)
    except ValueError as error:
        print(f"{name}: {error}")
        print("SCAN FLUSH FAIL")
        return 1
    ports = {port: (direction, *module.ranges.get(port, (None, None))) for port, direction in module.ports.items()}
    cells = module.cell_counts()
    scan_flops, spare_flops = scan_flop_count(module)

    # Add each copy's chains, on the top's scan ports that the copy's chains reach
    if args.block_netlist:
        try:
            block = netlist.read_module(args.block_netlist, args.block_top)
        except ValueError as error:
            print(f"{name}: {error}")
            print("SCAN FLUSH FAIL")
            return 1
        block_cells = block.cell_counts()
        block_chains = read_chains(args.block_chains)
        offsets = [int(offset) for offset in args.block_ports.split(",")]
        copies = cells.get(args.block_top, 0)
        if copies != len(offsets):
            print(f"{name}: {copies} copies of {args.block_top} in the netlist, {len(offsets)} given scan ports")
            print("SCAN FLUSH FAIL")
            return 1
        for offset in offsets:
            chains += [(offset + port, clock, length) for port, clock, length in block_chains]
        block_flops, block_spares = scan_flop_count(block)
        scan_flops += copies * block_flops
        spare_flops += copies * block_spares
        for cell, count in block_cells.items():
            cells[cell] = cells.get(cell, 0) + copies * count
        print(f"{name}: {copies} copies of {args.block_top} from {args.block_netlist.name}, "
              f"{len(block_chains)} chains each, on scan ports from {args.block_ports}")
    chained = sum(length for _, _, length in chains)
    print(f"{name}: {len(chains)} chains, {chained} flops on them, {scan_flops} scan flops in {args.netlist.name}, "
          f"{spare_flops} tied spare scan flops apart")
    for port, clock, length in chains:
        print(f"{name}: chain {port} on {clock}, {length} flops")
    if not chains:
        faults.append("the chain report lists no chain")
    if scan_flops != chained:
        faults.append(f"{scan_flops} scan flops in the netlist, {chained} on the chains")
    if "scan_in" not in ports or "scan_out" not in ports or "scan_en" not in ports:
        faults.append("the netlist has no scan_in, scan_out or scan_en port")
    elif any(port > ports["scan_in"][1] for port, _, _ in chains):
        faults.append("a chain uses a scan port that the netlist does not have")
    if faults:
        for fault in faults:
            print(f"{name}: {fault}")
        print("SCAN FLUSH FAIL")
        return 1

    # Give each macro that the netlist places a stub with its abstract's ports
    models, flavours = cell_variants(args.cells, cells, args.work)
    defined = set()
    for model in models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", model.read_text(), re.MULTILINE))
    stubs = []
    if args.block_netlist:
        defined.add(args.block_top)
    for lef in args.lef:
        for macro, pins in netlist.read_lef_pins(lef).items():
            if macro in cells and macro not in defined:
                stubs.append(stub_module(macro, pins))
                defined.add(macro)
                print(f"{name}: {macro} is a black box ({cells[macro]} instances)")
    undefined = sorted(cell for cell in cells if cell not in defined)
    if undefined:
        print(f"{name}: no model for {' '.join(undefined)}")
        print("SCAN FLUSH FAIL")
        return 1
    stub_file = args.work / "black_boxes.v"
    stub_file.write_text("\n".join(stubs))
    print(f"{name}: cell flavours {' '.join(flavours)}")

    # Shift alternating runs and a random word into each chain, then zeros behind them
    generator = random.Random(args.seed)
    runs = []
    for index, width in enumerate((1, 1, 2, 2, 3, 3, 4, 4)):
        runs += [1 - index % 2] * width
    tail = 16
    cycles = max(length for _, _, length in chains) + len(runs) + 32 + tail
    streams = []
    for _ in chains:
        word = [generator.randrange(2) for _ in range(32)]
        stream = runs + word
        streams.append(stream + [0] * (cycles - len(stream)))
    clocks = {clock for _, clock, _ in chains} | {port for port in ports if port.startswith("clk")}
    bench_file = args.work / "scan_flush_tb.sv"
    bench_file.write_text(bench(args.top, ports, chains, clocks, streams, cycles))

    # Simulate
    file_list = args.work / "scan_flush.f"
    block_netlists = [args.block_netlist] if args.block_netlist else []
    simulation.write_file_list(file_list, models + [stub_file] + block_netlists + [args.netlist, bench_file])
    log = args.work / "scan_flush.log"
    code, lines, seconds = simulation.run(args.simulator, file_list, "scan_flush_tb", args.seed, args.threads, log,
                                          "scan_flush:")
    print(f"{name}: simulation ended with exit code {code} after {seconds:.1f} s, log in {log}")
    if code != 0 or "scan_flush: PASS" not in lines:
        for line in lines[-10:]:
            print(f"  {line}")
        print("SCAN FLUSH FAIL")
        return 1
    print(f"{name}: {len(chains)} chains flushed, each after exactly its length")
    print("SCAN FLUSH PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

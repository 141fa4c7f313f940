#!/usr/bin/env python3
"""Scan chain flush"""

import argparse
import pathlib
import random
import re
import subprocess
import sys

SCAN_FLOP = re.compile(r"^SDF")
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([\w\s,]+);", re.M)


def say(text):
    print(f"scan_flush: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_top(path, top):
    """Return the top module's ports, instances and assigns."""
    source = path.read_text()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\(.*?^endmodule", source, re.S | re.M)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(0)
    ports = {}
    for direction, msb, lsb, names in PORT.findall(body):
        for name in names.replace(" ", "").split(","):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 0
            ports[name] = (direction, width)
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
        instances[net_name(name)] = (master, pins)
    assigns = [(net_name(left), net_name(right)) for left, right in ASSIGN.findall(body)]
    return ports, instances, assigns


def build_loads(instances, assigns):
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in ("Y", "QN", "Q", "GCLK"):
                loads.setdefault(net, []).append((name, pin))
    for left, right in assigns:
        loads.setdefault(right, []).append((None, left))
    return loads


def reach(net, loads, instances, outputs):
    """Scan inputs and scan outputs that a net reaches through buffers."""
    hits = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in outputs:
            hits.append(("out", current, inversions))
        for name, pin in loads.get(current, []):
            if name is None:
                pending.append((pin, inversions))
                continue
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                hits.append(("flop", name, inversions))
            elif PASS_CELL.match(master) and pin == "A":
                pending.append((pins["Y"], inversions + bool(INVERTER.match(master))))
    return hits


def trace_chain(chain, loads, instances, outputs):
    """Follow one chain from its scan input; return its flops and inversions."""
    flops = []
    inversions = 0
    net = f"scan_in[{chain}]"
    while True:
        hits = reach(net, loads, instances, outputs)
        if not hits:
            return flops, inversions, f"breaks after {len(flops)} flops at net {net}"
        if len(hits) > 1:
            return flops, inversions, f"forks after {len(flops)} flops at net {net}"
        kind, name, passed = hits[0]
        inversions += passed
        if kind == "out":
            if name != f"scan_out[{chain}]":
                return flops, inversions, f"ends at {name}"
            return flops, inversions, None
        if name in flops:
            return flops, inversions, f"loops back to {name}"
        flops.append(name)
        inversions += 1
        net = instances[name][1]["QN"]


def clock_ports(flops, instances, ports):
    """Top clock ports that drive the chain flops, through buffers and clock gates."""
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin in ("Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = (master, pins)
    found = set()
    for flop in flops:
        net = instances[flop][1]["CLK"]
        while net in drivers:
            master, pins = drivers[net]
            net = pins["CLK"] if CLOCK_GATE.match(master) else pins.get("A", "")
        if net in ports:
            found.add(net)
        else:
            fail(f"clock of {flop} does not come from a port")
    return sorted(found)


def cell_models(libraries, masters, folder):
    """Write cell models from Liberty functions, adding the clock gates.

    The kit's Verilog flops are primitives that Verilator evaluates as
    blocking logic, so a chain would flush in one edge. Liberty's ff groups
    give clocked always blocks instead. Clock gates are statetables in
    Liberty, so they are written here.
    """
    folder.mkdir(parents=True, exist_ok=True)
    target = folder / "cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {target}"
    made = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if made.returncode != 0:
        fail(f"no cell models from Liberty: {made.stderr.strip()}")
    known = set(re.findall(r"^module\s+(\w+)", target.read_text(), re.M))
    extra = []
    for master in sorted(masters - known):
        if CLOCK_GATE.match(master):
            extra += [f"module {master} (GCLK, ENA, SE, CLK);",
                      "  output GCLK;", "  input ENA, SE, CLK;", "  reg enable;",
                      "  always_latch if (!CLK) enable = ENA | SE;",
                      "  assign GCLK = CLK & enable;", "endmodule", ""]
        elif re.match(r"^(TAPCELL|FILLER|DECAP)", master):
            extra += [f"module {master};", "endmodule", ""]
        else:
            fail(f"no model for cell {master}")
    with open(target, "a") as models:
        models.write("\n".join(extra))
    return str(target)


def write_bench(path, top, ports, clocks, lengths, inverted, cycles, seed):
    chains = len(lengths)
    generator = random.Random(seed)
    pattern = [generator.getrandbits(chains) for _ in range(cycles)]
    lines = ["`timescale 1ns/1ps", "", "module scan_flush_tb;", ""]
    lines.append(f"  localparam int CHAINS = {chains};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};")
    lines.append(f"  localparam bit INVERT [CHAINS] = '{{{', '.join(str(int(bit)) for bit in inverted)}}};")
    lines.append("  logic [CHAINS-1:0] pattern [CYCLES];")
    lines.append("  int errors [CHAINS];")
    lines.append("  logic clock = 1'b0;")
    lines.append("")
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        vector = f"[{width - 1}:0] " if width else ""
        if name in clocks:
            connections.append(f".{name}(clock)")
        elif direction == "input":
            value = "1'b1" if name == "scan_en" else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
            connections.append(f".{name}({name})")
        else:
            lines.append(f"  wire {vector}{name};")
            connections.append(f".{name}({name})")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {item}" for item in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  // Pulse every clock at 100 MHz")
    lines.append("  always #5 clock = ~clock;")
    lines.append("")
    lines.append("  initial begin")
    for cycle, value in enumerate(pattern):
        lines.append(f"    pattern[{cycle}] = {chains}'h{value:x};")
    lines.append("")
    lines.append("    // Shift and compare each chain after its length")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      scan_in = pattern[cycle];")
    lines.append("      @(posedge clock);")
    lines.append("      #1;")
    lines.append("      for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("        if (cycle >= LENGTH[chain] - 1 &&")
    lines.append("            scan_out[chain] !== (pattern[cycle - LENGTH[chain] + 1][chain] ^ INVERT[chain])) begin")
    lines.append("          errors[chain]++;")
    lines.append("        end")
    lines.append("      end")
    lines.append("    end")
    lines.append("")
    lines.append("    for (int chain = 0; chain < CHAINS; chain++) begin")
    lines.append("      $display(\"CHAIN %0d length %0d mismatches %0d\", chain, LENGTH[chain], errors[chain]);")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, type=int)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Read the netlist
    say(f"netlist {args.netlist}, top {args.top}")
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
    ports, instances, assigns = read_top(args.netlist, args.top)
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"no port {name}")
    if ports["scan_in"][1] != args.chains or ports["scan_out"][1] != args.chains:
        fail(f"scan_in and scan_out are not {args.chains} bits wide")
    scan_flops = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master)]
    say(f"{len(instances)} cells, {len(scan_flops)} scan flops")

    # Trace every chain by its scan inputs
    loads = build_loads(instances, assigns)
    outputs = {f"scan_out[{chain}]" for chain in range(args.chains)}
    lengths = []
    inverted = []
    chain_flops = []
    problems = []
    for chain in range(args.chains):
        flops, inversions, problem = trace_chain(chain, loads, instances, outputs)
        if problem:
            problems.append(f"chain {chain} {problem}")
            say(f"chain {chain}: {problem}")
            continue
        say(f"chain {chain}: {len(flops)} flops, {'inverting' if inversions % 2 else 'not inverting'}")
        lengths.append(len(flops))
        inverted.append(inversions % 2 == 1)
        chain_flops.extend(flops)
    if not chain_flops:
        fail("no chain stitched")
    if problems:
        fail(f"{len(problems)} chains do not trace")
    unchained = len(scan_flops) - len(chain_flops)
    if unchained:
        say(f"{unchained} scan flops are on no chain")
    if min(lengths) == 0:
        fail("a chain holds no flop")
    clocks = clock_ports(chain_flops, instances, ports)
    say(f"clocks {' '.join(clocks)}")

    # Simulate with every threshold voltage mapped to the RVT cells
    netlist = args.out / "netlist_sim.v"
    netlist.write_text(re.sub(r"_ASAP7_75t_(L|SL)\b", "_ASAP7_75t_R", args.netlist.read_text()))
    masters = {re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master) for master, _ in instances.values()}
    # Leave the macros to their own models
    for path in args.macros:
        masters -= set(re.findall(r"^module\s+(\w+)", pathlib.Path(path).read_text(), re.M))
    models = cell_models(args.liberty, masters, args.out / "cells")
    bench = args.out / "scan_flush_tb.sv"
    cycles = max(lengths) + 32
    write_bench(bench, args.top, ports, clocks, lengths, inverted, cycles, args.seed)
    say(f"shifting {cycles} cycles")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-assign", "unique", "--x-initial", "unique", "--timescale", "1ns/1ps",
               "-j", str(args.threads),
               "--top-module", "scan_flush_tb", "-Mdir", str(args.out / "obj"),
               str(bench), str(netlist), models, *args.macros]
    with open(args.out / "build.log", "w") as log:
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        fail(f"the bench did not build, see {args.out / 'build.log'}")
    run = subprocess.run([str(args.out / "obj" / "Vscan_flush_tb"), "+verilator+rand+reset+2"],
                         capture_output=True, text=True)
    (args.out / "run.log").write_text(run.stdout + run.stderr)
    results = re.findall(r"CHAIN (\d+) length (\d+) mismatches (\d+)", run.stdout)
    if len(results) != len(lengths):
        fail(f"the run reported {len(results)} of {len(lengths)} chains, see {args.out / 'run.log'}")

    # Judge every chain
    broken = 0
    for chain, length, mismatches in results:
        flushed = int(mismatches) == 0
        broken += not flushed
        say(f"chain {chain}: {length} flops, {mismatches} mismatches, {'flushed' if flushed else 'FAIL'}")
    if broken:
        fail(f"{broken} chains do not flush")
    say(f"PASS {len(lengths)} chains flush")


if __name__ == "__main__":
    main()

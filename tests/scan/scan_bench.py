#!/usr/bin/env python3
"""Write the scan shift testbench for a stitched netlist and its chain listing."""

import argparse
import random
import re
import sys
from pathlib import Path

PERIOD = 40.0
PROBE_INTERVAL = 37
ISOLATION_CYCLES = 8

port_re = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
instance_re = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
plain_identifier_re = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "logic", "supply0", "supply1"}


def fail(message):
    sys.exit(f"scan_bench: {message}")


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\s*[(#;]", text, re.M)
    if not start:
        fail(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"module {top} has no endmodule")
    body = text[start.end():end]

    ports = {}
    for direction, msb, lsb, names in port_re.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        for name in names.split(","):
            name = name.strip()
            if name:
                ports[name] = (direction, width, int(lsb) if lsb else 0)
    if not ports:
        fail(f"no port declarations found in module {top} (only non-ANSI headers are read)")

    instances = {}
    for master, name in instance_re.findall(body):
        if master in keywords:
            continue
        instances[name.lstrip("\\")] = master
    return ports, instances


def read_chains(path):
    chains = {}
    current = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "chain":
            # A falling-edge domain shifts once a clock pulse as well, so its edge is only noted.
            falling = len(words) == 5 and words[3] == "falling"
            if len(words) != 4 + falling or not words[1].isdigit() or not words[-1].isdigit():
                fail(f"{path}:{number}: expected 'chain INDEX CLOCK [falling] LENGTH', got '{line}'")
            index = int(words[1])
            if index in chains:
                fail(f"{path}:{number}: chain {index} listed twice")
            current = {"clock": words[2], "falling": falling, "length": int(words[-1]), "flops": []}
            chains[index] = current
        elif len(words) == 1 and current is not None:
            current["flops"].append(words[0].replace("\\", ""))
        else:
            fail(f"{path}:{number}: unexpected line '{line}'")
    return chains


def escaped(name):
    return name if plain_identifier_re.match(name) else f"\\{name} "


def check_inputs(ports, instances, chains, args):
    for name in [args.scan_in, args.scan_out, args.scan_enable, args.scan_mode]:
        if name not in ports:
            fail(f"the netlist has no port {name}")
    chain_count = ports[args.scan_out][1]
    if ports[args.scan_in][1] != chain_count:
        fail(f"{args.scan_in} and {args.scan_out} differ in width")
    if sorted(chains) != list(range(chain_count)):
        fail(f"the listing has chains {sorted(chains)}, the netlist {chain_count} ({args.scan_out})")

    seen = {}
    for index, chain in sorted(chains.items()):
        clock = chain["clock"]
        if ports.get(clock, ("",))[0] != "input":
            fail(f"chain {index}: clock {clock} is not an input of the netlist")
        if chain["length"] < 1:
            fail(f"chain {index}: length {chain['length']}")
        flops = chain["flops"]
        if flops and len(flops) != chain["length"]:
            fail(f"chain {index}: {len(flops)} flops listed for length {chain['length']}")
        for flop in flops:
            if flop in seen:
                fail(f"{flop} is listed in chains {seen[flop]} and {index}")
            seen[flop] = index
            master = instances.get(flop)
            if master is None:
                fail(f"chain {index}: no instance {flop} in the netlist")
            if not re.search(args.scan_flop, master):
                fail(f"chain {index}: {flop} is a {master}, not a scan flop")
    return chain_count


def make_patterns(chains, margin, seed):
    longest = max(chain["length"] for chain in chains.values())
    section = longest + margin
    main_cycles = 4 * section
    depth = main_cycles + 2 * ISOLATION_CYCLES + section
    generator = random.Random(seed)
    patterns = []
    for index in sorted(chains):
        bits = []
        for position in range(depth):
            if position < section:
                bits.append(1 if position == 0 else 0)
            elif position < 2 * section:
                bits.append(0 if position == section else 1)
            else:
                bits.append(generator.getrandbits(1))
        patterns.append(bits)
    return section, main_cycles, depth, patterns


def write_bench(path, ports, chains, chain_count, clocks, section, main_cycles, depth, args):
    held_high = {args.scan_enable, args.scan_mode, *args.high}
    lines = []
    add = lines.append

    add("// Generated by tests/scan/scan_bench.py from the netlist and its chain listing")
    add("`timescale 1ns / 1ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    add(f"  localparam int CHAINS = {chain_count};")
    add(f"  localparam int DEPTH = {depth};")
    add(f"  localparam int MAIN_CYCLES = {main_cycles};")
    add(f"  localparam int ISOLATION_CYCLES = {ISOLATION_CYCLES};")
    add(f"  localparam int FINAL_CYCLES = {section};")
    add(f"  localparam int PROBE_INTERVAL = {PROBE_INTERVAL};")
    add("")

    # ports
    add("  // Ports")
    for name, (direction, width, lsb) in ports.items():
        vector = f"[{width - 1 + lsb}:{lsb}] " if width > 1 or lsb else ""
        if direction == "input":
            value = "1'b1" if name in held_high else "'0"
            if name in clocks:
                value = "1'b0"
            add(f"  logic {vector}{escaped(name)} = {value};")
        else:
            add(f"  wire {vector}{escaped(name)};")
    add("")
    connections = ",\n".join(f"    .{escaped(name)}({escaped(name)})" for name in ports)
    add(f"  {args.top} dut (\n{connections}\n  );")
    add("")

    # chains
    add("  // Chains")
    add("  logic [CHAINS-1:0] pattern [0:DEPTH-1];")
    add("  int length [0:CHAINS-1];")
    add("  int clock_of [0:CHAINS-1];")
    add("  int count [0:CHAINS-1];")
    add("  int errors [0:CHAINS-1];")
    add("  int checks [0:CHAINS-1];")
    add("  int probe_errors = 0;")
    add("  int probe_checks = 0;")
    add("  int cycle = 0;")
    add("")
    add("  initial begin")
    add("    $readmemb(\"scan_pattern.mem\", pattern);")
    for index, chain in sorted(chains.items()):
        add(f"    length[{index}] = {chain['length']};")
        add(f"    clock_of[{index}] = {clocks.index(chain['clock'])};")
    add("    for (int k = 0; k < CHAINS; k++) begin")
    add("      count[k] = 0;")
    add("      errors[k] = 0;")
    add("      checks[k] = 0;")
    add("    end")
    add("  end")
    add("")

    # probes
    # The flops are read through one vector and checked in a loop, away from the timed process,
    # because a check call per flop inside it made the C++ of a full-size netlist compile for hours.
    probes = [(index, position, flop) for index, chain in sorted(chains.items())
              for position, flop in enumerate(chain["flops"], 1)]
    add(f"  localparam int FLOPS = {max(len(probes), 1)};")
    add("  wire [FLOPS-1:0] probe;")
    add("  int probe_chain [0:FLOPS-1];")
    add("  int probe_position [0:FLOPS-1];")
    add("  event probe_event;")
    add("")
    if probes:
        for number, (index, position, flop) in enumerate(probes):
            add(f"  assign probe[{number}] = dut.{escaped(flop)}.Q;")
    else:
        add("  assign probe = '0;")
    add("")
    add("  initial begin")
    add("    $readmemh(\"scan_probe_chain.mem\", probe_chain);")
    add("    $readmemh(\"scan_probe_position.mem\", probe_position);")
    add("  end")
    add("")
    add("  // Each listed flop must hold the bit shifted in as many edges ago as its place in the chain.")
    add("  always @(probe_event) begin")
    add(f"    for (int i = 0; i < {len(probes)}; i++) begin")
    add("      if (count[probe_chain[i]] >= probe_position[i]) begin")
    add("        probe_checks++;")
    add("        if (probe[i] !== pattern[count[probe_chain[i]] - probe_position[i]][probe_chain[i]]) begin")
    add("          probe_errors++;")
    add("          if (probe_errors <= 20)")
    add("            $display(\"ERROR: chain %0d flop %0d holds %b, cycle %0d\", probe_chain[i], probe_position[i], probe[i], cycle);")
    add("        end")
    add("      end")
    add("    end")
    add("  end")
    add("")

    # stimulus
    add("  task automatic drive_inputs();")
    for index in sorted(chains):
        add(f"    {escaped(args.scan_in)}[{index}] = pattern[count[{index}]][{index}];")
    add("  endtask")
    add("")
    add("  task automatic check_outputs();")
    add("    logic [CHAINS-1:0] observed;")
    add("    logic expected;")
    add(f"    observed = {escaped(args.scan_out)};")
    add("    for (int k = 0; k < CHAINS; k++) begin")
    add("      if (count[k] >= length[k]) begin")
    add("        expected = pattern[count[k] - length[k]][k];")
    add("        checks[k]++;")
    add("        if (observed[k] !== expected) begin")
    add("          errors[k]++;")
    add("          if (errors[k] <= 5)")
    add("            $display(\"ERROR: scan_out[%0d] is %b, expected %b, cycle %0d, edge %0d\", k, observed[k], expected, cycle, count[k]);")
    add("        end")
    add("      end")
    add("    end")
    add("  endtask")
    add("")

    # one shift cycle
    slot = (PERIOD - 10.0) / len(clocks)
    add("  // Clock edges are staggered inside the cycle, so a chain that mixes clocks shifts wrongly.")
    add("  task automatic shift_cycle(input logic [1:0] enabled, input bit probe);")
    add("    drive_inputs();")
    add("    #5;")
    for number, clock in enumerate(clocks):
        add(f"    if (enabled[{number}]) {escaped(clock)} = 1'b1;")
        add(f"    #{slot / 2:.3f};")
        add(f"    {escaped(clock)} = 1'b0;")
        add(f"    #{slot / 2:.3f};")
    add("    for (int k = 0; k < CHAINS; k++)")
    add("      if (enabled[clock_of[k]])")
    add("        count[k]++;")
    add("    check_outputs();")
    add("    if (probe)")
    add("      -> probe_event;")
    add("    #5;")
    add("    cycle++;")
    add("  endtask")
    add("")

    all_clocks = (1 << len(clocks)) - 1
    add("  int failed;")
    add("  initial begin")
    add("    #1;")
    add("    for (int j = 0; j < MAIN_CYCLES; j++)")
    add(f"      shift_cycle(2'd{all_clocks}, (j % PROBE_INTERVAL) == 0);")
    add("")
    add("    // each clock alone, so that every chain must stand still while another clock shifts")
    add(f"    for (int c = 0; c < {len(clocks)}; c++)")
    add("      for (int j = 0; j < ISOLATION_CYCLES; j++)")
    add("        shift_cycle(2'(1 << c), 1'b1);")
    add("")
    add("    for (int j = 0; j < FINAL_CYCLES; j++)")
    add(f"      shift_cycle(2'd{all_clocks}, (j % PROBE_INTERVAL) == 0 || j == FINAL_CYCLES - 1);")
    add("")
    add("    failed = probe_errors;")
    add("    for (int k = 0; k < CHAINS; k++) begin")
    add("      $display(\"chain %0d: length %0d, %0d edges, %0d checks, %0d errors\", k, length[k], count[k], checks[k], errors[k]);")
    add(f"      if (checks[k] < {section})")
    add("        failed++;")
    add("      failed += errors[k];")
    add("    end")
    add(f"    $display(\"flops: {len(probes)} listed, %0d checks, %0d errors\", probe_checks, probe_errors);")
    add("    if (failed == 0) begin")
    add("      $display(\"PASS\");")
    add("      $finish;")
    add("    end else begin")
    add("      $display(\"FAIL\");")
    add("      $fatal(1, \"scan shift failed\");")
    add("    end")
    add("  end")
    add("")
    add("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out_dir")
    parser.add_argument("--top", default="asansol_epi")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-mode", default="scan_mode")
    parser.add_argument("--high", nargs="*", default=["rst_n", "reg_rst_n"])
    parser.add_argument("--scan-flop", default=r"__sdf")
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    ports, instances = read_netlist(args.netlist, args.top)
    chains = read_chains(args.chains)
    chain_count = check_inputs(ports, instances, chains, args)
    clocks = sorted({chain["clock"] for chain in chains.values()})
    if len(clocks) > 2:
        fail(f"at most two shift clocks, the listing has {clocks}")

    section, main_cycles, depth, patterns = make_patterns(chains, args.margin, args.seed)
    out_dir = Path(args.out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    with open(out_dir / "scan_pattern.mem", "w") as memory:
        for position in range(depth):
            memory.write("".join(str(patterns[k][position]) for k in reversed(range(chain_count))) + "\n")
    write_bench(out_dir / "scan_shift_tb.sv", ports, chains, chain_count, clocks, section, main_cycles, depth, args)
    probes = [(index, position) for index, chain in sorted(chains.items())
              for position in range(1, len(chain["flops"]) + 1)] or [(0, 0)]
    (out_dir / "scan_probe_chain.mem").write_text("".join(f"{index:x}\n" for index, _ in probes))
    (out_dir / "scan_probe_position.mem").write_text("".join(f"{position:x}\n" for _, position in probes))

    listed = sum(len(chain["flops"]) for chain in chains.values())
    print(f"scan_bench: {chain_count} chains on {', '.join(clocks)}, longest {section - args.margin}, "
          f"{listed} flops listed, {main_cycles + 2 * ISOLATION_CYCLES + section} cycles")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chains import SCAN_FLOP, discover, stitch_counts
from cone import model_outputs, shift_cone, write_cone
from netlist import fail, read_verilog, stage_netlist, stitch_log

SHIFT_PERIOD_NS = 10
MARGIN_CYCLES = 300
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MACRO = re.compile(r"^fakeram")


def arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a level")
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--work")
    parser.add_argument("--liberty", required=True, help="cell Liberty files, space separated")
    parser.add_argument("--macro-models", default="tb/models")
    parser.add_argument("--bench-package", default="tb/amu_bench_pkg.sv")
    parser.add_argument("--writer", default=os.environ.get("NETLIST_WRITER", ""))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--netlist-only", action="store_true", help="write the netlists and stop")
    parser.add_argument("--simulate", help="netlist of the level to simulate in place of its own")
    return parser.parse_args()


def elapsed(start):
    return f"{time.time() - start:.0f} s"


# NETLISTS AND CHAINS
def blocks_of(module):
    return sorted({cell for cell, _, _ in module.instances if not STANDARD_CELL.search(cell) and not MACRO.match(cell)})


def check_level(level, module, chains, counts, blocks):
    faults = []
    chained = {flop for chain in chains.values() for flop in chain.own_flops}
    unchained = [name for cell, name, _ in module.instances if SCAN_FLOP.match(cell) and name not in chained]
    if unchained:
        faults.append(f"{level}: {len(unchained)} scan flops on no chain, first {unchained[0]}")
    if sorted(counts) != sorted(chains):
        faults.append(f"{level}: the stitch reported chains {sorted(counts)}, the netlist has {sorted(chains)}")
    for index, chain in chains.items():
        if chain.output != index:
            faults.append(f"{level} chain {index}: ends on scan_out[{chain.output}]")
        if len(chain.own_flops) != counts.get(index):
            faults.append(f"{level} chain {index}: {len(chain.own_flops)} flops in the netlist, "
                          f"{counts.get(index)} reported by the stitch")

    # Chain 4P+C runs through chain C of partition P
    instances = sorted(name for cell, name, _ in module.instances if cell in blocks)
    if instances:
        per_block = len(next(iter(blocks.values()))["chains"])
        for index, chain in chains.items():
            wanted = None
            if index < len(instances) * per_block:
                wanted = (instances[index // per_block], index % per_block)
            found = chain.block[:2] if chain.block else None
            if found != wanted:
                faults.append(f"{level} chain {index}: passes through {found}, expected {wanted}")
    return faults


# CELL MODELS
# Flops and logic come from the Liberty functions. The integrated clock gates have only a state table there,
# so their model is written here: a latch open while CLK is low, as latch_posedge_precontrol says.
def write_cell_models(liberty_files, work):
    models = os.path.join(work, "cells.v")
    command = ["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(liberty_files)}; write_verilog -noattr {models}"]
    status = subprocess.run(command, capture_output=True, text=True)
    if status.returncode != 0 or not os.path.isfile(models):
        fail(f"cell models from Liberty failed: {status.stderr[-2000:]}")
    with open(models) as source:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", source.read(), re.M))

    gates = []
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for name in re.findall(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gating_integrated_cell\s*:\s*\"?latch_posedge_precontrol", text):
            if name not in modelled:
                gates.append(name)
    with open(os.path.join(work, "clock_gates.v"), "w") as output:
        for name in sorted(set(gates)):
            output.write(f"module {name} (GCLK, CLK, ENA, SE);\n"
                         "  output GCLK;\n"
                         "  input CLK;\n"
                         "  input ENA;\n"
                         "  input SE;\n"
                         "  reg enable_latch;\n"
                         "  always @(CLK or ENA or SE)\n"
                         "    if (!CLK)\n"
                         "      enable_latch = ENA | SE;\n"
                         "  assign GCLK = CLK & enable_latch;\n"
                         "endmodule\n\n")
    return [models, os.path.join(work, "clock_gates.v")], modelled | set(gates)


# TESTBENCH
def write_testbench(module, chains, work):
    count = len(chains)
    longest = max(chain.length for chain in chains.values())
    cycles = longest + MARGIN_CYCLES
    lengths = ", ".join(str(chains[index].length) for index in sorted(chains))
    inverts = ", ".join(str(int(chains[index].inverted)) for index in sorted(chains))
    high, low = module.ranges["scan_in"]

    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port == "scan_in":
            connections.append(f".{port}(scan_in)")
        elif port == "scan_out":
            connections.append(f".{port}(scan_out)")
        elif direction != "input":
            continue
        elif port.startswith("clk"):
            connections.append(f".{port}(clock)")
        elif port in ("scan_en", "test_mode") or re.match(r"rst_\w+_n$", port):
            connections.append(f".{port}(1'b1)")
        else:
            connections.append(f".{port}('0)")

    ports = ",\n    ".join(connections)
    path = os.path.join(work, "scan_shift_tb.sv")
    with open(path, "w") as output:
        output.write(f"""`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};
  localparam bit [7:0] HEAD = 8'b0011_0101;

  logic clock = 1'b0;
  logic [{high}:{low}] scan_in = '0;
  wire [{high}:{low}] scan_out;
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  {module.name} dut (
    {ports}
  );

  always #{SHIFT_PERIOD_NS // 2} clock = ~clock;

  // Shift order: the head 0011 0101, then bits of a per-chain hash
  function automatic bit pattern(int chain, int index);
    bit [31:0] mix;
    if (index < 8) return HEAD[7 - index];
    mix = 32'(chain + 1) * 32'h9e3779b1 ^ 32'(index) * 32'h85ebca6b;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b3c6d;
    mix = mix ^ (mix >> 12);
    return mix[3] ^ mix[17];
  endfunction

  // Each step falls on a falling edge: after CYCLE rising edges the chain output holds the bit shifted in
  // LENGTH edges earlier.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[{low} + chain] !== (pattern(chain, cycle - LENGTH[chain]) ^ INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle - LENGTH[chain];
          end
        end
        scan_in[{low} + chain] = pattern(chain, cycle);
      end
      #{SHIFT_PERIOD_NS};
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d compared %0d mismatches %0d first %0d", chain, compared[chain], mismatches[chain],
               first_mismatch[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
""")
    return path, cycles


# VERILATOR
def build(files, work, threads):
    command = ["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Wno-TIMESCALEMOD", "--x-assign", "unique", "--x-initial", "unique",
               "-Mdir", os.path.join(work, "obj"), "-o", "scan_shift"] + files
    log = os.path.join(work, "build.log")
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    binary = os.path.join(work, "obj", "scan_shift")
    if status.returncode != 0 or not os.path.isfile(binary):
        with open(log) as output:
            sys.stdout.write("".join(output.readlines()[-30:]))
        fail(f"simulator build failed, log in {log}")
    return binary


def simulate(binary, work, timeout):
    log = os.path.join(work, "run.log")
    with open(log, "w") as output:
        try:
            status = subprocess.run([binary, "+verilator+rand+reset+2", "+verilator+seed+7"], stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout, cwd=work)
        except subprocess.TimeoutExpired:
            fail(f"simulation ran past {timeout} s, log in {log}")
    with open(log) as output:
        text = output.read()
    if status.returncode != 0 or "SHIFT DONE" not in text:
        sys.stdout.write(text[-3000:])
        fail(f"simulation stopped early (exit {status.returncode}), log in {log}")
    results = {}
    for index, compared, mismatches, first in re.findall(r"^CHAIN (\d+) compared (\d+) mismatches (\d+) first (-?\d+)", text, re.M):
        results[int(index)] = (int(compared), int(mismatches), int(first))
    return results


# MAIN
def main():
    options = arguments()
    start = time.time()
    build_root = os.path.abspath(options.build)
    work = os.path.abspath(options.work or os.path.join(build_root, "scan_shift", options.level))
    netlists = os.path.join(work, "netlist")
    os.makedirs(netlists, exist_ok=True)

    stage, netlist = stage_netlist(build_root, options.level, netlists, options.writer)
    print(f"{options.level}: latest stage {stage}, netlist {netlist}")
    top = read_verilog(netlist).get(options.level)
    if top is None:
        fail(f"{netlist} holds no module {options.level}")

    blocks = {}
    for name in blocks_of(top):
        block_stage, block_netlist = stage_netlist(build_root, name, netlists, options.writer)
        print(f"{name}: latest stage {block_stage}, netlist {block_netlist}")
        block_module = read_verilog(block_netlist).get(name)
        if block_module is None:
            fail(f"{block_netlist} holds no module {name}")
        block_chains = discover(block_module)
        block_log = stitch_log(build_root, name)
        print(f"{name}: stitch report {block_log}")
        faults = check_level(name, block_module, block_chains, stitch_counts(block_log), {})
        if faults:
            fail("\n".join(faults))
        blocks[name] = {"chains": block_chains, "range": block_module.ranges["scan_in"],
                        "out_range": block_module.ranges["scan_out"], "module": block_module,
                        "netlist": block_netlist}
    if options.netlist_only:
        return 0

    chains = discover(top, blocks)
    top_log = stitch_log(build_root, options.level)
    print(f"{options.level}: stitch report {top_log}")
    faults = check_level(options.level, top, chains, stitch_counts(top_log), blocks)
    if faults:
        fail("\n".join(faults))
    print(f"chains found in the netlist: {len(chains)} ({elapsed(start)})")

    # CELLS AND MODELS
    models, modelled = write_cell_models(options.liberty.split(), work)
    used = {cell for cell, _, _ in top.instances}
    for block in blocks.values():
        used |= {cell for cell, _, _ in block["module"].instances}
    missing = sorted(cell for cell in used if STANDARD_CELL.search(cell) and cell not in modelled)
    if missing:
        fail(f"no model for {len(missing)} cells, first {missing[0]}")
    macro_files = []
    for macro in sorted(cell for cell in used if MACRO.match(cell)):
        path = os.path.join(options.macro_models, f"{macro}.sv")
        if not os.path.isfile(path):
            fail(f"no model {path} for macro {macro}")
        macro_files.append(path)
    directions = {}
    for path in models + macro_files:
        directions.update(model_outputs(path))

    # SHIFT CONES
    block_inputs = {}
    cone_files = []
    for name, block in blocks.items():
        module = block["module"]
        directions[name] = {port for port, kind in module.directions.items() if kind == "output"}
        kept, read = shift_cone(module, directions, {})
        block_inputs[name] = read
        target = os.path.join(netlists, f"{name}_shift.v")
        write_cone(block["netlist"], target, module, kept)
        print(f"{name}: shift cone keeps {len(kept)} of {len(module.instances)} cells")
        cone_files.append(target)
    simulated = os.path.abspath(options.simulate) if options.simulate else netlist
    if options.simulate:
        print(f"simulating {simulated} with the chains of {netlist}")
    module = read_verilog(simulated).get(options.level) if options.simulate else top
    kept, _ = shift_cone(module, directions, block_inputs)
    target = os.path.join(netlists, f"{options.level}_shift.v")
    write_cone(simulated, target, module, kept)
    print(f"{options.level}: shift cone keeps {len(kept)} of {len(module.instances)} cells")
    cone_files.append(target)

    testbench, cycles = write_testbench(top, chains, work)
    files = models + [options.bench_package] + macro_files + cone_files + [testbench]
    print(f"testbench: {testbench}, {cycles} shift cycles at {SHIFT_PERIOD_NS} ns")

    binary = build(files, work, options.threads)
    print(f"simulator built ({elapsed(start)})")
    results = simulate(binary, work, options.timeout)
    print(f"simulated ({elapsed(start)})")

    # REPORT
    failed = 0
    for index in sorted(chains):
        chain = chains[index]
        parts = f"{len(chain.own_flops)} own"
        if chain.block:
            instance, pin, _ = chain.block
            parts += f" + {chain.block_flops} in {instance} chain {pin}"
        polarity = "inverted" if chain.inverted else "same"
        compared, mismatches, first = results.get(index, (0, -1, -1))
        verdict = "PASS" if compared > 0 and mismatches == 0 else "FAIL"
        detail = f"{compared} bits compared"
        if verdict == "FAIL":
            failed += 1
            detail += f", {mismatches} wrong, first at pattern bit {first}" if compared else ", no result"
        print(f"chain {index:2d}  length {chain.length:5d} ({parts})  output {polarity:8s}  {detail}  {verdict}")
    total = len(chains)
    print(f"scan shift {options.level}: {total - failed} of {total} chains PASS, {failed} FAIL ({elapsed(start)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

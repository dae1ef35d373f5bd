#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level"""

import argparse
import os
import sys
import time

from common import (SCAN_HALF_PERIOD_NS, CheckError, MEMORY_MODELS, build_verilator, declare, instance, need_file,
                    parse_ports, prepare_models, run_process, run_simulation, say)

# Inputs held during shift; every other input is held at 0
SHIFT_INPUTS = {
    "iecc": {"test_mode": 1, "scan_en": 1, "rst_n": 1, "s_axil_aresetn": 1, "pwr_on_good": 1},
    "check_cache": {"scan_en": 1},
}
SHIFT_CLOCK = {"iecc": "scan_clk", "check_cache": "clk"}

# Top chains that run through the partition, and the partition chain each one is
PARTITION_CHAINS = {14: 0, 15: 1}


def read_chains(path):
    """Flop count of each chain in a scan_chains.txt"""
    need_file(path, "scan chain list")
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6 or not fields[0].isdigit() or not fields[3].isdigit():
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
            chain = int(fields[0])
            counts[chain] = counts.get(chain, 0) + 1
    if not counts:
        raise CheckError(f"{path}: no chains")
    return counts


def expected_lengths(level, chains, partition_chains):
    """Expected flop count of every chain at the level's scan ports"""
    lengths = dict(read_chains(chains))
    if level == "iecc":
        partition = read_chains(partition_chains)
        for top, inner in PARTITION_CHAINS.items():
            if top in lengths:
                raise CheckError(f"{chains} lists chain {top}, which should run through the partition")
            if inner not in partition:
                raise CheckError(f"{partition_chains} has no chain {inner}")
            lengths[top] = partition[inner]
    return lengths


def write_bench(path, level, ports, cycles, seed):
    """Bench that shifts random bits into every chain and records inputs and outputs at each falling edge"""
    names = {name: (direction, width) for direction, name, width, _ in ports}
    for name in ("scan_in", "scan_out", SHIFT_CLOCK[level]):
        if name not in names:
            raise CheckError(f"{level} has no port {name}")
    width = names["scan_in"][1]
    clock = SHIFT_CLOCK[level]
    held = []
    for direction, name, port_width, _ in ports:
        if direction != "input" or name in (clock, "scan_in"):
            continue
        value = SHIFT_INPUTS[level].get(name, 0)
        held.append(f"    {name} = {{{port_width}{{1'b{value}}}}};")
    for name in SHIFT_INPUTS[level]:
        if name not in names:
            raise CheckError(f"{level} has no port {name}")
    if "clk" in names and clock != "clk":
        held.append("    clk = 1'b0;")

    text = f"""// Scan shift of {level}
`timescale 1ns/1ps
module scan_shift;
{declare(ports)}

{instance(level, ports)}

  integer cycle;
  integer trace;
  integer seed;
  reg [31:0] random_bits;
  reg [8*256-1:0] trace_path;

  // Run the shift clock
  initial begin
    {clock} = 1'b0;
    #({SCAN_HALF_PERIOD_NS * 2});
    forever #{SCAN_HALF_PERIOD_NS} {clock} = ~{clock};
  end

  initial begin
    // Hold shift mode
{chr(10).join(held)}
    scan_in = {{{width}{{1'b0}}}};
    seed = {seed};
    if (!$value$plusargs("trace=%s", trace_path))
      trace_path = "shift_trace.txt";
    trace = $fopen(trace_path, "w");
    $display("STEP shifting %0d cycles through {width} chains", {cycles});

    // Record the output before each rising edge, then apply the next input
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge {clock});
      random_bits = $random(seed);
      $fdisplay(trace, "%b %b", random_bits[{width - 1}:0], scan_out);
      scan_in = random_bits[{width - 1}:0];
      if (cycle % 500 == 499)
        $display("PROGRESS cycle %0d of %0d", cycle + 1, {cycles});
    end
    $fclose(trace);
    $display("DONE");
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)
    return width


def analyze(trace, width, lengths, tag):
    """Find each chain's delay and polarity, and compare them with the expected flop count"""
    inputs = [[] for _ in range(width)]
    outputs = [[] for _ in range(width)]
    with open(trace) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != width or len(fields[1]) != width:
                raise CheckError(f"{trace}:{number}: unparsed line")
            for chain in range(width):
                # Bit strings print the highest index first
                inputs[chain].append(fields[0][width - 1 - chain])
                outputs[chain].append(fields[1][width - 1 - chain])
    cycles = len(inputs[0]) if width else 0
    failures = 0
    say(tag, f"{'chain':>5} {'expected':>8} {'found':>8} {'polarity':>9}  verdict")
    for chain in range(width):
        expected = lengths.get(chain)
        found, polarity, note = find_delay(inputs[chain], outputs[chain])
        polarity_name = {0: "direct", 1: "inverted"}.get(polarity, "-")
        verdict = "PASS"
        if expected is None:
            verdict, note = "FAIL", "chain not in the chain list"
        elif found is None:
            verdict = "FAIL"
        elif found != expected:
            verdict, note = "FAIL", f"length {found}, expected {expected}"
        elif polarity != expected % 2:
            verdict, note = "FAIL", f"{polarity_name} output, {expected} inverting flops expect the other"
        if cycles < (expected or 0) + 200:
            verdict, note = "FAIL", f"only {cycles} cycles shifted"
        failures += verdict != "PASS"
        say(tag, f"{chain:>5} {expected if expected is not None else '-':>8} "
                 f"{found if found is not None else '-':>8} {polarity_name:>9}  {verdict}{'  ' + note if note else ''}")
    extra = sorted(set(lengths) - set(range(width)))
    for chain in extra:
        say(tag, f"{chain:>5} {lengths[chain]:>8} {'-':>8} {'-':>9}  FAIL  no scan port for this chain")
        failures += 1
    return failures, found_delays(inputs, outputs)


def found_delays(inputs, outputs):
    return [find_delay(inputs[chain], outputs[chain])[0] for chain in range(len(inputs))]


def read_outputs(trace, width):
    outputs = [[] for _ in range(width)]
    with open(trace) as handle:
        for line in handle:
            fields = line.split()
            for chain in range(width):
                outputs[chain].append(fields[1][width - 1 - chain])
    return outputs


def compare_runs(first, second, width, delays, tag):
    """Chains whose output after its delay differs between two random initial states, which four-state
    simulation would show as X"""
    first_outputs = read_outputs(first, width)
    second_outputs = read_outputs(second, width)
    differing = []
    for chain in range(width):
        start = delays[chain] if delays[chain] is not None else 0
        if first_outputs[chain][start:] != second_outputs[chain][start:]:
            differing.append(chain)
    if differing:
        say(tag, f"FAIL: chains {' '.join(map(str, differing))} depend on the initial state")
    else:
        say(tag, "every chain output is independent of the initial state")
    return len(differing)


def find_delay(inputs, outputs):
    """Smallest delay at which the output repeats the input, directly or inverted, with no X or Z after it.

    At least 200 compared bits make a match at a wrong delay vanishingly unlikely.
    """
    cycles = len(inputs)
    unknown = [index for index, bit in enumerate(outputs) if bit not in "01"]
    last_unknown = unknown[-1] if unknown else -1
    if last_unknown >= cycles - 200:
        return None, None, f"output unknown ({outputs[last_unknown]}) at cycle {last_unknown} of {cycles}"
    inverted = {"0": "1", "1": "0"}
    for delay in range(0, cycles - 200):
        if delay <= last_unknown:
            continue
        window = outputs[delay:]
        source = inputs[:cycles - delay]
        if window == source:
            return delay, 0, ""
        if window == [inverted[bit] for bit in source]:
            return delay, 1, ""
    return None, None, f"output never repeats the input (known from cycle {last_unknown + 1})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(SHIFT_INPUTS), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist", help="gate netlist of check_cache, for iecc")
    parser.add_argument("--chains", required=True, help="scan_chains.txt of the level")
    parser.add_argument("--partition-chains", help="scan_chains.txt of check_cache, for iecc")
    parser.add_argument("--out", required=True)
    parser.add_argument("--extra-cycles", type=int, default=300,
                        help="cycles shifted beyond the longest chain, which the comparison covers")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect-fail", action="store_true", help="pass only if a chain fails")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus",
                        help="Icarus is four-state; Verilator is two-state and runs twice from random initial states")
    arguments = parser.parse_args()
    tag = f"scan {arguments.level}"
    start = time.time()

    try:
        os.makedirs(arguments.out, exist_ok=True)

        # Read the chain lists
        lengths = expected_lengths(arguments.level, arguments.chains, arguments.partition_chains)
        longest = max(lengths.values())
        say(tag, f"{len(lengths)} chains expected, {sum(lengths.values())} flops, longest {longest}")

        # Collect the sources
        design = [need_file(arguments.netlist, "netlist")]
        if arguments.level == "iecc":
            design.append(need_file(arguments.partition_netlist, "partition netlist"))
        models = prepare_models(arguments.out, design, tag, arguments.simulator)
        say(tag, f"netlist {' '.join(design)}")

        # Write the bench
        ports = parse_ports(design[0], arguments.level)
        bench = os.path.join(arguments.out, "scan_shift.sv")
        cycles = longest + arguments.extra_cycles
        width = write_bench(bench, arguments.level, ports, cycles, arguments.seed)
        sources = [bench, models] + design + MEMORY_MODELS

        # Simulate and compare
        trace = os.path.join(arguments.out, "shift_trace.txt")
        if arguments.simulator == "icarus":
            lines = run_simulation(arguments.out, "scan_shift", sources, [f"+trace={trace}"], arguments.timeout, tag)
            if "DONE" not in lines:
                raise CheckError("the bench ended before its last cycle")
            failures, _ = analyze(trace, width, lengths, tag)
        else:
            binary = build_verilator(arguments.out, "scan_shift", sources, arguments.timeout, tag)
            second = os.path.join(arguments.out, "shift_trace_second.txt")
            for seed, path, log in ((1, trace, "simulation.log"), (2, second, "simulation_second.log")):
                say(tag, f"run from random initial state {seed}")
                remaining = max(10, arguments.timeout - (time.time() - start))
                lines = run_process([binary, f"+trace={path}", f"+verilator+seed+{seed}", "+verilator+rand+reset+2"],
                                    arguments.out, log, remaining, tag)
                if "DONE" not in lines:
                    raise CheckError("the bench ended before its last cycle")
            failures, delays = analyze(trace, width, lengths, tag)
            failures += compare_runs(trace, second, width, delays, tag)
    except CheckError as error:
        say(tag, f"FAIL: {error}")
        return 1

    seconds = time.time() - start
    if arguments.expect_fail:
        if failures == 0:
            say(tag, f"FAIL: every chain passed, so the broken chain was not caught ({seconds:.0f} s)")
            return 1
        say(tag, f"PASS: the broken netlist was caught, {failures} chains failed ({seconds:.0f} s)")
        return 0
    if failures:
        say(tag, f"FAIL: {failures} of {len(lengths)} chains failed ({seconds:.0f} s)")
        return 1
    say(tag, f"PASS: {len(lengths)} chains shift with their listed lengths ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

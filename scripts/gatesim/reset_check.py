#!/usr/bin/env python3
"""Four-state check that every output is known after reset"""

import argparse
import os
import sys
import time

from common import (CORE_HALF_PERIOD_NS, CheckError, MEMORY_MODELS, PROJECT_ROOT, declare, instance, need_file,
                    parse_ports, prepare_models, rtl_files, run_simulation, say)

# Reset inputs and their asserted values
RESETS = {
    "iecc": {"rst_n": 0, "s_axil_aresetn": 0},
    "check_cache": {"reset": 1},
}

# Inputs held at 1; every other input is held at 0
HELD_HIGH = {
    "iecc": {"pwr_on_good", "fe_rsp_ready", "fe_wrsp_ready", "sch_rd_ready", "sch_wr_ready", "dp_wd_ready",
             "s_axil_bready", "s_axil_rready"},
    "check_cache": set(),
}


# Payload outputs and the output or input that qualifies them. A payload is checked in the cycles in which its
# qualifier is 1, since data registers have no reset; every other output is a control output and is checked always.
QUALIFIERS = {
    "iecc": {
        "fe_rsp_id": "fe_rsp_valid", "fe_rsp_handle": "fe_rsp_valid", "fe_rsp_data": "fe_rsp_valid",
        "fe_rsp_resend": "fe_rsp_valid", "fe_sts_handle": "fe_sts_valid", "fe_sts_code": "fe_sts_valid",
        "fe_wrsp_id": "fe_wrsp_valid", "fe_wrsp_error": "fe_wrsp_valid", "sch_rd_addr": "sch_rd_valid",
        "sch_rd_tag": "sch_rd_valid", "sch_wr_addr": "sch_wr_valid", "sch_wr_check": "sch_wr_valid",
        "sch_wr_word": "sch_wr_valid", "sch_wr_lane": "sch_wr_valid", "dp_wd_data": "dp_wd_valid",
        "dp_wd_last": "dp_wd_valid", "s_axil_bresp": "s_axil_bvalid", "s_axil_rdata": "s_axil_rvalid",
        "s_axil_rresp": "s_axil_rvalid", "scan_out": "scan_en",
    },
    "check_cache": {
        "result_hit": "result_valid", "result_way": "result_valid", "pin_query_set": "pin_query_valid",
        "bank_check": "bank_read_valid_late", "scan_out": "scan_en",
    },
}


def write_bench(path, level, ports, reset_cycles, settle_cycles, run_cycles):
    """Bench that holds reset, releases it, and reports every output bit that is X or Z at a falling edge"""
    inputs = [port for port in ports if port[0] == "input"]
    outputs = [port for port in ports if port[0] == "output"]
    if "clk" not in [name for _, name, _, _ in inputs]:
        raise CheckError(f"{level} has no clk input")
    missing = [name for name in RESETS[level] if name not in [port[1] for port in inputs]]
    if missing:
        raise CheckError(f"{level} lacks reset inputs {' '.join(missing)}")

    # Hold every input at a known value
    held = []
    released = []
    for _, name, width, _ in inputs:
        if name == "clk":
            continue
        if name in RESETS[level]:
            held.append(f"    {name} = {RESETS[level][name]};")
            released.append(f"        {name} = {1 - RESETS[level][name]};")
        elif name in HELD_HIGH[level]:
            held.append(f"    {name} = {{{width}{{1'b1}}}};")
        else:
            held.append(f"    {name} = {{{width}{{1'b0}}}};")

    # Check each output, and each payload while its qualifier is 1
    names = [name for _, name, _, _ in ports]
    qualifiers = QUALIFIERS[level]
    for name, qualifier in qualifiers.items():
        if name in names and qualifier not in names + ["bank_read_valid_late"]:
            raise CheckError(f"{level}: qualifier {qualifier} of {name} is not a port")
    checks = []
    for index, (_, name, width, _) in enumerate(outputs):
        condition = f"{qualifiers[name]} === 1'b1 && " if name in qualifiers else ""
        checks.append(
            f"        if ({condition}(^{name}) === 1'bx) begin\n"
            f"          if (unknown_cycles[{index}] == 0)\n"
            f"            $display(\"UNKNOWN %0s = %b from cycle %0d\", \"{name}\", {name}, cycle);\n"
            f"          unknown_cycles[{index}] = unknown_cycles[{index}] + 1;\n"
            f"        end")
        if name in qualifiers:
            checks.append(
                f"        else if ((^{name}) === 1'bx) payload_cycles[{index}] = payload_cycles[{index}] + 1;")
    summary = "\n".join(
        f"    if (unknown_cycles[{index}] != 0) $display(\"COUNT {name} %0d cycles unknown\", unknown_cycles[{index}]);\n"
        f"    if (payload_cycles[{index}] != 0) $display(\"PAYLOAD {name} unknown in %0d cycles while "
        f"{qualifiers.get(name)} was 0\", payload_cycles[{index}]);"
        for index, (_, name, _, _) in enumerate(outputs))

    text = f"""// Reset check of {level}
`timescale 1ns/1ps
module reset_check;
  localparam integer RESET_CYCLES = {reset_cycles};
  localparam integer SETTLE_CYCLES = {settle_cycles};
  localparam integer RUN_CYCLES = {run_cycles};

{declare(ports)}

{instance(level, ports)}

  integer cycle;
  integer total;
  integer unknown_cycles [0:{len(outputs) - 1}];
  integer payload_cycles [0:{len(outputs) - 1}];
  reg bank_read_valid_late;

  // Delay bank reads to their check bits, for the partition's bench
  initial bank_read_valid_late = 1'b0;
{"  always @(posedge clk) bank_read_valid_late <= bank_read_valid;" if level == "check_cache" else ""}

  // Run the core clock
  initial begin
    clk = 1'b0;
    forever #{CORE_HALF_PERIOD_NS} clk = ~clk;
  end

  initial begin
    // Hold reset with every input known
{chr(10).join(held)}
    for (cycle = 0; cycle < {len(outputs)}; cycle = cycle + 1)
    begin
      unknown_cycles[cycle] = 0;
      payload_cycles[cycle] = 0;
    end
    $display("STEP reset asserted for %0d cycles", RESET_CYCLES);

    // Release reset, then check every output at each falling edge
    for (cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == RESET_CYCLES) begin
{chr(10).join(released)}
        $display("STEP reset released at cycle %0d, checking from cycle %0d", cycle, cycle + SETTLE_CYCLES);
      end
      if (cycle >= RESET_CYCLES + SETTLE_CYCLES) begin
{chr(10).join(checks)}
      end
      if (cycle % 100 == 99)
        $display("PROGRESS cycle %0d of %0d", cycle + 1, RESET_CYCLES + RUN_CYCLES);
    end

    // Summarize
    total = 0;
    for (cycle = 0; cycle < {len(outputs)}; cycle = cycle + 1)
      total = total + (unknown_cycles[cycle] != 0);
{summary}
    $display("CHECKED %0d outputs over %0d cycles, %0d with unknown bits", {len(outputs)}, RUN_CYCLES - SETTLE_CYCLES,
             total);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)
    return len(outputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(RESETS), required=True)
    parser.add_argument("--netlist", help="gate netlist of the level; the RTL is simulated without it")
    parser.add_argument("--partition-netlist", help="gate netlist of check_cache, for the iecc netlist")
    parser.add_argument("--rtl-override", action="append", default=[],
                        help="RTL file that replaces the file of the same name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--settle-cycles", type=int, default=16)
    parser.add_argument("--run-cycles", type=int, default=200)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--expect-fail", action="store_true", help="pass only if unknown outputs are found")
    parser.add_argument("--expect-port", help="with --expect-fail, the output that must be among them")
    arguments = parser.parse_args()
    tag = f"reset {arguments.level}"
    start = time.time()

    try:
        os.makedirs(arguments.out, exist_ok=True)

        # Collect the sources
        if arguments.netlist:
            design = [need_file(arguments.netlist, "netlist")]
            if arguments.level == "iecc":
                design.append(need_file(arguments.partition_netlist, "partition netlist"))
            models = prepare_models(arguments.out, design, tag)
            sources = [models] + design + MEMORY_MODELS
            say(tag, f"netlist {' '.join(design)}")
        else:
            design = rtl_files(arguments.level)
            overrides = {os.path.basename(path): need_file(path, "RTL override") for path in arguments.rtl_override}
            design = [overrides.get(os.path.basename(path), path) for path in design]
            for name, path in overrides.items():
                say(tag, f"RTL file {name} replaced by {path}")
            cells = need_file(os.path.join(PROJECT_ROOT, "tb", "models", "asap7_cells.v"), "RTL cell models")
            sources = design + MEMORY_MODELS + [cells]
            say(tag, f"RTL, {len(design)} files")

        # Write the bench from the level's ports
        top_file = design[0] if arguments.netlist else [path for path in design
                                                         if os.path.basename(path) == f"{arguments.level}.sv"][0]
        ports = parse_ports(top_file, arguments.level)
        bench = os.path.join(arguments.out, "reset_check.sv")
        count = write_bench(bench, arguments.level, ports, arguments.reset_cycles, arguments.settle_cycles,
                            arguments.run_cycles)
        say(tag, f"{count} outputs of {arguments.level} checked from {arguments.settle_cycles} cycles after release")

        # Simulate and judge
        lines = run_simulation(arguments.out, "reset_check", [bench] + sources, [], arguments.timeout, tag)
        checked = [line for line in lines if line.startswith("CHECKED")]
        if not checked:
            raise CheckError("the bench ended without its summary")
        unknown = [line for line in lines if line.startswith("UNKNOWN")]
        for line in lines:
            if line.startswith(("COUNT", "PAYLOAD")):
                say(tag, line)
        say(tag, checked[0])
        passed = not unknown
    except CheckError as error:
        say(tag, f"FAIL: {error}")
        return 1

    seconds = time.time() - start
    if arguments.expect_fail:
        unknown_ports = [line.split()[1] for line in unknown]
        if arguments.expect_port and arguments.expect_port not in unknown_ports:
            say(tag, f"FAIL: {arguments.expect_port} stayed known, so the broken design was not caught ({seconds:.0f} s)")
            return 1
        if passed:
            say(tag, f"FAIL: the broken design was not caught ({seconds:.0f} s)")
            return 1
        say(tag, f"PASS: the broken design was caught, unknown: {' '.join(unknown_ports)} ({seconds:.0f} s)")
        return 0
    if not passed:
        say(tag, f"FAIL: {len(unknown)} outputs unknown after reset ({seconds:.0f} s)")
        return 1
    say(tag, f"PASS: every output known after reset ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

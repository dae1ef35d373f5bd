#!/usr/bin/env python3
"""Four-state power-down and power-up simulation of iecc"""

import argparse
import os
import sys
import time

from common import (CheckError, MEMORY_MODELS, PROJECT_ROOT, SCRIPT_DIR, need_file, parse_ports, prepare_models,
                    rtl_files, run_simulation, say)
from reset_check import QUALIFIERS


def write_monitor(path, top_ports, partition_ports, force_prefix):
    """Output checks of iecc and the forces on the partition's outputs, for power_tb.sv to include"""
    qualifiers = QUALIFIERS["iecc"]
    outputs = [(name, width) for direction, name, width, _ in top_ports if direction == "output"]
    names = {name for _, name, _, _ in top_ports}
    for name, qualifier in qualifiers.items():
        if name in names and qualifier not in names:
            raise CheckError(f"iecc: qualifier {qualifier} of {name} is not a port")
    forced = [(name, width) for direction, name, width, _ in partition_ports if direction == "output"]
    forced_names = ", ".join(name for name, _ in forced)
    if not forced:
        raise CheckError("check_cache has no outputs")

    lines = ["// Generated output checks and partition forces", ""]
    for name, width in outputs:
        lines.append(f"  reg [{width - 1}:0] baseline_{name};")
    lines.append(f"  integer unknown_count [0:{len(outputs) - 1}];")
    lines.append("  initial begin : clear_counts")
    lines.append("    integer index;")
    lines.append(f"    for (index = 0; index < {len(outputs)}; index = index + 1) unknown_count[index] = 0;")
    lines.append("  end")
    lines.append("")

    # Report one unknown output
    lines.append("  task report_unknown(input integer index, input string name, input string reason);")
    lines.append("    begin")
    lines.append("      if (unknown_count[index] == 0)")
    lines.append("        $display(\"UNKNOWN cycle %0d: %0s (%0s)%0s\", cycle, name, reason,")
    lines.append("                 partition_off ? \", VDD_SW off\" : \"\");")
    lines.append("      unknown_count[index] = unknown_count[index] + 1;")
    lines.append("      unknown_errors = unknown_errors + 1;")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    # Check every output at a falling edge
    lines.append("  task check_outputs;")
    lines.append("    begin")
    for index, (name, width) in enumerate(outputs):
        qualifier = qualifiers.get(name)
        if qualifier:
            lines.append(f"      if ({qualifier} === 1'b1 && (^{name}) === 1'bx)")
            lines.append(f"        report_unknown({index}, \"{name}\", \"payload while {qualifier} is 1\");")
        else:
            lines.append(f"      if ((^{name}) === 1'bx)")
            lines.append(f"        report_unknown({index}, \"{name}\", \"control output\");")
        lines.append(f"      else if (baseline_active && ((({name} ^ {name}) | baseline_{name}) !== baseline_{name}))")
        lines.append(f"        report_unknown({index}, \"{name}\", \"bit known before VDD_SW off is now unknown\");")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    # Remember which output bits were known
    lines.append("  task capture_baseline;")
    lines.append("    begin")
    for name, _ in outputs:
        lines.append(f"      baseline_{name} = {name} ^ {name};")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    # Force and release the partition's outputs
    lines.append("  task force_partition_outputs;")
    lines.append("    begin")
    for name, width in forced:
        lines.append(f"      force {force_prefix}{name} = {{{width}{{1'bx}}}};")
    lines.append(f"      $display(\"STEP forced to X: {forced_names}\");")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  task release_partition_outputs;")
    lines.append("    begin")
    for name, _ in forced:
        lines.append(f"      release {force_prefix}{name};")
    lines.append("    end")
    lines.append("  endtask")
    lines.append("")

    # Summarize per output
    lines.append("  task report_unknowns;")
    lines.append("    begin")
    for index, (name, _) in enumerate(outputs):
        lines.append(f"      if (unknown_count[{index}] != 0)")
        lines.append(f"        $display(\"COUNT {name} unknown in %0d cycles\", unknown_count[{index}]);")
    lines.append(f"      $display(\"CHECKED %0d outputs of iecc at every falling edge\", {len(outputs)});")
    lines.append("    end")
    lines.append("  endtask")

    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return outputs, forced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate netlist of iecc; the RTL is simulated without it")
    parser.add_argument("--partition-netlist", help="gate netlist of check_cache")
    parser.add_argument("--rtl-override", action="append", default=[],
                        help="RTL file that replaces the file of the same name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the bench fails")
    arguments = parser.parse_args()
    tag = "power iecc"
    start = time.time()

    try:
        os.makedirs(arguments.out, exist_ok=True)

        # Collect the sources
        if arguments.netlist:
            design = [need_file(arguments.netlist, "netlist"),
                      need_file(arguments.partition_netlist, "partition netlist")]
            models = prepare_models(arguments.out, design, tag)
            sources = [models] + design + MEMORY_MODELS
            top_file, partition_file = design
            force_prefix = "`PARTITION."
            say(tag, f"netlist {' '.join(design)}")
        else:
            design = rtl_files("iecc")
            overrides = {os.path.basename(path): need_file(path, "RTL override") for path in arguments.rtl_override}
            design = [overrides.get(os.path.basename(path), path) for path in design]
            for name, path in overrides.items():
                say(tag, f"RTL file {name} replaced by {path}")
            cells = need_file(os.path.join(PROJECT_ROOT, "tb", "models", "asap7_cells.v"), "RTL cell models")
            sources = design + MEMORY_MODELS + [cells]
            top_file = os.path.join(PROJECT_ROOT, "rtl", "iecc.sv")
            partition_file = os.path.join(PROJECT_ROOT, "rtl", "check_cache.sv")

            # Icarus cannot force an output variable of the RTL, so the RTL run forces the clamps' input nets,
            # which carry every partition output that iecc uses
            force_prefix = "dut."
            say(tag, f"RTL, {len(design)} files")

        # Write the output checks from the ports
        monitor = os.path.join(arguments.out, "power_monitor.svh")
        partition_ports = parse_ports(partition_file, "check_cache")
        if not arguments.netlist:
            partition_ports = [("output", "u_cache_clamp_control.data_in", 11, 0),
                               ("output", "u_cache_clamp_check.data_in", 32, 0)]
        outputs, forced = write_monitor(monitor, parse_ports(top_file, "iecc"), partition_ports, force_prefix)
        say(tag, f"always-on outputs checked at every falling edge: {', '.join(name for name, _ in outputs)}")
        say(tag, f"partition outputs forced to X while VDD_SW is off: {', '.join(name for name, _ in forced)}")

        # Simulate
        bench = need_file(os.path.join(SCRIPT_DIR, "power_tb.sv"), "power bench")
        lines = run_simulation(arguments.out, "power_tb", [f"-I{arguments.out}", bench] + sources, [],
                               arguments.timeout, tag)
        for line in lines:
            if line.startswith(("COUNT", "CHECKED", "SUMMARY")):
                say(tag, line)
        if "POWER PASS" not in lines and "POWER FAIL" not in lines:
            raise CheckError("the bench ended without a verdict")
        passed = "POWER PASS" in lines
    except CheckError as error:
        say(tag, f"FAIL: {error}")
        return 1

    seconds = time.time() - start
    if arguments.expect_fail:
        if passed:
            say(tag, f"FAIL: the broken netlist passed ({seconds:.0f} s)")
            return 1
        say(tag, f"PASS: the broken netlist was caught ({seconds:.0f} s)")
        return 0
    if not passed:
        say(tag, f"FAIL: see the lines above ({seconds:.0f} s)")
        return 1
    say(tag, f"PASS: no always-on output unknown with VDD_SW off, reads correct after the refill ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

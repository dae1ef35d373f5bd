#!/usr/bin/env python3
"""Cell models for gate-level simulation"""

import argparse
import glob
import os
import re
import sys

KIT_SUFFIX = "_ASAP7_75t_R"
CELL_NAME = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0", "supply1",
    "tri", "parameter", "localparam", "defparam", "specify", "endspecify", "initial", "always", "function",
    "task", "primitive", "endprimitive", "genvar", "generate", "endgenerate", "integer", "real",
}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*(?:module|primitive)\s+([A-Za-z_][A-Za-z0-9_$]*)", re.M)
BLOCK = re.compile(r"^(module|primitive)\s+([A-Za-z_][A-Za-z0-9_$]*)\b.*?^end\1\b", re.S | re.M)

# Flop and latch outputs get this delay, in ns
CLOCK_TO_OUTPUT = "0.010"

# Two-state models of the sequential cells for Verilator, which does not drive the kit models' delayed_* nets
BEHAVIORAL = [
    (re.compile(r"^SDFHx\d"), """module {name} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule"""),
    (re.compile(r"^DFFHQNx\d"), """module {name} (QN, D, CLK);
  output reg QN;
  input D, CLK;
  always @(posedge CLK) QN <= ~D;
endmodule"""),
    (re.compile(r"^DFFASRHQNx\d"), """module {name} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule"""),
    (re.compile(r"^DLLx\d"), """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @* if (!CLK) Q = D;
endmodule"""),
    (re.compile(r"^DHLx\d"), """module {name} (Q, D, CLK);
  output reg Q;
  input D, CLK;
  always @* if (CLK) Q = D;
endmodule"""),
    (re.compile(r"^ICGx\d"), """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule"""),
]


def read_kit(directory):
    """Modules and primitives of the kit's RVT models, by name"""
    files = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        sys.exit(f"prepare_cells: no RVT models under {directory}")
    modules = {}
    primitives = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            table = modules if kind == "module" else primitives
            table.setdefault(name, match.group(0))
    return modules, primitives


def add_output_delay(name, body):
    """Delay the Q or QN buffer of a flop or latch, but not of a clock gate.

    The clock trees of the netlists have no delay here, so a flop whose clock passes more buffers than the flop that
    feeds it would otherwise sample the new value at the same edge and shorten shift registers and scan chains.
    """
    if name.startswith("ICG") or not re.search(r"\baltos_(dff|latch)", body):
        return body
    delayed, count = re.subn(r"\bbuf\s*\((QN?)\s*,", rf"buf #({CLOCK_TO_OUTPUT}) (\1,", body)
    if count != 1:
        sys.exit(f"prepare_cells: expected one output buffer in {name}, found {count}")
    return delayed


def netlist_masters(paths):
    """Masters instantiated and modules defined in the netlists and memory models"""
    masters = set()
    defined = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        defined.update(MODULE.findall(text))
        for line in text.splitlines():
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.add(match.group(1))
    return masters, defined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", required=True, help="folder of the kit's RVT behavioral models")
    parser.add_argument("--output", required=True, help="model file to write")
    parser.add_argument("--netlist", action="append", default=[], help="netlist whose masters need models")
    parser.add_argument("--models", action="append", default=[], help="memory or other model files")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    arguments = parser.parse_args()

    # Read the kit
    modules, primitives = read_kit(arguments.kit)
    print(f"prepare_cells: {len(modules)} kit cells, {len(primitives)} primitives")

    # Collect the masters
    masters, defined = netlist_masters(arguments.netlist + arguments.models)
    needed = sorted(masters - defined)

    # Match each master to a kit cell
    missing = []
    emitted = []
    used_primitives = set()
    for master in needed:
        match = CELL_NAME.match(master)
        if not match:
            missing.append(master)
            continue
        base = match.group(1)
        kit_name = base + KIT_SUFFIX
        if kit_name in modules and arguments.simulator == "verilator" and "altos_" in modules[kit_name]:
            replacement = [text for pattern, text in BEHAVIORAL if pattern.match(base)]
            if not replacement:
                missing.append(master + " (no two-state model)")
                continue
            emitted.append(replacement[0].format(name=master))
        elif kit_name in modules:
            body = modules[kit_name]
            body = re.sub(rf"\b{re.escape(kit_name)}\b", master, body, count=1)
            body = add_output_delay(master, body)
            used_primitives.update(re.findall(r"\b(altos_\w+)\s*\(", body))
            emitted.append(body)
        elif PHYSICAL_ONLY.match(base):
            emitted.append(f"module {master};\nendmodule")
        else:
            missing.append(master)
    if missing:
        print(f"prepare_cells: FAIL, {len(missing)} masters have no model:")
        for master in missing:
            print(f"  {master}")
        sys.exit(1)

    # Write the library
    unknown = sorted(name for name in used_primitives if name not in primitives)
    if unknown:
        sys.exit(f"prepare_cells: FAIL, primitives missing from the kit: {' '.join(unknown)}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as handle:
        handle.write("// Generated cell models, renamed from the kit's RVT models\n")
        handle.write("`timescale 1ns/1ps\n")
        for name in sorted(used_primitives):
            handle.write(primitives[name] + "\n\n")
        for body in emitted:
            body = re.sub(r"`timescale\s+\S+", "", body)
            handle.write("`celldefine\n" + body + "\n`endcelldefine\n\n")
        handle.write("`timescale 1ns/1ps\n")
    print(f"prepare_cells: {len(emitted)} models for {len(needed)} masters written to {arguments.output}")


if __name__ == "__main__":
    main()

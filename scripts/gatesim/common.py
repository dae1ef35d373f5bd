"""Shared steps of the gate-level simulations"""

import json
import os
import re
import selectors
import subprocess
import sys
import time

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
PROJECT_ROOT = os.path.abspath(os.path.join(SCRIPT_DIR, "..", ".."))
sys.path.insert(0, SCRIPT_DIR)

import prepare_cells  # noqa: E402

KIT_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
MEMORY_MODELS = [os.path.join(PROJECT_ROOT, "tb", "models", name)
                 for name in ("fakeram_256x64.v", "fakeram7_128x64.v", "fakeregfile_128x64.v")]
CORE_HALF_PERIOD_NS = 0.5555
SCAN_HALF_PERIOD_NS = 5.0


class CheckError(Exception):
    """A check that cannot run or did not pass"""


def say(tag, message):
    print(f"[{tag}] {message}", flush=True)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"missing {what}: {path}")
    return path


def rtl_files(level):
    """RTL files of a level from its design description"""
    with open(os.path.join(PROJECT_ROOT, "designs", f"{level}.json")) as handle:
        names = json.load(handle)["files"]
    return [need_file(os.path.join(PROJECT_ROOT, name), "RTL file") for name in names]


def prepare_models(out_dir, netlists, tag, simulator="icarus"):
    """Write renamed kit models for every master of the netlists, and fail on a master without one"""
    output = os.path.join(out_dir, "cells.v")
    command = [sys.executable, prepare_cells.__file__, "--kit", KIT_DIR, "--output", output, "--simulator", simulator]
    for path in netlists:
        command += ["--netlist", path]
    for path in MEMORY_MODELS:
        command += ["--models", need_file(path, "memory model")]
    result = subprocess.run(command, capture_output=True, text=True)
    for line in result.stdout.splitlines():
        say(tag, line)
    if result.returncode != 0:
        raise CheckError(f"cell models: {result.stderr.strip() or 'masters without a model'}")
    return output


def parse_ports(path, module):
    """Ports of a module as (direction, name, width), in declaration order, for ANSI RTL and netlists alike"""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^\s*module\s+{re.escape(module)}\b(.*?)^\s*endmodule", text, re.S | re.M)
    if not match:
        raise CheckError(f"no module {module} in {path}")
    body = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", match.group(1), flags=re.S)
    ports = []
    seen = set()
    keyword = re.compile(r"(?:^|[(,;])\s*(input|output|inout)\b", re.M)
    starts = [(found.start(1), found.group(1)) for found in keyword.finditer(body)]
    for index, (position, direction) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(body)
        segment = re.split(r"[;)]", body[position + len(direction):end])[0]
        found = re.match(r"\s*(?:wire|logic|reg)?\s*(?:signed\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)$", segment,
                         re.S)
        width = abs(int(found.group(2)) - int(found.group(3))) + 1 if found.group(1) else 1
        low = min(int(found.group(2)), int(found.group(3))) if found.group(1) else 0
        for name in found.group(4).split(","):
            name = name.strip()
            if not re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) or name in seen:
                continue
            seen.add(name)
            ports.append((direction, name, width, low))
    if not ports:
        raise CheckError(f"no ports parsed for {module} in {path}")
    return ports


def declare(ports):
    """Testbench signals for a port list"""
    lines = []
    for direction, name, width, low in ports:
        kind = "reg" if direction == "input" else "wire"
        bits = f"[{low + width - 1}:{low}] " if width > 1 or low else ""
        lines.append(f"  {kind} {bits}{name};")
    return "\n".join(lines)


def instance(module, ports, name="dut"):
    connections = ",\n".join(f"    .{port}({port})" for _, port, _, _ in ports)
    return f"  {module} {name} (\n{connections}\n  );"


def run_simulation(out_dir, top, sources, plusargs, timeout, tag, defines=()):
    """Compile with Icarus and run with a time limit, echoing the bench's progress lines"""
    os.makedirs(out_dir, exist_ok=True)
    image = os.path.join(out_dir, f"{top}.vvp")
    compile_log = os.path.join(out_dir, "compile.log")
    command = ["iverilog", "-g2012", "-o", image, "-s", top] + [f"-D{item}" for item in defines] + list(sources)
    say(tag, f"compiling {len(sources)} files with Icarus")
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("iverilog not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"compile exceeded {timeout} s")
    with open(compile_log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        raise CheckError("compile failed: " + "; ".join(errors[:5]) + f" (see {compile_log})")
    say(tag, f"compiled in {time.time() - start:.1f} s")

    # Run with a limit on wall time
    remaining = max(10, timeout - (time.time() - start))
    return run_process(["vvp", "-n", image] + list(plusargs), out_dir, "simulation.log", remaining, tag)


def build_verilator(out_dir, top, sources, timeout, tag):
    """Build a two-state simulator with Verilator, on two threads"""
    os.makedirs(out_dir, exist_ok=True)
    build_log = os.path.join(out_dir, "build.log")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", top, "-o", top,
               "--Mdir", os.path.join(out_dir, "obj"), "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
               "-Wno-MULTIDRIVEN", "-Wno-COMBDLY", "--build-jobs", "2", "-MAKEFLAGS", "OPT_FAST=-O1",
               "-MAKEFLAGS", "OPT_GLOBAL=-O1"] + list(sources)
    say(tag, f"building with Verilator ({len(sources)} files)")
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError("verilator not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"Verilator build exceeded {timeout} s")
    with open(build_log, "w") as handle:
        handle.write(result.stdout + result.stderr)
    binary = os.path.join(out_dir, "obj", top)
    if result.returncode != 0 or not os.path.isfile(binary):
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "%Error" in line]
        raise CheckError("Verilator build failed: " + "; ".join(errors[:5]) + f" (see {build_log})")
    say(tag, f"built in {time.time() - start:.1f} s")
    return binary


def run_process(command, out_dir, log_name, timeout, tag):
    """Run a simulator with a limit on wall time, echoing the bench's progress lines"""
    log_path = os.path.join(out_dir, log_name)
    start = time.time()
    lines = []
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                       cwd=out_dir)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} not found")
        deadline = start + timeout
        selector = selectors.DefaultSelector()
        selector.register(process.stdout, selectors.EVENT_READ)
        while True:
            if time.time() > deadline:
                process.kill()
                process.wait()
                raise CheckError(f"simulation exceeded its time limit of {timeout:.0f} s (see {log_path})")
            if not selector.select(timeout=1.0):
                if process.poll() is not None:
                    break
                continue
            line = process.stdout.readline()
            if line == "":
                break
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(("PROGRESS", "STEP", "UNKNOWN", "MISMATCH", "FAIL", "ERROR")):
                say(tag, line.rstrip("\n"))
        process.wait()
    say(tag, f"simulated in {time.time() - start:.1f} s, log {log_path}")
    if process.returncode != 0:
        raise CheckError(f"{os.path.basename(command[0])} exited with {process.returncode} (see {log_path})")
    return lines


def results_dir(level):
    return os.path.join(PROJECT_ROOT, "build", level, "results", "asap7", level, "base")

#!/usr/bin/env python3
# Flat timing sessions and summary

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path


def fail(message):
    print(f"FAIL flat_timing: {message}")
    sys.exit(1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Time both levels as one hierarchy, one sta session per mode and corner.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-module", default="iecc")
    parser.add_argument("--partition-module", default="check_cache")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME",
                        help="a corner, with its libraries and parasitics given below")
    parser.add_argument("--libs", action="append", default=[], metavar="CORNER=FILES",
                        help="space-separated Liberty files, cells first")
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--partition-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--unannotated-limit", type=int, default=5)
    parser.add_argument("--path-count", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def by_corner(entries, what, corners):
    found = {}
    for entry in entries:
        corner, _, value = entry.partition("=")
        if not value:
            fail(f"{what} takes CORNER=VALUE, got {entry!r}")
        found[corner] = value
    for corner in corners:
        if not found.get(corner, "").strip():
            fail(f"no {what} for the corner {corner}")
    return found


def run_session(arguments, mode, sdc, corner, libraries, top_spef, partition_spef, folder):
    log = folder / f"{mode}_{corner}.log"
    environment = dict(os.environ, MODE=mode, CORNER=corner, MODE_SDC=sdc, TOP_MODULE=arguments.top_module,
                       PARTITION_MODULE=arguments.partition_module, TOP_NETLIST=arguments.top_netlist,
                       PARTITION_NETLIST=arguments.partition_netlist, TOP_SPEF=top_spef,
                       PARTITION_SPEF=partition_spef, CORNER_LIBS=libraries,
                       UNANNOTATED_LIMIT=str(arguments.unannotated_limit), PATH_COUNT=str(arguments.path_count))
    script = Path(__file__).with_name("flat_timing.tcl")
    start = time.monotonic()
    print(f"[flat_timing] {mode} {corner}: started, log {log}", flush=True)
    try:
        with open(log, "w") as stream:
            process = subprocess.run([arguments.sta, "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                     stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                     timeout=arguments.timeout)
        code = process.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    except OSError as error:
        code = f"cannot start {arguments.sta}: {error}"
    seconds = time.monotonic() - start
    text = log.read_text(errors="replace") if log.exists() else ""
    result = re.search(r"^RESULT (\S+) (\S+) setup (\S+) hold (\S+) (.*) (PASS|FAIL)$", text, re.M)
    problem = re.search(r"^FAIL flat_timing: (.*)$", text, re.M)
    errors = re.findall(r"^Error: .*$", text, re.M)
    print(f"[flat_timing] {mode} {corner}: exit {code} after {seconds:.0f} s", flush=True)
    return {"mode": mode, "corner": corner, "code": code, "seconds": seconds, "result": result,
            "problem": problem[1] if problem else (errors[0] if errors else None), "log": log}


def main():
    arguments = parse_arguments()
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)
    modes = []
    for entry in arguments.mode:
        name, _, sdc = entry.partition("=")
        if not sdc:
            fail(f"--mode takes NAME=SDC, got {entry!r}")
        modes.append((name, sdc))
    corners = arguments.corner
    libraries = by_corner(arguments.libs, "Liberty list", corners)
    top_spefs = by_corner(arguments.top_spef, "top-level SPEF", corners)
    partition_spefs = by_corner(arguments.partition_spef, "partition SPEF", corners)

    # Check the inputs before starting any session
    for corner in corners:
        if not any("_nldm_" in Path(path).name for path in libraries[corner].split()):
            fail(f"the corner {corner} has no cell Liberty among: {libraries[corner]}")
    needed = [arguments.top_netlist, arguments.partition_netlist] + [sdc for _, sdc in modes]
    for corner in corners:
        needed += libraries[corner].split() + [top_spefs[corner], partition_spefs[corner]]
    missing = [path for path in needed if not Path(path).is_file()]
    if missing:
        fail(f"{len(missing)} inputs missing: " + ", ".join(missing))
    print(f"[flat_timing] {len(modes)} modes at {len(corners)} corners, {arguments.jobs} sessions at a time")

    # Run one session per mode and corner, since generated clocks mix corners in a shared session
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [pool.submit(run_session, arguments, mode, sdc, corner, libraries[corner], top_spefs[corner],
                               partition_spefs[corner], folder)
                   for mode, sdc in modes for corner in corners]
        sessions = [future.result() for future in futures]

    # Summarise
    print()
    print("Slack in ps; the boundary columns give the worst path through the partition's inputs and outputs.")
    print(f"{'mode':<12} {'corner':<6} {'setup':>8} {'hold':>8} {'in setup':>9} {'in hold':>8} {'out setup':>9} "
          f"{'out hold':>8} {'time':>6}  verdict")
    failures = []
    for session in sessions:
        name = f"{session['mode']} {session['corner']}"
        result = session["result"]
        if result:
            verdict = "PASS" if session["code"] == 0 and result[6] == "PASS" else "FAIL"
            boundary = dict(zip(result[5].split()[0::2], result[5].split()[1::2]))
            columns = [boundary.get(key, "-") for key in ("input/max", "input/min", "output/max", "output/min")]
            print(f"{session['mode']:<12} {session['corner']:<6} {result[3]:>8} {result[4]:>8} {columns[0]:>9} "
                  f"{columns[1]:>8} {columns[2]:>9} {columns[3]:>8} {session['seconds']:>4.0f} s  {verdict}")
            if verdict == "FAIL":
                failures.append(f"{name}: {session['problem'] or 'exit ' + str(session['code'])}")
        else:
            print(f"{session['mode']:<12} {session['corner']:<6} {'-':>8} {'-':>8} {'-':>9} {'-':>8} {'-':>9} {'-':>8} "
                  f"{session['seconds']:>4.0f} s  ERROR")
            failures.append(f"{name}: no result ({session['problem'] or 'exit ' + str(session['code'])}); "
                            f"see {session['log']}")
    print()
    for failure in failures:
        print(f"FAIL flat_timing: {failure}")
    if failures:
        sys.exit(1)
    print("PASS flat_timing: no negative slack in any mode at any corner")


if __name__ == "__main__":
    main()

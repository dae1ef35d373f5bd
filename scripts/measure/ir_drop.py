#!/usr/bin/env python3
# Static IR drop at 1.25 times the peak workload

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

LIMIT_PCT = 3.0
SCALE = 1.25
PEAK_PHASE = "random reads, every check line missed, with full-rate writes"


def fail(message):
    print(f"FAIL ir_drop: {message}")
    sys.exit(1)


def number(value, what):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        fail(f"{what} is not a number: {value!r}")
    return float(value)


def load_config(path):
    """A signoff configuration with its includes merged, for [power]."""
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read {path}")
    config = tomllib.loads(path.read_text())
    includes = config.get("include", [])
    power = {}
    for include in [includes] if isinstance(includes, str) else includes:
        power.update(load_config(Path(include)).get("power", {}))
    power.update(config.get("power", {}))
    config["power"] = power
    return config


def macro_counts(netlist, names):
    text = Path(netlist).read_text(errors="replace")
    return {name: len(re.findall(rf"^\s*{re.escape(name)}\s+\S+\s*\(", text, re.M)) for name in names}


def read_level(level, report_path, config_path, netlist, run_log, period_ns, nets):
    """Drops per net at the workload's power, the power, its fixed macro part, and the ratio of peak to workload."""
    path = Path(report_path)
    if not path.is_file():
        fail(f"{level}: {path} is missing; run signoff on this level first")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{level}: {path} is not JSON ({error})")
    checks = report.get("checks")
    if not isinstance(checks, dict) or "ir" not in checks or "power" not in checks:
        fail(f"{level}: {path} has no ir or power check (verdict {report.get('verdict')}); run without --only")
    print(f"[ir_drop] {level}: {path}, signoff verdict {report.get('verdict')}, ir {checks['ir'].get('status')}, "
          f"power {checks['power'].get('status')}")

    # Read the drop of each net
    drops = {}
    for item in checks["ir"].get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        net = name.partition("/")[2]
        match = re.match(r"^\s*([-+0-9.eE]+) % \(at most [-+0-9.eE]+\)", item.get("text", ""))
        if item.get("status") == "error" or not match:
            fail(f"{level}: no drop figure for {net}: {item.get('text')!r}")
        drops[net] = number(float(match[1]), f"{level} drop/{net}")
    missing = [net for net in nets if net not in drops]
    if missing:
        fail(f"{level}: {path} gives no drop for {', '.join(missing)} (found {', '.join(drops) or 'none'})")

    # Read the workload's power and its window
    figures = checks["power"].get("figures", {})
    if "power_mw" not in figures or "workload_ns" not in figures:
        fail(f"{level}: {path} has no power_mw or workload_ns figure (power check {checks['power'].get('status')})")
    power = number(figures["power_mw"].get("value"), f"{level} power_mw")
    length = number(figures["workload_ns"].get("value"), f"{level} workload_ns")
    total = next((item.get("text", "") for item in checks["power"].get("items", []) if item.get("name") == "total"), "")
    run = re.search(r"on the run (\S+),", total)
    window = None
    for note in checks["power"].get("notes", []):
        found = re.search(r"activity is counted from ([-+0-9.eE]+) to ([-+0-9.eE]+) ns of the run's ([-+0-9.eE]+)", note)
        if found:
            window = tuple(float(value) for value in found.groups())

    # Add up the macro power that the configuration fixes, which is already the peak's
    config = load_config(config_path)
    per_macro = config["power"].get("macro_mw", {})
    counts = macro_counts(netlist, per_macro) if per_macro else {}
    fixed = sum(number(milliwatts, f"macro_mw.{name}") * counts[name] for name, milliwatts in per_macro.items())
    for name, milliwatts in per_macro.items():
        print(f"[ir_drop] {level}: {counts[name]} x {name} at {milliwatts} mW from power.macro_mw")

    # Find the peak phase in the workload's log
    if not run or not run[1].startswith("test=workload"):
        fail(f"{level}: the power comes from the run {run[1] if run else '(unknown)'}, not the workload that is the peak")
    log_path = Path(run_log)
    if not log_path.is_file():
        fail(f"{level}: {log_path} is missing, so the peak phase of the workload cannot be found")
    phases = [(int(cycle), name) for cycle, name in re.findall(r"^\[(\d+)\] workload: (.*)$", log_path.read_text(errors="replace"), re.M)]
    starts = [index for index, (_, name) in enumerate(phases) if name.strip() == PEAK_PHASE]
    if len(starts) != 1:
        fail(f"{level}: {log_path} does not show the phase '{PEAK_PHASE}' once")
    start_ns = phases[starts[0]][0] * period_ns
    end_ns = phases[starts[0] + 1][0] * period_ns if starts[0] + 1 < len(phases) else length
    print(f"[ir_drop] {level}: peak phase from {start_ns:.0f} to {end_ns:.0f} ns of the run")

    # Scale the cell power to the peak phase
    if window and start_ns - 2 * period_ns <= window[0] and window[1] <= end_ns + 2 * period_ns:
        ratio = 1.0
        reason = (f"the workload's power is counted from {window[0]:g} to {window[1]:g} ns, inside the peak phase, "
                  f"so it is the peak power")
    else:
        if window and not (window[0] <= start_ns + 2 * period_ns and end_ns - 2 * period_ns <= window[1]):
            fail(f"{level}: the workload's power is counted from {window[0]:g} to {window[1]:g} ns, which neither lies "
                 f"inside the peak phase ({start_ns:.0f} to {end_ns:.0f} ns) nor holds it")
        if window:
            length = window[1] - window[0]
        ratio = length / (end_ns - start_ns)
        reason = (f"the workload's power is counted over {length:.0f} ns, of which the peak phase is "
                  f"{end_ns - start_ns:.0f} ns; cell power is scaled by {ratio:.3f}, as if every cell's energy of "
                  f"the run fell in that phase, which bounds the peak from above. Set power.from_ns and power.to_ns "
                  f"to the peak phase for an exact figure")
    cells = power - fixed
    if cells < 0:
        fail(f"{level}: power_mw {power:.3f} is below the {fixed:.3f} mW that power.macro_mw adds")
    peak = fixed + ratio * cells
    print(f"[ir_drop] {level}: workload power {power:.3f} mW, of which power.macro_mw fixes {fixed:.3f} mW")
    print(f"[ir_drop] {level}: {reason}")
    return {"drops": drops, "power": power, "fixed": fixed, "ratio": ratio, "peak": peak}


def main():
    parser = argparse.ArgumentParser(description="Static drop at 1.25 times the peak workload, from signoff's figures.")
    for level in ("top", "partition"):
        parser.add_argument(f"--{level}-report", required=True)
        parser.add_argument(f"--{level}-config", required=True)
        parser.add_argument(f"--{level}-netlist", required=True)
        parser.add_argument(f"--{level}-run-log", required=True, help="the workload's log of signoff's activity run")
    parser.add_argument("--period-ns", type=float, default=1.111)
    arguments = parser.parse_args()

    # State the peak workload
    print(f"The peak workload is full-rate random reads, with every check line missed and filled, interleaved with")
    print(f"full-rate writes. The bench's workload run is that traffic in its phase '{PEAK_PHASE}',")
    print(f"and also holds reset, setup, draining and other phases. Each SRAM draws the specification's active power")
    print(f"through power.macro_mw in every cycle, as at the peak, so only the rest of the power is scaled to the phase.")
    print()

    # Read both levels
    top = read_level("iecc", arguments.top_report, arguments.top_config, arguments.top_netlist,
                     arguments.top_run_log, arguments.period_ns, ["VDD", "VDD_SW", "VSS"])
    partition = read_level("check_cache", arguments.partition_report, arguments.partition_config,
                           arguments.partition_netlist, arguments.partition_run_log, arguments.period_ns,
                           ["VDD_SW", "VSS"])

    # Split the top's power by supply. The partition is VDD_SW's only load at the top and counts there with the
    # power of its own run, so VDD carries the rest.
    top_vdd = top["power"] - partition["power"]
    if top_vdd <= 0 or top_vdd - top["fixed"] < 0:
        fail(f"the top's power {top['power']:.3f} mW does not hold the partition's {partition['power']:.3f} mW "
             f"and its own macros' {top['fixed']:.3f} mW")
    scale = {
        "VDD": (top["fixed"] + top["ratio"] * (top_vdd - top["fixed"])) / top_vdd,
        "VDD_SW": partition["peak"] / partition["power"],
        "VSS": (top["fixed"] + top["ratio"] * (top_vdd - top["fixed"]) + partition["peak"]) / top["power"],
    }
    print()
    print("Supply    workload mW   peak mW")
    vdd_peak = top["fixed"] + top["ratio"] * (top_vdd - top["fixed"])
    for net, workload, peak in (("VDD", top_vdd, vdd_peak), ("VDD_SW", partition["power"], partition["peak"]),
                                ("VSS", top["power"], vdd_peak + partition["peak"])):
        print(f"{net:<8} {workload:>12.3f} {peak:>9.3f}")
    print()
    print("Drops at the workload's power, in percent of the supply; a net's drop scales with its current. The")
    print("partition's own drop adds to the top's on VDD_SW and VSS, since it is fed through the top's grid.")
    print(f"{'net':<8} {'iecc':>7} {'x peak':>7} {'check_cache':>12} {'x peak':>7} {'at 1.25 x peak':>15} {'limit':>6}")
    failures = []
    for net in ("VDD", "VDD_SW", "VSS"):
        own = top["drops"][net] * scale[net]
        inner = partition["drops"].get(net, 0.0) * scale["VDD_SW"] if net != "VDD" else 0.0
        total = SCALE * (own + inner)
        inner_text = f"{partition['drops'][net]:>12.3f} {scale['VDD_SW']:>7.3f}" if net != "VDD" else f"{'-':>12} {'-':>7}"
        print(f"{net:<8} {top['drops'][net]:>7.3f} {scale[net]:>7.3f} {inner_text} {total:>14.3f}% {LIMIT_PCT:>5.1f}%")
        if total > LIMIT_PCT:
            failures.append(f"{net} drops {total:.3f}% at 1.25 times the peak workload, above {LIMIT_PCT:g}%")
    print()
    for failure in failures:
        print(f"FAIL ir_drop: {failure}")
    if failures:
        sys.exit(1)
    print(f"PASS ir_drop: every rail within {LIMIT_PCT:g}% at 1.25 times the peak workload")


if __name__ == "__main__":
    main()

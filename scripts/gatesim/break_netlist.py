#!/usr/bin/env python3
"""Copies of a netlist with one known fault, to show that the simulations catch it"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
FLOP = re.compile(r"^(SDFH|DFFHQN)")


def read_instances(text):
    """Instances as name -> (master, pins, span of the connection text)"""
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances[name] = (master, pins, match.span(3))
    return instances


def replace_pin(text, instances, name, pin, net):
    """Reconnect one pin of one instance"""
    master, pins, (start, end) = instances[name]
    connections = text[start:end]
    changed, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}({net} )", connections)
    if count != 1:
        sys.exit(f"break_netlist: {name} has {count} {pin} pins")
    return text[:start] + changed + text[end:]


def verilog_name(name):
    """Netlist spelling of a name from a chain list"""
    plain = name.replace("\\", "")
    return plain if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", plain) else "\\" + plain


def break_scan(text, chains, chain):
    """Skip one flop in the middle of a chain, so the chain is one flop short"""
    flops = []
    with open(chains) as handle:
        for line in handle:
            fields = line.split()
            if line.startswith("#") or len(fields) != 6 or int(fields[0]) != chain:
                continue
            flops.append(verilog_name(fields[4]))
    if len(flops) < 3:
        sys.exit(f"break_netlist: chain {chain} has {len(flops)} flops")
    instances = read_instances(text)
    middle = len(flops) // 2
    skipped, following = flops[middle], flops[middle + 1]
    for name in (skipped, following):
        if name not in instances:
            sys.exit(f"break_netlist: no instance {name}")
    source = instances[skipped][1]["SI"]
    print(f"break_netlist: chain {chain} skips {skipped}: SI of {following} now takes {source}")
    return replace_pin(text, instances, following, "SI", source)


def break_reset(text, port):
    """Feed the flop behind an output port from its own output, so it never resets"""
    instances = read_instances(text)
    drivers = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    net = port
    for _ in range(32):
        name = drivers.get(net)
        if name is None:
            sys.exit(f"break_netlist: no cell drives {net} on the way from {port}")
        master, pins, _ = instances[name]
        if FLOP.match(master):
            feedback = pins["QN"]
            print(f"break_netlist: {name} ({master}) behind {port} now takes D from its own QN {feedback}")
            return replace_pin(text, instances, name, "D", feedback)
        if not PASS_THROUGH.match(master):
            sys.exit(f"break_netlist: {port} passes {name} ({master}), not a buffer, inverter or flop")
        net = pins["A"]
    sys.exit(f"break_netlist: no flop within 32 cells of {port}")


def break_clamp(text, port):
    """Bypass the clamp of one partition output, so the top sees the partition's value while it is off"""
    instances = read_instances(text)
    partitions = [name for name, (master, _, _) in instances.items() if master == "check_cache"]
    if len(partitions) != 1:
        sys.exit(f"break_netlist: {len(partitions)} instances of check_cache")
    net = instances[partitions[0]][1].get(port)
    if net is None:
        sys.exit(f"break_netlist: {partitions[0]} has no connection on {port}")
    for _ in range(32):
        loads = [name for name, (master, pins, _) in instances.items()
                 if master != "check_cache" and any(pin not in OUTPUT_PINS and value == net
                                                    for pin, value in pins.items())]
        if len(loads) != 1:
            sys.exit(f"break_netlist: {port} reaches {len(loads)} cells on net {net}, expected its clamp alone")
        name = loads[0]
        master, pins, _ = instances[name]
        if re.match(r"^AND2", master):
            data_pin = "A" if pins.get("A") == net else "B"
            enable_pin = "B" if data_pin == "A" else "A"
            print(f"break_netlist: clamp {name} ({master}) of {port} now takes {enable_pin} from its data net {net}")
            return replace_pin(text, instances, name, enable_pin, net)
        if not re.match(r"^(BUF|HB)", master):
            sys.exit(f"break_netlist: {port} reaches {name} ({master}), not a buffer or an AND clamp")
        net = pins["Y"]
    sys.exit(f"break_netlist: no clamp within 32 cells of {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--output", required=True)
    subparsers = parser.add_subparsers(dest="fault", required=True)
    scan = subparsers.add_parser("scan", help="skip one flop of a chain")
    scan.add_argument("--chains", required=True)
    scan.add_argument("--chain", type=int, default=0)
    reset = subparsers.add_parser("reset", help="remove the reset of the flop behind an output")
    reset.add_argument("--port", required=True)
    unclamp = subparsers.add_parser("unclamp", help="bypass the clamp of one partition output")
    unclamp.add_argument("--port", required=True)
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"break_netlist: cannot read the netlist: {error}")
    if arguments.fault == "scan":
        text = break_scan(text, arguments.chains, arguments.chain)
    elif arguments.fault == "reset":
        text = break_reset(text, arguments.port)
    else:
        text = break_clamp(text, arguments.port)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"break_netlist: wrote {arguments.output}")


if __name__ == "__main__":
    main()

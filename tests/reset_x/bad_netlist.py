#!/usr/bin/env python3
"""Copies a netlist with two faults at its outputs: the flop behind one port
keeps its power-up value, as if it had no reset, and another port loses its
driver."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "Q", "QN", "H", "L", "CON", "SN", "GCLK"}
NOT_INSTANCES = {"module", "macromodule", "input", "output", "inout", "wire", "assign"}
HOLD = "reset_x_hold"


def drivers_of(text):
    drivers = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in NOT_INSTANCES:
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (match, pin, pins)
    return drivers


def replace_pin(instance, pin, net):
    found = re.search(r"\." + pin + r"\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", instance)
    return instance[:found.start()] + f".{pin}({net})" + instance[found.end():], found.group(1).strip()


def hold_flop(text, port):
    drivers = drivers_of(text)

    # back from the port through buffers and inverters to the flop
    net = port
    path = []
    while True:
        if net not in drivers:
            sys.exit(f"bad_netlist: no cell drives {net}")
        match, _, pins = drivers[net]
        kind = match.group(1)
        path.append(f"{kind} {match.group(2).strip()}")
        if "CLK" in pins and "D" in pins:
            break
        if not kind.startswith(("BUF", "INV", "HB")) or "A" not in pins:
            sys.exit(f"bad_netlist: {net} is driven by {kind}, not by a flop through buffers")
        net = pins["A"]

    # The flop loads its own state: QN through an inverter, Q directly.
    if "QN" in pins:
        kind, state = "INVx1_ASAP7_75t_L", pins["QN"]
    elif "Q" in pins:
        kind, state = "BUFx2_ASAP7_75t_L", pins["Q"]
    else:
        sys.exit(f"bad_netlist: flop {path[-1]} has no Q or QN pin")
    added = f"  wire {HOLD};\n  {kind} {HOLD}_loop (\n    .A({state}),\n    .Y({HOLD})\n  );\n"
    changed, data = replace_pin(match.group(0), "D", HOLD)
    print(f"bad_netlist: {port} <- " + " <- ".join(path) + f", D was {data}, now its own state")
    return text[:match.start()] + "\n" + added + changed.lstrip("\n") + text[match.end():]


def remove_driver(text, port):
    drivers = drivers_of(text)
    if port not in drivers:
        sys.exit(f"bad_netlist: no cell drives {port}")
    match, pin, _ = drivers[port]
    changed, _ = replace_pin(match.group(0), pin, "")
    print(f"bad_netlist: {port} no longer driven by {match.group(1)} {match.group(2).strip()}")
    return text[:match.start()] + changed + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--hold", required=True, help="port whose flop loses its reset")
    parser.add_argument("--undriven", required=True, help="port that loses its driver")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
    text = hold_flop(text, arguments.hold)
    text = remove_driver(text, arguments.undriven)
    Path(arguments.output).write_text(text)


if __name__ == "__main__":
    main()

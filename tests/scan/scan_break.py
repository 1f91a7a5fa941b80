#!/usr/bin/env python3
"""Copy of a netlist with one scan chain fault, for the scan check's self-test."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+)\s*\((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


def chain_heads(instances):
    """The scan_in bit at the head of each scan flop's chain, where it can be traced."""
    buffer_input = {}
    flop_output = {}
    scan_input = {}
    for master, name, pins in instances:
        if master.startswith("BUF") and "A" in pins and "Y" in pins:
            buffer_input[pins["Y"]] = pins["A"]
        elif master.startswith("SDFH"):
            flop_output[pins.get("QN", "")] = name
            scan_input[name] = pins.get("SI", "")

    def source(net):
        seen = set()
        while net in buffer_input and net not in seen:
            seen.add(net)
            net = buffer_input[net]
        return net

    heads = {}
    for name in scan_input:
        path = []
        current = name
        while current not in heads and current not in path:
            path.append(current)
            net = source(scan_input[current])
            if net in flop_output:
                current = flop_output[net]
            else:
                heads[current] = net if net.startswith("scan_in[") else None
        head = heads.get(current)
        for member in path:
            heads[member] = head
    return heads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=["cut", "swap"],
                        help="cut: one SI pin left open; swap: the SI nets of two flops "
                             "on different chains exchanged")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    matches = [match for match in INSTANCE.finditer(text) if match.group(1).startswith("SDFH")]
    if len(matches) < 2:
        sys.exit(f"{args.netlist}: fewer than two scan flops")
    instances = [(match.group(1), match.group(2).strip(),
                  {pin: net.strip() for pin, net in PIN.findall(match.group(3))})
                 for match in INSTANCE.finditer(text)]
    heads = chain_heads(instances)

    first = matches[len(matches) // 2]
    first_name = first.group(2).strip()
    edits = {}
    if args.fault == "cut":
        edits[first] = ".SI()"
        print(f"cut: SI of {first_name} left open")
    else:
        first_head = heads.get(first_name)
        others = [match for match in matches
                  if heads.get(match.group(2).strip()) not in (None, first_head)]
        if first_head is None or not others:
            sys.exit(f"{args.netlist}: no two scan flops traced to different chains")
        second = others[len(others) // 2]
        second_name = second.group(2).strip()
        edits[first] = f".SI({SCAN_INPUT.search(second.group(3)).group(1)})"
        edits[second] = f".SI({SCAN_INPUT.search(first.group(3)).group(1)})"
        print(f"swap: SI of {first_name} ({first_head} chain) and "
              f"{second_name} ({heads[second_name]} chain) exchanged")

    pieces = []
    position = 0
    for flop in sorted(edits, key=lambda match: match.start()):
        pieces.append(text[position:flop.start()])
        pieces.append(SCAN_INPUT.sub(lambda _: edits[flop], flop.group(0), count=1))
        position = flop.end()
    pieces.append(text[position:])
    Path(args.output).write_text("".join(pieces))


if __name__ == "__main__":
    main()

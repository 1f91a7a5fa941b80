"""The tile netlist's target logic against a revision's rule, by simulation
of every input value.

The twenty word register bits that hold targets U and V take their D pins
from a combinational cone of 23 register outputs (doubled_target_u and _v,
eleven bits each, and weightless). Every one of the 2**23 input values is
simulated with the cells' Liberty functions, so a pass is a proof for the
cone as it stands in the netlist.
"""

import argparse
import glob
import re
import sys

import numpy as np

REVISIONS = ("base", "round", "full")


def cell_functions(lib_dir):
    functions = {}
    inputs = {}
    files = sorted(glob.glob(f"{lib_dir}/*_RVT_TT_*.lib"))
    if not files:
        raise SystemExit(f"no RVT TT Liberty files in {lib_dir}")
    for path in files:
        with open(path) as handle:
            text = handle.read()
        starts = [found for found in re.finditer(r"\n  cell \((\w+)\) \{", text)]
        for index, found in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[found.end():end]
            base = re.sub(r"_ASAP7_75t_\w+$", "", found.group(1))
            outputs = {}
            pins = []
            for pin in re.finditer(r"\n    pin \((\w+)\) \{(.*?)\n    \}", body, re.S):
                direction = re.search(r"direction : (\w+)", pin.group(2)).group(1)
                function = re.search(r'function : "([^"]*)"', pin.group(2))
                if direction == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
                elif direction == "input":
                    pins.append(pin.group(1))
            functions[base] = outputs
            inputs[base] = pins
    return functions, inputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for found in re.finditer(r"\n (\w+) +(\\\S+ |\S+) *\((.*?)\);", text, re.S):
        connections = dict(re.findall(r"\.(\w+)\(([^()]*)\)", found.group(3)))
        instances[found.group(2).strip()] = (found.group(1), {pin: net.strip() for pin, net in connections.items()})
    return instances


def base_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("revision", choices=REVISIONS)
    parser.add_argument("--lib-dir", required=True)
    args = parser.parse_args()

    functions, inputs = cell_functions(args.lib_dir)
    instances = read_netlist(args.netlist)
    driver = {}
    for name, (cell, connections) in instances.items():
        outputs = functions.get(base_name(cell), {})
        for pin, net in connections.items():
            if pin in outputs or pin in ("Q", "QN"):
                driver[net] = (name, pin)

    targets = {}
    for name in instances:
        found = re.match(r"\\normalize_rf_write_data\[(\d+)\]\$", name)
        if found and int(found.group(1)) < 20:
            targets[int(found.group(1))] = name
    if sorted(targets) != list(range(20)):
        raise SystemExit(f"found word register bits {sorted(targets)}, not 0 to 19")

    # the cone, back to register outputs
    cone = {}
    boundary = {}
    pending = [instances[name][1]["D"] for name in targets.values()]
    while pending:
        net = pending.pop()
        if net in cone or net in boundary:
            continue
        if net not in driver:
            raise SystemExit(f"net {net} in the cone has no driver")
        inst, pin = driver[net]
        cell, connections = instances[inst]
        if re.match(r"^(DFF|SDF|DHL|DLL|ICG)", cell):
            boundary[net] = (inst, pin)
            continue
        base = base_name(cell)
        if base not in functions or pin not in functions[base]:
            raise SystemExit(f"no function for {cell} pin {pin}")
        cone[net] = (inst, pin)
        pending.extend(connections[input_pin] for input_pin in inputs[base])

    count = 1 << 23
    index = np.arange(count, dtype=np.uint32)
    bits = [((index >> k) & 1).astype(bool) for k in range(23)]
    doubled = {"u": bits[0:11], "v": bits[11:22]}
    weightless = bits[22]

    values = {}
    for net, (inst, pin) in boundary.items():
        found = re.search(r"u_normalize\.doubled_target_([uv])\\?\[(\d+)\\?\]", inst)
        if found:
            value = doubled[found.group(1)][int(found.group(2))]
        elif re.search(r"u_normalize\.weightless\$", inst):
            value = weightless
        else:
            raise SystemExit(f"the cone reaches register {inst}")
        values[net] = ~value if pin == "QN" else value

    def evaluate(net):
        if net in values:
            return values[net]
        inst, pin = cone[net]
        cell, connections = instances[inst]
        base = base_name(cell)
        scope = {name: evaluate(connections[name]) for name in inputs[base]}
        expression = functions[base][pin].replace("!", " ~").replace("*", "&").replace("+", "|")
        values[net] = eval(expression, {}, scope)
        return values[net]

    def rule(channel):
        q2 = sum(doubled[channel][k].astype(np.int32) << k for k in range(11))
        if args.revision == "base":
            target = q2 >> 1
        elif args.revision == "round":
            target = np.clip((q2 + 1) >> 1, 64, 960)
        else:
            target = np.minimum(1023, (q2 + 1) >> 1)
        return np.where(weightless, 512, target)

    expected = {"u": rule("u"), "v": rule("v")}
    mismatches = []
    for bit, name in sorted(targets.items()):
        channel, position = ("u", bit) if bit < 10 else ("v", bit - 10)
        want = ((expected[channel] >> position) & 1).astype(bool)
        got = evaluate(instances[name][1]["D"])
        if not np.array_equal(want, got):
            wrong = np.flatnonzero(want != got)
            q2 = sum(doubled[channel][k][wrong[0]].astype(int) << k for k in range(11))
            mismatches.append(f"bit {bit} ({channel}{position}) wrong at {len(wrong)} of {count} values, "
                              f"first Q2 = {q2}, weightless = {int(weightless[wrong[0]])}")

    print(f"{args.netlist}: {len(cone)} cells from {len(boundary)} register outputs to 20 word bits, "
          f"{count} input values, revision {args.revision}")
    for line in mismatches:
        print(f"FAIL {line}")
    if mismatches:
        print(f"FAIL {len(mismatches)} of 20 bits")
        return 1
    print("PASS every bit equals the rule at every input value")
    return 0


if __name__ == "__main__":
    sys.exit(main())

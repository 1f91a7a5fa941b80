"""Hand-off files against the manifest, and ports and size of a level across its views."""
import os
import re
import sys

import liberty

level, folder, def_file = sys.argv[1:4]
failures = 0


def result(ok, text):
    global failures
    print(("PASS " if ok else "FAIL ") + text)
    failures += not ok


def differences(name, ports, other):
    """Ports missing from one side or of another direction, at most six named."""
    wrong = sorted(set(ports) ^ set(other)) + sorted(p for p in set(ports) & set(other) if ports[p] != other[p])
    return f"{len(ports)} {name} pins, {len(wrong)} differ from the netlist {' '.join(wrong[:6])}".rstrip()


# Files, each of the size that the manifest lists
views = [f"{level}{suffix}" for suffix in
         (".gds", ".lef", ".v", ".spef", "_func.sdc", "_shift.sdc")
         + tuple(f"_{corner}{kind}" for corner in ("SS", "TT", "FF") for kind in (".lib", ".latency"))]
listed = {}
try:
    with open(f"{folder}/MANIFEST") as handle:
        for line in handle:
            fields = line.split()
            if fields and not line.startswith("#"):
                listed[fields[0]] = int(fields[1])
except (OSError, ValueError, IndexError) as error:
    result(False, f"files: no readable MANIFEST in {folder}: {error}")
wrong = [name for name in views if name not in listed]
wrong += [name for name, size in listed.items()
          if not os.path.isfile(f"{folder}/{name}") or os.path.getsize(f"{folder}/{name}") != size]
result(listed and not wrong, f"files: {len(listed)} in MANIFEST, {len(views)} expected, "
       f"{len(wrong)} missing or of another size {' '.join(wrong)}".rstrip())

# Netlist ports, bit by bit
netlist = {}
try:
    with open(f"{folder}/{level}.v") as handle:
        module = re.search(r"^module %s\b(.*?)^endmodule" % re.escape(level), handle.read(), re.S | re.M)
    declarations = re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M)
except (OSError, AttributeError) as error:
    declarations = []
    result(False, f"netlist: no module {level} in {folder}/{level}.v: {error}")
for direction, high, low, names in declarations:
    for name in (n.strip() for n in names.split(",")):
        if high:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                netlist[f"{name}[{bit}]"] = direction
        else:
            netlist[name] = direction
result(len(netlist) > 0, f"netlist: {len(netlist)} ports of {level}")

# Timing model pins at SS, with the supply pins apart
supply = {"VDD", "VSS"}
model = {}
try:
    cells = [c for c in liberty.read(f"{folder}/{level}_SS.lib").find("cell") if c.args == [level]]
    for pin in liberty.pins(cells[0]):
        model[pin.args[0]] = pin.attributes.get("direction")
except (OSError, ValueError, IndexError) as error:
    result(False, f"model: no cell {level} in {folder}/{level}_SS.lib: {error}")
result(supply <= set(model), f"model supply pins {' '.join(sorted(supply & set(model)))}")
model = {name: direction for name, direction in model.items() if name not in supply}
result(model == netlist, "model: " + differences("SS model", model, netlist))

# Abstract pins and size
abstract = {}
uses = {}
size = None
try:
    with open(f"{folder}/{level}.lef") as handle:
        macro = re.search(r"^MACRO %s\s*$(.*?)^END %s\s*$" % (level, level), handle.read(), re.S | re.M).group(1)
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        abstract[name] = direction.group(1).lower() if direction else None
        uses[name] = use.group(1) if use else None
    size = tuple(float(v) for v in re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", macro, re.M).groups())
except (OSError, AttributeError) as error:
    result(False, f"abstract: no macro {level} with a size in {folder}/{level}.lef: {error}")
result(uses.get("VDD") == "POWER" and uses.get("VSS") == "GROUND",
       f"abstract supply pins VDD {uses.get('VDD')}, VSS {uses.get('VSS')}")
abstract = {name: direction for name, direction in abstract.items() if name not in supply}
result(abstract == netlist, "abstract: " + differences("LEF", abstract, netlist))

# Die of the database that the views come from
die = None
try:
    with open(def_file) as handle:
        units = None
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [tuple(map(int, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                die = ((max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units)
                break
except (OSError, TypeError, ValueError) as error:
    result(False, f"size: no die in {def_file}: {error}")
result(size is not None and size == die, f"size: LEF {size} um, die {die} um in {def_file}")

if failures:
    print(f"FAIL {failures} checks")
    sys.exit(1)
print("PASS every check")

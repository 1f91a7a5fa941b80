"""Report of the metal-only ECO of revision full: spares, ties, rewired and
released nets, router passes, and timing of start and result."""

import collections
import glob
import os
import re
import sys

folder, report = sys.argv[1:3]


def read(name):
    path = os.path.join(folder, name)
    if not os.path.exists(path):
        raise SystemExit(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def timing(name):
    values = {}
    for line in read(name).splitlines():
        key, _, value = line.partition(" ")
        values[key] = value
    return values


edit = read("eco_full_edit.rpt")
spares = re.findall(r"^  (spare_\S+)\s+(\S+)\s+\(([-\d.]+), ([-\d.]+)\) -> (\S+)$", edit, re.M)
free = re.search(r"^free spares\s+(\d+)", edit, re.M)
if not spares or not free:
    raise SystemExit("eco_full_edit.rpt has no spare list")
by_type = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", master) for _, master, _, _, _ in spares)
tied = re.findall(r"^  (\S+/\S+) (\S+)$", edit, re.M)

changed = read("eco_full_nets.txt").split()
released_path = os.path.join(folder, "eco_full_released.txt")
released = read("eco_full_released.txt").split() if os.path.exists(released_path) else []
passes = []
for path in sorted(glob.glob(os.path.join(folder, "eco_full_route_[0-9]*.txt"))):
    number = int(re.search(r"_(\d+)\.txt$", path).group(1))
    with open(path) as handle:
        text = handle.read()
    violations = int(re.search(r"^violations (\d+)", text, re.M).group(1))
    blocking = re.search(r"^blocking ?(.*)$", text, re.M).group(1).split()
    passes.append((number, violations, blocking))
if not passes or passes[-1][1] != 0:
    raise SystemExit("the last router pass is missing or not clean")

start = timing("timing_start.txt")
result = timing("timing_full.txt")
rows = [("setup WNS ss", "setup_wns_ss"), ("setup TNS ss", "setup_tns_ss"), ("setup WNS ff", "setup_wns_ff"),
        ("hold WNS ss", "hold_wns_ss"), ("hold WNS ff", "hold_wns_ff"), ("hold TNS ff", "hold_tns_ff"),
        ("word target bits, setup ss", "word_setup_ss"), ("word target bits, hold ff", "word_hold_ff")]

lines = ["Revision full on bgs_tile, metal-only ECO against the routed round tile", ""]
lines.append(f"spare gates taken      {len(spares)} of {free.group(1)} free "
             f"({', '.join(f'{kind} {count}' for kind, count in sorted(by_type.items()))})")
lines.append(f"inputs tied            {len(tied)}")
lines.append(f"nets rewired           {len(changed)}")
lines.append(f"held nets released     {len(released)}" + (f" ({' '.join(released)})" if released else ""))
lines.append(f"router passes          {len(passes)}")
for number, violations, blocking in passes:
    lines.append(f"  pass {number}: {violations} violations" +
                 (f", held nets in them: {' '.join(blocking)}" if blocking else ""))
lines.append("")
lines.append(f"{'spare gate':20s} {'master':24s} {'x (um)':>9s} {'y (um)':>9s}  output net")
for name, master, x, y, net in spares:
    lines.append(f"{name:20s} {master:24s} {float(x):9.3f} {float(y):9.3f}  {net}")
lines.append("")
lines.append("inputs tied to a spare tie's net")
for pin, net in tied:
    lines.append(f"  {pin:28s} {net}")
lines.append("")
lines.append("parasitics: extracted from copies of both databases with the vias' resistance in")
lines.append(f"{'timing (ns)':34s} {'round':>8s} {'full':>8s}")
lines.append("-" * 52)
for label, key in rows:
    if key not in start or key not in result:
        raise SystemExit(f"timing figure {key} is missing")
    lines.append(f"{label:34s} {start[key]:>8s} {result[key]:>8s}")
lines.append("")
lines.append("rewired nets: " + " ".join(changed))

with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines[:12]))

"""Bad copies of a metal-only ECO result's DEF for the ECO check's self-test."""

import os
import re
import sys

start_def, result_def, folder = sys.argv[1:4]

with open(result_def) as handle:
    text = handle.read()
with open(start_def) as handle:
    start_text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M).group(1))
row = re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;$", text, re.M)
site = int(row.group(1)) if row and int(row.group(1)) else round(0.054 * units)

components = text.index("\nCOMPONENTS ")
nets_start = text.index("\nNETS ")
nets_end = text.index("\nEND NETS", nets_start)


def write(name, content):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(content)


def in_start(name):
    return re.search(r"^    - " + re.escape(name) + " ", start_text, re.M) is not None


def replace(span, new):
    return text[:span[0]] + new + text[span[1]:]


placed = re.compile(r"^    - (\S+) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$", re.M)


def first_placed(accept):
    for found in placed.finditer(text, components):
        if accept(found.group(1), found.group(2)) and in_start(found.group(1)):
            return found
    raise SystemExit("no placed cell of that kind in both DEFs")


# unchanged, through the same writer
write("unchanged.def", text)

# one more component, beside a logic cell
cell = first_placed(lambda name, master: re.match(r"(NAND|NOR|AND|OR)\d", master))
name, master, x, y, orient = cell.groups()
count = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
line = f"COMPONENTS {int(count.group(1)) + 1} ;\n    - eco_selftest_cell {master} + PLACED ( {x} {y} ) {orient} ;"
write("added.def", replace(count.span(), line))

# a spare gate one site to the east
spare = first_placed(lambda name, master: name.startswith("spare_") and not master.startswith("TIE"))
spare_name, spare_master, x, y, orient = spare.groups()
write("spare_moved.def", replace(spare.span(), f"    - {spare_name} {spare_master} + PLACED ( {int(x) + site} {y} ) {orient} ;"))

# a logic cell in another threshold flavour
flavour = re.compile(r"_ASAP7_75t_(L|R|SL)$")
swap = {"L": "SL", "SL": "L", "R": "L"}
cell = first_placed(lambda name, master: not name.startswith("spare_") and flavour.search(master)
                    and re.match(r"(NAND|NOR|AND|OR|XOR|XNOR|AO|OA)\d", master))
name, master, x, y, orient = cell.groups()
other = flavour.sub(lambda found: "_ASAP7_75t_" + swap[found.group(1)], master)
write("resized.def", replace(cell.span(), f"    - {name} {other} + PLACED ( {x} {y} ) {orient} ;"))

# Nets end at the first line that ends in a semicolon, since wiring holds none.
net_entries = list(re.compile(r"^    - (\S+) ([^;]*);$", re.M).finditer(text, nets_start, nets_end))

# a clock net with its first wire point one site to the east
for entry in net_entries:
    if entry.group(1).startswith("clknet_") and "+ USE CLOCK" in entry.group(2):
        point = re.search(r"\+ ROUTED \S+ \( (-?\d+) ", entry.group(0))
        if point:
            break
else:
    raise SystemExit("no routed clknet_ net")
clock_net = entry.group(1)
start = entry.start() + point.start(1)
write("clock_wiring.def", replace((start, start + len(point.group(1))), str(int(point.group(1)) + site)))

# a free spare gate with one input moved from its tie net onto a signal net
ties = set(re.findall(r"^    - (\S+) TIE(?:LO|HI)\S* ", text[components:nets_start], re.M))


def pins_of(entry):
    return re.findall(r"\( (\S+) (\S+) \)", entry.group(2).partition("+ ROUTED")[0])


tie_entries = [entry for entry in net_entries if any(inst in ties for inst, _ in pins_of(entry))]
tie_names = {entry.group(1) for entry in tie_entries}
spare_nets = {}
for entry in net_entries:
    for inst, pin in pins_of(entry):
        if inst.startswith("spare_") and inst not in ties:
            spare_nets.setdefault(inst, []).append((entry, pin))
free = [inst for inst, found in spare_nets.items()
        if in_start(inst) and all(entry.group(1) in tie_names for entry, _ in found)]
if not free:
    raise SystemExit("no spare gate left with every connection on a tie net")
tie_entry, pin = spare_nets[free[0]][0]
signal = next(entry for entry in net_entries if entry.group(1) not in tie_names
              and "+ USE SIGNAL" in entry.group(2) and not entry.group(1).startswith("clknet_"))
connection = f" ( {free[0]} {pin} )"
tie_cut = tie_entry.start() + tie_entry.group(0).index(connection)
signal_cut = signal.start() + len(f"    - {signal.group(1)}")
if signal_cut < tie_cut:
    untied = (text[:signal_cut] + connection + text[signal_cut:tie_cut]
              + text[tie_cut + len(connection):])
else:
    untied = (text[:tie_cut] + text[tie_cut + len(connection):signal_cut] + connection
              + text[signal_cut:])
write("untied_input.def", untied)

print(f"bad copies of {result_def} in {folder}: eco_selftest_cell added, {spare_name} moved by {site}, "
      f"{name} to {other}, {clock_net} rewired, {free[0]} {pin} onto {signal.group(1)}")

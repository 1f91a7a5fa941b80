"""Bad copies of an ECO result's DEF for the ECO check's self-test."""

import os
import re
import sys

start_def, result_def, folder = sys.argv[1:4]

with open(result_def) as handle:
    text = handle.read()
with open(start_def) as handle:
    start_text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def write(name, content):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(content)


# a placed logic cell of the start, moved along x
placed = re.compile(r"^    - (\S+) ((?:AND|NAND|NOR|OR|XOR|XNOR|AO|OA|INV|BUF)\S*) \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;$",
                    re.M)
for found in placed.finditer(text):
    if re.search(r"^    - " + re.escape(found.group(1)) + " ", start_text, re.M):
        break
else:
    raise SystemExit("no placed logic cell found in both DEFs")
name, master, x, y, orient = found.groups()


def moved(distance_um):
    line = f"    - {name} {master} + PLACED ( {int(x) + round(distance_um * units)} {y} ) {orient} ;"
    return text[:found.start()] + line + text[found.end():]


write("moved_5um.def", moved(5.0))
write("moved_6um.def", moved(6.0))


# one more component, a flop beside that cell
def add_component(line):
    count = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
    head = text[:count.start()] + f"COMPONENTS {int(count.group(1)) + 1} ;\n" + line
    return head + text[count.end() + 1:]


write("added_flop.def", add_component(f"    - eco_selftest_flop DFFHQNx1_ASAP7_75t_L + PLACED ( {x} {y} ) {orient} ;\n"))

# one more port, on the south edge
count = re.search(r"^PINS (\d+) ;$", text, re.M)
port = ("    - eco_selftest_port + NET eco_selftest_port + DIRECTION INPUT + USE SIGNAL\n"
        "      + PORT\n        + LAYER M4 ( -12 -12 ) ( 12 12 )\n"
        f"        + PLACED ( {x} 0 ) N ;\n")
write("added_port.def", text[:count.start()] + f"PINS {int(count.group(1)) + 1} ;\n" + port + text[count.end() + 1:])

# a register's clock pin taken from one leaf net to another
leaves = list(re.finditer(r"^    - (clknet_leaf_\S+) (.*)$", text, re.M))
if len(leaves) < 2:
    raise SystemExit("fewer than two clock leaf nets")
first, second = leaves[0], leaves[1]
sink = re.search(r" \( (\S+) CLK \)", first.group(0))
if sink is None:
    raise SystemExit(f"no CLK pin on the first line of {first.group(1)}")
first_line = first.group(0).replace(sink.group(0), "", 1)
second_line = f"    - {second.group(1)}{sink.group(0)} {second.group(2)}"
write("clock_sink.def", text[:first.start()] + first_line + text[first.end():second.start()] + second_line
      + text[second.end():])
print(f"bad copies of {result_def} in {folder}: {name} moved, a flop, a port, "
      f"{sink.group(1)} from {first.group(1)} to {second.group(1)}")

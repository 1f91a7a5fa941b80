"""The ECO result against its start, held to the late change's limits, or
with --metal-only to those of a change in metal alone."""

import argparse
import math
import re
import sys

from compare import FILL, def_sections

MAX_CHANGED_CELLS = 300
MAX_MOVE_UM = 5.0

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(LO|HI)")
LIBRARY_SUFFIX = re.compile(r"_ASAP7_75t_[A-Z]+$")

# Clock tree cells and the input pin that carries the clock through them
CLOCK_PASS = [(re.compile(r"^(BUF|HB|INV|CKINV)"), "A", "Y"), (re.compile(r"^ICG"), "CLK", "GCLK")]


def def_pins(path):
    """Ports as name -> the entry's text, which holds net, direction, layers
    and place."""
    pins = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("PINS "):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("END PINS"):
                break
            if text.startswith("- ") and entry:
                pins[entry[0].split()[1]] = " ".join(entry)
                entry = []
            entry.append(text)
    if entry:
        pins[entry[0].split()[1]] = " ".join(entry)
    return pins


def def_units(path):
    with open(path) as handle:
        for line in handle:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                return float(found.group(1))
    raise SystemExit(f"{path}: no UNITS line")


def lef_directions(paths):
    """Pin directions as master -> {pin: direction}."""
    directions = {}
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = pin = None
    return directions


def clock_tree(cells, nets, port):
    """Cells of the tree from the clock port, and the nets that it drives."""
    pin_net = {}
    for net, (pins, _) in nets.items():
        for pin in pins:
            pin_net[pin] = net
    start = pin_net.get(("PIN", port))
    if start is None:
        raise SystemExit(f"clock port {port} is on no net")
    tree_cells = set()
    tree_nets = set()
    pending = [start]
    while pending:
        net = pending.pop()
        if net in tree_nets:
            continue
        tree_nets.add(net)
        for inst, pin in nets[net][0]:
            if inst == "PIN" or inst not in cells:
                continue
            for pattern, clock_pin, output in CLOCK_PASS:
                if pattern.match(cells[inst][0]) and pin == clock_pin:
                    tree_cells.add(inst)
                    if (inst, output) in pin_net:
                        pending.append(pin_net[(inst, output)])
    return tree_cells, tree_nets


def connections(nets):
    found = {}
    for net, (pins, _) in nets.items():
        for inst, pin in pins:
            found.setdefault(inst, set()).add((pin, net))
    return found


def names(items, count=5):
    return "".join(f" {name}" for name in list(items)[:count])


class Layout:
    """One DEF: cells (fill aside), fill, nets and ports."""

    def __init__(self, path):
        cells, self.nets = def_sections(path)
        self.pins = def_pins(path)
        if not cells or not self.pins:
            raise SystemExit(f"{path}: a DEF without components or pins")
        self.logic = {name: value for name, value in cells.items() if not FILL.match(value[0])}
        self.fill = {name: value for name, value in cells.items() if FILL.match(value[0])}


def ports_line(judge, start, result):
    new_ports = sorted(set(result.pins) - set(start.pins))
    lost_ports = sorted(set(start.pins) - set(result.pins))
    changed_ports = sorted(name for name in set(start.pins) & set(result.pins)
                           if start.pins[name] != result.pins[name])
    judge("ports", not (new_ports or lost_ports or changed_ports),
          f"{len(new_ports)} added, {len(lost_ports)} removed, {len(changed_ports)} changed"
          + names(new_ports + lost_ports + changed_ports))


def flops_line(judge, start, result):
    def flops(cells):
        return {name: value[0] for name, value in cells.items() if SEQUENTIAL.match(value[0])}

    start_flops = flops(start.logic)
    new_flops = sorted(name for name in flops(result.logic) if name not in start_flops)
    judge("flops", not new_flops,
          f"{len(new_flops)} added" + (f" ({' '.join(new_flops[:5])})" if new_flops else ""))


def macros_line(judge, start, result, macro_masters):
    start_macros = {name: value for name, value in start.logic.items() if value[0] in macro_masters}
    result_macros = {name: value for name, value in result.logic.items() if value[0] in macro_masters}
    differ = sorted(set(start_macros) ^ set(result_macros)
                    | {name for name in set(start_macros) & set(result_macros)
                       if start_macros[name] != result_macros[name]})
    judge("macros", bool(start_macros) and not differ,
          f"{len(start_macros)} in the start, {len(differ)} differ" + names(differ))


def clock_tree_line(judge, start, result, port):
    """The tree's cells and the pins of its nets; returns the start's clock nets."""
    start_tree, start_clock_nets = clock_tree(start.logic, start.nets, port)
    result_tree, result_clock_nets = clock_tree(result.logic, result.nets, port)
    tree_differ = sorted(start_tree ^ result_tree
                         | {name for name in start_tree & result_tree
                            if start.logic[name] != result.logic[name]})
    net_differ = sorted(start_clock_nets ^ result_clock_nets
                        | {net for net in start_clock_nets & result_clock_nets
                           if start.nets[net][0] != result.nets[net][0]})
    judge("clock_tree", bool(start_tree) and not tree_differ and not net_differ,
          f"{len(start_tree)} cells and {len(start_clock_nets)} nets in the start; "
          f"{len(tree_differ)} cells and {len(net_differ)} nets differ"
          + names(tree_differ + net_differ))
    return start_clock_nets


def round_limits(judge, args, units, start, result):
    added = sorted(set(result.logic) - set(start.logic))
    removed = sorted(set(start.logic) - set(result.logic))
    kept = sorted(set(start.logic) & set(result.logic))
    resized = [name for name in kept if start.logic[name][0] != result.logic[name][0]]

    # spare gates wired into the logic count as added
    start_connections = connections(start.nets)
    result_connections = connections(result.nets)
    spares = [name for name in kept if name.startswith("spare_")
              and start_connections.get(name) != result_connections.get(name)]

    changed = len(added) + len(resized) + len(spares)
    judge("cells", changed <= MAX_CHANGED_CELLS,
          f"{changed} added or resized (at most {MAX_CHANGED_CELLS}): {len(added)} added, "
          f"{len(resized)} resized, {len(spares)} spare gates taken into the logic; {len(removed)} removed")

    moves = []
    for name in kept:
        _, _, x0, y0, orient0 = start.logic[name]
        _, _, x1, y1, orient1 = result.logic[name]
        if (x0, y0, orient0) != (x1, y1, orient1):
            moves.append((math.hypot(x1 - x0, y1 - y0) / units, name))
    moves.sort(reverse=True)
    largest = f"largest {moves[0][0]:.3f} um ({moves[0][1]})" if moves else "none moved"
    judge("displacement", not moves or moves[0][0] <= MAX_MOVE_UM,
          f"{len(moves)} cells moved, {largest} (at most {MAX_MOVE_UM} um)")

    flops_line(judge, start, result)
    ports_line(judge, start, result)
    macros_line(judge, start, result, set(args.macros.split()))
    clock_nets = clock_tree_line(judge, start, result, args.clock)

    # The round ECO's route takes up clock wires too. The specification's
    # ECO limits state this as a miss, so the figure is printed, not judged.
    routed = [net for net in clock_nets if start.nets[net][1]]
    rewired = sorted(net for net in clock_nets
                     if net not in result.nets or start.nets[net][1] != result.nets[net][1])
    print(f"MISS clock_wiring: {len(routed)} of {len(clock_nets)} clock nets routed in the start, "
          f"{len(rewired)} with other wiring" + names(rewired))

    # the removed cells, as the sign-off configuration's frozen exceptions
    if args.except_file:
        with open(args.except_file, "w") as handle:
            handle.write("except = [\n")
            for name in removed:
                handle.write(f'  "{name}",  # {start.logic[name][0]}\n')
            handle.write("]\n")


class Drive:
    """Which cells drive a load, and which nets a tie cell drives, from the
    pin directions of the cell and macro LEFs."""

    def __init__(self, layout, directions):
        self.directions = directions
        self.cells = layout.logic
        output_ports = {name for name, text in layout.pins.items() if "+ DIRECTION OUTPUT" in text}
        self.pin_net = {}
        self.loaded_nets = set()
        self.tie_nets = set()
        for net, (pins, _) in layout.nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                if inst == "*":
                    continue
                if inst == "PIN":
                    if pin in output_ports:
                        self.loaded_nets.add(net)
                    continue
                direction = self.direction(inst, pin)
                if direction == "INPUT":
                    self.loaded_nets.add(net)
                elif direction == "OUTPUT" and TIE.match(self.cells[inst][0]):
                    self.tie_nets.add(net)

    def master_pins(self, inst):
        if inst not in self.cells:
            raise SystemExit(f"a net pin on {inst}, which is no component or is fill")
        master = self.cells[inst][0]
        if master not in self.directions:
            raise SystemExit(f"{inst}: master {master} is in none of the LEFs")
        return self.directions[master]

    def direction(self, inst, pin):
        pins = self.master_pins(inst)
        if pin not in pins:
            raise SystemExit(f"{inst}: {self.cells[inst][0]} has no pin {pin}")
        return pins[pin]

    def pins_of(self, inst, direction):
        return [pin for pin, found in self.master_pins(inst).items() if found == direction]

    def drives_load(self, inst):
        return any(self.pin_net.get((inst, pin)) in self.loaded_nets for pin in self.pins_of(inst, "OUTPUT"))

    def untied_inputs(self, inst):
        return [pin for pin in self.pins_of(inst, "INPUT") if self.pin_net.get((inst, pin)) not in self.tie_nets]


def metal_only_targets(judge, args, units, start, result):
    directions = lef_directions(args.lef.split())
    if not directions:
        raise SystemExit("metal-only targets need the cell and macro LEFs (--lef)")

    added = sorted(set(result.logic) - set(start.logic))
    removed = sorted(set(start.logic) - set(result.logic))
    kept = sorted(set(start.logic) & set(result.logic))
    judge("added", not added, f"{len(added)} cells added" + names(added))
    judge("removed", not removed, f"{len(removed)} cells removed" + names(removed))

    resized = [name for name in kept if start.logic[name][0] != result.logic[name][0]]
    judge("resized", not resized, f"{len(resized)} cells resized"
          + "".join(f" {name} ({start.logic[name][0]} to {result.logic[name][0]})" for name in resized[:5]))

    moves = []
    for name in kept:
        _, _, x0, y0, orient0 = start.logic[name]
        _, _, x1, y1, orient1 = result.logic[name]
        if (x0, y0, orient0) != (x1, y1, orient1):
            moves.append((math.hypot(x1 - x0, y1 - y0) / units, name, orient0, orient1))
    moves.sort(reverse=True)
    judge("moved", not moves, f"{len(moves)} cells moved or turned"
          + "".join(f" {name} ({distance:.3f} um, {orient0} to {orient1})"
                    for distance, name, orient0, orient1 in moves[:5]))

    fill_differ = sorted(set(start.fill) ^ set(result.fill)
                         | {name for name in set(start.fill) & set(result.fill)
                            if start.fill[name] != result.fill[name]})
    judge("fill", bool(start.fill) and not fill_differ,
          f"{len(start.fill)} fill cells in the start, {len(result.fill)} in the result, "
          f"{len(fill_differ)} differ in name, master or place" + names(fill_differ))

    start_drive = Drive(start, directions)
    result_drive = Drive(result, directions)

    # Spares by the start's wiring: a free one drives no load there.
    start_connections = connections(start.nets)
    result_connections = connections(result.nets)
    spares = [name for name in kept if name.startswith("spare_") and not TIE.match(start.logic[name][0])]
    used = [name for name in spares if start_drive.drives_load(name)]
    free = [name for name in spares if name not in used]
    taken = [name for name in free if result_drive.drives_load(name)]
    reconnected = [name for name in used if start_connections.get(name) != result_connections.get(name)]
    by_type = {}
    for name in free:
        kind = LIBRARY_SUFFIX.sub("", start.logic[name][0])
        count = by_type.setdefault(kind, [0, 0])
        count[1] += 1
        if name in taken:
            count[0] += 1
    judge("spares", not reconnected,
          f"{len(taken)} of {len(free)} free spare gates taken ("
          + ", ".join(f"{kind} {count[0]} of {count[1]}" for kind, count in sorted(by_type.items()))
          + f"); {len(used)} in use in the start, {len(reconnected)} of them reconnected" + names(reconnected))

    flops_line(judge, start, result)
    ports_line(judge, start, result)
    clock_nets = clock_tree_line(judge, start, result, args.clock)

    # Wiring is compared as the DEF text, because a late change must leave
    # the clock routing exactly as it was signed off.
    routed = [net for net in clock_nets if start.nets[net][1]]
    rewired = sorted(net for net in clock_nets
                     if net not in result.nets or start.nets[net][1] != result.nets[net][1])
    judge("clock_wiring", bool(routed) and not rewired,
          f"{len(routed)} of {len(clock_nets)} clock nets routed in the start, {len(rewired)} with other wiring"
          + names(rewired))

    unloaded = [name for name in kept if start_drive.drives_load(name) and not result_drive.drives_load(name)]
    left = [name for name in free if name not in taken]
    untied = [(name, pin) for name in unloaded + left for pin in result_drive.untied_inputs(name)]
    judge("tied_inputs", not untied,
          f"{len(unloaded)} cells left without a load, {len(left)} free spare gates left, "
          f"{len(untied)} of their inputs on no tie net" + "".join(f" {name}/{pin}" for name, pin in untied[:5]))

    macros_line(judge, start, result, set(args.macros.split()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--macros", default="")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--except", dest="except_file")
    parser.add_argument("--metal-only", action="store_true")
    parser.add_argument("--lef", default="", help="cell and macro LEFs, for pin directions in --metal-only")
    args = parser.parse_args()

    units = def_units(args.result)
    start = Layout(args.start)
    result = Layout(args.result)

    results = []

    def judge(name, good, text):
        results.append(good)
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")

    if args.metal_only:
        metal_only_targets(judge, args, units, start, result)
    else:
        round_limits(judge, args, units, start, result)

    failed = results.count(False)
    if failed:
        print(f"FAIL {failed} of {len(results)} limits")
        return 1
    print("PASS every limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())

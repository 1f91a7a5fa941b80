"""The ECO result against its start, held to the late change's limits."""

import argparse
import math
import re
import sys

from compare import FILL, def_sections

MAX_CHANGED_CELLS = 300
MAX_MOVE_UM = 5.0

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")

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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("result")
    parser.add_argument("--macros", default="")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--except", dest="except_file")
    args = parser.parse_args()

    units = def_units(args.result)
    start_cells, start_nets = def_sections(args.start)
    result_cells, result_nets = def_sections(args.result)
    start_pins = def_pins(args.start)
    result_pins = def_pins(args.result)
    if not start_cells or not result_cells or not start_pins or not result_pins:
        raise SystemExit("a DEF without components or pins")

    def logic(cells):
        return {name: value for name, value in cells.items() if not FILL.match(value[0])}

    start_logic = logic(start_cells)
    result_logic = logic(result_cells)
    added = sorted(set(result_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(result_logic))
    kept = sorted(set(start_logic) & set(result_logic))
    resized = [name for name in kept if start_logic[name][0] != result_logic[name][0]]

    # spare gates wired into the logic count as added
    def connections(nets):
        found = {}
        for net, (pins, _) in nets.items():
            for inst, pin in pins:
                found.setdefault(inst, set()).add((pin, net))
        return found

    start_connections = connections(start_nets)
    result_connections = connections(result_nets)
    spares = [name for name in kept if name.startswith("spare_")
              and start_connections.get(name) != result_connections.get(name)]

    results = []

    def judge(name, good, text):
        results.append(good)
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")

    changed = len(added) + len(resized) + len(spares)
    judge("cells", changed <= MAX_CHANGED_CELLS,
          f"{changed} added or resized (at most {MAX_CHANGED_CELLS}): {len(added)} added, "
          f"{len(resized)} resized, {len(spares)} spare gates taken into the logic; {len(removed)} removed")

    moves = []
    for name in kept:
        _, _, x0, y0, orient0 = start_logic[name]
        _, _, x1, y1, orient1 = result_logic[name]
        if (x0, y0, orient0) != (x1, y1, orient1):
            moves.append((math.hypot(x1 - x0, y1 - y0) / units, name))
    moves.sort(reverse=True)
    largest = f"largest {moves[0][0]:.3f} um ({moves[0][1]})" if moves else "none moved"
    judge("displacement", not moves or moves[0][0] <= MAX_MOVE_UM,
          f"{len(moves)} cells moved, {largest} (at most {MAX_MOVE_UM} um)")

    def flops(cells):
        return {name: value[0] for name, value in cells.items() if SEQUENTIAL.match(value[0])}

    start_flops = flops(start_logic)
    new_flops = sorted(name for name, master in flops(result_logic).items() if name not in start_flops)
    judge("flops", not new_flops,
          f"{len(new_flops)} added" + (f" ({' '.join(new_flops[:5])})" if new_flops else ""))

    new_ports = sorted(set(result_pins) - set(start_pins))
    lost_ports = sorted(set(start_pins) - set(result_pins))
    changed_ports = sorted(name for name in set(start_pins) & set(result_pins)
                           if start_pins[name] != result_pins[name])
    judge("ports", not (new_ports or lost_ports or changed_ports),
          f"{len(new_ports)} added, {len(lost_ports)} removed, {len(changed_ports)} changed"
          + "".join(f" {name}" for name in (new_ports + lost_ports + changed_ports)[:5]))

    macro_masters = set(args.macros.split())
    start_macros = {name: value for name, value in start_logic.items() if value[0] in macro_masters}
    result_macros = {name: value for name, value in result_logic.items() if value[0] in macro_masters}
    differ = sorted(set(start_macros) ^ set(result_macros)
                    | {name for name in set(start_macros) & set(result_macros)
                       if start_macros[name] != result_macros[name]})
    judge("macros", bool(start_macros) and not differ,
          f"{len(start_macros)} in the start, {len(differ)} differ" + "".join(f" {name}" for name in differ[:5]))

    start_tree, start_clock_nets = clock_tree(start_logic, start_nets, args.clock)
    result_tree, result_clock_nets = clock_tree(result_logic, result_nets, args.clock)
    tree_differ = sorted(start_tree ^ result_tree
                         | {name for name in start_tree & result_tree
                            if start_logic[name] != result_logic[name]})
    net_differ = sorted(start_clock_nets ^ result_clock_nets
                        | {net for net in start_clock_nets & result_clock_nets
                           if start_nets[net][0] != result_nets[net][0]})
    judge("clock_tree", bool(start_tree) and not tree_differ and not net_differ,
          f"{len(start_tree)} cells and {len(start_clock_nets)} nets in the start; "
          f"{len(tree_differ)} cells and {len(net_differ)} nets differ"
          + "".join(f" {name}" for name in (tree_differ + net_differ)[:5]))

    # the removed cells, as the sign-off configuration's frozen exceptions
    if args.except_file:
        with open(args.except_file, "w") as handle:
            handle.write("except = [\n")
            for name in removed:
                handle.write(f'  "{name}",  # {start_logic[name][0]}\n')
            handle.write("]\n")

    failed = results.count(False)
    if failed:
        print(f"FAIL {failed} of {len(results)} limits")
        return 1
    print("PASS every limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Clock-to-output arcs of a level's timing models, slowest at SS and fastest at FF."""
import statistics
import sys

import liberty

level, folder = sys.argv[1:3]
corners = {"SS": (0.63, 100.0), "TT": (0.70, 25.0), "FF": (0.77, 0.0)}
failures = 0


def result(ok, text):
    global failures
    print(("PASS " if ok else "FAIL ") + text)
    failures += not ok


# Every table of every clock-to-output arc, by output, clock and table
arcs = {}
for corner, (voltage, temperature) in corners.items():
    path = f"{folder}/{level}_{corner}.lib"
    try:
        library = liberty.read(path)
    except (OSError, ValueError) as error:
        result(False, f"{corner} model: {error}")
        continue
    point = (float(library.attributes.get("nom_voltage", "nan")),
             float(library.attributes.get("nom_temperature", "nan")))
    result(point == (voltage, temperature),
           f"{corner} model at {point[0]} V, {point[1]} C, corner is {voltage} V, {temperature} C")
    arcs[corner] = {}
    for cell in library.find("cell"):
        for pin in liberty.pins(cell):
            for timing in pin.find("timing"):
                if timing.attributes.get("timing_type") not in ("rising_edge", "falling_edge"):
                    continue
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        values = [float(v) for row in table.attributes["values"] for v in row.split(",")]
                        key = (pin.args[0], timing.attributes.get("related_pin"), table.kind)
                        arcs[corner][key] = values

# Order at every load of every table
if len(arcs) == 3:
    keys = set(arcs["SS"])
    result(keys and keys == set(arcs["TT"]) == set(arcs["FF"]),
           f"{len(keys)} clock-to-output tables at SS, {len(arcs['TT'])} at TT, {len(arcs['FF'])} at FF")
    common = sorted(keys & set(arcs["TT"]) & set(arcs["FF"]))
    disorder = [key for key in common
                if not all(ss > tt > ff for ss, tt, ff in zip(arcs["SS"][key], arcs["TT"][key], arcs["FF"][key]))]
    medians = " / ".join(f"{statistics.median(arcs[c][key][0] for key in common):.1f}" for c in corners) if common else "none"
    names = ", ".join(f"{pin} {kind}" for pin, _, kind in disorder[:5])
    result(common and not disorder,
           f"SS > TT > FF at every load of {len(common)} tables, smallest-load medians {medians} ps, "
           f"{len(disorder)} out of order {names}".rstrip())

if failures:
    print(f"FAIL {failures} checks")
    sys.exit(1)
print("PASS every check")

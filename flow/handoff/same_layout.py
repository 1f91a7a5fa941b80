"""Two GDS files compared as layouts, since the stream dates differ."""
import sys

import klayout.db as db

first, second = sys.argv[1:3]
layouts = []
for path in (first, second):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL layout: {path}: {error}")
        sys.exit(1)
    layouts.append(layout)

same = db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.Silent)
counts = ", ".join(f"{layout.cells()} cells in {path}" for layout, path in zip(layouts, (first, second)))
print(("PASS" if same else "FAIL") + f" layout: {'the same' if same else 'different'}, {counts}")
print("PASS every check" if same else "FAIL 1 checks")
sys.exit(0 if same else 1)

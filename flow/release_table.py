#!/usr/bin/env python3
"""Prints the main figures of sign-off runs as an RST table.

Usage: release_table.py build/signoff/NAME/report.json...
"""
import json
import sys


def slack_ps(figures, kind, corner):
    values = [value for name, value in figures.items()
              if name.startswith(f"{kind}_slack_") and name.endswith(f"_{corner}_ns")]
    if not values:
        raise SystemExit(f"no {kind} slack at {corner}")
    return f"{min(values) * 1000:+.2f} ps"


def figure(figures, name, form="{:,.0f}", scale=1.0):
    if name not in figures:
        return "not reported"
    return form.format(figures[name] * scale)


ROWS = [
    ("verdict", None),
    ("checks passed", None),
    ("placed cells", lambda f: figure(f, "placed_cells")),
    ("setup WNS, SS", lambda f: slack_ps(f, "setup", "SS")),
    ("hold WNS, FF", lambda f: slack_ps(f, "hold", "FF")),
    ("port skew", lambda f: figure(f, "port_skew_ns", "{:.1f} ps", 1000)),
    ("clock-pin slew", lambda f: figure(f, "clock_slew_ps", "{:.1f} ps")),
    ("static IR drop", lambda f: figure(f, "ir_drop_pct", "{:.2f}%")),
    ("router markers", lambda f: figure(f, "router_violations")),
    ("DRC violations", lambda f: figure(f, "drc_violations")),
    ("utilization", lambda f: figure(f, "utilisation_pct", "{:.1f}%")),
    ("wire length", lambda f: figure(f, "wire_length_um", "{:,.0f} um")),
    ("mutants caught", lambda f: figure(f, "mutants_percent", "{:.1f}%")),
    ("iteration", lambda f: figure(f, "bench_iteration_cycles", "{:,.0f} cycles")),
    ("slice latency", lambda f: figure(f, "bench_slice_latency_cycles", "{:.0f} cycles")),
]


def main():
    reports = [json.load(open(path)) for path in sys.argv[1:]]
    if not reports:
        raise SystemExit(__doc__)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - figure")
    for report in reports:
        print(f"     - {report['name']}")

    for label, read in ROWS:
        print(f"   * - {label}")
        for report in reports:
            checks = report["checks"].values()
            if label == "verdict":
                value = report["verdict"]
            elif label == "checks passed":
                statuses = [check["status"] for check in checks]
                value = f"{statuses.count('pass')} passed, {statuses.count('n/a')} n/a"
                others = len(statuses) - statuses.count("pass") - statuses.count("n/a")
                if others:
                    value += f", {others} not passed"
            else:
                value = read(report["figures"])
            print(f"     - {value}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Figures of one or more sign-off runs side by side: logic power and margins.

Usage: run_figures.py NAME=FOLDER ...
Each folder is a sign-off run's output (report.json). Figures that a run did
not make print as 'n/a'.
"""

import json
import sys


def figure(report, key):
    value = report.get("figures", {}).get(key)
    if isinstance(value, dict):
        value = value.get("value")
    return value


def main():
    rows = [("logic power mW", lambda r: figure(r, "power_mw") - figure(r, "macro_power_mw")),
            ("power mW", lambda r: figure(r, "power_mw")),
            ("macro power mW", lambda r: figure(r, "macro_power_mw")),
            ("clock power mW", lambda r: figure(r, "clock_power_mw")),
            ("sequential mW", lambda r: figure(r, "sequential_power_mw")),
            ("combinational mW", lambda r: figure(r, "combinational_power_mw")),
            ("leakage mW", lambda r: figure(r, "leakage_power_mw")),
            ("setup SS ps", lambda r: 1e3 * figure(r, "setup_slack_func_SS_ns")),
            ("hold ps", lambda r: 1e3 * figure(r, "hold_slack_ns")),
            ("setup shift SS ps", lambda r: 1e3 * figure(r, "setup_slack_shift_SS_ns")),
            ("ir drop pct", lambda r: figure(r, "ir_drop_pct")),
            ("clock latency ns", lambda r: figure(r, "clock_latency_ns")),
            ("clock slew ps", lambda r: figure(r, "clock_slew_ps"))]
    runs = []
    for arg in sys.argv[1:]:
        name, _, folder = arg.partition("=")
        runs.append((name, json.load(open(f"{folder}/report.json"))))
    print(f"{'figure':<20}" + "".join(f"{name:>12}" for name, _ in runs))
    for label, get in rows:
        cells = []
        for _, report in runs:
            try:
                cells.append(f"{get(report):12.2f}")
            except (TypeError, KeyError):
                cells.append(f"{'n/a':>12}")
        print(f"{label:<20}" + "".join(cells))


if __name__ == "__main__":
    main()

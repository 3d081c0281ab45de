#!/usr/bin/env python3
# ==============================================================
# unit_table.py
# Size table of the trellis unit syntheses
# ==============================================================
"""Reads the logs of the unit runs in one folder and prints the figures
of each unit and C, with the 16 ACS units summed. A missing run or an
unread figure fails."""

import pathlib
import re
import sys

CONTEXTS = (2, 3, 4)
STATES = range(16)
UNITS = ("tq_state_file", "tq_branch_cost", "tq_terminal_cost")

FIGURES = {
    "cells": re.compile(r"^cells (\d+)$", re.M),
    "registers": re.compile(r"^registers (\d+)$", re.M),
    "area": re.compile(r"^area ([\d.]+)$", re.M),
}
ESTIMATE = re.compile(r"FLOW-040\].* is (met with|missed by) ([\d.]+) ns")


def read_run(path):
    if not path.is_file():
        sys.exit(f"units: FAIL, no log {path}")
    text = path.read_text()
    run = {}
    for name, pattern in FIGURES.items():
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"units: FAIL, {name} not read from {path}")
        run[name] = float(found[0])
    estimate = ESTIMATE.findall(text)
    if len(estimate) != 1:
        sys.exit(f"units: FAIL, estimated slack not read from {path}")
    sign = 1.0 if estimate[0][0] == "met with" else -1.0
    run["slack"] = sign * float(estimate[0][1])
    return run


def main():
    folder = pathlib.Path(sys.argv[1])
    rows = {}
    for contexts in CONTEXTS:
        for unit in UNITS:
            rows[(unit, contexts)] = read_run(folder / f"{unit}-c{contexts}.log")
        runs = [read_run(folder / f"tq_acs-c{contexts}-s{state}.log") for state in STATES]
        rows[("tq_acs", contexts)] = {
            "cells": sum(run["cells"] for run in runs),
            "registers": sum(run["registers"] for run in runs),
            "area": sum(run["area"] for run in runs),
            "slack": min(run["slack"] for run in runs),
        }

    def line(label, values):
        print(f"{label:<44}" + "".join(f"{value:>12}" for value in values))

    def figure(unit, name, contexts):
        if unit == "core":
            return rows[("tq_state_file", contexts)][name] + rows[("tq_acs", contexts)][name]
        return rows[(unit, contexts)][name]

    line("Unit", [f"C = {contexts}" for contexts in CONTEXTS])
    table = (
        ("State file, flip-flops", "tq_state_file", "registers"),
        ("State file, cells", "tq_state_file", "cells"),
        ("State file and 16 ACS units, flip-flops", "core", "registers"),
        ("State file and 16 ACS units, cells", "core", "cells"),
        ("Branch-cost unit, cells", "tq_branch_cost", "cells"),
        ("Terminal-cost unit, cells", "tq_terminal_cost", "cells"),
    )
    for label, unit, name in table:
        line(label, [f"{figure(unit, name, contexts):,.0f}" for contexts in CONTEXTS])
    for label, unit in (("State file", "tq_state_file"), ("16 ACS units", "tq_acs"),
                        ("Branch-cost unit", "tq_branch_cost"), ("Terminal-cost unit", "tq_terminal_cost")):
        line(f"{label}, area (um2)", [f"{figure(unit, 'area', contexts):,.0f}" for contexts in CONTEXTS])
        line(f"{label}, estimated slack (ns)", [f"{figure(unit, 'slack', contexts):+.3f}" for contexts in CONTEXTS])


if __name__ == "__main__":
    main()

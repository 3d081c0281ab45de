#!/usr/bin/env python3
# ==============================================================
# sram_budgets.py
# SRAM clock offsets and path budgets from Liberty
# ==============================================================
"""Prints the tables of the back-end document's SRAM clock plan.

Usage: sram_budgets.py PERIOD SRAM_LIB_DIR CELL_LIB_DIR

The read time, input setup and hold of each SRAM type come from the
kit's Liberty at the slow and fast corners, read at the stated clock
and data slews by bilinear interpolation of the tables. The early
offset printed leaves out the derate on the clock branches, which
depends on the branches as built.
"""

import re
import sys
from pathlib import Path

TYPES = ["256x32", "256x64", "256x48"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
CELL_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# Plan figures (back-end document, section 11)
CLOCK_SLEWS = [0.19, 0.35, 0.60]
DATA_SLEW = 0.20
READ_LOAD = 0.010
SETUP_UNCERTAINTY = 0.2
DERATE = 0.05
CAPTURE_CLOCK_SLEW = 0.15


def block(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced Liberty block")


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def table(body, name):
    match = re.search(name + r"\s*\([^)]*\)\s*\{", body)
    if not match:
        raise ValueError(f"no {name} table")
    text = block(body, match.start())
    index_1 = numbers(re.search(r"index_1\s*\(([^)]*)\)", text).group(1))
    index_2_match = re.search(r"index_2\s*\(([^)]*)\)", text)
    values = numbers(re.search(r"values\s*\((.*?)\)\s*;", text, re.S).group(1))
    if not index_2_match:
        return index_1, None, values
    index_2 = numbers(index_2_match.group(1))
    rows = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, rows


def interpolate(axis, value):
    for left in range(len(axis) - 1):
        if value <= axis[left + 1] or left == len(axis) - 2:
            share = (value - axis[left]) / (axis[left + 1] - axis[left])
            return left, share
    raise ValueError("empty axis")


def lookup(tab, first, second):
    index_1, index_2, rows = tab
    row, row_share = interpolate(index_1, first)
    column, column_share = interpolate(index_2, second)
    top = rows[row][column] * (1 - column_share) + rows[row][column + 1] * column_share
    bottom = rows[row + 1][column] * (1 - column_share) + rows[row + 1][column + 1] * column_share
    return top * (1 - row_share) + bottom * row_share


def pin_block(text, pin):
    match = re.search(r"pin\s*\(\s*" + re.escape(pin) + r"\s*\)\s*\{", text)
    if not match:
        raise ValueError(f"no pin {pin}")
    return block(text, match.start())


def timings(body, kind):
    found = []
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        text = block(body, match.start())
        if re.search(r"timing_type\s*:\s*\"?" + kind + r"\b", text):
            found.append(text)
    if not found:
        raise ValueError(f"no {kind} arc")
    return found


def read_time(text, clock_slew):
    match = re.search(r"bus\s*\(\s*A_DOUT\s*\)\s*\{", text)
    arc = timings(block(text, match.start()), "rising_edge")[0]
    return max(lookup(table(arc, name), clock_slew, READ_LOAD) for name in ("cell_rise", "cell_fall"))


def constraint(text, pin, kind, clock_slew):
    match = re.search(r"bus\s*\(\s*" + pin + r"\s*\)\s*\{", text)
    body = block(text, match.start()) if match else pin_block(text, pin)
    return max(lookup(table(arc, side), clock_slew, DATA_SLEW)
               for arc in timings(body, kind) for side in ("rise_constraint", "fall_constraint"))


def read_slew(text):
    match = re.search(r"bus\s*\(\s*A_DOUT\s*\)\s*\{", text)
    body = block(text, match.start())
    slews = []
    for name in ("rise_transition", "fall_transition"):
        index_1, _, values = table(body, name)
        at, share = interpolate(index_1, READ_LOAD)
        slews.append(values[at] * (1 - share) + values[at + 1] * share)
    return max(slews)


def flop_setup(cell_dir, corner, data_slew):
    """Setup of the capture flop's D pin; its tables take the data slew
    first and the clock slew second."""
    text = Path(cell_dir, f"sg13g2_stdcell_{CELL_CORNERS[corner]}.lib").read_text()
    match = re.search(r"cell\s*\(\s*\"?sg13g2_sdfrbpq_1\"?\s*\)\s*\{", text)
    cell = block(text, match.start())
    arcs = timings(pin_block(cell, "D"), "setup_rising")
    return max(lookup(table(arc, side), data_slew, CAPTURE_CLOCK_SLEW)
               for arc in arcs for side in ("rise_constraint", "fall_constraint"))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    period = float(sys.argv[1])
    sram_dir, cell_dir = sys.argv[2], sys.argv[3]
    lib = {}
    for sram in TYPES:
        for corner, suffix in CORNERS.items():
            lib[sram, corner] = Path(sram_dir, f"RM_IHPSG13_1P_{sram}_c2_bm_bist_{suffix}.lib").read_text()

    # The early offset needed before the derate on the clock branches,
    # which the flow adds from the branches as built.
    print(f"period {period:.3f} ns, read data into {READ_LOAD * 1000:.0f} fF, "
          f"capture flop sg13g2_sdfrbpq_1 at {CAPTURE_CLOCK_SLEW} ns of clock slew")
    print()
    print(f"{'SRAM':8} {'A_CLK slew':>10} {'read':>7} {'read+5%':>8} {'D slew':>7} {'setup':>6} {'offset':>7}")
    for sram in TYPES:
        data_slew = read_slew(lib[sram, "slow"])
        setup = flop_setup(cell_dir, "slow", data_slew)
        for slew in CLOCK_SLEWS:
            read = read_time(lib[sram, "slow"], slew)
            early = (1 + DERATE) * read + setup + SETUP_UNCERTAINTY - period
            print(f"{sram:8} {slew:10.2f} {read:7.3f} {(1 + DERATE) * read:8.3f} {data_slew:7.3f} {setup:6.3f} {early:7.3f}")
    print()
    print(f"{'SRAM':8} {'corner':6} {'pins':10} {'setup':>7} {'hold':>7}")
    for sram in TYPES:
        for corner in CORNERS:
            for pins in ("A_ADDR", "A_DIN", "A_MEN", "A_WEN", "A_REN", "A_BIST_ADDR", "A_BIST_DIN",
                         "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_EN"):
                if pins == "A_BIST_EN":
                    continue
                setup = constraint(lib[sram, corner], pins, "setup_rising", CLOCK_SLEWS[0])
                hold = constraint(lib[sram, corner], pins, "hold_rising", CLOCK_SLEWS[0])
                print(f"{sram:8} {corner:6} {pins:10} {setup:7.3f} {hold:7.3f}")
    print()
    print("fast read at 0.19 ns A_CLK slew: " + ", ".join(
        f"{sram} {read_time(lib[sram, 'fast'], CLOCK_SLEWS[0]):.3f}" for sram in TYPES))


if __name__ == "__main__":
    main()

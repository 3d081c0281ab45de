#!/usr/bin/env python3
# ==============================================================
# unit_registers.py
# Flip-flop count of each unit in a netlist
# ==============================================================
"""Count the flip-flops of each unit of wigton_tq in a gate netlist.

A flip-flop is counted for the unit whose instance name begins its
hierarchical name. With --registers, each register of a unit is also
counted, its bit and generate indices removed.

Usage: unit_registers.py NETLIST [--registers]
"""

import collections
import re
import sys

UNITS = [
    ("Input buffer", r"u_input_buffer$"),
    ("Branch-cost unit", r"u_branch_cost$"),
    ("State file", r"u_state_file$"),
    ("ACS units", r"g_acs\[\d+\]$"),
    ("Terminal-cost unit", r"u_terminal_cost$"),
    ("Traceback", r"u_traceback$"),
    ("Output formatter", r"u_output_format$"),
    ("AHB-Lite slave", r"u_ahb_slave$"),
    ("BIST access", r"u_bist$"),
    ("SRAM wrappers", r"u_(coef_bank|surv_bank)_\d$|u_line_buffer$|u_token_table$"),
    ("Reset synchronizer", r"u_reset_sync$"),
]

FLIP_FLOP = re.compile(r"^\s*(sg13g2_(?:dfrbp|sdf)\w*)\s+(\\\S+|\w+)\s*\(", re.M)


def unit_of(name):
    top = name.lstrip("\\").split(".")[0]
    for unit, pattern in UNITS:
        if re.match(pattern, top):
            return unit
    return "Top level"


def register_of(name):
    register = name.lstrip("\\").split("$")[0]
    register = re.sub(r"\\?\[\d+\\?\]", "", register)
    return re.sub(r"^g_acs\.", "g_acs[*].", register)


def main():
    arguments = [argument for argument in sys.argv[1:] if argument != "--registers"]
    if len(arguments) != 1:
        sys.exit(__doc__)
    with open(arguments[0]) as handle:
        netlist = handle.read()

    units = collections.Counter()
    registers = collections.Counter()
    for match in FLIP_FLOP.finditer(netlist):
        name = match.group(2)
        unit = unit_of(name)
        units[unit] += 1
        registers[(unit, register_of(name))] += 1

    for unit, _ in UNITS + [("Top level", None)]:
        if units[unit]:
            print(f"{unit:<20}  {units[unit]:>6,}")
    print(f"{'Total':<20}  {sum(units.values()):>6,}")

    if "--registers" in sys.argv:
        print()
        for (unit, register), count in sorted(registers.items()):
            print(f"{unit:<20}  {register:<48}  {count:>6,}")


if __name__ == "__main__":
    main()

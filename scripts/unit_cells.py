#!/usr/bin/env python3
# ==============================================================
# unit_cells.py
# Synthesized cells of each unit in a netlist
# ==============================================================
"""Count the synthesized cells of each unit of wigton_tq in a gate netlist.

A named cell is counted for the unit whose instance name begins its
name, as in unit_registers.py. Synthesis gives most logic cells made-up
names (_038730_), and such a cell is counted for the unit of the net it
drives, where that net has a name from the RTL, and otherwise for the
unit that most of the registers and named cells behind its output
belong to. The SRAMs are left out.

With two netlists, the counts of both and their difference are listed.

Usage: unit_cells.py NETLIST [NETLIST]
"""

import collections
import re
import sys

from unit_registers import UNITS, unit_of

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
KINDS = ["Flip-flops", "Clock gates", "Ties", "Buffers", "Inverters", "Logic"]


def kind_of(master):
    if re.match(r"sg13g2_(dfrbp|sdf|dllr|dlhq)", master):
        return "Flip-flops"
    if re.match(r"sg13g2_s?lgcp", master):
        return "Clock gates"
    if master.startswith("sg13g2_tie"):
        return "Ties"
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return "Buffers"
    if master.startswith("sg13g2_inv"):
        return "Inverters"
    return "Logic"


def net_unit(net):
    name = net.strip().lstrip("\\")
    if "." not in name:
        return None
    unit = unit_of(name)
    return None if unit == "Top level" else unit


def count(path):
    with open(path) as handle:
        netlist = handle.read()

    # Cells with their drives and loads
    cells = {}
    loads = collections.defaultdict(list)
    for match in INSTANCE.finditer(netlist):
        master, name, body = match.groups()
        if master.startswith("RM_"):
            continue
        outputs = []
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS:
                outputs.append(net)
            else:
                loads[net].append(name)
        cells[name] = (master, outputs)

    # Units of the named cells, then of the made-up ones by what they drive
    units = {}
    for name in cells:
        unit = unit_of(name)
        if unit != "Top level":
            units[name] = unit

    def reached(name, seen):
        if name in units:
            return collections.Counter({units[name]: 1})
        if name in seen:
            return collections.Counter()
        seen.add(name)
        found = collections.Counter()
        for net in cells[name][1]:
            unit = net_unit(net)
            if unit:
                return collections.Counter({unit: 1})
            for load in loads.get(net, []):
                found.update(reached(load, seen))
        return found

    sys.setrecursionlimit(100000)
    for name in cells:
        if name not in units:
            found = reached(name, set())
            units[name] = found.most_common(1)[0][0] if found else "Top level"

    table = collections.Counter()
    for name, (master, _) in cells.items():
        table[(units[name], kind_of(master))] += 1
    return table


def main():
    paths = sys.argv[1:]
    if len(paths) not in (1, 2):
        sys.exit(__doc__)
    tables = [count(path) for path in paths]
    names = [unit for unit, _ in UNITS] + ["Top level"]

    if len(tables) == 1:
        print(f"{'Unit':<20}" + "".join(f"{kind:>13}" for kind in KINDS) + f"{'Total':>9}")
        for unit in names + ["Total"]:
            row = [sum(count for (name, kind), count in tables[0].items()
                       if kind == wanted and unit in (name, "Total")) for wanted in KINDS]
            print(f"{unit:<20}" + "".join(f"{value:>13,}" for value in row) + f"{sum(row):>9,}")
        return

    print(f"{'Unit':<20}{'First':>9}{'Second':>9}{'Change':>8}  Change by kind")
    for unit in names + ["Total"]:
        sums = []
        changes = []
        for wanted in KINDS:
            values = [sum(count for (name, kind), count in table.items()
                          if kind == wanted and unit in (name, "Total")) for table in tables]
            sums.append(values)
            if values[1] != values[0]:
                changes.append(f"{wanted.lower()} {values[1] - values[0]:+d}")
        first = sum(values[0] for values in sums)
        second = sum(values[1] for values in sums)
        print(f"{unit:<20}{first:>9,}{second:>9,}{second - first:>+8,}  {', '.join(changes)}")


if __name__ == "__main__":
    main()

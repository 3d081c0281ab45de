#!/usr/bin/env python3
# ==============================================================
# power_breakdown.py
# Power of a layout by unit and by kind, from the sign-off run
# ==============================================================
"""Break the power of a sign-off run down by unit and by kind.

Inputs are the files that the sign-off command leaves in its folder:
power/instances.tsv (the power of each instance), activity/activity.tcl
(the toggle rate and duty of each pin on the workload run) and
layout/final.v (the netlist, for the clock tree).

Kinds:
  clock tree        buffers and inverters between a clock port and the
                    clock pins, with the switching of every clock net
  clock gates       the gating cells, with the switching of their outputs
  register clock    the internal power of each flip-flop that its clock
                    pin draws
  register data     the rest of each flip-flop's power: the internal
                    power that data and output changes draw, and the
                    switching of its output net
  combinational     every other cell, with the switching of its outputs
  SRAM              the six SRAM macros

Internal power per clock-pin edge is not in the table, so it is fitted
for each flip-flop cell by least squares over all its instances:
internal = e_clk * clock-pin toggles + e_q * output toggles + e_d * data
toggles. The clock part is e_clk times the toggle rate of its clock pin.

A clock cell counts for the unit whose flip-flops it drives; one that
drives the flip-flops of several units counts as "Clock root".

Usage: power_breakdown.py SIGNOFF_RUN_FOLDER [--registers N] [--check]
With --check, the script fails if the kinds do not add up to the total
of the table within 0.1%, or if a pin that it needs has no activity.
"""

import argparse
import collections
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_registers import UNITS, unit_of  # noqa: E402

FLOP = re.compile(r"^sg13g2_(s?dfrbp\w*|sdf\w*|dllrq\w*|dlhq\w*)$")
GATE = re.compile(r"^sg13g2_(s?lgcp\w*)$")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv)\w*$")
SRAM = re.compile(r"^RM_IHPSG13")
CLOCK_PORTS = ("clk", "hclk")
CLOCK_HZ = {"clk": 148.5e6, "hclk": 100.0e6}
OUTPUT_PINS = {"X", "Y", "GCLK", "Q", "Q_N", "L_HI", "L_LO"}
KINDS = ["clock tree", "clock gates", "register clock", "register data",
         "combinational", "SRAM"]


def read_table(path):
    rows = {}
    with open(path) as handle:
        head = handle.readline().rstrip("\n").split("\t")
        if head[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_breakdown: unknown head in {path}: {head}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: unparsed line in {path}: {line!r}")
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("foreach {objects setter}"):
                break
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"power_breakdown: unparsed line in {path}: {line!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            activity[name] = (float(match.group(2)), float(match.group(3)))
        else:
            sys.exit(f"power_breakdown: {path} ends before its setter loop")
    return activity


INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def clean(name):
    return name.strip().lstrip("\\")


def read_netlist(path):
    cells = {}
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("wire", "input", "output", "assign", "inout"):
            continue
        cells[clean(name)] = (cell, {pin: clean(net) for pin, net in PIN.findall(pins)})
    return cells


def clock_cells(cells):
    """Cells of each clock's tree, and the clock of each flip-flop and SRAM."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    tree = {}
    sinks = {}
    for port in CLOCK_PORTS:
        nets = [port]
        while nets:
            net = nets.pop()
            for name, pin in loads[net]:
                cell, pins = cells[name]
                if FLOP.match(cell) or SRAM.match(cell):
                    if pin in ("CLK", "GATE_N", "A_CLK", "A_BIST_CLK"):
                        sinks[name] = port
                elif GATE.match(cell) and pin == "CLK":
                    tree[name] = port
                    nets.append(pins["GCLK"])
                elif CLOCK_CELL.match(cell) and pin == "A":
                    tree[name] = port
                    nets.append(pins["Y"] if "Y" in pins else pins["X"])
    return tree, sinks


def downstream_units(cells, tree):
    """The units of the flip-flops and SRAMs behind each clock cell."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    outputs = {}
    for name in tree:
        pins = cells[name][1]
        outputs[name] = pins.get("GCLK") or pins.get("X") or pins.get("Y")
    memo = {}
    visiting = set()
    for root in tree:
        stack = [(root, False)]
        while stack:
            name, done = stack.pop()
            if name in memo:
                continue
            if not done and name in visiting:
                sys.exit(f"power_breakdown: the clock tree loops through {name}")
            visiting.add(name)
            behind = [load for load in loads[outputs[name]] if load in tree]
            if done:
                found = set()
                for load in loads[outputs[name]]:
                    found |= memo.get(load, set()) if load in tree else {unit_of(load)}
                memo[name] = found
                continue
            stack.append((name, True))
            stack.extend((load, False) for load in behind if load not in memo)
    return memo


def logic_units(cells, tree):
    """The unit of each logic cell: that of the flip-flops or SRAMs that
    its output reaches first, by majority, found by passes from the
    registers backwards."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].append(name)
    unit = {}
    for name, (cell, pins) in cells.items():
        if FLOP.match(cell) or SRAM.match(cell):
            unit[name] = unit_of(name)
    logic = [n for n, (c, p) in cells.items() if n not in unit and n not in tree]
    for _ in range(64):
        changed = False
        for name in logic:
            if name in unit:
                continue
            pins = cells[name][1]
            votes = collections.Counter(unit[load] for net in (pins.get(o) for o in OUTPUT_PINS) if net
                                        for load in loads[net] if load in unit)
            if votes:
                unit[name] = votes.most_common(1)[0][0]
                changed = True
        if not changed:
            break
    return unit


def fit_clock_energy(rows, activity, flops):
    """Energy per clock-pin toggle of each flip-flop cell, by least squares."""
    by_cell = collections.defaultdict(list)
    for name in flops:
        by_cell[rows[name][0]].append(name)
    energy = {}
    for cell, names in by_cell.items():
        x = numpy.array([[activity[f"{n}.CLK"][0], activity[f"{n}.Q"][0], activity[f"{n}.D"][0]]
                         for n in names])
        y = numpy.array([rows[n][1] for n in names])
        if len(names) >= 20:
            coef, *_ = numpy.linalg.lstsq(x, y, rcond=None)
            energy[cell] = max(coef[0], 0.0)
        else:
            energy[cell] = None
    fitted = [e for e in energy.values() if e is not None]
    for cell in energy:
        if energy[cell] is None:
            energy[cell] = numpy.median(fitted)
    return energy


def register_group(name):
    group = name.split("$")[0]
    group = re.sub(r"\[\d+\]", "[]", group)
    return re.sub(r"^g_acs\[\]\.", "g_acs[*].", group)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run")
    parser.add_argument("--registers", type=int, default=30)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--held", action="store_true")
    parser.add_argument("--clk-mhz", type=float, default=148.5)
    options = parser.parse_args()
    CLOCK_HZ["clk"] = options.clk_mhz * 1e6
    run = options.run
    top_n = options.registers
    rows = read_table(os.path.join(run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(run, "activity", "activity.tcl"))
    cells = read_netlist(os.path.join(run, "layout", "final.v"))
    tree, sinks = clock_cells(cells)
    tree_units = downstream_units(cells, tree)
    logic_unit = logic_units(cells, tree)

    flops = [n for n, r in rows.items() if FLOP.match(r[0])]
    missing = [f"{n}.{p}" for n in flops for p in ("CLK", "Q", "D") if f"{n}.{p}" not in activity]
    if missing:
        sys.exit(f"power_breakdown: {len(missing)} flip-flop pins have no activity, first {missing[0]}")
    energy = fit_clock_energy(rows, activity, flops)

    table = collections.defaultdict(float)    # (unit, kind) -> W
    kinds = collections.defaultdict(float)
    groups = {}
    total = 0.0
    for name, (cell, internal, switching, leakage, power) in rows.items():
        total += power
        if name in tree:
            kind = "clock gates" if GATE.match(cell) else "clock tree"
            found = tree_units[name]
            unit = next(iter(found)) if len(found) == 1 else "Clock root"
            table[(unit, kind)] += power
            kinds[kind] += power
            continue
        unit = unit_of(name)
        if FLOP.match(cell):
            clock_rate = activity[f"{name}.CLK"][0]
            clock_part = energy[cell] * clock_rate
            table[(unit, "register clock")] += clock_part
            table[(unit, "register data")] += power - clock_part
            kinds["register clock"] += clock_part
            kinds["register data"] += power - clock_part
            port = sinks.get(name, "clk")
            cycle_rate = CLOCK_HZ[port]
            group = groups.setdefault((unit, register_group(name)), {
                "bits": 0, "clock_w": 0.0, "power_w": 0.0, "edges": 0.0, "q": 0.0, "rate": cycle_rate})
            group["bits"] += 1
            group["clock_w"] += clock_part
            group["power_w"] += power
            group["edges"] += clock_rate / 2 / cycle_rate
            group["q"] += activity[f"{name}.Q"][0] / cycle_rate
        elif SRAM.match(cell):
            table[(unit, "SRAM")] += power
            kinds["SRAM"] += power
        else:
            unit = logic_unit.get(name, "Top level")
            table[(unit, "combinational")] += power
            kinds["combinational"] += power

    mw = 1e3
    units = [u for u, _ in UNITS] + ["Top level", "Clock root"]
    print(f"Power by unit and kind, mW ({run})")
    print()
    head = f"{'Unit':<20}" + "".join(f"{k:>16}" for k in KINDS) + f"{'Total':>10}"
    print(head)
    for unit in units:
        values = [table[(unit, k)] * mw for k in KINDS]
        if sum(values) == 0:
            continue
        print(f"{unit:<20}" + "".join(f"{v:>16.2f}" for v in values) + f"{sum(values):>10.2f}")
    print(f"{'Total':<20}" + "".join(f"{kinds[k] * mw:>16.2f}" for k in KINDS)
          + f"{sum(kinds.values()) * mw:>10.2f}")
    print()
    print(f"Table total {total * mw:.3f} mW; energy per clock-pin toggle, fJ: "
          + ", ".join(f"{c} {e * 1e15:.2f}" for c, e in sorted(energy.items())))
    print()

    print(f"Registers by clock-pin power: bits, clock-pin mW, total mW, clock edges a cycle, "
          f"output toggles a cycle (per bit), top {top_n}")
    print()
    ranked = sorted(groups.items(), key=lambda item: -item[1]["clock_w"])
    for (unit, group), g in ranked[:top_n]:
        print(f"{unit:<20} {group:<56} {g['bits']:>5} {g['clock_w'] * mw:>7.3f} {g['power_w'] * mw:>7.3f}"
              f" {g['edges'] / g['bits']:>6.3f} {g['q'] / g['bits']:>7.4f}")
    print()

    full = [(k, g) for k, g in groups.items() if g["edges"] / g["bits"] > 0.95]
    held = [(k, g) for k, g in full if g["q"] / g["bits"] < 0.1]
    if options.held:
        print("Every register clocked on every cycle that changes on fewer than 1 cycle in 10")
        for (unit, group), g in sorted(held, key=lambda item: -item[1]["clock_w"]):
            print(f"  {unit:<20} {group:<56} {g['bits']:>5} {g['clock_w'] * mw:>7.3f} "
                  f"{g['q'] / g['bits']:>7.4f}")
        print()
    print(f"Flip-flops clocked on every cycle: {sum(g['bits'] for _, g in full)}, "
          f"{sum(g['clock_w'] for _, g in full) * mw:.2f} mW at their clock pins; of these, "
          f"{sum(g['bits'] for _, g in held)} change on fewer than 1 cycle in 10, "
          f"{sum(g['clock_w'] for _, g in held) * mw:.2f} mW")
    print()

    gates = sorted((n for n in tree if GATE.match(cells[n][0])))
    print(f"Clock gates: {len(gates)}; clock buffers and inverters: "
          f"{sum(1 for n in tree if not GATE.match(cells[n][0]))}")
    open_share = collections.defaultdict(list)
    for name in gates:
        port = tree[name]
        rate = activity.get(f"{name}.GCLK", (None,))[0]
        if rate is None:
            sys.exit(f"power_breakdown: no activity for {name}.GCLK")
        open_share[unit_of(name)].append(rate / 2 / CLOCK_HZ[port])
    for unit, shares in sorted(open_share.items()):
        print(f"  {unit:<20} {len(shares):>4} gates, open on {numpy.mean(shares) * 100:5.1f}% of cycles on average")
    print()

    print("SRAMs: power mW, enable duty, clock edges a cycle")
    for name, (cell, *_rest, power) in sorted(rows.items()):
        if SRAM.match(cell):
            men = activity.get(f"{name}.A_MEN", (0, float("nan")))[1]
            clk = activity.get(f"{name}.A_CLK", (float("nan"),))[0] / 2 / CLOCK_HZ["clk"]
            print(f"  {name:<24} {cell:<34} {power * mw:6.3f} {men:6.3f} {clk:6.3f}")

    if options.check:
        if abs(sum(kinds.values()) - total) > 1e-3 * total:
            sys.exit("power_breakdown: the kinds do not add up to the table's total")


if __name__ == "__main__":
    main()

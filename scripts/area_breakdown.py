#!/usr/bin/env python3
# ==============================================================
# area_breakdown.py
# Cell area of a layout by kind and unit
# ==============================================================
"""Break the cell area of a wigton_tq layout down by kind and by unit.

The area of a cell is its LEF SIZE. Fill cells and the SRAM macros are
left out, which gives the cell area of the targets check and sign-off.

A cell named from the RTL counts for its unit. A cell with a made-up
name counts for the unit of the net that it drives, where that net has
a name from the RTL, and otherwise for the unit that most of the named
cells after its output belong to, or else most of those before its
inputs. A clock tree cell counts for the unit of the registers and
macros that it clocks, or as "Clock tree, shared" when these belong to
several units. Spare cells stand in a column of their own, because the
clusters are sited among the registers of every unit alike and each
serves all those within reach, so no unit owns a cluster.

Usage: area_breakdown.py DEF --lef CELL_LEF [--lef LEF]... [--rst]
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_registers import UNITS, unit_of  # noqa: E402

# --------------------------------------------------------------
# Kinds
# --------------------------------------------------------------
# The first rule that matches a cell gives its kind. A rule tests the
# instance name, the master, and whether the cell drives a clock net
# (USE CLOCK), each only where given.
BUFFER = r"sg13g2_(buf|inv)_"
REPAIR = r"(rebuffer|fanout|load_slew|max_cap|split|wire|input|output|port_buffer)\d"
REBUILT = r"remap\d"
CLOCK_NAMES = r"(clkbuf_|clk_trunk_|port_skew_|clock_gate_drive|eco_gate_buffer)"

RULES = [
    ("Spare cells",          r"spare_",                     None,                        False),
    ("SRAM clock chain",     r"sram_clock_",                None,                        False),
    ("Clock tree",           CLOCK_NAMES,                   None,                        False),
    ("Clock tree",           None,                          BUFFER,                      True),
    ("Clock gates",          None,                          r"sg13g2_s?lgcp_",           False),
    ("Scan flip-flops",      None,                          r"sg13g2_sdf",               False),
    ("Other flip-flops",     None,                          r"sg13g2_(df|dlh|dll)",      False),
    ("Scan buffers",         r"scan_(en|in|out)_buffer_",   None,                        False),
    ("Hold delay cells",     r"hold\d",                     None,                        False),
    ("Repair buffers",       REPAIR,                        r"sg13g2_(buf|inv|dlygate)", False),
    ("Logic",                REBUILT,                       BUFFER,                      False),
    ("Synthesis buffers",    None,                          BUFFER,                      False),
    ("Hold delay cells",     None,                          r"sg13g2_dlygate",           False),
    ("Tie cells",            None,                          r"sg13g2_tie(hi|lo)$",       False),
    ("Tap cells",            r"(TAP|PHY)_",                 None,                        False),
    ("Antenna diodes",       None,                          r"sg13g2_antennanp$",        False),
    ("Logic",                None,                          None,                        False),
]
KINDS = ["Spare cells", "SRAM clock chain", "Clock tree", "Clock gates", "Scan flip-flops",
         "Other flip-flops", "Scan buffers", "Hold delay cells", "Repair buffers",
         "Synthesis buffers", "Tie cells", "Tap cells", "Antenna diodes", "Logic"]
LABELS = {
    "Other flip-flops": "Other flip-flops and latches",
    "Scan buffers": "Scan enable and port buffers",
    "Repair buffers": "Buffers added by repair",
    "Synthesis buffers": "Buffers from synthesis",
}
CLOCK_KINDS = {"Clock tree", "SRAM clock chain"}

FILL = re.compile(r"sg13g2_(fill|decap)_")
SHARED = "Clock tree, shared"
SPARES = "Spare clusters"
TOP = "Top level"
COLUMNS = [unit for unit, _ in UNITS] + [TOP, SHARED, SPARES]


def fail(message):
    sys.exit(f"area_breakdown: FAIL {message}")


def plain(name):
    return name.replace("\\", "")


# --------------------------------------------------------------
# LEF
# --------------------------------------------------------------
# Areas are kept in nm2 as integers, so that the sums are exact.
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        found = 0
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, re.M)
            if not size or not kind:
                fail(f"{path}: {name} has no SIZE or CLASS")
            outputs = set()
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                if re.search(r"^\s*DIRECTION\s+OUTPUT\b", pin_body, re.M):
                    outputs.add(pin)
            width, height = (round(float(value) * 1000) for value in size.groups())
            masters[name] = (width * height, kind.group(1).split()[0], outputs)
            found += 1
        if not found:
            fail(f"{path} holds no MACRO")
    return masters


# --------------------------------------------------------------
# DEF
# --------------------------------------------------------------
def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    declared, body = section(text, "COMPONENTS", path)
    cells = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.fullmatch(r"- (\S+) (\S+)( \+ .*)?", statement)
        if not match:
            fail(f"unparsed component in {path}: {statement[:80]}")
        name, master = plain(match.group(1)), match.group(2)
        if master not in masters:
            fail(f"{name} is a {master}, which no LEF given holds")
        cells[name] = master
    if len(cells) != declared:
        fail(f"{len(cells)} components read from {path}, {declared} declared")

    # Connections stand between the net's name and its first option.
    declared, body = section(text, "NETS", path)
    nets = {}
    for statement in body.split(";"):
        head, _, options = statement.partition(" + ")
        words = head.split(None, 2)
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            fail(f"unparsed net in {path}: {' '.join(words)[:80]}")
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", words[2] if len(words) > 2 else "")
        pins = [(plain(cell), pin) for cell, pin in connections]
        clock = re.search(r"\+\s*USE\s+CLOCK\b", " + " + options) is not None
        nets[plain(words[1])] = (pins, clock)
    if len(nets) != declared:
        fail(f"{len(nets)} nets read from {path}, {declared} declared")
    return cells, nets


# --------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------
class Layout:
    def __init__(self, cells, nets, masters):
        self.cells = cells
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.clock_nets = set()
        for net, (pins, clock) in nets.items():
            if clock:
                self.clock_nets.add(net)
            for cell, pin in pins:
                if cell == "PIN":
                    continue
                if cell not in cells:
                    fail(f"net {net} connects {cell}, which is no component")
                if pin in masters[cells[cell]][2]:
                    self.outputs[cell].append(net)
                    self.drivers[net].append(cell)
                else:
                    self.inputs[cell].append(net)
                    self.loads[net].append(cell)

    def drives_clock(self, cell):
        return any(net in self.clock_nets for net in self.outputs[cell])


def net_unit(net):
    if "." not in net:
        return None
    unit = unit_of(net)
    return None if unit == TOP else unit


def kind_of(name, master, layout):
    for kind, name_rule, master_rule, clock in RULES:
        if name_rule and not re.match(name_rule, name):
            continue
        if master_rule and not re.match(master_rule, master):
            continue
        if clock and not layout.drives_clock(name):
            continue
        return kind
    return "Logic"


# --------------------------------------------------------------
# Units
# --------------------------------------------------------------
# Named cells are reached through made-up ones, forward along outputs
# and loads or back along inputs and drivers. A made-up cell that
# drives or reads a net named from the RTL stops the walk there. A
# cell without outputs (an antenna diode) walks forward from the nets
# on its inputs.
def reached(start, layout, named, forward):
    found = collections.Counter()
    seen = {start}
    stack = [start]
    while stack:
        cell = stack.pop()
        nets = layout.outputs[cell] if forward else layout.inputs[cell]
        if forward and cell == start and not nets:
            nets = layout.inputs[cell]
        units = [unit for unit in map(net_unit, nets) if unit]
        if units:
            found[units[0]] += 1
            continue
        for net in nets:
            for other in (layout.loads[net] if forward else layout.drivers[net]):
                if other in named:
                    found[named[other]] += 1
                elif other not in seen:
                    seen.add(other)
                    stack.append(other)
    return found


def clock_sinks(cell, layout, kinds, units, memo):
    if cell not in memo:
        memo[cell] = set()
        sinks = set()
        for net in layout.outputs[cell]:
            for load in layout.loads[net]:
                if kinds.get(load) in CLOCK_KINDS:
                    sinks |= clock_sinks(load, layout, kinds, units, memo)
                elif units.get(load, SPARES) not in (SPARES, TOP):
                    sinks.add(units[load])
        memo[cell] = sinks
    return memo[cell]


def assign_units(layout, kinds, macros):
    named = {}
    for name in list(kinds) + list(macros):
        unit = unit_of(name)
        if unit != TOP:
            named[name] = unit

    units = {}
    for name, kind in kinds.items():
        if kind == "Spare cells":
            units[name] = SPARES
        elif name in named:
            units[name] = named[name]

    searched = collections.Counter()
    for name, kind in kinds.items():
        if name in units or kind in CLOCK_KINDS:
            continue
        found = reached(name, layout, named, True)
        if not found:
            found = reached(name, layout, named, False)
            searched["back"] += 1
        units[name] = found.most_common(1)[0][0] if found else TOP

    clocked = {**units, **{name: named[name] for name in macros if name in named}}
    memo = {}
    for name, kind in kinds.items():
        if kind in CLOCK_KINDS:
            sinks = clock_sinks(name, layout, kinds, clocked, memo)
            units[name] = next(iter(sinks)) if len(sinks) == 1 else SHARED if sinks else TOP
    return units, searched["back"]


# --------------------------------------------------------------
# Tables
# --------------------------------------------------------------
def um2(area):
    return f"{area / 1e6:,.1f}" if area else "0"


def two_lines(title):
    words = title.split()
    if len(words) < 2:
        return [title, ""]
    cut = min(range(1, len(words)),
              key=lambda i: max(len(" ".join(words[:i])), len(" ".join(words[i:]))))
    return [" ".join(words[:cut]), " ".join(words[cut:])]


def render(head, rows, rst):
    columns = list(zip(*([line for line in zip(*map(two_lines, head))] + rows)))
    widths = [max(len(value) for value in column) for column in columns]
    lines = []
    rule = "  ".join("=" * width for width in widths)

    # Docutils reads a cell indented below its first line as a quote,
    # so the RST table is set flush left.
    def line(values):
        cells = [values[0].ljust(widths[0])]
        for value, width in zip(values[1:], widths[1:]):
            cells.append(value.ljust(width) if rst else value.rjust(width))
        return "  ".join(cells).rstrip()

    if rst:
        lines.append(rule)
    for header in zip(*map(two_lines, head)):
        lines.append(line(header))
    lines.append(rule if rst else "  ".join("-" * width for width in widths))
    for row in rows[:-2]:
        lines.append(line(row))
    if not rst:
        lines.append("  ".join("-" * width for width in widths))
    for row in rows[-2:]:
        lines.append(line(row))
    if rst:
        lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cell area of a wigton_tq layout by kind and unit.")
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells or macros")
    parser.add_argument("--rst", action="store_true", help="print the table for an RST document")
    arguments = parser.parse_args()

    masters = read_lef(arguments.lef)
    cells, nets = read_def(arguments.layout, masters)
    layout = Layout(cells, nets, masters)

    # Cells counted
    fill = {name for name, master in cells.items() if FILL.match(master)}
    macros = {name for name, master in cells.items() if masters[master][1] == "BLOCK"}
    counted = {name: master for name, master in cells.items() if name not in fill and name not in macros}
    kinds = {name: kind_of(name, master, layout) for name, master in counted.items()}
    units, back = assign_units(layout, kinds, macros)

    area = collections.Counter()
    count = collections.Counter()
    for name, master in counted.items():
        area[(kinds[name], units[name])] += masters[master][0]
        count[(kinds[name], units[name])] += 1

    total = (sum(masters[master][0] for master in cells.values())
             - sum(masters[cells[name]][0] for name in fill | macros))
    if sum(area.values()) != total or sum(count.values()) != len(counted):
        fail(f"the table holds {um2(sum(area.values()))} um2 in {sum(count.values())} cells, "
             f"the layout {um2(total)} um2 in {len(counted)}")

    # Kind by unit
    columns = [unit for unit in COLUMNS if any(unit == cell_unit for _, cell_unit in count)]
    head = ["Kind"] + columns + ["Total", "Cells"]
    rows = []
    for kind in KINDS:
        values = [area[(kind, unit)] for unit in columns]
        cells_of_kind = sum(count[(kind, unit)] for unit in columns)
        rows.append([LABELS.get(kind, kind)] + [um2(value) for value in values]
                    + [um2(sum(values)), f"{cells_of_kind:,}"])
    rows.append(["Total"] + [um2(sum(area[(kind, unit)] for kind in KINDS)) for unit in columns]
                + [um2(total), f"{len(counted):,}"])
    rows.append(["Cells"] + [f"{sum(count[(kind, unit)] for kind in KINDS):,}" for unit in columns]
                + [f"{len(counted):,}", ""])

    name = os.path.basename(arguments.layout)
    if not arguments.rst:
        print(f"Cell area of {name} by kind and unit, um2")
        print()
    print(render(head, rows, arguments.rst))
    if arguments.rst:
        return

    # Notes
    def area_of(names):
        return um2(sum(masters[counted[name]][0] for name in names))

    def listed(names):
        names = sorted(names)
        return f" ({', '.join(names[:4])}{', ...' if len(names) > 4 else ''})" if names else ""

    print()
    logic = [cell for cell in counted if kinds[cell] == "Logic"]
    rebuilt = [cell for cell in logic if re.match(REBUILT, cell)]
    rebuilt_buffers = [cell for cell in rebuilt if re.match(BUFFER, counted[cell])]
    print(f"Logic rebuilt by the router (remap*): {area_of(rebuilt)} um2 of {area_of(logic)} um2, "
          f"{len(rebuilt):,} cells, of them {len(rebuilt_buffers):,} buffers and inverters "
          f"with {area_of(rebuilt_buffers)} um2")

    by_net = [cell for cell in counted if kinds[cell] == "Clock tree" and not re.match(CLOCK_NAMES, cell)]
    print(f"Clock tree cells found only as drivers of clock nets: {len(by_net)}{listed(by_net)}")
    others = collections.Counter(LABELS.get(kinds[cell], kinds[cell]).lower() for cell in counted
                                 if kinds[cell] not in CLOCK_KINDS and layout.drives_clock(cell))
    print("Other cells that drive clock nets: "
          + (", ".join(f"{number} {kind}" for kind, number in others.items()) or "none"))

    print(f"Made-up names placed by their inputs, no named cell after them: {back:,}")
    alone = [cell for cell in counted if units[cell] == TOP]
    print(f"Cells without a unit (Top level): {len(alone):,}{listed(alone)}")
    print(f"Left out: {len(fill):,} fill cells with {um2(sum(masters[cells[c]][0] for c in fill))} um2, "
          f"{len(macros)} SRAM macros with {um2(sum(masters[cells[c]][0] for c in macros))} um2")
    print(f"Total cell area {um2(total)} um2 in {len(counted):,} cells, equal to the sum of the table")

if __name__ == "__main__":
    main()

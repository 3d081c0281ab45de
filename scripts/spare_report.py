#!/usr/bin/env python3
# ==============================================================
# spare_report.py
# Spare cells of a layout by unit and kind
# ==============================================================
"""Report the spare cells of a wigton_tq layout.

Reads the DEF, the flow's spare settings and the cell LEF, and prints
the spares of each kind, those that a metal-only change has used and
those left, the largest distance from a register to the nearest
cluster that holds a flip-flop, and for each unit the spares of each
kind within reach of its registers. Gives the REVISION value that the
tie cells drive.

Fails when the spares placed near a unit, used or not, fall short of
what the settings ask for, when the REVISION tie cells are missing,
apart or give another value than --revision, or when an input cannot
be read. A unit whose spares left fall short only because a change
used some is reported, not failed.

Usage: spare_report.py DEF SETTINGS.tcl --lef CELLS.lef [--revision HEX]
"""

import argparse
import collections
import fnmatch
import math
import re
import subprocess
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from unit_registers import UNITS  # noqa: E402

COMPONENT = re.compile(
    r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE = re.compile(r"^spare_(\d{3})_(\w+?)_(\d+)$")
TIE_NET = re.compile(r"^spare_\d{3}_low_\d+$")
REVISION_NET = re.compile(r"\.u_revision\.g_bit\[(\d)\]\.value_net$")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_|^sg13g2_antennanp$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")

# Columns of the tables by unit, as the specification groups the mix
GROUPS = [
    ("Flops",  re.compile(r"dfrbp")),
    ("MUX2",   re.compile(r"mux2")),
    ("XOR",    re.compile(r"xn?or2")),
    ("Logic",  re.compile(r"nand|nor|inv|a21oi|o21ai")),
    ("Buffer", re.compile(r"buf_")),
    ("Delay",  re.compile(r"dlygate")),
    ("Tie",    re.compile(r"tie")),
]

TCL_DUMP = r"""
source [lindex $argv 0]
foreach name {spare_reach spare_needs scan_twins} {
    puts "$name\t[string map {"\n" " "} [set $name]]"
}
"""


def fail(message):
    print(f"spares: FAIL {message}")
    sys.exit(1)


# --------------------------------------------------------------
# Inputs
# --------------------------------------------------------------
def settings(path):
    result = subprocess.run(["tclsh", "/dev/stdin", path], input=TCL_DUMP,
                            capture_output=True, text=True)
    if result.returncode:
        fail(f"cannot read {path}: {result.stderr.strip()}")
    values = dict(line.split("\t", 1) for line in result.stdout.splitlines())
    for name in ("spare_reach", "spare_needs", "scan_twins"):
        if name not in values:
            fail(f"{path} does not set {name}")
    return values


def tcl_list(text):
    result = subprocess.run(["tclsh", "/dev/stdin"], capture_output=True, text=True,
                            input="foreach item {%s} { puts $item }" % text)
    if result.returncode:
        fail(f"cannot parse a Tcl list: {result.stderr.strip()}")
    return result.stdout.splitlines()


def read_lef(path):
    """Signal pins of each cell, with True for an output."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    pins = {}
    for macro, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
        pins[macro] = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
            if re.search(r"\bUSE\s+(POWER|GROUND)\b", pin_body):
                continue
            direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
            pins[macro][pin] = bool(direction and direction.group(1) == "OUTPUT")
    if not pins:
        fail(f"{path} has no cells")
    return pins


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    body = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not body:
        fail(f"{path} has no UNITS or COMPONENTS section")
    scale = int(units.group(1))
    cells = []
    for statement in body.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(" " + statement + " X")
        if not match:
            fail(f"unparsed component: {statement[:80]}")
        name, master = plain(match.group(1)), match.group(2)
        cells.append((name, master, int(match.group(4)) / scale, int(match.group(5)) / scale))
    if len(cells) != int(body.group(1)):
        fail(f"{len(cells)} components read, {body.group(1)} declared")

    regions = {}
    block = re.search(r"^REGIONS \d+ ;\n(.*?)^END REGIONS", text, re.M | re.S)
    for statement in (block.group(1).split(";") if block else []):
        words = statement.split()
        if not words:
            continue
        boxes = [tuple(int(v) / scale for v in box)
                 for box in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
        if words[0] != "-" or not boxes:
            fail(f"unparsed region: {' '.join(words)[:80]}")
        regions[words[1]] = boxes

    # Connections stand between the net's name and its first option.
    nets = {}
    block = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
    if not block:
        fail(f"{path} has no NETS section")
    for statement in block.group(2).split(";"):
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0].split(None, 2)
        if not head:
            continue
        if head[0] != "-" or len(head) < 2:
            fail(f"unparsed net: {' '.join(head)[:80]}")
        nets[plain(head[1])] = [(plain(cell), pin) for cell, pin in CONNECTION.findall(head[2] if len(head) > 2 else "")]
    if len(nets) != int(block.group(1)):
        fail(f"{len(nets)} nets read, {block.group(1)} declared")
    return cells, regions, nets


# --------------------------------------------------------------
# Spares used
# --------------------------------------------------------------
# A spare is used when an output drives a net other than a spare tie
# net that only spares are on, or when an input has left its tie net.
def use_of(name, master, pins, pin_nets, nets):
    if master not in pins:
        fail(f"{name} is a {master}, which the cell LEF lacks")
    for pin, output in sorted(pins[master].items()):
        net = pin_nets.get((name, pin))
        if output:
            if net is None:
                continue
            if TIE_NET.match(net) and all(cell.startswith("spare_") for cell, _ in nets[net]):
                continue
            return f"{pin} drives {net}"
        if net is None:
            return f"{pin} is open"
        if not TIE_NET.match(net):
            return f"{pin} is on {net}"
    return None


# --------------------------------------------------------------
# REVISION
# --------------------------------------------------------------
def revision_of(cells, nets, pin_nets, pins):
    revision = {name: (master, x, y) for name, master, x, y in cells if ".u_revision." in name}
    if len(revision) != 16:
        fail(f"{len(revision)} REVISION tie cells, not 16")
    for name, (master, x, y) in sorted(revision.items()):
        if not name.endswith(".u_value"):
            continue
        other = revision.get(name[:-len("u_value")] + "u_other")
        if other is None or other[2] != y or abs(other[1] - x) > 5.0:
            fail(f"REVISION cells of {name} are not side by side")

    value, drivers = 0, {}
    bit_nets = {int(match.group(1)): net for net in nets for match in [REVISION_NET.search(net)] if match}
    for bit in range(8):
        if bit not in bit_nets:
            fail(f"no net of REVISION bit {bit}")
        found = [cell for cell, pin in nets[bit_nets[bit]] if cell in revision and pins[revision[cell][0]].get(pin)]
        if len(found) != 1:
            fail(f"{bit_nets[bit]} has {len(found)} REVISION drivers")
        driver = found[0]
        if revision[driver][0] == "sg13g2_tiehi":
            value |= 1 << bit
        elif revision[driver][0] != "sg13g2_tielo":
            fail(f"{driver} is a {revision[driver][0]}, not a tie cell")
        drivers[bit] = driver

        # The cell of the other value must drive nothing.
        prefix = bit_nets[bit][:-len("value_net")]
        for cell in revision:
            if not cell.startswith(prefix) or cell == driver:
                continue
            for pin, output in pins[revision[cell][0]].items():
                net = pin_nets.get((cell, pin))
                if output and net is not None and len(nets[net]) > 1:
                    fail(f"{cell}, beside the driver of REVISION bit {bit}, drives {net}")
    return value, drivers, revision


def bit_ranges(bits):
    groups, start = [], None
    for bit in sorted(bits) + [None]:
        if start is not None and bit != previous + 1:
            groups.append(f"bit {start}" if start == previous else f"bits {start} to {previous}")
            start = None
        if start is None:
            start = bit
        previous = bit
    return ", ".join(groups)


# --------------------------------------------------------------
# Report
# --------------------------------------------------------------
def unit_of(name):
    top = name.split(".")[0]
    for unit, pattern in UNITS:
        if re.match(pattern, top):
            return unit
    return None


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a wigton_tq layout.")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("settings", help="flow settings with spare_reach, spare_needs and scan_twins")
    parser.add_argument("--lef", required=True, help="cell LEF, for the pins of each kind")
    parser.add_argument("--revision", help="REVISION that the tie cells must give, in hex")
    arguments = parser.parse_args()
    expected = None
    if arguments.revision is not None:
        try:
            expected = int(arguments.revision, 16)
        except ValueError:
            fail(f"--revision {arguments.revision!r} is not a hex number")

    raw = settings(arguments.settings)
    reach = float(raw["spare_reach"])
    flop_masters = set(tcl_list(raw["scan_twins"]))
    needs = tcl_list(raw["spare_needs"])
    pins = read_lef(arguments.lef)
    cells, regions, nets = read_def(arguments.layout)
    pin_nets = {connection: net for net, connections in nets.items() for connection in connections}

    counted = [cell for cell in cells if not NOT_COUNTED.match(cell[1])]
    spares = [cell for cell in counted if cell[0].startswith("spare_")]
    if not spares:
        fail("no spare cells in the layout")
    registers = [cell for cell in counted if cell[1] in flop_masters and not cell[0].startswith("spare_")]

    # Clusters
    clusters = collections.defaultdict(list)
    for name, master, x, y in spares:
        match = SPARE.match(name)
        if not match:
            fail(f"spare {name} has no cluster in its name")
        clusters[match.group(1)].append((master, x, y))
    sites = {}
    for index, members in clusters.items():
        sites[index] = (sum(m[1] for m in members) / len(members),
                        sum(m[2] for m in members) / len(members))
    spread = max(math.hypot(m[1] - sites[i][0], m[2] - sites[i][1])
                 for i, members in clusters.items() for m in members)

    if "trellis_core" not in regions:
        fail("the layout has no trellis_core region")
    inside = sum(1 for sx, sy in sites.values()
                 if any(x0 <= sx <= x1 and y0 <= sy <= y1 for x0, y0, x1, y1 in regions["trellis_core"]))

    uses = {name: use_of(name, master, pins, pin_nets, nets) for name, master, _, _ in spares}
    left = [cell for cell in spares if uses[cell[0]] is None]
    used = [cell for cell in spares if uses[cell[0]] is not None]

    kinds = collections.Counter(master for _, master, _, _ in spares)
    kinds_used = collections.Counter(master for _, master, _, _ in used)
    print(f"spares: {len(spares)} spare cells in {len(clusters)} clusters, "
          f"{100.0 * len(spares) / len(counted):.2f}% of {len(counted)} placed cells")
    print(f"spares: {len(used)} used, {len(left)} left")
    print(f"spares: {inside} clusters lie inside the trellis region")
    print(f"spares: cells lie at most {spread:.1f} um from their cluster's centre")
    print(f"spares:   {'kind':22s} {'placed':>6s} {'used':>6s} {'left':>6s}")
    for master, count in sorted(kinds.items()):
        print(f"spares:   {master:22s} {count:6d} {kinds_used[master]:6d} {count - kinds_used[master]:6d}")
    for name, master, x, y in sorted(used):
        print(f"spares: used {name} ({master}) at ({x:.2f}, {y:.2f}) um: {uses[name]}")

    flop_sites = [sites[i] for i, members in clusters.items() if any(FLOP.match(m[0]) for m in members)]
    worst, worst_name = 0.0, ""
    for name, _, x, y in registers:
        distance = min(math.hypot(x - sx, y - sy) for sx, sy in flop_sites)
        if distance > worst:
            worst, worst_name = distance, name
    print(f"spares: farthest register from a cluster with a flip-flop: {worst:.1f} um ({worst_name})")

    # A spare counts for a unit when the cell itself lies within reach
    # of one of the unit's registers.
    def near(points, candidates):
        buckets = collections.defaultdict(list)
        for x, y in points:
            buckets[(int(x // reach), int(y // reach))].append((x, y))
        counts = collections.Counter()
        for _, master, sx, sy in candidates:
            column, row = int(sx // reach), int(sy // reach)
            if any(math.hypot(x - sx, y - sy) <= reach
                   for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                   for x, y in buckets.get((column + dx, row + dy), ())):
                counts[master] += 1
        return counts

    def group_of(master):
        for group, pattern in GROUPS:
            if pattern.search(master):
                return group
        return "Other"

    groups = [group for group, _ in GROUPS] + (["Other"] if any(group_of(m) == "Other" for m in kinds) else [])
    by_unit = collections.defaultdict(list)
    for name, _, x, y in registers:
        by_unit[unit_of(name)].append((x, y))
    for label, candidates in (("left", left), ("used", used)):
        print(f"spares: spares {label} within {reach:g} um of each unit's registers")
        print("spares:   " + f"{'unit':22s}" + "".join(f"{group:>8s}" for group in groups))
        for unit, _ in UNITS:
            if unit not in by_unit:
                continue
            counts = collections.Counter()
            for master, count in near(by_unit[unit], candidates).items():
                counts[group_of(master)] += count
            print("spares:   " + f"{unit:22s}" + "".join(f"{counts[group]:8d}" for group in groups))

    # The share of each unit is judged on the spares left. A unit that
    # has its share in the spares placed but not in those left has lost
    # it to a change, which is reported. One that lacks it in the spares
    # placed fails.
    short, below = [], []
    print(f"spares: {'registers':18s} {'kind':40s} {'left':>4s} {'placed':>6s} {'share':>5s}")
    for pattern, need in zip(needs[0::2], needs[1::2]):
        glob = pattern.replace("\\[", "[[]")
        points = [(x, y) for name, _, x, y in registers if fnmatch.fnmatchcase(name, glob)]
        if not points:
            fail(f"no registers match {pattern}")
        counts_left, counts_placed = near(points, left), near(points, spares)
        items = tcl_list(need)
        for kind, amount in zip(items[0::2], items[1::2]):
            have_left = sum(counts_left[master] for master in tcl_list(kind))
            have_placed = sum(counts_placed[master] for master in tcl_list(kind))
            if have_placed < int(amount):
                verdict = "short"
                short.append(f"{pattern} {kind}")
            elif have_left < int(amount):
                verdict = "below after use"
                below.append(f"{pattern} {kind.replace('sg13g2_', '')} {have_left} of {amount}")
            else:
                verdict = "ok"
            print(f"spares: {pattern:18s} {kind.replace('sg13g2_', ''):40s} "
                  f"{have_left:4d} {have_placed:6d} {amount:>5s}  {verdict}")

    value, drivers, revision = revision_of(cells, nets, pin_nets, pins)
    print("spares: 8 REVISION bits, each tie cell beside one of the other value")
    prefix = drivers[0].split(".g_bit[")[0]

    def cells_of(bits):
        return " and ".join(sorted({drivers[bit].split("].", 1)[1] for bit in bits}))

    high = [bit for bit in drivers if revision[drivers[bit]][0] == "sg13g2_tiehi"]
    low = [bit for bit in drivers if bit not in high]
    parts = []
    if high:
        parts.append(f"{bit_ranges(high)} from the tie-high {cells_of(high)}")
    if low:
        parts.append(f"{bit_ranges(low)} from the tie-low {cells_of(low)}")
    print(f"spares: REVISION is {value} (ID bits 15:8 read 0x{value:02x}): " + ", ".join(parts)
          + f" of {prefix}.g_bit[i], and the cell beside each drives nothing")

    if below:
        print("spares: below their share after the change: " + ", ".join(below))
    if short:
        fail("too few spares near " + ", ".join(short))
    if expected is not None and value != expected:
        fail(f"REVISION is 0x{value:02x} in the layout, not 0x{expected:02x}")
    print("spares: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================
# spare_report.py
# Spare cells of a layout by unit and kind
# ==============================================================
"""Report the spare cells of a wigton_tq layout.

Reads the DEF and the flow's spare settings, and prints the spares of
each kind, their share of the placed cells, the largest distance from
a register to the nearest cluster that holds a flip-flop, and for each
unit the spares of each kind within reach of its registers. Fails when
a unit lacks what the settings ask for, when the REVISION tie cells are
missing or apart, or when the DEF cannot be read.

Usage: spare_report.py DEF SETTINGS.tcl
"""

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
SPARE = re.compile(r"^spare_(\d{3})_(\w+?)_(\d+)$")
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap)_|^sg13g2_antennanp$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")

TCL_DUMP = r"""
source [lindex $argv 0]
foreach name {spare_reach spare_needs scan_twins} {
    puts "$name\t[string map {"\n" " "} [set $name]]"
}
"""


def fail(message):
    print(f"spares: FAIL {message}")
    sys.exit(1)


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
        name, master = match.group(1).replace("\\", ""), match.group(2)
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
    return cells, regions


def unit_of(name):
    top = name.split(".")[0]
    for unit, pattern in UNITS:
        if re.match(pattern, top):
            return unit
    return None


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    raw = settings(sys.argv[2])
    reach = float(raw["spare_reach"])
    twins = tcl_list(raw["scan_twins"])
    flop_masters = set(twins)
    needs = tcl_list(raw["spare_needs"])
    cells, regions = read_def(sys.argv[1])

    counted = [cell for cell in cells if not NOT_COUNTED.match(cell[1])]
    spares = [cell for cell in counted if cell[0].startswith("spare_")]
    if not spares:
        fail("no spare cells in the layout")
    registers = [cell for cell in counted if cell[1] in flop_masters and not cell[0].startswith("spare_")]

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

    kinds = collections.Counter(master for _, master, _, _ in spares)
    print(f"spares: {len(spares)} spare cells in {len(clusters)} clusters, "
          f"{100.0 * len(spares) / len(counted):.2f}% of {len(counted)} placed cells")
    print(f"spares: {inside} clusters lie inside the trellis region")
    print(f"spares: cells lie at most {spread:.1f} um from their cluster's centre")
    for master, count in sorted(kinds.items()):
        print(f"spares:   {master:22s} {count:5d}")

    flop_sites = [sites[i] for i, members in clusters.items() if any(FLOP.match(m[0]) for m in members)]
    worst, worst_name = 0.0, ""
    for name, _, x, y in registers:
        distance = min(math.hypot(x - sx, y - sy) for sx, sy in flop_sites)
        if distance > worst:
            worst, worst_name = distance, name
    print(f"spares: farthest register from a cluster with a flip-flop: {worst:.1f} um ({worst_name})")

    # A spare counts for a unit when the cell itself lies within reach
    # of one of the unit's registers.
    def near(points):
        buckets = collections.defaultdict(list)
        for x, y in points:
            buckets[(int(x // reach), int(y // reach))].append((x, y))
        counts = collections.Counter()
        for _, master, sx, sy in spares:
            column, row = int(sx // reach), int(sy // reach)
            if any(math.hypot(x - sx, y - sy) <= reach
                   for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                   for x, y in buckets.get((column + dx, row + dy), ())):
                counts[master] += 1
        return counts

    masters = sorted(kinds)
    print(f"spares: spares within {reach:g} um of each unit's registers")
    print("spares:   " + f"{'unit':22s}" + "".join(f"{m.replace('sg13g2_', ''):>14s}" for m in masters))
    by_unit = collections.defaultdict(list)
    for name, _, x, y in registers:
        by_unit[unit_of(name)].append((x, y))
    for unit, _ in UNITS:
        if unit not in by_unit:
            continue
        counts = near(by_unit[unit])
        print("spares:   " + f"{unit:22s}" + "".join(f"{counts[m]:14d}" for m in masters))

    short = []
    for pattern, need in zip(needs[0::2], needs[1::2]):
        glob = pattern.replace("\\[", "[[]")
        points = [(x, y) for name, _, x, y in registers if fnmatch.fnmatchcase(name, glob)]
        if not points:
            fail(f"no registers match {pattern}")
        counts = near(points)
        items = tcl_list(need)
        for kind, amount in zip(items[0::2], items[1::2]):
            have = sum(counts[master] for master in tcl_list(kind))
            verdict = "ok" if have >= int(amount) else "short"
            print(f"spares: {pattern:18s} {kind.replace('sg13g2_', ''):40s} {have:4d} of {amount}  {verdict}")
            if have < int(amount):
                short.append(f"{pattern} {kind}")

    revision = {name: (master, x, y) for name, master, x, y in cells if ".u_revision." in name}
    if len(revision) != 16:
        fail(f"{len(revision)} REVISION tie cells, not 16")
    for name, (master, x, y) in sorted(revision.items()):
        if not name.endswith(".u_value"):
            continue
        other = revision.get(name[:-len("u_value")] + "u_other")
        if other is None or other[2] != y or abs(other[1] - x) > 5.0:
            fail(f"REVISION cells of {name} are not side by side")
    print("spares: 8 REVISION bits, each tie cell beside one of the other value")

    if short:
        fail("too few spares near " + ", ".join(short))
    print("spares: PASS")


if __name__ == "__main__":
    main()

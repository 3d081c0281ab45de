#!/usr/bin/env python3
# ==============================================================
# def_compare.py
# Differences between two layouts' DEF files, by section
# ==============================================================
"""Compare two DEF files record by record.

Usage: def_compare.py OLD.def NEW.def [--only-cells REGEX]

Each section (header lines, PINS, COMPONENTS, SPECIALNETS, NETS and the
rest) is split into records, a record keyed by its name. A record that
is in one file alone or differs between them is a difference. With
--only-cells, the layouts may differ only in components whose names
match REGEX and in nets all of whose instance pins are on such
components; any other difference fails. Without it, any difference
fails. Prints a count for each section, the first differing records,
and a last line PASS or FAIL.
"""

import re
import sys

SECTIONS = ("PINS", "COMPONENTS", "SPECIALNETS", "NETS", "VIAS", "ROWS", "TRACKS", "GCELLGRID",
            "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS")


def records(path):
    """Return {section: {key: text}} of a DEF file."""
    with open(path) as source:
        text = source.read()
    result = {"HEADER": {}}
    position = 0
    header_count = 0
    for match in re.finditer(r"^(%s)\b[^\n]*\n(.*?)^END \1\b" % "|".join(SECTIONS), text, re.S | re.M):
        for line in text[position:match.start()].splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                result["HEADER"][f"{header_count:04d} {line.split()[0]}"] = line
                header_count += 1
        position = match.end()
        name, body = match.group(1), match.group(2)
        section = result.setdefault(name, {})
        if name in ("VIAS", "ROWS", "TRACKS", "GCELLGRID", "PROPERTYDEFINITIONS"):
            # Records without unique names are kept in order.
            for number, record in enumerate(split(body, name)):
                section[f"{number:06d}"] = record
            continue
        for record in split(body, name):
            key = record.split()[1] if record.startswith("-") and len(record.split()) > 1 else record
            if key in section:
                raise ValueError(f"{path}: {name} holds {key} twice")
            section[key] = record
    for line in text[position:].splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            result["HEADER"][f"{header_count:04d} {line.split()[0]}"] = line
            header_count += 1
    return result


def split(body, name):
    """Records of a section body: '- ...;' items, or lines ending ';'."""
    items = []
    if name in ("ROWS", "TRACKS", "GCELLGRID", "PROPERTYDEFINITIONS"):
        return [" ".join(line.split()) for line in body.splitlines() if line.strip()]
    for item in re.split(r";\s*(?=-\s|\Z)", body):
        item = " ".join(item.split())
        if item:
            items.append(item)
    return items


def net_cells(record):
    """Instance names of a net's pins."""
    head = record.split(" + ")[0]
    return [cell for cell, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head) if cell != "PIN"]


def main(arguments):
    if len(arguments) not in (2, 4) or (len(arguments) == 4 and arguments[2] != "--only-cells"):
        print("compare: usage def_compare.py OLD.def NEW.def [--only-cells REGEX]")
        return 2
    old_path, new_path = arguments[:2]
    allowed = re.compile(arguments[3]) if len(arguments) == 4 else None
    try:
        old, new = records(old_path), records(new_path)
    except (OSError, ValueError) as error:
        print(f"compare: FAIL {error}")
        return 1

    failed = False
    total = 0
    for section in sorted(set(old) | set(new)):
        a, b = old.get(section, {}), new.get(section, {})
        only_old = sorted(set(a) - set(b))
        only_new = sorted(set(b) - set(a))
        changed = sorted(key for key in set(a) & set(b) if a[key] != b[key])
        keys = only_old + only_new + changed
        total += len(a)
        if not keys:
            print(f"compare: {section:<12s} {len(a)} records equal")
            continue
        outside = []
        for key in keys:
            if allowed is None:
                outside.append(key)
            elif section == "COMPONENTS":
                if not allowed.fullmatch(key):
                    outside.append(key)
            elif section == "NETS":
                cells = net_cells(a.get(key, "")) + net_cells(b.get(key, ""))
                if not cells or not all(allowed.fullmatch(cell) for cell in cells):
                    outside.append(key)
            else:
                outside.append(key)
        print(f"compare: {section:<12s} {len(only_old)} only in {old_path}, {len(only_new)} only in {new_path}, "
              f"{len(changed)} changed, {len(outside)} of them outside the cells allowed")
        for key in outside[:5]:
            where = "old" if key in only_old else "new" if key in only_new else "changed"
            print(f"compare:   {where}: {(a.get(key) or b.get(key))[:160]}")
        if outside:
            failed = True
    if failed:
        print(f"compare: FAIL {new_path} differs from {old_path} outside "
              f"{'the cells allowed' if allowed else 'nothing'}")
        return 1
    print(f"compare: PASS {new_path} equals {old_path}"
          f"{' but for the cells allowed and their nets' if allowed else ''}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# ==============================================================
# compare_lef.py
# Block abstract against the one of an earlier release
# ==============================================================
"""Compare two LEF abstracts of wigton_tq statement by statement.

Comments are left out. Every other difference fails, and is printed
under the part of the abstract that it belongs to: the macro's header,
a pin's shapes, a pin's antenna figures, its other properties, or the
obstructions.

With --new-layout the two abstracts are of different layouts on the
same outline and pins. Their pins' antenna figures, which follow the
wiring inside, are then only counted; every other difference fails.

Usage: compare_lef.py [--new-layout] EARLIER.lef LEF
"""

import collections
import sys

# Differences beyond this many in one part are only counted
SHOWN = 10


def fail(message):
    print(f"lef: FAIL {message}")
    sys.exit(1)


def parts(path):
    """Statements of the abstract, keyed by part, in their order."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    result = collections.OrderedDict()
    part = "header"
    macros = 0
    for line in lines:
        statement = " ".join(line.split())
        if not statement or statement.startswith("#"):
            continue
        words = statement.split()
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "PIN" and len(words) == 2:
            part = f"pin {words[1]}"
        elif words[0] == "OBS":
            part = "obstructions"
        elif words[0] == "END" and len(words) == 2 and part == f"pin {words[1]}":
            result.setdefault(part, []).append(statement)
            part = "header"
            continue
        elif words[0] == "END" and len(words) == 1 and part == "obstructions":
            result.setdefault(part, []).append(statement)
            part = "header"
            continue
        result.setdefault(part, []).append(statement)
    if macros != 1:
        fail(f"{path} holds {macros} macros, not one")
    return result


def kind_of(statement):
    word = statement.split()[0]
    if word.startswith("ANTENNA"):
        return "antenna figures"
    if word in ("PORT", "LAYER", "RECT", "POLYGON", "VIA", "END"):
        return "shapes"
    return "properties"


def main():
    arguments = sys.argv[1:]
    new_layout = "--new-layout" in arguments
    arguments = [argument for argument in arguments if argument != "--new-layout"]
    if len(arguments) != 2:
        print(__doc__)
        return 2
    earlier_path, later_path = arguments
    earlier, later = parts(earlier_path), parts(later_path)
    differences = collections.OrderedDict()
    for part in list(earlier) + [part for part in later if part not in earlier]:
        if part not in later:
            differences.setdefault(("missing", part), []).append(f"{part} is gone")
            continue
        if part not in earlier:
            differences.setdefault(("new", part), []).append(f"{part} is new")
            continue
        if earlier[part] == later[part]:
            continue
        old = collections.Counter(earlier[part])
        new = collections.Counter(later[part])
        for statement in sorted((old - new).elements()):
            differences.setdefault((kind_of(statement), part), []).append(f"- {statement}")
        for statement in sorted((new - old).elements()):
            differences.setdefault((kind_of(statement), part), []).append(f"+ {statement}")
        if old == new:
            differences.setdefault(("order", part), []).append("same statements in another order")

    pins = sum(1 for part in later if part.startswith("pin "))
    print(f"lef: {later_path} against {earlier_path}, {pins} pins")
    if new_layout:
        antenna = [key for key in differences if key[0] == "antenna figures"]
        for key in antenna:
            del differences[key]
        print(f"lef: antenna figures differ on {len(antenna)} pins, as the new layout's wiring gives them")
    if not differences:
        what = "header, pin shapes and properties and obstructions" if new_layout else "the abstracts"
        print(f"lef: PASS {what} are equal, comments aside")
        return 0
    for (kind, part), lines in differences.items():
        print(f"lef: {part}: {kind} differ" if kind not in ("missing", "new") else f"lef: {lines[0]}")
        if kind in ("missing", "new"):
            continue
        for line in lines[:SHOWN]:
            print(f"lef:     {line}")
        if len(lines) > SHOWN:
            print(f"lef:     and {len(lines) - SHOWN} more")
    kinds = collections.Counter(kind for kind, _ in differences)
    print("lef: FAIL the abstracts differ: "
          + ", ".join(f"{kind} of {count} part{'' if count == 1 else 's'}" for kind, count in kinds.items()))
    return 1


if __name__ == "__main__":
    sys.exit(main())

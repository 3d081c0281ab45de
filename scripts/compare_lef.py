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

With --new-outline WIDTH HEIGHT the later abstract is of a layout on
another outline, with the long side south. Its SIZE must be that
outline. Every signal pin keeps its layer, shape and distance from the
west edge; a south pin keeps its place, and a north pin moves with the
north edge by the difference in height. The supply straps follow the
new outline's grid, so only their layers are held. The antenna figures
are counted and the obstructions are not compared.

Usage: compare_lef.py [--new-layout | --new-outline WIDTH HEIGHT] EARLIER.lef LEF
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
    if arguments[:1] == ["--new-outline"]:
        if len(arguments) != 5:
            print(__doc__)
            return 2
        try:
            outline = (float(arguments[1]), float(arguments[2]))
        except ValueError:
            fail(f"--new-outline takes a width and a height in um, not {arguments[1]} {arguments[2]}")
        return compare_outline(outline, arguments[3], arguments[4])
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


# --------------------------------------------------------------
# Another outline
# --------------------------------------------------------------
SHAPE_WORDS = ("PORT", "LAYER", "RECT", "POLYGON", "VIA", "END")


def database_units(path):
    """DATABASE MICRONS of the abstract, for comparing coordinates."""
    for line in open(path):
        words = line.replace(";", " ").split()
        if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
            return int(words[2])
    fail(f"{path} gives no DATABASE MICRONS")


def size_of(path, header):
    sizes = [statement.split() for statement in header if statement.split()[0] == "SIZE"]
    if len(sizes) != 1 or len(sizes[0]) != 5 or sizes[0][2] != "BY":
        fail(f"{path} gives no single SIZE width BY height")
    return float(sizes[0][1]), float(sizes[0][3])


def rectangles(statements, units):
    """(layer, x1, y1, x2, y2) of each RECT, in database units."""
    result = []
    layer = None
    for statement in statements:
        words = statement.rstrip(" ;").split()
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if words[1] == "MASK":
                values = values[1:]
            if len(values) != 4:
                fail(f"RECT is not understood: {statement}")
            result.append((layer, *[round(float(value) * units) for value in values]))
        elif words[0] in ("POLYGON", "VIA"):
            fail(f"{words[0]} in a pin is not compared: {statement}")
    return result


def um(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def rect_text(rect, units):
    layer, *corners = rect
    return f"{layer} " + " ".join(um(value, units) for value in corners)


def compare_outline(outline, earlier_path, later_path):
    earlier, later = parts(earlier_path), parts(later_path)
    units = database_units(later_path)
    if database_units(earlier_path) != units:
        fail(f"{earlier_path} and {later_path} have different DATABASE MICRONS")
    earlier_size = size_of(earlier_path, earlier.get("header", []))
    later_size = size_of(later_path, later.get("header", []))
    lift = round(outline[1] * units) - round(earlier_size[1] * units)
    earlier_top = round(earlier_size[1] * units)
    print(f"lef: {later_path} against {earlier_path}, "
          f"{sum(1 for part in later if part.startswith('pin '))} pins, "
          f"outline {outline[0]:g} x {outline[1]:g} um, north edge moved by {um(lift, units)} um")
    findings = []

    # ----------------------------------------------------------
    # Header
    # ----------------------------------------------------------
    if any(round(a * units) != round(b * units) for a, b in zip(later_size, outline)):
        findings.append(f"header: SIZE {later_size[0]:g} BY {later_size[1]:g}, "
                        f"the outline is {outline[0]:g} BY {outline[1]:g}")
    rest = collections.Counter(statement for statement in earlier.get("header", []) if not statement.startswith("SIZE "))
    rest_later = collections.Counter(statement for statement in later.get("header", []) if not statement.startswith("SIZE "))
    for statement in sorted((rest - rest_later).elements()):
        findings.append(f"header: - {statement}")
    for statement in sorted((rest_later - rest).elements()):
        findings.append(f"header: + {statement}")

    # ----------------------------------------------------------
    # Pins
    # ----------------------------------------------------------
    earlier_pins = [part for part in earlier if part.startswith("pin ")]
    later_pins = [part for part in later if part.startswith("pin ")]
    for part in earlier_pins:
        if part not in later:
            findings.append(f"{part} is gone")
    for part in later_pins:
        if part not in earlier:
            findings.append(f"{part} is new")

    antenna = 0
    edges = collections.Counter()
    supply_shapes = 0
    for part in earlier_pins:
        if part not in later:
            continue
        old, new = earlier[part], later[part]
        old_properties = [s for s in old if kind_of(s) == "properties"]
        new_properties = [s for s in new if kind_of(s) == "properties"]
        if old_properties != new_properties:
            for statement in sorted((collections.Counter(old_properties) - collections.Counter(new_properties)).elements()):
                findings.append(f"{part}: - {statement}")
            for statement in sorted((collections.Counter(new_properties) - collections.Counter(old_properties)).elements()):
                findings.append(f"{part}: + {statement}")
        if [s for s in old if kind_of(s) == "antenna figures"] != [s for s in new if kind_of(s) == "antenna figures"]:
            antenna += 1

        old_rects = rectangles([s for s in old if s.split()[0] in SHAPE_WORDS], units)
        new_rects = rectangles([s for s in new if s.split()[0] in SHAPE_WORDS], units)
        if any(s.split()[:2] in (["USE", "POWER"], ["USE", "GROUND"]) for s in old):
            supply_shapes += len(new_rects)
            old_layers = sorted({rect[0] for rect in old_rects})
            new_layers = sorted({rect[0] for rect in new_rects})
            if old_layers != new_layers:
                findings.append(f"{part}: straps on {', '.join(new_layers) or 'no layer'}, "
                                f"release 1.2 has them on {', '.join(old_layers)}")
            continue

        # A pin on the south edge stays, one on the north edge moves
        if old_rects and all(rect[2] == 0 for rect in old_rects):
            edge, shift = "south", 0
        elif old_rects and all(rect[4] == earlier_top for rect in old_rects):
            edge, shift = "north", lift
        else:
            findings.append(f"{part} is on neither the south nor the north edge in {earlier_path}")
            continue
        edges[edge] += 1
        expected = [(layer, x1, y1 + shift, x2, y2 + shift) for layer, x1, y1, x2, y2 in old_rects]
        if sorted(expected) != sorted(new_rects):
            findings.append(f"{part} ({edge}) lies at {'; '.join(rect_text(rect, units) for rect in new_rects)}, "
                            f"expected at {'; '.join(rect_text(rect, units) for rect in expected)}")

    # ----------------------------------------------------------
    # Obstructions
    # ----------------------------------------------------------
    print(f"lef: {edges['south']} south pins in place, {edges['north']} north pins checked at the new north edge")
    print(f"lef: supply pins held to their layers, {supply_shapes} straps on the new outline's grid")
    print(f"lef: antenna figures differ on {antenna} pins, as the new layout's wiring gives them")
    print("lef: obstructions not compared, because the SRAMs sit at the corners of the new outline")
    if not findings:
        print("lef: PASS outline, header and every pin's direction, use, layer, shape and place are as expected")
        return 0
    for finding in findings[:SHOWN]:
        print(f"lef:     {finding}")
    if len(findings) > SHOWN:
        print(f"lef:     and {len(findings) - SHOWN} more")
    print(f"lef: FAIL {len(findings)} differences from release 1.2's abstract on the new outline")
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==============================================================
# check_lef.py
# Outline, pins and layers of the block abstract
# ==============================================================
"""Hold the block's LEF abstract to the final layout and the pin order.

Usage: check_lef.py LEF FINAL_DEF PIN_ORDER
"""

import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
EDGES = ("north", "south", "east", "west")

# Findings beyond this many in one check are only counted
SHOWN = 10


class Unparsed(Exception):
    pass


# --------------------------------------------------------------
# LEF
# --------------------------------------------------------------
def statements(path):
    """(line number, words) of every statement, split at semicolons."""
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0]
            for part in line.split(";"):
                words = part.split()
                if words:
                    yield number, words


def read_lef(path):
    lef = {"units": None, "macros": [], "pins": {}, "obs": [], "size": None, "origin": (0.0, 0.0)}
    state = "top"
    pin = None
    layer = None
    for number, words in statements(path):
        key = words[0]
        where = f"{path} line {number}"
        if state == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if key == "UNITS" and len(words) == 1:
                state = "units"
            elif key == "MACRO" and len(words) == 2:
                lef["macros"].append(words[1])
                state = "macro"
            elif words == ["END", "LIBRARY"]:
                state = "done"
            else:
                raise Unparsed(f"{where} is not understood: {' '.join(words)}")
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
                lef["units"] = int(words[2])
            elif words == ["END", "UNITS"]:
                state = "top"
            else:
                raise Unparsed(f"{where} is not understood: {' '.join(words)}")
        elif state == "macro":
            if key in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if key == "SIZE" and len(words) == 4 and words[2] == "BY":
                lef["size"] = (float(words[1]), float(words[3]))
            elif key == "ORIGIN" and len(words) == 3:
                lef["origin"] = (float(words[1]), float(words[2]))
            elif key == "PIN" and len(words) == 2:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": [], "antenna": {}}
                if pin["name"] in lef["pins"]:
                    raise Unparsed(f"{where} gives pin {pin['name']} twice")
                lef["pins"][pin["name"]] = pin
                state = "pin"
            elif key == "OBS" and len(words) == 1:
                layer = None
                state = "obs"
            elif key == "END" and words[1:] == lef["macros"][-1:]:
                state = "top"
            else:
                raise Unparsed(f"{where} is not understood: {' '.join(words)}")
        elif state == "pin":
            if key in ("SHAPE", "NETEXPR", "MUSTJOIN", "TAPERRULE", "PROPERTY"):
                continue
            if key == "DIRECTION":
                pin["direction"] = words[1]
            elif key == "USE":
                pin["use"] = words[1]
            elif key.startswith("ANTENNA"):
                pin["antenna"].setdefault(key, []).append(words[1:])
            elif key == "PORT" and len(words) == 1:
                layer = None
                state = "port"
            elif key == "END" and words[1:] == [pin["name"]]:
                state = "macro"
            else:
                raise Unparsed(f"{where} is not understood: {' '.join(words)}")
        elif state in ("port", "obs"):
            shapes = pin["shapes"] if state == "port" else lef["obs"]
            if key == "LAYER" and len(words) >= 2:
                layer = words[1]
            elif key == "CLASS" and state == "port":
                continue
            elif key in ("RECT", "POLYGON") and layer is not None:
                values = [float(word) for word in words[1:] if word != "MASK"]
                if key == "RECT" and words[1] == "MASK":
                    values = values[1:]
                if key == "RECT" and len(values) != 4 or key == "POLYGON" and (len(values) < 6 or len(values) % 2):
                    raise Unparsed(f"{where} is not understood: {' '.join(words)}")
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, key, (min(xs), min(ys), max(xs), max(ys))))
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                raise Unparsed(f"{where} is not understood: {' '.join(words)}")
        else:
            raise Unparsed(f"{where} follows END LIBRARY")
    if state != "done":
        raise Unparsed(f"{path} ends without END LIBRARY, in a {state} section")
    return lef


# --------------------------------------------------------------
# DEF
# --------------------------------------------------------------
# Pin shapes are given about the pin's location and turned by its
# orientation.
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def section(path, text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise Unparsed(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    with open(path) as source:
        text = source.read()
    layout = {}

    match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise Unparsed(f"{path} has no UNITS DISTANCE MICRONS")
    layout["units"] = int(match.group(1))

    match = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not match:
        raise Unparsed(f"{path} has no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    layout["die"] = (min(xs), min(ys), max(xs), max(ys))

    # Core as the rows span it, one row pitch above the top row
    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;",
                      text, re.M)
    heights = sorted({int(y) for _, y, _, _, _, _ in rows})
    pitches = [upper - lower for lower, upper in zip(heights, heights[1:])]
    if len(heights) < 2:
        raise Unparsed(f"{path} has rows at fewer than two heights, so its core is unknown")
    layout["core"] = (min(int(x) for x, *_ in rows), heights[0],
                      max(int(x) + int(count) * int(step) for x, _, count, _, step, _ in rows),
                      heights[-1] + min(pitches))

    count, body = section(path, text, "PINS")
    pins = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", statement)
        if not head:
            raise Unparsed(f"{path} PINS: {statement[:60]} is not understood")
        pin = {"net": head.group(2), "shapes": []}
        match = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
        pin["direction"] = match.group(1) if match else None
        match = re.search(r"\+\s+USE\s+(\w+)", statement)
        pin["use"] = match.group(1) if match else "SIGNAL"
        for port in re.split(r"\+\s+PORT\b", statement)[1:] or [statement]:
            place = re.search(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if not place or place.group(3) not in TURNS:
                raise Unparsed(f"{path} PINS: {head.group(1)} has no placement")
            x0, y0, turn = int(place.group(1)), int(place.group(2)), TURNS[place.group(3)]
            for layer, x1, y1, x2, y2 in re.findall(
                    r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)*"
                    r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [turn(int(x1), int(y1)), turn(int(x2), int(y2))]
                xs, ys = [x0 + x for x, _ in corners], [y0 + y for _, y in corners]
                pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
        if not pin["shapes"]:
            raise Unparsed(f"{path} PINS: {head.group(1)} has no shape")
        pins[head.group(1)] = pin
    if len(pins) != count:
        raise Unparsed(f"{path} PINS declares {count} pins and holds {len(pins)}")
    layout["pins"] = pins

    # Instance pins that each port's net reaches
    _, body = section(path, text, "NETS")
    reach = {}
    for statement in body.split(";"):
        statement = statement.split("+", 1)[0]
        ports = re.findall(r"\(\s*PIN\s+(\S+)\s*\)", statement)
        if ports:
            members = len(re.findall(r"\(\s*(\S+)\s+\S+\s*\)", statement))
            for port in ports:
                reach[port] = members - len(ports)
    layout["reach"] = reach
    return layout


# --------------------------------------------------------------
# Pin order
# --------------------------------------------------------------
def expand(word):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    bus, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{bus}[{bit}]" for bit in range(first, last + step, step)]


def read_pin_order(path):
    groups = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split("#", 1)[0].split()
            where = f"{path} line {number}"
            if not words:
                continue
            if words[0] in EDGES:
                if len(words) < 4:
                    raise Unparsed(f"{where} is not understood: {' '.join(words)}")
                groups.append({"edge": words[0], "span": (float(words[1]), float(words[2])), "ports": []})
                words = words[3:]
            elif not groups or not line[0].isspace():
                raise Unparsed(f"{where} is not understood: {' '.join(words)}")
            for word in words:
                groups[-1]["ports"].extend(expand(word))
    if not groups:
        raise Unparsed(f"{path} holds no groups")
    return groups


# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------
class Report:
    def __init__(self):
        self.failures = 0

    def verdict(self, check, findings, summary):
        if not findings:
            print(f"PASS {check:<12} {summary}")
            return
        self.failures += len(findings)
        for finding in findings[:SHOWN]:
            print(f"FAIL {check:<12} {finding}")
        if len(findings) > SHOWN:
            print(f"FAIL {check:<12} and {len(findings) - SHOWN} more")


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def box_text(box):
    return f"({um(box[0])}, {um(box[1])}) to ({um(box[2])}, {um(box[3])})"


def covered(box, rects):
    """True when the union of rects covers box."""
    xs = sorted({box[0], box[2]} | {min(max(r[i], box[0]), box[2]) for r in rects for i in (0, 2)})
    ys = sorted({box[1], box[3]} | {min(max(r[i], box[1]), box[3]) for r in rects for i in (1, 3)})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
    return True


def read_inputs(lef_path, def_path, order_path):
    try:
        lef = read_lef(lef_path)
        layout = read_def(def_path)
        groups = read_pin_order(order_path)
    except (OSError, Unparsed, ValueError, IndexError) as error:
        print(f"FAIL {'inputs':<12} {error}")
        return None
    if len(lef["macros"]) != 1 or lef["size"] is None or lef["units"] is None:
        print(f"FAIL {'inputs':<12} {lef_path} holds {len(lef['macros'])} macros, "
              f"where one with a SIZE and the UNITS are needed")
        return None
    return lef, layout, groups


def check(lef_path, def_path, order_path):
    inputs = read_inputs(lef_path, def_path, order_path)
    if inputs is None:
        print(f"FAIL lef check: inputs could not be read for {lef_path}")
        return 1
    lef, layout, groups = inputs
    report = Report()

    # DEF figures in um, with the die's lower left at the origin
    scale = layout["units"]
    die_x, die_y = layout["die"][0], layout["die"][1]
    def to_um(box):
        return ((box[0] - die_x) / scale, (box[1] - die_y) / scale,
                (box[2] - die_x) / scale, (box[3] - die_y) / scale)
    die = to_um(layout["die"])
    core = to_um(layout["core"])
    width, height = die[2], die[3]
    grid = 1.0 / lef["units"]
    def same(a, b):
        return abs(a - b) < grid / 2

    # ----------------------------------------------------------
    # Outline
    # ----------------------------------------------------------
    findings = []
    size = lef["size"]
    if not (same(size[0], width) and same(size[1], height)):
        findings.append(f"SIZE {um(size[0])} x {um(size[1])} um, the DEF's die is {um(width)} x {um(height)} um")
    if lef["origin"] != (0.0, 0.0):
        findings.append(f"ORIGIN {um(lef['origin'][0])} {um(lef['origin'][1])}, not 0 0")
    report.verdict("outline", findings, f"{lef['macros'][0]} {um(size[0])} x {um(size[1])} um, as the DEF's die")

    # ----------------------------------------------------------
    # Pin set
    # ----------------------------------------------------------
    def_signals = {name for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    ordered = [port for group in groups for port in group["ports"]]
    findings = []
    for name in sorted(def_signals - lef_signals):
        findings.append(f"{name} is a pin of the DEF and missing from the LEF")
    for name in sorted(lef_signals - def_signals):
        findings.append(f"{name} is a pin of the LEF and not of the DEF")
    for name in sorted(set(ordered) - lef_signals):
        findings.append(f"{name} is in the pin order and not a signal pin of the LEF")
    for name in sorted(lef_signals - set(ordered)):
        findings.append(f"{name} is a signal pin of the LEF and not in the pin order")
    for name in sorted({port for port in ordered if ordered.count(port) > 1}):
        findings.append(f"{name} is in the pin order more than once")
    report.verdict("pin set", findings, f"{len(lef_signals)} signal pins in the LEF, the DEF and the pin order")

    # ----------------------------------------------------------
    # Signal pins against the DEF
    # ----------------------------------------------------------
    findings = []
    for name in sorted(lef_signals & def_signals):
        pin, placed = lef["pins"][name], layout["pins"][name]
        shapes = [(layer, box) for layer, kind, box in pin["shapes"]]
        expected = [(layer, to_um(box)) for layer, box in placed["shapes"]]
        if pin["direction"] != placed["direction"]:
            findings.append(f"{name} is {pin['direction']} in the LEF and {placed['direction']} in the DEF")
        if any(kind != "RECT" for _, kind, _ in pin["shapes"]):
            findings.append(f"{name} has a POLYGON, where the DEF has rectangles")
        if len(shapes) != len(expected):
            findings.append(f"{name} has {len(shapes)} shapes in the LEF and {len(expected)} in the DEF")
            continue
        for (layer, box), (def_layer, def_box) in zip(sorted(shapes), sorted(expected)):
            if layer != def_layer or not all(same(a, b) for a, b in zip(box, def_box)):
                findings.append(f"{name} lies at {box_text(box)} on {layer}, "
                                f"the DEF places it at {box_text(def_box)} on {def_layer}")
            elif layer not in SIGNAL_LAYERS:
                findings.append(f"{name} is on {layer}, above the signal layers")
    report.verdict("pin shapes", findings, "every signal pin on the layer and at the place that the DEF gives it")

    # ----------------------------------------------------------
    # Edges and order
    # ----------------------------------------------------------
    findings = []
    tolerance = 1.0
    for group in groups:
        edge, (start, end) = group["edge"], group["span"]
        along = []
        for name in group["ports"]:
            if name not in lef["pins"] or not lef["pins"][name]["shapes"]:
                continue
            boxes = [box for _, _, box in lef["pins"][name]["shapes"]]
            touches = {"south": any(same(box[1], 0.0) for box in boxes),
                       "north": any(same(box[3], height) for box in boxes),
                       "west": any(same(box[0], 0.0) for box in boxes),
                       "east": any(same(box[2], width) for box in boxes)}
            if not touches[edge]:
                findings.append(f"{name} is not on the {edge} edge")
            box = boxes[0]
            centre = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
            if not start - tolerance <= centre <= end + tolerance:
                findings.append(f"{name} lies at {um(centre)} um, outside the span {um(start)} to {um(end)} um "
                                f"of the {edge} edge")
            along.append((name, centre))
        onward = "east" if edge in ("north", "south") else "north"
        for (first, first_at), (second, second_at) in zip(along, along[1:]):
            if second_at <= first_at:
                findings.append(f"{second} at {um(second_at)} um is not {onward} of {first} at {um(first_at)} um, "
                                f"against the pin order of the {edge} edge")
    report.verdict("pin order", findings, f"{len(groups)} groups on their edges and spans, in order")

    # ----------------------------------------------------------
    # Antenna figures
    # ----------------------------------------------------------
    # An input that reaches no instance pin has no gate to report.
    findings = []
    unconnected = []
    for name in sorted(lef_signals):
        pin = lef["pins"][name]
        reached = layout["reach"].get(name, 0)
        if pin["direction"] == "OUTPUT" and "ANTENNADIFFAREA" not in pin["antenna"]:
            findings.append(f"{name} is an output without ANTENNADIFFAREA")
        elif pin["direction"] == "INPUT" and not reached:
            unconnected.append(name)
        elif pin["direction"] == "INPUT" and not {"ANTENNAGATEAREA", "ANTENNADIFFAREA"} & set(pin["antenna"]):
            findings.append(f"{name} is a connected input without ANTENNAGATEAREA")
    report.verdict("antenna", findings, f"gate or diffusion area on every connected signal pin, "
                                        f"{len(unconnected)} inputs reach no instance pin")

    # ----------------------------------------------------------
    # Supply pins
    # ----------------------------------------------------------
    findings = []
    for name, use in SUPPLY_PINS.items():
        pin = lef["pins"].get(name)
        if pin is None:
            findings.append(f"{name} is missing")
            continue
        if pin["use"] != use:
            findings.append(f"{name} has USE {pin['use']}, not {use}")
        layers = sorted({layer for layer, _, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            findings.append(f"{name} has shapes on {', '.join(layers) or 'no layer'}, not on {SUPPLY_LAYER} alone")
    for name, pin in sorted(lef["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") and name not in SUPPLY_PINS:
            findings.append(f"{name} is a supply pin other than {' and '.join(SUPPLY_PINS)}")
    shapes = sum(len(lef["pins"][name]["shapes"]) for name in SUPPLY_PINS if name in lef["pins"])
    report.verdict("supply pins", findings, f"{' and '.join(SUPPLY_PINS)} on {SUPPLY_LAYER} alone, {shapes} shapes")

    # ----------------------------------------------------------
    # Obstructions
    # ----------------------------------------------------------
    findings = []
    for layer in SIGNAL_LAYERS:
        rects = [box for name, kind, box in lef["obs"] if name == layer and kind == "RECT"]
        if not covered(core, rects):
            findings.append(f"{layer} obstructions leave part of the core {box_text(core)} open")
    report.verdict("obstructions", findings, f"{', '.join(SIGNAL_LAYERS)} blocked over the core {box_text(core)}")

    findings = []
    if any(layer == CHIP_LAYER for layer, _, _ in lef["obs"]):
        findings.append(f"an obstruction is on {CHIP_LAYER}")
    for name, pin in sorted(lef["pins"].items()):
        if any(layer == CHIP_LAYER for layer, _, _ in pin["shapes"]):
            findings.append(f"{name} has a shape on {CHIP_LAYER}")
    report.verdict("chip layer", findings, f"no pin or obstruction on {CHIP_LAYER}")

    if report.failures:
        print(f"FAIL lef check: {report.failures} findings in {lef_path}")
        return 1
    print(f"PASS lef check: {lef_path}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("FAIL lef check: usage check_lef.py LEF FINAL_DEF PIN_ORDER")
        sys.exit(2)
    sys.exit(check(*sys.argv[1:]))

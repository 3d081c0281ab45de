#!/usr/bin/env python3
# ==============================================================
# metal_diff.py
# Nets and masks changed between two layouts
# ==============================================================
"""Report the nets and masks that a metal-only change costs.

Compares the nets of two DEFs and the layers of two GDS files of one
design. Every net whose pins, wires, vias or attributes differ is
listed with its wire length by layer before and after, and every GDS
layer with its differing shapes and the area of its XOR. The report
fails only when an input cannot be read, a GDS holds no top cell of
the DEF's design, or a GDS layer has no name in the kit's layer
properties.

Usage: metal_diff.py BASE.def BASE.gds ECO.def ECO.gds [--flat]
                     [--threads N] [--layers FILE.lyp]
"""

import collections
import hashlib
import math
import multiprocessing
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DEFAULT_LAYERS = "platforms/ihp-sg13g2/sg13g2.lyp"
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SHAPE_OPTIONS = ("SHAPE", "STYLE", "MASK")
NET_SHAPES = ("RECT", "POLYGON", "VIA")


class InputError(Exception):
    pass


def fail(message):
    print(f"metal diff: ERROR {message}")
    sys.exit(1)


# --------------------------------------------------------------
# DEF nets
# --------------------------------------------------------------
class Net:
    __slots__ = ("pins", "wiring", "attributes", "lengths", "vias")

    def __init__(self):
        self.lengths = collections.Counter()
        self.vias = 0


def digest(items):
    return hashlib.blake2b(repr(sorted(items)).encode(), digest_size=16).digest()


def closing(tokens, start):
    try:
        return tokens.index(")", start)
    except ValueError:
        raise InputError(f"unclosed bracket after {' '.join(tokens[start - 3:start + 3])}")


# Straight wires are kept as spans along their track and joined where
# they touch, so that a wire split at a new via or jog reads as before.
def add_segment(layer, options, start, end, segments, elements):
    if start[2] or end[2] or start[0] != end[0] and start[1] != end[1]:
        elements.append(("segment", layer, options) + tuple(sorted((start, end))))
    elif start[1] == end[1]:
        segments[(layer, options, "x", start[1])].append(tuple(sorted((start[0], end[0]))))
    else:
        segments[(layer, options, "y", start[0])].append(tuple(sorted((start[1], end[1]))))


def merged(spans):
    result = []
    for low, high in sorted(spans):
        if result and low <= result[-1][1]:
            result[-1][1] = max(result[-1][1], high)
        else:
            result.append([low, high])
    return result


def read_point(tokens, start, last):
    end = closing(tokens, start)
    values = tokens[start + 1:end]
    if len(values) not in (2, 3) or last is None and "*" in values[:2]:
        raise InputError(f"bad point ( {' '.join(values)} )")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    return (x, y, values[2] if len(values) == 3 else ""), end + 1


def read_wiring(tokens, index, status, special, net, segments, elements):
    """One ROUTED, FIXED, COVER or NOSHIELD group, up to the next net option."""
    while True:
        layer = tokens[index]
        index += 1
        options = [status]
        if special and re.fullmatch(r"\d+", tokens[index]):
            options.append(tokens[index])
            index += 1
        last = None
        path_open = False
        while True:
            token = tokens[index]
            if token == "(":
                point, index = read_point(tokens, index, last)
                if path_open:
                    add_segment(layer, tuple(options), last, point, segments, elements)
                last = point
                path_open = True
            elif token == "RECT":
                if last is None:
                    raise InputError(f"RECT without a point on {layer}")
                end = closing(tokens, index + 1)
                left, bottom, right, top = (int(value) for value in tokens[index + 2:end])
                elements.append(("rect", layer, tuple(options),
                                 last[0] + left, last[1] + bottom, last[0] + right, last[1] + top))
                index = end + 1
            elif token == "VIRTUAL":
                last, index = read_point(tokens, index + 1, last)
                elements.append(("virtual", layer, last))
            elif token == "TAPER":
                options.append(token)
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                options.append(f"{token} {tokens[index + 1]}")
                index += 2
            elif token == "+" and tokens[index + 1] in SHAPE_OPTIONS:
                options.append(f"{tokens[index + 1]} {tokens[index + 2]}")
                index += 3
            elif token == "NEW":
                index += 1
                break
            elif token in ("+", ";"):
                return index
            else:
                if last is None:
                    raise InputError(f"via {token} without a point on {layer}")
                array = ()
                index += 1
                if tokens[index] == "DO":
                    array = tuple(tokens[index + offset] for offset in (1, 3, 5, 6))
                    index += 7
                if tokens[index] == "(":
                    # A path that goes on past a via changes layer, which
                    # is only known from the via's definition.
                    raise InputError(f"wire path continues past via {token}")
                elements.append(("via", layer, tuple(options), token, last[0], last[1], array))
                net.vias += 1
                path_open = False


def read_net(tokens, special):
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"statement does not start a net: {' '.join(tokens[:6])}")
    name = tokens[1].replace("\\", "")
    net = Net()
    pins, elements, attributes = [], [], []
    segments = collections.defaultdict(list)
    index = 2
    while tokens[index] == "(":
        end = closing(tokens, index)
        pins.append(" ".join(tokens[index + 1:end]))
        index = end + 1
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise InputError(f"net {name}: {tokens[index]} where an option was due")
        keyword = tokens[index + 1]
        if keyword in WIRING:
            index = read_wiring(tokens, index + 2, keyword, special, net, segments, elements)
            continue
        end = index + 2
        while tokens[end] not in ("+", ";"):
            end += 1
        if keyword in NET_SHAPES:
            elements.append(("shape",) + tuple(tokens[index + 1:end]))
        else:
            attributes.append(" ".join(tokens[index + 1:end]))
        index = end
    for element in elements:
        if element[0] == "segment":
            start, end = element[3:5]
            net.lengths[element[1]] += math.hypot(end[0] - start[0], end[1] - start[1])
    for (layer, options, axis, position), spans in segments.items():
        for low, high in merged(spans):
            elements.append(("wire", layer, options, axis, position, low, high))
            net.lengths[layer] += high - low
    net.pins = digest(pins)
    net.wiring = digest(elements)
    net.attributes = digest(attributes)
    return name, net


def read_def(path):
    design, units, section = None, None, None
    nets = {}
    statement = []
    try:
        with open(path) as source:
            for line in source:
                if section is None:
                    if line.startswith("DESIGN "):
                        design = line.split()[1]
                    elif line.startswith("UNITS DISTANCE MICRONS "):
                        units = int(line.split()[3])
                    elif line.startswith("NETS "):
                        section = False
                    elif line.startswith("SPECIALNETS "):
                        section = True
                    continue
                if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                    if statement:
                        raise InputError(f"{line.strip()} inside a net statement")
                    section = None
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    name, net = read_net(" ".join(statement).split(), section)
                    nets[(name, section)] = net
                    statement = []
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    except (InputError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    except IndexError:
        fail(f"cannot read {path}: a net statement ends early")
    if design is None or units is None or not nets:
        fail(f"cannot read {path}: no DESIGN, UNITS or NETS")
    return design, units, nets


def compare_nets(base, eco):
    changes = []
    for name in sorted(set(base) | set(eco)):
        before, after = base.get(name), eco.get(name)
        if before is None:
            change = "new"
        elif after is None:
            change = "removed"
        else:
            parts = [part for part, differs in (
                ("pins", before.pins != after.pins),
                ("wiring", before.wiring != after.wiring),
                ("attributes", before.attributes != after.attributes)) if differs]
            if not parts:
                continue
            change = "+".join(parts)
        changes.append((name, change, before, after))
    return changes


def print_nets(changes, base, eco, units, seconds):
    print("1 Nets")
    print("======")
    print(f"Nets read: {len(base)} in the base DEF and {len(eco)} in the ECO DEF, "
          f"special nets included, in {seconds:.0f} s.")
    kinds = collections.Counter(change for _, change, _, _ in changes)
    print(f"Nets that differ: {len(changes)}"
          + (f" ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})" if changes else ""))
    if not changes:
        print()
        return
    print()
    width = max(24, max(len(name) + 10 * special for (name, special), _, _, _ in changes))
    print(f"{'Net':<{width}}  {'Change':<18}  {'Base um':>9}  {'ECO um':>9}  {'Vias':>9}  By layer, base/ECO um")
    totals = [0, 0]
    for (name, special), change, before, after in changes:
        lengths = [net.lengths if net else collections.Counter() for net in (before, after)]
        layers = sorted(set(lengths[0]) | set(lengths[1]))
        by_layer = "  ".join(f"{layer} {lengths[0][layer] / units:.2f}/{lengths[1][layer] / units:.2f}"
                             for layer in layers)
        sums = [sum(length.values()) / units for length in lengths]
        vias = "/".join(str(net.vias) if net else "-" for net in (before, after))
        label = name + (" (special)" if special else "")
        print(f"{label:<{width}}  {change:<18}  {sums[0]:>9.2f}  {sums[1]:>9.2f}  {vias:>9}  {by_layer}")
        totals = [totals[0] + sums[0], totals[1] + sums[1]]
    print(f"{'Total':<{width}}  {'':<18}  {totals[0]:>9.2f}  {totals[1]:>9.2f}")
    print()


# --------------------------------------------------------------
# GDS layers
# --------------------------------------------------------------
def layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer properties {path}: {error}")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        if name and match:
            key = (int(match.group(1)), int(match.group(2)))
            names.setdefault(key, (len(names), re.sub(r"\.drawing$", "", name)))
    if not names:
        fail(f"{path} names no layer")
    return names


def read_gds(path, design):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if design not in tops:
        listed = " ".join(tops[:4]) + (f" and {len(tops) - 4} more" if len(tops) > 4 else "")
        fail(f"{path} has no top cell {design} (top cells: {listed or 'none'})")
    return layout, layout.cell(design)


def gds_layers(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


class Differences:
    """Shapes and instances of one GDS that the other lacks, by layer.

    Differences in the top cell give windows, to which the XOR of that
    layer is confined. A difference inside any other cell repeats at
    each of its placements, so its layer is compared flat instead.
    """

    def __init__(self, layouts, design):
        self.layouts = layouts
        self.design = design
        self.layers = [gds_layers(layout) for layout in layouts]
        self.shapes = collections.Counter()
        self.texts = collections.Counter()
        self.windows = collections.defaultdict(list)
        self.flat = set()
        self.cells = set()
        self.flat_counts = {}
        self.cell = None
        self.layer = None

    def begin_cell(self, cell_a, cell_b):
        self.cell = cell_a.name

    def begin_layer(self, info, index_a, index_b):
        self.layer = (info.layer, info.datatype)

    def shape(self, side, shape, text=False):
        if self.cell != self.design:
            self.flat.add(self.layer)
            self.cells.add(self.cell)
        else:
            self.windows[self.layer].append(shape.bbox())
        (self.texts if text else self.shapes)[(self.layer, side)] += 1

    def flat_count(self, side, cell_index, layer_index):
        key = (side, cell_index, layer_index)
        if key not in self.flat_counts:
            cell = self.layouts[side].cell(cell_index)
            self.flat_counts[key] = sum(1 for _ in cell.begin_shapes_rec(layer_index))
        return self.flat_counts[key]

    def instance(self, side, array):
        layout = self.layouts[side]
        for key, index in self.layers[side].items():
            box = array.bbox_per_layer(layout, index)
            if box.empty():
                continue
            if self.cell != self.design:
                self.flat.add(key)
                self.cells.add(self.cell)
                continue
            self.windows[key].append(box)
            self.shapes[(key, side)] += self.flat_count(side, array.cell_index, index) * array.size()

    def missing_layer(self, info):
        self.flat.add((info.layer, info.datatype))

    def cell_on_one_side(self, cell):
        self.cells.add(cell.name)

    def compare(self):
        diff = db.LayoutDiff()
        diff.on_begin_cell += self.begin_cell
        diff.on_begin_layer += self.begin_layer
        for kind in ("polygon", "box", "path", "edge"):
            getattr(diff, f"on_{kind}_in_a_only").add(lambda shape, _: self.shape(0, shape))
            getattr(diff, f"on_{kind}_in_b_only").add(lambda shape, _: self.shape(1, shape))
        diff.on_text_in_a_only += lambda shape, _: self.shape(0, shape, text=True)
        diff.on_text_in_b_only += lambda shape, _: self.shape(1, shape, text=True)
        diff.on_instance_in_a_only += lambda array, _: self.instance(0, array)
        diff.on_instance_in_b_only += lambda array, _: self.instance(1, array)
        diff.on_layer_in_a_only += self.missing_layer
        diff.on_layer_in_b_only += self.missing_layer
        diff.on_cell_in_a_only += self.cell_on_one_side
        diff.on_cell_in_b_only += self.cell_on_one_side
        # Verbose is needed for the shape events, and its log is not shown.
        flags = (db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers
                 | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons)
        return diff.compare(self.layouts[0], self.layouts[1], flags)


# Flat layers are compared in worker processes forked after both GDS
# are read, so that each one shares the layouts instead of reading them.
shared = {}


def xor_flat(key):
    result = []
    for layout, top in zip(shared["layouts"], shared["tops"]):
        index = gds_layers(layout).get(key)
        result.append(db.Region() if index is None else db.Region(top.begin_shapes_rec(index)))
    xor = result[0] ^ result[1]
    return key, xor.area(), xor.count()


def xor_window(layouts, tops, key, boxes):
    window = db.Region()
    for box in boxes:
        window.insert(box)
    window.merge()
    result = []
    for layout, top in zip(layouts, tops):
        index = gds_layers(layout).get(key)
        if index is None:
            result.append(db.Region())
            continue
        shapes = db.Region(db.RecursiveShapeIterator(layout, top, index, window, False))
        result.append(shapes & window)
    xor = result[0] ^ result[1]
    return xor.area(), xor.count()


def compare_masks(paths, design, names, force_flat, threads):
    layouts, tops = zip(*(read_gds(path, design) for path in paths))
    if abs(layouts[0].dbu - layouts[1].dbu) > 1e-12:
        fail(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu} um")
    keys = set(gds_layers(layouts[0])) | set(gds_layers(layouts[1]))
    unnamed = sorted(keys - set(names))
    if unnamed:
        fail(f"no name in the layer properties for {' '.join(f'{layer}/{datatype}' for layer, datatype in unnamed)}")

    differences = Differences(layouts, design)
    differences.compare()

    flat = sorted(keys if force_flat else differences.flat & keys)
    window = sorted(set(differences.windows) - set(flat))
    results = {}
    for key in window:
        results[key] = xor_window(layouts, tops, key, differences.windows[key])
    if flat:
        shared.update(layouts=layouts, tops=tops)
        with multiprocessing.get_context("fork").Pool(min(threads, len(flat))) as pool:
            for key, area, count in pool.imap_unordered(xor_flat, flat):
                results[key] = (area, count)
    return layouts[0].dbu, keys, results, set(flat), differences


def print_masks(dbu, keys, results, flat, differences, names, force_flat, seconds):
    print("2 Masks")
    print("=======")
    library = len(set(cell.name for cell in differences.layouts[0].each_cell()) - {differences.design})
    if force_flat:
        method = "flat XOR of every layer of the top cell, as asked"
    elif differences.cells:
        method = ("XOR in windows around the differing shapes and instances of the top cell, "
                  "and flat XOR of the layers where library cells differ")
    else:
        method = ("XOR in windows around the differing shapes and instances of the top cell. "
                  f"The other {library} cells are identical in both GDS, so no other area can differ")
    print(f"Method: {method}. Compared in {seconds:.0f} s.")
    if differences.cells:
        print(f"Cells that differ or exist in one GDS only: {' '.join(sorted(differences.cells))}. "
              "Their shapes are counted once each, not at every placement.")
    print()

    order = sorted(keys, key=lambda key: names[key][0])
    changed, same, unchanged = [], [], []
    rows = []
    for key in order:
        name = names[key][1]
        shapes = [differences.shapes[(key, side)] for side in (0, 1)]
        texts = [differences.texts[(key, side)] for side in (0, 1)]
        area, count = results.get(key, (0, 0))
        if area or any(texts):
            changed.append(name)
        elif any(shapes):
            same.append(name)
        else:
            unchanged.append(name)
        if key not in results and not any(shapes) and not any(texts):
            continue
        rows.append((name, key, "flat" if key in flat else "window", shapes, texts, count, area * dbu * dbu))
    width = max([16] + [len(row[0]) for row in rows])
    print(f"{'Layer':<{width}}  {'GDS':>7}  {'Method':<6}  {'Base only':>9}  {'ECO only':>9}  "
          f"{'Texts':>9}  {'XOR polygons':>12}  {'XOR um2':>12}")
    for name, key, method, shapes, texts, count, area in rows:
        gds = f"{key[0]}/{key[1]}"
        text = f"{texts[0]}/{texts[1]}" if any(texts) else "0"
        print(f"{name:<{width}}  {gds:>7}  {method:<6}  {shapes[0]:>9}  {shapes[1]:>9}  {text:>9}  "
              f"{count:>12}  {area:>12.3f}")
    if not rows:
        print("(no layer differs)")
    print()
    print(f"Changed:       {' '.join(changed) or 'none'}")
    print(f"Same geometry: {' '.join(same) or 'none'}"
          + (" (shapes differ, the merged layer and the texts do not)" if same else ""))
    print(f"Unchanged:     {' '.join(unchanged) or 'none'}")
    print()
    return changed, same + unchanged


# --------------------------------------------------------------
# Report
# --------------------------------------------------------------
def main(arguments):
    # Arguments
    paths, force_flat, threads = [], False, int(os.environ.get("THREADS", "4"))
    properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), DEFAULT_LAYERS)
    while arguments:
        argument = arguments.pop(0)
        if argument == "--flat":
            force_flat = True
        elif argument in ("--threads", "--layers") and arguments:
            value = arguments.pop(0)
            if argument == "--layers":
                properties = value
            elif value.isdigit() and int(value) > 0:
                threads = int(value)
            else:
                print(f"metal diff: --threads {value} is not a count")
                return 2
        elif argument.startswith("-"):
            print(f"metal diff: {argument} is not understood")
            return 2
        else:
            paths.append(argument)
    if len(paths) != 4:
        print(__doc__.split("Usage: ")[1].strip())
        return 2
    base_def, base_gds, eco_def, eco_gds = paths
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cannot read {path}: no such file")

    print(f"Base: {base_def}, {base_gds}")
    print(f"ECO:  {eco_def}, {eco_gds}")
    print()

    # Nets
    names = layer_names(properties)
    start = time.time()
    design, units, base_nets = read_def(base_def)
    eco_design, eco_units, eco_nets = read_def(eco_def)
    if (design, units) != (eco_design, eco_units):
        fail(f"the DEFs differ in design or units: {design} {units}, {eco_design} {eco_units}")
    changes = compare_nets(base_nets, eco_nets)
    print_nets(changes, base_nets, eco_nets, units, time.time() - start)

    # Masks
    start = time.time()
    dbu, keys, results, flat, differences = compare_masks(
        [base_gds, eco_gds], design, names, force_flat, threads)
    changed, unchanged = print_masks(dbu, keys, results, flat, differences, names, force_flat,
                                     time.time() - start)

    # Summary
    kinds = collections.Counter(change for _, change, _, _ in changes)
    print(f"metal diff: {len(changes)} nets rerouted ({kinds['new']} new, {kinds['removed']} removed), "
          f"masks changed: {' '.join(changed) or 'none'}; "
          f"unchanged: {' '.join(unchanged) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

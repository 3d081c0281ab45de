#!/usr/bin/env python3
# ==============================================================
# floorplan_picture.py
# Floorplan picture drawn from the final DEF
# ==============================================================

import argparse
import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib

# --------------------------------------------------------------
# Colours
# --------------------------------------------------------------
# Register colours by unit, in legend order
UNIT_COLOURS = [
    ("u_state_file",    "#d62728"),
    ("g_acs[*]",        "#ff7f0e"),
    ("u_input_buffer",  "#1f77b4"),
    ("u_branch_cost",   "#17becf"),
    ("u_coef_bank_*",   "#393b79"),
    ("u_traceback",     "#9467bd"),
    ("u_surv_bank_*",   "#637939"),
    ("u_output_format", "#2ca02c"),
    ("u_terminal_cost", "#bcbd22"),
    ("u_token_table",   "#7b4173"),
    ("u_line_buffer",   "#843c39"),
    ("u_ahb_slave",     "#8c564b"),
    ("u_bist",          "#e377c2"),
]
OTHER_REGISTERS = "other registers"
OTHER_COLOUR    = "#404040"
CELL_GREY       = "#a8a8a8"
BACKGROUND      = "#ffffff"
SRAM_FILL       = "#c6d4e1"
SRAM_EDGE       = "#3b5b7a"
PIN_COLOUR      = "#c00000"
REGION_COLOUR   = "#000000"
CAPTURE_COLOUR  = "#505050"
SPARE_COLOUR    = "#000000"
REVISION_COLOUR = "#e00000"

# Sequential masters of the kit: flops, latches and clock gates
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[lh]|s?lgcp)")

# Pin groups as labelled on the die edges, first match wins
PIN_GROUPS = [
    ("coef_*",               lambda name: name.startswith("coef_")),
    ("lvl_*",                lambda name: name.startswith("lvl_")),
    ("ahb_*, hclk, hresetn", lambda name: name.startswith("ahb_") or name in ("hclk", "hresetn")),
    ("clk, rst_n",           lambda name: name in ("clk", "rst_n")),
    ("bist_*",               lambda name: name.startswith("bist_")),
    ("scan_*",               lambda name: name.startswith("scan_")),
]

FONT       = "DejaVu-Sans"
FONT_BOLD  = "DejaVu-Sans-Bold"
FONT_SIZE  = 11


# --------------------------------------------------------------
# LEF sizes, blocks and their pin edges
# --------------------------------------------------------------
# A block's pin edge is the side of the macro that most of its signal
# pins touch.
def read_lefs(paths):
    sizes = {}
    blocks = set()
    pin_edges = {}
    for path in paths:
        macro = None
        pin = None
        use_signal = False
        sides = {}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    sides = {}
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    if words[1].rstrip(";") == "BLOCK":
                        blocks.add(macro)
                elif words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    use_signal = True
                elif words[0] == "USE" and pin is not None:
                    use_signal = words[1].rstrip(";") == "SIGNAL"
                elif words[0] == "RECT" and pin is not None and use_signal and macro in sizes:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    width, height = sizes[macro]
                    gaps = {"south": min(y0, y1), "north": height - max(y0, y1),
                            "west": min(x0, x1), "east": width - max(x0, x1)}
                    side = min(gaps, key=gaps.get)
                    sides[side] = sides.get(side, 0) + 1
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    if sides:
                        pin_edges[macro] = max(sides, key=sides.get)
                    macro = None
                    pin = None
    return sizes, blocks, pin_edges


# --------------------------------------------------------------
# DEF reading
# --------------------------------------------------------------
# Only the statements up to the end of PINS are read, because nets and
# routing are not drawn and make up most of a routed DEF.
def def_statements(path):
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if stripped.startswith("END "):
                if stripped == "END NETS":
                    return
                section = None
                words = []
                continue
            # Only the pins of a net are read, not its wiring
            if section in ("SPECIALNETS", "SKIP"):
                continue
            if section == "NETS":
                if stripped.startswith("- "):
                    words = stripped.split()
                elif stripped.startswith("+") or stripped.startswith("NEW"):
                    if words:
                        yield section, words
                    words = []
                elif words:
                    words.extend(stripped.split())
                if stripped.endswith(";") and words:
                    yield section, words
                    words = []
                continue
            words.extend(stripped.split())
            if words[-1] != ";":
                continue
            if section is None and words[0] in ("COMPONENTS", "PINS", "REGIONS", "NETS", "SPECIALNETS"):
                section = words[0]
            else:
                yield section, words
            words = []


def read_def(path):
    design = {"units": 1000.0, "die": None, "components": [], "pins": [], "regions": [], "used_spares": set()}
    for section, words in def_statements(path):
        if section is None:
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif section == "COMPONENTS":
            name, master = words[1], words[2]
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y, orient = float(words[index + 2]), float(words[index + 3]), words[index + 5]
                    design["components"].append((name, master, x, y, orient))
                    break
        elif section == "PINS":
            if "POWER" in words or "GROUND" in words:
                continue
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    design["pins"].append((words[1], float(words[index + 2]), float(words[index + 3])))
                    break
        elif section == "NETS" and not words[1].startswith("spare_"):
            # A spare on any net but its cluster's ties is in use
            for index, word in enumerate(words[:-1]):
                if word == "(" and words[index + 1].startswith("spare_"):
                    design["used_spares"].add(words[index + 1])
        elif section == "REGIONS":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            design["regions"].append((words[1], numbers[0], numbers[1], numbers[2], numbers[3]))
    if design["die"] is None:
        sys.exit(f"floorplan_picture: no DIEAREA in {path}")
    return design


# --------------------------------------------------------------
# Geometry
# --------------------------------------------------------------
# DEF orientations as maps of a point in the master's frame
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def placed_box(x, y, orient, width, height):
    turned = orient in ("W", "E", "FW", "FE")
    return (x, y, x + (height if turned else width), y + (width if turned else height))


def placed_segment(x, y, orient, width, height, side):
    corners = {"south": ((0, 0), (width, 0)), "north": ((0, height), (width, height)),
               "west": ((0, 0), (0, height)), "east": ((width, 0), (width, height))}[side]
    transform = ORIENTATIONS[orient]
    frame = [transform(cx, cy) for cx, cy in ((0, 0), (width, 0), (0, height), (width, height))]
    dx = x - min(point[0] for point in frame)
    dy = y - min(point[1] for point in frame)
    return [(px + dx, py + dy) for px, py in (transform(cx, cy) for cx, cy in corners)]


def unit_of(name):
    first = name.replace("\\", "").split(".")[0]
    first = re.sub(r"\[\d+\]", "[*]", first)
    return re.sub(r"_\d+$", "_*", first)


def hex_colour(text):
    return tuple(int(text[index:index + 2], 16) for index in (1, 3, 5))


# --------------------------------------------------------------
# Cell raster
# --------------------------------------------------------------
# Each pixel gets the area fraction of combinational cells and of the
# registers of every unit. A pixel whose registers cover a fifth of it
# takes the colour of its largest unit, so that sparse register groups
# stay visible at this scale. Other pixels get one of four greys, which
# keeps the PNG small.
def rasterize(cells, die, scale, width, height, unit_index):
    comb = [0.0] * (width * height)
    registers = {}
    for x0, y0, x1, y1, unit in cells:
        left = (x0 - die[0]) * scale
        right = (x1 - die[0]) * scale
        top = (die[3] - y1) * scale
        bottom = (die[3] - y0) * scale
        for row in range(max(0, int(top)), min(height, int(bottom) + 1)):
            overlap_y = min(bottom, row + 1) - max(top, row)
            if overlap_y <= 0:
                continue
            for column in range(max(0, int(left)), min(width, int(right) + 1)):
                overlap_x = min(right, column + 1) - max(left, column)
                if overlap_x <= 0:
                    continue
                share = overlap_x * overlap_y
                pixel = row * width + column
                if unit is None:
                    comb[pixel] += share
                else:
                    shares = registers.setdefault(pixel, [0.0] * len(unit_index))
                    shares[unit] += share

    colours = [bytes(hex_colour(colour)) for _, colour in unit_index]
    paper = hex_colour(BACKGROUND)
    grey = hex_colour(CELL_GREY)
    shades = [bytes(round(p + (g - p) * step / 3) for p, g in zip(paper, grey)) for step in range(4)]
    rows = []
    for row in range(height):
        line = bytearray(b"\x00")
        for pixel in range(row * width, (row + 1) * width):
            shares = registers.get(pixel)
            total = sum(shares) if shares else 0.0
            if total >= 0.2:
                line += colours[max(range(len(shares)), key=shares.__getitem__)]
            else:
                line += shades[min(3, round((comb[pixel] + total) * 3))]
        rows.append(bytes(line))
    return b"".join(rows)


def write_png(path, width, height, rgb_rows):
    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rgb_rows, 9)) + chunk(b"IEND", b""))


# --------------------------------------------------------------
# Drawing
# --------------------------------------------------------------
class Drawing:
    def __init__(self, width, height):
        self.lines = [f"viewbox 0 0 {width} {height}", "push graphic-context",
                      f"fill '{BACKGROUND}'", f"rectangle 0,0 {width},{height}"]

    def add(self, *commands):
        self.lines.extend(commands)

    def box(self, x0, y0, x1, y1, stroke, fill="none", width=1.0, dashes=None):
        self.add("push graphic-context", f"fill '{fill}'" if fill != "none" else "fill none",
                 f"stroke '{stroke}'", f"stroke-width {width}")
        if dashes:
            self.add(f"stroke-dasharray {dashes}")
        self.add(f"rectangle {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}", "pop graphic-context")

    def line(self, x0, y0, x1, y1, stroke, width=1.0):
        self.add("push graphic-context", "fill none", f"stroke '{stroke}'", f"stroke-width {width}",
                 f"line {x0:.1f},{y0:.1f} {x1:.1f},{y1:.1f}", "pop graphic-context")

    def text(self, x, y, words, anchor="start", colour="#000000", bold=False, size=FONT_SIZE):
        self.add("push graphic-context", "stroke none", f"fill '{colour}'",
                 f"font '{FONT_BOLD if bold else FONT}'", f"font-size {size:.1f}",
                 f"text-anchor {anchor}", f"text {x:.1f},{y:.1f} '{words}'", "pop graphic-context")

    def save(self, path):
        self.add("pop graphic-context")
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines) + "\n")


def text_width(words, size=FONT_SIZE):
    return len(words) * 0.6 * size


# Labels along one edge are pushed east until they no longer overlap.
def spread_labels(labels, gap=8.0):
    placed = []
    limit = -1e9
    for centre, words in sorted(labels):
        half = text_width(words) / 2
        centre = max(centre, limit + half)
        placed.append((centre, words))
        limit = centre + half + gap
    return placed


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a DEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    options = parser.parse_args()

    sizes, blocks, pin_edges = read_lefs(options.lef)
    design = read_def(options.def_path)
    units = design["units"]
    die = [value / units for value in design["die"]]

    # ----------------------------------------------------------
    # Page layout
    # ----------------------------------------------------------
    margin = 12
    pin_band = 26
    legend_rows = 5
    legend_row = 16
    scale = (options.width - 2 * margin) / (die[2] - die[0])
    die_width = round((die[2] - die[0]) * scale)
    die_height = round((die[3] - die[1]) * scale)
    left = margin
    top = pin_band
    legend_top = top + die_height + pin_band + 6
    page_height = legend_top + legend_rows * legend_row + 8

    def to_page(x, y):
        return left + (x - die[0]) * scale, top + (die[3] - y) * scale

    # ----------------------------------------------------------
    # Cells
    # ----------------------------------------------------------
    unit_index = UNIT_COLOURS + [(OTHER_REGISTERS, OTHER_COLOUR)]
    unit_number = {name: index for index, (name, _) in enumerate(unit_index)}
    register_counts = [0] * len(unit_index)
    cells = []
    srams = []
    spares = {}
    used_clusters = set()
    revision = []
    missing = set()
    for name, master, x, y, orient in design["components"]:
        plain = name.replace("\\", "")
        cluster = re.match(r"spare_(\d+)_", plain)
        if cluster:
            spares.setdefault(cluster.group(1), []).append((x / units, y / units))
            if name in design["used_spares"]:
                used_clusters.add(cluster.group(1))
            continue
        if ".u_revision." in plain:
            revision.append((x / units, y / units))
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        box = placed_box(x / units, y / units, orient, width, height)
        if master in blocks:
            srams.append((name.replace("\\", ""), master, x / units, y / units, orient, box))
            continue
        if name.startswith("FILLER"):
            continue
        unit = None
        if SEQUENTIAL.match(master):
            unit = unit_number.get(unit_of(name), unit_number[OTHER_REGISTERS])
            register_counts[unit] += 1
        cells.append((*box, unit))
    if missing:
        sys.exit("floorplan_picture: no LEF size for " + ", ".join(sorted(missing)))

    raster = rasterize(cells, die, scale, die_width, die_height, unit_index)

    with tempfile.TemporaryDirectory() as work:
        cell_image = os.path.join(work, "cells.png")
        write_png(cell_image, die_width, die_height, raster)

        drawing = Drawing(options.width, page_height)
        drawing.add(f"image over {left},{top} {die_width},{die_height} '{cell_image}'")

        # ------------------------------------------------------
        # SRAMs
        # ------------------------------------------------------
        for name, master, x, y, orient, box in srams:
            x0, y1 = to_page(box[0], box[1])
            x1, y0 = to_page(box[2], box[3])
            drawing.box(x0, y0, x1, y1, SRAM_EDGE, fill=SRAM_FILL, width=1.0)
            if master in pin_edges:
                width, height = sizes[master]
                (ax, ay), (bx, by) = placed_segment(x, y, orient, width, height, pin_edges[master])
                drawing.line(*to_page(ax, ay), *to_page(bx, by), SRAM_EDGE, width=3.0)
            words = re.search(r"_(\d+x\d+)_", master)
            centre_x = (x0 + x1) / 2
            centre_y = (y0 + y1) / 2
            size = min(FONT_SIZE, (x1 - x0 - 6) / (0.66 * len(name)))
            drawing.text(centre_x, centre_y - 1, name, anchor="middle", bold=True, size=size)
            drawing.text(centre_x, centre_y + size + 1, words.group(1) if words else master,
                         anchor="middle", colour="#303030", size=size)

        # ------------------------------------------------------
        # Regions
        # ------------------------------------------------------
        for name, rx0, ry0, rx1, ry1 in design["regions"]:
            x0, y1 = to_page(rx0 / units, ry0 / units)
            x1, y0 = to_page(rx1 / units, ry1 / units)
            if name.endswith("_capture"):
                drawing.box(x0, y0, x1, y1, CAPTURE_COLOUR, width=1.0, dashes="3 2")
            else:
                drawing.box(x0, y0, x1, y1, REGION_COLOUR, width=1.6, dashes="6 3")
                label_end = x0 + 8 + text_width(name, 1.1 * FONT_SIZE)
                drawing.box(x0 + 2, y0 + 2, label_end, y0 + FONT_SIZE + 5, BACKGROUND, fill=BACKGROUND)
                drawing.text(x0 + 4, y0 + FONT_SIZE + 2, name, bold=True)

        # ------------------------------------------------------
        # Spare clusters and the REVISION row
        # ------------------------------------------------------
        for cluster, points in spares.items():
            cx, cy = to_page(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            fill = SPARE_COLOUR if cluster in used_clusters else BACKGROUND
            drawing.box(cx - 2.5, cy - 2.5, cx + 2.5, cy + 2.5, SPARE_COLOUR, fill=fill, width=1.2)
        if revision:
            cx, cy = to_page(sum(p[0] for p in revision) / len(revision), sum(p[1] for p in revision) / len(revision))
            drawing.box(cx - 3.5, cy - 2.0, cx + 3.5, cy + 2.0, REVISION_COLOUR, fill=REVISION_COLOUR)

        # ------------------------------------------------------
        # Die and pins
        # ------------------------------------------------------
        drawing.box(left, top, left + die_width, top + die_height, "#000000", width=1.2)

        groups = {}
        for name, x, y in design["pins"]:
            x /= units
            y /= units
            label = next((words for words, matches in PIN_GROUPS if matches(name)), name)
            if abs(y - die[1]) < 1.0:
                edge = "south"
            elif abs(y - die[3]) < 1.0:
                edge = "north"
            elif abs(x - die[0]) < 1.0:
                edge = "west"
            else:
                edge = "east"
            groups.setdefault((edge, label), []).append((x, y))

        tick = 6
        labels = {"north": [], "south": []}
        for (edge, label), points in groups.items():
            for x, y in points:
                px, py = to_page(x, y)
                if edge == "north":
                    drawing.line(px, py - tick, px, py, PIN_COLOUR)
                elif edge == "south":
                    drawing.line(px, py, px, py + tick, PIN_COLOUR)
                elif edge == "west":
                    drawing.line(px - tick, py, px, py, PIN_COLOUR)
                else:
                    drawing.line(px, py, px + tick, py, PIN_COLOUR)
            if edge in labels:
                xs = [to_page(x, y)[0] for x, y in points]
                labels[edge].append(((min(xs) + max(xs)) / 2, label))
        for centre, words in spread_labels(labels["north"]):
            drawing.text(centre, top - tick - 4, words, anchor="middle")
        for centre, words in spread_labels(labels["south"]):
            drawing.text(centre, top + die_height + tick + FONT_SIZE + 2, words, anchor="middle")

        # ------------------------------------------------------
        # Legend
        # ------------------------------------------------------
        entries = [(name, colour, "swatch", f"{count:,}")
                   for (name, colour), count in zip(unit_index, register_counts) if count]
        entries.append(("other cells", CELL_GREY, "swatch", ""))
        entries.append(("SRAM, pin edge", SRAM_FILL, "sram", ""))
        entries.append(("trellis_core", REGION_COLOUR, "region", ""))
        entries.append(("*_capture", CAPTURE_COLOUR, "capture", ""))
        if spares:
            entries.append(("spare cluster", SPARE_COLOUR, "spare", f"{len(spares) - len(used_clusters):,}"))
        if used_clusters:
            entries.append(("spares used", SPARE_COLOUR, "spare_used", f"{len(used_clusters):,}"))
        if revision:
            entries.append(("REVISION cells", REVISION_COLOUR, "revision", ""))
        columns = -(-len(entries) // legend_rows)
        column_width = (options.width - 2 * margin) / columns
        for index, (name, colour, kind, count) in enumerate(entries):
            x = margin + (index // legend_rows) * column_width
            y = legend_top + (index % legend_rows) * legend_row
            if kind == "swatch":
                drawing.box(x, y + 2, x + 14, y + 12, colour, fill=colour)
            elif kind == "sram":
                drawing.box(x, y + 2, x + 14, y + 12, SRAM_EDGE, fill=SRAM_FILL)
                drawing.line(x, y + 12, x + 14, y + 12, SRAM_EDGE, width=3.0)
            elif kind == "spare":
                drawing.box(x + 4, y + 4, x + 10, y + 10, colour, fill=BACKGROUND, width=1.2)
            elif kind == "spare_used":
                drawing.box(x + 4, y + 4, x + 10, y + 10, colour, fill=colour, width=1.2)
            elif kind == "revision":
                drawing.box(x + 3, y + 5, x + 11, y + 9, colour, fill=colour)
            elif kind == "region":
                drawing.box(x, y + 2, x + 14, y + 12, colour, width=1.6, dashes="4 2")
            else:
                drawing.box(x, y + 2, x + 14, y + 12, colour, width=1.0, dashes="3 2")
            drawing.text(x + 20, y + 11, name)
            if count:
                drawing.text(x + column_width - 14, y + 11, count, anchor="end", colour="#505050")

        note = f"{die[2] - die[0]:,.2f} x {die[3] - die[1]:,.2f} um, figures are register counts"
        drawing.text(options.width - margin, page_height - 4, note,
                     anchor="end", colour="#505050", size=9)

        # ImageMagick's own SVG renderer drops the strokes of rectangles,
        # so the page is written in its MVG drawing language instead.
        vector_file = os.path.join(work, "floorplan.mvg")
        drawing.save(vector_file)
        subprocess.run(["convert", f"MVG:{vector_file}", "+dither", "-colors", "255", "-strip",
                        f"PNG8:{options.out}"], check=True)

    print(f"floorplan_picture: {options.out}, {options.width} x {page_height} px, "
          f"{len(cells)} cells, {sum(register_counts)} registers, {len(srams)} SRAMs")


if __name__ == "__main__":
    main()

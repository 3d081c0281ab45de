#!/usr/bin/env python3
# ==============================================================
# check_package.py
# Abstract and timing model sizes against the package outline
# ==============================================================
"""Hold the abstracts and timing models of a hand-off package to the
outline that its manifest names.

Usage: check_package.py PACKAGE_FOLDER
"""

import glob
import os
import re
import subprocess
import sys

TOP = "wigton_tq"
SETTINGS = "flow/settings.tcl"
DEFAULT_OUTLINE = "3x2"

# The timing model's area is the sum of every placed instance, fill
# included, so it covers the core but for the SRAM keep-outs and the
# rows' ends: 95.05% of the core on the 3:2 layout and 95.17% on the
# wide one. The band lies halfway between those and the shares that the
# other outline's model gives (94.01% and 96.22%), because the two
# outlines differ by only 1.2% in area.
MODEL_SHARE = (0.945, 0.957)


def report(verdict, check, text):
    print(f"{verdict} {check:<10} {text}")


def settings(outline):
    """Frozen die and core margin of an outline, from the flow settings."""
    script = "source flow/settings.tcl; puts [concat $frozen_die $core_margin]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True,
                            env={**os.environ, "OUTLINE": outline})
    words = result.stdout.split()
    if result.returncode != 0 or len(words) != 3:
        raise ValueError(f"{SETTINGS} gives no die for outline {outline}: {result.stderr.strip()}")
    width, height, margin = (float(word) for word in words)
    return width, height, margin


# --------------------------------------------------------------
# Manifest
# --------------------------------------------------------------
# A manifest of release 1.4 or earlier has no outline line. Its base
# line names the outline of release 1.2, which is the 3:2 one.
def package_outline(folder):
    manifests = sorted(glob.glob(os.path.join(folder, "MANIFEST*.txt")))
    if len(manifests) != 1:
        raise ValueError(f"{folder} holds {len(manifests)} manifests, not one")
    lines = open(manifests[0]).read().splitlines()
    named = [line for line in lines if line.startswith("outline ")]
    if len(named) > 1:
        raise ValueError(f"{manifests[0]} names {len(named)} outlines")
    if named:
        match = re.fullmatch(r"outline\s+(\w+), ([\d.]+) x ([\d.]+) um\b.*", named[0])
        if not match:
            raise ValueError(f"{manifests[0]}: '{named[0]}' is not understood")
        return manifests[0], match.group(1), (float(match.group(2)), float(match.group(3))), "its outline line"
    base = [line for line in lines if line.startswith("base ")]
    if len(base) == 1 and re.search(r"\boutline\b.* of release 1\.2$", base[0]):
        return manifests[0], DEFAULT_OUTLINE, None, "its base line, the outline of release 1.2"
    raise ValueError(f"{manifests[0]} names no outline")


# --------------------------------------------------------------
# Views
# --------------------------------------------------------------
def lef_size(path):
    macros = []
    size = None
    units = None
    for line in open(path):
        words = line.split("#", 1)[0].replace(";", " ").split()
        if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3:
            units = int(words[2])
        elif words[:1] == ["MACRO"] and len(words) == 2:
            macros.append(words[1])
        elif words[:1] == ["SIZE"] and len(words) == 4 and words[2] == "BY":
            if size is not None:
                raise ValueError(f"{path} gives SIZE twice")
            size = (float(words[1]), float(words[3]))
    if macros != [TOP] or size is None or units is None:
        raise ValueError(f"{path} holds macros {macros or 'none'}, "
                         f"where one {TOP} with a SIZE and the UNITS are needed")
    return size, units


def model_area(path):
    text = open(path).read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{\s*area\s*:\s*([\d.]+)\s*;', text, re.M)
    if len(cells) != 1 or cells[0][0] != TOP:
        raise ValueError(f"{path} holds cells {[name for name, _ in cells] or 'none'} with an area, "
                         f"where one {TOP} is needed")
    return float(cells[0][1])


def main(arguments):
    if len(arguments) != 1:
        print("FAIL package   usage check_package.py PACKAGE_FOLDER")
        return 2
    folder = arguments[0]
    failures = 0

    # ----------------------------------------------------------
    # Outline
    # ----------------------------------------------------------
    try:
        manifest, outline, named_size, source = package_outline(folder)
        width, height, margin = settings(outline)
    except (OSError, ValueError) as error:
        report("FAIL", "outline", error)
        print(f"FAIL package check: {folder}")
        return 1
    if named_size is not None and named_size != (width, height):
        report("FAIL", "outline", f"{os.path.basename(manifest)} gives {outline} as "
                                  f"{named_size[0]:g} x {named_size[1]:g} um, {SETTINGS} as {width:g} x {height:g} um")
        failures += 1
    else:
        report("PASS", "outline", f"{outline}, {width:g} x {height:g} um, from {os.path.basename(manifest)}, {source}")

    # ----------------------------------------------------------
    # File names
    # ----------------------------------------------------------
    # Every file of another outline's package carries its name.
    names = sorted(name for name in os.listdir(folder) if os.path.isfile(os.path.join(folder, name)))
    tag = "" if outline == DEFAULT_OUTLINE else f"_{outline}"
    untagged = [name for name in names if tag and tag not in name]
    if untagged:
        report("FAIL", "names", f"{len(untagged)} files without {tag}: {', '.join(untagged[:5])}")
        failures += 1
    else:
        report("PASS", "names", f"{len(names)} files" + (f", each with {tag} in its name" if tag else ""))

    # ----------------------------------------------------------
    # Abstracts
    # ----------------------------------------------------------
    lefs = [name for name in names if name.endswith(".lef")]
    if not lefs:
        report("FAIL", "lef", f"{folder} holds no LEF")
        failures += 1
    for name in lefs:
        try:
            (lef_width, lef_height), units = lef_size(os.path.join(folder, name))
        except (OSError, ValueError) as error:
            report("FAIL", "lef", error)
            failures += 1
            continue
        if round(lef_width * units) == round(width * units) and round(lef_height * units) == round(height * units):
            report("PASS", "lef", f"{name} SIZE {lef_width:g} BY {lef_height:g}, the {outline} outline")
        else:
            report("FAIL", "lef", f"{name} SIZE {lef_width:g} BY {lef_height:g}, "
                                  f"where the {outline} outline is {width:g} BY {height:g}")
            failures += 1

    # ----------------------------------------------------------
    # Timing models
    # ----------------------------------------------------------
    libs = [name for name in names if name.endswith(".lib")]
    core = (width - 2 * margin) * (height - 2 * margin)
    low, high = (share * core for share in MODEL_SHARE)
    if not libs:
        report("FAIL", "lib", f"{folder} holds no Liberty model")
        failures += 1
    for name in libs:
        try:
            area = model_area(os.path.join(folder, name))
        except (OSError, ValueError) as error:
            report("FAIL", "lib", error)
            failures += 1
            continue
        text = (f"{name} area {area:.2f} um2, {100 * area / core:.2f}% of the {outline} core of {core:.0f} um2, "
                f"band {100 * MODEL_SHARE[0]:.1f}% to {100 * MODEL_SHARE[1]:.1f}%")
        if low <= area <= high:
            report("PASS", "lib", text)
        else:
            report("FAIL", "lib", text)
            failures += 1

    if failures:
        print(f"FAIL package check: {failures} findings in {folder}")
        return 1
    print(f"PASS package check: {folder}, {len(lefs)} LEF and {len(libs)} Liberty files on the {outline} outline")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

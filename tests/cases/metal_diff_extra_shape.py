#!/usr/bin/env python3
# ==============================================================
# metal_diff_extra_shape.py
# Copy of a GDS with one added shape
# ==============================================================
"""Write a copy of a layout with one 2 x 2 um box added to its top cell.

The box lies at (2, 2) um, in the die's corner outside the rows and
the SRAMs, so that it adds its whole area to the layer. The layer is
Activ (1/0) unless another is given, and one that the kit does not
name (such as 255/0) makes the layer-name fault.

Usage: metal_diff_extra_shape.py IN.gds OUT.gds [LAYER/DATATYPE]
"""

import sys

import klayout.db as db


def main(arguments):
    if len(arguments) not in (2, 3):
        print(__doc__.split("Usage: ")[1].strip())
        return 2
    layer, datatype = (int(value) for value in (arguments[2] if len(arguments) == 3 else "1/0").split("/"))
    layout = db.Layout()
    layout.read(arguments[0])
    top = layout.top_cells()[0]
    box = db.DBox(2.0, 2.0, 4.0, 4.0)
    top.shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(arguments[1])
    print(f"extra shape: {box} um on {layer}/{datatype} of {top.name} in {arguments[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

#!/usr/bin/env python3
# Bad layouts for the GDS XOR

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Move one logic cell of a GDS, or add a shape on a stray layer")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--stray-layer", help="LAYER/DATATYPE: add the top cell's outline there instead")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()

if args.stray_layer:
    # Draw the outline on a layer that the technology does not name
    layer, datatype = (int(part) for part in args.stray_layer.split("/"))
    top.shapes(layout.layer(layer, datatype)).insert(top.bbox())
    print(f"misplace: outline of {top.name} drawn on {layer}/{datatype}")
else:
    # Find the logic cell nearest the middle of the layout
    # Half the cell's height is off the row grid, so the moved cell can't land on a copy of itself.
    logic = re.compile(r"^(INV|BUF|NAND|NOR|AND|OR|XOR|XNOR)\w*_ASAP7_75t_(R|L|SL)$")
    middle = top.bbox().center()
    nearest = None
    for instance in top.each_inst():
        if not logic.match(instance.cell.name):
            continue
        distance = instance.bbox().center().distance(middle)
        if nearest is None or distance < nearest[0]:
            nearest = (distance, instance)
    if nearest is None:
        sys.exit(f"misplace: no logic cell in {top.name} of {args.source}")
    instance = nearest[1]
    name = instance.property(1) or "unnamed"
    before = instance.dbbox()
    shift = instance.cell.bbox().height() // 2
    instance.transform(db.Trans(0, shift))
    print(f"misplace: {name} ({instance.cell.name}) moved north by {shift * layout.dbu:.3f} um "
          f"from {before.left:.3f}, {before.bottom:.3f}")

# Write without time stamps
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(args.target, options)
print(f"misplace: wrote {args.target}")

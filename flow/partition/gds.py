#!/usr/bin/env python3
# Partition GDS merge

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
cell_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
sram_lefs = [os.path.join(lef_dir, name + ".lef") for name in ("fakeram_256x128", "fakeram7_64x256")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# Read the DEF with the platform's layer map
# The technology file names its LEF relative to the flow's folder, so every LEF is given here by
# its full path. The cells come from the kit's GDS through their FOREIGN names and stay instances.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + cell_lefs + sram_lefs
config.read_lef_with_def = False
libraries = []
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no top cell {args.top} in {args.def_file}")
print(f"gds: read {args.def_file}, {top.child_instances()} instances in {args.top}")

# Empty the SRAM cells
# The SRAMs have no layout, and their LEF pins and blockages must not stand in for one.
for name in ("fakeram_256x128", "fakeram7_64x256"):
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()
        print(f"gds: {name} left empty")

# Stop on any cell without a layout
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in ("fakeram_256x128", "fakeram7_64x256")]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Draw the port shapes as metal too
# The DEF's pins land on the pin datatype (251) alone, where the top's wires end. A copy on the
# drawn datatype makes them metal for the DRC deck and for the top's merge.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    shapes = top.shapes(index)
    top.shapes(drawn).insert(shapes)
    copied += shapes.size()
print(f"gds: copied {copied} pin shapes to the drawn layers")

layout.write(args.out)
print(f"gds: wrote {args.out}")

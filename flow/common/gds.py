#!/usr/bin/env python3
# GDS merge of a routed DEF

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the kit's cell layouts")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", action="append", default=[], help="a macro's LEF, beside the kit's")
parser.add_argument("--empty", action="append", default=[], help="a macro without layout, left empty")
parser.add_argument("--merge", action="append", default=[],
                    help="a hardened block's GDS, whose top cell replaces the macro of its name")
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_dir = os.path.join(platform, "lef")
cell_lefs = [os.path.join(lef_dir, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]

# Read the DEF with the platform's layer map
# The technology file names its LEF relative to the flow's folder, so every LEF is given here by
# its full path. The cells come from the kit's GDS through their FOREIGN names and stay instances.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
# The reader takes a relative LEF path from the DEF's folder, so each is made absolute.
config.lef_files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")] + cell_lefs + [os.path.abspath(path) for path in args.lef]
config.read_lef_with_def = False
# Leave the DEF's placement regions out, because the reader draws them on a layer that the kit
# does not name.
config.produce_regions = False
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

# Empty the macros that have no layout of their own
# Their LEF pins and blockages must not stand in for one.
for name in args.empty:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear()
        print(f"gds: {name} left empty")

# Merge the hardened blocks
# Each block's GDS is read over the layout, and every cell of the same name is overwritten: the
# block's abstract from its LEF gives way to its layout, and the kit's cells inside the block,
# which come from the same kit GDS, replace their equals, so that each stays one cell.
merged = set()
for path in args.merge:
    block = db.Layout()
    block.read(path)
    name = block.top_cell().name
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"gds: the layout has no macro {name} for {path}")
    merge_options = db.LoadLayoutOptions()
    merge_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    layout.read(path, merge_options)
    cell = layout.cell(name)
    if cell.is_empty():
        sys.exit(f"gds: {name} is still empty after reading {path}")
    merged.add(name)
    print(f"gds: merged {name} from {path}, {cell.child_instances()} instances")

# Stop on any cell without a layout
# The macros named as empty stay so, and so do the ones inside a merged block, which its own
# merge left empty.
allowed = set(args.empty)
for path in args.merge:
    block = db.Layout()
    block.read(path)
    allowed.update(cell.name for cell in block.each_cell() if cell.is_empty())
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.name not in allowed]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

# Draw the port shapes as metal too
# The DEF's pins land on the pin datatype (251) alone, where the next level's wires end. A copy on
# the drawn datatype makes them metal for the DRC deck and for a merge one level up.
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

# Write without time stamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"gds: wrote {args.out}")

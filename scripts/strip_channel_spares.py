#!/usr/bin/env python3
# Channel spare removal for the coverage bad case

import argparse
import glob
import os
import re
import sys

CHANNEL_UM = 10.0
STRETCH_UM = 32.0
NOT_LOGIC = re.compile(r"^(TAPCELL|FILLER|DECAP|TIE)")
NOT_GATE = re.compile(r"^(SDF|DFF|TIE)")


def fail(message):
    print(f"strip: {message}")
    sys.exit(1)


# Read the cell widths and heights of the kit
def read_sizes(lef_dir):
    sizes = {}
    files = glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef"))
    if not files:
        fail(f"no cell LEF in {lef_dir}")
    for path in files:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    master = words[1]
                elif words[:1] == ["SIZE"] and master:
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("expected", help="the line that the check must write for the channel cell")
    parser.add_argument("--lef-dir", required=True)
    args = parser.parse_args()
    sizes = read_sizes(args.lef_dir)

    # Read the rows and the placed cells
    print(f"strip: reading {args.def_in}")
    with open(args.def_in) as handle:
        lines = handle.readlines()
    dbu = None
    rows = []
    cells = {}
    section = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = int(words[3])
        elif words[0] == "ROW":
            x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
            rows.append((x, y, x + count * step))
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", line)
            if match:
                cells[words[1]] = (words[2], int(match.group(2)), int(match.group(3)))
    if dbu is None or not rows or not cells:
        fail(f"{args.def_in} gives no units, rows or placed cells")
    height = round(0.27 * dbu)

    # Group the narrow rows into channels by their west end
    channels = {}
    for x0, y, x1 in rows:
        if x1 - x0 < CHANNEL_UM * dbu:
            low, high, _ = channels.get(x0, (y, y, x1))
            channels[x0] = (min(low, y), max(high, y + height), x1)
    if not channels:
        fail("no channel rows")

    def box(name):
        master, x, y = cells[name]
        if master not in sizes:
            return None
        width, tall = sizes[master]
        return x, y, x + round(width * dbu), y + round(tall * dbu)

    # Pick the logic cell in a channel farthest from the channel's ends
    best = None
    for name, (master, _, _) in cells.items():
        if name.startswith("spare_") or NOT_LOGIC.match(master):
            continue
        cell_box = box(name)
        if cell_box is None:
            continue
        for x0, (low, high, x1) in channels.items():
            if x0 <= cell_box[0] and cell_box[2] <= x1 and low <= cell_box[1] and cell_box[3] <= high:
                margin = min(cell_box[1] - low, high - cell_box[3])
                if best is None or margin > best[0]:
                    best = (margin, name, cell_box, (x0, x1, low, high))
    if best is None:
        fail("no logic cell stands in a channel")
    margin, repeater, (rx0, ry0, rx1, ry1), (cx0, cx1, low, high) = best
    print(f"strip: channel from x {cx0 / dbu:.3f} to {cx1 / dbu:.3f} um, {repeater} at "
          f"({rx0 / dbu:.3f}, {ry0 / dbu:.3f}) um, {margin / dbu:.1f} um from the channel's end")

    # Take out the spare gates of the channel stretch round it
    stretch = round(STRETCH_UM * dbu)
    removed = set()
    for name, (master, _, _) in cells.items():
        if not name.startswith("spare_") or NOT_GATE.match(master):
            continue
        cell_box = box(name)
        if cell_box and cell_box[2] > cx0 and cell_box[0] < cx1 and cell_box[3] > ry0 - stretch \
                and cell_box[1] < ry1 + stretch:
            removed.add(name)
    if not removed:
        fail("the channel stretch holds no spare gate")
    print(f"strip: removing {len(removed)} spare gates: {', '.join(sorted(removed))}")

    # Write the copy without them and their pins
    section = None
    pin = re.compile(r"\(\s+(\S+)\s+\S+\s+\)")
    with open(args.def_out, "w") as out:
        for line in lines:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                if section == "COMPONENTS":
                    line = f"COMPONENTS {int(words[1]) - len(removed)} ;\n"
            elif words and words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[:1] == ["-"] and words[1] in removed:
                continue
            elif section == "NETS" and "spare_" in line:
                line = pin.sub(lambda match: "" if match.group(1) in removed else match.group(0), line)
            out.write(line)
    print(f"strip: wrote {args.def_out}")

    # Name the channel cell that the check must find in bare squares
    with open(args.expected, "w") as out:
        out.write(f"bare_cell {repeater}\n")
    print(f"strip: the check must name {repeater}, as written in {args.expected}")

if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Move one logic cell of a placed top DEF into the channel east of u_partition_0."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    partition = re.search(r"- u_partition_0 \S+ \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \)", text)
    if not partition:
        sys.exit("misplace: no placed u_partition_0 in " + source)
    lef_width = 105786
    channel_x = int(partition.group(1)) + lef_width + 1080
    channel_y = int(partition.group(2)) + 100 * 270
    cell = re.search(r"- (_\d+_) (INV|NAND|NOR|AND|OR)\S* \+ PLACED \( \d+ \d+ \) (\S+) ;", text)
    if not cell:
        sys.exit("misplace: no placed logic cell in " + source)
    moved = f"- {cell.group(1)} {cell.group(0).split()[2]} + PLACED ( {channel_x} {channel_y} ) N ;"
    open(target, "w").write(text.replace(cell.group(0), moved, 1))
    print(f"misplace: {cell.group(1)} moved to ({channel_x / 1000:.3f}, {channel_y / 1000:.3f}) in {target}")


if __name__ == "__main__":
    main()

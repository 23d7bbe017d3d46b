#!/usr/bin/env python3
# Spare coverage bad cases

import argparse
import os

DBU = 1000
SITE = 54
ROW_HEIGHT = 270
CORE_X = 1080
CORE_Y = 1080
SITES = 700
ROWS = 140
HEADER = "# Written by scripts/spare_cases.py\n"


def site_x(site):
    return CORE_X + SITE * site


def row_y(row):
    return CORE_Y + ROW_HEIGHT * row


def orient(row):
    return "N" if row % 2 == 0 else "FS"


# Write one DEF with a core of 37.8 um on a side and a die 1.08 um beyond it
def write_def(path, name, comment, components, nets):
    die = 2 * CORE_X + SITE * SITES
    with open(path, "w") as handle:
        handle.write(HEADER)
        handle.write(comment)
        handle.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\n')
        handle.write(f"DESIGN {name} ;\nUNITS DISTANCE MICRONS {DBU} ;\n")
        handle.write(f"DIEAREA ( 0 0 ) ( {die} {die} ) ;\n")
        for row in range(ROWS):
            handle.write(f"ROW ROW_{row} asap7sc7p5t {CORE_X} {row_y(row)} {orient(row)} "
                         f"DO {SITES} BY 1 STEP {SITE} 0 ;\n")
        handle.write(f"COMPONENTS {len(components)} ;\n")
        for instance, master, site, row in components:
            handle.write(f"- {instance} {master}_ASAP7_75t_R + PLACED ( {site_x(site)} {row_y(row)} ) "
                         f"{orient(row)} ;\n")
        handle.write("END COMPONENTS\n")
        handle.write(f"NETS {len(nets)} ;\n")
        for net, pins in nets:
            handle.write(f"- {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins) + " ;\n")
        handle.write("END NETS\nEND DESIGN\n")
    print(f"cases: wrote {path}")


# Logic near the core's south-west corner
CORNER_COMMENT = """\
# A logic cell stands 5.022 um from the core's west edge in the south row, and the only spare gate
# at 29.322 to 29.538 um, with its tie beside it. The square from the core's corner holds both,
# but a square over the south row whose west edge stands more than 0.462 um and at most
# 24.654 um west of the core's edge holds the logic cell alone.
"""
CORNER_COMPONENTS = [
    ("u_logic", "AND2x2", 93, 0),
    ("spare_0_nand2xp33_0", "NAND2xp33", 543, 0),
    ("spare_0_tie_low", "TIELOx1", 547, 0),
]
CORNER_NETS = [
    ("spare_0_low", [("spare_0_tie_low", "L"), ("spare_0_nand2xp33_0", "A"), ("spare_0_nand2xp33_0", "B")]),
]

# Spare gates joined only to spare flops in use
FLOP_COMMENT = """\
# One row holds three logic cells between two spare gates 21.6 um apart, which would cover them.
# A change has taken the spare flop spare_0_sdfhx1_13 into use through its data input, and both
# spare gates only through its output. The second flop takes its data from a spare gate in use.
# The third flop shares the clock, the scan enable, the scan chain and the tie with spares in use
# and must stay free, like the tie.
"""
FLOP_ROW = 60
FLOP_COMPONENTS = [
    ("spare_0_nand2x1_0", "NAND2x1", 200, FLOP_ROW),
    ("u_logic", "AND2x2", 260, FLOP_ROW),
    ("u_clock", "BUFx2", 270, FLOP_ROW),
    ("u_scan_enable", "BUFx2", 280, FLOP_ROW),
    ("spare_0_sdfhx1_13", "SDFHx1", 300, FLOP_ROW),
    ("spare_0_sdfhx1_14", "SDFHx1", 330, FLOP_ROW),
    ("spare_0_sdfhx1_15", "SDFHx1", 360, FLOP_ROW),
    ("spare_0_tie_low", "TIELOx1", 390, FLOP_ROW),
    ("spare_0_nand2x1_1", "NAND2x1", 600, FLOP_ROW),
]
FLOP_NETS = [
    ("clk_leaf", [("u_clock", "Y"), ("spare_0_sdfhx1_13", "CLK"), ("spare_0_sdfhx1_14", "CLK"),
                  ("spare_0_sdfhx1_15", "CLK")]),
    ("scan_enable", [("u_scan_enable", "Y"), ("spare_0_sdfhx1_13", "SE"), ("spare_0_sdfhx1_14", "SE"),
                     ("spare_0_sdfhx1_15", "SE")]),
    ("eco_logic_y", [("u_logic", "Y"), ("spare_0_sdfhx1_13", "D")]),
    ("eco_flop_qn", [("spare_0_sdfhx1_13", "QN"), ("spare_0_nand2x1_0", "A"), ("spare_0_nand2x1_1", "A")]),
    ("eco_nand_1_y", [("spare_0_nand2x1_1", "Y"), ("spare_0_nand2x1_0", "B")]),
    ("eco_nand_0_y", [("spare_0_nand2x1_0", "Y"), ("spare_0_sdfhx1_14", "D")]),
    ("scan_chain_0", [("spare_0_sdfhx1_14", "QN"), ("spare_0_sdfhx1_15", "SI")]),
    ("spare_0_low", [("spare_0_tie_low", "L"), ("spare_0_sdfhx1_15", "D"), ("spare_0_nand2x1_1", "B")]),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args()
    write_def(os.path.join(args.out, "spare_corner.def"), "spare_corner", CORNER_COMMENT,
              CORNER_COMPONENTS, CORNER_NETS)
    write_def(os.path.join(args.out, "spare_flop_used.def"), "spare_flop_used", FLOP_COMMENT,
              FLOP_COMPONENTS, FLOP_NETS)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""B-step GDS with one standard cell moved by a site."""

import sys

import klayout.db as db

if len(sys.argv) != 3:
    sys.exit("usage: base_moved_cell.py A_GDS B_GDS")
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("dlp_top")
if top is None:
    sys.exit("base_moved_cell.py: no cell dlp_top")

# Move the first two-input NAND placed in the top cell one site (0.46 um) east
site = int(round(0.46 / layout.dbu))
for instance in top.each_inst():
    if instance.cell.name.startswith("sky130_fd_sc_hd__nand2_"):
        before = instance.trans
        instance.transform(db.Trans(site, 0))
        print(f"base_moved_cell.py: moved {instance.cell.name} from {before} to {instance.trans}")
        break
else:
    sys.exit("base_moved_cell.py: no NAND2 in dlp_top")

layout.write(sys.argv[2])
print(f"base_moved_cell.py: wrote {sys.argv[2]}")

#!/usr/bin/env python3
# =============================================================================
# gds_moved_cell.py : GDS copy with one cell moved a site
# =============================================================================

import sys

import klayout.db as db

SITE_UM = 0.46
MOVED_CELL = "sky130_fd_sc_hd__nand2_1"

if len(sys.argv) != 3:
    sys.exit("usage: gds_moved_cell.py SOURCE_GDS MOVED_GDS")

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("gcv")
master = layout.cell(MOVED_CELL)
if top is None or master is None:
    sys.exit(f"{sys.argv[1]} has no cell gcv or {MOVED_CELL}")

# The first placement of the cell in the file moves east by one site.
for instance in top.each_inst():
    if instance.cell_index == master.cell_index() and not instance.is_regular_array():
        before = instance.dcplx_trans.disp
        instance.transform(db.DCplxTrans(SITE_UM, 0))
        print(f"moved {MOVED_CELL} from ({before.x:.3f}, {before.y:.3f}) to "
              f"({instance.dcplx_trans.disp.x:.3f}, {instance.dcplx_trans.disp.y:.3f})")
        break
else:
    sys.exit(f"no placement of {MOVED_CELL} in gcv")

layout.write(sys.argv[2])

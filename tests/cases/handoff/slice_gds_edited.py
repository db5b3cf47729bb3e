# ============================================================================
# slice_gds_edited.py
# Slice GDS with one cell instance removed
# ============================================================================

# $PYTHON_EXE slice_gds_edited.py SLICE_GDS OUTPUT

import sys

import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("rpb_slice")
victim = next(instance for instance in top.each_inst() if not instance.cell.name.startswith(("fakeram", "FILLER", "TAPCELL")))
print(f"removed {victim.cell.name} at {victim.dcplx_trans.disp}")
victim.delete()
layout.write(sys.argv[2])

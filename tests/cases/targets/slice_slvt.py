# ============================================================================
# slice_slvt.py
# Two of every five slice cells swapped to SLVT
# ============================================================================

cells = [inst for inst in block.getInsts()
         if not inst.getMaster().isBlock() and inst.getMaster().getName().endswith(("_R", "_L"))]
for inst in cells[: len(cells) * 2 // 5]:
    twin = db.findMaster(inst.getMaster().getName().rsplit("_", 1)[0] + "_SL")
    if twin is not None:
        inst.swapMaster(twin)

# ============================================================================
# slice_old_outline.py
# Slice core set back to the run 010 outline
# ============================================================================
# expect: utilization

core = block.getCoreArea()
dbu = block.getDbUnitsPerMicron()
width = round(105.84 * dbu)
height = round(159.84 * dbu)
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + width, core.yMin() + height))

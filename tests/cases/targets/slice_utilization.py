# ============================================================================
# slice_utilization.py
# Slice SRAMs removed, leaving the core under its utilization
# ============================================================================

for inst in [inst for inst in block.getInsts() if inst.getMaster().isBlock()]:
    odb.dbInst.destroy(inst)

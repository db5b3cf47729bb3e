# ============================================================================
# top_orientation.py
# West log SRAM left unmirrored
# ============================================================================
# expect: orientation

sram = next(inst for inst in block.getInsts() if inst.getName().endswith("u_log_low.u_macro"))
sram.setPlacementStatus("PLACED")
sram.setOrient("R0")

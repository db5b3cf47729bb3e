# ============================================================================
# slice_orientation.py
# West column SRAM left unmirrored
# ============================================================================
# expect: orientation

sram = next(inst for inst in block.getInsts() if ".u_data0." in inst.getName())
sram.setPlacementStatus("PLACED")
sram.setOrient("R0")

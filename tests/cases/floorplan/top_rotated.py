# ============================================================================
# top_rotated.py
# Slice rotated by 90 degrees
# ============================================================================
# expect: orientation

slice = block.findInst("u_slice2")
slice.setPlacementStatus("PLACED")
slice.setOrient("R90")

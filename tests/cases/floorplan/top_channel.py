# ============================================================================
# top_channel.py
# Slice 1 moved west, widening its east channel
# ============================================================================
# expect: channels

slice = block.findInst("u_slice1")
x, y = slice.getLocation()
slice.setPlacementStatus("PLACED")
slice.setLocation(x - 3024, y)

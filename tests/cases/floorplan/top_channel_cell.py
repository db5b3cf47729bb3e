# ============================================================================
# top_channel_cell.py
# Top cell moved into the channel between slices 1 and 2
# ============================================================================
# expect: channel_cells

west = block.findInst("u_slice1").getBBox()
east = block.findInst("u_slice2").getBBox()
cell = next(inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.isPlaced() and inst.getMaster().getType() == "CORE")
cell.setPlacementStatus("PLACED")
cell.setLocation((west.xMax() + east.xMin()) // 2 - 500, (west.yMin() + west.yMax()) // 2)

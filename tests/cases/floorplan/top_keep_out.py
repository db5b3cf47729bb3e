# ============================================================================
# top_keep_out.py
# Top cell moved into a slice keep-out
# ============================================================================
# expect: keep_outs

slice = block.findInst("u_slice1")
box = slice.getBBox()
cell = next(inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced())
cell.setPlacementStatus("PLACED")
cell.setLocation(box.xMin() - 500, box.yMin() + 20000)

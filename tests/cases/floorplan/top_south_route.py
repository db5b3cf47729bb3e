# ============================================================================
# top_south_route.py
# Supply strap laid across a south pin route
# ============================================================================
# expect: south_routes

box = block.findBTerm("phy_syn[100]").getBPins()[0].getBoxes()[0]
x = (box.xMin() + box.xMax()) // 2
slice_bottom = block.findInst("u_slice0").getBBox().yMin()
wire = odb.dbSWire.create(block.findNet("VSS"), "ROUTED")
odb.dbSBox.create(wire, box.getTechLayer(), x - 12, 600, x + 12, slice_bottom - 600, "STRIPE")

# ============================================================================
# slice_pin_side.py
# PHY pin of the slice moved to the north edge
# ============================================================================
# expect: pin_sides

bterm = block.findBTerm("dfi_wrdata[0]")
bpin = bterm.getBPins()[0]
box = bpin.getBoxes()[0]
layer, x0, x1 = box.getTechLayer(), box.xMin(), box.xMax()
top = block.getDieArea().yMax()
odb.dbBPin.destroy(bpin)
pin = odb.dbBPin.create(bterm)
odb.dbBox.create(pin, layer, x0, top - 300, x1, top)
pin.setPlacementStatus("PLACED")

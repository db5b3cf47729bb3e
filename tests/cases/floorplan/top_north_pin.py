# ============================================================================
# top_north_pin.py
# Channel 0 pin moved above slice 2
# ============================================================================
# expect: pin_sides

def move_pin(block, name, x):
    """Moves the pin of a port so that its centre lies at x, on the same edge and layer."""
    bterm = block.findBTerm(name)
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer, half, y0, y1 = box.getTechLayer(), (box.xMax() - box.xMin()) // 2, box.yMin(), box.yMax()
    odb.dbBPin.destroy(bpin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, x - half, y0, x + half, y1)
    pin.setPlacementStatus("PLACED")

box = block.findInst("u_slice2").getBBox()
move_pin(block, "ctl_wdata[0]", (box.xMin() + box.xMax()) // 2 + 12)

# ============================================================================
# pin_shifted.py
# One signal pin moved one track along its edge
# ============================================================================

term = next(term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND"))
pin = term.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
step = layer.getPitchX() if layer.getDirection() == "VERTICAL" else layer.getPitchY()
die = block.getDieArea()
along_x = box.yMax() == die.yMax() or box.yMin() == die.yMin()
bounds = (box.xMin() + step, box.yMin(), box.xMax() + step, box.yMax()) if along_x \
    else (box.xMin(), box.yMin() + step, box.xMax(), box.yMax() + step)
odb.dbBox.destroy(box)
odb.dbBox_create(pin, layer, *bounds)

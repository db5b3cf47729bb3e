# ============================================================================
# pin_inside.py
# One signal pin moved 2 um into the core
# ============================================================================

term = next(term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND"))
pin = term.getBPins()[0]
box = pin.getBoxes()[0]
layer, shift = box.getTechLayer(), 2 * block.getDbUnitsPerMicron()
die = block.getDieArea()
down = -shift if box.yMax() == die.yMax() else shift if box.yMin() == die.yMin() else 0
across = -shift if box.xMax() == die.xMax() else shift if box.xMin() == die.xMin() else 0
bounds = (box.xMin() + across, box.yMin() + down, box.xMax() + across, box.yMax() + down)
odb.dbBox.destroy(box)
odb.dbBox_create(pin, layer, *bounds)

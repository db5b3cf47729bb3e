# ============================================================================
# top_m7_wire.py
# Signal wire routed on a reserved M7 track
# ============================================================================

# Track index 2 + 3 k of the kit's grid, x = 0.016 + 0.064 (2 + 3 k) um
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
x = die.xMin() + round(0.016 * dbu) + round(0.064 * dbu) * (2 + 3 * 1000)

net = odb.dbNet.create(block, "case_m7_wire")
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire.create(net))
encoder.newPath(db.getTech().findLayer("M7"), "ROUTED")
encoder.addPoint(x, die.yMin() + 20 * dbu)
encoder.addPoint(x, die.yMin() + 60 * dbu)
encoder.end()

# ============================================================================
# top_m7_via.py
# Signal via from M6 to M7 on a reserved M7 track
# ============================================================================

# Track index 2 + 3 k of the kit's grid, x = 0.016 + 0.064 (2 + 3 k) um
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
x = die.xMin() + round(0.016 * dbu) + round(0.064 * dbu) * (2 + 3 * 1200)
y = die.yMin() + 100 * dbu

net = odb.dbNet.create(block, "case_m7_via")
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire.create(net))
encoder.newPath(db.getTech().findLayer("M6"), "ROUTED")
encoder.addPoint(x - 2 * dbu, y)
encoder.addPoint(x, y)
encoder.addTechVia(db.getTech().findVia("VIA67"))
encoder.end()

# ============================================================================
# top_m7_strap.py
# VSS strap laid on a reserved M7 track
# ============================================================================

# Track index 2 + 3 k of the kit's grid, x = 0.016 + 0.064 (2 + 3 k) um
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
x = die.xMin() + round(0.016 * dbu) + round(0.064 * dbu) * (2 + 3 * 600)
half = db.getTech().findLayer("M7").getWidth() // 2

wire = odb.dbSWire.create(block.findNet("VSS"), "ROUTED")
odb.dbSBox.create(wire, db.getTech().findLayer("M7"), x - half, die.yMin() + 10 * dbu, x + half,
                  die.yMax() - 10 * dbu, "STRIPE")

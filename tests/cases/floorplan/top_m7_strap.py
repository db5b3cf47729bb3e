# ============================================================================
# top_m7_strap.py
# M7 strap laid on a reserved track
# ============================================================================
# expect: m7_reservation

wire = odb.dbSWire.create(block.findNet("VDD"), "ROUTED")
odb.dbSBox.create(wire, db.getTech().findLayer("M7"), 100000 + 144 - 16, 1000, 100000 + 144 + 16, 200000, "STRIPE")

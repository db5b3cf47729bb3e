# ============================================================================
# top_layer.py
# Supply strap added on M8
# ============================================================================
# expect: layers

net = block.findNet("VDD")
wire = odb.dbSWire.create(net, "ROUTED")
odb.dbSBox.create(wire, db.getTech().findLayer("M8"), 10000, 10000, 400000, 10800, "STRIPE")

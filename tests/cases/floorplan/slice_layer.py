# ============================================================================
# slice_layer.py
# Supply strap added on M7, which the top owns
# ============================================================================
# expect: layers

net = block.findNet("VSS")
wire = odb.dbSWire.create(net, "ROUTED")
odb.dbSBox.create(wire, db.getTech().findLayer("M7"), 20000, 5000, 20032, 150000, "STRIPE")

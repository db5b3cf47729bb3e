# ============================================================================
# pin_unplaced.py
# One signal port left without a pin shape
# ============================================================================

term = next(term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND"))
for pin in list(term.getBPins()):
    odb.dbBPin.destroy(pin)

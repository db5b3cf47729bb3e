# ============================================================================
# top_scan_chain.py
# One top chain stitched and left open
# ============================================================================
# expect: scan

flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
si = flop.findITerm("SI")
si.disconnect()
si.connect(block.findBTerm("scan_in[0]").getNet())

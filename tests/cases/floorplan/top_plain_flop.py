# ============================================================================
# top_plain_flop.py
# Plain flop added outside the keep list
# ============================================================================
# expect: scan

master = db.findMaster("DFFHQNx1_ASAP7_75t_L")
flop = odb.dbInst.create(block, master, "stray_flop")
flop.setLocation(250000, 200000)
flop.setPlacementStatus("PLACED")

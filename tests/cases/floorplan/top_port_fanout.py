# ============================================================================
# top_port_fanout.py
# Scheduler port register shared with internal logic
# ============================================================================
# expect: port_registers

net = block.findBTerm("sched_syn_done_valid[3]").getNet()
while True:
    inst = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal()).getInst()
    if inst.getMaster().getName().startswith("SDF"):
        break
    net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
load = odb.dbInst.create(block, db.findMaster("BUFx2_ASAP7_75t_L"), "stray_load")
load.findITerm("A").connect(inst.findITerm("QN").getNet())

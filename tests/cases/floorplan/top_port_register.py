# ============================================================================
# top_port_register.py
# Scheduler port register moved into the band
# ============================================================================
# expect: port_registers

net = block.findBTerm("sched_req_tag[0]").getNet()
while True:
    inst = next(iterm for iterm in net.getITerms() if iterm.isOutputSignal()).getInst()
    if inst.getMaster().getName().startswith("SDF"):
        break
    net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
x, y = inst.getLocation()
inst.setLocation(x, y - 40000)

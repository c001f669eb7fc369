# Bad database for checks/scan_shift.py, one scan fault in each chain of chn_part: chain 0 has a
# clock gate whose test enable is left open, which only the simulation can see, chain 1 takes in
# a lane_clk flop, chain 2 ends on the first stage of the write pointer synchronizer, and chain 3
# is cut in the middle.
# Run as: openroad -python -no_splash tests/cases/checks_scan_faults.py GOOD_DB BAD_DB

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def scan_load(net):
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI":
            return iterm.getInst()
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and master.startswith(("BUF", "HB")):
            output = next(pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal())
            found = scan_load(output.getNet())
            if found:
                return found
    return None


chains = []
for bit in range(4):
    flops = []
    flop = scan_load(block.findBTerm(f"scan_in[{bit}]").getNet())
    while flop is not None:
        flops.append(flop)
        flop = scan_load(flop.findITerm("QN").getNet())
    chains.append(flops)

# open test enable on a lane-side gate
gate = block.findInst("u_elastic_buf.g_entry\\[3\\].u_entry_gate.u_icg")
gate.findITerm("SE").disconnect()

# domain mix: a lane flop taken out of chain 0 and put into the middle of chain 1
lane_flop = chains[0][len(chains[0]) // 3]
after = scan_load(lane_flop.findITerm("QN").getNet())
after.findITerm("SI").connect(lane_flop.findITerm("SI").getNet())
core_flop = chains[1][len(chains[1]) // 2]
lane_flop.findITerm("SI").connect(core_flop.findITerm("SI").getNet())
core_flop.findITerm("SI").connect(lane_flop.findITerm("QN").getNet())

# first stage at the end: taken out of its chain and hung after the last flop of chain 2
stage = block.findInst("u_elastic_buf.u_write_ptr_sync.stage1\\[0\\]$_DFF_P_")
after = scan_load(stage.findITerm("QN").getNet())
after.findITerm("SI").connect(stage.findITerm("SI").getNet())
last = chains[2][-1]
last_net = last.findITerm("QN").getNet()
tail = [pin for pin in last_net.getITerms() if pin.isInputSignal() and pin.getInst().getName().startswith("scan_out_buffer")]
stage.findITerm("SI").connect(last_net)
tail[0].connect(stage.findITerm("QN").getNet())

# cut chain: one scan input left open
chains[3][len(chains[3]) // 2].findITerm("SI").disconnect()

odb.write_db(db, sys.argv[2])
print(f"opened SE of {gate.getName()}, moved {lane_flop.getName()} before {core_flop.getName()}, "
      f"moved {stage.getName()} after {last.getName()}, cut chain 3 at {chains[3][len(chains[3]) // 2].getName()}")

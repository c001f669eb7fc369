# Bad database for checks/slvt_utilization.py: a third of the logic cells swapped to their SLVT
# twins (dont_touch cells such as the spares keep theirs) and the core cut to 72% of its height,
# so both the SLVT share and the utilization fail.
# Run as: openroad -python -no_splash tests/cases/checks_slvt_overfull.py GOOD_DB BAD_DB

import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

swapped = 0
for index, inst in enumerate(block.getInsts()):
    master = inst.getMaster()
    name = master.getName()
    if master.getType() != "CORE" or not name.endswith(("_R", "_L")) or index % 3 or inst.isDoNotTouch():
        continue
    twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if twin and inst.swapMaster(twin):
        swapped += 1

core = block.getCoreArea()
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + core.dy() * 72 // 100))

odb.write_db(db, sys.argv[2])
print(f"swapped {swapped} cells to SLVT, core cut to {core.dy() * 72 // 100} dbu high")

# SLVT share of the standard cells and utilization of the core, from a placed or routed database
# Run as: openroad -python -no_splash checks/slvt_utilization.py DATABASE [UTILIZATION_LIMIT]

import os
import re
import sys

# Fill, tap and decap cells are left out of the SLVT count. Utilization counts every cell but fill,
# because taps and decaps take row space.
SLVT_LIMIT = 0.25
UTILIZATION_TARGET = 0.54
PHYSICAL_ONLY = re.compile(r"^(FILLER|DECAP|TAPCELL)")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


def finish(code):
    sys.stdout.flush()
    os._exit(code)


def main():
    if len(sys.argv) not in (2, 3):
        print("FAIL slvt_utilization: usage: slvt_utilization.py DATABASE [UTILIZATION_LIMIT]")
        finish(2)
    path = sys.argv[1]
    limit = float(sys.argv[2]) if len(sys.argv) == 3 else 0.70
    if not os.path.isfile(path):
        print(f"FAIL slvt_utilization: no database {path}")
        finish(2)

    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        print(f"FAIL slvt_utilization: {path} holds no design")
        finish(2)
    dbu = block.getDbUnitsPerMicron()

    # census
    logic = 0
    slvt = 0
    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight()
        if master.getType() == "BLOCK":
            macro_area += area
            continue
        # Filler and decap fill take no part in utilization.
        if not (name.startswith(("FILLER", "DECAP")) or master.getType() == "CORE_SPACER"):
            cell_area += area
        if PHYSICAL_ONLY.match(name) or master.getType().startswith(PHYSICAL_TYPES):
            continue
        logic += 1
        if name.endswith("_SL"):
            slvt += 1

    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    if logic == 0 or core_area == 0:
        print(f"FAIL slvt_utilization: {block.getName()} has {logic} standard cells and a core of {core_area} dbu2")
        finish(2)

    failed = False
    share = slvt / logic
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} slvt_share: {100 * share:.1f}% ({slvt} of {logic} standard cells of {block.getName()}), "
          f"limit {100 * SLVT_LIMIT:.0f}%")

    utilization = (cell_area + macro_area) / core_area
    verdict = "PASS" if utilization <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} utilization: {100 * utilization:.1f}% of a {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um core "
          f"({cell_area / dbu / dbu:.0f} um2 cells, {macro_area / dbu / dbu:.0f} um2 macros), "
          f"target {100 * UTILIZATION_TARGET:.0f}%, limit {100 * limit:.0f}%")
    finish(1 if failed else 0)


try:
    main()
except Exception as error:
    print(f"FAIL slvt_utilization: {type(error).__name__}: {error}")
    finish(2)

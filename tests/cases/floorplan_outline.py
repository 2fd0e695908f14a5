"""Writes a floorplan database whose core is off the 1.8 aspect while its
starting utilization stays in the floorplan check's listed range.

Reads a floorplan database, removes rows from the top of the core and lowers its
upper edge until height over width is about 1.70, then removes standard cells until the
utilization is about 55%. The result is a bad input for the floorplan
check's core-aspect target (flow/check_floorplan.py), which must fail on it.

    openroad -python -exit tests/cases/floorplan_outline.py IN.odb OUT.odb
"""

import sys

import odb

ASPECT = 1.70
UTILIZATION_PCT = 55.0


def main():
    source, target = sys.argv[1], sys.argv[2]
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    width = (core.xMax() - core.xMin()) / unit
    top = core.yMin() + round(ASPECT * width * unit)
    removed_rows = 0
    for row in list(block.getRows()):
        if row.getBBox().yMax() > top:
            odb.dbRow_destroy(row)
            removed_rows += 1
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax(), top))
    core = block.getCoreArea()
    core_um2 = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / unit / unit

    def area(inst):
        master = inst.getMaster()
        return master.getWidth() * master.getHeight() / unit / unit

    cells = [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("CORE")]
    used = sum(area(inst) for inst in cells) + sum(
        area(inst) for inst in block.getInsts() if inst.getMaster().getType().startswith("BLOCK"))
    removed_cells = 0
    for inst in cells:
        if 100.0 * used / core_um2 <= UTILIZATION_PCT:
            break
        used -= area(inst)
        odb.dbInst_destroy(inst)
        removed_cells += 1
    if removed_rows == 0 or 100.0 * used / core_um2 > UTILIZATION_PCT:
        print("case not made: no rows removed or utilization not reached")
        sys.exit(1)
    height = (core.yMax() - core.yMin()) / unit
    print(f"removed {removed_rows} rows and {removed_cells} cells: core {width:.1f} x {height:.1f} um "
          f"(height/width {height / width:.3f}), utilization {100.0 * used / core_um2:.1f}%")
    odb.write_db(db, target)


main()

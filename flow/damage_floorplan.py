#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# damage_floorplan.py
# Copy of a database with one record buffer misplaced
# ------------------------------------------------------------------------------

"""usage: openroad -python -exit flow/damage_floorplan.py IN.odb OUT.odb

Turns record buffer 3 from MX to R0 and moves it 30 um west, onto the
channel beside record buffer 2, so the floorplan check must fail on the copy.
"""

import re
import sys

import odb


def main(argv):
    if len(argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    db = odb.dbDatabase.create()
    if odb.read_db(db, argv[1]) is None:
        print(f"damage_floorplan.py: cannot read {argv[1]}", file=sys.stderr)
        return 1
    block = db.getChip().getBlock()

    targets = [inst for inst in block.getInsts()
               if inst.getMaster().isBlock() and re.search(r"record_buf\D*3", inst.getName())]
    if len(targets) != 1:
        print("damage_floorplan.py: record buffer 3 not found", file=sys.stderr)
        return 1
    inst = targets[0]
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("R0")
    inst.setLocation(x - 30 * block.getDbUnitsPerMicron(), y)
    inst.setPlacementStatus("FIRM")

    odb.write_db(db, argv[2])
    print(f"damage_floorplan.py: {inst.getName()} turned to R0 and moved 30 um west in {argv[2]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

# Unit map of a placed database
#
# Run with: openroad -exit -no_init -python scripts/unit_map.py DATABASE OUT.csv

import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_votes import give_units_by_loads  # noqa: E402

UNIT = re.compile(r"^\\?(u_[a-z_]+(?:\\?\[\d+\\?\])?)[.]")


def unit_of_name(name):
    match = UNIT.match(name)
    return match.group(1).replace("\\", "") if match else None


def main():
    database, out = sys.argv[1:3]
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    insts = [inst for inst in block.getInsts()
             if not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna"))]

    # Name registers and macros by their unit; give every other cell the unit that most of its loads have
    unit = {inst.getName(): unit_of_name(inst.getName()) for inst in insts}
    print(f"{sum(1 for value in unit.values() if value)} of {len(insts)} cells named by unit", flush=True)
    rounds = give_units_by_loads(insts, unit)
    print(f"{sum(1 for value in unit.values() if value)} of {len(insts)} cells given a unit after "
          f"{rounds} rounds", flush=True)

    with open(out, "w") as file:
        file.write("instance,unit,master,x0,y0,x1,y1\n")
        for label, box in (("die", block.getDieArea()), ("core", block.getCoreArea())):
            file.write(f"{label},{label},-,{box.xMin() / scale:.2f},{box.yMin() / scale:.2f},"
                       f"{box.xMax() / scale:.2f},{box.yMax() / scale:.2f}\n")
        for inst in insts:
            box = inst.getBBox()
            file.write(f"{inst.getName()},{unit[inst.getName()] or 'other'},{inst.getMaster().getName()},"
                       f"{box.xMin() / scale:.2f},{box.yMin() / scale:.2f},{box.xMax() / scale:.2f},"
                       f"{box.yMax() / scale:.2f}\n")
    print(f"wrote {out}")


main()

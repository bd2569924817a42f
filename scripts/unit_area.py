# Cell area per unit and sub-unit
#
# Run with: openroad -exit -no_init -python scripts/unit_area.py DATABASE [OUT.txt]

import collections
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_votes import give_units_by_loads  # noqa: E402

UNIT = re.compile(r"^\\?(u_[a-z_]+(?:\\?\[\d+\\?\])?)(?:[.](u_[a-z_]+(?:\\?\[\d+\\?\])?))?[.]")
SKIP = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")


def name_units(name):
    match = UNIT.match(name)
    if not match:
        return None
    unit = match.group(1).replace("\\", "")
    sub = match.group(2).replace("\\", "") if match.group(2) else None
    return f"{unit}.{sub}" if sub and not sub.startswith("u_macro") else unit


def main():
    database = sys.argv[1]
    out = sys.argv[2] if len(sys.argv) > 2 else None
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    insts = [inst for inst in block.getInsts()
             if not inst.getMaster().getName().startswith(SKIP) and not inst.getMaster().isBlock()]
    print(f"read {len(insts)} standard cells from {database}", flush=True)

    # Name registers by their unit, then give every other cell the unit that most of its loads have
    unit = {inst.getName(): name_units(inst.getName()) for inst in insts}
    rounds = give_units_by_loads(insts, unit)
    print(f"units given after {rounds} rounds", flush=True)

    # Sum cell area and count by unit and by its top-level unit
    area = collections.Counter()
    count = collections.Counter()
    for inst in insts:
        master = inst.getMaster()
        cell_area = master.getWidth() * master.getHeight() / scale / scale
        for key in {unit[inst.getName()] or "other", (unit[inst.getName()] or "other").split(".")[0] + " (all)"}:
            area[key] += cell_area
            count[key] += 1
    lines = [f"Cell area by unit, from {database} (fill, decap and antenna cells left out)",
             f"{'unit':40s} {'cells':>7s} {'area um2':>11s}"]
    for key in sorted(area):
        lines.append(f"{key:40s} {count[key]:7d} {area[key]:11.0f}")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if out:
        with open(out, "w") as file:
            file.write(text)


main()

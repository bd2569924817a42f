# Distance from each SRAM's read data pins to the registers they reach
#
# Run with: openroad -exit -no_init -python scripts/macro_reach.py DATABASE CAPTURE_UM DATAPATH_UM PATTERN [OUT.txt]
#           openroad -exit -no_init -python scripts/macro_reach.py --spoil DATABASE SPOILED
#
# Capture is the distance from a read data pin to the registers that take the word, held for every SRAM; datapath
# is the distance from those registers to the registers that their combinational fan-out reaches in turn, held for
# the SRAMs whose names contain PATTERN and reported for the others.

import collections
import sys

import odb

SEQUENTIAL = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_sdfbbp", "sg13g2_dfrbpq", "sg13g2_sdfrbpq", "sg13g2_dllrq",
              "sg13g2_dlhq", "sg13g2_dfr", "sg13g2_sdf", "sg13g2_dl")
READ_PINS = ("A_DOUT", "B_DOUT")


def is_register(master):
    name = master.getName()
    return master.isBlock() or name.startswith(SEQUENTIAL) or "lgcp" in name


def fanout_registers(net, skip):
    reached = set()
    seen = set()
    queue = collections.deque([net])
    while queue:
        net = queue.popleft()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for load in net.getITerms():
            inst = load.getInst()
            if not load.isInputSignal() or inst.getName() == skip:
                continue
            if is_register(inst.getMaster()):
                reached.add(inst.getName())
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    queue.append(output.getNet())
    return reached


def centre(inst, scale):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def spoil(database, spoiled):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    moved = [inst for inst in block.getInsts() if inst.getName().startswith("u_kalman.u_kram_a.a_rdata")][:1]
    if not moved:
        sys.exit("no read data register of u_kram_a found")
    core = block.getCoreArea()
    moved[0].setLocation(core.xMin(), core.yMin())
    print(f"moved {moved[0].getName()} to the core's south-west corner")
    odb.write_db(db, spoiled)


def main():
    if sys.argv[1] == "--spoil":
        spoil(sys.argv[2], sys.argv[3])
        return
    database, capture_limit, datapath_limit, pattern = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    out = sys.argv[5] if len(sys.argv) > 5 else None
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    lines = [f"Reach of SRAM read data, from {database}, as Manhattan distances between cell centres and pins",
             f"capture: read data pin to the registers that take the word, limit {capture_limit:.0f} um",
             f"datapath: those registers to the registers that their logic reaches, limit {datapath_limit:.0f} um "
             f"for the SRAMs named *{pattern}*",
             f"{'macro':32s} {'pins':>5s} {'capture':>8s} {'over':>5s} {'regs':>6s} {'datapath':>9s} {'over':>5s}  "
             f"worst datapath pair"]
    failed = 0
    for macro in sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda i: i.getName()):
        pins = 0
        capture_worst = 0.0
        capture_over = 0
        capture_regs = set()
        for iterm in macro.getITerms():
            if not iterm.getMTerm().getName().startswith(READ_PINS) or iterm.getNet() is None:
                continue
            pins += 1
            box = iterm.getBBox()
            pin_x, pin_y = (box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale
            for name in fanout_registers(iterm.getNet(), macro.getName()):
                x, y = centre(block.findInst(name), scale)
                distance = abs(x - pin_x) + abs(y - pin_y)
                capture_worst = max(capture_worst, distance)
                capture_over += distance > capture_limit
                capture_regs.add(name)

        # Second rank: from each capture register's outputs
        datapath_worst = (0.0, "-", "-")
        datapath_over = 0
        datapath_regs = set()
        for name in sorted(capture_regs):
            inst = block.findInst(name)
            if inst.getMaster().isBlock():
                continue
            x0, y0 = centre(inst, scale)
            for output in inst.getITerms():
                if not output.isOutputSignal() or output.getNet() is None:
                    continue
                for other in fanout_registers(output.getNet(), name):
                    x, y = centre(block.findInst(other), scale)
                    distance = abs(x - x0) + abs(y - y0)
                    datapath_over += distance > datapath_limit
                    datapath_regs.add(other)
                    if distance > datapath_worst[0]:
                        datapath_worst = (distance, name, other)
        held = pattern in macro.getName()
        if not held:
            datapath_over = "-"
        failed += bool(capture_over or (held and datapath_over))
        lines.append(f"{macro.getName():32s} {pins:5d} {capture_worst:8.0f} {capture_over:5d} {len(datapath_regs):6d} "
                     f"{datapath_worst[0]:9.0f} {datapath_over:>5}  {datapath_worst[1]} -> {datapath_worst[2]}")
    lines.append(f"{failed} macros over a limit")
    text = "\n".join(lines) + "\n"
    print(text, end="", flush=True)
    if out:
        with open(out, "w") as file:
            file.write(text)
    sys.exit(1 if failed else 0)


main()

# Floorplan and scan check
#
# Run with: openroad -exit -no_init -python scripts/check_floorplan.py DATABASE
#           openroad -exit -no_init -python scripts/check_floorplan.py --spoil DATABASE SPOILED

import re
import sys

import odb

# Targets of the plan, in um; x ranges are counted from the core's west edge
MAX_UTILIZATION = 0.52
MIN_CHANNEL = 40.0
MIN_PIN_SIDE_DEPTH = 40.0
MIN_HALO = 10.0
KALMAN_BAND = 500.0
MIDDLE_BAND = 150.0
SOUTH_HALF_SPAN = 250.0
PIN_SIDES = [
    ("north", (0.0, 700.0), r"^(hclk|hresetn|hsel|haddr\[\d+\]|htrans\[\d+\]|hwrite|hsize\[\d+\]|hwdata\[\d+\]|hready|"
                            r"hrdata\[\d+\]|hreadyout|hresp|irq)$"),
    ("south", "centre", r"^(mclk|mrst_n|adc_data\[\d+\]|adc_valid|adc_clk|test_mode|scan_en|scan_in\[\d+\]|"
                            r"scan_out\[\d+\])$"),
    ("west", None, r"^bb_in\[\d+\]$"),
    ("east", None, r"^(bb_out\[\d+\]|dds_ftw\[\d+\]|dds_clk)$"),
]
SCAN_CHAINS = 8
HCLK_CHAIN = 7
CHAIN_SPREAD = 0.10
PASS_THROUGH = ("sg13g2_buf_", "sg13g2_clkbuf_", "sg13g2_dlygate")
SCAN_GATE = "sg13g2_and2_"
LOCKUP = "sg13g2_dllrq_"
FIRST_STAGE = re.compile(r"\.meta_q\b")
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1"}
SUPPLY_PIN_LAYER = "TopMetal1"

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}", flush=True)
    if not passed:
        failures.append(name)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise SystemExit(f"FAIL  {path} holds no design")
    return db, chip.getBlock()


def box_um(box, scale):
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def classify(name):
    if "u_kram_a" in name:
        return "kram_a"
    if "u_kram_b" in name:
        return "kram_b"
    if "u_log" in name:
        return "log"
    match = re.search(r"u_hist\\?\[(\d+)\\?\]|\[(\d+)\\?\][^\[]*u_hist", name)
    if match:
        return f"hist{match.group(1) or match.group(2)}"
    return name


def driver(net):
    """The output pin or input port that drives a net, behind any buffers."""
    while net is not None:
        pins = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not pins:
            ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            return ports[0] if ports else None
        inst = pins[0].getInst()
        if not inst.getMaster().getName().startswith(PASS_THROUGH):
            return pins[0]
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


def describe(source):
    if source is None:
        return "nothing"
    if isinstance(source, odb.dbBTerm):
        return f"port {source.getName()}"
    return f"{source.getInst().getName()} ({source.getInst().getMaster().getName()})"


def branch(inst, pin):
    """The port or cell at the root of a clock pin's tree."""
    source = driver(inst.findITerm(pin).getNet())
    if source is None:
        return None
    return source.getName() if isinstance(source, odb.dbBTerm) else source.getInst().getName()


def trace_chain(block, index):
    """Follow chain index back from its scan_out port; returns flops from scan_in on, lockups and a fault."""
    port = block.findBTerm(f"scan_out[{index}]")
    if port is None or port.getNet() is None:
        return [], [], f"scan_out[{index}] is missing or unconnected"
    gate = driver(port.getNet())
    if not isinstance(gate, odb.dbITerm) or not gate.getInst().getMaster().getName().startswith(SCAN_GATE):
        return [], [], f"scan_out[{index}] is driven by {describe(gate)}, not a gate with test_mode"
    gate = gate.getInst()
    inputs = [driver(gate.findITerm(pin).getNet()) for pin in ("A", "B")]
    modes = [isinstance(source, odb.dbBTerm) and source.getName() == "test_mode" for source in inputs]
    if modes.count(True) != 1:
        return [], [], f"{gate.getName()} is not gated by test_mode alone"
    flops = []
    lockups = []
    seen = set()
    source = inputs[modes.index(False)]
    latch = None
    while True:
        if isinstance(source, odb.dbBTerm):
            if source.getName() != f"scan_in[{index}]":
                return flops[::-1], lockups, f"starts at port {source.getName()}"
            break
        if source is None:
            below = flops[-1].getName() if flops else gate.getName()
            return flops[::-1], lockups, f"has an undriven scan input at {below}"
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith(LOCKUP) and source.getMTerm().getName() == "Q" and flops and latch is None:
            latch = inst
            source = driver(inst.findITerm("D").getNet())
            continue
        if not master.startswith("sg13g2_sdf") or source.getMTerm().getName() != "Q":
            return flops[::-1], lockups, f"passes through {describe(source)}"
        if inst.getName() in seen:
            return flops[::-1], lockups, f"loops at {inst.getName()}"
        seen.add(inst.getName())
        if latch is not None:
            lockups.append((inst, latch, flops[-1]))
            latch = None
        flops.append(inst)
        source = driver(inst.findITerm("SCD").getNet())
    if latch is not None:
        return flops[::-1], lockups, f"starts with lockup {latch.getName()}"
    return flops[::-1], lockups, None


def check_chains(block, insts):
    scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("sg13g2_sdf")}
    chains = []
    for index in range(SCAN_CHAINS):
        flops, lockups, fault = trace_chain(block, index)
        chains.append((flops, lockups))
        clocks = sorted({branch(inst, "CLK") for inst in flops} - {None})
        if fault is None and not flops:
            fault = "holds no scan flop"
        report(f"scan chain {index}", fault is None,
               f"{len(flops)} flops from scan_in[{index}] to scan_out[{index}], lockup latches {len(lockups)}, "
               f"clocks {clocks}" + (f"; {fault}" if fault else ""))

    # Every scan flop in exactly one chain
    counts = {}
    for flops, _ in chains:
        for inst in flops:
            counts[inst.getName()] = counts.get(inst.getName(), 0) + 1
    twice = sorted(name for name, count in counts.items() if count > 1)
    missing = sorted(scan_flops - set(counts))
    report("scan chain membership", scan_flops and not twice and not missing,
           f"{len(counts)} of {len(scan_flops)} scan flops in chains, {len(missing)} in none {missing[:2]}, "
           f"{len(twice)} in several {twice[:2]}")

    # Balance the chains that share a scan clock; hclk has a chain of its own
    lengths = [len(flops) for flops, _ in chains]
    family = [length for index, length in enumerate(lengths) if index != HCLK_CHAIN]
    spread = (max(family) - min(family)) / max(family) if max(family) else 1.0
    report("scan chain balance", min(family) > 0 and spread <= CHAIN_SPREAD,
           f"mclk chains {min(family)} to {max(family)} flops, spread {100 * spread:.1f}%, limit "
           f"{100 * CHAIN_SPREAD:.0f}%; hclk chain {lengths[HCLK_CHAIN]}")

    # No chain ends on a synchronizer's first stage
    ends = [flops[-1].getName() for flops, _ in chains if flops and FIRST_STAGE.search(flops[-1].getName())]
    report("scan chain ends", all(flops for flops, _ in chains) and not ends,
           f"{sum(1 for flops, _ in chains if flops)} chains end on a flop, {len(ends)} on a synchronizer's "
           f"first stage {ends[:2]}")

    # A lockup latch on the branch being left wherever consecutive flops change clock branch
    missing = []
    wrong = []
    changes = 0
    for flops, lockups in chains:
        latched = {upstream.getName(): (latch, downstream) for upstream, latch, downstream in lockups}
        for upstream, downstream in zip(flops, flops[1:]):
            leaving = branch(upstream, "CLK")
            if leaving == branch(downstream, "CLK"):
                continue
            changes += 1
            if upstream.getName() not in latched:
                missing.append(f"{upstream.getName()} -> {downstream.getName()}")
            elif branch(latched[upstream.getName()][0], "GATE_N") != leaving:
                wrong.append(latched[upstream.getName()][0].getName())
    found = sum(len(lockups) for _, lockups in chains)
    report("scan lockups", any(flops for flops, _ in chains) and not missing and not wrong,
           f"{changes} changes of clock branch, {found} lockup latches, {len(missing)} missing {missing[:2]}, "
           f"{len(wrong)} on the wrong branch {wrong[:2]}")


def check(path):
    print(f"checking {path}", flush=True)
    db, block = load(path)
    scale = block.getDbUnitsPerMicron()
    core = box_um(block.getCoreArea(), scale)
    die = box_um(block.getDieArea(), scale)
    rows = list(block.getRows())
    site = rows[0].getSite()
    site_width = site.getWidth() / scale
    row_height = site.getHeight() / scale
    insts = list(block.getInsts())
    macros = {classify(inst.getName()): inst for inst in insts if inst.getMaster().isBlock()}
    boxes = {name: box_um(inst.getBBox(), scale) for name, inst in macros.items()}
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {len(insts)} instances, "
          f"{len(macros)} macros", flush=True)

    # Outline
    die_ratio = (die[2] - die[0]) / (die[3] - die[1])
    report("outline", abs(die_ratio - 2.0) < 1e-3, f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
           f"ratio {die_ratio:.4f}")

    # Placement status and utilization
    unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
    report("placed", not unplaced, f"{len(unplaced)} unplaced instances {unplaced[:3]}")
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
               if not inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / scale / scale / core_area
    report("utilization", utilization <= MAX_UTILIZATION, f"{100 * utilization:.1f}% of the core, "
           f"limit {100 * MAX_UTILIZATION:.0f}%")

    # Macro set and orientation
    histories = sorted(name for name in macros if name.startswith("hist"))
    expected = {"kram_a", "kram_b", "log"}
    report("macros", expected <= set(macros) and 3 <= len(histories) <= 5,
           f"found {sorted(macros)}")
    wanted = {"kram_a": "R0", "kram_b": "MX", "log": "R0"}
    wanted.update({name: "MX" for name in histories})
    for name, inst in sorted(macros.items()):
        orient = inst.getOrient()
        report(f"orientation {name}", orient == wanted.get(name, "R0 or MX") and orient in ("R0", "MX"),
               f"{orient}, wanted {wanted.get(name, 'R0 or MX')}")

    # Grid, core and spacing
    for name, box in sorted(boxes.items()):
        inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and \
            box[3] <= core[3] + 1e-6
        on_grid = abs(round((box[0] - core[0]) / site_width) * site_width - (box[0] - core[0])) < 1e-3 and \
            abs(round((box[1] - core[1]) / row_height) * row_height - (box[1] - core[1])) < 1e-3
        report(f"legal {name}", inside and on_grid, f"at {box[0]:.2f} {box[1]:.2f}, inside core {inside}, "
               f"on grid {on_grid}")
    names = sorted(boxes)
    closest = min((gap(boxes[a], boxes[b]), a, b) for i, a in enumerate(names) for b in names[i + 1:])
    report("channels", closest[0] >= MIN_CHANNEL, f"narrowest {closest[0]:.2f} um between {closest[1]} and "
           f"{closest[2]}, limit {MIN_CHANNEL:.0f}")

    # Halos: no standard cell within the halo of a macro
    cells = [(inst.getName(), box_um(inst.getBBox(), scale)) for inst in insts
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    intruders = []
    for name, box in boxes.items():
        halo = (box[0] - MIN_HALO, box[1] - MIN_HALO, box[2] + MIN_HALO, box[3] + MIN_HALO)
        intruders += [(cell, name) for cell, cell_box in cells if overlaps(cell_box, halo)]
    report("halos", not intruders, f"{len(intruders)} cells within {MIN_HALO:.0f} um of a macro {intruders[:3]}")

    # Pin edges face standard-cell regions
    for name, box in sorted(boxes.items()):
        down = macros[name].getOrient() == "R0"
        if down:
            region = (box[0], box[1] - MIN_PIN_SIDE_DEPTH, box[2], box[1])
        else:
            region = (box[0], box[3], box[2], box[3] + MIN_PIN_SIDE_DEPTH)
        clear = region[1] >= core[1] and region[3] <= core[3] and \
            not any(overlaps(region, other) for other_name, other in boxes.items() if other_name != name)
        report(f"pin side {name}", clear, f"pins {'south' if down else 'north'}, "
               f"{MIN_PIN_SIDE_DEPTH:.0f} um of cell rows {'free' if clear else 'blocked'}")

    # Regions of the plan
    width = core[2] - core[0]
    height = core[3] - core[1]
    south_centre = (width / 2 - SOUTH_HALF_SPAN, width / 2 + SOUTH_HALF_SPAN)
    if expected <= set(macros) and histories:
        band = boxes["kram_a"][1] - boxes["kram_b"][3]
        centre = (boxes["kram_a"][0] + boxes["kram_a"][2]) / 2 - core[0]
        report("Kalman band", band >= KALMAN_BAND and boxes["kram_a"][0] == boxes["kram_b"][0] and
               width / 4 < centre < 3 * width / 4 and boxes["kram_a"][3] > core[1] + height / 2,
               f"{band:.2f} um between u_kram_a and u_kram_b, centre at x = {centre:.0f}")
        log = boxes["log"]
        report("log region", log[0] - core[0] > width / 2 and log[1] - core[1] > height / 2,
               f"u_log at {log[0] - core[0]:.0f} {log[1] - core[1]:.0f}")
        misplaced = []
        for name in histories:
            box = boxes[name]
            west = int(name[4:]) < 2
            in_south = box[3] - core[1] < height / 2
            side_ok = box[2] - core[0] <= south_centre[0] if west else box[0] - core[0] >= south_centre[1]
            if not (in_south and side_ok):
                misplaced.append(name)
        report("history region", not misplaced, f"south-west 0..1, south-east 2.., clear of x = "
               f"{south_centre[0]:.0f}..{south_centre[1]:.0f}; misplaced {misplaced}")
        top_of_south = max(box[3] for name, box in boxes.items() if box[3] - core[1] < height / 2)
        bottom_of_north = min(box[1] for name, box in boxes.items() if box[3] - core[1] >= height / 2)
        report("middle band", bottom_of_north - top_of_south >= MIDDLE_BAND,
               f"{bottom_of_north - top_of_south:.0f} um without macros, limit {MIDDLE_BAND:.0f}")

    # Pins by side and range
    sides = {"north": [], "south": [], "west": [], "east": []}
    wrong = []
    signal_pin_layers = set()
    supply_pin_layers = set()
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        boxes_of_pin = [pin_box for pin in pins for pin_box in pin.getBoxes()]
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_pin_layers |= {pin_box.getTechLayer().getName() for pin_box in boxes_of_pin}
            continue
        if not boxes_of_pin:
            wrong.append(f"{name} unplaced")
            continue
        signal_pin_layers |= {pin_box.getTechLayer().getName() for pin_box in boxes_of_pin}
        x0, y0, x1, y1 = box_um(boxes_of_pin[0], scale)
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        if y1 >= die[3] - 1e-6:
            side, position = "north", x - core[0]
        elif y0 <= die[1] + 1e-6:
            side, position = "south", x - core[0]
        elif x0 <= die[0] + 1e-6:
            side, position = "west", y - core[1]
        else:
            side, position = "east", y - core[1]
        for want, span, pattern in PIN_SIDES:
            if span == "centre":
                span = ((core[2] - core[0]) / 2 - SOUTH_HALF_SPAN, (core[2] - core[0]) / 2 + SOUTH_HALF_SPAN)
            if re.match(pattern, name):
                if side != want or (span and not span[0] <= position <= span[1]):
                    wrong.append(f"{name} on the {side} edge at {position:.1f}")
                break
        else:
            wrong.append(f"{name} has no side in the plan")
        sides[side].append(name)
    report("pins", not wrong, f"{sum(len(names) for names in sides.values())} signal pins, "
           + ", ".join(f"{side} {len(names)}" for side, names in sides.items()) + f"; misplaced {wrong[:4]}")

    # Routing layers
    signal_layers = set(signal_pin_layers)
    grid_layers = set()
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for shape in swire.getWires():
                    if not shape.isVia():
                        grid_layers.add(shape.getTechLayer().getName())
            continue
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None:
                    signal_layers.add(layer.getName())
    report("signal layers", signal_layers <= SIGNAL_LAYERS, f"{sorted(signal_layers)}")
    report("grid layers", grid_layers and grid_layers <= GRID_LAYERS and supply_pin_layers == {SUPPLY_PIN_LAYER},
           f"stripes on {sorted(grid_layers)}, supply pins on {sorted(supply_pin_layers)}")

    # Scan flops
    scan = sum(1 for inst in insts if inst.getMaster().getName().startswith("sg13g2_sdf"))
    plain = sum(1 for inst in insts if inst.getMaster().getName().startswith("sg13g2_df"))
    report("scan flops", scan > 0 and plain == 0, f"{scan} scan flops, {plain} flops without scan")

    # Scan chains
    check_chains(block, insts)

    print(f"{len(failures)} checks failed" if failures else "floorplan check passed", flush=True)
    return 1 if failures else 0


def spoil(path, spoiled):
    print(f"spoiling {path}: u_kram_a turned R90, bb_in[0] moved to the north edge", flush=True)
    db, block = load(path)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() and classify(inst.getName()) == "kram_a":
            inst.setPlacementStatus("PLACED")
            inst.setLocationOrient("R90")
    bterm = block.findBTerm("bb_in[0]")
    die = block.getDieArea()
    for pin in bterm.getBPins():
        box = list(pin.getBoxes())[0]
        layer = box.getTechLayer()
        width = box.xMax() - box.xMin()
        height = box.yMax() - box.yMin()
        odb.dbBPin.destroy(pin)
        moved = odb.dbBPin.create(bterm)
        x = die.xMin() + (die.xMax() - die.xMin()) // 2
        odb.dbBox.create(moved, layer, x, die.yMax() - width, x + height, die.yMax())
        moved.setPlacementStatus("PLACED")
        break

    # Skip one flop of chain 3 by feeding the next one from the skipped flop's own scan input
    flops, _, _ = trace_chain(block, 3)
    if len(flops) >= 3:
        skipped = flops[len(flops) // 2]
        after = flops[len(flops) // 2 + 1]
        after.findITerm("SCD").connect(skipped.findITerm("SCD").getNet())
        print(f"spoiling chain 3: {after.getName()} now skips {skipped.getName()}", flush=True)
    else:
        print("spoiling no chain: chain 3 is not stitched", flush=True)
    odb.write_db(db, spoiled)
    return 0


if len(sys.argv) == 4 and sys.argv[1] == "--spoil":
    sys.exit(spoil(sys.argv[2], sys.argv[3]))
if len(sys.argv) != 2:
    print("usage: check_floorplan.py DATABASE | --spoil DATABASE SPOILED")
    sys.exit(2)
sys.exit(check(sys.argv[1]))

# GDS stream-out
#
# Run as: klayout -zz -r scripts/stream_gds.py -rd def_file=DEF -rd out_file=GDS -rd tech_file=LYT -rd map_file=MAP
#   -rd lefs="LEF ..." -rd gds="GDS ..." [-rd top=cmcu]

import os
import re
import sys

import pya

TOP = globals().get("top", "cmcu")
VIA_LAYERS = {"Via1": (19, 0), "Via2": (29, 0), "Via3": (49, 0), "Via4": (66, 0)}
PIN_DATATYPE = 2
LABEL_DATATYPE = 25

# The kit's SRAM views name bit-cell kit cells whose GDS is empty by design
ALLOWED_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$"
)

# The kit's SRAM layouts place these bit-kit cells, which its GDS ships without shapes
KIT_EMPTY = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")


def fail(message):
    print(f"stream_gds: FAIL: {message}")
    sys.exit(1)


def read_def():
    technology = pya.Technology()
    technology.load(tech_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Give the reader absolute LEF and map paths: the technology's paths count from the DEF's folder, and a LEF that
    # is not found there costs every via with only a warning.
    config.lef_files = [os.path.abspath(path) for path in lefs.split()]
    config.map_file = os.path.abspath(map_file)
    config.read_lef_with_def = False
    layout = pya.Layout()
    print(f"stream_gds: reading {def_file}")
    layout.read(def_file, options)
    return layout


def merge_cells(layout):
    top_index = layout.cell(TOP).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_") and not cell.name.endswith("_DEF_FILL"):
            cell.clear()
    for path in gds.split():
        print(f"stream_gds: merging {path}")
        layout.read(path)
    merged = pya.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(TOP).copy_tree(layout.cell(TOP))
    return merged


def check(layout):
    top_cell = layout.cell(TOP)
    empty = [
        cell.name
        for cell in layout.each_cell()
        if cell.is_empty() and cell.name != TOP and not ALLOWED_EMPTY.match(cell.name)
    ]
    allowed = [name for name in empty if KIT_EMPTY.match(name)]
    if allowed:
        print(f"stream_gds: {len(allowed)} bit-kit cells of the SRAMs are empty in the kit's GDS: {', '.join(sorted(allowed))}")
    empty = [name for name in empty if not KIT_EMPTY.match(name)]
    if empty:
        fail(f"{len(empty)} cells have no layout, for example {', '.join(sorted(empty)[:5])}")
    orphans = [cell.name for cell in layout.top_cells() if cell.name != TOP]
    if orphans:
        fail(f"cells outside {TOP}: {', '.join(orphans[:5])}")

    # Find every via that the DEF's wiring names among the VIA_ cells
    keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE"}
    named = set()
    with open(def_file) as handle:
        wiring = False
        for line in handle:
            if line.startswith(("NETS ", "SPECIALNETS ")):
                wiring = True
            elif line.startswith("END "):
                wiring = False
            elif wiring:
                named.update(token for token in re.findall(r"\)\s+([A-Za-z_][\w.]*)", line) if token not in keywords)
    built = {cell.name[4:] for cell in layout.each_cell() if cell.name.startswith("VIA_") and not cell.is_empty()}
    missing = sorted(named - built)
    print(f"stream_gds: {len(named)} vias named in the DEF's wiring, {len(missing)} without layout")
    if missing:
        fail(f"vias without layout, for example {', '.join(missing[:5])}: a LEF view was not found")

    # Count routing vias: the DEF's vias are VIA_ cells placed in the top cell
    for name, (layer, datatype) in VIA_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        count = 0
        if index is not None:
            for instance in top_cell.each_inst():
                cell = instance.cell
                if cell.name.startswith("VIA_") and not cell.shapes(index).is_empty():
                    count += instance.size()
        print(f"stream_gds: {name} routing vias {count}")
        if count == 0:
            fail(f"no routing vias on {name} ({layer}/{datatype}): the LEF views were not found")

    # Count the block pins and their labels, which the kit's decks read on the pin and text datatypes
    pins = 0
    labels = 0
    for info in layout.layer_infos():
        index = layout.find_layer(info)
        if info.datatype == PIN_DATATYPE:
            pins += top_cell.shapes(index).size()
        if info.datatype == LABEL_DATATYPE:
            labels += sum(1 for shape in top_cell.shapes(index).each() if shape.is_text())
    with open(def_file) as handle:
        declared = next((int(line.split()[1]) for line in handle if line.startswith("PINS ")), 0)
    print(f"stream_gds: {pins} pin shapes, {labels} pin labels in {TOP}, {declared} pins in the DEF")
    if pins < declared or labels < declared:
        fail("block pins are missing from the pin or text datatype")


layout = merge_cells(read_def())
check(layout)
layout.write(out_file)
print(f"stream_gds: wrote {out_file}")

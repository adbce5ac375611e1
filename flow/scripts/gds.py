#!/usr/bin/env python3
# =============================================================================
# gds.py : final GDS from the routed DEF by KLayout
# =============================================================================

import argparse
import os
import re
import sys

import klayout.db as db

flow_home = os.environ["FLOW_HOME"]
sys.path.insert(0, os.path.join(flow_home, "util"))
from def2stream import merge_gds  # noqa: E402
from generate_klayout_tech import generate_klayout_tech  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
args = parser.parse_args()

# -----------------------------------------------------------------------------
# Technology
# -----------------------------------------------------------------------------

# KLayout takes a .lyt's LEF paths from the DEF's folder. A .lyt written for
# another folder loses every via of the DEF, with a warning only.
def_dir = os.path.dirname(os.path.abspath(args.def_file))
tech_file = os.path.join(def_dir, "klayout.lyt")
generate_klayout_tech(
    template_lyt=os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyt"),
    output_lyt=tech_file,
    lef_files=args.lef,
    reference_dir=def_dir,
    map_files=[],
    use_relative_paths=True,
)

# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------

# The fake SRAMs ship no layout, so the merge leaves their cells empty; the
# pattern must cover the fakeregfiles too, or the merge stops on them.
partial = os.path.splitext(args.out)[0] + ".partial.gds"
errors = merge_gds(
    pya_mod=db,
    tech_file=tech_file,
    layer_map="",
    in_def=args.def_file,
    design_name=args.design,
    in_files=" ".join(args.gds),
    seal_file="",
    out_file=partial,
    allow_empty=args.allow_empty,
)
if errors:
    sys.exit(f"gds: {errors} errors in the merge")

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

layout = db.Layout()
layout.read(partial)
top = layout.top_cells()
if len(top) != 1 or top[0].name != args.design:
    sys.exit(f"gds: top cells {[cell.name for cell in top]}, expected {args.design}")

# Every via of the technology LEF that the DEF uses must have come through
# as a cell, which shows that the .lyt's LEF paths were found.
with open(args.lef[0]) as handle:
    tech_vias = re.findall(r"^VIA\s+(\S+)", handle.read(), re.MULTILINE)
with open(args.def_file) as handle:
    def_text = handle.read()
used = [via for via in tech_vias if re.search(rf"\s{via}\s", def_text)]
cells = {cell.name for cell in layout.each_cell()}
missing = [via for via in used if f"VIA_{via}" not in cells]
if missing:
    sys.exit(f"gds: vias {' '.join(missing)} of the DEF are missing, so the LEF paths of the .lyt were not found")
vias = [name for name in cells if name.startswith("VIA")]

# -----------------------------------------------------------------------------
# Macro pins
# -----------------------------------------------------------------------------

# The empty macro cells get their LEF pins as drawn metal and labels. The
# grid's V4 pads on the macros' M4 supply pins break M4.W.3 without the pin
# under them, and the top's DRC reads these nested cells as they are streamed.
#
# The kit's LEF puts some signal pins of fakeram_256x64 24 nm from the end of
# a VDD or VSS strip, under M4.S.2 (horizontal spacing, 40 nm, in the flow's
# KLayout deck). Each supply shape is cut back in x to that spacing from every
# signal pin that it faces; the signal pins, which the router reaches, are
# drawn as the LEF gives them. A supply shape that would need a cut in y, or
# that touches a signal pin, stops the stream.
SUPPLY_CLEARANCE = {"M4": 40}   # nm, x spacing from signal pins facing in y
SUPPLY_Y_CLEARANCE = {"M4": 24}  # nm, M4.S.1; a supply shape this close in y stops the stream

tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = []
lefdef.produce_pin_names = True
lefdef.pin_property_name = "pin"
layer_map = lefdef.layer_map

lef_layout = db.Layout()
supplies = {}
for lef in args.lef:
    lef_layout.read(lef, options)
    with open(lef) as handle:
        text = handle.read()
    for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.MULTILINE | re.DOTALL):
        supplies[macro] = set(re.findall(r"^\s*PIN\s+(\S+)\s.*?USE\s+(?:POWER|GROUND)\b.*?^\s*END\s+\1\b",
                                         body, re.MULTILINE | re.DOTALL))
scale = db.ICplxTrans(lef_layout.dbu / layout.dbu)
nm = round(0.001 / lef_layout.dbu)

# LEF pin layers to drawing, labels as read
targets = {}
pin_layers = {}
for index in lef_layout.layer_indexes():
    info = lef_layout.get_info(index)
    if info.name.endswith(lefdef.lef_pins_suffix):
        drawing = db.LayerInfo(info.name[: -len(lefdef.lef_pins_suffix)])
        if not layer_map.is_mapped(drawing):
            sys.exit(f"gds: LEF pin layer {drawing.name} is not in the layer map of {tech_file}")
        pin_layers[index] = drawing.name
        drawing = layer_map.mapping(layer_map.logical(drawing))
        targets[index] = layout.layer(drawing.layer, drawing.datatype)
    elif info.name.endswith(lefdef.lef_labels_suffix):
        targets[index] = layout.layer(info.layer, info.datatype)


def cut_supply(box, signals, clearance, y_clearance, where):
    """The supply box cut back in x to the clearance from each signal box that
    it overlaps in y."""
    left, right = box.left, box.right
    for pin in signals:
        y_overlap = min(box.top, pin.top) - max(box.bottom, pin.bottom)
        x_overlap = min(right, pin.right) - max(left, pin.left)
        if y_overlap > 0 and x_overlap > 0:
            sys.exit(f"gds: {where}: supply shape {box} overlaps signal pin {pin}")
        if x_overlap > 0 and -y_overlap < y_clearance:
            sys.exit(f"gds: {where}: supply shape {box} is {-y_overlap} dbu from signal pin {pin} in y")
        if y_overlap > 0 and -x_overlap < clearance:
            if pin.right <= left:
                left = pin.right + clearance
            else:
                right = pin.left - clearance
    if right - left < box.height():
        sys.exit(f"gds: {where}: supply shape {box} is left {right - left} dbu long after its cuts")
    return db.Box(left, box.bottom, right, box.top)


drawn = []
cuts = []
for cell in layout.each_cell():
    if not cell.is_empty():
        continue
    source = lef_layout.cell(cell.name)
    if source is None:
        sys.exit(f"gds: cell {cell.name} is empty and no LEF has it")
    if cell.name not in supplies:
        sys.exit(f"gds: cell {cell.name} has no MACRO block that this script could read in the LEF")
    supply_names = supplies[cell.name]
    cut = 0
    for index, target in targets.items():
        if index not in pin_layers:
            cell.shapes(target).insert(source.shapes(index), scale)
            continue
        shapes = list(source.shapes(index).each())
        if any(not shape.is_box() or shape.property("pin") is None for shape in shapes):
            sys.exit(f"gds: cell {cell.name} has a {pin_layers[index]} pin shape that is not a named box")
        signals = [shape.box for shape in shapes if shape.property("pin") not in supply_names]
        supply_boxes = [shape.box for shape in shapes if shape.property("pin") in supply_names]
        if supply_boxes and signals and pin_layers[index] not in SUPPLY_CLEARANCE:
            sys.exit(f"gds: cell {cell.name} has supply and signal pins on {pin_layers[index]}, which has no clearance here")
        where = f"{cell.name} {pin_layers[index]}"
        for box in signals:
            cell.shapes(target).insert(box.transformed(scale))
        for box in supply_boxes:
            kept = box
            if signals:
                kept = cut_supply(box, signals, SUPPLY_CLEARANCE[pin_layers[index]] * nm,
                                  SUPPLY_Y_CLEARANCE[pin_layers[index]] * nm, where)
            cut += kept != box
            cell.shapes(target).insert(kept.transformed(scale))
    if cell.is_empty():
        sys.exit(f"gds: cell {cell.name} has no LEF pins")
    drawn.append(cell.name)
    cuts.append(f"{cell.name} {cut}")

print(f"gds: supply shapes cut back from signal pins: {', '.join(sorted(cuts)) or 'none'}")
print(f"gds: {layout.cells()} cells, {len(vias)} via cells, LEF pins drawn in: {' '.join(sorted(drawn)) or 'none'}")

layout.write(partial)
os.replace(partial, args.out)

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
tech = db.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = []
layer_map = lefdef.layer_map

lef_layout = db.Layout()
for lef in args.lef:
    lef_layout.read(lef, options)
scale = db.ICplxTrans(lef_layout.dbu / layout.dbu)

# LEF pin layers to drawing, labels as read
targets = {}
for index in lef_layout.layer_indexes():
    info = lef_layout.get_info(index)
    if info.name.endswith(lefdef.lef_pins_suffix):
        drawing = db.LayerInfo(info.name[: -len(lefdef.lef_pins_suffix)])
        if not layer_map.is_mapped(drawing):
            sys.exit(f"gds: LEF pin layer {drawing.name} is not in the layer map of {tech_file}")
        drawing = layer_map.mapping(layer_map.logical(drawing))
        targets[index] = layout.layer(drawing.layer, drawing.datatype)
    elif info.name.endswith(lefdef.lef_labels_suffix):
        targets[index] = layout.layer(info.layer, info.datatype)

drawn = []
for cell in layout.each_cell():
    if not cell.is_empty():
        continue
    source = lef_layout.cell(cell.name)
    if source is None:
        sys.exit(f"gds: cell {cell.name} is empty and no LEF has it")
    for index, target in targets.items():
        cell.shapes(target).insert(source.shapes(index), scale)
    if cell.is_empty():
        sys.exit(f"gds: cell {cell.name} has no LEF pins")
    drawn.append(cell.name)

print(f"gds: {layout.cells()} cells, {len(vias)} via cells, LEF pins drawn in: {' '.join(sorted(drawn)) or 'none'}")

layout.write(partial)
os.replace(partial, args.out)

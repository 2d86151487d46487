# ============================================================================
# gds.py : final DEF streamed to GDS with the cells' layouts merged
# ============================================================================
"""Run as: klayout -zz -r flow/gds.py -rd def_file=D -rd out_file=G
-rd tech_file=LYT -rd lef_files="..." -rd gds_files="..." -rd empty="REGEX"

Cells take their layout from gds_files. A cell whose name matches the
regular expression empty has no layout (a register file of the kit) and is
written as an empty cell, which sign-off takes as a black box. Any other
cell without a layout stops the script. The GDS has zero time stamps, so a
rebuild from the same DEF gives the same bytes.
"""

import os
import re
import sys

import pya

for name in ("def_file", "out_file", "tech_file", "lef_files", "gds_files", "empty"):
    if name not in globals():
        print(f"gds.py: -rd {name}=... is missing")
        sys.exit(1)

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config

# The reader takes a relative path from the DEF's folder, so every LEF and
# GDS is given with its full path, the technology LEF first.
lefs = [os.path.abspath(path) for path in lef_files.split()]
layouts_in = [os.path.abspath(path) for path in gds_files.split()]
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = layouts_in
config.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cells without a layout
# ----------------------------------------------------------------------------

# A macro that the GDS files lack is drawn from its LEF (pins and
# obstructions), which is no layout. Only the allowed ones may stay, empty.
allowed = re.compile(empty) if empty else None
layouts = set()
for path in layouts_in:
    source = pya.Layout()
    source.read(path)
    layouts.update(cell.name for cell in source.each_cell())

# Via cells come from the DEF itself; only the LEF's macros need a layout
macros = set()
for path in lefs:
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) > 1 and words[0] == "MACRO":
                macros.add(words[1])

used = set()
for instance in top.each_inst():
    if instance.cell.name in macros:
        used.add(instance.cell.name)

missing = []
emptied = []
for name in sorted(used):
    if name in layouts and not layout.cell(name).bbox().empty():
        continue
    if allowed and allowed.fullmatch(name):
        layout.cell(name).clear_shapes()
        layout.cell(name).clear_insts()
        emptied.append(name)
    else:
        missing.append(name)

if missing:
    print(f"gds.py: no layout for {len(missing)} cells: {', '.join(missing[:10])}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# One copy of each kit cell
# ----------------------------------------------------------------------------

# A block's GDS brings its own copies of the kit cells, which the reader
# renames NAME$1. Their instances go back to the kit cell of the same name,
# so that every cell is the library's own.
copies = {}
for cell in layout.each_cell():
    match = re.fullmatch(r"(.+)\$\d+", cell.name)
    if match and layout.cell(match.group(1)) is not None:
        copies[cell.cell_index()] = layout.cell(match.group(1)).cell_index()

layout.start_changes()
parents = set()
for index in copies:
    parents.update(layout.cell(index).each_parent_cell())
for parent_index in parents:
    for instance in layout.cell(parent_index).each_inst():
        original = copies.get(instance.cell_index)
        if original is not None:
            instance.cell_index = original
for index in copies:
    layout.delete_cell(index)
layout.end_changes()
merged = len(copies)

# The library and every cell carry zero time stamps instead of the time of
# writing, so that the same DEF always gives byte-identical GDS.
save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(out_file, save_options)
print(f"gds.py: {out_file} written, {len(used)} cells used, {merged} block copies merged,"
      f" empty: {', '.join(emptied) or 'none'}")

# ============================================================================
# assemble.py
# GDS of spica_qrs with its cells and partition copies
# ============================================================================

# Run by KLayout with -rd def_file=, layers=, gds_files=, top=, out_file=
# and empty_ok= (a pattern of cells whose layout is empty by design).

import re
import sys

import pya

tech = pya.Technology()
tech.load(layers)
options = tech.load_layout_options

# Routed top from the DEF; its cells hold only their LEF shapes so far.
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() == top_index:
        continue
    if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()

# Cell and partition layouts fill the cleared cells by name. The partition's
# GDS holds its own cells, so the four copies share one definition.
for gds in gds_files.split():
    layout.read(gds)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

allowed = re.compile(empty_ok) if empty_ok else None
problems = []
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        problems.append("no layout for cell " + cell.name)
    if cell.name != top and cell.parent_cells() == 0:
        problems.append("cell " + cell.name + " is placed nowhere")

copies = sum(1 for inst in result.cell(top).each_inst()
             if inst.cell.name == "spica_chan")
if copies != 4:
    problems.append("{} partition copies, not 4".format(copies))

for problem in problems:
    print("assemble: " + problem)
if problems:
    sys.exit(1)

result.write(out_file)
print("assemble: wrote {} with {} cells and {} partition copies".format(
    out_file, result.cells(), copies))

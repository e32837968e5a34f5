# GDS of the routed design

import re
import sys

import pya

design = DESIGN
def_file = DEF_FILE
out_file = OUT_FILE
tech_file = TECH_FILE
lef_files = LEF_FILES.split()
cell_gds = CELL_GDS.split()
empty_allowed = re.compile(EMPTY_ALLOWED)

# Read the DEF with the platform's layer map, pins on their own datatype
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef
layout = pya.Layout()
layout.read(def_file, options)
print(f"gds: read {def_file}, {layout.cells()} cells", flush=True)

# Empty every cell but the top and the vias, so that the cell libraries' own layouts replace the LEF views
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds:
    layout.read(gds)
    print(f"gds: merged {gds}", flush=True)

# Copy the top and what it holds into a layout of its own, dropping the libraries' unused cells
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(design)
final_top.copy_tree(layout.cell(design))

missing = sorted(cell.name for cell in final.each_cell()
                 if cell.is_empty() and cell.cell_index() != final_top.cell_index()
                 and not empty_allowed.match(cell.name))
if missing:
    print(f"gds: ERROR {len(missing)} cells have no layout: {' '.join(missing[:10])}", flush=True)
    sys.exit(1)
empty = sorted(cell.name for cell in final.each_cell() if cell.is_empty())
print(f"gds: cells without layout, as black boxes: {' '.join(empty)}", flush=True)

final.write(out_file)
print(f"gds: wrote {out_file}, {final.cells()} cells", flush=True)

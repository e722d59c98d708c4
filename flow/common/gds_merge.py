# GDS of a routed block: its DEF with every cell's own layout, by the platform's layer map.
# Run as: klayout -zz -r gds_merge.py -rd def_file=DEF -rd lefs="..." -rd cells="..." -rd tech=LYT -rd out=GDS

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config

# The .lyt names its LEFs relative to the DEF's folder, so they are given here in full.
config.lef_files = lefs.split()
config.macro_layout_files = cells.split()
config.macro_resolution_mode = 0
config.read_lef_with_def = True

layout = pya.Layout()
layout.read(def_file, options)

tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"expected one top cell, found {[cell.name for cell in tops]}")
# Macros that the kit ships with no layout (fakeram) stay as empty cells, named here.
allowed = set(globals().get("abstract_only", "").split())
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("VIA") and cell.name not in allowed]
if empty:
    raise RuntimeError(f"cells without layout: {' '.join(sorted(empty)[:20])}")

layout.write(out)
print(f"gds_merge: {tops[0].name}, {layout.cells()} cells, written to {out}")

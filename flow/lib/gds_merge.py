# ==============================================================================
# gds_merge.py
# Final GDS from the DEF and the kit's cell layouts
# ==============================================================================

import klayout.db as db

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config

# The technology names its LEF relative to the DEF's folder, so every LEF is
# given by its full path instead, or the vias would be lost.
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Cells from the kit's GDS replace the abstracts that the LEF gave
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_in.split():
    layout.read(path, merge)

# Library cells that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# Macros without a layout keep their LEF pins and stand as black boxes
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"gds: {len(empty)} cells without shapes: {' '.join(empty)}")

layout.dbu = 0.00025
layout.write(gds)
print(f"gds: wrote {gds} with top cell {top.name}")

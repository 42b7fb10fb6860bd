# ==========================================================================
# gds.py  Merge a routed DEF with the cell layouts
# ==========================================================================

# KLayout ends with exit code 0 on sys.exit, so faults raise instead.
# Run as: klayout -zz -r flow/lib/gds.py -rd def=IN.def -rd out=OUT.gds
#         -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd map=LAYERS.map
#         -rd top=NAME [-rd allow_empty=REGEX]

import re

import klayout.db as db

def_file = globals()["def"]
lef_files = lefs.split()
gds_files = gds.split()
empty_allowed = re.compile(globals().get("allow_empty", "") or "^$")

# --------------------------------------------------------------------------
# Routed design
# --------------------------------------------------------------------------

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False

layout = db.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    raise RuntimeError(f"gds: no cell {top} in {def_file}")

# --------------------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------------------

# The LEF views of the cells are emptied and the kit's layouts read into
# them by name. Via cells keep the geometry that the DEF gave them.
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
placed = {layout.cell(index).name for index in top_cell.each_child_cell()}

for path in gds_files:
    layout.read(path)

missing = sorted(name for name in placed
                 if layout.cell(name).is_empty() and not empty_allowed.search(name))
if missing:
    raise RuntimeError("gds: no layout for " + " ".join(missing))

# --------------------------------------------------------------------------
# Output
# --------------------------------------------------------------------------

save = db.SaveLayoutOptions()
save.select_cell(top_cell.cell_index())
layout.write(out, save)
print(f"gds: wrote {out} with {len(placed)} cell masters")

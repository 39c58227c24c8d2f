import fnmatch
import sys

import klayout.db as db


# KLayout's Python turns sys.exit with a message into exit code 0,
# so a failure prints its message and exits with a number.
def fail(message):
    print(f"merge: {message}", file=sys.stderr)
    sys.exit(1)


# ROUTED DESIGN
# design, def_file, technology, lefs, gds_files, out and the optional
# allow_empty are globals set by klayout -rd. Every cell placed in the DEF
# takes its drawn layout from the GDS files, and a cell that none of them
# holds stops the merge unless its name matches allow_empty (a macro that
# ships without a layout). The technology file gives the layer map. Its
# LEF paths count from the DEF's folder, so the LEF files are named here in
# full instead.
technology_file = db.Technology()
technology_file.load(technology)
options = technology_file.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"{def_file} has no cell {design}")

# CELL LAYOUTS
# The cells that the DEF reader made from the LEF are emptied, and reading
# the GDS files into the same layout fills them by name. The DEF's own vias
# keep their geometry.
placed = [layout.cell(index) for index in top.called_cells()]
for cell in placed:
    if not cell.name.startswith("VIA"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

allowed = globals().get("allow_empty", "").split()
missing = sorted(cell.name for cell in placed if cell.is_empty()
                 and not any(fnmatch.fnmatch(cell.name, pattern) for pattern in allowed))
if missing:
    fail(f"no layout for {len(missing)} cells, such as {', '.join(missing[:5])}")

# OUTPUT
# Only the design's own tree is written, without the unused library cells.
final = db.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
final.write(out)
print(f"merge: {out} holds {design} with {len(placed)} cells from {len(gds_files.split())} GDS files")

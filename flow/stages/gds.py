# GDS stage: the routed DEF with the kit's cell layouts, streamed by the platform's layer map.
# KLayout runs it with -rd for def_file, gds_file, tech_file, lef_files, cell_gds_files and
# empty_cells (names of masters that may stay without a layout).
import fnmatch
import sys

import pya


def setting(name):
    value = globals().get(name, "").strip()
    if not value:
        sys.exit(f"gds: the stage needs the variable {name}")
    return value


technology = pya.Technology()
technology.load(setting("tech_file"))
options = technology.load_layout_options

# Cells come in empty from the DEF and take their layout from the kit's GDS files. The LEF
# files are named in full, since the technology file's own paths count from elsewhere.
lefdef = options.lefdef_config
lefdef.lef_files = setting("lef_files").split()
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(setting("def_file"), options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    sys.exit(f"gds: the DEF gave {len(top_cells)} top cells")
top = top_cells[0]
masters = {layout.cell(index).name for index in top.each_child_cell()}

for path in setting("cell_gds_files").split():
    layout.read(path)

# The libraries' other cells go; every master but the listed ones must have a layout now.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
allowed = setting("empty_cells").split()
empty = sorted(name for name in masters
               if layout.cell(name).bbox().empty() and not any(fnmatch.fnmatch(name, pattern) for pattern in allowed))
if empty:
    sys.exit(f"gds: {len(empty)} masters have no layout, such as {empty[:5]}")

layout.write(setting("gds_file"))
print(f"gds: {top.name} with {len(masters)} masters written to {setting('gds_file')}")

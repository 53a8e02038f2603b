# GDS stage: the routed DEF with the kit's cell layouts, streamed by the platform's layer map.
# KLayout runs it with -rd for def_file, gds_file, tech_file, lef_files, cell_gds_files and
# empty_cells (names of masters that may stay without a layout).
import fnmatch
import os
import sys

import pya


# KLayout ends with status 0 on sys.exit with a message, so a failure says why and exits with 1.
def fail(message):
    print(f"gds: {message}", file=sys.stderr)
    sys.exit(1)


def setting(name):
    value = globals().get(name, "").strip()
    if not value:
        fail(f"the stage needs the variable {name}")
    return value


technology = pya.Technology()
technology.load(setting("tech_file"))
options = technology.load_layout_options

# Cells come in empty from the DEF and take their layout from the kit's GDS files. The LEF
# files are named in full, since the technology file's own paths, and any relative path, count
# from the DEF's folder.
lefdef = options.lefdef_config
lef_files = [os.path.abspath(path) for path in setting("lef_files").split()]
lefdef.lef_files = lef_files
lefdef.macro_resolution_mode = 2
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(setting("def_file"), options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"the DEF gave {len(top_cells)} top cells")
top = top_cells[0]
masters = {layout.cell(index).name for index in top.each_child_cell()}

# The DEF reader places a master that no LEF holds as an empty box, which mirrors badly, so
# every master of the DEF's components must have its LEF.
macros = set()
for path in lef_files:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
components = set()
with open(setting("def_file")) as definition:
    section = False
    for line in definition:
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section and words[:1] == ["-"]:
            components.add(words[2])
if not components:
    fail("the DEF has no components")
unknown = sorted(components - macros)
if unknown:
    fail(f"{len(unknown)} masters of the DEF are in no LEF file, such as {unknown[:5]}")

# Cells that come in empty from the DEF take the first layout given for them. A block's GDS
# brings the kit's cells again, and those keep the layout that they already have.
reading = pya.LoadLayoutOptions()
reading.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in setting("cell_gds_files").split():
    layout.read(path, reading)

# The libraries' other cells go; every master but the listed ones must have a layout now.
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)
allowed = setting("empty_cells").split()
empty = sorted(name for name in masters
               if layout.cell(name).bbox().empty() and not any(fnmatch.fnmatch(name, pattern) for pattern in allowed))
if empty:
    fail(f"{len(empty)} masters have no layout, such as {empty[:5]}")

layout.write(setting("gds_file"))
print(f"gds: {top.name} with {len(masters)} masters written to {setting('gds_file')}")

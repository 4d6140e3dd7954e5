import re
import sys

import pya

# variables from the command line (-rd): tech, lefs, gds_files, allow_empty, def_file, out_file
technology = pya.Technology()
technology.load(tech)

# the technology's LEF paths count from the DEF's folder, so the LEFs are given in full instead
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the DEF reader draws each LEF macro from its pins and obstructions; those drawings are cleared, so that every cell
# comes from a GDS or stays empty
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in macros:
        cell.clear()

# cells are instances of the kit's layouts, read over the cleared ones
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    layout.read(path, merge)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

# a cell without a layout stops the stream, unless it is a macro with no GDS, which sign-off takes as a black box
allowed = re.compile(allow_empty) if allow_empty else None
missing = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name in macros and cell.is_empty():
        if allowed and allowed.fullmatch(cell.name):
            print(f"black box: {cell.name}")
        else:
            missing.append(cell.name)
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)), file=sys.stderr)
    sys.exit(1)

layout.write(out_file)
print(f"wrote {out_file}: {len(list(top.each_child_cell()))} cells under {top.name}")

# GDS of a routed level: its DEF, with the layouts of the kit's cells put
# into the cells that the DEF places (klayout -zz -r, with -rd for each
# variable below)
import re
import sys

import pya

def_file = globals()["def"]
out_file = globals()["out"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
allow_empty = re.compile(globals()["allow_empty"])

# The DEF is read with the layer map of the kit's technology file, but with
# the LEF files named here: the paths in that file count from the folder
# of the DEF, and a DEF read from elsewhere loses its vias with only a
# warning. Cells come in empty, to take their layouts from the GDS files.
technology = pya.Technology()
technology.load(globals()["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for path in gds_files:
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        if not layout.has_cell(source.name):
            continue
        target = layout.cell(source.name)
        if target.cell_index() == top.cell_index():
            continue
        target.clear()
        target.copy_tree(source)

# Every cell that the level places must have a layout. The fakeram and
# fakeregfile SRAMs of the kit come with a LEF and Liberty but no GDS, so
# they stay empty, as black boxes for the checks that read the GDS.
empty = set()
missing = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.bbox().empty():
        continue
    if allow_empty.fullmatch(cell.name):
        empty.add(cell.name)
    else:
        missing.add(cell.name)
if missing:
    print("ERROR: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

via_layers = [index for index in layout.layer_indexes()
              if layout.get_info(index).name.startswith("V")]
vias = sum(top.begin_shapes_rec(index).at_end() is False for index in via_layers)
if not vias:
    print("ERROR: the DEF's vias did not come through")
    sys.exit(1)

layout.write(out_file, technology.save_layout_options)
print("gds: %d cells, empty by design: %s" % (len(top.called_cells()), ", ".join(sorted(empty)) or "none"))

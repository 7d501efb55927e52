import fnmatch
import os
import sys

import pya

# variables given on the command line with -rd
def_file = globals()["def"]
out_file = globals()["out"]
# the reader takes relative paths from the DEF's folder
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
cell_streams = [os.path.abspath(path) for path in globals()["gds"].split()]
block_streams = [os.path.abspath(path) for path in globals().get("blocks", "").split()]
empty_patterns = [f"{name}*" for name in globals().get("empty", "").split()]

technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
# cells come from their own streams; the LEF gives only their names and outlines
config.macro_resolution_mode = 2
config.macro_layout_files = cell_streams + block_streams

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# the memories have no stream in the kit and stay empty, as their abstracts allow; any other empty cell is a fault
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_empty():
        continue
    if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty_patterns):
        missing.append(cell.name)
if missing:
    print(f"stream: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:20])}")
    sys.exit(1)

# pin shapes of the block are drawn in metal too, so that wires of the level above that end on them connect
for info in list(layout.layer_infos()):
    if info.datatype != 251:
        continue
    drawn = layout.layer(info.layer, 0)
    top.shapes(drawn).insert(top.shapes(layout.layer(info)))

# no dates in the library and structure headers, so that one DEF always gives the same bytes
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out_file, save)
print(f"stream: {out_file}, top cell {top.name}, {layout.cells()} cells")

# GDS of the block: the routed DEF streamed with the platform's layer map, the cells' own layouts
# placed as instances, and the macros, which the kit ships without a layout, as empty cells
import sys

import klayout.db as db

inputs = {"lef": [], "gds": [], "cell": [], "blackbox": []}
with open(stream_inputs) as listing:
    for line in listing:
        kind, path = line.split(None, 1)
        path = path.strip()
        if kind in inputs:
            inputs[kind].append(path)
        else:
            inputs[kind] = path

technology = db.Technology()
technology.load(inputs["layers"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = inputs["lef"]
lefdef.macro_layout_files = inputs["gds"]
lefdef.read_lef_with_def = False

layout = db.Layout()
layout.read(inputs["def"], options)

# Every standard cell must come from its own layout, not from its abstract
cell_names = set()
for path in inputs["gds"]:
    library = db.Layout()
    library.read(path)
    cell_names.update(cell.name for cell in library.each_cell())
top = layout.top_cell()
missing = []
for name in inputs["cell"]:
    cell = layout.cell(name)
    if cell is None or cell.is_ghost_cell() or cell.is_empty() or name not in cell_names:
        missing.append(name)
if missing:
    print("merge: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)
for name in inputs["blackbox"]:
    if layout.cell(name) is None:
        print("merge: macro %s is missing" % name)
        sys.exit(1)

layout.write(inputs["out"])
print("merge: wrote %s, %d cell layouts and %d macros without layout under %s"
      % (inputs["out"], len(inputs["cell"]), len(inputs["blackbox"]), top.name))

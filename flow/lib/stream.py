# GDS of a routed block

import sys

import pya

# Read the view list that the final stage wrote
lefs = []
layouts = []
with open(views) as handle:
    for line in handle:
        kind, path = line.split()
        if kind == "map":
            layer_map = path
        elif kind == "lef":
            lefs.append(path)
        else:
            layouts.append(path)

# Read the DEF with every cell taken from its own GDS
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = layouts
config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(design, options)
print(f"stream: read {design} with {len(lefs)} LEF and {len(layouts)} GDS files")

# Fail on a cell that no GDS gave, because its place would stream empty
top = layout.top_cell()
empty = set()
for instance in top.each_inst():
    cell = instance.cell
    if cell.is_empty() or cell.is_ghost_cell():
        empty.add(cell.name)
if empty:
    print(f"stream: no layout for {', '.join(sorted(empty))}")
    sys.exit(1)

# Write no timestamps, so that a block rebuilt from the same database streams the same bytes: sign-off
# proves a hardened block clean for the bytes of its GDS, and a rebuilt engine whose database was equal byte
# for byte lost that proof through the GDS header's time alone
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(output, save)
print(f"stream: wrote {output}, top cell {top.name}, {top.child_instances()} instances")

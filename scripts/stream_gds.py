# Streams the final DEF to GDS in KLayout, with the kit's cell layouts merged in.
#   klayout -zz -r scripts/stream_gds.py -rd tech=LYT -rd in_def=DEF -rd top=NAME
#           -rd lefs="LEF ..." -rd gds="GDS ..." -rd out=GDS
# A macro with no layout of its own keeps the abstract that KLayout draws from its
# LEF (pins, labels and outline), which sign-off reads as a black box.
import os
import sys

import pya


def fail(message):
    print(f"stream_gds: {message}", file=sys.stderr)
    sys.exit(1)


settings = {}
for name in ("tech", "in_def", "top", "lefs", "gds", "out"):
    value = globals().get(name)
    if value is None:
        fail(f"-rd {name}=... is missing")
    settings[name] = value
lefs = [os.path.abspath(path) for path in settings["lefs"].split()]
layouts = [os.path.abspath(path) for path in settings["gds"].split()]
for path in [settings["tech"], settings["in_def"]] + lefs + layouts:
    if not os.path.isfile(path):
        fail(f"{path} does not exist")

# LEF paths are absolute, since the .lyt counts relative ones from the DEF's folder
technology = pya.Technology()
technology.load(settings["tech"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# Every LEF macro is drawn from its LEF first, even one that names a FOREIGN cell, so that a
# macro with no layout keeps its pins and outline. Cells with a layout are replaced below.
options.lefdef_config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(settings["in_def"], options)
top = layout.cell(settings["top"])
if top is None:
    fail(f"the DEF has no cell {settings['top']}")

# Cells from the LEF are cleared and filled again from the layouts. VIA_ cells are the
# DEF's own vias, and macros named in no layout keep their LEF abstract.
provided = set()
for path in layouts:
    reader = pya.Layout()
    reader.read(path)
    provided.update(cell.name for cell in reader.each_cell())
abstracts = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_"):
        continue
    if cell.name in provided:
        cell.clear()
    else:
        abstracts.append(cell.name)
for path in layouts:
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(settings["top"])
merged_top.copy_tree(top)

errors = 0
for cell in merged.each_cell():
    if cell.name != settings["top"] and cell.is_empty():
        print(f"stream_gds: cell {cell.name} is empty")
        errors += 1
    if cell.name != settings["top"] and cell.parent_cells() == 0:
        print(f"stream_gds: cell {cell.name} is not placed")
        errors += 1
used = {cell.name for cell in merged.each_cell()}
for name in sorted(set(abstracts) & used):
    print(f"stream_gds: {name} has no layout and stays a LEF abstract")
if errors:
    fail(f"{errors} faults in the merged layout")

merged.write(settings["out"])
print(f"stream_gds: wrote {settings['out']}, {len(used)} cells")

import re
import sys

import klayout.db as db

# $source (the DEF), $out, $tech (the platform's .lyt), $lefs, $gds, $empty (patterns of cells allowed without layout),
# $pins_drawn (1: pin shapes are drawn on the metal too, so that a level above connects to them)
PIN_DATATYPE = 251
DRAWN_DATATYPE = 0

technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.macro_resolution_mode = 1

placed = db.Layout()
placed.read(source, options)
top = placed.top_cell()

layout = db.Layout()
layout.dbu = placed.dbu
reading = db.LoadLayoutOptions()
reading.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in gds.split():
    layout.read(path, reading)
masters = set()
for path in lefs.split():
    with open(path) as lef:
        masters.update(line.split()[1] for line in lef if line.startswith("MACRO "))

missing = []
mapped = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name in mapped:
        continue
    if layout.has_cell(name):
        mapped[name] = layout.cell(name).cell_index()
    elif any(re.fullmatch(pattern, name) for pattern in empty.split()):
        mapped[name] = layout.create_cell(name).cell_index()
        print(f"stream: {name} has no layout and is left empty")
    elif name in masters:
        missing.append(name)
    else:
        # vias and other cells that the DEF itself makes
        copy = layout.create_cell(name)
        copy.copy_tree(instance.cell)
        mapped[name] = copy.cell_index()
if missing:
    print(f"stream: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

result = layout.create_cell(top.name)
for index in placed.layer_indexes():
    info = placed.get_info(index)
    shapes = top.shapes(index)
    if shapes.is_empty():
        continue
    result.shapes(layout.layer(info.layer, info.datatype)).insert(shapes)
    if pins_drawn == "1" and info.datatype == PIN_DATATYPE:
        result.shapes(layout.layer(info.layer, DRAWN_DATATYPE)).insert(shapes)
for instance in top.each_inst():
    array = instance.cell_inst.dup()
    array.cell_index = mapped[instance.cell.name]
    result.insert(array)

# only the design's own tree goes out
for cell in list(layout.top_cells()):
    if cell.cell_index() != result.cell_index():
        cell.prune_cell()
# no time stamps, so that the same layout streams to the same file
saving = db.SaveLayoutOptions()
saving.gds2_write_timestamps = False
layout.write(out, saving)
print(f"stream: {out} with {len(mapped)} masters and {result.child_instances()} instances")

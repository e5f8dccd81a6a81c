import re
import sys

import klayout.db as db

# $gds, $floorplan (a DEF with the band blockages), $layer; optional $shift in um moves the bands, to
# show that the check finds shapes
LAYERS = {"M6": 60, "M7": 70}

with open(floorplan) as lines:
    text = lines.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
bands = [tuple(int(value) / units for value in match.groups())
         for match in re.finditer(r"- LAYER " + layer + r"\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
if not bands:
    print(f"FAIL: no {layer} blockages in the DEF")
    sys.exit(1)
offset = float(globals().get("shift", "0"))

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
metal = db.Region()
for datatype in (0, 251):
    index = layout.find_layer(LAYERS[layer], datatype)
    if index is not None:
        metal.insert(top.begin_shapes_rec(index))
metal.merge()

reserved = db.Region()
for x1, y1, x2, y2 in bands:
    reserved.insert(db.DBox(x1, y1 + offset, x2, y2 + offset).to_itype(layout.dbu))
found = metal & reserved
area = found.area() * layout.dbu ** 2
if not found.is_empty():
    box = found.bbox().to_dtype(layout.dbu)
    print(f"FAIL: {area:.3f} um2 of {layer} in {len(bands)} reserved bands, within {box}")
    sys.exit(1)
print(f"pass: nothing on {layer} in {len(bands)} reserved bands")

import argparse
import collections
import re

import klayout.db as kdb
import klayout.lay as klay
import odb
from openroad import Design, Tech

# units by the first part of a cell's flattened name, less its index or instance number
UNITS = [
    ("slices", 0x5b8fd6, ["g_slice"]),
    ("coefficient replicas", 0xf0a030, ["g_replica"]),
    ("LMS and registers", 0x9a63c8, ["u_lms", "u_regs", "u_coef"]),
    ("memory wrappers", 0x2fa36b, ["u_history", "u_bank"]),
    ("output band", 0xe0524f, ["u_output"]),
    ("boundary copies", 0x7ed3e0, ["u_north_copy", "u_south_copy"]),
    ("training generators", 0x5b8fd6, ["u_prbs"]),
    ("configuration decoder", 0xb07a3a, ["u_cfg_decoder"]),
    ("configuration FIFO", 0xf0a030, ["u_cfg_fifo"]),
    ("configuration bridge", 0x9a63c8, ["u_cfg_bridge"]),
    ("back-channel deframer", 0xe0524f, ["u_bc_deframer"]),
    ("back-channel FIFO", 0x2fa36b, ["u_bc_fifo"]),
    ("report demultiplexer", 0x7ed3e0, ["u_rpt_demux"]),
    ("reset synchronizers", 0xe377c2, ["u_tx_reset", "u_bc_reset", "u_cfg_reset"]),
]
LEVEL_LOGIC = ("top-level logic", 0xbcbd22)
PORT_BUFFERS = ("port buffers", 0x8c8c8c)
CLOCK_BUFFERS = ("clock buffers", 0x303030)
OTHER = ("repeaters and ties", 0xd0d0d0)
SPARE_CELLS = ("spare cells", 0x00e000)
USED_SPARES = ("spare cells in use", 0xff00ff)
USED_SPARE_MARGIN = 0.4
SPARE_PREFIX = "spare_"
EXTRA_COLOURS = [0x8c564b, 0x17becf, 0x7f7f7f, 0xaec7e8, 0xffbb78, 0x98df8a, 0xff9896]
CLOCK_COLOURS = [0x000000, 0xb01030, 0x1040b0, 0x107040]
BAND_COLOUR = 0xf2e2b8
BAND_EDGE_COLOUR = 0xa07830

# Resets, scan enables and other wide nets would pull every cell into one unit, so cells are
# grouped only over nets with at most this many pins.
NEIGHBOUR_PINS = 24

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

# legend and text, in pixels, for the view's own font at size 1
MARGIN = 16
ROW = 20
SWATCH = 12
CHARACTER = 9
LINE = 12

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lefs", required=True, help="technology LEF first")
parser.add_argument("--out", required=True)
parser.add_argument("--size", type=int, default=1100, help="longer side in pixels")
arguments = parser.parse_args()

# database
tech = Tech()
for lef in arguments.lefs.split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(arguments.def_file)
block = design.getBlock()
if block is None:
    raise SystemExit(f"picture: no design read from {arguments.def_file}")
per_micron = block.getDbUnitsPerMicron()


def micron(value):
    return value / per_micron


def name_parts(name):
    return re.split(r"[./]", name.replace("\\", ""))


units = {}
for label, colour, keys in UNITS:
    for key in keys:
        units[key] = (label, colour)
extra_colours = iter(EXTRA_COLOURS)
keys = sorted(units, key=len, reverse=True)


def named_unit(name):
    name = name.replace("\\", "")
    for key in keys:
        if re.match(re.escape(key) + r"(\[\d+\]|_\d+)?[./_]", name):
            return units[key][0]
    parts = name_parts(name)
    if len(parts) > 1:
        key = re.sub(r"_\d+$", "", re.sub(r"\[\d+\]", "", parts[0]))
        units[key] = (key, next(extra_colours, OTHER[1]))
        keys.insert(0, key)
        print(f"units: no label for {key}, shown under its own name")
        return key
    if "$_" in name:
        return LEVEL_LOGIC[0]
    return None


# cells, macros and clock nets
cells = []
macros = []
for inst in block.getInsts():
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
    elif not master.isFiller() and not PHYSICAL.match(master.getName()):
        cells.append(inst)

clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
clock_drivers = set()
for net in clock_nets:
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            clock_drivers.add(iterm.getInst().getName())

# Each cell takes its unit from its name, else from the most common unit among its neighbours,
# in rounds. Cells that none reaches and that sit on a port, and their neighbours, are port buffers.
# Spare cells are known by their prefix and cast no vote, so that a spare taken into use by a
# metal change does not pull its new neighbours into its class.
# a spare is in use once a signal pin of it is on a net other than its group's tie net
def spare_in_use(inst):
    tie = inst.getName().rsplit("_", 1)[0] + "_low"
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if iterm.getSigType() == "SIGNAL" and net is not None and net.getName() != tie:
            return True
    return False


unit_of = {}
for inst in cells + macros:
    if inst.getName().startswith(SPARE_PREFIX):
        unit_of[inst.getName()] = USED_SPARES[0] if spare_in_use(inst) else SPARE_CELLS[0]
        continue
    unit = named_unit(inst.getName())
    if unit is not None:
        unit_of[inst.getName()] = unit
    elif inst.getName() in clock_drivers:
        unit_of[inst.getName()] = CLOCK_BUFFERS[0]

neighbours = collections.defaultdict(list)
for net in block.getNets():
    iterms = net.getITerms()
    if net.getSigType() != "SIGNAL" or len(iterms) > NEIGHBOUR_PINS:
        continue
    names = [iterm.getInst().getName() for iterm in iterms]
    for name in names:
        neighbours[name].extend(other for other in names if other != name)


def spread(open_cells):
    while open_cells:
        found = {}
        for name in open_cells:
            votes = collections.Counter(unit_of[other] for other in neighbours[name]
                                        if unit_of.get(other, CLOCK_BUFFERS[0]) not in (CLOCK_BUFFERS[0], SPARE_CELLS[0], USED_SPARES[0]))
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit_of.update(found)
        open_cells = [name for name in open_cells if name not in found]
    return open_cells


open_cells = spread([inst.getName() for inst in cells if inst.getName() not in unit_of])
port_nets = {bterm.getNet().getName() for bterm in block.getBTerms()
             if bterm.getNet() is not None and bterm.getNet().getSigType() == "SIGNAL"}
for name in open_cells:
    for iterm in block.findInst(name).getITerms():
        if iterm.getNet() is not None and iterm.getNet().getName() in port_nets:
            unit_of[name] = PORT_BUFFERS[0]
for name in spread([name for name in open_cells if name not in unit_of]):
    unit_of[name] = OTHER[0]
unit_counts = collections.Counter(unit_of[inst.getName()] for inst in cells)
logic = [inst for inst in cells if not inst.getName().startswith(SPARE_PREFIX)]
if logic and all(named_unit(inst.getName()) in (None, LEVEL_LOGIC[0]) for inst in logic):
    raise SystemExit("units: no cell name carries a unit")

# clock nets by the port at their root; leaves are the nets that reach a register or a macro
roots = {}


def clock_root(net, depth=0):
    if net.getName() not in roots:
        roots[net.getName()] = None
        if net.getBTerms():
            roots[net.getName()] = net.getBTerms()[0].getName()
        elif depth < 64:
            for iterm in net.getITerms():
                if not iterm.isOutputSignal():
                    continue
                for other in iterm.getInst().getITerms():
                    source = other.getNet()
                    if other.isInputSignal() and source is not None and source.getSigType() == "CLOCK":
                        roots[net.getName()] = clock_root(source, depth + 1)
    return roots[net.getName()]


def is_leaf(net):
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if iterm.isInputSignal() and (master.isBlock() or REGISTER.match(master.getName())):
            return True
    return False


def wire_boxes(net):
    boxes = []
    if net.getWire() is None:
        return boxes
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            if not piece.shape.isVia():
                box = piece.shape.getBox()
                boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


clock_wires = collections.defaultdict(list)
for net in clock_nets:
    kind = "leaves" if is_leaf(net) else "trunk"
    clock_wires[(clock_root(net) or "clock", kind)].extend(wire_boxes(net))

bands = []
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and box.getTechLayer().getName() == "M6":
        bands.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def lighter(colour):
    return sum(((colour >> shift & 0xff) + 0xff) // 2 << shift for shift in (0, 8, 16))


# styles in drawing order, the last on top: (label, colour, kind)
styles = []
if bands:
    styles.append(("reserved M6 bands", BAND_COLOUR, "band"))
for label, colour in list(units.values()) + [LEVEL_LOGIC, CLOCK_BUFFERS, PORT_BUFFERS, OTHER, SPARE_CELLS]:
    if unit_counts[label] and label not in [style[0] for style in styles]:
        styles.append((label, colour, "cells"))
if bands:
    styles.append(("band edges", BAND_EDGE_COLOUR, "outline"))
if macros:
    styles.append(("macros", 0x000000, "outline"))
clock_sizes = collections.Counter(clock_root(net) or "clock" for net in clock_nets)
clock_ports = sorted(clock_sizes, key=lambda root: (-clock_sizes[root], root))
for kind in ("leaves", "trunk"):
    for index, root in enumerate(clock_ports):
        if (root, kind) in clock_wires:
            colour = CLOCK_COLOURS[index % len(CLOCK_COLOURS)]
            styles.append((f"{root} {kind}", lighter(colour) if kind == "leaves" else colour, kind))
# spares in use are drawn over the clock wires, with a margin, since they are few and small
if unit_counts[USED_SPARES[0]]:
    styles.append((*USED_SPARES, "cells"))
styles.append(("outline", 0x000000, "outline"))
styles.append(("text", 0x000000, "text"))
layer_of = {label: index + 1 for index, (label, _, _) in enumerate(styles)}

# picture, in um
layout = kdb.Layout()
layout.dbu = 1.0 / per_micron
picture = layout.create_cell(block.getName())


def shapes(label):
    return picture.shapes(layout.layer(layer_of[label], 0))


def micron_box(bounds):
    return kdb.DBox(*[micron(value) for value in bounds])


def frame(box):
    corners = [box.p1, kdb.DPoint(box.right, box.bottom), box.p2, kdb.DPoint(box.left, box.top), box.p1]
    return kdb.DPath(corners, 0)


def text(string, x, y, halign=kdb.HAlign.HAlignLeft):
    label = kdb.DText(string, kdb.DTrans(kdb.DVector(x, y)))
    label.halign = halign
    label.valign = kdb.VAlign.VAlignCenter
    shapes("text").insert(label)


def bounds(item):
    box = item.getBBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


die = block.getDieArea()
die_width, die_height = micron(die.dx()), micron(die.dy())
for inst in cells:
    box = micron_box(bounds(inst))
    if unit_of[inst.getName()] == USED_SPARES[0]:
        box = box.enlarged(USED_SPARE_MARGIN, USED_SPARE_MARGIN)
    shapes(unit_of[inst.getName()]).insert(box)
for band in bands:
    shapes("reserved M6 bands").insert(micron_box(band))
    shapes("band edges").insert(frame(micron_box(band)))
for (root, kind), boxes in clock_wires.items():
    for box in boxes:
        shapes(f"{root} {kind}").insert(micron_box(box))
shapes("outline").insert(frame(micron_box((die.xMin(), die.yMin(), die.xMax(), die.yMax()))))

# picture size: the legend beside a tall die or below a wide one
entries = [style for style in styles if style[0] not in ("band edges", "outline", "text")]
entries.sort(key=lambda style: (clock_ports.index(style[0].split()[0]) + 1, style[2] == "leaves")
             if style[2] in ("trunk", "leaves") else (0, False))
entry_text = {label: f"{label} ({unit_counts[label]})" if kind == "cells" else label for label, _, kind in entries}
title = f"{block.getName()}, {die_width:.3f} x {die_height:.3f} um"
column = SWATCH + 6 + CHARACTER * max(len(string) for string in entry_text.values()) + MARGIN
if die_height >= die_width:
    scale = (arguments.size - 2 * MARGIN) / die_height
    columns = 1
    column = max(column, CHARACTER * len(title))
    width = round(die_width * scale) + 2 * MARGIN + column
    height = arguments.size
    legend_x, legend_y = die_width + MARGIN / scale, die_height
else:
    scale = (arguments.size - 2 * MARGIN) / die_width
    columns = max(1, (arguments.size - 2 * MARGIN) // column)
    width = arguments.size
    height = round(die_height * scale) + 2 * MARGIN + (-(-len(entries) // columns) + 1) * ROW
    legend_x, legend_y = 0.0, -MARGIN / scale
pixel = 1.0 / scale

# Macros are outlined and named below their north edge. The view's font does not turn, so a name
# wider than its macro is written downwards, a letter a line.
for macro in macros:
    box = micron_box(bounds(macro))
    shapes("macros").insert(frame(box))
    name = name_parts(macro.getName())[0]
    if len(name) * CHARACTER * pixel <= box.width() or len(name) * LINE * pixel > box.height():
        text(name, box.center().x, box.top - LINE * pixel, kdb.HAlign.HAlignCenter)
        continue
    first = box.top - (LINE / 2 + min(LINE / 2, (box.height() * scale - len(name) * LINE) / 2)) * pixel
    for index, letter in enumerate(name):
        text(letter, box.center().x, first - index * LINE * pixel, kdb.HAlign.HAlignCenter)

# legend, by columns
text(title, legend_x, legend_y - 0.5 * ROW * pixel)
rows = -(-len(entries) // columns)
for index, (label, _, kind) in enumerate(entries):
    x = legend_x + (index // rows) * column * pixel
    y = legend_y - (index % rows + 1.5) * ROW * pixel
    swatch = kdb.DBox(x, y - SWATCH / 2 * pixel, x + SWATCH * pixel, y + SWATCH / 2 * pixel)
    if kind in ("trunk", "leaves"):
        shapes(label).insert(kdb.DBox(x, y - pixel / 2, x + SWATCH * pixel, y + pixel / 2))
    elif kind == "outline":
        shapes(label).insert(frame(swatch))
    else:
        shapes(label).insert(swatch)
    if kind == "band":
        shapes("band edges").insert(frame(swatch))
    text(entry_text[label], x + (SWATCH + 6) * pixel, y)

# view
view = klay.LayoutView()
for key, value in {"background-color": "#ffffff", "grid-visible": "false", "text-visible": "true",
                   "text-color": "#000000", "text-font": "0", "default-font-size": "1"}.items():
    view.set_config(key, value)
view.show_layout(layout, False)
view.max_hier()
for label, colour, kind in styles:
    node = klay.LayerPropertiesNode()
    node.source = f"{layer_of[label]}/0@1"
    # the text layer's frame colour marks each text's origin, so it is the background's
    node.fill_color = colour
    node.frame_color = 0xffffff if kind == "text" else colour
    node.dither_pattern = 0
    node.width = {"outline": 2, "trunk": 2}.get(kind, 1)
    view.insert_layer(view.end_layers(), node)
left, top = -MARGIN * pixel, die_height + MARGIN * pixel
view.zoom_box(kdb.DBox(left, top - height * pixel, left + width * pixel, top))
view.save_image(arguments.out, width, height)

print(f"picture: {arguments.out}, {width} x {height} pixels of {block.getName()}, {die_width:.3f} x {die_height:.3f} um")
print("units: " + ", ".join(f"{label} {unit_counts[label]}" for label, _, kind in styles if kind == "cells"))
print(f"units: {len(macros)} macros, {len(bands)} reserved M6 bands, {len(clock_nets)} clock nets "
      f"({', '.join(f'{root} {kind} {len(boxes)} wires' for (root, kind), boxes in sorted(clock_wires.items()))})")

# Draws the die, the macros, the placement blockages and the spare groups of a final DEF, each group as a
# dot at the mean of its cells. Grid groups are red dots with a circle of the 25 um spread bound; stepping D's
# strong groups are purple, channel mouth groups teal and the ring clock's group magenta, each a larger square.
# Given a metal-only change's edits,
# it also draws the spares that the change uses and the wires of the nets that it changes. Run by KLayout:
#   klayout -zz -r flow/spare_picture.py -rd def_file=DEF -rd lef_files="LEF ..." -rd out_file=PNG
#     [-rd edits_file=EDITS]
import re

import pya

units = 1000.0
masters = {}
for path in lef_files.split():
    name = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            name = words[1]
        elif name and len(words) >= 4 and words[0] == "SIZE":
            masters[name] = (float(words[1]), float(words[3]))
            name = None

patch_nets = set()
used_spares = set()
if globals().get("edits_file"):
    for line in open(edits_file):
        words = line.split()
        if len(words) == 2 and words[0] == "net":
            patch_nets.add(words[1])
        elif len(words) == 4 and words[0] == "connect":
            patch_nets.add(words[3])
            if words[1].startswith("spare_") and words[2] in ("Y", "Q", "QN"):
                used_spares.add(words[1])

die = None
macros = []
blockages = []
groups = {}
used = []
wires = []
section = None
net = None
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
        die = [value / units for value in numbers[:4]]
    elif line.startswith(("COMPONENTS", "BLOCKAGES", "NETS")):
        section = line.split()[0]
    elif line.startswith("END "):
        section = None
    elif section == "COMPONENTS":
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        x, y = float(x) / units, float(y) / units
        if master.startswith("fake"):
            width, height = masters[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
        spare = re.match(r"spare_(\d\d|strong_\d+|mouth_\d+|ring)_", name)
        if spare:
            width, height = masters.get(master, (0.0, 0.0))
            groups.setdefault(spare.group(1), []).append((x + width / 2, y + height / 2))
            if name in used_spares:
                used.append((x, y, x + width, y + height))
    elif section == "NETS" and patch_nets:
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        if net in patch_nets:
            for x0, y0, x1, y1 in re.findall(r"\( (-?\d+) (-?\d+)(?: \S+)? \) \( (\S+) (\S+)(?: \S+)? \)", line):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x1.lstrip("-").isdigit() and y1.lstrip("-").isdigit():
                    wires.append([float(value) / units for value in (x0, y0, x1, y1)])
        if line.rstrip().endswith(";"):
            net = None
    elif section == "BLOCKAGES":
        numbers = [float(value) / units for value in re.findall(r"-?\d+", line.split("RECT")[-1])] if "RECT" in line else []
        if len(numbers) == 4:
            blockages.append(numbers)

if die is None or not groups:
    raise RuntimeError("spare picture: no die or no spare group in " + def_file)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
blockage_layer = layout.layer(3, 0)
group_layer = layout.layer(4, 0)
reach_layer = layout.layer(5, 0)
wire_layer = layout.layer(6, 0)
used_layer = layout.layer(7, 0)
class_layers = {"strong": layout.layer(8, 0), "mouth": layout.layer(9, 0), "ring": layout.layer(10, 0)}


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


top.shapes(die_layer).insert(box(*die))
for shape in macros:
    top.shapes(macro_layer).insert(box(*shape))
for shape in blockages:
    top.shapes(blockage_layer).insert(box(*shape))
classes = {}
for group, cells in groups.items():
    x = sum(cell[0] for cell in cells) / len(cells)
    y = sum(cell[1] for cell in cells) / len(cells)
    kind = "grid" if group.isdigit() else group.split("_")[0]
    classes[kind] = classes.get(kind, 0) + 1
    if kind == "grid":
        top.shapes(group_layer).insert(box(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
        top.shapes(reach_layer).insert(pya.DPolygon.ellipse(box(x - 25, y - 25, x + 25, y + 25), 64))
    else:
        top.shapes(class_layers[kind]).insert(box(x - 3, y - 3, x + 3, y + 3))

# patch wires drawn 0.6 um wide, used spares 4 um square, so that both show at the picture's scale
for x0, y0, x1, y1 in wires:
    top.shapes(wire_layer).insert(box(min(x0, x1) - 0.3, min(y0, y1) - 0.3, max(x0, x1) + 0.3, max(y0, y1) + 0.3))
for x0, y0, x1, y1 in used:
    x, y = (x0 + x1) / 2, (y0 + y1) / 2
    top.shapes(used_layer).insert(box(x - 2, y - 2, x + 2, y + 2))

view = pya.LayoutView()
index = view.create_layout(False)
view.active_cellview_index = index
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "spares"
styles = [(die_layer, 0x808080, 1), (macro_layer, 0x4060c0, 2), (blockage_layer, 0xc0a040, 3),
          (reach_layer, 0x40a040, 1), (group_layer, 0xd02020, 0), (wire_layer, 0x202020, 0),
          (used_layer, 0xe08000, 0), (class_layers["strong"], 0x7020b0, 0), (class_layers["mouth"], 0x00a0a0, 0),
          (class_layers["ring"], 0xe020e0, 0)]
for layer, color, pattern in styles:
    properties = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = "{}/{}@1".format(info.layer, info.datatype)
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_box(box(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
view.save_image(out_file, 1200, int(1200 * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))
if patch_nets and not used:
    raise RuntimeError("spare picture: no spare of " + edits_file + " in " + def_file)
print("spare picture: {} groups ({}), {} macros, {} blockages, {} used spares, {} patch wires into {}".format(
    len(groups), ", ".join("{} {}".format(kind, count) for kind, count in sorted(classes.items())), len(macros), len(blockages), len(used), len(wires), out_file))

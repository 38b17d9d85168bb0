# Compares the GDS of both steppings layer by layer around the rerouted nets and lists the layers whose masks
# differ. A layer that differs while the DEF comparison found it unchanged stops the stage.
import re

import pya

with open(tech_file) as technology:
    names = dict(((int(layer), int(datatype)), name) for name, layer, datatype in
                 re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.read()))

with open(nets_report) as report:
    text = report.read()
expected = set(re.search(r"layers changed: (.*)", text).group(1).split())
window_um = [float(value) for value in re.search(r"window \(um\): (.*)", text).group(1).split()]

base = pya.Layout()
base.read(base_gds)
new = pya.Layout()
new.read(new_gds)
margin = 2.0
window = pya.DBox(window_um[0] - margin, window_um[1] - margin, window_um[2] + margin, window_um[3] + margin)

layers = {}
for layout, side in ((base, 0), (new, 1)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), [None, None])[side] = index


def region(layout, index):
    if index is None:
        return pya.Region()
    box = window.to_itype(layout.dbu)
    shapes = pya.Region(layout.top_cell().begin_shapes_rec_touching(index, box))
    return shapes & pya.Region(box)


rows = []
for key in sorted(layers):
    base_index, new_index = layers[key]
    difference = region(base, base_index) ^ region(new, new_index)
    if not difference.is_empty():
        rows.append((names.get(key, "%d/%d" % key), key, difference.count(), difference.area() * base.dbu ** 2))

unexpected = [row[0] for row in rows if row[0] not in expected]
with open(out_file, "w") as out:
    out.write("%-8s %-8s %8s %12s\n" % ("layer", "gds", "shapes", "area (um2)"))
    for name, key, count, area in rows:
        out.write("%-8s %-8s %8d %12.4f\n" % (name, "%d/%d" % key, count, area))
    out.write("\nmasks changed: %s\n" % (" ".join(row[0] for row in rows) or "none"))
    out.write("window (um): %.3f %.3f %.3f %.3f\n" % (window.left, window.bottom, window.right, window.top))
if unexpected:
    raise RuntimeError("eco: the GDS differs on %s, which the DEF comparison found unchanged" % " ".join(unexpected))
print("eco: masks changed: %s" % (" ".join(row[0] for row in rows) or "none"))

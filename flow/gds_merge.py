# Streams the final DEF with the platform's LEFs and merges the cells' layouts into one GDS.
# Layer names map through the platform's technology; the LEFs are named with full paths, because the
# technology's own LEF list counts from the DEF's folder.
import re

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files.split()
lefdef.macro_resolution_mode = 2
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

cells = pya.Layout()
for name in gds_files.split():
    cells.read(name)

# each standard cell or macro without drawn layout in the DEF takes its GDS view
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = cells.cell(cell.name)
    if source is None:
        continue
    cell.clear()
    cell.copy_tree(source)

missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty() and not re.fullmatch(allow_empty, cell.name)]
if missing:
    raise RuntimeError("cells without layout: " + " ".join(sorted(missing)[:20]))

layout.write(out_file)
print("gds: wrote %s with %d cells" % (out_file, layout.cells()))

# ==============================================================
# gds.py  final layout streamed with the cells' own layouts
# ==============================================================
# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS

import os
import pya

kit = os.environ["FLOW_HOME"] + "/platforms/asap7"
top_name = "smp"
black_boxes = {"fakeram_256x64"}

# --------------------------------------------------------------
# DEF with the platform's layer map
# --------------------------------------------------------------
# The technology's own LEF list counts from the DEF's folder, so the
# LEF files are named here in full.
tech = pya.Technology()
tech.load(kit + "/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = [
    kit + "/lef/asap7_tech_1x_201209.lef",
    kit + "/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    kit + "/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    kit + "/lef/fakeram_256x64.lef",
]
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# --------------------------------------------------------------
# Cell layouts
# --------------------------------------------------------------
# The DEF reader fills each cell with its LEF abstract; these are
# emptied and the cells' GDS is read into them. Vias stay as read.
# The SRAM has no layout and stays an empty black box.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for gds in ("asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(kit + "/gds/" + gds)

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and cell.name not in black_boxes]
if empty:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(empty)[:20]))

# The library and cell headers carry no write time, so that the same DEF
# always gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print("gds: %d cells under %s written to %s" % (layout.cells(), top_name, gds_file))

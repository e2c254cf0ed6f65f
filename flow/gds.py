# Ramie-OIS GDS: the routed DEF merged with the kit's cell layouts (klayout -zz -r flow/gds.py)
import os
import re
import sys

import pya

flow = os.environ["RAMIE_FLOW"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "ramie_ois"
macros = ["fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"]
flavors = ["L", "R", "SL"]

# Technology and LEF views
# The LEF paths are given whole, because the kit's .lyt counts them from the DEF's
# folder and a missed LEF loses every signal via with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(flow, "6_final.def"), options)
top_index = layout.cell(design).cell_index()

# Cell layouts
# Cells read from LEF are emptied and filled from the kit's GDS by name. Vias made
# from the technology LEF keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

for flavor in flavors:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds"))

merged = pya.Layout()
merged.dbu = layout.dbu
top = merged.create_cell(design)
top.copy_tree(layout.cell(design))

# Checks
# The fake SRAMs have no layout and stay empty cells. Any other empty cell, a cell
# outside the hierarchy or a missing via layer stops the stream.
errors = 0
empty_allowed = re.compile(r"fake(ram|regfile).*")
for cell in merged.each_cell():
    if cell.is_empty():
        if empty_allowed.match(cell.name):
            print(f"empty macro cell {cell.name}")
        else:
            print(f"ERROR: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR: cell {cell.name} is outside the top cell")
        errors += 1

for via, number in [("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65)]:
    layer = merged.find_layer(number, 0)
    holders = 0
    if layer is not None:
        holders = sum(1 for cell in merged.each_cell() if not cell.shapes(layer).is_empty())
    print(f"{via}: {holders} cells with shapes")
    if holders == 0:
        print(f"ERROR: no {via} shapes")
        errors += 1

output = os.path.join(flow, "6_final.gds")
merged.write(output)
print(f"wrote {output}, {os.path.getsize(output)} bytes, {errors} errors")
sys.exit(1 if errors else 0)

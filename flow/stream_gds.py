import re
import sys

import pya

# Inputs come from klayout -rd options.
tech_file = globals()["tech_file"]
def_file = globals()["def_file"]
cell_gds = globals()["cell_gds"].split()
lef_files = globals()["lef_files"].split()
top_name = globals()["top_name"]
out_file = globals()["out_file"]

# The SRAM views have no layout, so their cells stay empty.
empty_allowed = re.compile(r"^fake(ram|regfile)")

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options

# The kit's technology file names its LEF relative to the DEF, so the LEFs are given here in full.
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# Cell outlines from the LEFs give way to the kit's layouts, vias excepted.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

output = pya.Layout()
output.dbu = layout.dbu
output_top = output.create_cell(top_name)
output_top.copy_tree(top)

missing = []
for cell in output.each_cell():
    if cell.is_empty() and cell.cell_index() != output_top.cell_index() and not empty_allowed.match(cell.name):
        if not cell.name.startswith("VIA_"):
            missing.append(cell.name)
if missing:
    print("stream_gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

output.write(out_file)
print("stream_gds: wrote " + out_file)

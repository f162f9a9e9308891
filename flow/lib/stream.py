# klayout -zz -rd block=NAME -r flow/lib/stream.py
import os
import sys

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
build = f"build/{block}"  # noqa: F821
macros = ["fakeregfile_128x64", "fakeram_256x128"]

# the platform's layer map, with every LEF named by its full path, since the technology
# file counts its paths from the DEF's folder and a DEF read elsewhere loses its vias
tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [f"{platform}/lef/{macro}.lef" for macro in macros]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{build}/final.def", options)
top = layout.cell(block)  # noqa: F821

# cells come from the kit's GDS; the LEF views read with the DEF are cleared first
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(block).copy_tree(top)  # noqa: F821

# the register files and the snapshot RAM ship no GDS and stay black boxes
errors = 0
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name not in macros:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != block and cell.parent_cells() == 0:  # noqa: F821
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

# without the write time in the library and cell headers, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
streamed.write(f"{build}/final.gds", save)
print(f"stream: {build}/final.gds, {sum(1 for _ in streamed.each_cell())} cells")

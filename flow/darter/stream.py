# klayout -zz -rd slc_lef=LEF -rd rec_lef=LEF -r flow/darter/stream.py
import os
import sys

import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/asap7")
build = "build/darter"
block = "darter"
partitions = {
    "slc": (slc_lef, "build/slc/final.gds"),  # noqa: F821
    "rec": (rec_lef, "build/rec/final.gds"),  # noqa: F821
}
black_boxes = ["fakeregfile_128x64", "fakeram_256x128"]

# the platform's layer map, with every LEF named by its full path, since the technology
# file counts its paths from the DEF's folder and a DEF read elsewhere loses its vias
tech = pya.Technology()
tech.load(f"{platform}/KLayout/asap7.lyt")
options = tech.load_layout_options
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lefs += [os.path.abspath(lef) for lef, gds in partitions.values()]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(f"{build}/final.def", options)
top = layout.cell(block)

# cells come from the kit's GDS and the partitions from their own; the LEF views read
# with the DEF are cleared first
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds")


# A partition's cells join the layout by name. A cell that the layout already holds with
# the same outline (a kit cell, a via) is used as it is, and one that differs is renamed.
def merge(name, gds):
    if not os.path.exists(gds):
        print(f"stream: {gds} is missing")
        return False
    source = pya.Layout()
    source.read(gds)
    if not source.has_cell(name):
        print(f"stream: {gds} has no cell {name}")
        return False
    if abs(source.dbu - layout.dbu) > 1e-9:
        print(f"stream: {gds} has a database unit of {source.dbu}, the layout {layout.dbu}")
        return False
    layers = {index: layout.layer(source.get_info(index)) for index in source.layer_indexes()}
    mapped = {}
    for index in source.each_cell_bottom_up():
        cell = source.cell(index)
        if cell.name == name:
            target = layout.cell(name)
        else:
            existing = layout.cell(cell.name)
            if existing is not None and not existing.is_empty() and existing.bbox() == cell.bbox():
                mapped[cell.cell_index()] = existing.cell_index()
                continue
            if existing is not None and cell.name not in black_boxes:
                target = layout.create_cell(f"{name}_{cell.name}")
            else:
                target = existing or layout.create_cell(cell.name)
        for index, layer in layers.items():
            target.shapes(layer).insert(cell.shapes(index))
        for instance in cell.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapped[instance.cell_index]
            target.insert(array)
        mapped[cell.cell_index()] = target.cell_index()
    return True


errors = 0
for name, (lef, gds) in partitions.items():
    if not merge(name, gds):
        errors += 1

streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(block).copy_tree(top)

# the register files and the snapshot RAM ship no GDS and stay black boxes
for cell in streamed.each_cell():
    if cell.is_empty() and cell.name not in black_boxes:
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    elif cell.name != block and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

# without the write time in the library and cell headers, so that the same layout gives the same file
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
streamed.write(f"{build}/final.gds", save)
print(f"stream: {build}/final.gds, {sum(1 for _ in streamed.each_cell())} cells")

# ==============================================================================
# gds.py               GDS of the routed DEF, cells as instances
# ==============================================================================

import os

import pya

# Paths come in as KLayout variables (-rd name=value).
def_file = os.path.abspath(def_file)
gds_file = os.path.abspath(gds_file)
lefs = [os.path.abspath(path) for path in lef_files.split()]
cell_layouts = [os.path.abspath(path) for path in cell_gds.split()]

# ------------------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------------------
# LEF paths are given in full, because the technology file would look for
# them beside the DEF and silently drop the vias it failed to find.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_resolution_mode = 0
config.macro_layout_files = cell_layouts

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Macros without layout
# ------------------------------------------------------------------------------
# The SRAMs have no GDS in the kit, so their cells stay empty boxes as the
# sign-off treats them, instead of carrying the LEF's pins and blockages.
for cell in layout.each_cell():
    if cell.name.startswith("fakeram"):
        cell.clear_shapes()
        cell.clear_insts()

# ------------------------------------------------------------------------------
# Pin shapes on the label datatype
# ------------------------------------------------------------------------------
pin_datatype = 251
label_datatype = 2
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    target = layout.layer(info.layer, label_datatype)
    for shape in top.shapes(index).each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(target).insert(shape)
            copied += 1

layout.write(gds_file)
print(f"{gds_file}: top {top.name}, {top.child_instances()} instances, "
      f"{copied} pin shapes copied to datatype {label_datatype}")

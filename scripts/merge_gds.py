# Run as: klayout -b -r scripts/merge_gds.py -rd def_file=FINAL.def -rd gds_file=FINAL.gds
import os
import subprocess

import pya

pdk_root = os.environ["PDK_ROOT"]
flow_home = os.environ["FLOW_HOME"]
platform = os.path.join(flow_home, "platforms", "ihp-sg13g2")
kit = os.path.join(pdk_root, "ihp-sg13g2", "libs.ref")

# The level's settings name the SRAM masters.
settings_query = f"source {os.environ['DSF_SETTINGS']}\nputs $macro_masters\n"
masters = subprocess.run(["tclsh"], input=settings_query, capture_output=True, text=True, check=True).stdout.split()


# Views come from the platform where it has them, else from the kit, as the flow reads them.
def view(kind, name):
    path = os.path.join(platform, kind, name)
    if os.path.exists(path):
        return path
    library = "sg13g2_sram" if name.startswith("RM_") else "sg13g2_stdcell"
    return os.path.join(kit, library, kind, name)


# READ THE CELLS' LAYOUTS
cell_layouts = []
for path in [view("gds", "sg13g2_stdcell.gds")] + [view("gds", master + ".gds") for master in masters]:
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)
drawn = set()
for layout in cell_layouts:
    drawn.update(cell.name for cell in layout.each_cell())

# READ THE DEF
# Every macro of the DEF takes its cell from the layouts above, never the LEF's abstract.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [view("lef", "sg13g2_tech.lef"), view("lef", "sg13g2_stdcell.lef")] + [view("lef", master + ".lef") for master in masters]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layouts = cell_layouts
options.lefdef_config = config

top = pya.Layout()
top.read(def_file, options)
top_cell = top.top_cell()

# FILL
# The DEF reader puts the database's fill into a cell of its own. Its shapes go into the top cell itself, where
# every other fill shape stands.
fill_cells = set()
for instance in list(top_cell.each_inst()):
    if instance.cell.name == top_cell.name + "_DEF_FILL":
        fill_cells.add(instance.cell_index)
        instance.flatten()
for index in fill_cells:
    top.delete_cell(index)

# CHECKS
# A cell that no layout holds would stand in the GDS as an empty box. Vias are drawn from the DEF itself.
# KLayout ends a script quietly on sys.exit, so faults are raised.
used = set()
for instance in top_cell.each_inst():
    if not instance.cell.name.startswith("VIA_"):
        used.add(instance.cell.name)
missing = sorted(name for name in used if name not in drawn)
if missing:
    raise RuntimeError("no layout for cells: " + ", ".join(missing))
empty = sorted(name for name in used if top.cell(name).bbox().empty())
if empty:
    raise RuntimeError("cells with an empty layout: " + ", ".join(empty))

# PIN LABELS
# The decks find pins on the pin datatype and their names on the text datatype, both written by the map.
pin_layers = [layer for layer in top.layer_indexes() if top.get_info(layer).datatype == 2]
label_layers = [layer for layer in top.layer_indexes() if top.get_info(layer).datatype == 25]
pin_shapes = sum(top_cell.shapes(layer).size() for layer in pin_layers)
labels = sum(top_cell.shapes(layer).size() for layer in label_layers)
if not pin_shapes or not labels:
    raise RuntimeError(f"top cell has {pin_shapes} pin shapes and {labels} labels")

top.write(gds_file)
print(f"{gds_file}: top {top_cell.name}, {len(used)} cell types, {pin_shapes} pin shapes, {labels} labels")

# Picture of the changed top: cells, macros, the spare clusters and the spares that a change used

import csv
import os
import re

import pya

platform = os.environ["PLATFORM_DIR"]
source = os.environ["TOP_IMAGE_DEF"]
spare_list = os.environ["TOP_SPARE_LIST"]
image = os.environ["TOP_IMAGE"]
width = 960

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [
    f"{platform}/lef/sg13g2_tech.lef",
    f"{platform}/lef/sg13g2_stdcell.lef",
    f"{os.environ['PDK_ROOT']}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef",
    os.environ["TILE_LEF"],
]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
view = pya.LayoutView()
view.load_layout(source, options, True)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
units = layout.dbu


def layer(name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return layout.layer(pya.LayerInfo(name))


outline = layer("OUTLINE")
macros = layer("MACROS")
clusters = layer("CLUSTERS")
used = layer("USED")
die = layer("DIE")
for shape in top.shapes(outline).each():
    top.shapes(die).insert(shape.bbox())
top.shapes(outline).clear()
# The tile's abstract gives no outline, so its box comes from its LEF size.
with open(os.environ["TILE_LEF"]) as handle:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", handle.read(), re.M)
if size is None:
    raise SystemExit("no SIZE in the tile's LEF")
tile_box = pya.Box(0, 0, round(float(size.group(1)) / units), round(float(size.group(2)) / units))
for instance in top.each_inst():
    if instance.cell.name == "fpe_tile":
        top.shapes(macros).insert(tile_box.transformed(instance.trans))
    elif instance.cell.name.startswith("RM_"):
        top.shapes(macros).insert(instance.bbox())
for cell in layout.each_cell():
    if cell.name.startswith("sg13g2_fill"):
        cell.shapes(outline).clear()
    elif not cell.name.startswith("sg13g2_") and cell.cell_index() != top.cell_index():
        cell.shapes(outline).clear()

# Clusters get a frame round their spares, and each used spare a square of
# 40 um, so that both show at this size.
with open(spare_list) as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
if not rows or "state" not in rows[0]:
    raise SystemExit(f"{spare_list}: no spare list with a state column")
boxes = {}
for row in rows:
    x = round(float(row["x_um"]) / units)
    y = round(float(row["y_um"]) / units)
    box = boxes.get(row["cluster"], pya.Box(x, y, x, y))
    boxes[row["cluster"]] = box + pya.Box(x, y, x, y)
    if row["state"] == "used":
        half = round(20 / units)
        top.shapes(used).insert(pya.Box(x - half, y - half, x + half, y + half))
margin = round(10 / units)
for box in boxes.values():
    top.shapes(clusters).insert(box.enlarged(margin, margin))
view.add_missing_layers()

styles = {
    "OUTLINE": (0xb0b0b0, 0),
    "MACROS": (0x6080b0, 1),
    "CLUSTERS": (0xe08000, 0),
    "USED": (0xd01010, 0),
    "DIE": (0x000000, 1),
}
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    style = styles.get(properties.source_name.split()[0].split("(")[0])
    properties.visible = style is not None
    if style:
        color, pattern = style
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = pattern
        properties.width = 2 if pattern == 1 else 1
    view.set_layer_properties(entry, properties)
    entry.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
bbox = top.bbox()
view.save_image(image, width, round(width * bbox.height() / bbox.width()))

# Picture of the tile: cells, flops, input register band, straps and, once routed, wires

import os

import pya

platform = os.environ["PLATFORM_DIR"]
tile_dir = os.environ["TILE_DIR"]
source = os.environ.get("TILE_IMAGE_DEF", f"{tile_dir}/6_detail_place.def")
image = os.environ.get("TILE_IMAGE", f"{tile_dir}/fpe_tile_placed.png")
width = 320

# placed tile with the cells' outlines
options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [f"{platform}/lef/sg13g2_tech.lef", f"{platform}/lef/sg13g2_stdcell.lef"]
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
view = pya.LayoutView()
view.load_layout(source, options, True)
layout = view.cellview(0).layout()
tile = view.cellview(0).cell


def layer(name):
    for index in layout.layer_indexes():
        if layout.get_info(index).name == name:
            return index
    return layout.layer(pya.LayerInfo(name))


# The die outline would fill the whole picture, so it becomes a frame, and
# flops get their own colour to show the pipeline's registers.
outline = layer("OUTLINE")
die = layer("DIE")
for shape in tile.shapes(outline).each():
    tile.shapes(die).insert(shape.bbox())
tile.shapes(outline).clear()
flops = layer("FLOPS")
for cell in layout.each_cell():
    if "_sdf" in cell.name:
        cell.shapes(flops).insert(cell.shapes(outline))
        cell.shapes(outline).clear()
    if cell.name.startswith("sg13g2_fill"):
        cell.shapes(outline).clear()
view.add_missing_layers()

# colours
# Routed wires get a sparse stipple and no frame, so that the cells still show.
styles = {
    "OUTLINE": (0xa0a0a0, "solid"),
    "FLOPS": (0x3060c0, "solid"),
    "Metal2": (0xc04040, "sparse"),
    "Metal3": (0x40a040, "sparse"),
    "Metal4": (0x4040c0, "sparse"),
    "Metal4.PIN": (0x30a050, "solid"),
    "Metal2.PIN": (0xd02020, "solid"),
    "REGIONS": (0xd08000, "frame"),
    "DIE": (0x000000, "frame"),
}
patterns = {"solid": (0, 0), "frame": (1, 2), "sparse": (2, 0)}
entry = view.begin_layers()
while not entry.at_end():
    properties = entry.current().dup()
    style = styles.get(properties.source_name.split()[0].split("(")[0])
    properties.visible = style is not None
    if style:
        color, kind = style
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern, properties.width = patterns[kind]
        properties.transparent = kind == "sparse"
    view.set_layer_properties(entry, properties)
    entry.next()

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()
box = tile.bbox()
height = round(width * box.height() / box.width())
view.save_image(image, width, height)

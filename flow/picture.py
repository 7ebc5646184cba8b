import glob
import os

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
library = os.path.abspath(os.environ["LIB_DIR"])

# read the DEF with its LEFs
options = pya.LoadLayoutOptions()
config = options.lefdef_config
technology = platform + "/lef/asap7_tech_1x_201209.lef"
cells = sorted(glob.glob(library + "/*.lef"))
memories = sorted(glob.glob(platform + "/lef/fakeram*.lef"))
if not (os.path.isfile(technology) and cells and memories):
    raise RuntimeError("LEF files missing, check LIB_DIR and FLOW_HOME")
config.lef_files = [technology] + cells + memories
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.special_routing_suffix = ".SUPPLY"
config.special_routing_datatype = 50
config.pin_property_name = "pin"

# the LEF macros carry FOREIGN statements, which by default leave empty cells
config.macro_resolution_mode = 1

source = pya.Layout()
source.read(os.path.abspath(os.environ["PICTURE_DEF"]), options)
design = source.top_cell()

# the picture is redrawn in a layout of its own, so supply straps, M1 and
# cell internals never reach it
layout = pya.Layout()
layout.dbu = source.dbu
top = layout.create_cell(design.name)
die = layout.layer(1, 0)
density = [layout.layer(2, level) for level in range(4)]
macros = layout.layer(3, 0)
routes = layout.layer(4, 0)
pins = layout.layer(5, 0)

# standard cell area on tiles of eight rows, without physical-only cells
physical = ("FILLER", "DECAP", "TAPCELL")
tile = 2160
area = {}
for instance in design.each_inst():
    box = instance.bbox()
    if instance.cell.name.startswith("fakeram"):
        top.shapes(macros).insert(box)
    elif "_ASAP7_" in instance.cell.name and not instance.cell.name.startswith(physical):
        for x in range(box.left // tile, (box.right - 1) // tile + 1):
            for y in range(box.bottom // tile, (box.top - 1) // tile + 1):
                part = box & pya.Box(x * tile, y * tile, (x + 1) * tile, (y + 1) * tile)
                area[x, y] = area.get((x, y), 0) + part.area()
if not area or top.shapes(macros).is_empty():
    raise RuntimeError("no standard cells or macros in " + os.environ["PICTURE_DEF"])
for (x, y), used in area.items():
    level = min(3, int(4 * used / tile**2))
    top.shapes(density[level]).insert(pya.Box(x * tile, y * tile, (x + 1) * tile, (y + 1) * tile))

# die outline, signal routes and pins
# a pin is far below one pixel, so a 1.5 um marker is drawn at its centre
marker = 750
for info in source.layer_infos():
    shapes = design.shapes(source.layer(info))
    if info.name == "OUTLINE":
        top.shapes(die).insert(shapes)
    elif info.name in ("M2", "M3", "M4", "M5", "M6", "M7") and info.datatype == 0:
        top.shapes(routes).insert(shapes)
    elif info.name.endswith(".PIN"):
        for shape in shapes.each():
            if shape.property("pin") not in ("VDD", "VSS"):
                top.shapes(pins).insert(pya.Box(shape.bbox().center(), shape.bbox().center()).enlarged(marker))

# colours
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
styles = [
    (density[0], 0xeef2f6, 0xeef2f6, 0, False),
    (density[1], 0xdce4ec, 0xdce4ec, 0, False),
    (density[2], 0xc6d2de, 0xc6d2de, 0, False),
    (density[3], 0xaebfd0, 0xaebfd0, 0, False),
    (routes, 0x6f98c4, 0x6f98c4, 0, True),
    (macros, 0xe39a55, 0x8a4a14, 0, False),
    (pins, 0xc0202a, 0xc0202a, 0, False),
    (die, 0x202020, 0x202020, 1, False),
]
for index, fill, frame, pattern, transparent in styles:
    info = layout.get_info(index)
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = pattern
    node.transparent = transparent
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

width = int(os.environ.get("PICTURE_WIDTH", "300"))
height = int(os.environ.get("PICTURE_HEIGHT", "1200"))
view.save_image_with_options(os.environ["PICTURE_PNG"], width, height, 0, 3, 0, pya.DBox(), False)

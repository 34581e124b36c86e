"""Global-route overflow drawn over the macros and cells of the layout."""

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, report, picture, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Read cells and macros as outlines, with the macros' obstructions to fill them
print(f"Reading {def_file}")
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "asap7sc7p5t_28_[LRS]*_1x_220121a.lef"))) + [
    os.path.join(platform, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64")]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1/0)"
config.produce_obstructions = True
for name in ("routing", "special_routing", "pins", "lef_pins", "via_geometry", "labels", "lef_labels"):
    setattr(config, f"produce_{name}", False)
layout = db.Layout(True)
layout.read(def_file, options)
top = max(layout.top_cells(), key=lambda cell: cell.bbox().area())
for instance in list(top.each_inst()):
    if instance.cell.name.startswith(("FILLER", "DECAP", "TAPCELL")):
        instance.delete()

# Put each overflowing gcell edge of the report on a layer of its own by
# direction and amount
pattern = re.compile(r"violation type: (\w+) congestion\n\tsrcs: .*?\n\tcomment: capacity:(\d+) usage:(\d+) "
                     r"congestion:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
text = open(report).read()
edges = pattern.findall(text)
if not edges and "violation type" in text:
    sys.exit(f"congestion: FAIL no line of {report} could be read")
layers = {}
total = 0
for direction, _, _, overflow, x0, y0, x1, y1 in edges:
    level = "high" if int(overflow) >= 3 else "low"
    key = (direction, level)
    if key not in layers:
        layers[key] = layout.layer(db.LayerInfo(900 + len(layers), 0, f"{direction}_{level}"))
    box = db.DBox(float(x0), float(y0), float(x1), float(y1)).enlarged(0.6, 0.6)
    top.shapes(layers[key]).insert(box)
    total += int(overflow)
print(f"Drawing {len(edges)} gcell edges over capacity by {total} tracks")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.cellview(0).cell = top
colours = {("Horizontal", "low"): 0xf39c12, ("Horizontal", "high"): 0xc0392b,
           ("Vertical", "low"): 0x27ae60, ("Vertical", "high"): 0x145a32}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    node = lay.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    node.dither_pattern = 0
    if (info.layer, info.datatype) == (1, 0):
        node.frame_color = 0xb0b0b0
        node.fill_color = 0xececec
    elif info.name.startswith("M4") and "OBS" in info.name.upper():
        node.frame_color = 0x1f3a93
        node.fill_color = 0x8fa8dc
    elif info.layer >= 900:
        direction, level = info.name.split("_")
        node.frame_color = colours[(direction, level)]
        node.fill_color = colours[(direction, level)]
    else:
        node.visible = False
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = int(width * box.height() / box.width())
print(f"Writing {picture} at {width} x {height}")
view.save_image(picture, width, height)

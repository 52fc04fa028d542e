import os
import re
import pya

build = os.environ["BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")

# Metal2 to TopMetal1 of the final layout
shown = {(10, 0): 0x3050b0, (30, 0): 0xc03030, (50, 0): 0x30a040, (67, 0): 0xc0a020, (126, 0): 0x806040}
view = pya.LayoutView()
view.load_layout(os.path.join(build, "6_final.gds"), False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
layout = view.cellview(0).layout()
for (layer, datatype), colour in shown.items():
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (layer, datatype)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
# spare cells marked by squares larger than the cells, so that they show at this scale
with open(os.path.join(build, "6_final.def")) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
spares = re.findall(r"- (spare_\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components)
spares = [entry for entry in spares if not entry[1].startswith("sg13g2_tie")]
if not spares:
    raise SystemExit("layout_image: no spare cells in 6_final.def")
marker = layout.layer(255, 0)
top = view.cellview(0).cell
for name, master, x, y in spares:
    top.shapes(marker).insert(pya.DBox(int(x) / units - 6, int(y) / units - 6, int(x) / units + 6, int(y) / units + 6))
properties = pya.LayerPropertiesNode()
properties.source = "255/0@1"
properties.fill_color = 0xff00ff
properties.frame_color = 0xff00ff
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
print("layout_image: %d spare cells marked" % len(spares))

view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(build, "6_final.png"), 1400, 240)

# Placement picture: standard cells, SRAMs, pins and the M7 straps of the placed DEF
# Usage: klayout -zz -r scripts/place_picture.py -rd flow_dir=build/flow
import os
import pya

flow_dir = globals().get("flow_dir", "build/flow")
if not os.environ.get("FLOW_HOME"):
    raise SystemExit("FLOW_HOME is not set, so the ASAP7 LEFs cannot be found")
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef") + "/"
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [lef_dir + name for name in lefs]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1000/0)"
config.produce_routing = False
config.produce_special_routing = True
config.produce_pins = True
config.produce_lef_pins = False
config.produce_obstructions = False
config.produce_via_geometry = False
placed = pya.Layout()
placed.read(os.path.join(flow_dir, "place.def"), options)
top = placed.top_cell()

# Cell sizes from the LEFs, since the layout holds no geometry for them
sizes = {}
for name in lefs:
    macro = None
    for line in open(lef_dir + name):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = pya.Box(0, 0, round(float(words[1]) / placed.dbu), round(float(words[3]) / placed.dbu))

# One layer for each kind of object
picture = pya.Layout()
picture.dbu = placed.dbu
canvas = picture.create_cell("place")
layers = {name: picture.layer(index, 0, name) for index, name in
          enumerate(["die", "cell", "flop", "sram", "strap", "pin"], start=1)}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    box = instance.trans * sizes[name]
    if name.startswith("fakeram"):
        canvas.shapes(layers["sram"]).insert(box)
    elif name.startswith(("SDF", "DLL")):
        canvas.shapes(layers["flop"]).insert(box)
    elif not name.startswith("TAPCELL"):
        canvas.shapes(layers["cell"]).insert(box)
for info in placed.layer_infos():
    index = placed.layer(info)
    if info.name.startswith("M7"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["strap"]).insert(shape.bbox())
    if "PIN" in info.name and not info.name.startswith("M7"):
        for shape in top.shapes(index).each():
            canvas.shapes(layers["pin"]).insert(shape.bbox().enlarged(600, 600))

view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
colours = {"die": 0x404040, "cell": 0x4a90d9, "flop": 0xe07b00, "sram": 0x6a3d9a, "strap": 0xc8c8c8, "pin": 0xd00000}
for name, layer in layers.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/0@1"
    properties.fill_color = colours[name]
    properties.frame_color = colours[name]
    properties.dither_pattern = 1 if name in ("die", "strap") else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.path.join(flow_dir, "place.png"), 1600, 1250)

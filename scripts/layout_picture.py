# Layout picture of the routed final DEF: SRAMs, cell rows, signal routing by layer group, power straps
# Usage: klayout -zz -r scripts/layout_picture.py -rd flow_dir=build/flow -rd out=FILE
import os
import sys

import pya


# KLayout 0.30 drops the message of sys.exit("...") and returns 0, so print it and exit with a code.
def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


def lef_size(path, keyword, name):
    inside = False
    for line in open(path):
        words = line.split()
        if words[:1] == [keyword]:
            inside = words[1:2] == [name]
        elif inside and words[:1] == ["SIZE"]:
            return float(words[1]), float(words[3])
    fail(f"no SIZE for {keyword} {name} in {path}")


flow_dir = globals().get("flow_dir", "build/flow")
out = globals().get("out", os.path.join(flow_dir, "final.png"))
def_path = os.path.join(flow_dir, "final.def")
if not os.path.isfile(def_path):
    fail(f"{def_path} is missing")
if "FLOW_HOME" not in os.environ:
    fail("FLOW_HOME is not set, so the ASAP7 LEFs cannot be found")

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
sram_master = "fakeram_256x64"
cell_lefs = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
lefs = [os.path.join(lef_dir, name) for name in ["asap7_tech_1x_201209.lef"] + cell_lefs + [f"{sram_master}.lef"]]
for path in lefs:
    if not os.path.isfile(path):
        fail(f"{path} is missing")

# Signal wires on datatype 0, special nets on datatype 1
metals = {f"M{level}": level for level in range(2, 8)}
layer_map = pya.LayerMap()
for metal, level in metals.items():
    layer_map.map(pya.LayerInfo(metal), 2 * level, pya.LayerInfo(level, 0, metal))
    layer_map.map(pya.LayerInfo(f"{metal}.POWER"), 2 * level + 1, pya.LayerInfo(level, 1, f"{metal}.POWER"))

# Pins, labels, vias and M1 have no entry in the map, and the reader would warn about each of them.
options = pya.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.layer_map = layer_map
config.read_all_layers = False
config.produce_routing = True
config.produce_special_routing = True
config.special_routing_suffix = ".POWER"
config.produce_instance_names = True
config.instance_property_name = 1
for kind in ("cell_outlines", "via_geometry", "pins", "lef_pins", "obstructions", "blockages", "labels",
             "lef_labels", "regions", "placement_blockages", "fills"):
    setattr(config, f"produce_{kind}", False)

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()
dbu = layout.dbu

signal = {metal: top.shapes(layout.layer(level, 0)) for metal, level in metals.items()}
power = {metal: top.shapes(layout.layer(level, 1)) for metal, level in metals.items()}
if sum(shapes.size() for shapes in signal.values()) == 0:
    fail(f"{def_path} holds no signal routing on M2 to M7")

# Die and rows from the DEF header
site_height = round(lef_size(lefs[2], "SITE", "asap7sc7p5t")[1] / dbu)
scale = 1.0
die = None
rows = pya.Region()
for line in open(def_path):
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        break
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        scale = 1.0 / (int(words[3]) * dbu)
    elif words[:1] == ["DIEAREA"]:
        die = pya.Box(*(round(int(words[index]) * scale) for index in (2, 3, 6, 7)))
    elif words[:1] == ["ROW"]:
        x, y, columns, step = (int(words[index]) for index in (3, 4, 7, 11))
        rows.insert(pya.Box(round(x * scale), round(y * scale), round((x + columns * step) * scale),
                            round(y * scale) + site_height))
if die is None or rows.is_empty():
    fail(f"{def_path} has no DIEAREA or no ROW")
rows.merge()

# SRAM outlines from the LEF, because the read layout holds no geometry for them
sram_width, sram_height = lef_size(lefs[-1], "MACRO", sram_master)
sram_box = pya.Box(0, 0, round(sram_width / dbu), round(sram_height / dbu))
srams = [(instance.trans * sram_box, instance.property(1)) for instance in top.each_inst()
         if instance.cell.name == sram_master]
if not srams:
    fail(f"{def_path} places no {sram_master}")

# Picture layers
picture = pya.Layout()
picture.dbu = dbu
canvas = picture.create_cell(top.name)
names = ["die", "rows", "power", "lower", "middle", "upper", "sram", "label", "legend"]
layers = {name: picture.layer(index, 0, name) for index, name in enumerate(names, start=1)}

canvas.shapes(layers["die"]).insert(die)
canvas.shapes(layers["rows"]).insert(rows)
for metal in ("M5", "M6", "M7"):
    canvas.shapes(layers["power"]).insert(power[metal])
for metal in ("M2", "M3", "M4"):
    canvas.shapes(layers["lower"]).insert(signal[metal])
for metal in ("M5", "M6"):
    canvas.shapes(layers["middle"]).insert(signal[metal])
canvas.shapes(layers["upper"]).insert(signal["M7"])
for box, _ in srams:
    canvas.shapes(layers["sram"]).insert(box)

# Text as polygons, so that it scales with the picture
font = pya.TextGenerator.default_generator()


def text(string, height):
    return font.text(string, dbu, height / font.dheight())


# SRAM labels in two lines (bank over h0_p0)
label_height = 2.8
for box, instance_name in srams:
    words = instance_name.split(".")[-2].removeprefix("u_").split("_", 1)
    for line_number, word in enumerate(words):
        label = text(word, label_height)
        shift = round((len(words) / 2 - line_number - 0.5) * 1.4 * label_height / dbu)
        label.move(box.center().x - label.bbox().center().x, box.center().y + shift - label.bbox().center().y)
        canvas.shapes(layers["label"]).insert(label)

# Legend under the die
legend = [("lower", "M2-M4"), ("middle", "M5-M6"), ("upper", "M7"), ("power", "Power M5-M7"),
          ("sram", "SRAM"), ("rows", "Cell rows")]
legend_height = 3.0
x = die.left
y = die.bottom - round(4.5 / dbu)
for layer, caption in legend:
    swatch = pya.Box(x, y, x + round(legend_height / dbu), y + round(legend_height / dbu))
    canvas.shapes(layers[layer]).insert(swatch)
    canvas.shapes(layers["die"]).insert(swatch)
    words = text(caption, legend_height)
    words.move(swatch.right + round(1.2 / dbu) - words.bbox().left, swatch.center().y - words.bbox().center().y)
    canvas.shapes(layers["legend"]).insert(words)
    x = words.bbox().right + round(5.0 / dbu)

# Drawing order, the last layer on top
view = pya.LayoutView()
view.show_layout(picture, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("drawing-workers", "2")
view.clear_layers()
colours = {"rows": 0xecebe4, "power": 0xc4c4c4, "lower": 0x9ec9e8, "sram": 0x5b4e86, "middle": 0xe8891c,
           "upper": 0xc2185b, "die": 0x303030, "label": 0xffffff, "legend": 0x303030}
frames = {"sram": 0x2b2347}
for name, colour in colours.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0@1"
    properties.fill_color = colour
    properties.frame_color = frames.get(name, colour)
    properties.dither_pattern = 1 if name == "die" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()

# Image
frame = canvas.bbox().enlarged(round(2.0 / dbu), round(2.0 / dbu)).to_dtype(dbu)
width = 900
height = round(width * frame.height() / frame.width())
if os.path.dirname(out):
    os.makedirs(os.path.dirname(out), exist_ok=True)
view.save_image_with_options(out, width, height, 0, 2, 0, frame, False)
if not os.path.isfile(out) or os.path.getsize(out) == 0:
    fail(f"no picture written to {out}")
print(f"layout_picture: {out}, {width} x {height} pixels, {len(srams)} SRAMs")

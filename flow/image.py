"""Layout picture of a stage's DEF, drawn by KLayout from the kit's LEF views."""

import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=1200)
parser.add_argument("--routed", action="store_true", help="draw the signal wires of M2 to M7 as well")
parser.add_argument("--spares", action="store_true", help="mark the spare cells in red")
args = parser.parse_args()

platform = os.environ["PLATFORM_DIR"]
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = (
    [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    + sorted(glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [f"{platform}/lef/fakeram7_256x256.lef", f"{platform}/lef/fakeram_256x128.lef"]
)
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.produce_obstructions = True
lefdef.instance_property_name = "name"
options.lefdef_config = lefdef

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("inst-visible", "false")
index = view.load_layout(args.def_file, options, True)
view.clear_layers()

# Cell outlines, SRAM bodies and pins
styles = [
    ("OUTLINE", "#8a8a8a", 1),
    ("M4.OBS", "#3f6fb5", 0),
    ("M5.PIN", "#2ca02c", 0),
    ("M6.PIN", "#ff7f0e", 0),
]

# Wires, lower layers first so that the upper ones stay visible, in place of
# the cell outlines, which fill cover once the rows are full
if args.routed:
    wires = [("M2", "#c7c7c7"), ("M3", "#aec7e8"), ("M4", "#98df8a"),
             ("M5", "#ffbb78"), ("M6", "#ff9896"), ("M7", "#c5b0d5")]
    styles = [(layer, color, 0) for layer, color in wires] + [style for style in styles if style[0] != "OUTLINE"]
layout = view.cellview(index).layout()

# Spare cells, each a box on a layer of its own, drawn over the outlines
if args.spares:
    top = view.cellview(index).cell
    spare_layer = layout.layer(db.LayerInfo(1000, 0, "SPARE"))
    spares = 0
    for instance in top.each_inst():
        if str(instance.property("name")).startswith("spare_"):
            top.shapes(spare_layer).insert(instance.bbox().enlarged(200, 200))
            spares += 1
    if not spares:
        raise SystemExit(f"{args.def_file} has no spare cell")
    styles.append(("SPARE", "#d62728", 0))

for name, color, dither in styles:
    for layer_index in layout.layer_indexes():
        if layout.get_info(layer_index).name != name:
            continue
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer_index)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = int(color[1:], 16)
        properties.frame_color = int(color[1:], 16)
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
box = view.box()
view.save_image(args.png_file, args.width, int(args.width * box.height() / box.width()))
print(f"wrote {args.png_file}")

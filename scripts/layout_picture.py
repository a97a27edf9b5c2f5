"""Renders a placed or routed design from its DEF and LEFs to a PNG with KLayout."""
import argparse
import glob
import os

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--width", type=int, default=900)
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
lefs = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef/fakeregfile_128x64.lef")]
lefs += args.lef

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.macro_resolution_mode = 1
config.lef_files = lefs
config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.def_file, options, True)
view.max_hier()
view.zoom_fit()

# CELL AND MACRO OUTLINES
# Outlines, pins, the M1 rails and the M4 and M7 straps: the picture is for the floorplan.
layout = view.cellview(0).layout()
for layer in view.each_layer():
    layer.visible = False
for layer in view.each_layer():
    info = layout.get_info(layer.layer_index()) if layer.layer_index() >= 0 else None
    if info is None:
        continue
    name = info.name or ""
    if name.startswith("OUTLINE") or name.endswith(".PIN") or name in ("M1", "M4", "M7"):
        layer.visible = True

box = view.cellview(0).cell.dbbox()
height = int(args.width * box.height() / max(box.width(), 1e-3))
view.save_image(args.png, args.width, max(height, 100))

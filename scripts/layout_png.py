"""Render a DEF with its LEFs to a PNG picture: layout_png.py DEF PNG [WIDTH]."""
import glob
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1200
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.macro_resolution_mode = 1
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [os.path.join(platform, "asap7_tech_1x_201209.lef")] + sorted(
        glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
        os.path.join(platform, "fakeram_256x64.lef"), os.path.join(platform, "fakeram7_64x256.lef")]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(def_path, options, True)
    view.max_hier()
    view.zoom_fit()
    box = view.box()
    height = int(width * box.height() / box.width()) if box.width() else width
    view.save_image(png_path, width, height)


main()

#!/usr/bin/env python3
"""Draws a placed level from its DEF as a small PNG of cell outlines."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, name) for name in KIT_LEFS] + [os.path.abspath(name) for name in args.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    layout = db.Layout()
    layout.read(args.def_file, options)
    # Cell outlines in grey; over them the M4 obstructions of SRAMs and
    # partitions in dark blue, and the M6 ones of partitions alone lighter
    layers = [(config.cell_outline_layer, 0xB8B8B8), ("M4.OBS", 0x283878), ("M6.OBS", 0x6878C8)]
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    # instance frames are drawn whatever inst-visible says: hide them in white
    view.set_config("inst-color", "#ffffff")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, color in layers:
        index = layout.find_layer(name)
        if index is None:
            continue
        info = layout.get_info(index)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.frame_color = color
        properties.fill_color = color
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.min_hier_levels = 1
    view.zoom_fit()

    box = layout.top_cell().bbox()
    height = max(1, round(args.width * box.height() / box.width()))
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    view.save_image(args.output, args.width, height)
    print(f"layout_picture: {args.output} ({args.width} x {height})")


if __name__ == "__main__":
    main()

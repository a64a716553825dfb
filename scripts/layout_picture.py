#!/usr/bin/env python3
"""Draws a placed DEF of the kit as a PNG: cells, taps, macros, blockages, supply straps and pins."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

LEF_NAMES = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
    "fakeram7_64x256.lef",
]

# source layer, fill, frame, dither pattern (0 solid, 1 hollow), line width
STYLES = [
    ("M6", 0xE0E0E0, 0xD0D0D0, 1, 1),
    ("M5", 0xE8E8E8, 0xD8D8D8, 1, 1),
    ("PLACEMENT_BLK", 0xFFE0A0, 0xE0A040, 5, 1),
    ("CELL", 0x9FBFE9, 0x9FBFE9, 0, 0),
    ("SCAN", 0x3F9F6F, 0x3F9F6F, 0, 0),
    ("TAP", 0x404040, 0x404040, 0, 1),
    ("MACRO", 0xB04040, 0x702020, 2, 2),
    ("DIE", 0xFFFFFF, 0x000000, 1, 2),
    ("M3.MARK", 0xFF8000, 0xFF8000, 0, 1),
    ("M4.MARK", 0xC000C0, 0xC000C0, 0, 1),
    ("M5.MARK", 0xE00000, 0xE00000, 0, 1),
    ("M6.MARK", 0x6000A0, 0x6000A0, 0, 1),
]


def read_def(def_file, extra_lefs=()):
    lef_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(lef_dir, name) for name in LEF_NAMES] + [os.path.abspath(name) for name in extra_lefs]
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


# Instances become boxes on layers of their own, so that the picture needs
# only the top cell and each kind of instance gets its colour.
def flatten_instances(layout):
    top = layout.top_cell()
    layers = {
        name: layout.layer(db.LayerInfo(200 + index, 0, name))
        for index, name in enumerate(["CELL", "SCAN", "TAP", "MACRO", "DIE"])
    }
    for instance in top.each_inst():
        name = instance.cell.name
        if name.upper().startswith("VIA"):
            continue
        if name.startswith("fakeram") or name == "enc_port":
            kind = "MACRO"
        elif name.startswith("TAPCELL"):
            kind = "TAP"
        elif name.startswith("SDF"):
            kind = "SCAN"
        else:
            kind = "CELL"
        top.shapes(layers[kind]).insert(instance.bbox())
    top.shapes(layers["DIE"]).insert(top.bbox())
    top.clear_insts()
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.cell_index() != top.cell_index()])
    return top


# Signal pins are a few nanometres wide, so each gets a marker of 1.2 um
# at its label. Supply pins are the straps themselves and get none.
def mark_pins(layout, top):
    marker = int(0.6 / layout.dbu)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not info.name.endswith(".LABEL"):
            continue
        target = layout.layer(db.LayerInfo(300 + info.layer, 0, info.name.replace(".LABEL", ".MARK")))
        for shape in top.shapes(index).each():
            if shape.is_text() and shape.text_string not in ("VDD", "VSS"):
                point = shape.text_pos
                top.shapes(target).insert(db.Box(point.x - marker, point.y - marker, point.x + marker, point.y + marker))


def layer_source(layout, name):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name:
            return f"{info.layer}/{info.datatype}"
    return None


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: layout_picture.py PLACED.def PICTURE.png [MACRO.lef ...]")
    def_file, png_file, extra_lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    for name in [def_file] + extra_lefs:
        if not os.path.exists(name):
            sys.exit(f"{name} not found")
    layout = read_def(def_file, extra_lefs)
    top = flatten_instances(layout)
    mark_pins(layout, top)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier_levels = 1
    names = {layout.get_info(index).name for index in layout.layer_indexes()}
    for name, fill, frame, dither, width in STYLES:
        source = layer_source(layout, name) if name in names else None
        if source is None:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{source}@1"
        properties.fill_color = 0xFF000000 | fill
        properties.frame_color = 0xFF000000 | frame
        properties.dither_pattern = dither
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    view.zoom_box(top.bbox().to_dtype(layout.dbu).enlarged(2.0, 2.0))

    box = top.bbox()
    height = 1100
    width = max(200, int(height * box.width() / box.height()))
    view.save_image(png_file, width, height)
    print(f"{png_file}: {width} x {height} px, {layout.top_cell().name}")


if __name__ == "__main__":
    main()

"""Draws a routed ramona_mac or mac_tile DEF as a small labelled PNG (run with $PYTHON_EXE)."""

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PHYSICAL_ONLY = ("FILLER", "TAPCELL", "DECAP", "VIA", "via")

# Macro roles by master and instance name
ROLES = [
    ("mac_tile", r"^u_tile(\d)$", "tile {}"),
    ("fakeram_256x64", r"^u_feeder/u_act(\d)/", "A{}"),
    ("fakeram_256x64", r"^u_feeder/u_wgt(\d)/", "W{}"),
    ("fakeram_256x128", r"^u_packer/u_out(\d)/", "O{}"),
    ("fakeram_256x128", r"^u_test/u_pattern/", "P"),
]
LANE = re.compile(r"^gen_lane\[(\d)\]\.")

# Picture layers, drawn in this order: (layer, fill, frame, frame width, dither)
STYLE = {
    "tile": (5, 0xeef3fa, 0xeef3fa, 1, 0),
    "ram": (6, 0xfbead8, 0xfbead8, 1, 0),
    "lane_even": (2, 0xbcd4f0, 0xbcd4f0, 1, 0),
    "lane_odd": (3, 0xc4e4c4, 0xc4e4c4, 1, 0),
    "wrapper": (4, 0xf0d8b0, 0xf0d8b0, 1, 0),
    "wire_low": (10, 0x6090e0, 0x6090e0, 1, 0),
    "wire_high": (11, 0x50b060, 0x50b060, 1, 0),
    "cells": (1, 0x9098a8, 0x9098a8, 0, 2),
    "zones": (20, 0x505050, 0x505050, 2, 1),
    "macros": (21, 0x203040, 0x203040, 2, 1),
    "pins": (12, 0xd02020, 0xd02020, 1, 0),
    "label_back": (22, 0xffffff, 0xffffff, 1, 0),
    "labels": (23, 0x102030, 0x102030, 1, 0),
}


class PictureError(Exception):
    pass


def read_def(path, lefs):
    options = db.LoadLayoutOptions()
    options.warn_level = 0
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.instance_property_name = "name"
    config.pin_property_name = "pin"
    for switch in ("special_routing", "via_geometry", "lef_pins", "obstructions", "blockages", "fills",
                   "labels", "lef_labels", "regions", "placement_blockages"):
        setattr(config, "produce_" + switch, False)
    layout = db.Layout()
    layout.read(path, options)
    return layout


def instances(layout):
    """(master, name, box in um) of every placed instance but fillers and taps."""
    found = []
    for inst in layout.top_cell().each_inst():
        master = inst.cell.name
        if master.startswith(PHYSICAL_ONLY):
            continue
        name = inst.property("name")
        if name is None:
            raise PictureError(f"instance of {master} without a name")
        if inst.dbbox().empty():
            raise PictureError(f"no LEF outline for {master} ({name})")
        found.append((master, str(name), inst.dbbox()))
    if not found:
        raise PictureError("no placed instances")
    return found


def macro_roles(found):
    roles = []
    for master, name, box in found:
        if master.startswith(("mac_tile", "fakeram")):
            for role_master, pattern, label in ROLES:
                match = re.search(pattern, name)
                if master == role_master and match:
                    roles.append((label.format(*match.groups()), master, box))
                    break
            else:
                raise PictureError(f"macro {name} ({master}) has no role")
    return roles


def layer_shapes(layout, name):
    index = layout.find_layer(name)
    if index is None:
        raise PictureError(f"no layer {name} in the layout")
    return db.Region(layout.top_cell().begin_shapes_rec(index))


class Picture:
    def __init__(self, dbu):
        self.layout = db.Layout()
        self.layout.dbu = dbu
        self.top = self.layout.create_cell("picture")
        self.layers = {name: self.layout.layer(style[0], 0) for name, style in STYLE.items()}

    def box(self, layer, box):
        self.top.shapes(self.layers[layer]).insert(box)

    def wires(self, layout, names):
        for layer, name in zip(("wire_low", "wire_high"), names):
            self.top.shapes(self.layers[layer]).insert(layer_shapes(layout, name))

    def label(self, text, centre, height):
        generator = db.TextGenerator.default_generator()
        glyphs = db.Region()
        for row, line in enumerate(text.split("\n")):
            line_glyphs = generator.text(line, self.layout.dbu, height / generator.dheight())
            glyphs += line_glyphs.moved(-line_glyphs.bbox().center().x, -round(row * 1.5 * height / self.layout.dbu))
        bounds = glyphs.bbox()
        shift = db.Trans(db.Point(round(centre.x / self.layout.dbu) - bounds.center().x,
                                  round(centre.y / self.layout.dbu) - bounds.center().y))
        glyphs.transform(shift)
        margin = round(height * 0.3 / self.layout.dbu)
        self.top.shapes(self.layers["label_back"]).insert(glyphs.bbox().enlarged(margin, margin))
        self.top.shapes(self.layers["labels"]).insert(glyphs)

    def save(self, path, box, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for name, (layer, fill, frame, frame_width, dither) in STYLE.items():
            node = lay.LayerPropertiesNode()
            node.source = f"{layer}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.width = frame_width
            node.dither_pattern = dither
            view.insert_layer(view.end_layers(), node)
        height = round(width * box.height() / box.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, box, False)
        return height


def top_picture(layout, found, picture, wires):
    roles = macro_roles(found)
    tiles = [box for label, master, box in roles if master == "mac_tile"]
    rams = [box for label, master, box in roles if master != "mac_tile"]
    if len(tiles) != 8 or len(rams) != 7:
        raise PictureError(f"{len(tiles)} tiles and {len(rams)} SRAMs, not 8 and 7")

    for master, name, box in found:
        if not master.startswith(("mac_tile", "fakeram")):
            picture.box("cells", box)

    picture.wires(layout, wires)

    # Bands and the west zone, from the tile row as the floorplan sets them
    die = layout.top_cell().dbbox()
    tile_west = min(box.left for box in tiles)
    tile_bottom = min(box.bottom for box in tiles)
    tile_top = max(box.top for box in tiles)
    zones = {
        "north band": db.DBox(tile_west, tile_top, die.right, die.top),
        "south band": db.DBox(tile_west, die.bottom, die.right, tile_bottom),
        "west zone": db.DBox(die.left, die.bottom, tile_west, die.top),
    }
    picture.box("zones", die)
    for box in zones.values():
        picture.box("zones", box)

    # Macros, labelled by role
    for label, master, box in roles:
        picture.box("tile" if master == "mac_tile" else "ram", box)
        picture.box("macros", box)
        picture.label(label, box.center(), 6.0 if master == "mac_tile" else 5.0)

    west = zones["west zone"]
    picture.label("north band", zones["north band"].center(), 6.0)
    picture.label("south band", zones["south band"].center(), 6.0)
    picture.label("west\nzone", db.DPoint(west.center().x, west.bottom + west.height() * 0.3), 5.0)
    return die


def tile_picture(layout, found, picture, wires):
    lanes = {}
    wrapper = []
    for master, name, box in found:
        lane = LANE.match(name)
        if lane:
            index = int(lane.group(1))
            picture.box("lane_even" if index % 2 == 0 else "lane_odd", box)
            lanes.setdefault(index, db.DBox())
            lanes[index] += box
        elif name.startswith("u_test_wrapper/"):
            picture.box("wrapper", box)
            wrapper.append(box)
        else:
            picture.box("cells", box)
    if sorted(lanes) != list(range(8)) or not wrapper:
        raise PictureError(f"lanes found: {sorted(lanes)}, not 0 to 7, or no test wrapper cells")

    picture.wires(layout, wires)

    # Pins, enlarged to be seen
    for index in layout.layer_indexes():
        if layout.get_info(index).name.endswith(".PIN"):
            for shape in layout.top_cell().shapes(index).each():
                if shape.property("pin") not in ("VDD", "VSS"):
                    picture.box("pins", shape.dbbox().enlarged(0.5, 1.0))

    die = layout.top_cell().dbbox()
    picture.box("macros", die)
    for index, box in lanes.items():
        picture.label(f"lane {index}", box.center(), 3.0)

    # The wrapper has cells at both ends of the tile, and the label goes where most of them are
    middle = sorted(box.center().y for box in wrapper)[len(wrapper) // 2]
    picture.label("test wrapper", db.DPoint(die.center().x, middle), 2.2)
    return die


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF (macros, hardened blocks)")
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    parser.add_argument("--wires", help="one or two routing layers, by name (M6,M7 on the top, M6 on the tile)")
    options = parser.parse_args()

    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in ("L", "R", "SL")]
    lefs += [os.path.abspath(path) for path in options.lef]

    try:
        layout = read_def(options.def_file, lefs)
        found = instances(layout)
        picture = Picture(layout.dbu)
        design = layout.top_cell().name
        if options.wires and not 1 <= len(options.wires.split(",")) <= 2:
            raise PictureError("--wires takes one or two layers")
        if design == "ramona_mac":
            wires = (options.wires or "M6,M7").split(",")
            box = top_picture(layout, found, picture, wires)
        elif design == "mac_tile":
            wires = (options.wires or "M6").split(",")
            box = tile_picture(layout, found, picture, wires)
        else:
            raise PictureError(f"no picture defined for {design}")
        height = picture.save(options.png, box.enlarged(box.width() * 0.005, box.width() * 0.005), options.width)
    except (OSError, RuntimeError, PictureError) as error:
        sys.exit(f"layout_picture: {error}")
    print(f"wrote {options.png} ({options.width} x {height}), {design}, wires {', '.join(wires)}")


if __name__ == "__main__":
    main()

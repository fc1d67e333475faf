"""Renders a DEF with its LEFs to a small PNG for the README (run with $PYTHON_EXE)."""

import argparse
import os

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF (macros, hardened blocks)")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layers", default="OUTLINE,M6", help="layers to show, by name")
    options = parser.parse_args()

    # Technology, cells and macros
    lefs = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(PLATFORM, "lef", name) for name in sorted(os.listdir(os.path.join(PLATFORM, "lef")))
             if name.startswith("asap7sc7p5t_28_") and name.endswith("_1x_220121a.lef")]
    lefs += [os.path.abspath(path) for path in options.lef]

    load = db.LoadLayoutOptions()
    config = load.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.macro_resolution_mode = 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(options.def_file, load, True)
    view.max_hier()

    # Outlines of cells and macros, and the chosen metals
    colors = {"OUTLINE": 0x607080, "M5": 0x3060c0, "M6": 0xc04040, "M7": 0x40a040, "M8": 0xa060c0, "M9": 0xc0a030}
    wanted = options.layers.split(",")
    iterator = view.begin_layers()
    while not iterator.at_end():
        layer = iterator.current()
        name = layer.source.split(" ")[0].split("@")[0]
        layer.visible = name in wanted
        if name in colors:
            layer.fill_color = colors[name]
            layer.frame_color = colors[name]
            layer.dither_pattern = 1 if name == "OUTLINE" else 5
        view.set_layer_properties(iterator, layer)
        iterator.next()

    box = view.cellview(0).layout().top_cell().dbbox()
    height = int(options.width * box.height() / box.width())
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    view.save_image(options.png, options.width, height)
    print("wrote %s (%d x %d)" % (options.png, options.width, height))


if __name__ == "__main__":
    main()

"""Draws a GDS as a PNG in the kit's layer colours."""
import argparse

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="GDS file")
    parser.add_argument("--layers", required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--hide", nargs="*", default=[],
                        help="layer/datatype pairs left out, such as fill (8/22)")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(args.layout, 0)
    view.load_layer_props(args.layers)
    view.max_hier()

    # fill squares would hide the cells and wires under them
    hidden = set(args.hide)
    for node in view.each_layer():
        if f"{node.source_layer}/{node.source_datatype}" in hidden:
            node.visible = False

    view.zoom_fit()
    view.save_image(args.output, args.width, args.width)


if __name__ == "__main__":
    main()

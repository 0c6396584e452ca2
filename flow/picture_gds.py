"""Draws the routed layout picture from the final GDS with the kit's layer colours."""

import sys

import klayout.lay as lay


def main(gds_path, layer_properties, image_path):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds_path)
    view.load_layer_props(layer_properties)
    # Signal routing layers only: cell layers and the M8 and M9 mesh would cover the routing.
    shown = {20, 30, 40, 50, 60, 70, 100}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = node.source_layer in shown
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 1600, 1240)
    print(f"picture: wrote {image_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: picture_gds.py GDS LAYER_PROPERTIES PNG")
    main(*sys.argv[1:])

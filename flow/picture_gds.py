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
    # The M8 and M9 mesh covers the whole block, so it is left out to show the routing below.
    hidden = {80, 85, 90}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        if node.source_layer in hidden:
            node.visible = False
        iterator.next()
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 1600, 1240)
    print(f"picture: wrote {image_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: picture_gds.py GDS LAYER_PROPERTIES PNG")
    main(*sys.argv[1:])

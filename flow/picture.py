"""Draws the layout picture of a placed or routed database from the dump of flow/picture_dump.tcl."""

import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_rx_lane", "#1f77b4"),
    ("u_decoder", "#17becf"),
    ("u_bitmap_engine", "#2ca02c"),
    ("u_pull_queue", "#bcbd22"),
    ("u_pacer", "#ff7f0e"),
    ("u_replay_ring", "#d62728"),
    ("u_lane_arbiter", "#9467bd"),
    ("u_tx_lane", "#8c564b"),
    ("u_registers", "#e377c2"),
    ("u_axi_slave", "#e377c2"),
]
OTHER = "#7f7f7f"
MACRO = "#404040"
PORT = "#000000"
DIE = "#000001"


def main(dump_path, image_path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lre")
    layers = {}

    def layer(color):
        if color not in layers:
            layers[color] = layout.layer(len(layers) + 1, 0)
        return layers[color]

    def box(values):
        x0, y0, x1, y1 = (float(v) for v in values)
        return db.DBox(x0, y0, x1, y1)

    with open(dump_path) as dump:
        for line in dump:
            fields = line.split()
            kind = fields[0]
            if kind == "die":
                top.shapes(layer(DIE)).insert(box(fields[1:5]))
            elif kind == "macro":
                top.shapes(layer(MACRO)).insert(box(fields[2:6]))
            elif kind == "cell":
                name = fields[1]
                color = next((c for prefix, c in UNITS if name.startswith(prefix)), OTHER)
                top.shapes(layer(color)).insert(box(fields[2:6]))
            elif kind == "port":
                top.shapes(layer(PORT)).insert(box(fields[2:6]).enlarged(0.4, 0.4))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    for properties in view.each_layer():
        color = next(c for c, index in layers.items() if layout.get_info(index).layer == properties.source_layer)
        value = int(color[1:], 16)
        properties.fill_color = value
        properties.frame_color = value
        properties.dither_pattern = 1 if color == DIE else 0
        properties.width = 1 if color == DIE else 0
    view.max_hier()
    view.zoom_fit()
    view.save_image(image_path, 900, 700)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])

"""Picture of the placed block, coloured by unit."""

import csv
import sys

import klayout.db as db
import klayout.lay as lay

# Units in drawing order, each with its colour
UNITS = [
    ("other", 0xc8c8c8),
    ("fetch", 0x1f77b4),
    ("decode", 0x17becf),
    ("setup", 0x9467bd),
    ("traverse", 0xe377c2),
    ("lane", 0x2ca02c),
    ("freemap", 0xbcbd22),
    ("slot", 0x8c564b),
    ("reader", 0xff7f0e),
    ("regs", 0x7f7f7f),
    ("spare", 0x000000),
    ("hub", 0xd62728),
    ("sram", 0x505a64),
]
PREFIXES = [
    ("u_stall_hub/", "hub"),
    ("spare_", "spare"),
    ("u_fetch/", "fetch"),
    ("u_decode/", "decode"),
    ("u_setup/", "setup"),
    ("u_traverse/", "traverse"),
    ("u_slot/", "slot"),
    ("u_reader/", "reader"),
    ("u_regs/", "regs"),
    ("u_regport/", "regs"),
]


def unit_of(name, kind):
    if kind == "block":
        return "sram"
    for prefix, unit in PREFIXES:
        if name.startswith(prefix):
            return unit
    if name.startswith("g_lane"):
        return "freemap" if "u_freemap/" in name else "lane"
    return "other"


def main():
    table, output, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("dlp_top")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _) in enumerate(UNITS)}
    outline = layout.layer(100, 0)

    # Read the instances written by the report stage
    with open(table) as handle:
        for row in csv.DictReader(handle):
            box = db.Box(*(int(row[key]) for key in ("x0", "y0", "x1", "y1")))
            if row["kind"] == "die":
                top.shapes(outline).insert(box)
                continue
            top.shapes(layers[unit_of(row["name"], row["kind"])]).insert(box)

    # Draw each unit in its colour, filled, with the die as a frame
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell_name = "dlp_top"
    for unit, colour in UNITS:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{UNITS.index((unit, colour)) + 1}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    frame = lay.LayerPropertiesNode()
    frame.source = f"100/0@{index + 1}"
    frame.frame_color = 0x000000
    frame.dither_pattern = 1
    view.insert_layer(view.end_layers(), frame)
    view.max_hier()
    view.zoom_fit()
    bbox = top.bbox()
    height = int(width * bbox.height() / bbox.width()) + 8
    view.save_image(output, width, height)
    print(f"picture: {output}, {width} x {height}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ir_map.py  Static IR drop map from a sign-off ir folder
# ---------------------------------------------------------------------------
"""Draws the drop at every supply pin of the top, VDD above VSS.

    python3 runs/ir_map.py IR_FOLDER SLICE_LEF OUT.png [TITLE]

IR_FOLDER is the ir folder of a sign-off run (NET.voltage.csv, NET.log).
Each slice is drawn as its outline in the colour of its own node, which is
where sign-off feeds the slice's power. Spine cells are drawn as dots.
"""

import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Drop bands in % of the supply, and their colours
BANDS = [0.25, 0.5, 0.75, 1.0, 1.25, 1.5, 1.9, 2.5, 3.5, 4.5, 5.5, 100.0]
COLOURS = [0x08306b, 0x2171b5, 0x4292c6, 0x6baed6, 0x41ab5d, 0x74c476, 0xc7e9c0,
           0xfee391, 0xfe9929, 0xec7014, 0xcc4c02, 0x8c2d04]
LIMIT_PCT = 1.9
SLICE = re.compile(r"^g_slice\\?\[(\d+)\\?\]\.u_slice$")


def slice_size(lef_path):
    with open(lef_path) as handle:
        text = handle.read()
    match = re.search(r"MACRO\s+binner_slice\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    return float(match.group(1)), float(match.group(2))


def read_net(folder, net):
    supply = 0.0
    with open(f"{folder}/{net}.log") as handle:
        for line in handle:
            if line.startswith("Supply voltage"):
                supply = float(line.split(":")[1].split()[0])
    pins = []
    with open(f"{folder}/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            pins.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    return supply, pins


def band(drop_pct):
    for index, upper in enumerate(BANDS):
        if drop_pct < upper:
            return index
    return len(BANDS) - 1


def main():
    folder, lef_path, out = sys.argv[1:4]
    title = sys.argv[4] if len(sys.argv) > 4 else folder
    width, height = slice_size(lef_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir_map")
    band_layers = [layout.layer(index + 1, 0) for index in range(len(BANDS))]
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)

    # Panels
    die_top = 0.0
    panels = []
    for net in ("VDD", "VSS"):
        panels.append((net, *read_net(folder, net)))
        for name, _, y, _ in panels[-1][2]:
            die_top = max(die_top, y + height / 2 if SLICE.match(name) else y)
    panel_height = die_top + 60.0

    for row, (net, supply, pins) in enumerate(panels):
        base = (1 - row) * panel_height
        volts = panels[0][1]
        worst = max(drop for *_, drop in pins)
        texts = top.shapes(text_layer)
        texts.insert(db.DText(f"{net}  worst {100 * worst / volts:.2f} % ({1000 * worst:.1f} mV), limit {LIMIT_PCT} %",
                              db.DTrans(db.DVector(0, base + die_top + 20))))
        for name, x, y, drop in pins:
            pct = 100 * drop / volts
            match = SLICE.match(name)
            if match:
                box = db.DBox(x - width / 2, base + y - height / 2, x + width / 2, base + y + height / 2)
                top.shapes(band_layers[band(pct)]).insert(box)
                top.shapes(outline_layer).insert(box)
                texts.insert(db.DText(f"slice {match.group(1)}  {pct:.2f} %",
                                      db.DTrans(db.DVector(x - width / 2 + 8, base + y))))
            else:
                top.shapes(band_layers[band(pct)]).insert(db.DBox(x - 0.6, base + y - 0.6, x + 0.6, base + y + 0.6))

    # Legend
    legend_x = 800.0
    lower = 0.0
    for index, upper in enumerate(BANDS):
        y = 2 * panel_height - 80 - 40 * index
        top.shapes(band_layers[index]).insert(db.DBox(legend_x, y, legend_x + 30, y + 30))
        label = f"{lower:g} to {upper:g} %" if upper < 100 else f"over {lower:g} %"
        top.shapes(text_layer).insert(db.DText(label, db.DTrans(db.DVector(legend_x + 40, y + 8))))
        lower = upper
    top.shapes(text_layer).insert(db.DText(title, db.DTrans(db.DVector(0, -30))))
    top.shapes(text_layer).insert(db.DText("Each slice takes the colour of the node at which sign-off draws its power",
                                           db.DTrans(db.DVector(0, -55))))

    # Drawing
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "12")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, True)
    view.max_hier()
    for index, colour in enumerate(COLOURS):
        props = lay.LayerPropertiesNode()
        props.source = f"{index + 1}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    for number, colour in ((100, 0x000000), (101, 0x000000)):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.frame_color = colour
        props.fill_color = colour
        props.dither_pattern = 1
        props.width = 1
        view.insert_layer(view.end_layers(), props)
    view.zoom_box(db.DBox(-20, -80, 1000, 2 * panel_height))
    view.save_image(out, 1400, int(1400 * (2 * panel_height + 80) / 1020))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Layout pictures"""

import argparse
import csv
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

DEFAULT_GDS = "build/flow/results/asap7/mangrove_srch/base/6_final.gds"
DEFAULT_UNITS = "build/units"
DEFAULT_PNG = "doc/layout.png"
# Routing layers M2 to M7
SHOWN_LAYERS = {
    20: 0x2a3f73,
    30: 0x2f6b3a,
    40: 0xb03a3a,
    50: 0xd9a521,
    60: 0xa64dc2,
    70: 0x3fc4c4,
}
WIDTH = 1000
SIZE_LIMIT = 200 * 1024

FLOORPLAN_WIDTH = 900
FLOORPLAN_HEIGHT = 450
FLOORPLAN_LIMIT = 150 * 1024
# Kelly's colours of maximum contrast, in the order of the units in unit_extent.tsv
UNIT_COLOURS = [
    0xe25822, 0xf3c300, 0x654522, 0xbe0032, 0x0067a5, 0xf6a600, 0x8db600, 0x875692, 0x2b3d26,
    0x882d17, 0xe68fac, 0xa1caf1, 0x008856, 0x604e97, 0xf38400, 0xc2b280, 0xb3446c, 0xdcd300,
]
UNATTRIBUTED_COLOUR = 0x848482
PIN_GROUPS = [
    ("west_", 0xd62728, lambda name: name.startswith("west_")),
    ("east_", 0x2ca02c, lambda name: name.startswith("east_")),
    ("ahb_", 0x1f77b4, lambda name: name.startswith("ahb_")),
    ("scan_, test_mode", 0x9467bd, lambda name: name.startswith("scan_") or name == "test_mode"),
    ("clocks, resets", 0xff7f0e, lambda name: name.endswith("_clk") or name.endswith("_rst_n")),
]

FLAVOR_WIDTH = 1280
FLAVOR_HEIGHT = 610
FLAVOR_LIMIT = 300 * 1024
FLAVOR_COLOURS = [("RVT", 0xa1caf1), ("LVT", 0xf38400), ("SLVT", 0x882d17)]


def fail(message):
    print(f"render_layout: FAIL: {message}")
    sys.exit(1)


def tag(png, text):
    """Put a tEXt chunk naming the source behind the PNG header."""
    with open(png, "rb") as stream:
        data = stream.read()
    if data[12:16] != b"IHDR":
        fail(f"{png} is not a PNG")
    body = b"Software\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    header_end = 8 + 12 + struct.unpack(">I", data[8:12])[0]
    with open(png, "wb") as stream:
        stream.write(data[:header_end] + chunk + data[header_end:])


def routed_view(gds, png, width):
    layer_properties = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                    "platforms/asap7/KLayout/asap7.lyp")

    # Load the layout
    print(f"render_layout: reading {gds}")
    if not os.path.isfile(gds):
        fail(f"no layout {gds}")
    view = lay.LayoutView()
    view.load_layout(gds, True)
    if os.path.exists(layer_properties):
        view.load_layer_props(layer_properties)
    view.max_hier()

    # Keep only the routing layers, filled solid in colours of their own
    # The supply mesh on M8 and M9 and the cells' own layers would cover the rest.
    layer = view.begin_layers()
    while not layer.at_end():
        props = layer.current()
        props.visible = props.source_layer in SHOWN_LAYERS and props.source_datatype == 0
        if props.visible:
            props.fill_color = SHOWN_LAYERS[props.source_layer]
            props.frame_color = SHOWN_LAYERS[props.source_layer]
            props.dither_pattern = 0
        view.set_layer_properties(layer, props)
        layer.next()

    # Fit the die into the picture
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    box = view.active_cellview().cell.dbbox()

    # Write the picture, smaller until it fits the size limit
    while True:
        height = max(1, round(width * box.height() / box.width()))
        view.save_image_with_options(png, width, height, 0, 1, 0, box, False)
        tag(png, f"scripts/render_layout.py from {gds}")
        size = os.path.getsize(png)
        print(f"render_layout: wrote {png}, {width} x {height} pixels, {size // 1024} KB")
        if size <= SIZE_LIMIT or width <= 300:
            break
        width = int(width * 0.8)


def read_table(path, writer="scripts/unit_extent.tcl"):
    if not os.path.isfile(path):
        fail(f"no table {path}, run {writer} first")
    with open(path) as stream:
        lines = [line for line in stream if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def outline(shapes, box, width):
    """Draw a box as a closed frame of the given line width."""
    points = [db.DPoint(box.left, box.bottom), db.DPoint(box.right, box.bottom),
              db.DPoint(box.right, box.top), db.DPoint(box.left, box.top),
              db.DPoint(box.left, box.bottom - width / 2)]
    shapes.insert(db.DPath(points, width))


def label(shapes, text, x, y, centred=False):
    shape = db.DText(text, db.DTrans(x, y))
    if centred:
        shape.halign = db.HAlign.HAlignCenter
        shape.valign = db.VAlign.VAlignCenter
    else:
        shape.valign = db.VAlign.VAlignCenter
    shapes.insert(shape)


def macro_label(name):
    match = re.search(r"u_(sample|result)_buffer\.g_bank\[(\d+)\]", name)
    return (match.group(1), f"bank {match.group(2)}") if match else (name.split(".")[-1], "")


def macro_names(patches, texts, boxes, names, pixel):
    """Write each macro's name inside it, or on a white patch to its west where it is too narrow."""
    line = 11 * pixel
    for box, name in zip(boxes, names):
        first, second = macro_label(name)
        if box.width() >= (8 * len(second) + 4) * pixel and box.height() >= (2 * 11 + 4) * pixel:
            label(texts, first, box.center().x, box.center().y + line / 2, centred=True)
            label(texts, second, box.center().x, box.center().y - line / 2, centred=True)
        else:
            text = f"{first} {second}"
            width = (8 * len(text) + 4) * pixel
            patches.insert(db.DBox(box.left - width - 2 * pixel, box.center().y - line / 2 - pixel,
                                   box.left - 2 * pixel, box.center().y + line / 2 + pixel))
            label(texts, text, box.left - width / 2 - 2 * pixel, box.center().y, centred=True)


def row_box(row):
    return db.DBox(float(row["x1"]), float(row["y1"]), float(row["x2"]), float(row["y2"]))


class Canvas:
    """The die scaled to a picture with a legend column at the east, and its drawing layers"""

    def __init__(self, die_box, width, height, legend_pixels, cell_name):
        margin_pixels = 14
        scale = (width - legend_pixels - 2 * margin_pixels) / die_box.width()
        self.pixel = 1.0 / scale
        self.title_pixels = height - die_box.height() * scale - 2 * margin_pixels
        self.window = db.DBox(die_box.left - margin_pixels * self.pixel,
                              die_box.bottom - margin_pixels * self.pixel,
                              die_box.left + (width - margin_pixels) * self.pixel,
                              die_box.bottom + (height - margin_pixels) * self.pixel)
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(cell_name)
        self.styles = []

    def layer(self, colour, number):
        index = self.layout.layer(number, 0)
        self.styles.append((number, colour))
        return self.top.shapes(index)


def save_drawing(layout, styles, png, width, height, window):
    """Render a drawn layout on white, each layer filled solid in its colour, later layers on top."""
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    view.max_hier()
    for number, colour in styles:
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "0")
    view.set_config("text-color", "#000000")
    view.save_image_with_options(png, width, height, 0, 1, 0, window, False)


def floorplan_view(units_dir, png, run):
    extent = read_table(os.path.join(units_dir, "unit_extent.tsv"))
    shapes_table = read_table(os.path.join(units_dir, "unit_layout.tsv"))
    print(f"render_layout: reading {units_dir}")
    units = [row for row in extent if row["unit"] != "unattributed"]
    if not units:
        fail(f"no units in {units_dir}/unit_extent.tsv")
    die = [row for row in shapes_table if row["kind"] == "die"]
    core = [row for row in shapes_table if row["kind"] == "core"]
    macros = [row for row in shapes_table if row["kind"] == "macro"]
    pins = [row for row in shapes_table if row["kind"] == "pin"]
    cells = [row for row in shapes_table if row["kind"] == "cell"]
    if len(die) != 1 or len(core) != 1 or not cells or not pins:
        fail(f"{units_dir}/unit_layout.tsv lacks the die, the core, the pins or the cells")

    box_of = row_box
    die_box = box_of(die[0])
    core_box = box_of(core[0])

    # Scale the die to the picture, with a legend column at the east
    canvas = Canvas(die_box, FLOORPLAN_WIDTH, FLOORPLAN_HEIGHT, 195, "floorplan")
    pixel, title_pixels, window = canvas.pixel, canvas.title_pixels, canvas.window
    layout, styles, layer = canvas.layout, canvas.styles, canvas.layer

    # Draw the cells unit by unit
    colour_of = {}
    unit_shapes = {}
    for number, row in enumerate(units):
        colour_of[row["unit"]] = UNIT_COLOURS[number % len(UNIT_COLOURS)]
        unit_shapes[row["unit"]] = layer(colour_of[row["unit"]], 100 + number)
    unit_shapes["unattributed"] = layer(UNATTRIBUTED_COLOUR, 99)
    for row in cells:
        if row["name"] not in unit_shapes:
            fail(f"cell of unknown unit {row['name']} in {units_dir}/unit_layout.tsv")
        unit_shapes[row["name"]].insert(box_of(row))

    # Draw the macros and the outlines
    macro_fill = layer(0xe8e8e8, 10)
    macro_frame = layer(0x404040, 11)
    for row in macros:
        macro_fill.insert(box_of(row))
        outline(macro_frame, box_of(row), pixel)
    outline(layer(0x909090, 12), core_box, pixel)
    outline(layer(0x000000, 13), die_box, 1.5 * pixel)

    # Draw the pins as ticks outside their edges
    tick = 8 * pixel
    group_shapes = [layer(colour, 20 + number) for number, (_, colour, _) in enumerate(PIN_GROUPS)]
    for row in pins:
        name = row["name"]
        group = next((number for number, (_, _, test) in enumerate(PIN_GROUPS) if test(name)), None)
        if group is None:
            fail(f"pin {name} is in no pin group")
        box = box_of(row)
        x = box.center().x
        y = box.center().y
        half = 0.6 * pixel
        if box.left <= die_box.left + 0.1:
            shape = db.DBox(die_box.left - tick, y - half, die_box.left, y + half)
        elif box.right >= die_box.right - 0.1:
            shape = db.DBox(die_box.right, y - half, die_box.right + tick, y + half)
        elif box.bottom <= die_box.bottom + 0.1:
            shape = db.DBox(x - half, die_box.bottom - tick, x + half, die_box.bottom)
        else:
            shape = db.DBox(x - half, die_box.top, x + half, die_box.top + tick)
        group_shapes[group].insert(shape)

    # Write the names, the title and the legend
    patches = layer(0xffffff, 2)
    texts = layer(0x000000, 1)
    macro_names(patches, texts, [box_of(row) for row in macros], [row["name"] for row in macros], pixel)
    label(texts, f"mangrove_srch placed cells by unit, run {run}: die {die_box.width():.2f} x "
          f"{die_box.height():.2f} um", die_box.left, die_box.top + title_pixels / 2 * pixel)
    row_pixels = 15
    swatch = 9 * pixel
    legend_x = die_box.right + 18 * pixel
    legend_y = die_box.top + (title_pixels / 2) * pixel
    entries = [(row["label"], unit_shapes[row["unit"]]) for row in units]
    entries.append(("unattributed", unit_shapes["unattributed"]))
    entries.append(("Pins", None))
    entries += [(name, shapes) for (name, _, _), shapes in zip(PIN_GROUPS, group_shapes)]
    for number, (text, shapes) in enumerate(entries):
        y = legend_y - number * row_pixels * pixel
        if shapes is None:
            label(texts, text, legend_x, y)
            continue
        shapes.insert(db.DBox(legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2))
        label(texts, text, legend_x + swatch + 5 * pixel, y)
    if legend_y - len(entries) * row_pixels * pixel < window.bottom:
        fail("the legend does not fit the picture")

    # Render the picture
    save_drawing(layout, styles, png, FLOORPLAN_WIDTH, FLOORPLAN_HEIGHT, window)
    tag(png, f"scripts/render_layout.py --floorplan from {units_dir}, run {run}")
    size = os.path.getsize(png)
    print(f"render_layout: wrote {png}, {FLOORPLAN_WIDTH} x {FLOORPLAN_HEIGHT} pixels, {size // 1024} KB, "
          f"{len(cells)} cells of {len(units)} units, {len(macros)} macros, {len(pins)} pins")
    if size > FLOORPLAN_LIMIT:
        fail(f"{png} is {size // 1024} KB, above {FLOORPLAN_LIMIT // 1024} KB")


def flavor_view(table, png, run):
    print(f"render_layout: reading {table}")
    rows = read_table(table, "scripts/cell_flavors.tcl")
    die = [row for row in rows if row["kind"] == "die"]
    macros = [row for row in rows if row["kind"] == "macro"]
    cells = [row for row in rows if row["kind"] == "cell"]
    if len(die) != 1 or not cells:
        fail(f"{table} lacks the die or the cells")

    box_of = row_box
    die_box = box_of(die[0])

    # Scale the die to the picture, with a legend column at the east
    canvas = Canvas(die_box, FLAVOR_WIDTH, FLAVOR_HEIGHT, 190, "flavors")
    pixel, title_pixels, window = canvas.pixel, canvas.title_pixels, canvas.window
    layout, styles, layer = canvas.layout, canvas.styles, canvas.layer

    # Draw the cells flavor by flavor
    # A row of cells is less than two pixels high, so neighbours share pixels. The lower flavors
    # are drawn last to keep the few cells left at them visible, which widens them a little.
    flavor_shapes = {}
    counts = {}
    for number, (flavor, colour) in enumerate(FLAVOR_COLOURS):
        flavor_shapes[flavor] = layer(colour, 100 + number)
        counts[flavor] = 0
    for row in cells:
        if row["flavor"] not in flavor_shapes:
            fail(f"cell {row['name']} of unknown flavor {row['flavor']} in {table}")
        flavor_shapes[row["flavor"]].insert(box_of(row))
        counts[row["flavor"]] += 1

    # Draw the macros and the die
    macro_fill = layer(0xe8e8e8, 10)
    macro_frame = layer(0x404040, 11)
    for row in macros:
        macro_fill.insert(box_of(row))
        outline(macro_frame, box_of(row), pixel)
    outline(layer(0x000000, 13), die_box, 1.5 * pixel)

    # Write the names, the title and the legend
    patches = layer(0xffffff, 2)
    texts = layer(0x000000, 1)
    macro_names(patches, texts, [box_of(row) for row in macros], [row["name"] for row in macros], pixel)
    label(texts, f"mangrove_srch standard cells by threshold flavor, run {run}: die {die_box.width():.2f} x "
          f"{die_box.height():.2f} um", die_box.left, die_box.top + title_pixels / 2 * pixel)
    row_pixels = 15
    swatch = 9 * pixel
    legend_x = die_box.right + 18 * pixel
    legend_y = die_box.top - 4 * pixel
    entries = [(f"{flavor:<4} {counts[flavor]:>6,} {100.0 * counts[flavor] / len(cells):4.1f}%", flavor_shapes[flavor])
               for flavor, _ in FLAVOR_COLOURS]
    entries += [("", None), (f"{len(cells):,} cells", None), ("taps, decaps and", None), ("fillers not drawn", None)]
    for number, (text, shapes) in enumerate(entries):
        y = legend_y - number * row_pixels * pixel
        if shapes is None:
            label(texts, text, legend_x, y)
            continue
        shapes.insert(db.DBox(legend_x, y - swatch / 2, legend_x + swatch, y + swatch / 2))
        label(texts, text, legend_x + swatch + 5 * pixel, y)
    if legend_y - len(entries) * row_pixels * pixel < window.bottom:
        fail("the legend does not fit the picture")

    # Render the picture
    save_drawing(layout, styles, png, FLAVOR_WIDTH, FLAVOR_HEIGHT, window)
    tag(png, f"scripts/render_layout.py --flavors from {table}, run {run}")
    size = os.path.getsize(png)
    shares = ", ".join(f"{counts[flavor]} {flavor}" for flavor, _ in FLAVOR_COLOURS)
    print(f"render_layout: wrote {png}, {FLAVOR_WIDTH} x {FLAVOR_HEIGHT} pixels, {size // 1024} KB, "
          f"{len(cells)} cells ({shares}), {len(macros)} macros")
    if size > FLAVOR_LIMIT:
        fail(f"{png} is {size // 1024} KB, above {FLAVOR_LIMIT // 1024} KB")


def main():
    parser = argparse.ArgumentParser(description="Draw the routed view from a GDS, the floorplan view "
                                     "from the files of scripts/unit_extent.tcl, or the flavor view from the "
                                     "table of scripts/cell_flavors.tcl.")
    views = parser.add_mutually_exclusive_group()
    views.add_argument("--floorplan", action="store_true", help="draw the placed cells by unit")
    views.add_argument("--flavors", action="store_true", help="draw the standard cells by threshold flavor")
    parser.add_argument("--run", default="route-24", help="run named in the floorplan or flavor picture")
    parser.add_argument("--width", type=int, default=WIDTH, help="width of the routed picture")
    parser.add_argument("source", nargs="?", help="GDS, the unit_extent.tcl folder for --floorplan, "
                        "or the cell_flavors.tcl table for --flavors")
    parser.add_argument("png", nargs="?", help=f"picture to write, {DEFAULT_PNG} for --floorplan")
    arguments = parser.parse_args()
    if arguments.flavors:
        if arguments.source is None or arguments.png is None:
            parser.error("name the table and the picture of the flavor view")
        flavor_view(arguments.source, arguments.png, arguments.run)
    elif arguments.floorplan:
        floorplan_view(arguments.source or DEFAULT_UNITS, arguments.png or DEFAULT_PNG, arguments.run)
    elif arguments.png is None:
        parser.error(f"name the picture of the routed view, because {DEFAULT_PNG} holds the floorplan view")
    else:
        routed_view(arguments.source or DEFAULT_GDS, arguments.png, arguments.width)


if __name__ == "__main__":
    main()

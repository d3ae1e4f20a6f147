#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

# PIN GROUPS
# Tag, name pattern and colour of each group. The tags key the picture to the pin table of the
# integration notes, because the kit's polygon font has capitals only.
GROUPS = [
    ("1", r"sample_[iq]\[\d+\]|rst_sample_n", 0x2e7d32),
    ("2", r"clk_sample", 0xc62828),
    ("3", r"s_axi_\w+(\[\d+\])?|epoch_strobe|irq|rst_core_n|rst_axi_n", 0x1565c0),
    ("4", r"clk_core|clk_axi", 0xc62828),
    ("5", r"result_\w+(\[\d+\])?", 0xef6c00),
    ("6", r"test_mode|scan_en|scan_(in|out)\[\d+\]", 0x5d4037),
]
CLOCK_TAGS = ("2", "4")
POWER_COLOURS = {"VDD": 0xd32f2f, "VSS": 0x283593}
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0),
}


def tag_of(name):
    for tag, pattern, _ in GROUPS:
        if re.fullmatch(pattern, name):
            return tag
    return None


# DEF INPUT
def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = []
    for block in re.split(r"\n\s*- ", section.group(1))[1:]:
        name = block.split()[0]
        for port in re.split(r"\+ PORT", block):
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                continue
            x0, y0 = int(placed.group(1)), int(placed.group(2))
            a, b, c, d = ORIENTATIONS[placed.group(3)]
            for layer, *corners in re.findall(r"LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (int(value) for value in corners)
                points = [(x0 + a * x + b * y, y0 + c * x + d * y) for x, y in ((x1, y1), (x2, y2))]
                pins.append((name, layer, [min(p[0] for p in points) / units, min(p[1] for p in points) / units,
                                           max(p[0] for p in points) / units, max(p[1] for p in points) / units]))
    blocks = []
    for master, x, y in re.findall(r"^\s*- \S+ (corr_partition|RM_IHPSG13_\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)",
                                   text, re.M):
        blocks.append((master, float(x) / units, float(y) / units))
    return die, pins, blocks


# LEF INPUT
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for master, width, height in re.findall(r"MACRO (\S+).*?SIZE (\S+) BY (\S+) ;", pathlib.Path(path).read_text(), re.S):
            sizes[master] = (float(width), float(height))
    return sizes


def read_lef(path, top):
    text = pathlib.Path(path).read_text()
    macro = re.search(rf"MACRO {top}\b(.*?)END {top}\b", text, re.S)
    if not macro:
        raise ValueError(f"{path}: no MACRO {top}")
    width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", macro.group(1)).groups())
    pins = []
    for name, body in re.findall(r"PIN (\S+)(.*?)END \1\s", macro.group(1), re.S):
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif "RECT" in words:
                pins.append((name, layer, [float(value) for value in words[-4:]]))
    return [0.0, 0.0, width, height], pins, []


def main():
    parser = argparse.ArgumentParser(description="Pin map of corr_top by edge, drawn from a DEF or a LEF abstract.")
    parser.add_argument("layout", help="DEF of corr_top from any stage after the floorplan, or a LEF with MACRO corr_top")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs that size the partitions and memories of a DEF")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    if arguments.layout.endswith(".lef"):
        die, pins, blocks = read_lef(arguments.layout, "corr_top")
    else:
        die, pins, blocks = read_def(arguments.layout)
    sizes = read_lef_sizes(arguments.lef)
    die_width = die[2] - die[0]

    # PINS BY GROUP AND EDGE
    edges = {}
    power = []
    strays = []
    for name, layer, (x1, y1, x2, y2) in pins:
        if name in POWER_COLOURS:
            if layer == "TopMetal2":
                power.append((name, (x1, y1, x2, y2)))
            continue
        tag = tag_of(name)
        if tag is None:
            strays.append(name)
            continue
        centre_x, centre_y = (x1 + x2) / 2, (y1 + y2) / 2
        distances = {"west": centre_x - die[0], "east": die[2] - centre_x,
                     "south": centre_y - die[1], "north": die[3] - centre_y}
        edge = min(distances, key=distances.get)
        along = centre_y if edge in ("west", "east") else centre_x
        edges.setdefault((tag, edge), set()).add((along, name, layer))
    if strays:
        print(f"FAIL pins in no group: {' '.join(sorted(set(strays)))}")
        return 1
    missing = [tag for tag, _, _ in GROUPS if not any(key[0] == tag for key in edges)]
    if missing:
        print(f"FAIL no pin in group {' '.join(missing)}")
        return 1
    for (tag, edge), members in sorted(edges.items()):
        alongs = [along for along, _, _ in members]
        layers = sorted({layer for _, _, layer in members})
        print(f"group {tag} {edge:5s} {len(members):3d} pins, {min(alongs):9.2f} to {max(alongs):9.2f} um, "
              f"{' '.join(layers)}")
        for along, name, _ in sorted(members):
            if tag in CLOCK_TAGS:
                print(f"  {name} at {along:.2f} um")
    for net in POWER_COLOURS:
        ends = sorted((box[1] + box[3]) / 2 for n, box in power if n == net)
        print(f"supply {net}: {len(ends)} TopMetal2 strap ends, y {ends[0]:.2f} to {ends[-1]:.2f} um" if ends
              else f"supply {net}: no TopMetal2 pin shape")

    # DRAWING
    layout = db.Layout()
    layout.dbu = 0.01
    cell = layout.create_cell("corr_top_pins")
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return cell.shapes(layers[name])

    def label(text, x, y, height, anchor):
        region = db.TextGenerator.default_generator().text(text, layout.dbu, height / 0.7)
        bbox = region.bbox()
        dx = {"left": 0, "centre": -bbox.width() / 2, "right": -bbox.width()}[anchor[1]]
        dy = {"bottom": 0, "middle": -bbox.height() / 2, "top": -bbox.height()}[anchor[0]]
        region.move(int(round(x / layout.dbu + dx)), int(round(y / layout.dbu + dy)))
        shapes("text").insert(region)

    shapes("die").insert(db.DBox(*die))
    for master, x, y in blocks:
        if master in sizes:
            width, height = sizes[master]
            shapes("partition" if master == "corr_partition" else "memory").insert(db.DBox(x, y, x + width, y + height))

    # Each group is drawn outside its edge and stretched so that it shows at this scale.
    depth = 0.03 * die_width
    text_height = 0.035 * die_width
    for (tag, edge), members in sorted(edges.items()):
        alongs = [along for along, _, _ in members]
        if tag in CLOCK_TAGS:
            half = 0.004 * die_width
            far = 2.2 * depth
            segments = [(along - half, along + half) for along in alongs]
        else:
            pad = max(0.0, (0.035 * die_width - (max(alongs) - min(alongs))) / 2)
            far = depth
            segments = [(min(alongs) - pad, max(alongs) + pad)]
        for low, high in segments:
            box = {"north": (low, die[3], high, die[3] + far), "south": (low, die[1] - far, high, die[1]),
                   "west": (die[0] - far, low, die[0], high), "east": (die[2], low, die[2] + far, high)}[edge]
            shapes(tag).insert(db.DBox(*box))
        centre = (min(alongs) + max(alongs)) / 2
        gap = 0.4 * text_height
        if edge == "north" and tag in CLOCK_TAGS:
            label(tag, centre, die[3] + far + gap, text_height, ("bottom", "centre"))
        elif edge == "north":
            label(tag, max(alongs) + gap, die[3] + far / 2, text_height, ("middle", "left"))
        elif edge == "south":
            label(tag, centre, die[1] - far - gap, text_height, ("top", "centre"))
        elif edge == "west":
            shift = {"1": 0.7, "2": -0.7}.get(tag, 0.0) * text_height
            label(tag, die[0] - far - gap, centre + shift, text_height, ("middle", "right"))
        else:
            label(tag, die[2] + far + gap, centre, text_height, ("middle", "left"))

    # Supply feed points: the TopMetal2 strap ends on the west and east edges.
    for net, (x1, y1, x2, y2) in power:
        stub = 0.6 * depth
        west = (x1 + x2) / 2 < die[0] + die_width / 2
        shapes(net).insert(db.DBox(die[0] - stub, y1, die[0], y2) if west else db.DBox(die[2], y1, die[2] + stub, y2))
    if power:
        label("VDD VSS", die[0] - 0.6 * depth, die[3] + 0.5 * text_height, 0.6 * text_height, ("bottom", "centre"))
        label("VDD VSS", die[2] + 0.6 * depth, die[3] + 0.5 * text_height, 0.6 * text_height, ("bottom", "centre"))

    # RENDER
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    styles = {"die": (0xf2f2f2, 0x606060), "partition": (0xdbe9f6, 0x7a9cc0), "memory": (0xd0d0d0, 0x808080),
              "text": (0x202020, 0x202020)}
    for tag, _, colour in GROUPS:
        styles[tag] = (colour, colour)
    for net, colour in POWER_COLOURS.items():
        styles[net] = (colour, colour)
    node_iterator = view.begin_layers()
    while not node_iterator.at_end():
        node = node_iterator.current()
        fill, frame = styles[layout.get_info(node.layer_index()).name]
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 0
        view.set_layer_properties(node_iterator, node)
        node_iterator.next()
    view.max_hier()
    extent = cell.dbbox().enlarged(0.02 * die_width, 0.02 * die_width)
    view.zoom_box(extent)
    height = int(round(arguments.width * extent.height() / extent.width()))
    view.save_image(arguments.png, arguments.width, height)
    print(f"picture {arguments.png}: {arguments.width} x {height} pixels, die {die_width:.2f} x {die[3] - die[1]:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Draws a placed or routed DEF as a picture: macros grey, standard cells coloured by the unit that holds them.

Usage: python layout_picture.py DEF PNG LEF...
"""
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf, 0xbcbd22,
           0x393b79, 0x637939, 0x8c6d31, 0x843c39, 0x7b4173]


def macro_sizes(lefs):
    sizes, classes = {}, {}
    for path in lefs:
        name = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "CLASS":
                classes[name] = words[1]
    return sizes, classes


def unit_of(name):
    name = name.replace("\\", "")
    head = re.split(r"[./]", name)[0]
    if head.startswith(("TAP", "PHY", "FILLER", "tap", "fill")):
        return None
    head = re.sub(r"\[\d+\]$", "", head)
    return head if head.startswith(("u_", "g_")) else "glue"


def main():
    def_path, png_path, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    sizes, classes = macro_sizes(lefs)
    text = open(def_path, errors="replace").read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.findall(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", section)

    picture = db.Layout()
    picture.dbu = 0.001
    canvas = picture.create_cell("picture")
    outline = picture.layer(0, 0)
    canvas.shapes(outline).insert(db.DBox(*die))
    macro_layer = picture.layer(1, 0)
    unit_layers = {}

    # Instances by kind
    for name, master, x, y, orient in placed:
        width, height = sizes.get(master, (0.054, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if classes.get(master) == "BLOCK":
            canvas.shapes(macro_layer).insert(box)
            continue
        unit = unit_of(name)
        if unit is None:
            continue
        if unit not in unit_layers:
            unit_layers[unit] = picture.layer(10 + len(unit_layers), 0)
        canvas.shapes(unit_layers[unit]).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(picture)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()

    def add(layer_index, colour, fill=True):
        info = picture.get_info(layer_index)
        props = lay.LayerPropertiesNode()
        props.source = f"{info.layer}/{info.datatype}@1"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if fill else 1
        view.insert_layer(view.end_layers(), props)

    add(outline, 0x000000, fill=False)
    add(macro_layer, 0xb0b0b0)
    legend = []
    for number, (unit, layer_index) in enumerate(sorted(unit_layers.items())):
        add(layer_index, COLOURS[number % len(COLOURS)])
        legend.append(f"{unit}=#{COLOURS[number % len(COLOURS)]:06x}")
    view.max_hier()
    view.zoom_fit()
    width = 900
    view.save_image(png_path, width, int(width * (die[3] - die[1]) / (die[2] - die[0])))
    print("colours:", " ".join(legend))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
from collections import Counter

import klayout.db as db
import klayout.lay as lay

MACRO_COLOURS = ["#2f6db5", "#d8772a", "#2e9a58", "#8b57b8", "#b83c4f", "#6b7d2a"]
CELL_COLOUR = "#e2e4e8"
DIE_COLOUR = "#404040"
PIN_COLOUR = "#c0202a"
TEXT_COLOUR = "#101010"


def parse_arguments():
    parser = argparse.ArgumentParser(description="Small picture of a placed or routed block: macros by kind, "
                                                 "the standard-cell area and the pins on their sides.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF files that size the DEF's masters")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    return parser.parse_args()


def read_sizes(lefs):
    sizes, classes = {}, {}
    for path in lefs:
        master = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif master and words[0] == "CLASS":
                    classes[master] = words[1]
                elif master and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                elif master and words[0] == "END" and words[1:] == [master]:
                    master = None
    return sizes, classes


# DEF
# Only the die, the components and the pins are read, and reading stops at the nets.
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")


def read_def(path):
    units, die, components, pins = 1000, None, [], []
    section, record = None, ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = db.Box(min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                elif words[0] in ("SPECIALNETS", "NETS") and components and pins:
                    break
                continue
            if words[0] == "END" and words[1:] == [section]:
                section, record = None, ""
                continue
            record += " " + line.strip()
            if not record.rstrip().endswith(";"):
                continue
            fields = record.split()
            placement = PLACEMENT.search(record)
            if placement:
                x, y, orientation = int(placement.group(1)), int(placement.group(2)), placement.group(3)
                if section == "COMPONENTS":
                    components.append((fields[2], x, y, orientation))
                elif "+ USE SIGNAL" in record or "+ USE CLOCK" in record or "+ USE" not in record:
                    pins.append((fields[1].replace("\\", ""), x, y))
            record = ""
    return units, die, components, pins


def main():
    arguments = parse_arguments()
    sizes, classes = read_sizes(arguments.lef)
    units, die, components, pins = read_def(arguments.def_file)
    if die is None or not components:
        raise SystemExit("picture: the DEF has no die area or no components")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")

    # CELLS AND MACROS
    cells = db.Region()
    macros = {}
    for master, x, y, orientation in components:
        if master not in sizes:
            raise SystemExit(f"picture: no LEF gives the size of {master}")
        width, height = (round(size * units) for size in sizes[master])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if classes.get(master) == "BLOCK":
            macros.setdefault(master, []).append(box)
        else:
            cells.insert(box)
    cells.merge()

    cell_layer = layout.layer(1, 0)
    top.shapes(cell_layer).insert(cells)
    label_layer = layout.layer(3, 0)
    macro_layers = []
    for index, master in enumerate(sorted(macros, key=lambda name: (-len(macros[name]), name))):
        layer = layout.layer(10 + index, 0)
        macro_layers.append((layer, MACRO_COLOURS[index % len(MACRO_COLOURS)]))
        kind = master.rsplit("_", 1)[-1]
        for box in macros[master]:
            top.shapes(layer).insert(box)
            # Tall macros take their label upright.
            upright = box.height() > box.width()
            across, along = (box.width(), box.height()) if upright else (box.height(), box.width())
            label = db.Text(kind, db.Trans(db.Trans.R90 if upright else db.Trans.R0, box.center().x, box.center().y))
            label.size = round(min(0.55 * across, 0.9 * along / len(kind)))
            label.halign, label.valign = db.Text.HAlignCenter, db.Text.VAlignCenter
            top.shapes(label_layer).insert(label)

    die_layer = layout.layer(2, 0)
    top.shapes(die_layer).insert(db.Path([die.p1, db.Point(die.left, die.top), die.p2,
                                          db.Point(die.right, die.bottom), die.p1], round(0.8 * units)))

    # PINS
    # A bar outside the die at each pin, and one label on each side naming the buses there with their counts.
    pin_layer = layout.layer(4, 0)
    side_layer = layout.layer(5, 0)
    length, thickness = round(4.0 * units), round(0.7 * units)
    sides = {}
    for name, x, y in pins:
        distance = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
        side = min(distance, key=distance.get)
        sides.setdefault(side, Counter())[re.split(r"[_\[]", name)[0]] += 1
        if side == "west":
            bar = db.Box(die.left - length, y - thickness, die.left, y + thickness)
        elif side == "east":
            bar = db.Box(die.right, y - thickness, die.right + length, y + thickness)
        elif side == "south":
            bar = db.Box(x - thickness, die.bottom - length, x + thickness, die.bottom)
        else:
            bar = db.Box(x - thickness, die.top, x + thickness, die.top + length)
        top.shapes(pin_layer).insert(bar)
    gap = round(12.0 * units)
    anchors = {"west": (db.Trans.R90, die.left - gap, die.center().y),
               "east": (db.Trans.R90, die.right + gap, die.center().y),
               "south": (db.Trans.R0, die.center().x, die.bottom - gap),
               "north": (db.Trans.R0, die.center().x, die.top + gap)}
    for side, buses in sides.items():
        text = ", ".join(f"{bus} {count}" for bus, count in sorted(buses.items(), key=lambda item: -item[1]))
        rotation, x, y = anchors[side]
        shape = db.Text(text, db.Trans(rotation, x, y))
        shape.size = round(7.0 * units)
        shape.halign, shape.valign = db.Text.HAlignCenter, db.Text.VAlignCenter
        top.shapes(side_layer).insert(shape)

    # SCALE
    scale_layer = layout.layer(6, 0)
    scale = 50.0
    left, base = die.left, die.bottom - round(14.0 * units)
    top.shapes(scale_layer).insert(db.Box(left, base, left + round(scale * units), base + thickness))
    label = db.Text(f"{scale:g} um", db.Trans(left + round(scale * units) + round(2.0 * units), base))
    label.size = round(6.0 * units)
    label.valign = db.Text.VAlignCenter
    top.shapes(scale_layer).insert(label)

    # DRAWING
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.max_hier()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-font", "2")
    view.set_config("default-font-size", "0")
    view.clear_layers()

    def add_layer(layer, fill, frame, dither):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = int(fill.lstrip("#"), 16)
        node.frame_color = int(frame.lstrip("#"), 16)
        node.dither_pattern = dither
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    add_layer(cell_layer, CELL_COLOUR, CELL_COLOUR, 0)
    for layer, colour in macro_layers:
        add_layer(layer, colour, "#202020", 0)
    add_layer(die_layer, DIE_COLOUR, DIE_COLOUR, 0)
    add_layer(pin_layer, PIN_COLOUR, PIN_COLOUR, 0)
    add_layer(label_layer, "#ffffff", "#ffffff", 1)
    add_layer(side_layer, TEXT_COLOUR, TEXT_COLOUR, 1)
    add_layer(scale_layer, TEXT_COLOUR, TEXT_COLOUR, 0)

    margin = round(24.0 * units)
    frame = db.Box(die.left - margin, die.bottom - margin, die.right + margin, die.top + margin)
    height = round(arguments.width * frame.height() / frame.width())
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0,
                                 frame.to_dtype(layout.dbu), False)
    print(f"picture: {len(components)} components, {sum(len(boxes) for boxes in macros.values())} macros "
          f"of {len(macros)} kinds, {len(pins)} pins, {arguments.width} x {height} pixels")


if __name__ == "__main__":
    main()

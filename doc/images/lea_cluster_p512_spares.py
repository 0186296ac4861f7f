import os
import re

import pya

ORIENTS = {
    "N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135,
}
PROGRAM_CELLS = ("fakeram_256x128", "fakeram7_256x256")


def read_lef(paths):
    sizes, spacers = {}, set()
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and words[:3] == ["CLASS", "CORE", "SPACER"]:
                    spacers.add(name)
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes, spacers


def read_def(path):
    units, die, components, section = None, None, {}, None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                at = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER"))
                components[words[1]] = (words[2], float(words[at + 2]), float(words[at + 3]), words[at + 5])
            elif words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                die = [float(v) for v in (words[2], words[3], words[6], words[7])]
    if not units or not die or not components:
        raise ValueError("%s holds no units, outline or components" % path)
    return units, pya.DBox(*[v / units for v in die]), components


def read_islands(path):
    islands = {}
    with open(path) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        for line in listing:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            island = islands.setdefault(int(row["island"]), {"points": [], "clock": None})
            island["points"].append(pya.DPoint(float(row["x_um"]), float(row["y_um"])))
            if row["clock"] != "-":
                island["clock"] = row["clock"]
    if not islands:
        raise ValueError("%s lists no spares" % path)
    return islands


def placed_box(x, y, orient, width, height):
    box = pya.DTrans(ORIENTS[orient]) * pya.DBox(0, 0, width, height)
    return box.moved(x - box.left, y - box.bottom)


sizes, spacers = read_lef(os.environ["MACRO_LEFS"].split() + os.environ["CELL_LEFS"].split())
units, die, components = read_def(os.environ["DEF"])
islands = read_islands(os.environ["SPARES"])

tiles, programs, stores, cells, spares = [], [], [], [], []
for name, (master, x, y, orient) in components.items():
    box = placed_box(x / units, y / units, orient, *sizes[master])
    if master == "lea_tile":
        tiles.append(box)
    elif master in PROGRAM_CELLS:
        programs.append(box)
    elif master == "fakeram7_256x32":
        stores.append(box)
    elif master in spacers or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    elif re.match(r"spare_island\d+_", name):
        spares.append(box)
    else:
        cells.append(box)

# crop to the spine, with a strip of the tiles above and below
spine_bottom = max(box.top for box in tiles if box.center().y < die.center().y)
spine_top = min(box.bottom for box in tiles if box.center().y > die.center().y)
legend_height = 14.0
area = pya.DBox(die.left - 4.0, spine_bottom - 8.0 - legend_height, die.right + 4.0, spine_top + 8.0)

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lea_cluster_p512_spares")
styles = {
    # fill, frame, stipple, frame width in pixels
    "cells": (0xd8d8d8, 0xd8d8d8, 0, 0),
    "tiles": (0xf4f6f9, 0xaab4c3, 0, 1),
    "programs": (0xf9f3ec, 0xc9ad8c, 0, 1),
    "stores": (0xf1f7f0, 0x9fbf9c, 0, 1),
    "spares": (0xd7261e, 0xd7261e, 0, 0),
}
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(styles)}
for layer, boxes in (("cells", cells), ("tiles", tiles), ("programs", programs), ("stores", stores),
                     ("spares", spares)):
    for box in boxes:
        top.shapes(layers[layer]).insert(box)

width_px = 1600
height_px = round(width_px * area.height() / area.width())
scale = width_px / area.width()
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
for number, (fill, frame, stipple, width) in enumerate(styles.values()):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@1" % (number + 1)
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = stipple
    node.width = width
    view.insert_layer(view.end_layers(), node)
image = view.get_image_with_options(width_px, height_px, 0, 2, 0, area, False)


def to_pixels(point):
    return pya.QPointF((point.x - area.left) * scale, (area.top - point.y) * scale)


# island rings, numbers and legend are painted over the view in pixels. Qt's
# fonts need klayout -z with QT_QPA_PLATFORM=offscreen.
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setRenderHint(pya.QPainter.TextAntialiasing)
colours = {"core_clk": 0xd7261e, "fabric_clk": 0x1b5fd1, "text": 0x202020, "note": 0x606060}


def font(size, bold=False):
    chosen = pya.QFont("DejaVu Sans")
    chosen.setPixelSize(size)
    chosen.setBold(bold)
    return chosen


def draw_text(text, corner, size, colour="text", bold=False):
    painter.setFont(font(size, bold))
    painter.setPen(pya.QColor(colours[colour]))
    painter.drawText(pya.QRectF(corner.x, corner.y - size, 1600, 2 * size),
                     int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter), text)


def draw_ring(centre, clock):
    pen = pya.QPen(pya.QColor(colours[clock]))
    pen.setWidthF(2.0)
    painter.setPen(pen)
    painter.setBrush(pya.QBrush())
    painter.drawEllipse(centre, 9.0, 9.0)


# each number takes the first corner beside its ring that no ring or
# earlier number covers, since the islands crowd round the AHB slave
centres = {}
for number, island in sorted(islands.items()):
    points = island["points"]
    centre = pya.DPoint(sum(p.x for p in points) / len(points), sum(p.y for p in points) / len(points))
    centres[number] = to_pixels(centre)
    draw_ring(centres[number], island["clock"])
taken = [pya.QRectF(c.x - 9, c.y - 9, 18, 18) for c in centres.values()]
for number, pixel in centres.items():
    width = 9.0 * len(str(number)) + 2
    corners = [(10, -22), (10, 4), (-10 - width, -22), (-10 - width, 4), (-width / 2, -34), (-width / 2, 12)]
    for dx, dy in corners:
        label = pya.QRectF(pixel.x + dx, pixel.y + dy, width, 16)
        if not any(label.intersects(other) for other in taken):
            break
    taken.append(label)
    draw_text(str(number), pya.QPointF(label.left, label.top + 8), 13, islands[number]["clock"], True)

line_y = to_pixels(pya.DPoint(0, spine_bottom - 8.0 - legend_height / 2)).y
left = 10.0
for clock, label in (("core_clk", "island with core_clk spare flops"),
                     ("fabric_clk", "island with fabric_clk spare flops")):
    draw_ring(pya.QPointF(left + 9, line_y), clock)
    draw_text(label, pya.QPointF(left + 24, line_y), 15)
    left += 330
count = sum(len(island["points"]) for island in islands.values())
draw_text("%d islands, %d spare cells (red), from %s" % (len(islands), count, os.environ["DEF"]),
          pya.QPointF(left, line_y), 15, "note")
painter.end()
if not image.save(os.environ["PICTURE"], "PNG"):
    raise OSError("cannot write " + os.environ["PICTURE"])

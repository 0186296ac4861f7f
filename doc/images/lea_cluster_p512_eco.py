import os
import re

import pya

ORIENTS = {
    "N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135,
}
PROGRAM_CELLS = ("fakeram_256x128", "fakeram7_256x256")

# the known break on lea_cluster_p512 (release 1.5): the spares that it takes
# and the wires of the nets whose pins it changes, over the part of the spine
# that holds them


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


def read_used(path):
    used = {}
    with open(path) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        for line in listing:
            row = dict(zip(header, line.rstrip("\n").split("\t")))
            used[row["instance"]] = row["role"]
    if not used:
        raise ValueError("%s lists no spare taken" % path)
    return used


def read_wires(path, nets):
    """Segments of the named nets' routing, by layer, in microns."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nNETS "):text.index("END NETS")]
    wires = {}
    for entry in body.split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match or match.group(1).replace("\\", "") not in nets:
            continue
        for part in re.split(r"\+ ROUTED|NEW", entry):
            found = re.match(r"\s*(M\d)\s+(.*)", part, re.S)
            if not found:
                continue
            points, last = [], None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", found.group(2)):
                last = (int(x) if x != "*" else last[0], int(y) if y != "*" else last[1])
                points.append(last)
            for a, b in zip(points, points[1:]):
                wires.setdefault(found.group(1), []).append(
                    (pya.DPoint(a[0] / units, a[1] / units), pya.DPoint(b[0] / units, b[1] / units)))
    if not wires:
        raise ValueError("%s has no routing of the touched nets" % path)
    return wires


def placed_box(x, y, orient, width, height):
    box = pya.DTrans(ORIENTS[orient]) * pya.DBox(0, 0, width, height)
    return box.moved(x - box.left, y - box.bottom)


sizes, spacers = read_lef(os.environ["MACRO_LEFS"].split() + os.environ["CELL_LEFS"].split())
units, die, components = read_def(os.environ["DEF"])
used = read_used(os.environ["SPARES"])
touched = {line.split()[0] for line in open(os.environ["NETS"]) if line.strip()}
wires = read_wires(os.environ["DEF"], touched)

cells, spares, taken = [], [], []
for name, (master, x, y, orient) in components.items():
    if master in spacers or master.startswith(("TAPCELL", "FILLER", "DECAP")) or master not in sizes:
        continue
    box = placed_box(x / units, y / units, orient, *sizes[master])
    if name in used:
        taken.append(box)
    elif re.match(r"spare_island\d+_", name):
        spares.append(box)
    elif master not in ("lea_tile",) + PROGRAM_CELLS + ("fakeram7_256x32",):
        cells.append(box)
if len(taken) != len(used):
    raise ValueError("%d of the %d spares taken are not in %s" % (len(used) - len(taken), len(used), os.environ["DEF"]))

# the part of the spine that holds the spares taken and the touched wires
area = pya.DBox()
for box in taken:
    area += box
for segments in wires.values():
    for a, b in segments:
        area += a
        area += b
legend_height = 6.0
area = area.enlarged(4.0, 4.0)
area.bottom -= legend_height

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lea_cluster_p512_eco")
styles = {
    # fill, frame, stipple, frame width in pixels
    "cells": (0xe4e4e4, 0xd0d0d0, 0, 1),
    "spares": (0xf3c9a6, 0xd9955b, 0, 1),
    "taken": (0xd7261e, 0x8c0f0a, 0, 1),
}
layer_colours = {"M2": 0x1b5fd1, "M3": 0x1e9e4a, "M4": 0x8a2be2, "M5": 0xe08a00, "M6": 0x00a0b0}
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(styles)}
for layer, boxes in (("cells", cells), ("spares", spares), ("taken", taken)):
    for box in boxes:
        top.shapes(layers[layer]).insert(box)

width_px = 1400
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


# the touched nets' wires and the legend are painted over the view in
# pixels. Qt's fonts need klayout -z with QT_QPA_PLATFORM=offscreen.
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setRenderHint(pya.QPainter.TextAntialiasing)
for layer in sorted(wires):
    pen = pya.QPen(pya.QColor(layer_colours.get(layer, 0x000000)))
    pen.setWidthF(1.6)
    painter.setPen(pen)
    for a, b in wires[layer]:
        painter.drawLine(to_pixels(a), to_pixels(b))


def draw_text(text, corner, size, colour=0x202020):
    chosen = pya.QFont("DejaVu Sans")
    chosen.setPixelSize(size)
    painter.setFont(chosen)
    painter.setPen(pya.QColor(colour))
    painter.drawText(pya.QRectF(corner.x, corner.y - size, 1400, 2 * size),
                     int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter), text)


line_y = to_pixels(pya.DPoint(0, area.bottom + legend_height / 2)).y
left = 10.0
for colour, label in ((0xd7261e, "spare taken"), (0xf3c9a6, "spare left")):
    painter.setPen(pya.QColor(0x404040))
    painter.setBrush(pya.QBrush(pya.QColor(colour)))
    painter.drawRect(pya.QRectF(left, line_y - 7, 14, 14))
    draw_text(label, pya.QPointF(left + 20, line_y), 15)
    left += 140
painter.setBrush(pya.QBrush())
for layer in sorted(wires):
    pen = pya.QPen(pya.QColor(layer_colours.get(layer, 0x000000)))
    pen.setWidthF(3.0)
    painter.setPen(pen)
    painter.drawLine(pya.QPointF(left, line_y), pya.QPointF(left + 22, line_y))
    draw_text(layer, pya.QPointF(left + 28, line_y), 15)
    left += 80
draw_text("%d spares taken, wires of the %d touched nets, from %s" % (len(taken), len(touched), os.environ["DEF"]),
          pya.QPointF(left + 10, line_y), 15, 0x606060)
painter.end()
if not image.save(os.environ["PICTURE"], "PNG"):
    raise OSError("cannot write " + os.environ["PICTURE"])

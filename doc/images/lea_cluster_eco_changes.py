import os

import pya

ORIENTS = {
    "N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135,
}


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
    units, die = None, None
    components, pins = {}, {}
    section, net, listing = None, None, False
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                at = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER"))
                components[words[1]] = (words[2], float(words[at + 2]), float(words[at + 3]), words[at + 5])
            elif section == "NETS":
                # the pins of a net may run over several lines, up to its first '+'
                if words[0] == "-":
                    net, listing = words[1], True
                    words = words[2:]
                if listing:
                    for i, word in enumerate(words):
                        if word in ("+", ";"):
                            words, listing = words[:i], False
                            break
                    for i in range(len(words) - 3):
                        if words[i] == "(" and words[i + 3] == ")" and words[i + 1] != "PIN":
                            pins.setdefault(words[i + 1], {})[words[i + 2]] = net
            elif section is None and words[0] == "UNITS":
                units = float(words[3])
            elif section is None and words[0] == "DIEAREA":
                die = [float(v) for v in (words[2], words[3], words[6], words[7])]
    if not units or not die or not components:
        raise ValueError("%s holds no units, outline or components" % path)
    return units, pya.DBox(*[v / units for v in die]), components, pins


def placed_box(x, y, orient, width, height):
    box = pya.DTrans(ORIENTS[orient]) * pya.DBox(0, 0, width, height)
    return box.moved(x - box.left, y - box.bottom)


sizes, spacers = read_lef(os.environ["MACRO_LEFS"].split() + os.environ["CELL_LEFS"].split())
units, die, components, pins = read_def(os.environ["DEF"])
_, _, start_components, start_pins = read_def(os.environ["START_DEF"])

# added cells are new names, and changed cells are release 1.0 cells with a
# pin on another net
tiles, programs, stores, cells, marks = [], [], [], [], []
for name, (master, x, y, orient) in components.items():
    box = placed_box(x / units, y / units, orient, *sizes[master])
    if master == "lea_tile":
        tiles.append(box)
    elif master == "fakeram_256x128":
        programs.append(box)
    elif master == "fakeram7_256x32":
        stores.append(box)
    elif master in spacers:
        continue
    elif name not in start_components:
        marks.append(("added", name.replace("\\", ""), box.center()))
    elif pins.get(name) != start_pins.get(name):
        marks.append(("changed", name.replace("\\", ""), box.center()))
    else:
        cells.append(box)
count = {kind: sum(1 for k, _, _ in marks if k == kind) for kind in ("added", "changed")}
if not count["added"]:
    raise ValueError("no cell of %s is missing from %s" % (os.environ["DEF"], os.environ["START_DEF"]))
print("added %d, changed %d" % (count["added"], count["changed"]))

# groups of marks within 15 um of each other
groups = []
for mark in sorted(marks, key=lambda m: m[2].x):
    near = [g for g in groups if any(mark[2].distance(other[2]) < 15.0 for other in g)]
    merged = [mark] + [m for g in near for m in g]
    groups = [g for g in groups if g not in near] + [merged]

# faint floorplan, drawn by the layout view
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lea_cluster_eco_changes")
styles = {
    # fill, frame, stipple, frame width in pixels
    "cells": (0xececec, 0xececec, 0, 0),
    "tiles": (0xf4f6f9, 0xaab4c3, 0, 1),
    "programs": (0xf9f3ec, 0xc9ad8c, 0, 1),
    "stores": (0xf1f7f0, 0x9fbf9c, 0, 1),
    "die": (0x000000, 0x808080, 1, 1),
}
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(styles)}
for layer, boxes in (("cells", cells), ("tiles", tiles), ("programs", programs), ("stores", stores), ("die", [die])):
    for box in boxes:
        top.shapes(layers[layer]).insert(box)

legend_height = 26.0
area = die.enlarged(6.0, 6.0)
area.bottom -= legend_height
width_px = 1200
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


# markers, group labels and legend are painted over the view in pixels,
# since a cell is well under a pixel at this scale. Qt's fonts need klayout -z
# with QT_QPA_PLATFORM=offscreen, as for the floorplan picture.
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setRenderHint(pya.QPainter.TextAntialiasing)
colours = {"added": 0xd7261e, "changed": 0x1b5fd1, "text": 0x202020, "note": 0x606060}


def draw_marker(kind, centre):
    if kind == "added":
        pen = pya.QPen(pya.QColor(0xffffff))
        pen.setWidthF(1.0)
        painter.setPen(pen)
        painter.setBrush(pya.QBrush(pya.QColor(colours[kind])))
        painter.drawEllipse(centre, 4.5, 4.5)
    else:
        pen = pya.QPen(pya.QColor(colours[kind]))
        pen.setWidthF(2.2)
        painter.setPen(pen)
        painter.setBrush(pya.QBrush())
        painter.drawRect(pya.QRectF(centre.x - 6.5, centre.y - 6.5, 13, 13))


def font(size, bold=False):
    chosen = pya.QFont("DejaVu Sans")
    chosen.setPixelSize(size)
    chosen.setBold(bold)
    return chosen


def draw_text(text, corner, size, colour="text", bold=False):
    painter.setFont(font(size, bold))
    painter.setPen(pya.QColor(colours[colour]))
    painter.drawText(pya.QRectF(corner.x, corner.y - size, 1200, 2 * size),
                     int(pya.Qt.AlignLeft | pya.Qt.AlignVCenter), text)


# the re-connected squares go on top, so that the added cell beside each one
# stays visible through it
for kind in ("added", "changed"):
    for mark_kind, _, centre in marks:
        if mark_kind == kind:
            draw_marker(kind, to_pixels(centre))

# group labels name the blocks of their members and sit over the row 0
# tiles, each on the lowest tier where it overlaps no other label
spine_top = min(box.bottom for box in tiles if box.center().y > die.center().y)


def block_of(name):
    parts = name.split(".")[:-1]
    ends = [i for i, part in enumerate(parts) if part.startswith("u_")]
    return ".".join(parts[:ends[0] + 1] if ends else parts[:1])


placed = []
for group in sorted(groups, key=lambda g: min(m[2].x for m in g)):
    blocks = []
    for _, name, _ in group:
        if block_of(name) and block_of(name) not in blocks:
            blocks.append(block_of(name))
    added = sum(1 for kind, _, _ in group if kind == "added")
    lines = [", ".join(blocks) or "spine", "%d added, %d re-connected" % (added, len(group) - added)]
    width = max(pya.QFontMetrics(font(13, bold)).horizontalAdvance(line) for line, bold in zip(lines, (True, False)))
    left = to_pixels(pya.DPoint(min(m[2].x for m in group), 0)).x - 6
    left = min(left, to_pixels(die.p2).x - width - 6)
    tier = next(t for t in range(10) if not any(t == other and left < end + 12 and start < left + width
                                                     for other, start, end in placed))
    placed.append((tier, left, left + width))
    rule = to_pixels(pya.DPoint(0, spine_top + 5.0)).y - tier * 40
    x = to_pixels(pya.DPoint(sum(m[2].x for m in group) / len(group), 0)).x
    highest = to_pixels(pya.DPoint(0, max(m[2].y for m in group))).y
    pen = pya.QPen(pya.QColor(colours["note"]))
    pen.setWidthF(1.0)
    painter.setPen(pen)
    painter.drawLine(pya.QPointF(x, highest - 8), pya.QPointF(x, rule))
    painter.drawLine(pya.QPointF(min(x, left), rule), pya.QPointF(max(x, left + width), rule))
    draw_text(lines[0], pya.QPointF(left, rule - 26), 13, bold=True)
    draw_text(lines[1], pya.QPointF(left, rule - 11), 13)

# legend
line_y = to_pixels(pya.DPoint(0, die.bottom - 9.0)).y
left = to_pixels(pya.DPoint(die.left, 0)).x + 6
draw_marker("added", pya.QPointF(left, line_y))
draw_text("added: %d cells" % count["added"], pya.QPointF(left + 12, line_y), 15)
draw_marker("changed", pya.QPointF(left + 190, line_y))
draw_text("re-connected: %d cells of release 1.0 with a pin on another net" % count["changed"],
          pya.QPointF(left + 204, line_y), 15)
draw_text("%s against %s" % (os.environ["DEF"], os.environ["START_DEF"]),
          pya.QPointF(left - 6, to_pixels(pya.DPoint(0, die.bottom - 20.0)).y), 13, "note")
painter.end()
if not image.save(os.environ["PICTURE"], "PNG"):
    raise OSError("cannot write " + os.environ["PICTURE"])

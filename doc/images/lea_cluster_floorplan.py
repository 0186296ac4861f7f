import os
import re

import pya

ORIENTS = {
    "N": pya.DTrans.R0, "S": pya.DTrans.R180, "W": pya.DTrans.R90, "E": pya.DTrans.R270,
    "FN": pya.DTrans.M90, "FS": pya.DTrans.M0, "FW": pya.DTrans.M45, "FE": pya.DTrans.M135,
}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path):
    with open(path) as def_file:
        text = def_file.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    sections = {"ROWS": [m.group(0).split() for m in re.finditer(r"^ROW .*?;", text, re.M)]}
    for name in ("COMPONENTS", "PINS", "BLOCKAGES"):
        body = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        sections[name] = [s.split() for s in body.group(1).split(";") if s.strip()] if body else []
    return units, pya.DBox(*die), sections


def placement(words):
    at = next(i for i, w in enumerate(words) if w in ("PLACED", "FIXED", "COVER"))
    return float(words[at + 2]), float(words[at + 3]), words[at + 5]


def placed_box(x, y, orient, width, height):
    box = pya.DTrans(ORIENTS[orient]) * pya.DBox(0, 0, width, height)
    return box.moved(x - box.left, y - box.bottom)


units, die, sections = read_def(os.environ["DEF"])
sizes = read_lef_sizes(os.environ["MACRO_LEFS"].split() + os.environ["CELL_LEFS"].split())

# placed instances
tiles, programs, stores, cells = [], [], [], []
for words in sections["COMPONENTS"]:
    name, master = words[1].replace("\\", ""), words[2]
    x, y, orient = placement(words)
    box = placed_box(x / units, y / units, orient, *sizes[master])
    if master == "lea_tile":
        tiles.append((box, name, orient))
    elif master == "fakeram_256x128":
        programs.append(box)
    elif master == "fakeram7_256x32":
        stores.append(box)
    else:
        cells.append(box)

rows = []
for words in sections["ROWS"]:
    width, height = sizes[words[2]]
    x, y = float(words[3]) / units, float(words[4]) / units
    rows.append(pya.DBox(x, y, x + int(words[7]) * width, y + int(words[9]) * height))

gaps = []
for words in sections["BLOCKAGES"]:
    if words[1] == "PLACEMENT":
        corners = [float(v) / units for v in words if re.fullmatch(r"-?\d+", v)]
        gaps.append(pya.DBox(*corners[:4]))

pins = []
for words in sections["PINS"]:
    if "POWER" not in words and "GROUND" not in words:
        x, y, _ = placement(words)
        pins.append((words[1], x / units, y / units))

# geometry, drawn by the layout view
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("lea_cluster_floorplan")
styles = {
    # fill, frame, stipple, frame width in pixels
    "rows": (0xfbf3d5, 0xfbf3d5, 0, 0),
    "cells": (0xbdbdbd, 0xbdbdbd, 0, 0),
    "gaps": (0xe08080, 0xc05050, 5, 1),
    "tiles": (0xdce8f7, 0x1f4e9a, 0, 3),
    "programs": (0xf6d9b8, 0xa5540c, 0, 3),
    "stores": (0xd3ecd0, 0x2f7d32, 0, 3),
    "die": (0x000000, 0x000000, 1, 2),
    "groups": (0xf2c0c0, 0xb01010, 0, 2),
    "pins": (0xb01010, 0xb01010, 0, 0),
}
layers = {name: layout.layer(number + 1, 0) for number, name in enumerate(styles)}


def add_box(layer, box):
    top.shapes(layers[layer]).insert(box)


# labels are painted over the rendered view with Qt's fonts, because the
# layout's own text generator has capitals only. Qt's fonts need klayout -z
# (with QT_QPA_PLATFORM=offscreen), since -zz crashes in the font database.
labels = []
leaders = []
colours = {"tile": 0x1f4e9a, "sram": 0x4a2c08, "pin": 0x8a0c0c, "note": 0x404040}


def add_label(text, centre, height, kind, vertical=False, bold=False, align="centre"):
    labels.append((text, centre, height, kind, vertical, bold, align))


add_box("die", die)
for box in rows:
    add_box("rows", box)
for box in cells:
    add_box("cells", box)
for box in gaps:
    add_box("gaps", box)
    add_label("routing gap", box.center(), 3.6, "note", vertical=True)

columns = sorted({round(box.left, 1) for box, _, _ in tiles})
spine_middle = die.center().y


def column_of(box):
    return max(i for i, left in enumerate(columns) if box.left >= left - 0.5)


for box, name, orient in tiles:
    row = 0 if box.center().y > spine_middle else 1
    add_box("tiles", box)
    add_label("tile (%d,%d)" % (row, column_of(box)), box.center() + pya.DVector(0, 4.5), 8.0, "tile", bold=True)
    add_label("%s, %s" % (name, orient), box.center() - pya.DVector(0, 6.0), 4.0, "note")

for column in range(len(columns)):
    # the west program SRAM of a pair serves row 0, the east one row 1
    pair = sorted((b for b in programs if column_of(b) == column), key=lambda b: b.left)
    for row, box in enumerate(pair):
        add_box("programs", box)
        add_label("program SRAM (%d,%d)" % (row, column), box.center(), 5.0, "sram", vertical=True)

    # the value plane is stacked above the unknown plane
    stack = sorted((b for b in stores if column_of(b) == column), key=lambda b: -b.bottom)
    for plane, box in zip(("value", "unknown"), stack):
        add_box("stores", box)
        add_label("%s SRAM %d" % (plane, column), box.center(), 3.9, "sram", vertical=True)

    strip_end = columns[column + 1] if column + 1 < len(columns) else die.right
    add_label("spine cells", pya.DPoint((pair[-1].right + strip_end) / 2, spine_middle), 4.4, "note")

# pin groups
tick = 3.0
edges = {"north": [], "south": [], "west": [], "east": []}
for name, x, y in pins:
    if y >= die.top - 0.5:
        edges["north"].append((x, name, pya.DBox(x - 0.15, die.top, x + 0.15, die.top + tick)))
    elif y <= die.bottom + 0.5:
        edges["south"].append((x, name, pya.DBox(x - 0.15, die.bottom - tick, x + 0.15, die.bottom)))
    elif x <= die.left + 0.5:
        edges["west"].append((y, name, pya.DBox(die.left - tick, y - 0.15, die.left, y + 0.15)))
    else:
        edges["east"].append((y, name, pya.DBox(die.right, y - 0.15, die.right + tick, y + 0.15)))


def group_of(name):
    base = name.split("[")[0]
    for prefix in ("ahb", "xin", "xout", "scan_in", "scan_out"):
        if base == prefix or base.startswith(prefix + "_"):
            return prefix
    return base


def runs(edge_pins):
    found = []
    for position, name, box in sorted(edge_pins):
        add_box("pins", box)
        group = group_of(name)
        last = next((r for r in reversed(found) if r["group"] == group), None)
        if last and position - last["end"] < 30.0:
            last["end"] = position
            last["box"] += box
            last["names"].append(name)
        else:
            found.append({"group": group, "start": position, "end": position, "box": box.dup(), "names": [name]})
    return found


def run_label(run):
    indexes = sorted(int(n.split("[")[1].rstrip("]")) for n in run["names"] if "[" in n)
    if not run["group"].startswith("scan") or not indexes:
        return run["group"]
    if len(indexes) == 1:
        return "%s[%d]" % (run["group"], indexes[0])
    return "%s[%d:%d]" % (run["group"], indexes[0], indexes[-1])


area = die.enlarged(34.0, 40.0)
width_px = 2000
height_px = round(width_px * area.height() / area.width())
scale = width_px / area.width()


def text_width(text, height):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(round(height * scale))
    return pya.QFontMetrics(font).horizontalAdvance(text) / scale


# north and south labels hang as flags beside their leaders, each on the lowest
# tier where it crosses no other label or leader.
pin_height = 4.4
tier_pitch = 6.5


def blocked(tier, span, x, placed, pending):
    return any(span[0] <= other_x <= span[1] for other_x in pending) or any(
        (t == tier and span[0] < hi and lo < span[1])
        or (t > tier and span[0] <= other_x <= span[1])
        or (t < tier and lo < x < hi)
        for t, lo, hi, other_x in placed
    )


for edge in ("north", "south"):
    sign = 1 if edge == "north" else -1
    edge_runs = runs(edges[edge])
    for run in edge_runs:
        run["box"] = run["box"].enlarged(0.6, 0.6)
        add_box("groups", run["box"])
    placed = []
    pending = sorted(run["box"].center().x for run in edge_runs)
    for run in sorted(edge_runs, key=lambda r: -r["box"].center().x):
        text = run_label(run)
        x = pending.pop()
        width = text_width(text, pin_height) + 1.2
        choice = None
        for tier in range(8):
            for side, span in (("left", (x + 0.3, x + 0.3 + width)), ("right", (x - 0.3 - width, x - 0.3))):
                if not choice and not blocked(tier, span, x, placed, pending):
                    choice = tier, side, span
        assert choice, "no room for the label " + text
        tier, side, span = choice
        placed.append((tier, span[0], span[1], x))
        y = (die.top if edge == "north" else die.bottom) + sign * (tick + 5.0 + tier * tier_pitch)
        near = run["box"].top if edge == "north" else run["box"].bottom
        leaders.append((pya.DPoint(x, near), pya.DPoint(x, y + sign * pin_height * 0.6)))
        add_label(text, pya.DPoint(x + (0.8 if side == "left" else -0.8), y), pin_height, "pin", align=side)

for edge in ("west", "east"):
    sign = -1 if edge == "west" else 1
    for run in runs(edges[edge]):
        run["box"] = run["box"].enlarged(0.6, 0.6)
        add_box("groups", run["box"])
        x = (die.left if edge == "west" else die.right) + sign * (tick + 5.0)
        add_label(run_label(run), pya.DPoint(x, run["box"].center().y), pin_height, "pin", vertical=True)

# render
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


painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setRenderHint(pya.QPainter.TextAntialiasing)
leader_pen = pya.QPen(pya.QColor(colours["pin"]))
leader_pen.setWidthF(1.5)
painter.setPen(leader_pen)
for start, end in leaders:
    painter.drawLine(to_pixels(start), to_pixels(end))

for text, centre, height, kind, vertical, bold, align in labels:
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(round(height * scale))
    font.setBold(bold)
    painter.setFont(font)
    painter.setPen(pya.QColor(colours[kind]))
    painter.save()
    painter.translate(to_pixels(centre))
    if vertical:
        painter.rotate(-90)
    box = pya.QRectF(-1000, -height * scale, 2000, 2 * height * scale)
    if align == "left":
        box = pya.QRectF(0, -height * scale, 2000, 2 * height * scale)
        flags = pya.Qt.AlignLeft | pya.Qt.AlignVCenter
    elif align == "right":
        box = pya.QRectF(-2000, -height * scale, 2000, 2 * height * scale)
        flags = pya.Qt.AlignRight | pya.Qt.AlignVCenter
    else:
        flags = pya.Qt.AlignCenter
    painter.drawText(box, int(flags), text)
    painter.restore()
painter.end()
image.save(os.environ["PICTURE"], "PNG")

# Run as: QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -r scripts/unit_map.py -rd def_file=FINAL.def
#   -rd lef_files="CELLS.lef MACROS.lef ..." -rd image=layout.png [-rd size=640]
import re
import sys
from collections import Counter, defaultdict

import pya

# UNIT GROUPS
# Colours are the Okabe-Ito set, which stays apart for the common forms of colour blindness.
GROUPS = [
    ("queue manager", (0, 114, 178), ["u_queue_manager"]),
    ("builder", (230, 159, 0), ["u_builder"]),
    ("transmit FIFO", (0, 158, 115), ["u_tx_fifo"]),
    ("line domain", (213, 94, 0), ["u_line_tx", "u_local_time", "u_line_regs"]),
    ("MPCP buffer", (204, 121, 167), ["u_mpcp_buffer"]),
    ("statistics", (86, 180, 233), ["u_stats"]),
    ("AHB and registers", (240, 228, 66), ["u_core_regs", "u_ahb_slave", "u_core_bridge", "u_line_bridge"]),
]
OTHER_GROUP = "AHB and registers"  # synchronizers and reset synchronizers
UNATTRIBUTED = (150, 150, 150)

MACRO_LABELS = [
    (r"u_bank(\d)\.", "bank {}"),
    (r"u_link_sram", "link"),
    (r"u_desc_sram", "descriptor"),
    (r"u_mpcp_buffer", "MPCP"),
]

PIN_GROUPS = [("tm_", "TM"), ("dba_", "DBA"), ("ahb_", "AHB"), ("irq", "AHB"), ("xgmii_", "XGMII")]

SKIPPED_CLASSES = {"SPACER", "ANTENNACELL", "WELLTAP", "ENDCAP"}


def group_of(unit):
    for name, rgb, units in GROUPS:
        if unit in units:
            return name
    return OTHER_GROUP


# READ THE LEFS
sizes = {}
classes = {}
for path in lef_files.split():
    master = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif master and words[:1] == ["CLASS"]:
                classes[master] = words[1:-1]
            elif master and words[:1] == ["SIZE"]:
                sizes[master] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and words[1:2] == [master]:
                master = None

# READ THE DEF
# Only the connection list at the head of each net is read, not its routing.
components = {}
pins = []
nets = []
outline = []
units_per_micron = 1000.0
section = None
with open(def_file) as source:
    net_open = False
    pin_name = None
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS", "NETS"):
            section = None
            continue
        if section is None:
            if words[0] == "UNITS":
                units_per_micron = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) / units_per_micron for value in re.findall(r"-?\d+", line)]
                outline = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue

        if section == "COMPONENTS" and words[0] == "-":
            at = words.index("(") if "(" in words else None
            if at is not None:
                components[words[1]] = (words[2], int(words[at + 1]) / units_per_micron,
                                        int(words[at + 2]) / units_per_micron, words[at + 4])

        elif section == "PINS":
            if words[0] == "-":
                pin_name = words[1] if "SPECIAL" not in words else None
            elif pin_name and words[0] == "+" and words[1] in ("FIXED", "PLACED"):
                pins.append((pin_name, int(words[3]) / units_per_micron, int(words[4]) / units_per_micron))

        elif section == "NETS":
            if words[0] == "-":
                net_open = True
                nets.append((words[1], []))
                words = words[2:]
            if net_open:
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        net_open = False
                        break
                    if word == "(" and words[index + 1] != "PIN":
                        nets[-1][1].append(words[index + 1])

# A rectangle's DIEAREA gives two corners, which are drawn as its four.
if len(outline) == 2:
    (x0, y0), (x1, y1) = outline
    outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]


# STANDARD CELLS AND MACROS
def unit_of_name(name):
    head = name.replace("\\", "").split(".")[0]
    return head if head.startswith("u_") and "." in name else None


missing = sorted({master for master, x, y, orientation in components.values() if master not in sizes})
if missing:
    print(f"{def_file}: no LEF gives the size of {', '.join(missing)}", file=sys.stderr)
    sys.exit(1)
cells = {}
macros = []
skipped = Counter()
spare_groups = defaultdict(list)
for name, (master, x, y, orientation) in components.items():
    kind = classes.get(master, ["CORE"])
    spare = re.match(r"(spare_[a-z]+_\d+)_", name)
    if spare:
        spare_groups[spare.group(1)].append((x, y))
    elif kind[0] == "BLOCK":
        macros.append((name, master, x, y, orientation))
    elif len(kind) > 1 and kind[1] in SKIPPED_CLASSES:
        skipped[kind[1]] += 1
    else:
        cells[name] = unit_of_name(name)

# ATTRIBUTION BY CONNECTIVITY
# Each net shares one vote among the units of the attributed cells on it, so a clock or reset net of
# thousands of pins weighs no more than a two-pin net. A net named after a unit, and an SRAM on the net,
# count as one more cell of that unit, because some cells connect to nothing but a macro's pins. Rounds
# repeat until no cell changes, and a cell keeps the unit of the round that first reached it.
macro_units = {name: unit_of_name(name) for name, master, x, y, orientation in macros}
net_members = []
net_units = []
for net_name, members in nets:
    net_members.append([member for member in members if member in cells])
    net_units.append(Counter(macro_units[member] for member in members if member in macro_units))
    if unit_of_name(net_name):
        net_units[-1][unit_of_name(net_name)] += 1

named = Counter(unit for unit in cells.values() if unit)
rounds = 0
while True:
    votes = defaultdict(Counter)
    for index, members in enumerate(net_members):
        tally = Counter(cells[member] for member in members if cells[member]) + net_units[index]
        total = sum(tally.values())
        if not total:
            continue
        for member in members:
            if cells[member] is None:
                for unit, count in tally.items():
                    votes[member][unit] += count / total
    changes = {}
    for member, tally in votes.items():
        best = max(tally.values())
        changes[member] = min(unit for unit, value in tally.items() if value == best)
    if not changes:
        break
    cells.update(changes)
    rounds += 1

by_unit = Counter(unit for unit in cells.values() if unit)
unattributed = sum(1 for unit in cells.values() if unit is None)
print(f"{def_file}: {len(cells)} standard cells drawn, {sum(skipped.values())} filler, tap and antenna cells left out,"
      f" {len(spare_groups)} spare groups marked")
print(f"  {sum(named.values())} attributed by instance name, {sum(by_unit.values()) - sum(named.values())}"
      f" by connectivity in {rounds} rounds, {unattributed} unattributed")
print(f"  {'unit':26s} {'cells':>7s} {'by name':>8s}  group")
for unit, count in sorted(by_unit.items(), key=lambda item: -item[1]):
    print(f"  {unit:26s} {count:7d} {named[unit]:8d}  {group_of(unit)}")
by_group = Counter()
for unit, count in by_unit.items():
    by_group[group_of(unit)] += count
for name, rgb, units in GROUPS:
    print(f"  group {name:20s} {by_group[name]:7d}")

# DRAWING
# Lengths are given for a 640 pixel picture and scale with the size.
size = int(globals().get("size", 640))
zoom = size / 640.0
left_margin = bottom_margin = 30 * zoom
right_margin = top_margin = 10 * zoom
die_left = min(x for x, y in outline)
die_bottom = min(y for x, y in outline)
die_width = max(x for x, y in outline) - die_left
die_height = max(y for x, y in outline) - die_bottom
scale = min((size - left_margin - right_margin) / die_width, (size - bottom_margin - top_margin) / die_height)


def to_pixels(x, y):
    return pya.QPointF(left_margin + (x - die_left) * scale, size - bottom_margin - (y - die_bottom) * scale)


def colour(rgb):
    return pya.QColor(*rgb)


def pen(rgb, width):
    return pya.QPen(pya.QBrush(colour(rgb)), width)


def pixel_font(pixels, bold=False):
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(max(1, round(pixels)))
    font.setBold(bold)
    return font


tick = 8 * zoom
gap = 2 * zoom
label_font = pixel_font(18 * zoom, bold=True)
text_height = pya.QFontMetricsF(label_font).height()
entries = [(name, rgb) for name, rgb, units in GROUPS]
if unattributed:
    entries.append(("unattributed", UNATTRIBUTED))
if spare_groups:
    entries.append(("spare group", None))
legend_pixels = 24 * zoom

# A rectangle has no notch to hold the legend, so the picture is widened and the legend stands right of the
# east edge's pin labels.
picture_width = size
if len(outline) == 4:
    legend_left = left_margin + die_width * scale + tick + gap + text_height + 12 * zoom
    legend_metrics = pya.QFontMetricsF(pixel_font(legend_pixels))
    legend_width = 1.5 * legend_pixels + max(legend_metrics.horizontalAdvance(name) for name, rgb in entries)
    picture_width = int(legend_left + legend_width + 2 * right_margin + 1)

picture = pya.QImage(picture_width, size, pya.QImage.Format_RGB32)
picture.fill(colour((255, 255, 255)))
painter = pya.QPainter(picture)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
die = pya.QPolygonF([to_pixels(x, y) for x, y in outline])
painter.setPen(pya.Qt.NoPen)
painter.setBrush(pya.QBrush(colour((242, 242, 242))))
painter.drawPolygon(die)

# STANDARD CELLS
# Cells are drawn four times finer and scaled down, so that each pixel takes the mean colour of the
# cells under it.
fine = 4
layer = pya.QImage(size * fine, size * fine, pya.QImage.Format_ARGB32)
layer.fill(pya.QColor(0, 0, 0, 0))
cell_painter = pya.QPainter(layer)
cell_painter.setPen(pya.Qt.NoPen)
group_colours = {name: rgb for name, rgb, units in GROUPS}
brushes = {name: pya.QBrush(colour(rgb)) for name, rgb in group_colours.items()}
brushes[None] = pya.QBrush(colour(UNATTRIBUTED))
for name, unit in cells.items():
    master, x, y, orientation = components[name]
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    corner = to_pixels(x, y + height)
    cell_painter.setBrush(brushes[group_of(unit) if unit else None])
    cell_painter.drawRect(pya.QRectF(corner.x * fine, corner.y * fine, width * scale * fine, height * scale * fine))
cell_painter.end()
# The scaled layer is laid down twice, so that a region at the usual half cell density shows its unit's
# colour at about three quarters strength instead of a pale tint.
scaled = layer.scaled(size, size, pya.Qt.IgnoreAspectRatio, pya.Qt.SmoothTransformation)
for _ in range(2):
    painter.drawImage(pya.QRectF(0, 0, size, size), scaled)

# SRAMS
# Macros stacked in one column under the same label, such as the two MPCP halves, share one label.
macro_fill = colour((205, 205, 205))
ink = (30, 30, 30)
labelled = defaultdict(list)
for name, master, x, y, orientation in macros:
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    corner = to_pixels(x, y + height)
    box = pya.QRectF(corner.x, corner.y, width * scale, height * scale)
    painter.setPen(pen((70, 70, 70), 1.5 * zoom))
    painter.setBrush(pya.QBrush(macro_fill))
    painter.drawRect(box)
    label = next((text.format(*found.groups()) for pattern, text in MACRO_LABELS
                  for found in [re.search(pattern, name)] if found), master)
    labelled[(label, round(x))].append(box)


def halo_text(box, text, font):
    metrics = pya.QFontMetricsF(font)
    baseline = pya.QPointF(box.center().x - metrics.horizontalAdvance(text) / 2,
                           box.center().y + (metrics.ascent() - metrics.descent()) / 2)
    path = pya.QPainterPath()
    path.addText(baseline, font, text)
    painter.strokePath(path, pen((255, 255, 255), 3 * zoom))
    painter.fillPath(path, pya.QBrush(colour(ink)))


def draw_label(box, text, largest):
    pixels = largest
    while pixels > 6 * zoom:
        font = pixel_font(pixels, bold=True)
        if pya.QFontMetricsF(font).horizontalAdvance(text) < box.width + 6 * zoom:
            break
        pixels -= 1
    halo_text(box, text, font)


for (label, column), boxes in labelled.items():
    union = boxes[0]
    for box in boxes[1:]:
        union = union.united(box)
    draw_label(union, label, 20 * zoom)

# SPARE GROUPS
# Each group is a ring at the mean place of its cells.
spare_radius = 5 * zoom
for group, places in sorted(spare_groups.items()):
    centre = to_pixels(sum(x for x, y in places) / len(places), sum(y for x, y in places) / len(places))
    painter.setPen(pen((0, 0, 0), 2 * zoom))
    painter.setBrush(pya.QBrush(colour((255, 255, 255))))
    painter.drawEllipse(centre, spare_radius, spare_radius)

# OUTLINE
painter.setBrush(pya.QBrush())
painter.setPen(pen((0, 0, 0), 2 * zoom))
painter.drawPolygon(die)


# PINS
# Each pin is a tick pointing out of the edge that it sits on, and each interface is named beside its ticks.
segments = list(zip(outline, outline[1:] + outline[:1]))


def inside(x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in segments:
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def nearest_edge(x, y):
    candidates = []
    for (x0, y0), (x1, y1) in segments:
        if x0 == x1 and min(y0, y1) <= y <= max(y0, y1):
            candidates.append((abs(x - x0), x0, y, 1, 0))
        elif y0 == y1 and min(x0, x1) <= x <= max(x0, x1):
            candidates.append((abs(y - y0), x, y0, 0, 1))
    distance, edge_x, edge_y, dx, dy = min(candidates)
    if inside(edge_x + dx, edge_y + dy):
        dx, dy = -dx, -dy
    return edge_x, edge_y, dx, dy


spans = defaultdict(list)
painter.setPen(pen((40, 40, 40), 1.2 * zoom))
for name, x, y in pins:
    edge_x, edge_y, dx, dy = nearest_edge(x, y)
    start = to_pixels(edge_x, edge_y)
    painter.drawLine(start, pya.QPointF(start.x + dx * tick, start.y - dy * tick))
    group = next((label for prefix, label in PIN_GROUPS if name.startswith(prefix)), None)
    if group:
        spans[(group, dx, dy)].append(start)

for (group, dx, dy), points in spans.items():
    middle_x = (min(point.x for point in points) + max(point.x for point in points)) / 2
    middle_y = (min(point.y for point in points) + max(point.y for point in points)) / 2
    painter.save()
    painter.translate(middle_x + dx * (tick + gap), middle_y - dy * (tick + gap))
    if dx:
        painter.rotate(-90)
    top = -text_height if dx < 0 or dy > 0 else 0
    halo_text(pya.QRectF(-200 * zoom, top, 400 * zoom, text_height), group, label_font)
    painter.restore()

# LEGEND
# The legend fills the L's notch, right of the XGMII label, or the rectangle's widened margin, in the largest font
# that fits.
if len(outline) == 4:
    room = pya.QRectF(legend_left, top_margin, picture_width - right_margin - legend_left, size - top_margin - bottom_margin)
else:
    box_x = sorted({x for x, y in outline})
    box_y = sorted({y for x, y in outline})
    inner_x, inner_y = next((x, y) for x, y in outline if x not in (box_x[0], box_x[-1]) and y not in (box_y[0], box_y[-1]))
    outer_x = box_x[-1] if inside(inner_x - 1, inner_y) else box_x[0]
    outer_y = box_y[-1] if inside(inner_x, inner_y - 1) else box_y[0]
    corner_a, corner_b = to_pixels(inner_x, inner_y), to_pixels(outer_x, outer_y)
    notch = pya.QRectF(min(corner_a.x, corner_b.x), min(corner_a.y, corner_b.y),
                       abs(corner_a.x - corner_b.x), abs(corner_a.y - corner_b.y))
    room = pya.QRectF(notch.left + tick + gap + text_height + 8 * zoom, notch.top + 6 * zoom,
                      notch.width - tick - gap - text_height - 12 * zoom, notch.height - 12 * zoom)
pixels = legend_pixels
while True:
    font = pixel_font(pixels)
    metrics = pya.QFontMetricsF(font)
    pitch = 1.45 * pixels
    width = 1.5 * pixels + max(metrics.horizontalAdvance(name) for name, rgb in entries)
    if width <= room.width and pitch * len(entries) <= room.height or pixels <= 8 * zoom:
        break
    pixels -= 0.5 * zoom
painter.setFont(font)
for index, (name, rgb) in enumerate(entries):
    top = room.top + index * pitch
    if rgb is None:
        painter.setPen(pen((0, 0, 0), 2 * zoom))
        painter.setBrush(pya.QBrush(colour((255, 255, 255))))
        painter.drawEllipse(pya.QPointF(room.left + pixels / 2, top + 0.7 * pixels), spare_radius, spare_radius)
    else:
        painter.setPen(pen((60, 60, 60), 1))
        painter.setBrush(pya.QBrush(colour(rgb)))
        painter.drawRect(pya.QRectF(room.left, top + 0.2 * pixels, pixels, pixels))
    painter.setPen(pen(ink, 1))
    painter.drawText(pya.QRectF(room.left + 1.5 * pixels, top, room.width, pitch),
                     (pya.Qt.AlignLeft | pya.Qt.AlignTop).to_i(), name)

picture.setText("Software", "scripts/unit_map.py")
painter.end()
picture.save(image, "PNG")
print(f"{image}: {picture_width} x {size} pixels")

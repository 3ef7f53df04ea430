#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys

# TARGETS
UTILIZATION = 0.52
UTILIZATION_SLACK = 0.01
NOTCH_WIDTH_SHARE = 0.45
NOTCH_HEIGHT_SHARE = 0.40
NOTCH_SLACK = 0.01
LEAST_HALO_UM = 20.0
ORIENTATIONS = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
ORIENTATION_NAMES = dict(ORIENTATIONS, W="R90", E="R270", FW="MYR90", FE="MXR90")
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal2"
SUPPLY_PINS_PER_NET = 5
SUPPLY_EDGE_REACH_UM = 120.0
WIDE_LINE_UM = 5.0       # TM2.bR: a TopMetal2 line wider than this
WIDE_SPACING_UM = 5.0    # keeps this far from a parallel neighbour
WIDE_RUN_UM = 50.0       # over a run longer than this
SHAPES = ["L", "rectangle"]
PIN_EDGES = [
    ("west", ["tm_*", "clk_core", "rst_core_n"]),
    ("south", ["dba_*", "ahb_*", "irq", "clk_fabric", "rst_fabric_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]),
    ("line", ["xgmii_*", "clk_line", "rst_line_n"]),
]
LINE_EDGES = {"L": "notch", "rectangle": "east"}
CHAINS = {"clk_core": [0, 1, 2, 3, 4, 5], "clk_line": [6], "clk_fabric": [7]}
CHAIN_IMBALANCE = 2
FANOUT_LIMIT = 8
SETTINGS = ["die_shape", "floorplan_utilization", "notch_width_share", "notch_height_share", "core_margin_x",
            "core_margin_y", "macro_halo", "macro_orientations", "signal_layers", "top_signal_layer",
            "pin_layer_horizontal", "pin_layer_vertical", "scan_chains", "scan_twins", "tech_lef", "cell_lef", "macro_lefs"]

faults = []


def fault(text):
    faults.append(text)


class Unreadable(Exception):
    pass


# SETTINGS
def read_settings(path):
    script = f"source {path}\n" + "".join(f'puts "{name}\\t[join [set {name}]]"\n' for name in SETTINGS if name != "scan_chains")
    script += 'puts "scan_chains\\t[join [lmap {clock indices} $scan_chains {string cat $clock = [join $indices ,]}]]"\n'
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Unreadable(f"settings {path}: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value.split()
    shape = " ".join(values.get("die_shape", []))
    if shape not in SHAPES:
        raise Unreadable(f"settings {path}: die_shape is '{shape}', not L or rectangle")
    return values


def check_settings(settings):
    if float(settings["floorplan_utilization"][0]) != UTILIZATION:
        fault(f"settings: floorplan_utilization is {settings['floorplan_utilization'][0]}, the target is {UTILIZATION}")
    shares = float(settings["notch_width_share"][0]), float(settings["notch_height_share"][0])
    if settings["die_shape"][0] == "L" and shares != (NOTCH_WIDTH_SHARE, NOTCH_HEIGHT_SHARE):
        fault("settings: the notch is not 45% of the width by 40% of the height")
    if float(settings["macro_halo"][0]) < LEAST_HALO_UM:
        fault(f"settings: macro_halo {settings['macro_halo'][0]} um is under {LEAST_HALO_UM} um")
    allowed = set(ORIENTATIONS.values())
    for orientation in settings["macro_orientations"]:
        if orientation not in allowed:
            fault(f"settings: macro orientation {orientation} is not one of R0, MX, MY and R180")
    low, _, high = settings["signal_layers"][0].partition("-")
    for layer in (low, high, settings["top_signal_layer"][0], settings["pin_layer_horizontal"][0], settings["pin_layer_vertical"][0]):
        if layer not in SIGNAL_LAYERS:
            fault(f"settings: signal layer {layer} is outside Metal1 to Metal5")
    found = {}
    for entry in settings["scan_chains"]:
        clock, _, indices = entry.partition("=")
        found[clock] = [int(index) for index in indices.split(",")]
    if found != CHAINS:
        fault(f"settings: scan chains {found}, the target is {CHAINS}")


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)(\s+\w+)?", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2))]
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "INOUT",
                    "use": use.group(1) if use else "SIGNAL",
                    "rects": rects,
                }
            masters[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": (kind.group(1) + (kind.group(2) or "")).split() if kind else ["CORE"],
                "pins": pins,
            }
    return masters


# DEF
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    design = {}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Unreadable(f"DEF {path}: no UNITS")
    scale = float(units.group(1))
    area = re.search(r"DIEAREA(.*?);", text, re.S)
    if not area:
        raise Unreadable(f"DEF {path}: no DIEAREA")
    design["die"] = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]

    components = {}
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Unreadable(f"DEF {path}: no COMPONENTS")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        components[match.group(1)] = {
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        special = "+ SPECIAL" in match.group(2) or "+ USE POWER" in match.group(2) or "+ USE GROUND" in match.group(2)
        for port in re.split(r"\+\s+PORT", match.group(2)):
            layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            if layer and place:
                pins.append({
                    "name": match.group(1).replace("\\", ""),
                    "layer": layer.group(1),
                    "x": int(place.group(2)) / scale,
                    "y": int(place.group(3)) / scale,
                    "special": special,
                })
    design["pins"] = pins

    blockages = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        if "PLACEMENT" not in entry:
            continue
        for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            blockages.append(tuple(int(v) / scale for v in box))
    design["blockages"] = blockages

    shapes = []
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+\w+\s+\w+)*\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*)+)", match.group(2)):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            if len(coordinates) != 2 or "*" in "".join(a + b for a, b in coordinates):
                continue
            (x0, y0), (x1, y1) = [(int(a) / scale, int(b) / scale) for a, b in coordinates]
            half = int(width) / scale / 2
            if y0 == y1:
                shapes.append((match.group(1), layer, (min(x0, x1), y0 - half, max(x0, x1), y0 + half)))
            elif x0 == x1:
                shapes.append((match.group(1), layer, (x0 - half, min(y0, y1), x0 + half, max(y0, y1))))
    design["supply_shapes"] = shapes

    nets = {}
    routed_layers = set()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        nets[match.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", match.group(2)))
    design["nets"] = nets
    design["routed_layers"] = routed_layers
    return design


# OUTLINE
def outline(die, shape):
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    box = (xs[0], ys[0], xs[-1], ys[-1])

    # A rectangle's notch corner is its own north-east corner, so nothing ever falls in the notch.
    if shape == "rectangle":
        corners = {(x, y) for x in xs for y in ys}
        if len(xs) != 2 or len(ys) != 2 or len(die) not in (2, 4) or len(die) == 4 and set(die) != corners:
            fault(f"outline: the die is not a rectangle of four corners ({len(die)} points)")
        return box, (box[2], box[3])

    if len(die) != 6 or len(xs) != 3 or len(ys) != 3:
        fault(f"outline: the die is not an L of six corners ({len(die)} points)")
        return box, (box[2], box[3])
    inner = [(x, y) for x, y in die if box[0] < x < box[2] and box[1] < y < box[3]]
    if len(inner) != 1 or (box[2], box[3]) in die:
        fault("outline: the notch is not at the north-east corner")
        return box, (box[2], box[3])
    notch = inner[0]
    width, height = box[2] - box[0], box[3] - box[1]
    if abs((box[2] - notch[0]) / width - NOTCH_WIDTH_SHARE) > NOTCH_SLACK:
        fault(f"outline: the notch is {(box[2] - notch[0]) / width:.3f} of the width, the target is {NOTCH_WIDTH_SHARE}")
    if abs((box[3] - notch[1]) / height - NOTCH_HEIGHT_SHARE) > NOTCH_SLACK:
        fault(f"outline: the notch is {(box[3] - notch[1]) / height:.3f} of the height, the target is {NOTCH_HEIGHT_SHARE}")
    if not 0.9 <= width / height <= 1.1:
        fault(f"outline: the box of {width:.0f} by {height:.0f} um is not near-square")
    return box, notch


def inside_l(box, notch, x0, y0, x1, y1, margin_x=0.0, margin_y=0.0):
    if x0 < box[0] + margin_x or y0 < box[1] + margin_y or x1 > box[2] - margin_x or y1 > box[3] - margin_y:
        return False
    return not (x1 > notch[0] - margin_x and y1 > notch[1] - margin_y)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def placed_box(component, master):
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# MACROS AND KEEP-OUTS
def pin_side(master):
    # The side of the master that holds its signal pins, in the unturned frame.
    xs, ys = [], []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for x0, y0, x1, y1 in pin["rects"]:
            xs.append((x0 + x1) / 2)
            ys.append((y0 + y1) / 2)
    if not ys:
        return None
    mean_x, mean_y = sum(xs) / len(xs), sum(ys) / len(ys)
    gaps = {"bottom": mean_y, "top": master["height"] - mean_y, "left": mean_x, "right": master["width"] - mean_x}
    return min(gaps, key=gaps.get)


TURNS = {
    "N": {"bottom": "bottom", "top": "top", "left": "left", "right": "right"},
    "S": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
    "FN": {"bottom": "bottom", "top": "top", "left": "right", "right": "left"},
    "FS": {"bottom": "top", "top": "bottom", "left": "left", "right": "right"},
    "W": {"bottom": "right", "top": "left", "left": "bottom", "right": "top"},
    "E": {"bottom": "left", "top": "right", "left": "top", "right": "bottom"},
    "FW": {"bottom": "left", "top": "right", "left": "bottom", "right": "top"},
    "FE": {"bottom": "right", "top": "left", "left": "top", "right": "bottom"},
}


def check_macros(design, masters, box, notch, settings):
    halo = float(settings["macro_halo"][0])
    margin_x, margin_y = float(settings["core_margin_x"][0]), float(settings["core_margin_y"][0])
    macros = {}
    cells = []
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            fault(f"component {name}: master {component['master']} has no LEF")
            continue
        if component["status"] == "UNPLACED":
            continue
        if master["class"][0] == "BLOCK":
            macros[name] = (component, master)
        elif master["class"][0] == "CORE" and "SPACER" not in master["class"]:
            cells.append((name, placed_box(component, master)))
    if not macros:
        fault("macros: the design has none")
    for name, (component, master) in macros.items():
        orient = component["orient"]
        if orient not in ORIENTATIONS:
            fault(f"macro {name}: orientation {ORIENTATION_NAMES.get(orient, orient)} is not R0, MX, MY or R180")
        if component["status"] not in ("FIXED", "COVER") and component["status"] != "PLACED":
            fault(f"macro {name}: not placed")
        x0, y0, x1, y1 = placed_box(component, master)
        if not inside_l(box, notch, x0, y0, x1, y1, margin_x, margin_y):
            fault(f"macro {name}: outside the {'L-shaped ' if settings['die_shape'][0] == 'L' else ''}core")
        side = pin_side(master)
        if side and orient in TURNS:
            facing = TURNS[orient][side]
            depth = halo + 10.0
            front = {"bottom": (x0, y0 - depth, x1, y0), "top": (x0, y1, x1, y1 + depth),
                     "left": (x0 - depth, y0, x0, y1), "right": (x1, y0, x1 + depth, y1)}[facing]
            if not inside_l(box, notch, *front, margin_x, margin_y):
                fault(f"macro {name}: its pins face the core edge")
            for other, (other_component, other_master) in macros.items():
                if other != name and overlap(front, placed_box(other_component, other_master)) > 0:
                    fault(f"macro {name}: its pins face macro {other} within {depth:.0f} um")
        for other, (other_component, other_master) in macros.items():
            if other > name and overlap((x0, y0, x1, y1), placed_box(other_component, other_master)) > 0:
                fault(f"macros {name} and {other} overlap")

    # Halos: no cell stands within the halo of a macro. Cells count by their centres, so that a global
    # placement, which is not yet legal, is judged too.
    zones = []
    for name, (component, master) in macros.items():
        x0, y0, x1, y1 = placed_box(component, master)
        zones.append((name, (x0 - halo, y0 - halo, x1 + halo, y1 + halo)))
    intruders = {}
    for cell, (x0, y0, x1, y1) in cells:
        middle_x, middle_y = (x0 + x1) / 2, (y0 + y1) / 2
        for name, zone in zones:
            if zone[0] < middle_x < zone[2] and zone[1] < middle_y < zone[3]:
                intruders.setdefault(name, []).append(cell)
    for name, found in sorted(intruders.items()):
        fault(f"macro {name}: {len(found)} cells inside its {halo:.0f} um halo, such as {found[0]}")

    # Channels: a gap of two halos to 200 um between neighbouring macros, into which pins face, must carry a
    # placement blockage over most of it. So must a gap of that width between two columns of macros.
    boxes = {n: placed_box(c, m) for n, (c, m) in macros.items()}
    facing = {n: TURNS.get(c["orient"], {}).get(pin_side(m)) for n, (c, m) in macros.items()}
    for name_a, a in boxes.items():
        for name_b, b in boxes.items():
            if name_a >= name_b:
                continue
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            gap = None
            if overlap_x > 0 and 2 * halo < max(b[1] - a[3], a[1] - b[3]) <= 200:
                (low_name, low), (high_name, high) = sorted(((name_a, a), (name_b, b)), key=lambda item: item[1][1])
                if facing[low_name] == "top" or facing[high_name] == "bottom":
                    gap = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
            elif overlap_y > 0 and 2 * halo < max(b[0] - a[2], a[0] - b[2]) <= 200:
                (_, left), (_, right) = sorted(((name_a, a), (name_b, b)), key=lambda item: item[1][0])
                gap = (left[2], max(a[1], b[1]), right[0], min(a[3], b[3]))
            if gap is None or any(overlap(gap, other) > 0 for name, other in boxes.items() if name not in (name_a, name_b)):
                continue
            covered = sum(overlap(gap, blockage) for blockage in design["blockages"])
            if covered < 0.9 * overlap(gap, gap):
                fault(f"channel between {name_a} and {name_b}: {covered / overlap(gap, gap):.0%} under a placement blockage")
    return cells, macros


def check_utilization(design, masters, box, notch, settings, stage, spares=None):
    margin_x, margin_y = float(settings["core_margin_x"][0]), float(settings["core_margin_y"][0])
    core = (box[2] - box[0] - 2 * margin_x) * (box[3] - box[1] - 2 * margin_y) - (box[2] - notch[0]) * (box[3] - notch[1])
    area = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master and master["class"][0] in ("CORE", "BLOCK") and "SPACER" not in master["class"]:
            area += master["width"] * master["height"]
    utilization = area / core
    region = "the L" if settings["die_shape"][0] == "L" else "the rectangle"
    print(f"utilization over {region} ({stage}): {utilization:.4f} of {core:.0f} um2")

    # The spare groups join after global placement. The floorplan's figure with them counts their area too.
    if spares:
        spare_area = sum(masters[component["master"]]["width"] * masters[component["master"]]["height"]
                         for name, component in spares["components"].items() if name.startswith("spare_"))
        print(f"utilization over {region} ({stage}, with {spare_area:.0f} um2 of spare cells): {(area + spare_area) / core:.4f}")
        utilization = (area + spare_area) / core
    if stage == "floorplan" and abs(utilization - UTILIZATION) > UTILIZATION_SLACK:
        fault(f"utilization at the floorplan with scan flops is {utilization:.4f}, the target is {UTILIZATION}")
    if stage == "placed" and utilization < UTILIZATION - UTILIZATION_SLACK:
        fault(f"utilization of the placed design is {utilization:.4f}, under the starting {UTILIZATION}")


# PINS
def matches(name, patterns):
    base = re.sub(r"\[\d+\]$", "", name)
    return any(re.fullmatch(pattern.replace("*", ".*"), base) or re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


def check_pins(design, box, notch, shape):
    edges = [(LINE_EDGES[shape] if wanted == "line" else wanted, patterns) for wanted, patterns in PIN_EDGES]
    seen = {}
    supplies = {}
    for pin in design["pins"]:
        name, x, y = pin["name"], pin["x"], pin["y"]
        if pin["special"]:
            supplies.setdefault(name, []).append(pin)
            continue
        seen[name] = pin
        if pin["layer"] not in SIGNAL_LAYERS:
            fault(f"pin {name}: on {pin['layer']}, outside Metal1 to Metal5")
        if abs(x - box[0]) <= 2.0:
            edge = "west"
        elif abs(y - box[1]) <= 2.0:
            edge = "south"
        elif shape == "L" and abs(x - notch[0]) <= 2.0 and y >= notch[1]:
            edge = "notch"
        elif shape == "rectangle" and abs(x - box[2]) <= 2.0:
            edge = "east"
        elif shape == "rectangle" and abs(y - box[3]) <= 2.0:
            edge = "north"
        else:
            edge = "another"
        if edge == "north":
            fault(f"pin {name}: on the north edge, which holds no pins")
        for wanted, patterns in edges:
            if matches(name, patterns) and edge != wanted:
                fault(f"pin {name}: on the {edge} edge, not on the {wanted} edge")
    for wanted, patterns in edges:
        if not any(matches(name, patterns) for name in seen):
            fault(f"pins: none of {', '.join(patterns)} found")
    for net in ("VDD", "VSS"):
        pins = supplies.get(net, [])
        if len(pins) != SUPPLY_PINS_PER_NET:
            fault(f"supply {net}: {len(pins)} pins, the target is {SUPPLY_PINS_PER_NET}")
        for pin in pins:
            if pin["layer"] != SUPPLY_LAYER:
                fault(f"supply {net}: a pin on {pin['layer']}, not on {SUPPLY_LAYER}")
            west = pin["x"] - box[0] <= SUPPLY_EDGE_REACH_UM
            south = pin["y"] - box[1] <= SUPPLY_EDGE_REACH_UM
            if shape == "rectangle":
                far_side = box[2] - pin["x"] <= SUPPLY_EDGE_REACH_UM or box[3] - pin["y"] <= SUPPLY_EDGE_REACH_UM
            else:
                far_side = abs(pin["x"] - notch[0]) <= SUPPLY_EDGE_REACH_UM and pin["y"] > notch[1] \
                    or abs(pin["y"] - notch[1]) <= SUPPLY_EDGE_REACH_UM and pin["x"] > notch[0]
            if not (west or south) or far_side:
                fault(f"supply {net}: a pin at {pin['x']:.0f}, {pin['y']:.0f} um is not on the west or south edge")


def check_wide_spacing(design):
    lines = [box for _, layer, box in design["supply_shapes"] if layer == SUPPLY_LAYER]
    if not lines:
        fault(f"supply grid: no {SUPPLY_LAYER} straps")
        return
    for first in range(len(lines)):
        a = lines[first]
        for b in lines[first + 1:]:
            wide = min(a[2] - a[0], a[3] - a[1]) > WIDE_LINE_UM or min(b[2] - b[0], b[3] - b[1]) > WIDE_LINE_UM
            if not wide or overlap(a, b) > 0:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            gap_x = max(b[0] - a[2], a[0] - b[2])
            if (run_x > WIDE_RUN_UM and 0 <= gap_y < WIDE_SPACING_UM) or (run_y > WIDE_RUN_UM and 0 <= gap_x < WIDE_SPACING_UM):
                fault(f"supply grid: {SUPPLY_LAYER} lines at {a[0]:.1f},{a[1]:.1f} and {b[0]:.1f},{b[1]:.1f} are closer than "
                      f"{WIDE_SPACING_UM} um over a run of more than {WIDE_RUN_UM} um (TM2.bR)")
    print(f"supply grid: {len(lines)} {SUPPLY_LAYER} shapes checked for TM2.bR")


def check_layers(design, settings):
    for layer in design["routed_layers"]:
        if layer not in SIGNAL_LAYERS:
            fault(f"routing: signal wires on {layer}")


# SCAN CHAINS
def check_chains(design, masters, settings):
    scan_masters = set(settings["scan_twins"][1::2])
    if not scan_masters:
        raise Unreadable("settings: no scan twins")
    components = design["components"]
    pin_net = {}
    net_pins = design["nets"]
    for net, pins in net_pins.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
    flops = [name for name, component in components.items() if component["master"] in scan_masters]
    if not flops:
        fault("scan: no scan flop in the design")
        return

    def driver(net):
        for inst, pin in net_pins.get(net, []):
            if inst == "PIN":
                port = next((p for p in design["pins"] if p["name"] == pin.replace("\\", "")), None)
                if port is not None:
                    return ("PIN", pin)
                continue
            master = masters.get(components.get(inst, {}).get("master"))
            if master and master["pins"].get(pin, {}).get("direction") == "OUTPUT":
                return (inst, pin)
        return None

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            source = driver(net)
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1].replace("\\", "")
            master = masters[components[source[0]]["master"]]
            upstream = "CLK" if "CLK" in master["pins"] else "A"
            net = pin_net.get((source[0], upstream))
        return None

    def transparent(inst):
        # Buffers, inverters and delay cells that repair puts into a chain or a tree pass the signal on:
        # 1 for a buffer, -1 for an inverter, 0 for any other cell.
        master = masters.get(components.get(inst, {}).get("master"), {})
        signals = [name for name, pin in master.get("pins", {}).items() if pin["use"] not in ("POWER", "GROUND")]
        name = components.get(inst, {}).get("master", "")
        if len(signals) != 2:
            return 0
        if "inv" in name:
            return -1
        return 1 if "buf" in name or "dlygate" in name else 0

    def followers(net, end):
        # The scan inputs and the end port that a net reaches through buffers alone.
        found, reached, todo, seen = [], False, [net], set()
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == end:
                reached = True
            for inst, pin in net_pins.get(current, []):
                if pin == "SCD" and inst in components:
                    found.append(inst)
                elif inst in components and transparent(inst):
                    master = masters[components[inst]["master"]]
                    if master["pins"].get(pin, {}).get("direction") == "INPUT":
                        output = next(name for name, p in master["pins"].items() if p["direction"] == "OUTPUT")
                        todo.append(pin_net.get((inst, output)))
        return found, reached

    def port_net(name, index):
        return pin_net.get(("PIN", f"{name}[{index}]")) or pin_net.get(("PIN", f"{name}\\[{index}\\]"))

    chains = {}
    for index in sorted({i for indices in CHAINS.values() for i in indices}):
        end = port_net("scan_out", index)
        chain = []
        net = port_net("scan_in", index)
        reached = False
        while net is not None and len(chain) <= len(flops):
            following, reached = followers(net, end)
            if reached and not following:
                break
            if len(following) != 1:
                fault(f"scan chain {index}: net {net} feeds {len(following)} scan inputs")
                break
            chain.append(following[0])
            net = pin_net.get((following[0], "Q"))
        if not reached:
            fault(f"scan chain {index}: does not reach scan_out[{index}]")
        chains[index] = chain
    # Scan enable: a buffer tree in which no net has more loads than the kit's fanout limit, reaching the scan
    # enable of every scan flop.
    reached, inverted, widest, todo, seen = set(), set(), 0, [(pin_net.get(("PIN", "scan_en")), 1)], set()
    while todo:
        net, sign = todo.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [(inst, pin) for inst, pin in net_pins.get(net, []) if inst != "PIN"
                 and masters.get(components.get(inst, {}).get("master"), {}).get("pins", {}).get(pin, {}).get("direction") == "INPUT"]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if pin == "SCE":
                (reached if sign > 0 else inverted).add(inst)
            elif transparent(inst):
                master = masters[components[inst]["master"]]
                output = next(name for name, p in master["pins"].items() if p["direction"] == "OUTPUT")
                todo.append((pin_net.get((inst, output)), sign * transparent(inst)))
    if inverted:
        fault(f"scan_en: reaches {len(inverted)} scan enables inverted, such as {sorted(inverted)[0]}")
    if widest > FANOUT_LIMIT:
        fault(f"scan_en: a net of its tree has {widest} loads, over the fanout limit of {FANOUT_LIMIT}")
    missing = [flop for flop in flops if flop not in reached]
    if missing:
        fault(f"scan_en: {len(missing)} scan flops are not on its buffer tree, such as {missing[0]}")
    print(f"scan_en: buffer tree of {len(seen)} nets, at most {widest} loads a net")

    on_chain = {inst for chain in chains.values() for inst in chain}
    left = [flop for flop in flops if flop not in on_chain]
    if left:
        fault(f"scan: {len(left)} scan flops on no chain, such as {left[0]}")
    for clock, indices in CHAINS.items():
        lengths = []
        for index in indices:
            chain = chains.get(index, [])
            lengths.append(len(chain))
            others = {clock_of(inst) for inst in chain} - {clock}
            if others:
                fault(f"scan chain {index}: flops of {', '.join(sorted(str(o) for o in others))} on a {clock} chain")
            if chain and "stage1" in chain[-1]:
                fault(f"scan chain {index}: ends on the synchroniser first stage {chain[-1]}")
            print(f"scan chain {index}: {clock}, {len(chain)} flops")
        if lengths and max(lengths) - min(lengths) > CHAIN_IMBALANCE:
            fault(f"scan chains of {clock}: lengths {lengths} differ by more than {CHAIN_IMBALANCE}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design and the layout flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True, help="the placed design")
    parser.add_argument("--floorplan-def", help="the floorplan with scan flops, for the starting utilization")
    parser.add_argument("--settings", required=True, help="the layout flow's settings")
    parser.add_argument("--chains", action="store_true", help="the chains are stitched and are checked too")
    args = parser.parse_args()
    try:
        settings = read_settings(args.settings)
        masters = read_lef([settings["cell_lef"][0]] + settings["macro_lefs"])
        design = read_def(args.def_file)
        floorplan = read_def(args.floorplan_def) if args.floorplan_def else None
    except Unreadable as error:
        print(f"CHECK CANNOT RUN: {error}")
        return 2
    check_settings(settings)
    shape = settings["die_shape"][0]
    box, notch = outline(design["die"], shape)
    check_macros(design, masters, box, notch, settings)
    if floorplan:
        check_utilization(floorplan, masters, box, notch, settings, "floorplan", design)
    check_utilization(design, masters, box, notch, settings, "placed")
    check_pins(design, box, notch, shape)
    check_layers(design, settings)
    check_wide_spacing(design)
    if args.chains:
        check_chains(design, masters, settings)
    for text in faults:
        print(f"FLOORPLAN FAULT: {text}")
    print(f"floorplan check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys
from collections import defaultdict

# TARGETS
REACH_UM = 300.0
SHARE_LOW = 0.003
SHARE_HIGH = 0.006

# Fill and decap, taps, antenna diodes and end caps are no logic, and neither are macros. A spare diode still
# counts as a spare.
PHYSICAL_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)((?:\s+\+\s+.*)?)\s*;$")
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\b")
ROTATED = {"E", "W", "FE", "FW"}


class Unreadable(Exception):
    pass


# SETTINGS
# Spare names are built by flow/spares.tcl as spare_DOMAIN_NN_ROLE, so the domains come from its settings.
def spare_pattern(settings):
    script = f"source {settings}\nputs [join [dict values $spare_domains]]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    domains = result.stdout.split()
    if result.returncode or not domains:
        raise Unreadable(f"settings {settings}: no spare_domains ({result.stderr.strip()})")
    return re.compile(rf"^(spare_({'|'.join(domains)})_\d+)_[a-z]+\d+$")


# LEF
def read_masters(paths):
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"LEF {path}: {error}")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
            if not size or not kind:
                raise Unreadable(f"LEF {path}: macro {match.group(1)} has no SIZE or CLASS")
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1).split())
    if not masters:
        raise Unreadable(f"LEF {' '.join(paths)}: no macro read")
    return masters


# DEF
def read_components(path):
    units = None
    declared = None
    components = []
    statement = ""
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(f"DEF {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            if declared is None:
                if line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                continue
            if line.startswith("END COMPONENTS"):
                ended = True
                break
            statement = (statement + " " + line.strip()).strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(statement)
            if not match:
                raise Unreadable(f"DEF {path}:{number}: unparsed line: {statement[:120]}")
            name, master, options = match.groups()
            place = PLACE.search(options)
            components.append((name.replace("\\", ""), master, place.groups() if place else None, number))
            statement = ""
    if units is None:
        raise Unreadable(f"DEF {path}: no UNITS DISTANCE MICRONS line")
    if declared is None or not ended:
        raise Unreadable(f"DEF {path}: no complete COMPONENTS section")
    if len(components) != declared:
        raise Unreadable(f"DEF {path}: COMPONENTS declares {declared}, {len(components)} read")
    return units, components


def measure(def_path, masters, spare_name):
    units, components = read_components(def_path)
    groups = defaultdict(list)
    logic = []
    logic_area = 0.0
    spare_area = 0.0
    for name, master, place, number in components:
        if master not in masters:
            raise Unreadable(f"DEF {def_path}:{number}: {name} is a {master}, which no LEF holds")
        width, height, kind = masters[master]
        spare = name.startswith("spare_")
        if not spare and (kind[0] == "BLOCK" or PHYSICAL_CLASSES.intersection(kind)):
            continue
        if place is None:
            raise Unreadable(f"DEF {def_path}:{number}: {name} is not placed")
        if place[3] in ROTATED:
            width, height = height, width
        x = int(place[1]) / units + width / 2
        y = int(place[2]) / units + height / 2
        if spare:
            group = spare_name.match(name)
            if not group:
                raise Unreadable(f"DEF {def_path}:{number}: spare cell {name} does not follow the group names")
            groups[group.group(1)].append((x, y))
            spare_area += width * height
        else:
            logic.append((name, master, x, y))
            logic_area += width * height
    if not groups:
        raise Unreadable(f"DEF {def_path}: no spare cell found")
    if not logic:
        raise Unreadable(f"DEF {def_path}: no logic cell found")
    return groups, logic, logic_area, spare_area


def main():
    parser = argparse.ArgumentParser(description="Distance of every logic cell of a placed DEF to its nearest spare group")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="the cell LEF and the macros' LEFs")
    parser.add_argument("--settings", required=True, help="the layout flow's settings")
    args = parser.parse_args()
    try:
        groups, logic, logic_area, spare_area = measure(args.def_path, read_masters(args.lef), spare_pattern(args.settings))
    except (Unreadable, ValueError, IndexError) as error:
        print(f"SPARE REACH CANNOT RUN: {error}")
        return 2

    # GROUP PLACES
    # A group stands at the mean of its cells' centres. Its spread is how far its farthest cell lies from there.
    places = {}
    for group, cells in sorted(groups.items()):
        x = sum(cell[0] for cell in cells) / len(cells)
        y = sum(cell[1] for cell in cells) / len(cells)
        spread = max(abs(cell[0] - x) + abs(cell[1] - y) for cell in cells)
        places[group] = (x, y, len(cells), spread)

    # NEAREST GROUP
    # Distances are Manhattan, the least length of a wire between a cell and a group.
    served = defaultdict(int)
    farthest = defaultdict(float)
    beyond = 0
    worst = None
    for name, master, x, y in logic:
        distance, group = min((abs(x - gx) + abs(y - gy), group) for group, (gx, gy, _, _) in places.items())
        served[group] += 1
        farthest[group] = max(farthest[group], distance)
        if distance > REACH_UM:
            beyond += 1
        if worst is None or distance > worst[0]:
            worst = (distance, name, master, x, y, group)

    # REPORT
    print(f"{'group':18} {'x (um)':>8} {'y (um)':>8} {'cells':>6} {'spread (um)':>12} {'nearest to':>11} {'farthest (um)':>14}")
    for group, (x, y, count, spread) in places.items():
        print(f"{group:18} {x:8.1f} {y:8.1f} {count:6d} {spread:12.1f} {served[group]:11d} {farthest[group]:14.1f}")
    domains = defaultdict(int)
    for group in places:
        domains[group.split("_")[1]] += 1
    spare_cells = sum(count for _, _, count, _ in places.values())
    share = spare_area / (logic_area + spare_area)
    distance, name, master, x, y, group = worst
    print(f"spare groups: {len(places)} ({', '.join(f'{domain} {count}' for domain, count in sorted(domains.items()))})")
    print(f"spare cells: {spare_cells}, {spare_area:.1f} um2")
    print(f"logic cells: {len(logic)}, {logic_area:.1f} um2")
    print(f"spare share: {100 * share:.4f}% of the placed cell area of {logic_area + spare_area:.1f} um2")
    print(f"largest group spread: {max(spread for _, _, _, spread in places.values()):.1f} um")
    print(f"worst logic cell: {name} ({master}) at {x:.1f} {y:.1f}, {distance:.1f} um from {group}")
    print(f"logic cells beyond {REACH_UM:.0f} um: {beyond}")

    failures = []
    if beyond:
        failures.append(f"{beyond} logic cells lie more than {REACH_UM:.0f} um from a spare group, the worst {name} "
                        f"at {distance:.1f} um")
    if not SHARE_LOW <= share <= SHARE_HIGH:
        failures.append(f"the spares take {100 * share:.4f}% of the placed cell area, outside "
                        f"{100 * SHARE_LOW:.1f}% to {100 * SHARE_HIGH:.1f}%")
    for text in failures:
        print(f"SPARE REACH FAIL: {text}")
    if failures:
        return 1
    print(f"SPARE REACH PASS: every logic cell within {REACH_UM:.0f} um of a spare group (worst {distance:.1f} um), "
          f"{len(places)} groups, {spare_cells} cells, {100 * share:.4f}% of the placed cell area")
    return 0


if __name__ == "__main__":
    sys.exit(main())

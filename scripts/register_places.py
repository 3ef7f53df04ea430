"""Where the registers of each path class stand in a placed DEF: count, mean place and spread, and the distance
between the classes that share a path."""
import argparse
import math
import re
import sys

# Register groups by instance name, and the pairs whose distance is measured
GROUPS = {
    "row select (builder read pointers)": r"^u_builder\.read_(row|odd)",
    "realignment input registers": r"^u_builder\.u_realign\.in_data",
    "builder input queue": r"^u_builder\.g_queue_row",
    "queue table": r"^u_queue_manager\.u_queue_table\.",
    "free list": r"^u_queue_manager\.u_free_list\.",
    "scheduler": r"^u_queue_manager\.u_scheduler\.",
}
PAIRS = [
    ("row select (builder read pointers)", "realignment input registers"),
    ("builder input queue", "realignment input registers"),
    ("queue table", "free list"),
    ("queue table", "scheduler"),
]
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    units = None
    places = {name: [] for name in GROUPS}
    inside = False
    with open(args.def_file) as lines:
        for line in lines:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            if "dfrbp" not in master and "sdfrbp" not in master and "dfrbpq" not in master:
                continue
            for group, pattern in GROUPS.items():
                if re.search(pattern, name):
                    places[group].append((int(match.group(3)) / units, int(match.group(4)) / units))
    if units is None or not inside:
        sys.exit(f"REGISTER PLACES CANNOT RUN: {args.def_file} has no units or no COMPONENTS section")

    centers = {}
    print(f"{'registers':40s} {'count':>6s} {'mean x':>8s} {'mean y':>8s} {'spread x':>9s} {'spread y':>9s}")
    for group, points in places.items():
        if not points:
            sys.exit(f"REGISTER PLACES CANNOT RUN: no register of {group}")
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        centers[group] = (x, y)
        width = max(point[0] for point in points) - min(point[0] for point in points)
        height = max(point[1] for point in points) - min(point[1] for point in points)
        print(f"{group:40s} {len(points):6d} {x:8.1f} {y:8.1f} {width:9.1f} {height:9.1f}")
    for first, second in PAIRS:
        (x1, y1), (x2, y2) = centers[first], centers[second]
        print(f"{first} to {second}: {math.hypot(x1 - x2, y1 - y2):.1f} um between the means")


if __name__ == "__main__":
    main()

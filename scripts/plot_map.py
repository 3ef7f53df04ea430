"""Small PNG maps of the layout: global-route congestion and static IR drop per rail."""
import argparse
import csv
import re
import struct
import sys
import zlib

SIZE = 480


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Blue through green and yellow to red, for a share from 0 to 1.
def heat(share):
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


# Macros are drawn as dark boxes, from their LEF sizes and the DEF's placement.
def macro_boxes(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    boxes = []
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            found = re.match(r"\s*- (\S+) (\S+) .*(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if found and found.group(2) in sizes:
                width, height = sizes[found.group(2)]
                if found.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x, y = int(found.group(3)) / units, int(found.group(4)) / units
                boxes.append((x, y, x + width, y + height))
    return boxes


def die_outline(def_path):
    with open(def_path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                return points
    sys.exit(f"{def_path}: no DIEAREA")


class Canvas:
    def __init__(self, points):
        self.width_um = max(x for x, _ in points)
        self.height_um = max(y for _, y in points)
        self.scale = SIZE / max(self.width_um, self.height_um)
        self.width = round(self.width_um * self.scale)
        self.height = round(self.height_um * self.scale)
        self.pixels = bytearray([255] * (self.width * self.height * 3))
        if len(points) == 2:
            (x0, y0), (x1, y1) = points
            points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        self.points = points

    def inside(self, x, y):
        crossings = 0
        for (x0, y0), (x1, y1) in zip(self.points, self.points[1:] + self.points[:1]):
            if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                crossings += 1
        return crossings % 2 == 1

    def fill_die(self, colour):
        for row in range(self.height):
            for column in range(self.width):
                if self.inside((column + 0.5) / self.scale, self.height_um - (row + 0.5) / self.scale):
                    self.set(column, row, colour)

    def set(self, column, row, colour):
        if 0 <= column < self.width and 0 <= row < self.height:
            at = (row * self.width + column) * 3
            self.pixels[at:at + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour):
        left, right = int(x0 * self.scale), max(int(x0 * self.scale) + 1, round(x1 * self.scale))
        top, bottom = int((self.height_um - y1) * self.scale), max(int((self.height_um - y1) * self.scale) + 1, round((self.height_um - y0) * self.scale))
        for row in range(top, bottom):
            for column in range(left, right):
                self.set(column, row, colour)

    def save(self, path):
        write_png(path, self.pixels, self.width, self.height)


# The congestion report lists each gcell over its adjusted capacity with its box and usage.
def congestion(report, def_path, out, lef_paths):
    canvas = Canvas(die_outline(def_path))
    canvas.fill_die((225, 225, 225))
    for box in macro_boxes(def_path, lef_paths):
        canvas.box(*box, (120, 120, 120))
    cells = []
    capacity = usage = None
    with open(report) as source:
        for line in source:
            found = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if found:
                capacity, usage = int(found.group(1)), int(found.group(2))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and capacity is not None:
                cells.append((usage - capacity, [float(value) for value in found.groups()]))
                capacity = None
    if not cells:
        sys.exit(f"{report}: no congested gcells found")
    worst = max(over for over, _ in cells)
    for over, box in sorted(cells):
        canvas.box(*box, heat(0.5 + 0.5 * over / max(worst, 1)))
    canvas.save(out)
    print(f"{out}: {len(cells)} congested gcells, worst {worst} tracks over")


# The voltage file has a row for each pin or node: x and y in microns and the voltage.
def drop(voltages, def_path, out, supply, ground, lef_paths, full_scale_mv):
    canvas = Canvas(die_outline(def_path))
    canvas.fill_die((225, 225, 225))
    for box in macro_boxes(def_path, lef_paths):
        canvas.box(*box, (120, 120, 120))
    points = []
    with open(voltages) as source:
        table = csv.reader(source)
        header = [name.strip().lower() for name in next(table)]
        columns = [next(i for i, name in enumerate(header) if name.startswith(key)) for key in ("x", "y", "v")]
        for row in table:
            x, y, volts = (float(row[i]) for i in columns)
            points.append((x, y, abs(volts - (0.0 if ground else supply))))
    if not points:
        sys.exit(f"{voltages}: no rows")
    worst = max(value for _, _, value in points)
    scale = full_scale_mv / 1000 if full_scale_mv else worst
    grid = 2
    cells = {}
    for x, y, value in points:
        key = (int(x * canvas.scale) // grid, int((canvas.height_um - y) * canvas.scale) // grid)
        cells[key] = max(cells.get(key, 0.0), value)
    for (column, row), value in cells.items():
        for dy in range(grid):
            for dx in range(grid):
                canvas.set(column * grid + dx, row * grid + dy, heat(value / scale if scale else 0.0))
    canvas.save(out)
    print(f"{out}: {len(points)} points, worst drop {worst * 1000:.2f} mV, red at {scale * 1000:.2f} mV")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["congestion", "drop"])
    parser.add_argument("source", help="congestion report, or a rail's voltage CSV")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="macro LEFs, for their outlines")
    parser.add_argument("--supply", type=float, default=1.2, help="rail voltage, for a supply rail")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, whose drop is its voltage")
    parser.add_argument("--full-scale-mv", type=float, help="drop drawn in red, so that maps of two runs compare; default the worst")
    options = parser.parse_args()
    if options.kind == "congestion":
        congestion(options.source, options.def_path, options.out, options.lef)
    else:
        drop(options.source, options.def_path, options.out, options.supply, options.ground, options.lef,
             options.full_scale_mv)


if __name__ == "__main__":
    main()

"""Gives the block's LEF abstract the L-shaped outline of its die, so that the notch stays free at the chip top.

The router writes each obstruction that covers a whole layer as the die's bounding box. Each of these becomes a
polygon of the die outline, and an OVERLAP polygon gives the outline for overlap checks.
"""
import argparse
import re
import sys


def die_outline(def_path):
    with open(def_path) as source:
        units = None
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) < 4:
                    sys.exit(f"{def_path}: the die is a rectangle, so the abstract needs no outline")
                return points
    sys.exit(f"{def_path}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
    parser.add_argument("--def", dest="def_path", required=True)
    options = parser.parse_args()

    points = die_outline(options.def_path)
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    polygon = " ".join(f"{x:g} {y:g}" for x, y in points)
    full_box = re.compile(rf"^(\s*)RECT\s+0 0 {width:g} {height:g} ;\s*$")

    with open(options.lef) as source:
        lines = source.read().splitlines()
    if not any(line.strip().startswith(f"SIZE {width:g} BY {height:g}") for line in lines):
        sys.exit(f"{options.lef}: its SIZE is not the die's {width:g} by {height:g}")

    written = []
    in_obstructions = False
    replaced = 0
    for line in lines:
        if line.strip() == "OBS":
            in_obstructions = True
            written.append(line)
            written.append("    LAYER OVERLAP ;")
            written.append(f"     POLYGON {polygon} ;")
            continue
        if in_obstructions and line.strip() == "END":
            in_obstructions = False
        found = full_box.match(line) if in_obstructions else None
        if found:
            written.append(f"{found.group(1)}POLYGON {polygon} ;")
            replaced += 1
        else:
            written.append(line)
    if not replaced:
        sys.exit(f"{options.lef}: no obstruction covers the whole die")

    with open(options.lef, "w") as out:
        out.write("\n".join(written) + "\n")
    print(f"{options.lef}: {replaced} layer obstructions take the die outline ({len(points)} corners)")


if __name__ == "__main__":
    main()

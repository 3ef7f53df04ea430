"""Gives the block's LEF abstract the outline of its die, so that the L's notch stays free at the chip top.

The router writes each obstruction that covers a whole layer as the die's bounding box. On the L each of these
becomes a polygon of the die outline, and an OVERLAP polygon gives the outline for overlap checks. A rectangular
die keeps its box obstructions and gets the box as its OVERLAP.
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
                return [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
    sys.exit(f"{def_path}: no DIEAREA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract, rewritten in place")
    parser.add_argument("--def", dest="def_path", required=True)
    options = parser.parse_args()

    points = die_outline(options.def_path)
    rectangle = len({x for x, _ in points}) == 2 and len({y for _, y in points}) == 2
    if not rectangle and len(points) < 6:
        sys.exit(f"{options.def_path}: a DIEAREA of {len(points)} points is neither a box nor an L")
    width = max(x for x, _ in points)
    height = max(y for _, y in points)
    polygon = " ".join(f"{x:g} {y:g}" for x, y in points)
    overlap = f"RECT 0 0 {width:g} {height:g}" if rectangle else f"POLYGON {polygon}"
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
            written.append(f"     {overlap} ;")
            continue
        if in_obstructions and line.strip() == "END":
            in_obstructions = False
        found = full_box.match(line) if in_obstructions else None
        if found:
            written.append(line if rectangle else f"{found.group(1)}POLYGON {polygon} ;")
            replaced += 1
        else:
            written.append(line)
    if not replaced:
        sys.exit(f"{options.lef}: no obstruction covers the whole die")

    with open(options.lef, "w") as out:
        out.write("\n".join(written) + "\n")
    if rectangle:
        print(f"{options.lef}: OVERLAP takes the die's box, {replaced} layer obstructions keep it")
    else:
        print(f"{options.lef}: {replaced} layer obstructions take the die outline ({len(points)} corners)")


if __name__ == "__main__":
    main()

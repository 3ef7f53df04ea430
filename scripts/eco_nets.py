"""Routed length of each named net by layer, from a DEF's NETS section, with its pins."""

import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--nets", required=True, help="a file of net names, one a line")
args = parser.parse_args()

wanted = {line.strip().replace("\\[", "[").replace("\\]", "]") for line in open(args.nets) if line.strip()}
units = 1000.0
lengths = {}
pins = {}
current = None
in_nets = False
text = ""
with open(args.def_path) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        text += line
        if not line.rstrip().endswith(";"):
            continue
        entry, text = text, ""
        name = entry.split()[1].replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")
        if name not in wanted:
            continue
        by_layer = defaultdict(float)
        for layer, points in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)", entry):
            coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points)
            last = None
            for x, y in coordinates:
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if last is not None:
                    by_layer[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
        lengths[name] = by_layer
        pins[name] = len(re.findall(r"\(\s*(?!PIN)\S+\s+\S+\s*\)", entry.split(";")[0].split("+")[0]))

print(f"{'net':48s} {'pins':>4s} {'length um':>10s}  by layer")
for name in sorted(wanted):
    if name not in lengths:
        print(f"{name:48s} {'-':>4s} {'-':>10s}  not in the DEF")
        continue
    by_layer = lengths[name]
    total = sum(by_layer.values())
    parts = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(by_layer.items()))
    print(f"{name:48s} {pins[name]:4d} {total:10.1f}  {parts}")

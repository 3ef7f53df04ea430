"""Fingerprint of a base layout: its instances and the layers that a metal-only change must keep.

Writes the fingerprint of a DEF and its GDS, or compares them with a committed one and exits 1 on any
difference. Instances count with master, place and orientation. Each GDS layer outside Metal1 to Metal5
and their vias is hashed through the cell hierarchy, so Activ fill, which lies in the GDS alone, counts too.
"""

import argparse
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Layers that a metal-only change may redraw: Metal1 to Metal5 and Via1 to Via4, every datatype
CHANGEABLE_LAYERS = {8, 10, 30, 50, 67, 19, 29, 49, 66}


def def_instances(def_path):
    text = open(def_path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"{def_path}: no COMPONENTS section")
    lines = []
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry.startswith("- "):
            continue
        words = entry.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", entry)
        if not place:
            sys.exit(f"{def_path}: cannot read the placement of {words[1]}")
        lines.append(" ".join([words[1], words[2]] + [part for part in place.groups() if part]))
    return sorted(lines)


def layer_names(lyp_path):
    names = {}
    if not lyp_path:
        return names
    for properties in ElementTree.parse(lyp_path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        source = properties.findtext("source") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name.split()[0]
    return names


def layer_digest(layout, top, layer_index):
    memo = {}

    def digest(cell_index):
        if cell_index in memo:
            return memo[cell_index]
        cell = layout.cell(cell_index)
        lines = []
        for shape in cell.shapes(layer_index).each():
            if shape.is_text():
                lines.append(f"text {shape.text}")
            else:
                lines.append(f"shape {shape.polygon}")
        for instance in cell.each_inst():
            child = digest(instance.cell_index)
            if child:
                array = instance.cell_inst
                lines.append(f"inst {child} {array.trans} {array.na} {array.nb} {array.a} {array.b}")
        result = hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest() if lines else ""
        memo[cell_index] = result
        return result

    return digest(top.cell_index()) or "empty"


def fingerprint(def_path, gds_path, lyp_path, instance_list):
    lines = []
    instances = def_instances(def_path)
    if instance_list:
        with open(instance_list, "w") as out:
            out.write("\n".join(instances) + "\n")
    masters = {}
    for line in instances:
        master = line.split()[1]
        masters[master] = masters.get(master, 0) + 1
    lines.append(f"instances {len(instances)} {hashlib.sha256(chr(10).join(instances).encode()).hexdigest()}")
    for master in sorted(masters):
        lines.append(f"master {master} {masters[master]}")

    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    names = layer_names(lyp_path)
    for layer_index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer, layout.get_info(index).datatype)):
        info = layout.get_info(layer_index)
        if info.layer in CHANGEABLE_LAYERS:
            continue
        name = names.get((info.layer, info.datatype), "unnamed")
        lines.append(f"layer {info.layer}/{info.datatype} {name} {layer_digest(layout, top, layer_index)}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyp", help="the kit's layer properties, for layer names")
    parser.add_argument("--write", help="write the fingerprint here")
    parser.add_argument("--commit", help="commit of the base, written into the fingerprint")
    parser.add_argument("--check", help="committed fingerprint to compare with")
    parser.add_argument("--instances", help="write the instance list here, for a diff")
    args = parser.parse_args()

    lines = fingerprint(args.def_path, args.gds, args.lyp, args.instances)
    if args.write:
        with open(args.write, "w") as out:
            out.write("# Fingerprint of the base layout for metal-only ECOs, written by scripts/base_fingerprint.py; do not edit.\n")
            if args.commit:
                out.write(f"commit {args.commit}\n")
            out.write("\n".join(lines) + "\n")
        print(f"fingerprint: {len(lines)} lines written to {args.write}")
    if args.check:
        committed = [line.rstrip("\n") for line in open(args.check) if line.strip() and not line.startswith(("#", "commit "))]
        if not committed:
            sys.exit(f"{args.check}: empty fingerprint")
        missing = [line for line in committed if line not in lines]
        added = [line for line in lines if line not in committed]
        for line in missing:
            print(f"base: {line}")
        for line in added:
            print(f"built: {line}")
        if missing or added:
            print(f"FINGERPRINT DIFFERS: {len(missing)} lines of the base, {len(added)} of this layout")
            sys.exit(1)
        print(f"FINGERPRINT EQUAL: {len(lines)} lines")


if __name__ == "__main__":
    main()

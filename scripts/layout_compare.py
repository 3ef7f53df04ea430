import argparse
import filecmp
import hashlib
import itertools
import os
import sys
from collections import Counter, defaultdict
from concurrent.futures import ProcessPoolExecutor

import klayout.db as kdb

from base_fingerprint import layer_names

# Lines before DIEAREA carry the DEF's version, syntax characters, design name and units, not the layout.
DEF_HEADER_END = "DIEAREA"
SHOWN_LINES = 10


class CompareError(Exception):
    pass


# DEF
def read_def_lines(path):
    if not os.path.isfile(path):
        raise CompareError(f"{path} is missing")
    with open(path, "rb") as source:
        lines = source.read().split(b"\n")
    has_design = any(line.split()[:1] == [b"DESIGN"] for line in lines[:50])
    has_end = any(line.strip() == b"END DESIGN" for line in lines[-5:])
    if not has_design or not has_end:
        raise CompareError(f"{path} is no complete DEF (no DESIGN line or no END DESIGN at its end)")
    return lines


def header_length(lines):
    for number, line in enumerate(lines):
        if line.startswith(DEF_HEADER_END.encode()):
            return number
    return 0


def line_count(lines):
    return len(lines) - 1 if lines and lines[-1] == b"" else len(lines)


def show(line):
    text = line.decode(errors="replace")
    return text if len(text) <= 160 else text[:157] + "..."


def compare_def(base_path, layout_path, report):
    base_lines = read_def_lines(base_path)
    layout_lines = read_def_lines(layout_path)
    report.append(f"DEF base:   {base_path} ({os.path.getsize(base_path)} bytes, {line_count(base_lines)} lines)")
    report.append(f"DEF layout: {layout_path} ({os.path.getsize(layout_path)} bytes, {line_count(layout_lines)} lines)")
    if filecmp.cmp(base_path, layout_path, shallow=False):
        report.append(f"DEF identical: {os.path.getsize(base_path)} bytes")
        return []

    # FIRST DIFFERENCE
    pairs = itertools.zip_longest(base_lines, layout_lines)
    first = next(number for number, (base, layout) in enumerate(pairs) if base != layout)
    base = base_lines[first] if first < len(base_lines) else b"(end of file)"
    layout = layout_lines[first] if first < len(layout_lines) else b"(end of file)"
    report.append(f"DEF differs first at line {first + 1}:")
    report.append(f"  base:   {show(base)}")
    report.append(f"  layout: {show(layout)}")

    # HEADER
    # A header line that differs is reported by itself, because it points at the writer or its inputs (a tool
    # version, a design name) rather than at the layout. It still counts as a difference.
    base_header = base_lines[:header_length(base_lines)]
    layout_header = layout_lines[:header_length(layout_lines)]
    header_numbers = []
    for number, (base, layout) in enumerate(itertools.zip_longest(base_header, layout_header, fillvalue=b"(none)")):
        if base != layout:
            header_numbers.append(str(number + 1))
            report.append(f"DEF header line {number + 1} differs outside the layout: base '{show(base)}', "
                          f"layout '{show(layout)}'")

    # LINES ON ONE SIDE ONLY
    # Counted as multisets, so that one inserted line counts once and does not shift every line after it.
    base_only = Counter(base_lines)
    base_only.subtract(Counter(layout_lines))
    layout_only = Counter({line: -count for line, count in base_only.items() if count < 0})
    base_only = Counter({line: count for line, count in base_only.items() if count > 0})
    base_count = sum(base_only.values())
    layout_count = sum(layout_only.values())
    report.append(f"DEF differs in {base_count + layout_count} lines: {base_count} of the base not in the layout, "
                  f"{layout_count} of the layout not in the base")
    for name, lines, only in [("base only", base_lines, base_only), ("layout only", layout_lines, layout_only)]:
        shown = 0
        for number, line in enumerate(lines):
            if shown == SHOWN_LINES:
                break
            if only.get(line):
                report.append(f"  {name} {number + 1}: {show(line)}")
                shown += 1
    summary = [f"DEF differs in {base_count + layout_count} lines"]
    if header_numbers:
        summary.append(f"DEF header differs at line {', '.join(header_numbers)}")
    return summary


# GDS
def placement(instance):
    array = instance.cell_inst
    trans = array.cplx_trans if array.is_complex() else array.trans
    if array.is_regular_array():
        return f"{trans} {array.na}x{array.nb} {array.a} {array.b}"
    return f"{trans}"


def shape_line(shape):
    if shape.is_text():
        return f"text {shape.text} {shape.text.size}"
    polygon = shape.polygon
    return f"{polygon}" if polygon is not None else f"other {shape}"


def gds_layers(path):
    if not os.path.isfile(path):
        raise CompareError(f"{path} is missing")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"{path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells, not one")
    top = tops[0]
    in_tree = set(top.called_cells()) | {top.cell_index()}

    # The digest of a layer in a cell covers its own shapes, sorted, and one line per child cell: the child's
    # digest and a digest of all its placements, sorted. It is worked out from the leaf cells up, so each cell's
    # shapes are read once and the chip is never flattened. Equal digests mean equal flattened shapes. The same
    # shapes split among the cells in another way would show as a difference.
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in in_tree:
            continue
        cell = layout.cell(cell_index)
        placements = defaultdict(list)
        for instance in cell.each_inst():
            placements[instance.cell_index].append((placement(instance), instance.size()))
        children = []
        for child, places in placements.items():
            text = "\n".join(sorted(place for place, _ in places))
            children.append((child, hashlib.sha256(text.encode()).hexdigest(), sum(size for _, size in places)))
        cell_digests = {}
        for layer_index in layout.layer_indexes():
            lines = [shape_line(shape) for shape in cell.shapes(layer_index).each()]
            count = len(lines)
            for child, places_digest, copies in children:
                child_digest, child_count = digests[child].get(layer_index, ("", 0))
                if child_count:
                    lines.append(f"cell {child_digest} at {places_digest}")
                    count += child_count * copies
            if count:
                cell_digests[layer_index] = (hashlib.sha256("\n".join(sorted(lines)).encode()).hexdigest(), count)
        digests[cell_index] = cell_digests

    layers = {}
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        layers[(info.layer, info.datatype)] = digests[top.cell_index()].get(layer_index, ("empty", 0))
    if not layers:
        raise CompareError(f"{path} holds no layer")
    return {"top": top.name, "dbu": layout.dbu, "cells": len(in_tree), "layers": layers}


def write_layer_table(path, gds, names):
    with open(path, "w") as out:
        out.write(f"top {gds['top']} dbu {gds['dbu']} cells {gds['cells']}\n")
        for key in sorted(gds["layers"]):
            digest, count = gds["layers"][key]
            out.write(f"layer {key[0]}/{key[1]} {names.get(key, 'unnamed')} {count} {digest}\n")


def compare_gds(base, layout, names, report):
    summary = []
    for side, gds in [("base", base), ("layout", layout)]:
        report.append(f"GDS {side}: top cell {gds['top']}, dbu {gds['dbu']}, {gds['cells']} cells, "
                      f"{len(gds['layers'])} layers")
    if base["top"] != layout["top"] or base["dbu"] != layout["dbu"]:
        summary.append("GDS top cell or database unit differs")

    # LAYER TABLE
    report.append(f"{'layer':<9}{'name':<22}{'base shapes':>14}{'layout shapes':>16}  result")
    differing = []
    total = 0
    for key in sorted(set(base["layers"]) | set(layout["layers"])):
        name = names.get(key, "unnamed")
        base_digest, base_count = base["layers"].get(key, (None, 0))
        layout_digest, layout_count = layout["layers"].get(key, (None, 0))
        if base_digest is None:
            result = "only in layout"
        elif layout_digest is None:
            result = "only in base"
        elif base_digest == layout_digest:
            result = "equal"
        else:
            result = "differs"
        if result != "equal":
            differing.append(f"{name} {key[0]}/{key[1]}")
        total += base_count
        base_text = "-" if base_digest is None else str(base_count)
        layout_text = "-" if layout_digest is None else str(layout_count)
        report.append(f"{f'{key[0]}/{key[1]}':<9}{name:<22}{base_text:>14}{layout_text:>16}  {result}")
    layer_total = len(set(base["layers"]) | set(layout["layers"]))
    if differing:
        summary.append(f"{len(differing)} of {layer_total} GDS layers differ ({', '.join(differing)})")
    return summary, layer_total, total


def compare(args, report):
    names = layer_names(args.lyp) if args.lyp else {}
    summary = compare_def(os.path.join(args.base, "final.def"), os.path.join(args.layout, "final.def"), report)

    # Each GDS is read in a process of its own, the two side by side.
    with ProcessPoolExecutor(max_workers=2) as pool:
        gds_paths = [os.path.join(folder, "final.gds") for folder in (args.base, args.layout)]
        base_gds, layout_gds = pool.map(gds_layers, gds_paths)
    if args.layer_tables:
        os.makedirs(args.layer_tables, exist_ok=True)
        write_layer_table(os.path.join(args.layer_tables, "base_layers.txt"), base_gds, names)
        write_layer_table(os.path.join(args.layer_tables, "layout_layers.txt"), layout_gds, names)

    gds_summary, layer_total, shape_total = compare_gds(base_gds, layout_gds, names, report)
    if summary or gds_summary:
        return f"LAYOUT DIFFERS: {'; '.join(summary + gds_summary)}"
    return (f"LAYOUT EQUAL: final DEF identical ({os.path.getsize(os.path.join(args.base, 'final.def'))} bytes), "
            f"{layer_total} of {layer_total} GDS layers equal ({shape_total} shapes)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="folder of the reference layout (final.def, final.gds)")
    parser.add_argument("--layout", required=True, help="folder of the layout held to it")
    parser.add_argument("--lyp", help="the kit's layer properties, for layer names")
    parser.add_argument("--layer-tables", help="folder for each side's layer digests")
    args = parser.parse_args()

    report = []
    try:
        verdict = compare(args, report)
    except Exception as error:
        print("\n".join(report))
        print(f"LAYOUT COMPARE CANNOT RUN: {error}")
        sys.exit(2)
    print("\n".join(report))
    print(verdict)
    if not verdict.startswith("LAYOUT EQUAL"):
        sys.exit(1)


if __name__ == "__main__":
    main()

"""Spoils hand-off views for the read-back's bad cases, and with --judge holds each read-back to its expected fault.

A case line reads KIND | ACTION | ARGUMENT | FAULT, with a fifth field OUTLINE (L or rectangle) on a case that
holds for one outline alone. The good abstract's OVERLAP gives the outline. Every case of a kind goes into one copy
of the views folder, OUT/KIND, whose other views are links to the good ones.
"""
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

from readback_gds import read_abstract

SPOILED = {"lef": "dsf_top.lef", "lib": "dsf_top_slow.lib", "sdc": "dsf_top_func.sdc", "gds": "dsf_top.gds",
           "virus": "dsf_top_virus.txt"}
LOGS = {
    "lef": ("abstract_slow.log", "abstract and timing view at slow: pass"),
    "lib": ("abstract_slow.log", "abstract and timing view at slow: pass"),
    "sdc": ("sdc_func.log", "constraints view func: pass"),
    "gds": ("gds.log", "GDS against the abstract: pass"),
    "virus": ("virus.log", "virus note against the power run: pass"),
}
OUTLINES = ["L", "rectangle"]


def read_cases(path, outline):
    cases = []
    for line in open(path):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) not in (4, 5) or fields[0] not in SPOILED or fields[4:] and fields[4] not in OUTLINES:
            sys.exit(f"{path}: unparsed case: {line.strip()}")
        if fields[4:] in ([], [outline]):
            cases.append(fields[:4])
    return cases


def remove_lef_pin(text, pin):
    spoiled, count = re.subn(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", "", text, flags=re.M | re.S)
    if count != 1:
        sys.exit(f"the abstract has no pin {pin}")
    return spoiled


def remove_liberty_timing(text, pin):
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"the timing view has no pin {pin}")
    depth = 0
    end = start
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    body = text[start:end]
    kept = []
    position = 0
    for found in re.finditer(r"\n\s*timing\(\) \{", body):
        if found.start() < position:
            continue
        kept.append(body[position:found.start()])
        depth = 0
        for position in range(body.index("{", found.start()), len(body)):
            depth += {"{": 1, "}": -1}.get(body[position], 0)
            if depth == 0:
                break
        position += 1
    kept.append(body[position:])
    if len(kept) == 1:
        sys.exit(f"the timing view's pin {pin} has no timing groups")
    return text[:start] + "".join(kept) + text[end:]


def spoil_gds(source, target, lef, actions):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    for action, argument in actions:
        if action == "remove_label":
            removed = 0
            for index in layout.layer_indexes():
                shapes = top.shapes(index)
                for shape in list(shapes.each()):
                    if shape.is_text() and shape.text.string == argument:
                        shapes.erase(shape)
                        removed += 1
            if not removed:
                sys.exit(f"the GDS has no label {argument}")
        elif action == "draw_in_notch":
            _, (width, height), polygon, _ = read_abstract(lef)
            if len(polygon) == 4:
                sys.exit("the abstract is a box, so it has no notch to draw in")
            notch_x = min(x for x, _ in polygon if 0 < x < width)
            notch_y = min(y for _, y in polygon if 0 < y < height)
            layer, datatype = (int(value) for value in argument.split("/"))
            x = (notch_x + width) / 2
            y = (notch_y + height) / 2
            top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x, y, x + 2.0, y + 2.0))
        elif action == "draw_outside":
            # Just beyond the east edge at the line domain's height, where the PCS abuts the rectangle.
            _, (width, height), _, _ = read_abstract(lef)
            layer, datatype = (int(value) for value in argument.split("/"))
            x = width + 1.0
            y = 0.9 * height
            top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x, y, x + 2.0, y + 2.0))
        else:
            sys.exit(f"unknown GDS action {action}")
    layout.write(str(target))


def spoil(kind, cases, views, folder):
    folder.mkdir(parents=True)
    # Only the views are linked, since the read-back writes its logs beside them.
    for view in views.glob("dsf_top*"):
        if view.is_file():
            (folder / view.name).symlink_to(view.resolve())
    target = folder / SPOILED[kind]
    target.unlink()
    source = views / SPOILED[kind]
    actions = [(action, argument) for _, action, argument, _ in cases]
    if kind == "gds":
        spoil_gds(source, target, views / "dsf_top.lef", actions)
        return
    text = source.read_text()
    for action, argument in actions:
        if (kind, action) == ("lef", "remove_pin"):
            text = remove_lef_pin(text, argument)
        elif (kind, action) == ("lib", "remove_timing"):
            text = remove_liberty_timing(text, argument)
        elif (kind, action) == ("sdc", "add_line"):
            text += argument + "\n"
        elif (kind, action) == ("virus", "drop_plusarg"):
            text, count = re.subn(rf"^(    build/virus/bench/dsf_tb .*?) \+{re.escape(argument)}(=\S+)?(?=\s|$)", r"\1",
                                  text, flags=re.M)
            if count != 1:
                sys.exit(f"the virus note's command has no +{argument}")
        else:
            sys.exit(f"unknown {kind} action {action}")
    target.write_text(text)


def judge(kind, cases, folder):
    log, pass_line = LOGS[kind]
    path = folder / log
    if not path.exists():
        return [f"{kind}: no read-back log {path}"]
    text = path.read_text()
    problems = []
    if pass_line in text.splitlines():
        problems.append(f"{kind}: the read-back passed on its bad input")
    for _, _, _, expected in cases:
        if expected not in text:
            problems.append(f"{kind}: the read-back does not report '{expected}'")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", required=True)
    parser.add_argument("--views", required=True, help="folder of the good views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--judge", action="store_true", help="judge the read-backs of the spoiled views")
    options = parser.parse_args()
    _, _, polygon, _ = read_abstract(Path(options.views) / "dsf_top.lef")
    outline = "rectangle" if len(polygon) == 4 else "L"
    cases = read_cases(options.cases, outline)
    kinds = sorted({case[0] for case in cases})
    out = Path(options.out)

    problems = []
    for kind in kinds:
        of_kind = [case for case in cases if case[0] == kind]
        if options.judge:
            found = judge(kind, of_kind, out / kind)
            problems += found
            print(f"{'FAIL' if found else 'PASS'}  {kind}: {'; '.join(found) if found else 'fails on its bad input'}"
                  f" ({len(of_kind)} cases)")
        else:
            spoil(kind, of_kind, Path(options.views), out / kind)
            print(f"{out / kind / SPOILED[kind]}: " + ", ".join(f"{action} {argument}" for _, action, argument, _ in of_kind))
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()

"""Compares the ECO's abstract and timing models with the base layout's, for the chip top's notes.

The abstracts must be equal in size, pins and obstructions. For each timing model the pins must be the same,
and every table value of the named output's arcs is compared; the largest change is reported.
"""

import argparse
import re
import sys


def lef_sections(path):
    """Macro size, each pin's lines and the obstruction lines, with comments and blank lines left out."""
    text = [line.strip() for line in open(path) if line.strip() and not line.strip().startswith("#")]
    start = next((index for index, line in enumerate(text) if line.startswith("MACRO ")), None)
    if start is None:
        raise ValueError(f"{path}: no MACRO")
    sections = {}
    current = "header"
    for line in text[start:]:
        if line.startswith("PIN "):
            current = line
        elif line.startswith("OBS"):
            current = "OBS"
        elif line.startswith("END ") and current != "header" and line[4:] == current[4:]:
            current = "header"
            continue
        sections.setdefault(current, []).append(line)
    return sections


def liberty_pins(path):
    """Each pin's text in the model, by name."""
    text = open(path).read()
    pins = {}
    for found in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", text):
        depth = 1
        index = found.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        pins[found.group(1)] = text[found.end():index]
    if not pins:
        raise ValueError(f"{path}: no pin")
    return pins


def numbers(block):
    return [float(value) for values in re.findall(r"values\s*\(([^;]*)\)", block)
            for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", values)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the base layout's views folder")
    parser.add_argument("--eco", required=True, help="the ECO layout's views folder")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--pin", default="irq", help="output whose arcs are reported")
    args = parser.parse_args()
    faults = []

    # ABSTRACT
    base_lef = lef_sections(f"{args.base}/dsf_top.lef")
    eco_lef = lef_sections(f"{args.eco}/dsf_top.lef")
    pins = sorted(name for name in base_lef if name.startswith("PIN "))
    changed = sorted(name for name in set(base_lef) | set(eco_lef) if base_lef.get(name) != eco_lef.get(name))
    print(f"abstract: {len(pins)} pins, {len(base_lef.get('OBS', []))} obstruction lines; "
          f"{'equal' if not changed else 'changed in ' + ', '.join(changed[:8])}")
    if changed:
        faults.append("the abstract changed")

    # TIMING MODELS
    for corner in args.corners:
        base_pins = liberty_pins(f"{args.base}/dsf_top_{corner}.lib")
        eco_pins = liberty_pins(f"{args.eco}/dsf_top_{corner}.lib")
        if sorted(base_pins) != sorted(eco_pins):
            faults.append(f"{corner}: the model's pins differ")
        if args.pin not in base_pins or args.pin not in eco_pins:
            faults.append(f"{corner}: no pin {args.pin}")
            continue
        before, after = numbers(base_pins[args.pin]), numbers(eco_pins[args.pin])
        if len(before) != len(after) or not before:
            faults.append(f"{corner}: {args.pin} has {len(before)} table values in the base and {len(after)} in the ECO")
            continue
        largest = max(abs(a - b) for a, b in zip(before, after))
        changes = []
        for name in base_pins:
            old_values, new_values = numbers(base_pins[name]), numbers(eco_pins.get(name, ""))
            if len(old_values) != len(new_values):
                faults.append(f"{corner}: pin {name} has {len(old_values)} table values in the base and "
                              f"{len(new_values)} in the ECO")
            elif old_values:
                changes.append((max(abs(a - b) for a, b in zip(old_values, new_values)), name))
        widest = max(changes, default=(0.0, "none"))
        moved = sum(1 for change, name in changes if change > 0.0005)
        print(f"{corner}: {len(base_pins)} pins; {args.pin} arcs, {len(before)} table values, largest change "
              f"{largest:.4f} ns; over every pin the largest table change is {widest[0]:.4f} ns or pF ({widest[1]}), "
              f"{moved} pins by more than 0.0005")

    for fault in faults:
        print(f"VIEW FAULT: {fault}")
    print("VIEWS COMPARED: " + ("FAULTS" if faults else "abstract equal, pins equal"))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"VIEWS COMPARED: CANNOT RUN: {error}")
        sys.exit(1)

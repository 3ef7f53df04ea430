"""Read the local density markers of the kit's density deck against the block's outline.

The deck flags a window of its local rules by the coverage over the whole window, and then reports, with each
marker, the coverage over the part of the window inside the outline. Windows that reach over the notch, which
belongs to the PCS, are flagged for the notch's empty area alone. A marker passes here only when its window
reaches outside the outline and its own reported coverage meets the rule's limit. Every other marker, and every
global marker, fails. A rectangle has no notch, and the deck's edge windows end on its edges, so there every marker
fails.
"""
import argparse
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

FIELD = re.compile(r"^text: '(\w+)\s*:\s*(.*)'$")


def markers(path):
    root = ElementTree.parse(path).getroot()
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        fields = {}
        for value in item.iter("value"):
            match = FIELD.match(value.text or "")
            if match:
                fields[match.group(1)] = match.group(2).strip()
        yield rule, fields


def die_shape(path):
    result = subprocess.run(["tclsh"], input=f"source {path}\nputs $die_shape\n", capture_output=True, text=True)
    shape = result.stdout.strip()
    if result.returncode or shape not in ("L", "rectangle"):
        problem = result.stderr.strip() or f"die_shape is '{shape}', not L or rectangle"
        sys.exit(f"DENSITY WINDOWS FAIL: settings {path}: {problem}")
    return shape


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lyrdb", help="the density deck's report")
    parser.add_argument("--settings", required=True, help="the level's layout settings, for its die_shape")
    args = parser.parse_args()
    shape = die_shape(args.settings)

    faults = 0
    count = 0
    worst = {}
    for rule, fields in markers(args.lyrdb):
        count += 1
        if "window_bbox_um" not in fields:
            print(f"{rule}: global marker, coverage {fields.get('ratio_percent', '?')}%: FAULT")
            faults += 1
            continue
        try:
            corners = [float(number) for number in re.findall(r"-?[\d.]+", fields["window_bbox_um"])]
            window = (corners[2] - corners[0]) * (corners[3] - corners[1])
            inside = float(fields["window_area_um2"])
            ratio = float(fields["ratio_percent"])
            limit, sense = re.match(r"([\d.]+) \((min|max)\)", fields["limit_percent"]).groups()
            limit = float(limit)
        except (KeyError, ValueError, AttributeError, IndexError):
            print(f"{rule}: marker without its window figures: FAULT")
            faults += 1
            continue
        met = ratio >= limit if sense == "min" else ratio <= limit
        reaches_out = shape == "L" and inside < window - 1.0
        if not (met and reaches_out):
            faults += 1
            print(f"{rule}: window {fields['window_bbox_um']} coverage {ratio:.2f}% over {inside:.0f} um2 inside "
                  f"the outline against {limit:.2f}% ({sense}): FAULT")
        key = (rule, sense)
        worst[key] = min(worst.get(key, ratio), ratio) if sense == "min" else max(worst.get(key, ratio), ratio)
    for (rule, sense), ratio in sorted(worst.items()):
        print(f"{rule}: {'lowest' if sense == 'min' else 'highest'} coverage over the outline {ratio:.2f}%")
    if count == 0:
        print("DENSITY WINDOWS PASS: the deck flagged no window")
        return 0
    if faults:
        print(f"DENSITY WINDOWS FAIL: {faults} of {count} markers")
        return 1
    print(f"DENSITY WINDOWS PASS: {count} markers, each a window over the notch that meets its limit inside the outline")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ElementTree.ParseError) as error:
        print(f"DENSITY WINDOWS FAIL: {error}")
        sys.exit(1)

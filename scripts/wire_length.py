#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

NET_START = re.compile(r"^\s*- (\S+)")
USE = re.compile(r"\+ USE (\w+)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(r"(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s+(\w+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+|STYLE\s+\d+\s+)*(.*)$")


class DefError(Exception):
    pass


def segment_length(text, where):
    """Length in database units of one routed statement, a via or a patch counting zero."""
    body = text.split(" RECT ")[0]
    points = POINT.findall(body)
    if not points:
        raise DefError(f"{where}: no point in routing statement: {text.strip()}")
    length = 0
    x, y = points[0]
    if "*" in (x, y):
        raise DefError(f"{where}: first point of a statement has '*': {text.strip()}")
    x, y = int(x), int(y)
    for next_x, next_y in points[1:]:
        new_x = x if next_x == "*" else int(next_x)
        new_y = y if next_y == "*" else int(next_y)
        if new_x != x and new_y != y:
            raise DefError(f"{where}: diagonal segment: {text.strip()}")
        length += abs(new_x - x) + abs(new_y - y)
        x, y = new_x, new_y
    return length


def read_nets(path):
    units = None
    lengths = defaultdict(lambda: defaultdict(int))
    counts = defaultdict(int)
    in_nets = False
    ended = False
    statement = ""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
                continue
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                ended = True
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            where = f"{path}:{number}"
            start = NET_START.match(statement)
            if not start:
                raise DefError(f"{where}: net statement without a name: {statement.strip()[:120]}")
            use = USE.search(statement)
            kind = "clock" if use and use.group(1) == "CLOCK" else "signal"
            counts[kind] += 1
            parts = re.split(r"(?=\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b)", statement)
            for part in parts[1:]:
                part = part.strip().rstrip(";").strip()
                match = SEGMENT.match(part)
                if not match:
                    raise DefError(f"{where}: unparsed routing statement: {part[:120]}")
                layer, rest = match.groups()
                lengths[kind][layer] += segment_length(rest, where)
            statement = ""
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not in_nets or not ended:
        raise DefError(f"{path}: no complete NETS section")
    if statement.strip():
        raise DefError(f"{path}: unterminated net statement at the end of NETS")
    return units, lengths, counts


def main():
    parser = argparse.ArgumentParser(description="Routed wire length of a DEF by net class and layer")
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()
    try:
        units, lengths, counts = read_nets(args.def_path)
    except (DefError, OSError, ValueError) as error:
        print(f"WIRE LENGTH ERROR: {error}")
        return 1
    layers = sorted({layer for kind in lengths for layer in lengths[kind]})
    if not layers:
        print("WIRE LENGTH ERROR: no routed wire in the DEF")
        return 1
    print(f"{'layer':10} {'clock (um)':>14} {'signal (um)':>14}")
    totals = defaultdict(float)
    for layer in layers:
        clock = lengths["clock"][layer] / units
        signal = lengths["signal"][layer] / units
        totals["clock"] += clock
        totals["signal"] += signal
        print(f"{layer:10} {clock:14.0f} {signal:14.0f}")
    whole = totals["clock"] + totals["signal"]
    print(f"{'total':10} {totals['clock']:14.0f} {totals['signal']:14.0f}")
    print(f"nets: clock {counts['clock']}, signal {counts['signal']}")
    print(f"WIRE LENGTH: clock {totals['clock'] / 1e6:.3f} m, signal {totals['signal'] / 1e6:.3f} m, "
          f"total {whole / 1e6:.3f} m, clock share {100 * totals['clock'] / whole:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

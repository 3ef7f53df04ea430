#!/usr/bin/env python3

import argparse
import csv
import json
import re
import sys
from decimal import ROUND_HALF_UP, Decimal
from pathlib import Path

from readback_summary import FIGURES, cell, group_figures

CORNERS = ["slow", "typ", "fast"]
CORNER_NAMES = {"slow": "slow", "typ": "typical", "fast": "fast"}
MODE = "func"

# LATENCY REPORT LINES
# Every line of the router's report_clock_latency must be one of these, so that a changed report stops the
# tables instead of losing a clock or an edge.
CLOCK = re.compile(r"^Clock (\S+)$")
EDGES = re.compile(r"^(rise|fall) -> (rise|fall)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+) latency$")
OTHER = [
    re.compile(r"^$"),
    re.compile(r"^\s+min\s+max$"),
    re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+ source latency$"),
    re.compile(r"^\s+-?\d+\.\d+\s+network latency \S+$"),
    re.compile(r"^-+$"),
    re.compile(r"^\s+-?\d+\.\d+\s+skew$"),
    re.compile(r"^\[INFO [A-Z]+-\d+\] "),
]


class Unreadable(Exception):
    pass


def read_lines(path):
    if not path.is_file():
        raise Unreadable(f"no {path}")
    return path.read_text().splitlines()


def read_table(path, columns):
    lines = read_lines(path)
    rows = list(csv.reader(lines, delimiter="\t"))
    if not rows or rows[0] != columns:
        raise Unreadable(f"{path}: the header is not {' '.join(columns)}")
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(columns):
            raise Unreadable(f"{path}:{number}: cannot read '{lines[number - 1]}'")
    return [dict(zip(columns, row)) for row in rows[1:]]


# VIEWS AND RUN
# The views' GDS must be the one that the run judged, or the means and the insertion delays would come from two
# layouts.
def read_build(views, report):
    manifest = read_lines(views / "MANIFEST.txt")
    commit = layout = gds = None
    for line in manifest:
        if line.startswith("build commit: "):
            commit = line.split()[2].rstrip(",")
        elif line.startswith("layout: "):
            layout = line.split()[1]
        elif line.startswith("dsf_top.gds "):
            gds = line.split()[2]
    if not commit or not layout or not gds:
        raise Unreadable(f"{views / 'MANIFEST.txt'} names no build commit, layout or GDS")
    judged = report["inputs"].get(f"{layout}/final.gds")
    if judged is None:
        raise Unreadable(f"the sign-off run did not judge {layout}/final.gds")
    if not judged.startswith(gds):
        raise Unreadable(f"the views' GDS ({gds}) is not the one that the sign-off run judged ({judged[:16]})")
    return commit


def read_report(run, level):
    path = run / "report.json"
    if not path.is_file():
        raise Unreadable(f"no {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    if report.get("name") != level:
        raise Unreadable(f"{path} is the run of {report.get('name')}, not of {level}")
    if "inputs" not in report or "clocks" not in report.get("checks", {}):
        raise Unreadable(f"{path} has no inputs or no clocks check")
    return report


# CLOCK INSERTION
def read_clocks(readback):
    clocks = [row["clock"] for row in read_table(readback / "clocks.tsv", ["clock", "port", "period"])]
    if not clocks:
        raise Unreadable(f"{readback / 'clocks.tsv'} holds no clock")
    return clocks


# Every register and SRAM of the block takes the rising edge, so the insertion delay is the rise -> rise
# latency. The fall -> fall lines are read only to hold the report to its form. The report's four-digit figures
# are rounded half up.
def read_latency(path, clocks):
    edges = {}
    clock = None
    for number, line in enumerate(read_lines(path), 1):
        if match := CLOCK.match(line):
            clock = match.group(1)
            if clock in edges:
                raise Unreadable(f"{path}:{number}: clock {clock} is reported twice")
            edges[clock] = []
        elif EDGES.match(line):
            if clock is None or (edges[clock] and edges[clock][-1][1] is None):
                raise Unreadable(f"{path}:{number}: edges without a clock or after an edge without its latency")
            edges[clock].append([line, None])
        elif match := TOTAL.match(line):
            if clock is None or not edges[clock] or edges[clock][-1][1] is not None:
                raise Unreadable(f"{path}:{number}: a latency that belongs to no edge")
            edges[clock][-1][1] = (rounded(match.group(1)), rounded(match.group(2)))
        elif not any(pattern.match(line) for pattern in OTHER):
            raise Unreadable(f"{path}:{number}: cannot read '{line}'")

    if sorted(edges) != sorted(clocks):
        raise Unreadable(f"{path} reports clocks {', '.join(sorted(edges)) or 'none'}, "
                         f"the read-back's are {', '.join(sorted(clocks))}")
    latency = {}
    for clock, totals in edges.items():
        if any(total is None for _, total in totals):
            raise Unreadable(f"{path}: clock {clock} has an edge without its latency")
        rising = [total for name, total in totals if name == "rise -> rise"]
        if len(rising) != 1:
            raise Unreadable(f"{path}: clock {clock} has {len(rising)} rise -> rise latencies")
        latency[clock] = rising[0]
    return latency


def rounded(text):
    return Decimal(text).quantize(Decimal("0.001"), rounding=ROUND_HALF_UP)


# The sign-off names its corners in full (slow_1p08V_125C), and each view corner must match exactly one of them.
def read_means(report, clocks):
    figures = report["checks"]["clocks"].get("figures", {})
    means = {}
    for clock in clocks:
        prefix = f"clock_arrival_{clock}_{MODE}_"
        found = {key[len(prefix):-len("_ns")]: value for key, value in figures.items()
                 if key.startswith(prefix) and key.endswith("_ns")}
        for corner in CORNERS:
            names = [name for name in found if name.startswith(f"{corner}_")]
            if len(names) != 1:
                raise Unreadable(f"the clocks check gives {len(names)} mean arrivals of {clock} at {corner}")
            value = found[names[0]].get("value") if isinstance(found[names[0]], dict) else None
            if not isinstance(value, (int, float)):
                raise Unreadable(f"the clocks check's mean arrival of {clock} at {names[0]} is not a number")
            means[clock, corner] = value
    return means


def clock_rows(readback, report):
    clocks = read_clocks(readback)
    latency = {corner: read_latency(readback / f"block_latency_{corner}.txt", clocks) for corner in CORNERS}
    means = read_means(report, clocks)
    rows = []
    for clock in clocks:
        spans = ", ".join(f"{latency[corner][clock][0]} to {latency[corner][clock][1]}" for corner in CORNERS)
        rows.append([f"``{clock}``", ", ".join(CORNER_NAMES[corner] for corner in CORNERS), f"{spans} ns",
                     ", ".join(f"{means[clock, corner]:.3f}" for corner in CORNERS) + " ns"])
    return rows


# PORT TIMING
# The same groups and worst figures as the read-back summary's table.
def read_ports(path):
    table = {}
    for row in read_table(path, ["port", "clock"] + FIGURES):
        if row["port"] in table:
            raise Unreadable(f"{path}: port {row['port']} appears twice")
        for figure in FIGURES:
            if row[figure] != "-":
                try:
                    float(row[figure])
                except ValueError:
                    raise Unreadable(f"{path}: {figure} of {row['port']} is '{row[figure]}'")
        table[row["port"]] = row
    if not table:
        raise Unreadable(f"{path} holds no port")
    return table


def port_rows(readback):
    rows = []
    for corner in CORNERS:
        model = read_ports(readback / f"model_{corner}.tsv")
        block = read_ports(readback / f"block_{corner}.tsv")
        if sorted(model) != sorted(block):
            differing = sorted(set(model) ^ set(block))
            raise Unreadable(f"the model and the block at {corner} differ in {len(differing)} ports "
                             f"({differing[0]} first)")
        model_groups = group_figures(model)
        block_groups = group_figures(block)
        for name in sorted(block_groups):
            rows.append([name, corner] + [cell(model_groups[name][figure], block_groups[name][figure])
                                          for figure in FIGURES])
    return sorted(rows, key=lambda row: (row[0], CORNERS.index(row[1])))


def read_back_passed(readback):
    lines = read_lines(readback / "summary.txt")
    if not lines or not lines[-1].startswith("READBACK PASS"):
        raise Unreadable(f"the views' read-back did not pass ({readback / 'summary.txt'})")


# WRITING
def list_table(note, header, rows):
    text = [note, "", ".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text += [f"     - {value}" for value in row[1:]]
    return "\n".join(text) + "\n"


def comment(text, width=110):
    lines = [".."]
    for word in text.split():
        if len(lines[-1]) + 1 + len(word) > width:
            lines.append("  ")
        lines[-1] += " " + word
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and port timing tables of a level's hand-off views")
    parser.add_argument("--views", required=True, help="views folder with its read-back")
    parser.add_argument("--run", required=True, help="sign-off run folder of the same layout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--release", default="", help="release name for the tables' note")
    parser.add_argument("--clocks", required=True, help="clock insertion table to write")
    parser.add_argument("--ports", required=True, help="port timing table to write")
    args = parser.parse_args()
    views = Path(args.views)
    readback = views / "readback"

    try:
        report = read_report(Path(args.run), args.level)
        commit = read_build(views, report)
        read_back_passed(readback)
        clocks = clock_rows(readback, report)
        ports = port_rows(readback)
    except Unreadable as error:
        print(f"TABLES CANNOT RUN: {error}")
        return 1

    source = f"the views of build {commit[:7]}"
    if args.release:
        source = f"release {args.release}'s views (build {commit[:7]})"
    note = comment(f"Written by make integration-tables LEVEL={args.level} from {source} in {args.views} and the "
                   f"sign-off run in {args.run}. It must not be edited by hand.")
    clock_text = list_table(note, ["Clock", "Corner", "Insertion delay, earliest to latest",
                                   "Mean at the port registers"], clocks)
    port_text = list_table(note, ["Ports", "Corner", "Setup (ns)", "Hold (ns)", "Clock to output, max (ns)",
                                  "Clock to output, min (ns)"], ports)

    # Both tables are written in full next to their places and only then moved in, so that a failure leaves
    # neither table half written.
    outputs = [(Path(args.clocks), clock_text), (Path(args.ports), port_text)]
    for path, text in outputs:
        path.parent.mkdir(parents=True, exist_ok=True)
        path.with_name(path.name + ".new").write_text(text)
    for path, _ in outputs:
        path.with_name(path.name + ".new").replace(path)
    print(f"TABLES WRITTEN: {args.clocks} ({len(clocks)} clocks), {args.ports} ({len(ports)} rows), "
          f"build {commit[:7]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

"""Judges the read-back logs of the hand-off views and writes their summary and the port timing table.

Every session must have ended on its pass line with no fault. The table sets the timing models' setup, hold and
clock-to-output figures of each port group beside the routed block's own, corner by corner.
"""
import argparse
import csv
import sys
from pathlib import Path

FIGURES = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]
WORST = {"setup": max, "hold": max, "clock_to_output_max": max, "clock_to_output_min": min}


def sessions(corners, modes):
    for corner in corners:
        yield f"abstract_{corner}.log", f"abstract and timing view at {corner}: pass"
    for corner in corners:
        yield f"ports_{corner}.log", f"block timing at {corner}: pass"
    for mode in modes:
        yield f"sdc_{mode}.log", f"constraints view {mode}: pass"
    yield "gds.log", "GDS against the abstract: pass"
    yield "activity.log", "activity view: pass"
    yield "virus.log", "virus note against the power run: pass"


KEY_LINES = ("note:", "abstract:", "timing view:", "VDD:", "VSS:", "constraints ", "GDS ", "activity:", "power:",
             "u_block (", "signal pin shapes", "unconstrained:")


def group_of(port, clock):
    if port.startswith("scan_"):
        return f"``scan_in``, ``scan_out`` (``{clock}``)"
    for prefix in ("tm_", "dba_", "xgmii_"):
        if port.startswith(prefix):
            return f"``{prefix}*``"
    return "``ahb_*``, ``irq``, ``rst_fabric_n``"


def read_figures(path):
    table = {}
    with open(path) as source:
        for row in csv.DictReader(source, delimiter="\t"):
            table[row["port"]] = row
    return table


def group_figures(table):
    groups = {}
    for port, row in table.items():
        group = groups.setdefault(group_of(port, row["clock"]), {figure: [] for figure in FIGURES})
        for figure in FIGURES:
            if row[figure] != "-":
                group[figure].append(float(row[figure]))
    return {name: {figure: (WORST[figure](values) if values else None) for figure, values in figures.items()}
            for name, figures in groups.items()}


def cell(model, block):
    if model is None and block is None:
        return ""
    text = lambda value: "none" if value is None else f"{value:.3f}"
    return f"{text(model)} / {text(block)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="read-back folder")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--table", required=True, help="reStructuredText table of the port figures")
    options = parser.parse_args()
    folder = Path(options.dir)

    # SESSIONS
    lines = []
    failed = 0
    for log, pass_line in sessions(options.corners, options.modes):
        path = folder / log
        text = path.read_text().splitlines() if path.exists() else []
        faults = [line for line in text if line.startswith("READBACK FAULT")]
        passed = pass_line in text and not faults and not any(line.startswith("session exit") for line in text)
        failed += not passed
        lines.append(f"{'PASS' if passed else 'FAIL'}  {log}" + ("" if path.exists() else " (no log)"))
        lines += [f"      {line.strip()}" for line in text if line.startswith(KEY_LINES)]
        lines += [f"      {line}" for line in faults[:20]]
        if len(faults) > 20:
            lines.append(f"      and {len(faults) - 20} more faults")

    # PORT FIGURES
    # Largest gap between model and block over all ports, by figure and corner.
    rows = []
    for corner in options.corners:
        model_path = folder / f"model_{corner}.tsv"
        block_path = folder / f"block_{corner}.tsv"
        if not model_path.exists() or not block_path.exists():
            lines.append(f"FAIL  port figures at {corner}: no model or block table")
            failed += 1
            continue
        model = read_figures(model_path)
        block = read_figures(block_path)
        gaps = {figure: (0.0, "") for figure in FIGURES}
        for port, row in block.items():
            for figure in FIGURES:
                if row[figure] != "-" and port in model and model[port][figure] != "-":
                    gap = float(model[port][figure]) - float(row[figure])
                    if abs(gap) > abs(gaps[figure][0]):
                        gaps[figure] = (gap, port)
        lines.append(f"      {corner}: largest model minus block, " + ", ".join(
            f"{figure} {gap:+.3f} ns ({port})" for figure, (gap, port) in gaps.items() if port))
        derated_path = folder / f"model_derated_{corner}.tsv"
        if derated_path.exists():
            derated = read_figures(derated_path)
            worst = max((abs(float(derated[port][figure]) - float(row[figure])), port, figure)
                        for port, row in block.items() for figure in FIGURES
                        if row[figure] != "-" and port in derated and derated[port][figure] != "-")
            lines.append(f"      {corner}: largest gap of the model with 5% delay derates, {worst[0]:.4f} ns "
                         f"({worst[2]} of {worst[1]})")
        model_groups = group_figures(model)
        block_groups = group_figures(block)
        for name in sorted(block_groups):
            rows.append([name, corner] + [cell(model_groups.get(name, {}).get(figure), block_groups[name][figure])
                                          for figure in FIGURES])

    header = ["Ports", "Corner", "Setup (ns)", "Hold (ns)", "Clock to output, max (ns)", "Clock to output, min (ns)"]
    table = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + sorted(rows, key=lambda row: (row[0], options.corners.index(row[1]))):
        table.append(f"   * - {row[0]}")
        table += [f"     - {value}" for value in row[1:]]
    Path(options.table).write_text("\n".join(table) + "\n")

    total = len(list(sessions(options.corners, options.modes))) + len(options.corners)
    lines.append(f"READBACK {'FAIL' if failed else 'PASS'}: {total - failed} passed, {failed} failed")
    (folder / "summary.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()

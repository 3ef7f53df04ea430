"""Writes the note that names the power-virus stimulus and its power window, from a sign-off run's power check."""
import argparse
import json
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--activity", required=True, help="name of the activity view beside the note")
    parser.add_argument("--out", required=True)
    parser.add_argument("--config", default="signoff/dsf_150.toml", help="the sign-off configuration of the run")
    parser.add_argument("--bench-dir", default=".", help="the folder whose bench the run used")
    options = parser.parse_args()
    run = Path(options.run)

    command = (run / "activity" / "run.log.cmd").read_text()
    plusargs = dict(re.findall(r"\s\+(\w+)=(\S+)", command))
    # The run's own plusargs in their order, without the sign-off's counting and window ones
    repeated = [word for word in command.split() if word.startswith("+") and not word.startswith("+so_")]
    bench_plusargs = [word for word in repeated if not word.startswith(("+verilator+", "+period_ns="))]
    found = re.search(r"\s\+verilator\+seed\+(\d+)", command)
    seed = found.group(1) if found else None
    test = plusargs.get("test")
    period = plusargs.get("period_ns")
    if test != "virus" or seed is None or period is None:
        sys.exit(f"{run}/activity/run.log.cmd: not a virus run with a seed and a period: {command.strip()}")
    start = float(plusargs["so_from_ns"])
    end = float(plusargs["so_to_ns"])

    log = (run / "activity" / "run.log").read_text()
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", log, re.M))
    if "BENCH PASS" not in log or not figures:
        sys.exit(f"{run}/activity/run.log: the virus run did not pass")

    report = json.loads((run / "report.json").read_text())
    power = report["figures"]["power_mw"]
    items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
    notes = " ".join(report["checks"]["power"]["notes"])
    length = re.search(r"of the run's ([\d.]+)", notes)

    lines = [
        "Power virus of dsf_top",
        "",
        f"The stimulus is the testbench run {' '.join(bench_plusargs)} of tb/dsf_tb.sv with simulator seed {seed}",
        f"and the core clock at {period} ns. It sends back-to-back minimum frames with random payload to every",
        "LLID index, enqueues and dequeues at once and sends MPCP messages at their highest rate. Inside the power",
        "window one of each counted error event takes the place of ordinary words and messages, one index is",
        "disabled and enabled again, a line reset of the minimum length cuts a data frame, and three 65-byte",
        "frames open bank 0's second write-queue entry, so that every clock gate opens. The run's plusargs set",
        "where the line reset falls, and the window is signed off with exactly these.",
        "",
        f"The power window runs from {start} ns (first traffic) to {end} ns (the first cycle without a free cell,",
        f"{figures.get('virus_window_cycles', 'unknown')} core cycles),",
        f"{end - start:.1f} ns of a run of {length.group(1) if length else 'unknown length'} ns. Over its whole "
        "traffic phase the run",
        f"accepts {figures['virus_frames']} frames at the traffic manager port and {figures['virus_mpcp']} MPCP "
        "messages at the DBA engine port,",
        f"and its first 1,000 core cycles of traffic enqueue at {figures['enqueue_gbps']} Gb/s.",
        "",
        f"{options.activity} holds the activity of that window on every pin of the final netlist, counted by the",
        f"sign-off's power check on the final netlist in {run} (verdict {report['verdict']}). That check puts the",
        f"power at {power:.1f} mW ({items.get('total', 'no total item')}).",
        "",
        "The run repeats on the RTL with:" if options.bench_dir == "." else
        f"The run repeats on the RTL of {options.bench_dir} with, in that folder:",
        "",
        "    make TB_BUILD=build/virus build/virus/bench/dsf_tb",
        f"    build/virus/bench/dsf_tb {' '.join(repeated)}",
        "",
        f"which prints FIGURE virus_start_ns {figures['virus_start_ns']} and FIGURE virus_full_ns "
        f"{figures['virus_full_ns']}. Another seed moves the window by a few nanoseconds.",
        "The sign-off's power check repeats the activity on the final netlist with:",
        "",
        f"    signoff run {options.config} --only power --out FOLDER",
    ]
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"{options.out}: seed {seed}, window {start} to {end} ns, {power:.1f} mW")


if __name__ == "__main__":
    main()

"""Holds the virus note's repeat command to the command line of the sign-off's power run.

The note must repeat the run with every plusarg of the power run but the sign-off's own (+so_*), and with no
other, so that the chip top repeats the window that was signed off.
"""
import argparse
import sys
from pathlib import Path

COMMAND_START = "build/virus/bench/dsf_tb "


def plusargs(words):
    return [word for word in words if word.startswith("+") and not word.startswith("+so_")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--note", required=True, help="the virus stimulus note of the views")
    parser.add_argument("--command", required=True, help="the power run's command line (activity/run.log.cmd)")
    options = parser.parse_args()

    faults = []
    try:
        note = Path(options.note).read_text().splitlines()
        run = Path(options.command).read_text().split()
    except OSError as error:
        print(f"READBACK FAULT: {error}")
        return 1
    commands = [line.strip() for line in note if line.strip().startswith(COMMAND_START)]
    if len(commands) != 1:
        faults.append(f"the note holds {len(commands)} repeat commands, not one")
    run_plusargs = plusargs(run)
    if not run_plusargs or not any(word.startswith("+test=") for word in run_plusargs):
        faults.append(f"the power run's command line names no test: {' '.join(run)}")

    if commands:
        note_plusargs = plusargs(commands[0].split()[1:])
        for word in run_plusargs:
            if word not in note_plusargs:
                faults.append(f"{word} of the power run is missing from the note's command")
        for word in note_plusargs:
            if word not in run_plusargs:
                faults.append(f"{word} of the note's command is not in the power run")
        if not faults and note_plusargs != run_plusargs:
            faults.append("the note's command gives the power run's plusargs in another order")

    print(f"power run: {' '.join(run_plusargs)}")
    print(f"note: {commands[0] if commands else 'no command'}")
    for fault in faults:
        print(f"READBACK FAULT: {fault}")
    if faults:
        return 1
    print("virus note against the power run: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())

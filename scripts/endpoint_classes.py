"""Group a stage's endpoints under a slack limit by unit and path class, with the count and worst slack of each."""
import argparse
import re
import sys

# Path classes, tried in order: (name, start pattern, end pattern)
CLASSES = [
    ("row select into the realignment", r"^u_builder\.(read_row|read_odd)", r"^u_builder\."),
    ("SRAM read data to its output register", r"\.u_macro(/|$)", r"."),
    ("bank read data to the realignment and FIFO", r"^u_queue_manager\.u_bank\d\.", r"^(u_builder|u_tx_fifo)\."),
    ("builder state into the realignment", r"^u_builder\.", r"^u_builder\.u_realign\."),
    ("queue table and free list update", r"^u_queue_manager\.(u_queue_table|u_free_list|u_queue_store|u_enqueue)",
     r"^u_queue_manager\.(u_queue_table|u_free_list|u_queue_store|u_enqueue)"),
    ("round-robin pick", r"^u_queue_manager\.(u_scheduler|u_queue_table)", r"^u_queue_manager\.(u_scheduler|u_dequeue)"),
    ("input port", r"^[a-z_]+(\[\d+\])?$", r"."),
]


def unit_of(name):
    name = name.split("/")[0]
    parts = name.split(".")
    units = [part for part in parts[:-1] if part.startswith("u_")]
    return ".".join(units[:2]) if units else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints", help="lines of slack, start point and end point")
    args = parser.parse_args()

    groups = {}
    count = 0
    with open(args.endpoints) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"{args.endpoints}:{number}: unparsed line: {line.rstrip()}")
            slack, start, end = float(fields[0]), fields[1], fields[2]
            kind = next((name for name, start_pattern, end_pattern in CLASSES
                         if re.search(start_pattern, start) and re.search(end_pattern, end)),
                        f"{unit_of(start)} to {unit_of(end)}")
            key = (unit_of(end), kind)
            worst, total, example = groups.get(key, (slack, 0, (start, end)))
            if slack < worst:
                example = (start, end)
            groups[key] = (min(worst, slack), total + 1, example)
            count += 1

    print(f"{count} endpoints of clk_core in {len(groups)} groups")
    print(f"{'unit':28} {'class':52} {'count':>6} {'worst ns':>9}  worst path")
    for (unit, kind), (worst, total, (start, end)) in sorted(groups.items(), key=lambda item: item[1][0]):
        print(f"{unit:28} {kind:52} {total:6d} {worst:9.3f}  {start} -> {end}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

from netlist import NetlistError, read_verilog

ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
GATE_MASTER = re.compile(r"^sg13g2_s?lgcp_\d+$")
WRAPPER_CELL = ".u_cell"
OVERRUN = 1.001        # GCLK over CLK beyond rounding of the activity file


class CheckError(Exception):
    pass


def natural_key(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def tcl_unquote(text):
    return re.sub(r"\\(.)", r"\1", text)


# CELL LIBRARY
def read_liberty(paths):
    """Pin directions by cell, buffers and inverters as (kind, input, output), and each register's clock pin."""
    directions, drivers, registers = {}, {}, {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text, re.M)]
        for index, (start, cell) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            test_cell = body.find("test_cell")
            if test_cell >= 0:
                body = body[:test_cell]
            pins = {}
            functions = {}
            matches = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
            for number, match in enumerate(matches):
                group = body[match.end():matches[number + 1].start() if number + 1 < len(matches) else len(body)]
                way = re.search(r"\bdirection\s*:\s*\"?(\w+)", group)
                pins[match.group(1)] = way.group(1) if way else "inout"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", group)
                if function:
                    functions[match.group(1)] = re.sub(r"[\s()]", "", function.group(1))
            directions[cell] = pins
            if "clock_gating_integrated_cell" in body:
                continue
            clock = re.search(r"\bclocked_on\s*:\s*\"([^\"]+)\"", body) or \
                re.search(r"\blatch\s*\([^)]*\)\s*\{[^}]*\benable\s*:\s*\"([^\"]+)\"", body)
            if clock:
                registers[cell] = re.sub(r"[\s()!']", "", clock.group(1))
                continue
            inputs = [pin for pin, way in pins.items() if way == "input"]
            outputs = [pin for pin, way in pins.items() if way == "output"]
            if len(inputs) == 1 and len(outputs) == 1:
                function = functions.get(outputs[0])
                if function == inputs[0]:
                    drivers[cell] = ("buffer", inputs[0], outputs[0])
                elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                    drivers[cell] = ("inverter", inputs[0], outputs[0])
    return directions, drivers, registers


# NETLIST
class ClockTrees:
    def __init__(self, path, directions, drivers, registers):
        try:
            modules = read_verilog(path)
        except NetlistError as error:
            raise CheckError(f"netlist {path}: {error}")
        tops = [module for module in modules.values() if module.instances]
        if len(tops) != 1:
            raise CheckError(f"netlist {path}: expected one flat module with cells, found {len(tops)}")
        module = tops[0]
        self.drivers = drivers
        self.registers = registers

        alias = {}

        def find(bit):
            while alias.get(bit, bit) != bit:
                bit = alias[bit]
            return bit

        for target, source in module.assigns:
            if not source.startswith("1'b"):
                alias[find(target)] = find(source)

        self.instances = []
        self.loads = defaultdict(list)
        self.outputs = {}
        for index, (cell, name, connections) in enumerate(module.instances):
            self.instances.append((cell, name[1:] if name.startswith("\\") else name, connections))
            pins = directions.get(cell, {})
            for pin, bits in connections.items():
                for bit in bits:
                    if bit.startswith("1'b"):
                        continue
                    if pins.get(pin) == "output":
                        self.outputs[(index, pin)] = find(bit)
                    else:
                        self.loads[find(bit)].append((index, pin))
        self.find = find

    def gates(self):
        for cell, name, connections in self.instances:
            if GATE_MASTER.match(cell):
                yield name, connections

    def behind(self, net):
        """Register instances whose clock pin the net reaches through buffers and inverters, and other loads."""
        found, strays = [], []
        seen = set()
        stack = [self.find(net)]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in self.loads.get(net, []):
                cell, name, _ = self.instances[index]
                driver = self.drivers.get(cell)
                if driver and pin == driver[1]:
                    output = self.outputs.get((index, driver[2]))
                    if output:
                        stack.append(output)
                elif self.registers.get(cell) == pin:
                    found.append(name)
                else:
                    strays.append(f"{name}.{pin} ({cell})")
        return found, strays


# ACTIVITY
def read_activity(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read activity {path}: {error}")
    rates = {}
    unparsed = []
    depth = 0
    loader_done = False

    # The file ends with the loop that applies the entries. It is skipped as one balanced block, and
    # nothing may follow it. A file without it was cut short.
    for number, line in enumerate(lines, 1):
        if depth:
            depth += line.count("{") - line.count("}")
            loader_done = depth == 0
            continue
        if not line.strip():
            continue
        found = ENTRY.match(line)
        if found and not loader_done:
            try:
                rates[tcl_unquote(found.group(1))] = (float(found.group(2)), float(found.group(3)))
                continue
            except ValueError:
                pass
        elif line.startswith("foreach ") and not loader_done and rates:
            depth = line.count("{") - line.count("}")
            loader_done = depth == 0
            continue
        unparsed.append((number, line))
    if depth:
        unparsed.append((len(lines), "end of file inside the loader block"))
    elif not loader_done:
        unparsed.append((len(lines), "end of file before the loader block"))
    return rates, unparsed


# KNOWN GAPS
def read_gaps(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read gaps {path}: {error}")
    entries, unparsed = [], []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        fields = text.split(None, 1)
        if len(fields) < 2:
            unparsed.append((number, line))
            continue
        pattern = re.compile("^" + ".*".join(re.escape(part) for part in fields[0].split("*")) + "$")
        entries.append((fields[0], pattern, fields[1]))
    return entries, unparsed


def compress(names):
    """Register names with their last index folded into ranges, as in count[0..31]."""
    groups = defaultdict(set)
    for name in names:
        found = re.match(r"^(.*)\[(\d+)\]$", name)
        if found:
            groups[found.group(1)].add(int(found.group(2)))
        else:
            groups[name] = None
    parts = []
    for base in sorted(groups, key=natural_key):
        indices = groups[base]
        if indices is None:
            parts.append(base)
            continue
        spans = []
        for index in sorted(indices):
            if spans and index == spans[-1][1] + 1:
                spans[-1][1] = index
            else:
                spans.append([index, index])
        text = ",".join(f"{low}" if low == high else f"{low}..{high}" for low, high in spans)
        parts.append(f"{base}[{text}]")
    return parts


def group_name(gate):
    """The gate's name with every index and instance number above the gate made a wildcard."""
    return re.sub(r"\[\d+\]|(?<=[a-z])\d+(?=\.)", lambda found: "[*]" if found.group(0)[0] == "[" else "*", gate)


def register_name(instance):
    return re.sub(r"\$_\w*$", "", instance)


def percent(value):
    return "-" if value is None else f"{100 * value:.3f}"


def main():
    parser = argparse.ArgumentParser(description="Open fraction of every clock gate over the power workload's window.")
    parser.add_argument("--activity", required=True, help="activity.tcl of the sign-off run")
    parser.add_argument("--netlist", required=True, help="routed netlist that the activity belongs to")
    parser.add_argument("--liberty", required=True, nargs="+", help="cell libraries")
    parser.add_argument("--gaps", help="known gaps: gate pattern and reason per line (none if left out)")
    options = parser.parse_args()

    inputs = [options.activity, options.netlist] + ([options.gaps] if options.gaps else []) + options.liberty
    missing = [path for path in inputs if not Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"FAULT missing file: {path}")
        print(f"GATE-OPEN FAIL: {len(missing)} missing files")
        return 1

    try:
        directions, drivers, registers = read_liberty(options.liberty)
        trees = ClockTrees(options.netlist, directions, drivers, registers)
        rates, unparsed = read_activity(options.activity)
        known, unparsed_gaps = read_gaps(options.gaps) if options.gaps else ([], [])
    except CheckError as error:
        print(f"FAULT {error}")
        print("GATE-OPEN FAIL: 1 fault")
        return 1

    print(f"activity {options.activity}")
    print(f"netlist  {options.netlist}")
    print(f"gaps     {options.gaps or 'none'}")
    print()

    faults = []
    for number, line in unparsed[:20]:
        faults.append(f"unparsed activity line {number}: {line[:160]}")
    if len(unparsed) > 20:
        faults.append(f"{len(unparsed) - 20} more unparsed activity lines")
    for number, line in unparsed_gaps:
        faults.append(f"gaps line {number} has no pattern and reason: {line}")

    # GATES
    rows = []
    for cell_name, connections in trees.gates():
        gate = cell_name[:-len(WRAPPER_CELL)] if cell_name.endswith(WRAPPER_CELL) else cell_name
        unit = gate.split(".")[0]
        flops, strays = trees.behind((connections.get("GCLK") or [""])[0])
        for stray in strays:
            faults.append(f"{gate}: gated clock reaches {stray}, which is no buffer, inverter or register clock")
        if not flops:
            faults.append(f"{gate}: gated clock reaches no register")
        clock = rates.get(f"{cell_name}.CLK")
        gated = rates.get(f"{cell_name}.GCLK")
        fraction = None
        if clock is None or gated is None:
            faults.append(f"{gate}: no activity for {cell_name}.{'CLK' if clock is None else 'GCLK'}")
        elif clock[0] <= 0:
            faults.append(f"{gate}: its clock CLK does not toggle in the window")
        elif gated[0] > clock[0] * OVERRUN:
            faults.append(f"{gate}: GCLK toggles faster than CLK ({gated[0]:g} against {clock[0]:g} per s)")
        else:
            fraction = min(gated[0] / clock[0], 1.0)
        names = compress(sorted({register_name(flop) for flop in flops}, key=natural_key))
        rows.append({"unit": unit, "gate": gate, "fraction": fraction, "flops": len(flops), "names": names})
    if not rows:
        faults.append(f"no clock gate in {options.netlist}")
    rows.sort(key=lambda row: (natural_key(row["unit"]), natural_key(row["gate"])))

    # TABLE BY UNIT
    width = max([len(row["gate"]) for row in rows] + [4])
    print(f"{'gate':<{width}}  {'open %':>8}  {'flops':>5}  registers")
    unit = None
    for row in rows:
        if row["unit"] != unit:
            unit = row["unit"]
            print(f"{unit}")
        print(f"{row['gate']:<{width}}  {percent(row['fraction']):>8}  {row['flops']:>5}  {', '.join(row['names'])}")
    print()

    # GAPS AGAINST THE LIST
    gaps = [row for row in rows if row["fraction"] == 0.0]
    unlisted, stale = [], []
    used = set()
    for row in rows:
        matches = [entry for entry in known if entry[1].match(row["gate"])]
        used.update(entry[0] for entry in matches)
        row["reason"] = matches[0][2] if matches else None
        if row["fraction"] == 0.0 and not matches:
            unlisted.append(row)
        elif matches and row["fraction"]:
            stale.append(row)
    unmatched = [entry[0] for entry in known if entry[0] not in used]

    print("gaps of the workload (gates that never open in the window)")
    for row in gaps:
        state = "listed" if row["reason"] else "UNLISTED"
        print(f"  {row['gate']}  {state}  {row['flops']} flops: {', '.join(row['names'])}")
        if row["reason"]:
            print(f"      {row['reason']}")
    if not gaps:
        print("  none")
    print()

    # SUMMARY BY UNIT AND GROUP
    for title, key in (("unit", lambda row: row["unit"]),
                       ("group", lambda row: group_name(row["gate"]))):
        groups = defaultdict(list)
        for row in rows:
            groups[key(row)].append(row)
        names = sorted(groups, key=natural_key)
        column = max([len(name) for name in names] + [len(title)])
        print(f"{title:<{column}}  {'gates':>5}  {'gaps':>4}  {'flops':>6}  {'min %':>8}  {'median %':>8}"
              f"  {'max %':>8}")
        for name in names:
            members = groups[name]
            values = [row["fraction"] for row in members if row["fraction"] is not None]
            low, middle, high = (min(values), statistics.median(values), max(values)) if values else (None,) * 3
            closed = sum(row["fraction"] == 0.0 for row in members)
            flops = sum(row["flops"] for row in members)
            print(f"{name:<{column}}  {len(members):>5}  {closed:>4}  {flops:>6}  {percent(low):>8}"
                  f"  {percent(middle):>8}  {percent(high):>8}")
        print()

    for row in unlisted:
        print(f"FAIL unlisted gap: {row['gate']} never opens ({row['flops']} flops: {', '.join(row['names'])})")
    for row in stale:
        print(f"FAIL stale gap entry: {row['gate']} opens {percent(row['fraction'])}% of the window")
    for pattern in unmatched:
        print(f"FAIL gap pattern matches no gate: {pattern}")
    for fault in faults:
        print(f"FAULT {fault}")

    opened = sum(1 for row in rows if row["fraction"])
    counts = (f"{len(rows)} gates, {opened} open, {len(gaps)} never open ({len(gaps) - len(unlisted)} listed), "
              f"unlisted gaps {len(unlisted)}, stale entries {len(stale)}, unmatched patterns {len(unmatched)}, "
              f"faults {len(faults)}")
    if unlisted or stale or unmatched or faults:
        print(f"GATE-OPEN FAIL: {counts}")
        return 1
    print(f"GATE-OPEN PASS: {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

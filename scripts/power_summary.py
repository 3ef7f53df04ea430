"""Sums the sign-off's per-instance power by unit and by cell class.

Named cells take their unit from their hierarchical name. Anonymous cells (synthesis and repair cells) take the
unit of the cells that they drive, else of the cells that drive them, whichever is reached first.
"""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict, namedtuple
from pathlib import Path

from netlist import NetlistError, read_verilog

TOP = "dsf_top"
CLOCKS = ("clk_core", "clk_line", "clk_fabric")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TOLERANCE_MW = 0.001

# UNITS
# Children that are units of their own
SPLIT_UNITS = {"u_queue_manager": None, "u_builder": {"u_realign"}}
SYNCHRONIZER = re.compile(r"^u_\w+_(sync|reset)$")
SPARE = re.compile(r"^spare_(core|line|fabric)_")

# CELL CLASSES
GATED_FLOPS = "flops behind a clock gate"
UNGATED_FLOPS = "ungated flops"
CLOCK_GATES = "clock gates"
SRAMS = "SRAMs"
OTHER_BUFFERS = "other buffers and inverters"
OTHER_LOGIC = "other logic"
PHYSICAL = "fill, tap, tie and diodes"
CLASS_ORDER = [GATED_FLOPS, UNGATED_FLOPS] + [f"clock tree {clock}" for clock in CLOCKS] \
    + [f"gated sub-trees {clock}" for clock in CLOCKS] + [CLOCK_GATES, SRAMS, OTHER_BUFFERS, OTHER_LOGIC, PHYSICAL]


class PowerError(Exception):
    pass


# LIBERTY
class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.clock_pins = set()
        self.sequential = False
        self.clock_gate = False

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def follows(self):
        """'buffer' or 'inverter' for a one-input cell that passes its input on, else None."""
        if self.sequential or self.clock_gate or len(self.outputs) != 1 or len(self.inputs) != 1:
            return None
        function = self.functions.get(self.outputs[0], "").replace(" ", "").strip('"')
        source = self.inputs[0]
        if function == source:
            return "buffer"
        if function in (f"!{source}", f"{source}'", f"!({source})", f"({source})'"):
            return "inverter"
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise PowerError(f"Liberty {path}: {error}")
        depth = 0
        cell = None
        group = None
        group_depth = None
        for line in lines:
            text = line.split("/*")[0]
            header = re.match(r"\s*(cell|pin|bus|ff|latch)\s*\(\s*\"?([^\")]*)\"?\s*\)", text)
            if header and depth == 1 and header.group(1) == "cell":
                cell = cells.setdefault(header.group(2), Cell(header.group(2)))
            elif header and cell and depth == 2:
                if header.group(1) in ("pin", "bus"):
                    group, group_depth = header.group(2), depth + 1
                else:
                    cell.sequential = True
            attribute = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;", text)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip('"')
                if key == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                elif group and depth == group_depth:
                    if key == "direction":
                        cell.directions[group] = value
                    elif key == "function":
                        cell.functions[group] = value
                    elif key in ("clock", "clock_gate_clock_pin") and value == "true":
                        cell.clock_pins.add(group)
                elif key == "clocked_on" and depth == 3:
                    cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                group = None
            if depth <= 0:
                cell = None
    return cells


# NETLIST
class Design:
    """The flat netlist with each net's driver and loads, instance names without their escapes."""

    def __init__(self, netlist_path, liberty_paths, top=TOP):
        self.library = read_liberty(liberty_paths)
        try:
            modules = read_verilog(netlist_path)
        except NetlistError as error:
            raise PowerError(f"netlist {netlist_path}: {error}")
        if top not in modules:
            raise PowerError(f"netlist {netlist_path}: no module {top}")
        module = modules[top]
        self.cells = {}
        self.connections = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for port in module.port_order:
            for bit in module.bits(port):
                if module.directions[port] == "input":
                    self.driver[bit] = (None, bit)
                else:
                    self.loads[bit].append((None, bit))
        for cell_name, instance, pins in module.instances:
            name = plain(instance)
            cell = self.library.get(cell_name)
            if cell is None:
                raise PowerError(f"netlist {netlist_path}: {name} is a {cell_name}, which no Liberty file holds")
            self.cells[name] = cell
            self.connections[name] = {}
            for pin, bits in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise PowerError(f"netlist {netlist_path}: {name} ({cell_name}) has no pin {pin}")
                bits = [plain(bit) for bit in bits]
                self.connections[name][pin] = bits
                for index, bit in enumerate(bits):
                    if bit.startswith("1'b"):
                        continue
                    if len(bits) > 1:
                        pin_bit = f"{pin}[{len(bits) - 1 - index}]"
                    else:
                        pin_bit = pin
                    if direction == "output":
                        self.driver[bit] = (name, pin_bit)
                    else:
                        self.loads[bit].append((name, pin_bit))

    def net(self, instance, pin):
        bits = self.connections[instance].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def output_nets(self, instance):
        cell = self.cells[instance]
        return [bit for pin in cell.outputs for bit in self.connections[instance].get(pin, [])]

    def input_nets(self, instance):
        cell = self.cells[instance]
        return [bit for pin in cell.inputs if pin not in cell.clock_pins
                for bit in self.connections[instance].get(pin, [])]

    def fanout(self, instance):
        return [load for net in self.output_nets(instance) for load, _ in self.loads.get(net, []) if load]

    def fanin(self, instance):
        found = []
        for net in self.input_nets(instance):
            source = self.driver.get(net)
            if source and source[0]:
                found.append(source[0])
        return found


def plain(name):
    return name[1:] if name.startswith("\\") else name


# CLOCK NETWORK
def trace_clocks(design):
    """Each clock instance's domain and gate: {instance: (domain, gate or None, role)}."""
    found = {}
    pending = [(clock, clock, None) for clock in CLOCKS if clock in design.driver]
    missing = [clock for clock in CLOCKS if clock not in design.driver]
    if missing:
        raise PowerError(f"no clock port {', '.join(missing)} in the netlist")
    seen = set()
    while pending:
        net, domain, gate = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in design.loads.get(net, []):
            if instance is None:
                continue
            cell = design.cells[instance]
            if cell.clock_gate and pin in cell.clock_pins:
                found[instance] = (domain, gate, "gate")
                pending.extend((bit, domain, instance) for bit in design.output_nets(instance))
            elif cell.follows():
                found[instance] = (domain, gate, "buffer")
                pending.extend((bit, domain, gate) for bit in design.output_nets(instance))
            elif pin in cell.clock_pins:
                found[instance] = (domain, gate, "sram" if is_sram(cell) else "flop")
    return found


def is_sram(cell):
    return cell.name.startswith("RM_")


# CLASSES
def classify(design, clocks):
    classes = {}
    for instance, cell in design.cells.items():
        role = clocks.get(instance)
        if is_sram(cell):
            classes[instance] = SRAMS
        elif cell.clock_gate:
            classes[instance] = CLOCK_GATES
        elif cell.sequential:
            if role is None:
                raise PowerError(f"flop {instance} has no clock from {', '.join(CLOCKS)}")
            classes[instance] = GATED_FLOPS if role[1] else UNGATED_FLOPS
        elif role and role[2] == "buffer":
            classes[instance] = f"{'gated sub-trees' if role[1] else 'clock tree'} {role[0]}"
        elif not cell.outputs or cell.name.endswith(("tiehi", "tielo")):
            classes[instance] = PHYSICAL
        elif cell.follows() or "dlygate" in cell.name:
            classes[instance] = OTHER_BUFFERS
        else:
            classes[instance] = OTHER_LOGIC
    return classes


# UNITS
def named_unit(instance):
    if SPARE.match(instance):
        return "spare cells"
    if not instance.startswith("u_") or "." not in instance:
        return None
    parts = instance.split(".")
    top = parts[0]
    if SYNCHRONIZER.match(top):
        return "top-level synchronizers"
    children = SPLIT_UNITS.get(top, set())
    if len(parts) > 2 and (children is None or parts[1] in children):
        return f"{top}.{parts[1]}"
    return top


def attribute_units(design):
    """{instance: unit} and {instance: 'name', 'fanout' or 'fanin'}; anonymous cells by nearest attributed cell."""
    units = {}
    how = {}
    for instance in design.cells:
        unit = named_unit(instance)
        if unit:
            units[instance] = unit
            how[instance] = "name"
    anonymous = [instance for instance in design.cells if instance not in units and design.cells[instance].outputs]

    # Fanout first, level by level, so that the nearest attributed loads decide
    for direction, neighbours in (("fanout", design.fanout), ("fanin", design.fanin)):
        changed = True
        while changed:
            changed = False
            found = {}
            for instance in anonymous:
                if instance in units:
                    continue
                votes = Counter(units[other] for other in neighbours(instance) if other in units)
                if votes:
                    found[instance] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
            for instance, unit in found.items():
                units[instance] = unit
                how[instance] = direction
                changed = True
    return units, how


# POWER REPORT
Row = namedtuple("Row", "cell total internal")  # mW


def read_power(path):
    try:
        lines = open(path).read().split("\n")
    except OSError as error:
        raise PowerError(f"power report {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != HEADER:
        raise PowerError(f"power report {path}: line 1 is not the header {' '.join(HEADER)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(HEADER):
                raise ValueError
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise PowerError(f"power report {path}: unparsed line {number}: {line[:120]}")
        if fields[0] in rows:
            raise PowerError(f"power report {path}: line {number}: {fields[0]} appears twice")
        rows[fields[0]] = Row(fields[1], values[3] * 1e3, values[0] * 1e3)
    return rows


# ACTIVITY
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    """{pin or net name: (toggles per second, static probability)}."""
    found = {}
    try:
        source = open(path)
    except OSError as error:
        raise PowerError(f"activity {path}: {error}")
    with source:
        applying = False
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue

            # The file ends with the loop that applies the entries
            if line.startswith("foreach {objects setter}"):
                applying = True
            if applying:
                if line.startswith("set "):
                    raise PowerError(f"activity {path}: line {number} is an entry after the applying loop")
                continue
            match = ACTIVITY.match(line)
            if not match:
                raise PowerError(f"activity {path}: unparsed line {number}: {line[:120]}")
            try:
                found[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise PowerError(f"activity {path}: unparsed line {number}: {line[:120]}")
    if not found:
        raise PowerError(f"activity {path}: no entries")
    return found


# CLOCK GROUPS
def check_clock_groups(path, clocks):
    """Holds the traced clock network to the sign-off's own clock groups and sink counts."""
    sequential, carriers, sinks = set(), set(), {}
    finished = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PowerError(f"clock groups {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:2] == ["GROUP", "sequential"] and len(words) == 3:
            sequential.add(words[2])
        elif words[:2] == ["GROUP", "clock"] and len(words) == 3:
            carriers.add(words[2])
        elif words[:1] == ["CLOCK"] and len(words) == 4 and words[3].isdigit():
            sinks[words[1]] = int(words[3])
        elif line == "SCRIPT FINISHED":
            finished = True
        else:
            raise PowerError(f"clock groups {path}: unparsed line {number}: {line[:120]}")
    if not finished:
        raise PowerError(f"clock groups {path}: the script did not finish")

    registers = {name for name, (_, _, role) in clocks.items() if role in ("flop", "sram")}
    tree = {name for name, (_, _, role) in clocks.items() if role in ("buffer", "gate")}
    counts = Counter(clocks[name][0] for name in registers)
    faults = []
    for label, theirs, ours in (("registers", sequential, registers), ("clock cells", carriers, tree)):
        if theirs != ours:
            extra = sorted(theirs - ours)[:1] + sorted(ours - theirs)[:1]
            faults.append(f"{label}: {len(theirs)} in the clock groups, {len(ours)} traced (first apart: {extra})")
    for clock in CLOCKS:
        if sinks.get(clock) != counts[clock]:
            faults.append(f"{clock}: {sinks.get(clock)} sinks in the clock groups, {counts[clock]} traced")
    if faults:
        raise PowerError("clock groups differ from the traced clock network: " + "; ".join(faults))
    return [f"CLOCK GROUPS agree: {len(registers)} registers, {len(tree)} clock tree cells and gates, "
            + ", ".join(f"{clock} {counts[clock]}" for clock in CLOCKS) + " sinks"]


# SIGN-OFF FIGURES
# The power check's own totals by group, and the classes that make up each
FIGURE_CLASSES = {
    "power_mw": CLASS_ORDER,
    "sequential_power_mw": [GATED_FLOPS, UNGATED_FLOPS],
    "clock_power_mw": [name for name in CLASS_ORDER if name.startswith(("clock tree", "gated sub-trees"))]
    + [CLOCK_GATES],
    "macro_power_mw": [SRAMS],
    "combinational_power_mw": [OTHER_BUFFERS, OTHER_LOGIC, PHYSICAL],
}


def check_figures(path, by_class):
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise PowerError(f"sign-off report {path}: {error}")
    lines = ["SIGN-OFF FIGURES", f"  {'figure':48} {'report':>9} {'summed':>9}"]
    faults = []
    for figure, names in FIGURE_CLASSES.items():
        if figure not in figures:
            raise PowerError(f"sign-off report {path}: no figure {figure}")
        summed = sum(by_class[name][0] for name in names if name in by_class)
        lines.append(f"  {figure:48} {figures[figure]:9.3f} {summed:9.3f}")
        if abs(summed - figures[figure]) > TOLERANCE_MW:
            faults.append(f"{figure} {figures[figure]:.4f} mW in the report, {summed:.4f} mW summed")
    if faults:
        raise PowerError("total mismatch: " + "; ".join(faults))
    return lines


# SUMMARY
def load(power_path, netlist_path, liberty_paths):
    power = read_power(power_path)
    design = Design(netlist_path, liberty_paths)
    absent = [name for name in power if name not in design.cells]
    if absent:
        raise PowerError(f"{len(absent)} instances of the power report are not in the netlist, first {absent[0]}")
    unreported = [name for name in design.cells if name not in power]
    if unreported:
        raise PowerError(f"{len(unreported)} instances of the netlist are not in the power report, "
                         f"first {unreported[0]}")
    for name, row in power.items():
        cell = design.cells[name].name
        if cell != row.cell:
            raise PowerError(f"{name} is a {row.cell} in the power report and a {cell} in the netlist")
    return power, design


def table(title, rows, total):
    lines = [title, f"  {'':48} {'mW':>9} {'share':>6} {'cells':>7}"]
    for name, (power, count) in rows:
        lines.append(f"  {name:48} {power:9.3f} {100 * power / total:5.1f}% {count:7d}")
    return lines


def summarize(power, design, report, activity=None, clock_groups=None):
    clocks = trace_clocks(design)
    checked = check_clock_groups(clock_groups, clocks) if clock_groups else []
    classes = classify(design, clocks)
    units, how = attribute_units(design)
    total = sum(row.total for row in power.values())

    by_class = defaultdict(lambda: [0.0, 0])
    by_unit = defaultdict(lambda: [0.0, 0])
    by_both = defaultdict(lambda: [0.0, 0])
    for name, row in power.items():
        value = row.total
        unit = units.get(name, "unattributed")
        for key, sums in ((classes[name], by_class), (unit, by_unit), ((unit, classes[name]), by_both)):
            sums[key][0] += value
            sums[key][1] += 1

    lines = [f"TOTAL {total:.3f} mW over {len(power)} instances", *checked, ""]
    lines += [*check_figures(report, by_class), ""]
    lines += table("BY CLASS", [(name, by_class[name]) for name in CLASS_ORDER if name in by_class], total)
    if activity is not None:
        lines += ["", *clock_rates(clocks, classes, activity)]
    lines += ["", *table("BY UNIT", sorted(by_unit.items(), key=lambda item: -item[1][0]), total)]

    lines += ["", "BY UNIT AND CLASS (entries of 0.05 mW or more)"]
    for unit, _ in sorted(by_unit.items(), key=lambda item: -item[1][0]):
        for name in CLASS_ORDER:
            value, count = by_both.get((unit, name), (0.0, 0))
            if value >= 0.05:
                lines.append(f"  {unit:32} {name:30} {value:9.3f} {count:7d}")

    lines += ["", "ATTRIBUTION"]
    left = [name for name in power if name not in units]
    for label, members in (
            ("by name", [name for name in power if how.get(name) == "name"]),
            ("by the cells they drive", [name for name in power if how.get(name) == "fanout"]),
            ("by the cells that drive them", [name for name in power if how.get(name) == "fanin"]),
            ("unattributed fill cells", [name for name in left if classes[name] == PHYSICAL]),
            ("unattributed other cells", [name for name in left if classes[name] != PHYSICAL])):
        lines.append(f"  {label:48} {sum(power[n].total for n in members):9.3f} mW {len(members):7d} cells")
    lines += ["", f"POWER SUMMARY PASS: {total:.3f} mW, classes and units meet the sign-off's figures"]
    return lines


def clock_rates(clocks, classes, activity):
    """Mean clock pin rate of each flop class against its domain's clock, from the virus window."""
    lines = ["FLOP CLOCK RATES (clock pin toggles over the domain clock's, mean)"]
    rates = defaultdict(list)
    for instance, (domain, gate, role) in clocks.items():
        if role != "flop":
            continue
        for name in (domain, f"{instance}.CLK"):
            if name not in activity:
                raise PowerError(f"activity has no entry for {name}")
        rates[(classes[instance], domain)].append(activity[f"{instance}.CLK"][0] / activity[domain][0])
    for (name, domain), values in sorted(rates.items()):
        lines.append(f"  {name:32} {domain:10} {len(values):7d} flops {sum(values) / len(values):7.4f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off's power check")
    parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout, fill cells included")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--activity", help="activity.tcl of the power window")
    parser.add_argument("--clocks", help="clocks.log of the power check, to hold the traced clocks to")
    options = parser.parse_args()
    try:
        optional = [path for path in (options.activity, options.clocks) if path]
        for path in [options.power, options.report, options.netlist, *options.liberty, *optional]:
            if not Path(path).is_file():
                raise PowerError(f"missing file {path}")
        power, design = load(options.power, options.netlist, options.liberty)
        activity = read_activity(options.activity) if options.activity else None
        print("\n".join(summarize(power, design, options.report, activity, options.clocks)))
    except PowerError as error:
        print(f"POWER SUMMARY FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()

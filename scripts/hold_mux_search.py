"""Finds registers that hold through a multiplexer of their own output and budgets gating them.

A flop holds through a multiplexer when the logic between its Q and its D passes Q on unchanged in some cycles
and ignores it in the others, and every cycle that passes Q needs one input (the hold select) at a fixed value.
Flops are grouped by the net behind that select, traced up through buffers and inverters.
"""
import argparse
import itertools
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import power_summary as summary
from power_summary import PowerError

MAX_CONE_CELLS = 8
MAX_LOGIC_DEPTH = 3
MAX_LEAVES = 10
MIN_WIDTH = 8


# BOOLEAN FUNCTIONS
def compile_function(text):
    """A Liberty function as a Python expression over a dict of pin values."""
    python = text.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("not", "and", "or")
                    else f"v[{m.group(1)!r}]", python)
    python = python.replace("v['0']", "False").replace("v['1']", "True")
    return eval(f"lambda v: bool({python})")


class Evaluator:
    def __init__(self, library):
        self.library = library
        self.compiled = {}

    def output(self, cell, pin, values):
        key = (cell.name, pin)
        if key not in self.compiled:
            self.compiled[key] = compile_function(cell.functions[pin])
        return self.compiled[key](values)


# CONE SEARCH
def combinational(cell):
    return not cell.sequential and not cell.clock_gate and not summary.is_sram(cell) and cell.outputs \
        and all(pin in cell.functions for pin in cell.outputs)


def find_cone(design, flop):
    """Cells on paths from the flop's Q back to its D, or None when Q does not reach D."""
    q_net = design.net(flop, "Q")
    d_net = design.net(flop, "D")
    if q_net is None or d_net is None:
        return None
    cone = set()

    def reaches(net, cells, depth):
        if net == q_net:
            return True
        source = design.driver.get(net)
        if source is None or source[0] is None or cells >= MAX_CONE_CELLS:
            return False
        instance = source[0]
        cell = design.cells[instance]
        if not combinational(cell):
            return False
        logic = 0 if cell.follows() else 1
        if depth + logic > MAX_LOGIC_DEPTH:
            return False
        found = False
        for pin in cell.inputs:
            if reaches(design.net(instance, pin), cells + 1, depth + logic):
                found = True
        if found:
            cone.add(instance)
        return found

    if not reaches(d_net, 0, 0) or not cone:
        return None
    return cone


def cone_function(design, evaluator, cone, d_net):
    """The leaves of the cone and a function of their values that gives D."""
    outputs = {design.net(instance, design.cells[instance].outputs[0]): instance for instance in cone}
    leaves = []
    for instance in cone:
        for pin in design.cells[instance].inputs:
            net = design.net(instance, pin)
            if net not in outputs and net not in leaves:
                leaves.append(net)

    def value(net, values, memo):
        if net in values:
            return values[net]
        if net not in memo:
            instance = outputs[net]
            cell = design.cells[instance]
            pins = {pin: value(design.net(instance, pin), values, memo) for pin in cell.inputs}
            memo[net] = evaluator.output(cell, cell.outputs[0], pins)
        return memo[net]

    return leaves, lambda values: value(d_net, values, {})


def hold_select(design, evaluator, flop, cone):
    """{leaf net: value} that every holding cycle needs, or None when the cone is not a hold multiplexer."""
    q_net = design.net(flop, "Q")
    d_net = design.net(flop, "D")
    if any(len(design.cells[instance].outputs) != 1 for instance in cone):
        return None
    leaves, function = cone_function(design, evaluator, cone, d_net)
    others = [net for net in leaves if net != q_net]
    if q_net not in leaves or len(others) > MAX_LEAVES:
        return None
    fixed = None
    loads = False
    for combination in itertools.product((False, True), repeat=len(others)):
        values = dict(zip(others, combination))
        low = function({**values, q_net: False})
        high = function({**values, q_net: True})
        if low == high:
            loads = True
            continue
        if low or not high:
            return None
        if fixed is None:
            fixed = dict(values)
        else:
            fixed = {net: value for net, value in fixed.items() if values[net] == value}
    if not loads or not fixed:
        return None
    return fixed


# ENABLE ROOTS
def root(design, net):
    """The net behind buffers and inverters, and whether an odd number of inverters lies between."""
    inverted = False
    seen = set()
    while net not in seen:
        seen.add(net)
        source = design.driver.get(net)
        if source is None or source[0] is None:
            break
        cell = design.cells[source[0]]
        kind = cell.follows()
        if kind is None:
            break
        inverted ^= kind == "inverter"
        net = design.net(source[0], cell.inputs[0])
    return net, inverted


def describe_root(design, net):
    """The register or named net behind an enable, else the registers in its fan-in within a few gates."""
    source = design.driver.get(net)
    if source is None:
        return f"net {net}"
    instance, pin = source
    if instance is None:
        return f"port {net}"
    if design.cells[instance].sequential:
        return f"register {register_name(instance)}"
    if not re.match(r"^(_\d+_|net\d+)$", net):
        return f"net {net}"
    registers = Counter()
    frontier = [instance]
    seen = set(frontier)
    for _ in range(4):
        following = []
        for current in frontier:
            for upstream in design.fanin(current):
                if upstream in seen:
                    continue
                seen.add(upstream)
                if design.cells[upstream].sequential:
                    registers[register_name(upstream)] += 1
                elif combinational(design.cells[upstream]):
                    following.append(upstream)
        frontier = following
    names = ", ".join(name for name, _ in registers.most_common(4))
    return f"{design.cells[instance].name.replace('sg13g2_', '')} {instance} from {names or 'no register'}"


def register_name(instance):
    """RTL register of a flop: the instance name without its bit index and cell suffix."""
    name = instance.split("$")[0]
    return re.sub(r"\[\d+\]$", "", name)


def compress(names):
    """Registers that differ only in one index, folded into one name with a range."""
    pattern = defaultdict(list)
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\](.*)$", name)
        if match:
            pattern[(match.group(1), match.group(3))].append(int(match.group(2)))
        else:
            pattern[(name, None)].append(None)
    folded = []
    for (head, tail), indices in sorted(pattern.items()):
        if tail is None:
            folded.append(head)
        elif len(indices) == 1:
            folded.append(f"{head}[{indices[0]}]{tail}")
        else:
            folded.append(f"{head}[{min(indices)}..{max(indices)}]{tail}")
    return folded


# SEARCH
class Group:
    def __init__(self, key, domain):
        self.key = key
        self.domain = domain
        self.flops = []
        self.cones = {}
        self.pins = []


def search(design, clocks, evaluator):
    found = []
    counts = Counter()
    for flop, (domain, gate, role) in clocks.items():
        if role != "flop":
            continue
        counts["flops"] += 1
        cone = find_cone(design, flop)
        if cone is None:
            continue
        fixed = hold_select(design, evaluator, flop, cone)
        if fixed is None:
            counts["Q reaches D, not a hold multiplexer"] += 1
            continue
        counts["hold multiplexers"] += 1
        roots = {}
        for net, value in fixed.items():
            source, inverted = root(design, net)
            roots[net] = (source, value != inverted)
        found.append((flop, domain, gate, cone, fixed, roots))

    # A data bit that synthesis merged into the multiplexer also looks fixed while the flop holds. Only the
    # selects that the most flops share are kept.
    shared = Counter(select for *_, roots in found for select in set(roots.values()))
    groups = {}
    for flop, domain, gate, cone, fixed, roots in found:
        most = max(shared[select] for select in roots.values())
        kept = {net: value for net, value in fixed.items() if shared[roots[net]] >= max(2, most / 2) or most == 1}
        key = (tuple(sorted({roots[net] for net in kept})), gate)
        group = groups.setdefault(key, Group(key, domain))
        group.flops.append(flop)
        group.cones[flop] = cone
        group.pins.append(kept)
    return groups, counts


def leaf_pin(design, cone, net):
    for instance in sorted(cone):
        for pin in design.cells[instance].inputs:
            if design.net(instance, pin) == net:
                return f"{instance}.{pin}"
    return None


def entry(activity, name):
    if name not in activity:
        raise PowerError(f"activity has no entry for {name}")
    return activity[name]


def load_duty(design, activity, group, clock_rate):
    """Fraction of cycles that load, and whether the flops' own output toggles raised it.

    The select's static probability gives the cycles that hold. A flop loads at least in every cycle that
    changes its output, so the most active flop of the group bounds the duty from below.
    """
    holding = []
    for flop, fixed in zip(group.flops, group.pins):
        share = 1.0
        for net, value in fixed.items():
            high = entry(activity, leaf_pin(design, group.cones[flop], net))[1]
            share *= high if value else 1.0 - high
        holding.append(share)
    duty = 1.0 - sum(holding) / len(holding)
    toggles = max(entry(activity, f"{flop}.Q")[0] for flop in group.flops) / (clock_rate / 2.0)
    return max(duty, toggles), toggles > duty + 0.005


def gate_open_fraction(activity, gate):
    clock = entry(activity, f"{gate}.CLK")
    gated = entry(activity, f"{gate}.GCLK")
    return gated[0] / clock[0] if clock[0] else 0.0


# BUDGET
def idle_ratio(power, design, clocks, activity, reference_unit="u_queue_manager.u_queue_table"):
    """Internal power of a gated idle flop over that of one clocked every cycle, from the reference unit."""
    table = [flop for flop, (_, _, role) in clocks.items()
             if role == "flop" and summary.named_unit(flop) == reference_unit]
    gated = [flop for flop in table if clocks[flop][1]]
    if not gated:
        raise PowerError(f"no gated flops in {reference_unit}")
    cell = Counter(design.cells[flop].name for flop in gated).most_common(1)[0][0]
    ungated = sorted(power[flop].internal for flop, (domain, gate, role) in clocks.items()
                     if role == "flop" and not gate and domain == "clk_core" and design.cells[flop].name == cell)
    if not ungated:
        raise PowerError(f"no ungated {cell} on clk_core to compare the gated flops with")
    gated_each = sum(power[flop].internal for flop in gated) / len(gated)
    clocked_each = ungated[len(ungated) // 2]
    opened = sum(gate_open_fraction(activity, clocks[flop][1]) for flop in gated) / len(gated)
    return {
        "unit": reference_unit, "cell": cell, "all": len(table), "all_mw": sum(power[f].total for f in table),
        "gated": len(gated), "gated_mw": sum(power[f].total for f in gated), "gated_uw": gated_each * 1e3,
        "ungated": len(ungated), "clocked_uw": clocked_each * 1e3, "open": opened,
        "ratio": max((gated_each / clocked_each - opened) / (1.0 - opened), 0.0),
    }


def clock_leaves(design, clocks, power, flops):
    """Power of the clock buffers that drive these flops, shared by sink count."""
    members = set(flops)
    share = 0.0
    for net in {design.net(flop, "CLK") for flop in flops}:
        source = design.driver.get(net)
        if source is None or source[0] is None or clocks.get(source[0], (None, None, None))[2] != "buffer":
            continue
        sinks = [instance for instance, _ in design.loads[net] if instance]
        share += power[source[0]].total * sum(1 for instance in sinks if instance in members) / len(sinks)
    return share


def removed_cells(design, flop, cone):
    """Cone cells that serve only this flop's D, which go with the multiplexer."""
    d_net = design.net(flop, "D")
    removable = set()
    changed = True
    while changed:
        changed = False
        for instance in cone - removable:
            net = design.net(instance, design.cells[instance].outputs[0])
            if all((load == flop and net == d_net) or load in removable for load, _ in design.loads.get(net, [])):
                removable.add(instance)
                changed = True
    return removable


def select_buffers(design, removed):
    """Buffers and inverters whose every load is a removed cell or another such buffer."""
    buffers = set()
    pending = set()
    for instance in removed:
        for net in design.input_nets(instance):
            source = design.driver.get(net)
            if source and source[0] and design.cells[source[0]].follows():
                pending.add(source[0])
    while pending:
        instance = pending.pop()
        if instance in buffers or instance in removed:
            continue
        net = design.output_nets(instance)[0]
        if all(load in removed or load in buffers for load, _ in design.loads.get(net, []) if load):
            buffers.add(instance)
            source = design.driver.get(design.input_nets(instance)[0])
            if source and source[0] and design.cells[source[0]].follows():
                pending.add(source[0])
    return buffers


def budget(group, power, design, clocks, ratio, gate_mw):
    """Saving in mW of one clock gate in place of the group's multiplexers, at the group's duty."""
    idle = 1.0 - group.duty
    internal = sum(power[flop].internal for flop in group.flops)
    leaves = clock_leaves(design, clocks, power, group.flops)
    cells = set()
    for flop in group.flops:
        cells |= removed_cells(design, flop, group.cones[flop])
    buffers = select_buffers(design, cells)
    figures = {
        "flops": sum(power[flop].total for flop in group.flops),
        "flops_saved": internal * idle * (1.0 - ratio),
        "leaves": leaves,
        "leaves_saved": leaves * idle,
        "gate": gate_mw,
        "muxes": sum(power[instance].total for instance in cells),
        "buffers": sum(power[instance].total for instance in buffers),
    }
    figures["saving"] = figures["flops_saved"] + figures["leaves_saved"] - gate_mw + figures["muxes"] \
        + figures["buffers"]
    return figures


def gate_cost(power, clocks, rates):
    """Mean power of the existing core clock gates, scaled to each domain's clock rate."""
    core = [instance for instance, (domain, _, role) in clocks.items() if role == "gate" and domain == "clk_core"]
    if not core:
        raise PowerError("no clock gate on clk_core to cost a new one from")
    mean = sum(power[instance].total for instance in core) / len(core)
    return {domain: mean * rate / rates["clk_core"] for domain, rate in rates.items()}


# REPORT
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off's power check")
    parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every cell and macro")
    parser.add_argument("--activity", required=True, help="activity.tcl of the power window")
    parser.add_argument("--rows", type=int, default=40, help="budget rows to print")
    options = parser.parse_args()
    try:
        for path in [options.power, options.netlist, options.activity, *options.liberty]:
            if not Path(path).is_file():
                raise PowerError(f"missing file {path}")
        power, design = summary.load(options.power, options.netlist, options.liberty)
        activity = summary.read_activity(options.activity)
        print("\n".join(report(power, design, activity, options.rows)))
    except PowerError as error:
        print(f"HOLD MUX SEARCH FAIL: {error}")
        sys.exit(1)


def report(power, design, activity, rows):
    clocks = summary.trace_clocks(design)
    units, _ = summary.attribute_units(design)
    rates = {domain: entry(activity, domain)[0] for domain in summary.CLOCKS}
    groups, counts = search(design, clocks, Evaluator(design.library))
    lines = ["SEARCH"] + [f"  {name:40} {count:7d}" for name, count in counts.items()]

    # GROUPS
    candidates = [group for group in groups.values() if group.key[1] is None]
    for group in candidates:
        group.duty, group.raised = load_duty(design, activity, group, rates[group.domain])
        group.unit = Counter(units.get(flop, "unattributed") for flop in group.flops).most_common(1)[0][0]
        group.mw = sum(power[flop].total for flop in group.flops)
    candidates.sort(key=lambda group: -group.mw)
    wide = [group for group in candidates if len(group.flops) >= MIN_WIDTH]
    lines += ["", f"HOLD MULTIPLEXER GROUPS ({len(candidates)} groups of ungated flops with "
                  f"{sum(len(group.flops) for group in candidates)} flops; {len(wide)} groups of {MIN_WIDTH} or more)",
              f"  {'group':>5} {'width':>5} {'unit':30} {'clock':10} {'duty':>8} {'mW':>7}  registers; hold select"]
    for number, group in enumerate(candidates, 1):
        group.number = number
        if len(group.flops) < MIN_WIDTH:
            continue
        registers = ", ".join(compress(sorted({register_name(flop) for flop in group.flops})))
        select = "; ".join(("" if value else "not ") + describe_root(design, net) for net, value in group.key[0])
        lines.append(f"  {number:5d} {len(group.flops):5d} {group.unit:30} {group.domain:10} "
                     f"{100 * group.duty:6.2f}%{'+' if group.raised else ' '} {group.mw:7.3f}  "
                     f"{registers}; hold while {select}")
    narrow = [group for group in candidates if len(group.flops) < MIN_WIDTH]
    lines.append(f"  under {MIN_WIDTH} flops: {len(narrow)} groups, {sum(len(g.flops) for g in narrow)} flops, "
                 f"{sum(g.mw for g in narrow):.3f} mW")
    lines.append("  + duty raised to the output toggles of the group's most active flop")

    # GATED ALREADY
    gates = defaultdict(list)
    for flop, (domain, gate, role) in clocks.items():
        if role == "flop" and gate:
            gates[gate].append(flop)
    folded = defaultdict(list)
    for gate, flops in gates.items():
        folded[re.sub(r"\[\d+\]", "[*]", gate.removesuffix(".u_cell"))].append((gate, flops))
    lines += ["", f"GATED ALREADY ({len(gates)} clock gates with {sum(len(f) for f in gates.values())} flops, "
                  f"gates of one array folded)",
              f"  {'gates':>5} {'flops':>6} {'unit':30} {'open':>7} {'least':>7} {'mW':>7}  gate"]
    for name, members in sorted(folded.items(), key=lambda item: -sum(power[f].total for _, fl in item[1] for f in fl)):
        flops = [flop for _, fl in members for flop in fl]
        opens = [gate_open_fraction(activity, gate) for gate, _ in members]
        unit = Counter(units.get(flop) for flop in flops).most_common(1)[0][0]
        lines.append(f"  {len(members):5d} {len(flops):6d} {unit:30} {100 * sum(opens) / len(opens):6.2f}% "
                     f"{100 * min(opens):6.2f}% {sum(power[f].total for f in flops):7.3f}  {name}")
    never = sorted(gate.removesuffix(".u_cell") for gate in gates if gate_open_fraction(activity, gate) == 0.0)
    lines.append(f"  never open in the window: {len(never)} gates ({', '.join(compress(never))})")
    behind = [group for group in groups.values() if group.key[1] is not None]
    lines.append(f"  hold multiplexers behind a gate: {sum(len(g.flops) for g in behind)} flops, not candidates")

    # IDLE FLOP
    reference = idle_ratio(power, design, clocks, activity)
    gate_mw = gate_cost(power, clocks, rates)
    lines += ["", "IDLE FLOP",
              f"  {reference['unit']}: {reference['all']} flops take {reference['all_mw']:.3f} mW, of which "
              f"{reference['gated']} flops behind gates take {reference['gated_mw']:.3f} mW",
              f"  gated flop internal power {reference['gated_uw']:.3f} uW, gates open "
              f"{100 * reference['open']:.2f}% of cycles",
              f"  ungated {reference['cell']} on clk_core: {reference['ungated']} flops, median internal power "
              f"{reference['clocked_uw']:.3f} uW",
              f"  idle gated flop over one clocked every cycle: {reference['ratio']:.4f}",
              f"  one sg13g2_slgcp_1: {1e3 * gate_mw['clk_core']:.2f} uW on clk_core, "
              f"{1e3 * gate_mw['clk_line']:.2f} uW on clk_line, {1e3 * gate_mw['clk_fabric']:.2f} uW on clk_fabric"]

    # BUDGET
    for group in wide:
        group.budget = budget(group, power, design, clocks, reference["ratio"], gate_mw[group.domain])
    wide.sort(key=lambda group: -group.budget["saving"])
    lines += ["", f"BUDGET (groups of {MIN_WIDTH} flops or more, largest saving first, mW)",
              f"  {'group':>5} {'width':>5} {'unit':30} {'clock':10} {'duty':>7} {'flops':>7} {'saved':>7} "
              f"{'leaves':>7} {'saved':>7} {'gate':>6} {'muxes':>6} {'select':>6} {'saving':>7} {'total':>7}"]
    running = 0.0
    for index, group in enumerate(wide):
        figures = group.budget
        running += figures["saving"]
        if index < rows:
            lines.append(f"  {group.number:5d} {len(group.flops):5d} {group.unit:30} {group.domain:10} "
                         f"{100 * group.duty:6.2f}% {figures['flops']:7.3f} {figures['flops_saved']:7.3f} "
                         f"{figures['leaves']:7.3f} {figures['leaves_saved']:7.3f} {figures['gate']:6.3f} "
                         f"{figures['muxes']:6.3f} {figures['buffers']:6.3f} {figures['saving']:7.3f} {running:7.3f}")
    saving = [group for group in wide if group.budget["saving"] > 0]
    lines.append(f"  {len(wide)} groups, {len(saving)} with a saving: {sum(g.budget['saving'] for g in saving):.3f} mW")
    tenth = sum(max(budget(g, power, design, clocks, 0.1, gate_mw[g.domain])["saving"], 0.0) for g in wide)
    lines.append(f"  the same with an idle gated flop at one tenth of a clocked one: {tenth:.3f} mW")
    lines += ["", "HOLD MUX SEARCH DONE"]
    return lines


if __name__ == "__main__":
    main()

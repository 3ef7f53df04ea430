"""Maps a resynthesized patch cone onto the base layout's free spare cells and writes the patch as edits.

Each cell of the cone takes a free spare of its own type. A flop takes a spare flop of the same clock and
reset source as the register it implements, and then, like every other cell, the nearest one to the logic that
it joins. No cell is ever placed: where a type has no free spare in reach, the mapping stops.

The edits are lines of: net NAME (make a net), connect INSTANCE PIN NET (move a pin onto a net) and
disconnect INSTANCE PIN.
"""

import argparse
import math
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, "scripts")
from netlist import NetlistError, read_lef_pins, read_verilog  # noqa: E402

# Flops of the cone land on the spare scan flops, whose scan pins stay as stitched
TWINS = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}

# Where a simple gate has no spare of its own type in reach, a spare of another type can make its function:
# the pins of the cone cell that feed each pin of the stand-in. A stand-in pin left out keeps its tie to 0.
STAND_INS = {
    "sg13g2_nor2_1": [("sg13g2_a21oi_1", {"A1": "A", "A2": "A", "B1": "B"})],
    "sg13g2_nand2_1": [("sg13g2_a21oi_1", {"A1": "A", "A2": "B"}), ("sg13g2_o21ai_1", {"A1": "A", "A2": "A", "B1": "B"})],
    "sg13g2_inv_1": [("sg13g2_nand2_1", {"A": "A", "B": "A"}), ("sg13g2_nor2_1", {"A": "A", "B": "A"}),
                     ("sg13g2_a21oi_1", {"A1": "A", "A2": "A"})],
}
KEPT_PINS = {"SCE", "SCD"}
# The cone's constant input, which stands for a spare group's tie-low net
TIE_LOW = "1'b0"
TIE_NET = re.compile(r"spare_\w+_tie\d+_low")
# Liberty's fanout limit, which the sign-off holds every net to
MAX_FANOUT = 8

# A branch on a base net with a weak driver costs this many times its squared length
WEAK_DRIVER_WEIGHT = 8.0

# Criticality: each patch cell counts this delay in ns, and a net within CRITICAL_SPAN ns of the cone's worst
# slack costs up to 1 + CRITICAL_WEIGHT times as much
STAGE_DELAY = 0.25
CRITICAL_SPAN = 0.5
CRITICAL_WEIGHT = 8.0

# Spares that can buffer a net: the cell, its input pin, and a handicap in um against the BUF4
BUFFERS = [("sg13g2_buf_4", "A", 0.0), ("sg13g2_xor2_1", "A", 40.0), ("sg13g2_mux2_1", "A0", 60.0),
           ("sg13g2_dlygate4sd3_1", "A", 100.0)]
CLOCK_PIN = "CLK"
RESET_PIN = "RESET_B"
PASSING = re.compile(r"sg13g2_(buf|dlygate|inv|clkbuf|clkinv|slgcp)")


class MapStop(Exception):
    pass


def plain(name):
    """A name as the database and the edits write it: no escape mark, brackets kept."""
    return name[1:].rstrip() if name.startswith("\\") else name


def read_positions(def_path):
    positions = {}
    units = 1000.0
    with open(def_path) as source:
        inside = False
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", line)
                if found:
                    name = found.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\/", "/")
                    positions[name] = (int(found.group(3)) / units, int(found.group(4)) / units)
    if not positions:
        raise MapStop(f"{def_path}: no placed components")
    return positions


class Base:
    """The base netlist: pins by instance, pins by net, and each net's driver."""

    def __init__(self, netlist_path, lef_pins):
        modules = read_verilog(netlist_path)
        top = list(modules.values())[-1]
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.ports = set(top.port_bits("input")) | set(top.port_bits("output"))
        for cell, name, pins in top.instances:
            name = plain(name)
            self.cells[name] = cell
            self.pins[name] = {}
            directions = lef_pins.get(cell, {})
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                net = plain(bits[0])
                self.pins[name][pin] = net
                if directions.get(pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def source(self, net):
        """The cell output or port that a net traces back to through buffers, inverters and clock gates, with
        the count of inversions and whether a clock gate was passed."""
        inversions = 0
        gated = False
        seen = set()
        while net in self.driver and net not in seen:
            seen.add(net)
            name, pin = self.driver[net]
            cell = self.cells[name]
            if not PASSING.match(cell):
                return f"{name}/{pin}", inversions % 2, gated
            if "inv" in cell:
                inversions += 1
            if "slgcp" in cell:
                gated = True
            net = self.pins[name].get("CLK" if "slgcp" in cell else "A")
            if net is None:
                break
        return net, inversions % 2, gated


def read_map(path):
    inputs, outputs, registers = {}, {}, {}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "input":
            inputs[words[1]] = plain(words[2])
        elif words[0] == "output":
            outputs[words[1]] = (words[2], plain(words[3]))
        elif words[0] == "register":
            registers[words[1]] = words[2]
        elif line.strip():
            raise MapStop(f"{path}: line not understood: {line.strip()}")
    return inputs, outputs, registers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cone", required=True, help="the cone resynthesized with spare cell types")
    parser.add_argument("--map", required=True, help="the cone's ports and registers, named as in the base")
    parser.add_argument("--netlist", required=True, help="the base layout's netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="the base layout's DEF, for places")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=1200.0, help="um from a cell's logic to its spare, at most")
    parser.add_argument("--buffer-reach", type=float, default=150.0, help="um from a patch cell beyond which its net is buffered")
    parser.add_argument("--input-reach", type=float, default=150.0, help="um from a base cell beyond which its net is buffered")
    parser.add_argument("--buffer-near", type=float, default=200.0, help="um from the driver to its buffer, at most")
    parser.add_argument("--buffer-beside", type=float, default=50.0, help="um from a patch cell to its buffer, at most")
    parser.add_argument("--timing", help="arrival and required times at the cone's ports in the base, in ns")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    lef_pins, blocks = read_lef_pins(args.lef)
    base = Base(args.netlist, lef_pins)
    positions = read_positions(args.def_path)
    inputs, outputs, registers = read_map(args.map)
    cone = list(read_verilog(args.cone).values())[-1]
    cone_ports = set(cone.port_bits("input")) | set(cone.port_bits("output"))

    # FREE SPARES
    # A spare is free while every input that an ECO would use is still on one of its group's tie nets.
    def tied(net):
        return net is None or re.fullmatch(r"spare_\w+_low", net) is not None

    tie_loads = {net: len(loads) for net, loads in base.loads.items() if TIE_NET.fullmatch(net)}
    free = defaultdict(list)
    for name, cell in base.cells.items():
        if not name.startswith("spare_") or "_tie" in name:
            continue
        used = [pin for pin, net in base.pins[name].items()
                if lef_pins.get(cell, {}).get(pin) == "input" and pin not in KEPT_PINS | {CLOCK_PIN, RESET_PIN}]
        if all(tied(base.pins[name].get(pin)) for pin in used):
            free[cell].append(name)

    # WIRES
    # An output that synthesis leaves as a wire to an input or to a constant has no cell: it is made as a net
    # connection. A wire from a cell's net to an output only renames that net.
    tie_inputs = {port for port, old in inputs.items() if old == TIE_LOW}
    wires, renamed = {}, {}
    for target, source in cone.assigns:
        target, source = plain(target), plain(source)
        if target not in outputs:
            raise MapStop(f"cone assigns {target}, which is no output of the map")
        if source == TIE_LOW or source in tie_inputs:
            wires[target] = TIE_LOW
        elif source in inputs:
            wires[target] = inputs[source]
        elif source in cone_ports or source.startswith("1'b"):
            raise MapStop(f"cone output {target} is {source}, which the mapping cannot make without a cell")
        else:
            renamed[source] = target

    # CONE CELLS AND THEIR NETS
    cells = []
    net_pins = defaultdict(list)
    for cell, name, pins in cone.instances:
        name = plain(name)
        connections = {}
        for pin, bits in pins.items():
            if len(bits) == 1:
                connections[pin] = renamed.get(plain(bits[0]), plain(bits[0]))
                # A flop keeps its spare's clock and reset, so those pins join no net of the patch.
                if "CLK" in pins and pin in ("CLK", "RESET_B"):
                    continue
                net_pins[plain(bits[0])].append((name, pin))
        cells.append((cell, name, connections))
    for cell, name, connections in cells:
        target = TWINS.get(cell, cell)
        if target not in free and target not in {c for c in base.cells.values() if c.startswith("sg13g2")}:
            raise MapStop(f"cone cell {name} is a {cell}, which no spare group holds")

    # Where each cone cell belongs: the mean place of the base cells on its nets, then of its cone neighbours.
    def places_of(net):
        if net in inputs:
            old = inputs[net]
            found = [positions[base.driver[old][0]]] if old in base.driver and base.driver[old][0] in positions else []
            return found
        if net in outputs:
            kind, target = outputs[net]
            if kind == "pin":
                instance = target.rsplit("/", 1)[0]
                return [positions[instance]] if instance in positions else []
            return [positions[name] for name, pin in base.loads.get(target, []) if name in positions]
        return []

    targets = {}
    for cell, name, connections in cells:
        found = [place for net in connections.values() for place in places_of(net)]
        if found:
            targets[name] = (sum(x for x, y in found) / len(found), sum(y for x, y in found) / len(found))
    for _ in range(len(cells)):
        changed = False
        for cell, name, connections in cells:
            if name in targets:
                continue
            found = [targets[other] for net in connections.values() for other, pin in net_pins[net]
                     if other != name and other in targets]
            if found:
                targets[name] = (sum(x for x, y in found) / len(found), sum(y for x, y in found) / len(found))
                changed = True
        if not changed:
            break
    missing = [name for cell, name, connections in cells if name not in targets]
    if missing:
        raise MapStop(f"cone cells with no place to aim for: {', '.join(missing)}")

    # ASSIGNMENT
    # Flops first, each restricted to spares of its clock and reset source, then the scarcest types.
    def requirement(cell, connections):
        if CLOCK_PIN not in connections:
            return None
        clock = connections[CLOCK_PIN]
        reset = connections.get(RESET_PIN)
        if clock not in inputs:
            raise MapStop(f"a cone flop is clocked by {clock}, which is not a net of the base")
        clock_source = base.source(inputs[clock])
        if clock_source[2]:
            raise MapStop(f"a cone flop is clocked through a clock gate ({inputs[clock]}); spare flops run on the free clock")
        reset_source = base.source(inputs[reset]) if reset in inputs else None
        return clock_source[0], reset_source

    def same_domain(spare, need):
        if need is None:
            return True
        spare_clock = base.source(base.pins[spare].get(CLOCK_PIN))
        spare_reset = base.source(base.pins[spare].get(RESET_PIN)) if RESET_PIN in base.pins[spare] else None
        return spare_clock[0] == need[0] and not spare_clock[2] and spare_reset == need[1]

    # An inverter on the constant input is the cone's constant 1, which must be an idle spare inverter: a stand-in
    # with every input tied low gives 1 as well, but the constants check holds a 1 to an inverter alone.
    def stand_ins(cell, connections):
        if cell == "sg13g2_inv_1" and inputs.get(connections.get("A")) == TIE_LOW:
            return []
        return STAND_INS.get(cell, [])

    order = sorted(cells, key=lambda item: (CLOCK_PIN not in item[2], len(free.get(TWINS.get(item[0], item[0]), []))))
    chosen = {}
    notes = []
    taken = set()
    pin_plan = {}
    spare_kind = {}
    for cell, name, connections in order:
        spare_cell = TWINS.get(cell, cell)
        need = requirement(cell, connections)
        tx, ty = targets[name]
        best = None
        # A spare of the cell's own type in reach, the nearest; else the nearest stand-in in reach.
        for kind, pins in [(spare_cell, None)] + stand_ins(cell, connections):
            for spare in free.get(kind, []):
                if spare in taken:
                    continue
                if not same_domain(spare, need):
                    continue
                x, y = positions[spare]
                distance = abs(x - tx) + abs(y - ty)
                if distance <= args.reach and (best is None or distance < best[0]):
                    best = (distance, spare, kind, pins)
            if best is not None:
                break
        if best is None:
            domain = f" clocked from {need[0]} with reset {need[1]}" if need else ""
            raise MapStop(f"{name} needs a free {spare_cell}{domain} within {args.reach:.0f} um of "
                          f"({tx:.1f}, {ty:.1f}), and none is left")
        distance, spare, kind, pins = best
        taken.add(spare)
        chosen[name] = spare
        pin_plan[name] = pins
        spare_kind[name] = kind

    # WIRE LENGTH
    # The nearest-spare choice leaves chains of cells strung across groups. Cells are then moved, or swapped
    # with each other, wherever that shortens the patch's wires: the half perimeter of each patch net, and for
    # a net of the base, the distance from each new pin to the nearest pin it already has.
    cell_of = {name: (cell, connections) for cell, name, connections in cells}
    fixed = {}
    weight = {}
    for net in net_pins:
        if net in inputs:
            old = inputs[net]
            members = ([base.driver[old][0]] if old in base.driver else []) + [name for name, pin in base.loads.get(old, [])]
            fixed[net] = ("nearest", [positions[name] for name in members[:400] if name in positions])
            # A branch on a net of the base loads the base's own paths, unless a strong buffer drives that net.
            driver_cell = base.cells.get(base.driver[old][0], "") if old in base.driver else ""
            weight[net] = 1.0 if re.match(r"sg13g2_(buf|inv)_(4|8|16)$", driver_cell) else WEAK_DRIVER_WEIGHT
        elif net in outputs:
            fixed[net] = ("span", places_of(net))
        else:
            fixed[net] = ("span", [])

    # TIMING
    # The base's arrival times at the cone's inputs and required times at its outputs, carried through the cone
    # at STAGE_DELAY a cell, give each net a slack. Nets near the cone's worst slack weigh more, so that the cells
    # of the critical path gather beside the base logic that they join, and the wires of early inputs stretch.
    criticality = {net: 1.0 for net in net_pins}
    if args.timing:
        given = {}
        for line in open(args.timing):
            words = line.split()
            if len(words) != 3 or words[0] not in ("input", "output"):
                raise MapStop(f"{args.timing}: line not understood: {line.strip()}")
            if words[2] != "untimed":
                given[words[1]] = float(words[2])
        directions = {name: lef_pins.get(TWINS.get(cell, cell), {}) for cell, name, connections in cells}
        drives = {}
        for cell, name, connections in cells:
            for pin, net in connections.items():
                if directions[name].get(pin) == "output":
                    drives[net] = name
        arrival = {}

        def arrival_of(net, trail=()):
            if net not in arrival:
                name = drives.get(net)
                if name is None or name in trail:
                    arrival[net] = given.get(net, 0.0)
                elif CLOCK_PIN in cell_of[name][1]:
                    arrival[net] = STAGE_DELAY
                else:
                    arrival[net] = STAGE_DELAY + max(
                        (arrival_of(source, trail + (name,)) for pin, source in cell_of[name][1].items()
                         if directions[name].get(pin) == "input" and source in net_pins), default=0.0)
            return arrival[net]

        required = {}

        def required_of(net, trail=()):
            if net not in required:
                found = [given[net]] if net in outputs and net in given else []
                for name, pin in net_pins.get(net, []):
                    if directions[name].get(pin) != "input" or name in trail or CLOCK_PIN in cell_of[name][1]:
                        continue
                    for out_pin, out in cell_of[name][1].items():
                        if directions[name].get(out_pin) == "output":
                            found.append(required_of(out, trail + (name,)) - STAGE_DELAY)
                required[net] = min(found, default=math.inf)
            return required[net]

        slack = {net: required_of(net) - arrival_of(net) for net in net_pins}
        worst = min(slack.values(), default=math.inf)
        if math.isfinite(worst):
            for net, value in slack.items():
                if math.isfinite(value):
                    criticality[net] = 1.0 + CRITICAL_WEIGHT * max(0.0, 1.0 - (value - worst) / CRITICAL_SPAN)
        notes.append("estimated slack by patch net (ns): " + ", ".join(
            f"{net} {value:.2f}" for value, net in sorted((value, net) for net, value in slack.items() if math.isfinite(value))))

    # A wire's delay grows with the square of its length, so the cost is the sum of squared lengths, in
    # hundreds of microns: one long hop costs more than two short ones. Past its reach a net of the patch gets a
    # BUF4 beside its gate, so the length beyond costs as a BUF4's wire. A branch of the base keeps its driver's
    # weight at any length, since the buffers near a cluster of base drivers run out first.
    def stretch(length, reach, drive):
        inside = min(length, reach)
        return drive * inside ** 2 + max(0.0, length - reach) ** 2

    def net_cost(net, place):
        points = [place[name] for name, pin in net_pins[net] if name in place]
        kind, others = fixed[net]
        if kind == "nearest":
            if not others:
                return 0.0
            return criticality[net] * weight[net] * sum((min(abs(x - ox) + abs(y - oy) for ox, oy in others) / 100) ** 2
                                                        for x, y in points)
        points = points + others
        if len(points) < 2:
            return 0.0
        xs = [x for x, y in points]
        ys = [y for x, y in points]
        return criticality[net] * stretch((max(xs) - min(xs) + max(ys) - min(ys)) / 100, args.buffer_reach / 100, 1.0)

    def options(name):
        cell, connections = cell_of[name]
        need = requirement(cell, connections)
        found = []
        for kind, pins in [(TWINS.get(cell, cell), None)] + stand_ins(cell, connections):
            for spare in free.get(kind, []):
                if not same_domain(spare, need):
                    continue
                tx, ty = targets[name]
                x, y = positions[spare]
                if abs(x - tx) + abs(y - ty) <= args.reach:
                    found.append((spare, kind, pins))
        return found

    choices = {name: options(name) for name in chosen}
    place = {name: positions[spare] for name, spare in chosen.items()}
    nets_of = {name: sorted({net for net in cell_of[name][1].values() if net in net_pins}) for name in chosen}
    holder = {spare: name for name, spare in chosen.items()}

    def local_cost(names, trial):
        nets = {net for name in names for net in nets_of[name]}
        return sum(net_cost(net, trial) for net in nets)

    # Annealing over moves and swaps, from a fixed seed so that the patch repeats, then a greedy finish.
    distance_cache = {}

    def cached_cost(net, trial):
        kind, others = fixed[net]
        if kind != "nearest":
            return net_cost(net, trial)
        total = 0.0
        for name, pin in net_pins[net]:
            if name not in trial:
                continue
            key = (net, trial[name])
            if key not in distance_cache:
                x, y = trial[name]
                distance = min((abs(x - ox) + abs(y - oy) for ox, oy in others), default=0.0) / 100
                distance_cache[key] = criticality[net] * weight[net] * distance ** 2
            total += distance_cache[key]
        return total

    def cost_of(names, trial):
        return sum(cached_cost(net, trial) for net in {net for name in names for net in nets_of[name]})

    generator = random.Random(1)
    names = sorted(chosen)
    temperature = 20.0
    steps = 60000
    for step in range(steps):
        name = generator.choice(names)
        if len(choices[name]) < 2:
            continue
        spare, kind, pins = generator.choice(choices[name])
        if spare == chosen[name]:
            continue
        other = holder.get(spare)
        back = None
        if other is not None:
            back = next((option for option in choices[other] if option[0] == chosen[name]), None)
            if back is None:
                continue
        moved = [name] if other is None else [name, other]
        before = cost_of(moved, place)
        old_place = {item: place[item] for item in moved}
        place[name] = positions[spare]
        if other is not None:
            place[other] = positions[back[0]]
        delta = cost_of(moved, place) - before
        if delta <= 0 or generator.random() < math.exp(-delta / temperature):
            old_spare = chosen[name]
            if other is not None:
                chosen[other], pin_plan[other], spare_kind[other] = back[0], back[2], back[1]
                holder[back[0]] = other
            else:
                del holder[old_spare]
            chosen[name], pin_plan[name], spare_kind[name] = spare, pins, kind
            holder[spare] = name
        else:
            place.update(old_place)
        temperature = 20.0 * (1 - step / steps) + 0.01
    sweep = steps
    total_cost = sum(net_cost(net, place) for net in net_pins)
    longest = sorted(((100 * math.sqrt(net_cost(net, place)), net) for net in net_pins if fixed[net][0] == "span"), reverse=True)[:5]

    for cell, name, connections in cells:
        spare_cell = TWINS.get(cell, cell)
        tx, ty = targets[name]
        x, y = positions[chosen[name]]
        stand_in = f" as a {spare_kind[name]}" if spare_kind[name] != spare_cell else ""
        notes.append(f"{name} ({cell}) on {chosen[name]}{stand_in}, {abs(x - tx) + abs(y - ty):.1f} um from ({tx:.1f}, {ty:.1f})")
    notes.append(f"wire cost {total_cost:.0f} (squared hundreds of um) after {sweep} annealing steps; longest patch nets: "
                 + ", ".join(f"{net} {length:.0f} um" for length, net in longest))

    # LONG NETS
    # A net that runs far from its driver gets a free spare that buffers it beside the driver and drives the far
    # pins. A net of the base is buffered once the patch takes it further than INPUT_REACH, so that the base's
    # own paths keep their load. A BUF4 within BUFFER_NEAR serves first, then an XOR2, a MUX2 or a delay cell
    # with their other inputs still tied low.
    # A spare gate has a drive of 1: at the slow corner a spare O21AI took 1.10 ns over a 405 um net with four
    # loads, and 0.28 ns into a BUF4 beside it. A net of the patch, an output that takes over a base net's loads
    # included, is therefore buffered past BUFFER_REACH, and only by a BUF4 within BUFFER_BESIDE.
    taken_spares = set(chosen.values())
    buffers = 0
    handed_loads = []

    def span_of(net):
        """The net's driver place, its reach, the patch's pins that it feeds, their count with the base's loads
        that it takes over, and how far it runs from its driver."""
        kind, others = fixed[net]
        drivers = [name for name, pin in net_pins[net]
                   if lef_pins.get(TWINS.get(cell_of[name][0], cell_of[name][0]), {}).get(pin) == "output"]
        if drivers:
            source = positions[chosen[drivers[0]]]
            reach = args.buffer_reach
        elif net in inputs and inputs[net] in base.driver and base.driver[inputs[net]][0] in positions:
            source = positions[base.driver[inputs[net]][0]]
            reach = args.input_reach
        else:
            return None
        sinks = [(name, pin) for name, pin in net_pins[net] if name not in drivers]
        far = [place[name] for name, pin in sinks]
        if kind == "span":
            far += others
        loads = len(sinks) + (len(others) if net in outputs else 0)
        length = max((abs(x - source[0]) + abs(y - source[1]) for x, y in far), default=0.0)
        return drivers, source, reach, sinks, loads, length

    # The longest nets take the buffers nearest to their drivers first.
    spans = {net: span_of(net) for net in net_pins}
    for net in sorted((net for net in net_pins if spans[net]), key=lambda item: (-spans[item][5], item)):
        drivers, source, reach, sinks, loads, length = spans[net]
        kind, others = fixed[net]
        # A net of the base that would pass the fanout limit with the patch's pins is buffered however short.
        crowded = not drivers and net in inputs and len(base.loads.get(inputs[net], [])) + len(sinks) > MAX_FANOUT
        if not loads or length <= reach and not crowded:
            continue
        candidates = sorted((abs(positions[spare][0] - source[0]) + abs(positions[spare][1] - source[1]) + penalty,
                             spare, cell, in_pin)
                            for cell, in_pin, penalty in BUFFERS for spare in free.get(cell, [])
                            if spare not in taken_spares)
        candidates = [entry for entry in candidates if entry[0] <= args.buffer_near]
        if drivers:
            candidates = [entry for entry in candidates if entry[2] == BUFFERS[0][0] and entry[0] <= args.buffer_beside]
        if not candidates:
            if crowded:
                raise MapStop(f"net {inputs[net]} would drive {len(base.loads.get(inputs[net], [])) + len(sinks)} "
                              f"loads, over {MAX_FANOUT}, and no free spare can buffer it near its driver")
            notes.append(f"net {net} runs {length:.0f} um with no free buffer {'beside' if drivers else 'near'} its driver")
            continue
        distance, spare, buffer_cell, in_pin = candidates[0]
        buffers += 1
        buffer_name = f"eco_buffer_{buffers}"
        buffered = f"{net}_buffered"
        # A net of the base already at the fanout limit hands its loads nearest to the buffer over to it, so
        # that the buffer's input takes no ninth place.
        if not drivers and net in inputs:
            base_loads = base.loads.get(inputs[net], [])
            handed = len(base_loads) + 1 - MAX_FANOUT
            if handed > 0:
                bx, by = positions[spare]
                nearest = sorted(base_loads, key=lambda load: abs(positions.get(load[0], (1e9, 1e9))[0] - bx)
                                 + abs(positions.get(load[0], (1e9, 1e9))[1] - by))[:handed]
                if len(sinks) + handed > MAX_FANOUT:
                    raise MapStop(f"net {inputs[net]} is at the fanout limit, and its buffer would drive "
                                  f"{len(sinks) + handed} loads")
                handed_loads.extend((instance, pin, buffered) for instance, pin in nearest)
                notes.append(f"net {inputs[net]} is at the fanout limit: {handed} of its loads move to {buffer_name}")
        taken_spares.add(spare)
        chosen[buffer_name] = spare
        pin_plan[buffer_name] = None
        spare_kind[buffer_name] = buffer_cell
        place[buffer_name] = positions[spare]
        # The far pins move to the buffer's output; an output port's loads move with them.
        for index, (cell, name, connections) in enumerate(cells):
            for pin, value in list(connections.items()):
                if value == net and (name, pin) in sinks:
                    connections[pin] = buffered
        if net in outputs:
            outputs[buffered] = outputs.pop(net)
        cells.append((buffer_cell, buffer_name, {in_pin: net, "X": buffered}))
        net_pins[buffered] = [(buffer_name, "X")] + sinks
        net_pins[net] = [(name, pin) for name, pin in net_pins[net] if name in drivers] + [(buffer_name, in_pin)]
        notes.append(f"net {net} ({length:.0f} um): {buffer_name} on {spare} ({buffer_cell}), "
                     f"{distance:.1f} um from its driver, drives {loads} pins")

    # EDITS
    # A flop's output keeps its own net, since its Q already drives the next flop of its scan chain.
    edits = []
    net_name = {}
    for cell, name, connections in cells:
        for pin, net in connections.items():
            if lef_pins.get(TWINS.get(cell, cell), {}).get(pin) == "output" and CLOCK_PIN in connections:
                net_name[net] = base.pins[chosen[name]]["Q"]
    for net in sorted({net for cell, name, connections in cells for net in connections.values()}):
        if net in inputs or net in net_name:
            continue
        if net in outputs:
            kind, target = outputs[net]
            if kind == "net" and target not in inputs.values():
                net_name[net] = target
                continue
        net_name[net] = f"eco_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"
        edits.append(f"net {net_name[net]}")

    for instance, pin, net in handed_loads:
        edits.append(f"connect {instance} {pin} {net_name[net]}")

    # A constant 0 keeps a spare's pin on its own group's tie-low net, or takes the nearest tie-low net with
    # room under the fanout limit; a constant 1 is an idle spare inverter whose input stays on its tie-low net.
    constants = []
    tie_wanted = []
    for net, (kind, target) in sorted(outputs.items()):
        if net not in wires:
            continue
        loads = [tuple(target.rsplit("/", 1))] if kind == "pin" else base.loads.get(target, [])
        source = wires[net]
        if source == TIE_LOW:
            tie_wanted.extend(loads)
            continue
        total = len(base.loads.get(source, [])) + len(loads)
        if total > MAX_FANOUT:
            raise MapStop(f"cone output {net} is a wire to {source}, which would drive {total} loads, over {MAX_FANOUT}")
        for instance, pin in loads:
            edits.append(f"connect {instance} {pin} {source}")
        notes.append(f"output {net} is a wire: {len(loads)} loads of {target} move to {source}")

    for net, (kind, target) in sorted(outputs.items()):
        if net in wires:
            continue
        new = net_name[net]
        if kind == "pin":
            instance, pin = target.rsplit("/", 1)
            edits.append(f"connect {instance} {pin} {new}")
        elif new == target:
            # The cone no longer reads the old value, so its driver lets go of the net.
            instance, pin = base.driver[target]
            edits.append(f"disconnect {instance} {pin}")
        else:
            for instance, pin in base.loads.get(target, []):
                edits.append(f"connect {instance} {pin} {new}")
    for cell, name, connections in cells:
        spare = chosen[name]
        directions = lef_pins.get(TWINS.get(cell, cell), {})
        for pin, net in sorted(connections.items()):
            if pin in KEPT_PINS or (CLOCK_PIN in connections and pin in (CLOCK_PIN, RESET_PIN)):
                continue
            if directions.get(pin) == "output" and CLOCK_PIN in connections:
                continue
            target = inputs.get(net, net_name.get(net))
            if target == TIE_LOW:
                stand_in_pins = [pin] if pin_plan[name] is None else \
                    [stand_in for stand_in, cone_pin in pin_plan[name].items() if cone_pin == pin]
                for stand_in in stand_in_pins:
                    tie = base.pins[spare].get(stand_in)
                    if tie is None or not TIE_NET.fullmatch(tie):
                        raise MapStop(f"{spare}/{stand_in} takes a constant 0 but is not on a tie-low net")
                    constants.append(f"constant 0: {spare}/{stand_in} stays on {tie}")
                    if cell == "sg13g2_inv_1" and pin == "A":
                        constants.append(f"constant 1: {spare}/Y from {tie} by an idle spare inverter")
                continue
            if pin_plan[name] is None:
                edits.append(f"connect {spare} {pin} {target}")
            elif directions.get(pin) == "output":
                edits.append(f"connect {spare} Y {target}")
            else:
                for stand_in_pin, cone_pin in sorted(pin_plan[name].items()):
                    if cone_pin == pin:
                        edits.append(f"connect {spare} {stand_in_pin} {target}")

    moved = {}
    for edit in edits:
        words = edit.split()
        if words[0] == "connect":
            moved[(words[1], words[2])] = words[3]
        elif words[0] == "disconnect":
            moved[(words[1], words[2])] = None
    room = {net: MAX_FANOUT - count for net, count in tie_loads.items()}
    for (instance, pin), net in moved.items():
        before = base.pins.get(instance, {}).get(pin)
        if before in room:
            room[before] += 1
        if net in room:
            room[net] -= 1
    for instance, pin in tie_wanted:
        x, y = positions.get(instance, (0.0, 0.0))
        options = sorted((abs(positions[tie[:-4]][0] - x) + abs(positions[tie[:-4]][1] - y), tie)
                         for tie, left in room.items() if left > 0 and tie[:-4] in positions)
        if not options:
            raise MapStop(f"{instance}/{pin} takes a constant 0, and no tie-low net has room under {MAX_FANOUT} loads")
        distance, tie = options[0]
        room[tie] -= 1
        edits.append(f"connect {instance} {pin} {tie}")
        constants.append(f"constant 0: {instance}/{pin} to {tie}, {distance:.1f} um away")
    crowded = sorted(net for net, left in room.items() if left < 0)
    if crowded:
        raise MapStop(f"tie-low nets over {MAX_FANOUT} loads after the patch: {', '.join(crowded)}")

    with open(args.edits, "w") as out:
        out.write("# Patch as cell and net edits on the base layout, written by scripts/eco_map.py\n")
        for line in constants:
            out.write(f"# {line}\n")
        for note in notes:
            out.write(f"# {note}\n")
        for register, key in sorted(registers.items()):
            flop = next((name for cell, name, connections in cells if register in name), None)
            if flop:
                out.write(f"# register {key} is {chosen[flop]}\n")
        out.write("\n".join(edits) + "\n")
    with open(args.report, "w") as out:
        counts = defaultdict(int)
        for cell, name, connections in cells:
            counts[TWINS.get(cell, cell)] += 1
        out.write(f"patch cells {len(cells)}, edits {len(edits)}, constants {len(constants)}\n")
        out.write("".join(f"  {line}\n" for line in constants))
        for cell in sorted(counts):
            out.write(f"  {cell:28s} {counts[cell]:3d} used, {len(free.get(cell, [])) - counts[cell]:3d} free left\n")
        out.write("\n".join(notes) + "\n")
        out.write("\nspares left by group (type: free)\n")
        used = set(chosen.values())
        groups = defaultdict(lambda: defaultdict(int))
        for cell, names in free.items():
            for name in names:
                if name not in used:
                    groups[re.match(r"(spare_[a-z]+_\d+)_", name).group(1)][cell.replace("sg13g2_", "")] += 1
        for group in sorted(groups):
            out.write(f"  {group}: " + ", ".join(f"{cell} {count}" for cell, count in sorted(groups[group].items())) + "\n")
    print(f"eco map: {len(cells)} cells on spares, {len(edits)} edits")


if __name__ == "__main__":
    try:
        main()
    except (MapStop, NetlistError) as error:
        print(f"ECO STOP: {error}")
        sys.exit(2)

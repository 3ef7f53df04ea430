"""Checks where an ECO's edits take their constants and what they connect to.

Every constant must come from a spare group's tie-low net, or be an idle spare inverter whose input stays on
one, and no edit may connect a pin to a port's net or to a net that the constraints hold (set_case_analysis),
through buffers and inverters included. Every tie-low net must end with at most the fanout limit of loads.
"""

import argparse
import re
import sys

sys.path.insert(0, "scripts")
from eco_map import MAX_FANOUT, PASSING, TIE_NET, Base  # noqa: E402
from netlist import NetlistError, read_lef_pins  # noqa: E402

CASE_ANALYSIS = re.compile(r"set_case_analysis\s+[01]\s+\[get_ports\s+\{?([^}\]]+)\}?\]")
CONSTANT = re.compile(r"# constant ([01]): (\S+)/(\S+) (stays on|to|from) ([^\s,]+)")


def held_nets(base, sdc_paths):
    """Nets of ports under case analysis, and every net that they reach through buffers and inverters."""
    ports = set()
    for path in sdc_paths:
        for line in open(path):
            found = CASE_ANALYSIS.search(line)
            if found:
                ports.update(found.group(1).split())
    if not ports:
        raise NetlistError(f"no port under case analysis in {', '.join(sdc_paths)}")
    held = set()
    stack = [port for port in ports if port in base.loads or port in base.driver]
    missing = sorted(ports - set(stack))
    if missing:
        raise NetlistError(f"ports under case analysis missing from the netlist: {', '.join(missing)}")
    while stack:
        net = stack.pop()
        if net in held:
            continue
        held.add(net)
        for instance, pin in base.loads.get(net, []):
            if PASSING.match(base.cells[instance]) and "slgcp" not in base.cells[instance]:
                stack.extend(out for out_pin, out in base.pins[instance].items()
                             if base.driver.get(out) == (instance, out_pin))
    return ports, held


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True)
    parser.add_argument("--netlist", required=True, help="the base layout's netlist")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--sdc", nargs="+", required=True, help="the modes' constraints")
    args = parser.parse_args()

    lef_pins, _ = read_lef_pins(args.lef)
    base = Base(args.netlist, lef_pins)
    ports, held = held_nets(base, args.sdc)
    faults = []

    # EDITS
    pins_after = {}
    connects = 0
    declared = []
    for line in open(args.edits):
        words = line.split()
        found = CONSTANT.match(line)
        if found:
            declared.append(found.groups())
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "connect":
            instance, pin, net = words[1:4]
            if instance not in base.cells:
                faults.append(f"{instance} is not a cell of the base")
                continue
            pins_after[(instance, pin)] = net
            connects += 1
            if net in ports or net in base.ports:
                faults.append(f"{instance}/{pin} is connected to port {net}")
            elif net in held:
                faults.append(f"{instance}/{pin} is connected to {net}, which the constraints hold through "
                              f"{', '.join(sorted(ports))}")
        elif words[0] == "disconnect":
            pins_after[(words[1], words[2])] = None

    def net_after(instance, pin):
        return pins_after.get((instance, pin), base.pins.get(instance, {}).get(pin))

    def tie_source(net):
        driver = base.driver.get(net)
        return (net is not None and TIE_NET.fullmatch(net) is not None and driver is not None
                and driver[0].startswith("spare_") and "tielo" in base.cells[driver[0]])

    # CONSTANTS
    for value, instance, pin, how, net in declared:
        if instance not in base.cells:
            faults.append(f"constant {value} at {instance}/{pin}: no such cell")
            continue
        if value == "0":
            if not tie_source(net):
                faults.append(f"constant 0 at {instance}/{pin} comes from {net}, which is no spare tie-low net")
            elif net_after(instance, pin) != net:
                faults.append(f"constant 0 at {instance}/{pin}: the pin ends on {net_after(instance, pin)}, not {net}")
        else:
            spare_inverter = instance.startswith("spare_") and base.cells[instance].startswith("sg13g2_inv")
            if not spare_inverter:
                faults.append(f"constant 1 from {instance}, which is no spare inverter")
            elif not tie_source(net) or net_after(instance, "A") != net:
                faults.append(f"constant 1 from {instance}: its input is on {net_after(instance, 'A')}, no spare tie-low net")
            elif (instance, pin) not in pins_after:
                faults.append(f"constant 1 from {instance}: no edit connects its output {pin}")

    # TIE LOADS
    loads = {}
    for instance, pins in base.pins.items():
        for pin in pins:
            net = net_after(instance, pin)
            if net is not None and TIE_NET.fullmatch(net) and base.driver.get(net) != (instance, pin):
                loads[net] = loads.get(net, 0) + 1
    for (instance, pin), net in pins_after.items():
        if pin not in base.pins.get(instance, {}) and net is not None and TIE_NET.fullmatch(net):
            loads[net] = loads.get(net, 0) + 1
    crowded = sorted(f"{net} ({count})" for net, count in loads.items() if count > MAX_FANOUT)
    if crowded:
        faults.append(f"tie-low nets over {MAX_FANOUT} loads: {', '.join(crowded)}")

    print(f"{connects} connections, {len(declared)} constants "
          f"({sum(1 for item in declared if item[0] == '0')} from tie-low nets, "
          f"{sum(1 for item in declared if item[0] == '1')} from idle spare inverters); "
          f"held ports {', '.join(sorted(ports))} reach {len(held)} nets")
    for fault in faults:
        print(f"CONSTANT FAULT: {fault}")
    if faults:
        print(f"ECO CONSTANTS FAIL: {len(faults)} faults")
        return 1
    print("ECO CONSTANTS PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"ECO CONSTANTS FAIL: {error}")
        sys.exit(1)

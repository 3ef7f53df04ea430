#!/usr/bin/env python3

import argparse
import collections
import heapq
import os
import re
import subprocess
import sys
import time

import numpy as np

from netlist import NetlistError, read_verilog

ALL_ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
CONSTANTS = ("1'b0", "1'b1")
TIE_LOW = CONSTANTS[0]


OBSERVATION_CACHE = {}
FUNCTION_CACHE = {}


class EcoError(Exception):
    pass


# LIBERTY
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;')


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.pins = {}              # pin: {"direction": .., "function": ..}
        self.state = None           # ff or latch group
        self.clock_gate = None      # {"clock", "enables", "output"}

        self._outputs = None
        self._functions = {}

    def outputs(self):
        if self._outputs is None:
            self._outputs = [pin for pin, attrs in self.pins.items() if attrs.get("direction") == "output"]
        return self._outputs

    def function(self, pin):
        if pin not in self._functions:
            text = self.pins[pin].get("function")
            self._functions[pin] = CellFunction(parse_function(text)) if text else None
        return self._functions[pin]


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise EcoError(f"Liberty {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(3):
                if stack:
                    stack.pop()
                continue
            if match.group(1):
                kind, argument = match.group(1), match.group(2).strip().strip('"')
                stack.append({"kind": kind, "name": argument, "attrs": {}, "target": None})
                frame = stack[-1]
                path_kinds = [entry["kind"] for entry in stack]
                if "test_cell" in path_kinds:
                    continue
                if kind == "cell" and len(stack) == 2:
                    frame["target"] = None if argument in cells else cells.setdefault(argument, LibertyCell(argument))
                elif len(stack) >= 3 and stack[1].get("target") is not None:
                    cell = stack[1]["target"]
                    if kind in ("pin", "bus") and stack[-2]["kind"] == "cell":
                        frame["target"] = cell.pins.setdefault(argument, {})
                    elif kind in ("ff", "latch") and stack[-2]["kind"] == "cell":
                        cell.state = {"kind": kind, "vars": [v.strip() for v in argument.split(",")]}
                        frame["target"] = cell.state
                continue
            name, value = match.group(4), match.group(5).strip().strip('"')
            if not stack:
                continue
            frame = stack[-1]
            if frame["target"] is not None and name in ("direction", "function", "next_state", "clear", "preset",
                                                         "clocked_on", "enable", "data_in", "three_state"):
                frame["target"][name] = value
            if frame["kind"] == "pin" and len(stack) >= 3 and stack[1].get("target") is not None:
                cell = stack[1]["target"]
                if name in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin",
                            "clock_gate_out_pin"):
                    if value.lower() == "true":
                        gate = cell.clock_gate or {"clock": None, "enables": [], "output": None}
                        cell.clock_gate = gate
                        if name == "clock_gate_clock_pin":
                            gate["clock"] = frame["name"]
                        elif name == "clock_gate_out_pin":
                            gate["output"] = frame["name"]
                        else:
                            gate["enables"].append(frame["name"])
    return cells


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"[A-Za-z_][\w\[\]\.]*|[01]|[!'()*&|+^]")


def parse_function(text):
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return ("not", primary())
        if token == "(":
            node = either()
            if take() != ")":
                raise EcoError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        else:
            node = ("var", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() is not None and peek() not in ("|", "+", ")", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise EcoError(f"cannot read function {text!r}")
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for child in tree[1:]:
            variables(child, found)
    return found


def python_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        # A constant inside a function is built from its first input, so that it takes the width of the words.
        first = next(iter(names.values()))
        return f"(~({first} ^ {first}))" if tree[1] else f"({first} ^ {first})"
    if kind == "not":
        return f"(~{python_text(tree[1], names)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_text(tree[1], names)} {operator} {python_text(tree[2], names)})"


def verilog_text(tree, names):
    kind = tree[0]
    if kind == "var":
        return names[tree[1]]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog_text(tree[1], names)}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog_text(tree[1], names)} {operator} {verilog_text(tree[2], names)})"


def compile_function(tree, pins):
    names = {pin: f"v{index}" for index, pin in enumerate(pins)}
    text = f"lambda {', '.join(names.values())}: {python_text(tree, names)}"
    if text not in FUNCTION_CACHE:
        FUNCTION_CACHE[text] = eval(text)
    return FUNCTION_CACHE[text]


def truth_table(function, count):
    rows = []
    for row in range(1 << count):
        values = [np.array([ALL_ONES if row >> bit & 1 else np.uint64(0)], dtype=np.uint64) for bit in range(count)]
        rows.append(int(function(*values)[0] & np.uint64(1)))
    return tuple(rows)


class CellFunction:
    def __init__(self, tree):
        self.tree = tree
        self.pins = variables(tree)
        self.call = compile_function(tree, self.pins) if self.pins else None
        self.table = truth_table(self.call, len(self.pins)) if self.pins and len(self.pins) <= 6 else None


# NETLIST MODEL
def top_module(modules):
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [module for name, module in modules.items() if name not in used]
    if not tops:
        raise EcoError("no top module")
    return max(tops, key=lambda module: len(module.instances))


def is_spare(name):
    return "spare" in name.lower()


class Model:
    def __init__(self, module, library, label, skip_outputs=(), redirect=None, pin_redirect=None,
                 extra_instances=(), extra_assigns=(), register_names=None):
        self.label = label
        self.library = library
        self.names = list(CONSTANTS)
        self.index = {name: number for number, name in enumerate(self.names)}
        self.gate_call, self.gate_ins, self.gate_out, self.gate_kind = [], [], [], []
        self.gate_instance, self.gate_key, self.gate_const, self.gate_table = [], [], [], []
        self.instances = []
        self.boundary = {}
        self.observed = {}
        self.registers = {}
        self.skipped = collections.Counter()
        redirect = redirect or {}
        pin_redirect = pin_redirect or {}
        register_names = register_names or {}

        # PORTS
        for bit in module.port_bits("input"):
            self.boundary[f"in:{bit}"] = self.net(bit)
        for bit in module.port_bits("output"):
            port = bit.split("[")[0]
            if port in skip_outputs:
                continue
            self.observed[f"out:{bit}"] = (None, (self.net(redirect.get(bit, bit)),))

        # ASSIGNS
        for target, source in module.assigns:
            self.add_gate(None, (self.net(redirect.get(source, source)),), self.net(target), "assign", None)
        for target, source in extra_assigns:
            self.add_gate(None, (self.net(source),), self.net(target), "assign", None)

        # INSTANCES
        unknown = []
        placed = [(item, True) for item in module.instances] + [(item, False) for item in extra_instances]
        for (cell, name, pins), movable in placed:
            if is_spare(name):
                self.skipped["spare"] += 1
                continue
            library_cell = library.get(cell)
            if library_cell is None:
                if any(pins.values()):
                    unknown.append((cell, name, pins))
                else:
                    self.skipped["physical"] += 1
                continue
            outputs = library_cell.outputs()
            if not outputs:
                self.skipped["physical"] += 1
                continue
            if not any(pins.get(pin) for pin in outputs):
                self.skipped["unloaded"] += 1
                continue
            if not (library_cell.clock_gate or library_cell.state or
                    any(library_cell.pins[pin].get("function") for pin in outputs)):
                self.instances.append((cell, name, {}))
                self.add_macro(library_cell, len(self.instances) - 1, pins, redirect if movable else {})
                continue
            connections = {}
            for pin, bits in pins.items():
                if len(bits) > 1:
                    raise EcoError(f"{label}: {name}.{pin} holds {len(bits)} bits on a one-bit pin")
                if not bits:
                    continue
                bit = bits[0]
                if movable and library_cell.pins.get(pin, {}).get("direction") == "input":
                    bit = pin_redirect.get((name, pin), redirect.get(bit, bit))
                connections[pin] = self.net(bit)
            self.instances.append((cell, name, connections))
            instance = len(self.instances) - 1
            if library_cell.clock_gate:
                self.add_clock_gate(library_cell, instance, connections)
            elif library_cell.state:
                self.add_register(library_cell, instance, connections, register_names.get(name, name))
            else:
                self.add_logic(library_cell, instance, connections)
        for cell, name, pins in unknown:
            self.add_unknown(cell, name, pins, redirect)

        # ORDER
        self.driver = {}
        for gate, out in enumerate(self.gate_out):
            if out in self.driver or out < 2:
                raise EcoError(f"{label}: net {self.names[out]} has more than one driver")
            self.driver[out] = gate
        for key, net in self.boundary.items():
            if net in self.driver:
                raise EcoError(f"{label}: boundary net {self.names[net]} is also driven by a gate")
        self.boundary_nets = set(self.boundary.values())
        self.loads = collections.defaultdict(list)
        for gate, inputs in enumerate(self.gate_ins):
            for net in inputs:
                self.loads[net].append(gate)
        for key, info in self.registers.items():
            info["root"], info["enables"] = self.trace_clock(info["clock"])
            self.observed[key] = self.register_observation(info)
        self.quiet = self.reset_levels()
        self.observed_by = collections.defaultdict(list)
        for key, (_, inputs) in self.observed.items():
            for net in inputs:
                self.observed_by[net].append(key)
        self.order = self.topological_order()
        self.position = {gate: place for place, gate in enumerate(self.order)}
        read = {net for inputs in self.gate_ins for net in inputs} | set(self.observed_by)
        self.undriven = sorted(net for net in read if net >= 2 and net not in self.driver and net not in self.boundary_nets)

    def net(self, name):
        if name in ("1'bx", "1'bz"):
            name = "1'b0"
        number = self.index.get(name)
        if number is None:
            number = self.index[name] = len(self.names)
            self.names.append(name)
        return number

    def add_gate(self, call, inputs, out, kind, instance, key=None, const=None, table=None):
        self.gate_table.append(table)
        self.gate_call.append(call)
        self.gate_ins.append(tuple(inputs))
        self.gate_out.append(out)
        self.gate_kind.append(kind)
        self.gate_instance.append(instance)
        self.gate_key.append(key)
        self.gate_const.append(const)

    def add_logic(self, library_cell, instance, connections):
        for pin in library_cell.outputs():
            if pin not in connections:
                continue
            function = library_cell.function(pin)
            if not function.pins:
                self.add_gate(None, (), connections[pin], "const", instance, const=function.tree[1])
                continue
            missing = [name for name in function.pins if name not in connections]
            if missing:
                raise EcoError(f"{self.label}: {self.instances[instance][1]} leaves {', '.join(missing)} open")
            self.add_gate(function.call, [connections[name] for name in function.pins], connections[pin], "logic",
                          instance, table=function.table)

    def add_clock_gate(self, library_cell, instance, connections):
        gate = library_cell.clock_gate
        enables = [connections.get(pin, 0) for pin in gate["enables"]]
        inputs = [connections[gate["clock"]]] + enables

        def call(clock, *values):
            enable = values[0]
            for value in values[1:]:
                enable = enable | value
            return clock & enable

        self.add_gate(call, inputs, connections[gate["output"]], "clock_gate", instance)

    def add_register(self, library_cell, instance, connections, key_name):
        state = library_cell.state
        key = f"reg:{key_name}"
        if key in self.registers:
            raise EcoError(f"{self.label}: two registers named {key_name}")
        state_net = self.net(f"{key_name}/state")
        self.boundary[key] = state_net
        for pin in library_cell.outputs():
            if pin in connections:
                function = library_cell.function(pin)
                if function.pins not in ([state["vars"][0]], [state["vars"][1]]):
                    raise EcoError(f"{library_cell.name}.{pin}: output {function.tree} is not the stored state")
                inverted = function.pins == [state["vars"][1]]
                self.add_gate(None, (state_net,), connections[pin], "register_out", instance, key=key,
                              const=1 if inverted else 0)
        data = parse_function(state.get("next_state") or state.get("data_in"))
        clock_pin = state.get("clocked_on") or state.get("enable")
        clear = parse_function(state["clear"]) if state.get("clear") else None
        preset = parse_function(state["preset"]) if state.get("preset") else None
        pins_of = lambda tree: variables(tree) if tree else []
        self.registers[key] = {
            "instance": instance, "state": state_net, "latch": state["kind"] == "latch",
            "data": (data, [connections.get(pin, 0) for pin in variables(data)]),
            "clear": (clear, [connections.get(pin, 1) for pin in pins_of(clear)]),
            "preset": (preset, [connections.get(pin, 1) for pin in pins_of(preset)]),
            "clock": connections.get(re.sub(r"[!']", "", clock_pin).strip(), 0),
            "connections": connections,
        }

    def add_macro(self, library_cell, instance, pins, redirect):
        cell, name, _ = self.instances[instance]
        for pin, bits in pins.items():
            direction = library_cell.pins.get(pin, {}).get("direction")
            self.add_macro_pin(name, pin, bits, direction, redirect)

    def add_unknown(self, cell, name, pins, redirect):
        # Pin directions of a cell missing from the Liberty come from the connections: a pin is taken as an
        # output when no other driver of its nets is known.
        self.instances.append((cell, name, {}))
        driven = {self.names[net] for net in self.gate_out} | {self.names[net] for net in self.boundary.values()}
        for pin, bits in pins.items():
            direction = "input" if any(bit in driven or bit in CONSTANTS for bit in bits) else "output"
            self.add_macro_pin(name, pin, bits, direction, redirect)
        self.skipped["inferred"] += 1

    def add_macro_pin(self, name, pin, bits, direction, redirect):
        width = len(bits)
        for place, bit in enumerate(bits):
            key = f"mac:{name}/{pin}[{width - 1 - place}]"
            if direction == "output":
                if bit not in CONSTANTS:
                    self.boundary[key] = self.net(bit)
            elif direction == "input":
                self.observed[key] = (None, (self.net(redirect.get(bit, bit)),))

    def trace_clock(self, net):
        enables = []
        seen = set()
        while net not in seen:
            seen.add(net)
            gate = self.driver.get(net)
            if gate is None:
                break
            kind = self.gate_kind[gate]
            if kind == "assign":
                net = self.gate_ins[gate][0]
            elif kind == "clock_gate":
                enables.append(self.gate_ins[gate][1:])
                net = self.gate_ins[gate][0]
            elif kind == "logic" and len(self.gate_ins[gate]) == 1:
                net = self.gate_ins[gate][0]
            else:
                break
        return net, enables

    def reset_levels(self):
        """Boundary keys that reach clear or preset pins through buffers and inverters alone, each with the
        level at which those pins are inactive."""
        key_of = {net: key for key, net in self.boundary.items()}
        levels = {}
        for info in self.registers.values():
            for tree, nets in (info["clear"], info["preset"]):
                if tree is None or len(nets) != 1:
                    continue
                call = compile_function(tree, variables(tree))
                inactive = [level for level in (0, 1)
                            if not call(np.array([ALL_ONES if level else 0], dtype=np.uint64))[0]]
                if len(inactive) != 1:
                    continue
                net, level = nets[0], inactive[0]
                while net not in key_of:
                    gate = self.driver.get(net)
                    if gate is None or len(self.gate_ins[gate]) != 1 or self.gate_kind[gate] == "register_out":
                        break
                    if self.gate_kind[gate] == "logic":
                        table = self.gate_table[gate]
                        if table not in ((0, 1), (1, 0)):
                            break
                        level ^= table[0]
                    net = self.gate_ins[gate][0]
                if net in key_of:
                    levels.setdefault(key_of[net], set()).add(level)
        return {key: found.pop() for key, found in levels.items() if len(found) == 1}

    def register_observation(self, info):
        data_tree, data_nets = info["data"]
        clear_tree, clear_nets = info["clear"]
        preset_tree, preset_nets = info["preset"]
        groups = [list(group) for group in info["enables"]]
        if info["latch"]:
            groups.append([info["clock"]])
        names = iter(f"v{index}" for index in range(64))
        inputs = []

        def text_of(tree, nets):
            mapping = {}
            for pin, net in zip(variables(tree), nets):
                mapping[pin] = next(names)
                inputs.append(net)
            return python_text(tree, mapping)

        body = text_of(data_tree, data_nets)
        enables = []
        for group in groups:
            terms = []
            for net in group:
                terms.append(next(names))
                inputs.append(net)
            enables.append("(" + " | ".join(terms) + ")")
        state = "state"
        if enables:
            enable = " & ".join(enables)
            body = f"(({body}) & ({enable})) | ({state} & ~({enable}))"
        if preset_tree is not None:
            body = f"({body}) | {text_of(preset_tree, preset_nets)}"
        if clear_tree is not None:
            body = f"({body}) & ~{text_of(clear_tree, clear_nets)}"
        arguments = [f"v{index}" for index in range(len(inputs))] + [state]
        inputs.append(info["state"])
        text = f"lambda {', '.join(arguments)}: {body}"
        if text not in OBSERVATION_CACHE:
            OBSERVATION_CACHE[text] = eval(text)
        return (OBSERVATION_CACHE[text], tuple(inputs))

    def topological_order(self):
        pending = [0] * len(self.gate_out)
        for gate, inputs in enumerate(self.gate_ins):
            pending[gate] = sum(1 for net in inputs if net in self.driver)
        ready = collections.deque(gate for gate, count in enumerate(pending) if count == 0)
        order = []
        while ready:
            gate = ready.popleft()
            order.append(gate)
            for load in self.loads.get(self.gate_out[gate], ()):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        if len(order) != len(self.gate_out):
            stuck = [self.names[self.gate_out[gate]] for gate, count in enumerate(pending) if count > 0][:5]
            raise EcoError(f"{self.label}: combinational loop through {', '.join(stuck)}")
        return order

    # SIMULATION
    def simulate(self, values, words):
        table = np.zeros((len(self.names), words), dtype=np.uint64)
        table[1] = ALL_ONES
        for key, net in self.boundary.items():
            table[net] = values[key]
        for gate in self.order:
            table[self.gate_out[gate]] = self.evaluate(gate, table)
        observed = {key: self.observe(key, table) for key in self.observed}
        return table, observed

    def evaluate(self, gate, table, changed=None):
        kind = self.gate_kind[gate]
        inputs = self.gate_ins[gate]
        if changed:
            values = [changed[net] if net in changed else table[net] for net in inputs]
        else:
            values = [table[net] for net in inputs]
        if kind in ("assign", "register_out"):
            return ~values[0] if self.gate_const[gate] else values[0].copy()
        if kind == "const":
            return np.full(table.shape[1], ALL_ONES if self.gate_const[gate] else 0, dtype=np.uint64)
        return self.gate_call[gate](*values)

    def observe(self, key, table, changed=None):
        call, inputs = self.observed[key]
        if changed:
            values = [changed[net] if net in changed else table[net] for net in inputs]
        else:
            values = [table[net] for net in inputs]
        return values[0].copy() if call is None else call(*values)

    def force(self, table, net, value):
        changed = {net: value}
        queue = [self.position[gate] for gate in self.loads.get(net, ())]
        heapq.heapify(queue)
        reached = set(self.observed_by.get(net, ()))
        done = set()
        while queue:
            place = heapq.heappop(queue)
            if place in done:
                continue
            done.add(place)
            gate = self.order[place]
            result = self.evaluate(gate, table, changed)
            out = self.gate_out[gate]
            if result.tobytes() == table[out].tobytes():
                continue
            changed[out] = result
            reached.update(self.observed_by.get(out, ()))
            for load in self.loads.get(out, ()):
                heapq.heappush(queue, self.position[load])
        return changed, {key: self.observe(key, table, changed) for key in reached}

    def detach(self, net):
        replacement = self.net(f"{self.names[net]}/patched")
        for gate in self.loads.pop(net, []):
            self.gate_ins[gate] = tuple(replacement if value == net else value for value in self.gate_ins[gate])
            self.loads[replacement].append(gate)
        for key in self.observed_by.pop(net, []):
            call, inputs = self.observed[key]
            self.observed[key] = (call, tuple(replacement if value == net else value for value in inputs))
            self.observed_by[replacement].append(key)
        self.boundary_nets.add(replacement)
        return replacement

    def reattach(self, net, replacement):
        for gate in self.loads.pop(replacement, []):
            self.gate_ins[gate] = tuple(net if value == replacement else value for value in self.gate_ins[gate])
            self.loads[net].append(gate)
        for key in self.observed_by.pop(replacement, []):
            call, inputs = self.observed[key]
            self.observed[key] = (call, tuple(net if value == replacement else value for value in inputs))
            self.observed_by[net].append(key)
        self.boundary_nets.discard(replacement)

    # STRUCTURE
    def fanout_nets(self, net):
        found = set()
        stack = [self.gate_out[gate] for gate in self.loads.get(net, ())]
        while stack:
            current = stack.pop()
            if current in found:
                continue
            found.add(current)
            stack.extend(self.gate_out[gate] for gate in self.loads.get(current, ()))
        return found

    def fanin_nets(self, nets):
        found = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net < 2 or net in found:
                continue
            found.add(net)
            gate = self.driver.get(net)
            if gate is not None and self.gate_kind[gate] != "register_out":
                stack.extend(self.gate_ins[gate])
        return found

    def register_output(self, key):
        outputs = [gate for gate in self.loads.get(self.boundary[key], ()) if self.gate_kind[gate] == "register_out"]
        outputs.sort(key=lambda gate: self.gate_const[gate])
        return self.gate_out[outputs[0]] if outputs else self.boundary[key]

    def is_buffer(self, gate):
        if self.gate_kind[gate] == "assign":
            return not self.gate_const[gate]
        if self.gate_kind[gate] != "logic" or len(self.gate_ins[gate]) != 1:
            return False
        cell = self.library[self.instances[self.gate_instance[gate]][0]]
        return any(cell.function(pin).table == (0, 1) for pin in cell.outputs())



# STIMULUS
def random_values(keys, words, seed, hold, quiet=None):
    # Resets are held inactive on 15 patterns of 16, or half of every check would run in reset.
    generator = np.random.default_rng(seed)
    ordered = sorted(keys)
    block = np.frombuffer(generator.bytes(len(ordered) * words * 8), dtype=np.uint64).reshape(len(ordered), words).copy()
    values = {key: block[place] for place, key in enumerate(ordered)}
    for key, level in sorted((quiet or {}).items()):
        if key in values:
            draws = np.frombuffer(generator.bytes(3 * words * 8), dtype=np.uint64).reshape(3, words)
            active = values[key] & draws[0] & draws[1] & draws[2]
            values[key] = ~active if level else active
    for name, level in hold.items():
        key = f"in:{name}"
        if key in values:
            values[key] = np.full(words, ALL_ONES if level else 0, dtype=np.uint64)
    return values


class Backtrace:
    """Sets boundary bits so that a net takes a value. At each cell a row of its truth table is drawn, the rows
    weighted by how often simulation saw their input values, and up to four rows are tried."""

    def __init__(self, model, table, generator, held):
        self.model, self.table, self.generator = model, table, generator
        self.every_row = False
        self.key_of = {net: key for key, net in model.boundary.items() if key not in held}
        self.patterns = table.shape[1] * 64
        self.odds = {}

    def chance(self, net, value):
        if net not in self.odds:
            self.odds[net] = (ones(self.table[net]) + 1) / (self.patterns + 2)
        return self.odds[net] if value else 1 - self.odds[net]

    def run(self, net, value, budget=2000, fixed=None, every_row=False):
        self.assigned, self.trail, self.budget, self.every_row = dict(fixed or {}), [], budget, every_row
        if not self.justify(net, value):
            return None
        return {self.key_of[net]: level for net, level in self.assigned.items() if net in self.key_of}

    def justify(self, net, value):
        model = self.model
        if net < 2:
            return net == value
        if net in self.assigned:
            return self.assigned[net] == value
        self.budget -= 1
        if self.budget < 0:
            return False
        self.assigned[net] = value
        self.trail.append(net)
        if net in self.key_of:
            return True
        gate = model.driver.get(net)
        if gate is None:
            return False
        kind, inputs = model.gate_kind[gate], model.gate_ins[gate]
        if kind in ("assign", "register_out"):
            return self.justify(inputs[0], value ^ (1 if model.gate_const[gate] else 0))
        if kind == "const":
            return model.gate_const[gate] == value
        table = model.gate_table[gate]
        if kind != "logic" or table is None:
            return False
        rows, weights = [], []
        for row, out in enumerate(table):
            if out == value:
                weight = 1.0
                for place, source in enumerate(inputs):
                    weight *= self.chance(source, row >> place & 1)
                rows.append(row)
                weights.append(weight)
        for _ in range(len(rows) if self.every_row else min(4, len(rows))):
            pick = self.generator.random() * sum(weights)
            choice = 0
            while choice < len(rows) - 1 and pick > weights[choice]:
                pick -= weights[choice]
                choice += 1
            row = rows.pop(choice)
            weights.pop(choice)
            mark = len(self.trail)
            if all(self.justify(source, row >> place & 1) for place, source in enumerate(inputs)):
                return True
            while len(self.trail) > mark:
                del self.assigned[self.trail.pop()]
            if self.budget < 0:
                return False
        return False


def rare_targets(model, table, nets, patterns, excluded=()):
    floor = max(2, patterns // 256)
    found = []
    for net in nets:
        if net < 2 or net in model.boundary_nets or model.names[net].endswith("/state") or net not in model.driver:
            continue
        signature = table[net]
        count = ones(signature)
        if floor <= count <= patterns - floor:
            continue
        if 0 < count < patterns and (signature.tobytes() in excluded or (~signature).tobytes() in excluded):
            continue
        found.append((min(count, patterns - count), net, 1 if count < patterns - count else 0))
    return found


def differing_hits(old_observed, new_observed):
    hits = {}
    for key, value in new_observed.items():
        if key in old_observed:
            differ = value ^ old_observed[key]
            if differ.any():
                hits[key] = np.nonzero(np.unpackbits(differ.view(np.uint8), bitorder="little"))[0]
    return hits


def stimulus(old, new, words, seed, hold, share=0.375, flip=3, justified_share=0.375, tries=4, extra=None,
             new_first=True):
    """Random values on the boundary, in three parts. The first is plain random. The last is drawn near the
    patterns on which the two netlists differ, in equal parts for every observed point that differs, each
    boundary bit flipped with probability 2**-flip; it is drawn twice, the second time near the differences that
    the first draw found. The middle part holds patterns built by backtrace for rare nets: those of the new
    logic, and those of the old logic that feeds the points that differ, either group first."""
    keys = set(old.boundary) | set(new.boundary)
    values = random_values(keys, words, seed, hold, {**old.quiet, **new.quiet})
    near = int(words * share)
    justified = int(words * justified_share)
    if extra:
        room = (words - near - justified) * 64
        for key, bits in extra.items():
            if key in values and not (key.startswith("in:") and key[3:] in hold):
                unpacked = np.unpackbits(values[key].view(np.uint8), bitorder="little")
                unpacked[:min(room, len(bits))] = bits[:room]
                values[key] = np.packbits(unpacked, bitorder="little").view(np.uint64)
    generator = np.random.default_rng(seed + 1)
    held = {f"in:{name}" for name in hold}
    ordered = [key for key in sorted(keys) if key not in held]
    report = {"random": (words - near - justified) * 64}
    if extra:
        report["counterexamples"] = len(next(iter(extra.values())))

    def draw_near(hits):
        chosen = np.concatenate([generator.choice(found, size=near * 64 // len(hits) + 1) for found in hits.values()])
        chosen = generator.permutation(chosen)[:near * 64]
        sources, place = np.unique(chosen, return_inverse=True)
        base = np.stack([values[key][sources // 64] for key in ordered])
        bits = ((base >> (sources % 64).astype(np.uint64)) & np.uint64(1)).astype(np.uint8)[:, place]
        flips = generator.integers(0, 1 << flip, size=bits.shape, dtype=np.uint8) == 0
        packed = np.packbits(bits ^ flips, axis=1, bitorder="little").view(np.uint64)
        for row, key in enumerate(ordered):
            values[key] = np.concatenate([values[key][:words - near], packed[row]])

    # NEAR THE DIFFERENCES
    old_table, old_observed = old.simulate(values, words)
    new_table, new_observed = new.simulate(values, words)
    hits = differing_hits(old_observed, new_observed)
    report["differing"] = len(np.unique(np.concatenate(list(hits.values())))) if hits else 0
    if hits and near:
        draw_near(hits)
        old_table, old_observed = old.simulate(values, words)
        new_table, new_observed = new.simulate(values, words)
        hits = differing_hits(old_observed, new_observed)

    # RARE NETS
    if justified:
        known = {old_table[net].tobytes() for net in range(2, old_table.shape[0])}
        targets = [(count, new, net, value) for count, net, value in
                   rare_targets(new, new_table, range(2, len(new.names)), words * 64, known)]
        feeding = old.fanin_nets(net for key in hits for net in old.observed[key][1])
        targets += [(count, old, net, value) for count, net, value in
                    rare_targets(old, old_table, sorted(feeding), words * 64)]
        targets.sort(key=lambda item: ((item[1] is new) != new_first, item[0]))
        targets = [(count, model, net, value, None) for count, model, net, value in targets]
        # A register that only the new netlist has is written where its next state differs from its output,
        # which a decoded write enable makes rare: those patterns are built first. Its enable and the enable's
        # complement meet again in the write multiplexer, and the likely rows conflict there, so every row of
        # a cell is tried.
        for key in sorted(key for key in new.registers if key not in old.registers and key in new.observed):
            data, output = new.observed[key][1][0], new.boundary[key]
            targets[:0] = [(0, new, data, value, {output: 1 - value}) for value in (0, 1)]
        start = words - near - justified
        placed = 0
        tracers = {old: Backtrace(old, old_table, generator, held), new: Backtrace(new, new_table, generator, held)}
        for _, model, net, value, fixed in targets:
            if placed == justified * 64:
                break
            built = 0
            wanted = 4 * tries if model is new else tries
            for attempt in range(2 * wanted):
                if fixed:
                    found = tracers[model].run(net, value, budget=20000, fixed=fixed, every_row=True)
                else:
                    found = tracers[model].run(net, value)
                if found is None:
                    if attempt >= 1 and not built:
                        break
                    continue
                built += 1
                word, bit = start + placed // 64, np.uint64(placed % 64)
                for key, level in found.items():
                    if level:
                        values[key][word] |= np.uint64(1) << bit
                    else:
                        values[key][word] &= ~(np.uint64(1) << bit)
                placed += 1
                if built == wanted or placed == justified * 64:
                    break
        report["rare nets"] = len(targets)
        report["built for rare nets"] = placed
        old_table, old_observed = old.simulate(values, words)
        new_table, new_observed = new.simulate(values, words)
        hits = differing_hits(old_observed, new_observed)

    # NEAR AGAIN
    if hits and near:
        draw_near(hits)
        old_table, old_observed = old.simulate(values, words)
        new_table, new_observed = new.simulate(values, words)
    report["near"] = near * 64
    return values, old_table, old_observed, new_table, new_observed, report


def ones(vector):
    return int(np.unpackbits(vector.view(np.uint8)).sum())


# SIGNATURE INDEX
class SignatureIndex:
    def __init__(self, model, table, usable):
        self.model, self.table = model, table
        self.buckets = collections.defaultdict(list)
        for net in usable:
            self.buckets[table[net].tobytes()].append(net)
        for bucket in self.buckets.values():
            bucket.sort(key=self.rank)

    def rank(self, net):
        gate = self.model.driver.get(net)
        return (gate is not None and self.model.is_buffer(gate), net)

    def equal(self, signature):
        return self.buckets.get(signature.tobytes(), [])

    def find(self, signature, excluded, name=None):
        # A net that is constant on every pattern, such as one that a held input sets, stands for nothing but
        # itself: it is matched by name alone, so that no constant is drawn from a held port or its fanout.
        if not signature.any() or not (~signature).any():
            same = self.model.index.get(name) if name is not None else None
            if same is not None and same not in excluded and self.table[same].tobytes() == signature.tobytes():
                return same, False
            return None
        for inverted, wanted in ((False, signature), (True, ~signature)):
            bucket = self.buckets.get(wanted.tobytes())
            if not bucket:
                continue
            if name is not None:
                same = self.model.index.get(name)
                if same is not None and same not in excluded and same in bucket:
                    return same, inverted
            for net in bucket:
                if net not in excluded:
                    return net, inverted
        return None

    def preference(self, net, name):
        return (self.model.names[net] != name,) + self.rank(net)


# RECTIFICATION
class Rectifier:
    def __init__(self, old, new, library, args, log, counterexamples=None):
        self.old, self.new, self.library, self.args, self.log = old, new, library, args, log
        self.counterexamples = counterexamples
        self.words = args.words
        self.patterns = self.words * 64

    def run(self):
        old, new = self.old, self.new
        (_, self.old_table, self.old_observed, self.new_table, self.new_observed,
         self.stimulus) = stimulus(old, new, self.words, self.args.seed, self.args.hold, self.args.near_share,
                                   extra=self.counterexamples, new_first=False)
        self.log("patterns: " + ", ".join(f"{value} {label}" for label, value in self.stimulus.items()))
        self.original_old = self.old_table.copy()
        self.original_size = len(old.names)
        self.frozen = set()
        self.original_observed = dict(self.old_observed)

        # CHANGED POINTS
        self.new_registers = sorted(key for key in new.registers if key not in old.registers)
        self.removed_registers = sorted(key for key in old.registers if key not in new.registers)
        stray = sorted(key for key in new.observed if key not in old.observed and not key.startswith("reg:"))
        if stray:
            raise EcoError(f"observed only in the new netlist: {', '.join(stray[:5])}")
        missing_boundary = sorted(key for key in new.boundary if key not in old.boundary and not key.startswith("reg:"))
        if missing_boundary:
            raise EcoError(f"boundary only in the new netlist: {', '.join(missing_boundary[:5])}")
        self.compared = [key for key in new.observed if key in old.observed]
        self.changed = sorted(key for key in self.compared if not self.matches(key))
        self.log(f"{len(self.changed)} observed points differ, {len(self.new_registers)} new registers, "
                 f"{len(self.removed_registers)} registers only in the old netlist")

        # SIGNATURES OF THE OLD NETLIST
        usable = [net for net in range(2, len(old.names)) if net in old.driver or net in old.boundary_nets]
        usable = [net for net in usable if not old.names[net].endswith("/state")]
        self.index = SignatureIndex(old, self.original_old, usable)
        self.new_state_mask = np.array([name.endswith("/state") for name in new.names])
        self.new_constant_mask = ~(self.new_table.any(axis=1) & (~self.new_table).any(axis=1))
        self.difference = np.array([net for net in range(2, len(new.names)) if not self.new_state_mask[net]
                                    and self.index.find(self.new_table[net], ()) is None], dtype=np.int64)
        self.log(f"{len(self.difference)} nets of the new netlist have no equal in the old one")

        # Logic depth of each new net from the registers and inputs. Among sources that mend as much, the shallowest
        # wins, so that a point reads a register's output rather than the logic of its next state.
        self.new_depth = np.zeros(len(new.names), dtype=np.int64)
        for gate in new.topological_order():
            inputs = [self.new_depth[net] for net in new.gate_ins[gate] if net in new.driver]
            self.new_depth[new.gate_out[gate]] = 1 + max(inputs, default=0)

        # POINTS
        self.analyses = {}
        self.committed = set()
        register_cone = self.cone([new.register_output(key) for key in self.new_registers], set())
        if register_cone is not None:
            self.committed = self.commit(register_cone)
        self.points = []
        remaining = list(self.changed)
        while remaining and len(self.points) < self.args.max_points:
            point = self.best_point(remaining)
            if point is None:
                break
            self.apply(point)
            self.points.append(point)
            cone = self.cone([term for term, _ in point["terms"]], self.frozen)
            if cone is not None:
                self.committed |= self.commit(cone)
            remaining = [key for key in self.compared if not self.matches(key)]
            self.log(f"point {old.names[point['net']]} <= {source_text(point, old, new)}: mends {point['gain']}, "
                     f"{point['cost']} cells, "
                     f"{len(remaining)} observed points still differ")
        self.fallback = []
        for key in remaining:
            data_pins = variables(new.registers[key]["data"][0]) if key.startswith("reg:") else []
            if len(data_pins) != 1 or data_pins[0] not in old.registers[key]["connections"]:
                raise EcoError(f"no rectification point for {key}")
            self.fallback.append((key, data_pins[0]))
        if self.fallback:
            self.log(f"{len(self.fallback)} registers take the whole D cone of the new netlist")

    def commit(self, cone):
        new = self.new
        done = {gate for gate in cone["cells"] if new.gate_kind[gate] == "logic"} | cone["registers"]
        return done | {net for net, (_, inverted) in cone["inputs"].items() if inverted}

    def restore(self):
        for point in reversed(self.points):
            self.old.reattach(point["net"], point["replacement"])

    def matches(self, key):
        return self.old_observed[key].tobytes() == self.new_observed[key].tobytes()

    def candidates(self, remaining):
        old = self.old
        bit = {key: 1 << place for place, key in enumerate(remaining)}
        mask = collections.defaultdict(int)
        for key in remaining:
            for net in old.observed[key][1]:
                mask[net] |= bit[key]
        for gate in reversed(old.order):
            out = old.gate_out[gate]
            if mask.get(out) and old.gate_kind[gate] != "register_out":
                for net in old.gate_ins[gate]:
                    mask[net] |= mask[out]
        reach = [(net, value) for net, value in mask.items()
                 if 2 <= net < self.original_size and value and not old.names[net].endswith("/state")]
        depth = {}
        for gate in old.order:
            depth[old.gate_out[gate]] = 1 + max((depth.get(net, 0) for net in old.gate_ins[gate]), default=0)
        reach.sort(key=lambda item: (-bin(item[1]).count("1"), -depth.get(item[0], 0), item[0]))
        return reach

    def best_point(self, remaining):
        best = None
        tried = 0
        started = time.time()
        for net, _ in self.candidates(remaining)[:self.args.max_candidates]:
            tried += 1
            point = self.try_point(net, best["score"] if best else 0.0)
            if point is not None and (best is None or point["score"] > best["score"]):
                best = point
        self.log(f"  {tried} candidate nets tried in {time.time() - started:.1f} s")
        return best

    def analyse(self, net):
        """Flip net and collect what that breaks and mends, with the new sources that fit. The result stays
        valid until net itself or one of the points that it reaches changes."""
        if net in self.analyses:
            return self.analyses[net]
        current = self.old_table[net]
        _, reached = self.old.force(self.old_table, net, ~current)
        breaks = np.zeros(self.words, dtype=np.uint64)
        mended = {}
        for key, value in reached.items():
            if key in self.new_observed:
                now = ~(self.old_observed[key] ^ self.new_observed[key])
                after = ~(value ^ self.new_observed[key])
                breaks |= now & ~after
                if (~now & after).any():
                    mended[key] = ~now & after
        result = {"reached": set(reached), "sources": [], "covered": sorted(mended), "total": 0}
        if mended:
            mends = np.zeros(self.patterns, dtype=np.int32)
            for value in mended.values():
                mends += np.unpackbits((value & ~breaks).view(np.uint8), bitorder="little")
            result["total"] = int(mends.sum())
            if result["total"] >= self.args.min_mends:
                target = np.packbits((mends > 0).astype(np.uint8), bitorder="little").view(np.uint64)
                result["sources"] = self.new_matches(current, breaks, target, mends)
        self.analyses[net] = result
        return result

    def try_point(self, net, floor):
        """The best drive for net from the new netlist. It must keep net on every pattern on which a flip would
        break an observed point that matches now, and should flip net where that mends points that differ."""
        analysis = self.analyse(net)
        if analysis["total"] < self.args.min_mends or analysis["total"] / 2 <= floor:
            return None
        best = None
        excluded = None
        for source in analysis["sources"]:
            terms, gain = source["terms"], source["gain"]
            extra = sum(1 for _, inverted in terms if inverted) + (len(terms) - 1) + (1 if source["mode"] else 0)
            if gain < self.args.min_mends or gain / (extra + 2) <= max(floor, best["score"] if best else 0.0):
                continue
            if excluded is None:
                excluded = self.old.fanout_nets(net) | self.frozen
            cone = self.cone([term for term, _ in terms], excluded)
            if cone is None:
                continue
            cost = cone["cost"] + extra
            score = gain / (cost + 2)
            if best is None or score > best["score"]:
                best = dict(source, net=net, covered=analysis["covered"], cost=cost, score=score)
        return best

    def new_matches(self, current, breaks, target, mends, limit=3):
        """Sources for net from the new netlist: a net M alone, or net | X and net & X where X is a net or the
        AND of two nets, each taken true or inverted. A source must hold the wanted value wherever a flip would
        break a point; they are ranked by the mends that they gain."""
        table = self.new_table
        zeros = np.zeros(self.words, dtype=np.uint64)
        searches = [(None, breaks, current, target, ~current),
                    ("or", breaks & ~current, zeros, target & ~current, ~zeros),
                    ("and", breaks & current, ~zeros, target & current, zeros)]
        found = []
        for mode, mask, wanted, gain_mask, gain_wanted in searches:
            if not gain_mask.any():
                continue
            single = 0
            for inverted in (False, True):
                want = ~wanted if inverted else wanted
                rows = self.difference if mode or not mask.any() else None
                if mask.any():
                    word = int(np.argmax([bin(int(value)).count("1") for value in mask]))
                    if rows is None:
                        rows = np.nonzero(((table[:, word] ^ want[word]) & mask[word]) == 0)[0]
                    else:
                        rows = rows[((table[rows, word] ^ want[word]) & mask[word]) == 0]
                    rows = rows[~(((table[rows] ^ want) & mask).any(axis=1))]
                if rows is self.difference:
                    rows = np.concatenate([np.array([0, 1], dtype=np.int64), rows])
                rows = rows[((rows < 2) | ~self.new_constant_mask[rows]) & ~self.new_state_mask[rows]]
                if not len(rows):
                    continue
                gain_want = ~gain_wanted if inverted else gain_wanted
                hits = ~(table[rows] ^ gain_want) & gain_mask
                keep = hits.any(axis=1)
                rows, hits = rows[keep], hits[keep]
                if not len(rows):
                    continue
                gains = np.unpackbits(hits.view(np.uint8), axis=1, bitorder="little") @ mends
                for place in np.lexsort((self.new_depth[rows], -gains))[:limit]:
                    found.append({"terms": [(int(rows[place]), inverted)], "negate": False, "mode": mode,
                                  "gain": int(gains[place])})
                    single = max(single, int(gains[place]))
            total = int(np.unpackbits(gain_mask.view(np.uint8), bitorder="little") @ mends)
            if mode and single < total:
                found.extend(self.pair_matches(mode, mask, gain_mask, total))
        found.sort(key=lambda item: -item["gain"])
        return found

    def pair_matches(self, mode, mask, gain_mask, gain, width=600, limit=4):
        """X = P & Q over nets of the new logic, for net | X (X is 1 on every pattern to mend and 0 on mask) or
        net & ~X (the same, with X the complement of the wanted value)."""
        table = self.new_table
        rows = self.difference[~self.new_state_mask[self.difference]]
        signatures = table[rows]
        true_side = ~((gain_mask & ~signatures).any(axis=1))
        false_side = ~((gain_mask & signatures).any(axis=1))
        candidates = [(int(row), False) for row in rows[true_side]] + [(int(row), True) for row in rows[false_side]]
        if len(candidates) < 2:
            return []
        values = np.stack([~table[row] if inverted else table[row] for row, inverted in candidates])
        spill = values & mask
        depths = np.array([self.new_depth[row] for row, inverted in candidates])
        order = np.lexsort(([ones(row) for row in spill], depths))[:width]
        values, spill = values[order], spill[order]
        candidates = [candidates[place] for place in order]
        pairs = []
        for first in range(len(candidates)):
            clash = (values[first + 1:] & spill[first]).any(axis=1)
            for second in np.nonzero(~clash)[0][:limit]:
                pairs.append((first, first + 1 + int(second)))
            if len(pairs) >= limit * 4:
                break
        return [{"terms": [candidates[first], candidates[second]], "negate": mode == "and", "mode": mode,
                 "gain": gain} for first, second in pairs]

    def informative(self, signature):
        count = ones(signature)
        floor = max(1, self.patterns // 256)
        return floor <= count <= self.patterns - floor

    def cone(self, roots, excluded):
        new = self.new
        cells, inputs, constants, registers = set(), {}, {}, set()
        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net < 2:
                constants[net] = net
                continue
            gate = new.driver.get(net)
            if gate is not None and new.gate_kind[gate] == "const":
                constants[net] = new.gate_const[gate]
                continue
            if gate is not None and new.gate_kind[gate] == "register_out" and new.gate_key[gate] in self.new_registers:
                key = new.gate_key[gate]
                cells.add(gate)
                if key not in registers:
                    registers.add(key)
                    info = new.registers[key]
                    stack.extend(info["data"][1])
                    stack.extend(net for group in info["enables"] for net in group)
                continue
            signature = self.new_table[net]
            boundary = net in new.boundary_nets or (gate is not None and new.gate_kind[gate] == "register_out")
            if boundary or self.informative(signature):
                found = self.index.find(signature, excluded, new.names[net])
                if found is not None:
                    inputs[net] = found
                    continue
            if gate is None or boundary:
                return None
            cells.add(gate)
            stack.extend(new.gate_ins[gate])
        logic = {gate for gate in cells if new.gate_kind[gate] == "logic"}
        committed = getattr(self, "committed", set())
        cost = len(logic - committed) + len(registers - committed)
        cost += sum(1 for net, (_, inverted) in inputs.items() if inverted and net not in committed)
        return {"cells": cells, "inputs": inputs, "constants": constants, "registers": registers, "cost": cost}

    def source_value(self, point):
        value = None
        for term, inverted in point["terms"]:
            signature = ~self.new_table[term] if inverted else self.new_table[term]
            value = signature if value is None else value & signature
        return ~value if point["negate"] else value

    def apply(self, point):
        value = self.source_value(point)
        if point["mode"] == "or":
            value = value | self.old_table[point["net"]]
        elif point["mode"] == "and":
            value = value & self.old_table[point["net"]]
        changed, reached = self.old.force(self.old_table, point["net"], value)
        for net, result in changed.items():
            if net != point["net"]:
                self.old_table[net] = result
        moved = set()
        for key, result in reached.items():
            if result.tobytes() != self.old_observed[key].tobytes():
                moved.add(key)
            self.old_observed[key] = result
        self.analyses = {net: analysis for net, analysis in self.analyses.items()
                         if net not in changed and not analysis["reached"] & moved}
        point["replacement"] = self.old.detach(point["net"])
        self.old_table = np.vstack([self.old_table, value[None, :]])
        self.frozen |= self.old.fanout_nets(point["replacement"])


# PATCH
def sanitize(name):
    text = re.sub(r"[^A-Za-z0-9_]", "_", name.lstrip("\\"))
    return re.sub(r"_+", "_", text).strip("_") or "net"


def find_cell(library, table):
    found = []
    for name, cell in library.items():
        outputs = cell.outputs()
        if cell.state or cell.clock_gate or len(outputs) != 1 or cell.pins[outputs[0]].get("three_state"):
            continue
        function = cell.function(outputs[0])
        if function is not None and function.table == table:
            found.append((len(name), name, tuple(function.pins), outputs[0]))
    if not found:
        raise EcoError(f"the Liberty holds no cell with the truth table {table}")
    return min(found)[1:]


def find_inverter(library):
    cell, inputs, output = find_cell(library, (1, 0))
    return cell, inputs[0], output


class Patch:
    def __init__(self, rectifier):
        self.rectifier = rectifier
        old, new = rectifier.old, rectifier.new
        excluded = set()
        for point in rectifier.points:
            excluded |= old.fanout_nets(point["replacement"])
        for key, pin in rectifier.fallback:
            excluded |= old.fanout_nets(old.registers[key]["connections"][pin])
        roots = [term for point in rectifier.points for term, _ in point["terms"]]
        roots += [new.register_output(key) for key in rectifier.new_registers]
        roots += [new.registers[key]["data"][1][0] for key, _ in rectifier.fallback]
        self.cone = rectifier.cone(roots, excluded)
        if self.cone is None:
            raise EcoError("the patch cone reaches a boundary net that the old netlist lacks")
        self.clocks = {key: self.register_clock(key) for key in rectifier.new_registers}

    def register_clock(self, key):
        rectifier = self.rectifier
        old, new = rectifier.old, rectifier.new
        info = new.registers[key]
        root = info["root"]
        name = key[4:]
        neighbours = []
        for other, other_info in new.registers.items():
            if other == key or other not in old.registers:
                continue
            if other_info["root"] == root and other_info["enables"] == info["enables"]:
                neighbours.append((len(os.path.commonprefix([name, other[4:]])), other))
        neighbours.sort(reverse=True)
        nearest = [other for common, other in neighbours if common == neighbours[0][0]] if neighbours else []
        old_root = old.index.get(new.names[root])
        leaves = collections.Counter(old.names[old.registers[other]["clock"]] for other in nearest)
        if old_root is None and not leaves:
            raise EcoError(f"{name}: no old net carries the clock {new.names[root]}")

        reset = None
        clear_nets = info["clear"][1]
        if clear_nets and clear_nets[0] >= 2:
            signature = rectifier.new_table[clear_nets[0]]
            matches = list(rectifier.index.equal(signature))
            driving = collections.Counter()
            for other in nearest:
                other_clear = old.registers[other]["clear"][1]
                if other_clear and other_clear[0] in matches:
                    driving[other_clear[0]] += 1
            if driving:
                reset = driving.most_common(1)[0][0]
            elif matches:
                reset = min(matches, key=lambda net: rectifier.index.preference(net, new.names[clear_nets[0]]))
            else:
                raise EcoError(f"{name}: no old net carries the reset {new.names[clear_nets[0]]}")
        return {"root": old.names[old_root] if old_root is not None else None, "new_root": new.names[root],
                "leaf": leaves.most_common(1)[0][0] if leaves else None,
                "reset": old.names[reset] if reset is not None else None,
                "reset_new": new.names[clear_nets[0]] if clear_nets else None,
                "reset_matches": len(matches) if clear_nets and clear_nets[0] >= 2 else 0,
                "neighbours": len(nearest), "neighbour": nearest[0][4:] if nearest else None,
                "gated": len(info["enables"])}



# OUTPUT FILES
class Writer:
    def __init__(self, rectifier, patch, library):
        self.rectifier, self.patch, self.library = rectifier, patch, library
        self.taken = set()
        self.names = {}           # new net: text in cone.v
        self.inputs = []          # (port, old net)
        self.ports = {}           # old net: port
        self.outputs = []         # (port, point)
        self.registers = []       # (variable, key)

    def unique(self, prefix, name):
        base = f"{prefix}{sanitize(name)}"
        text, count = base, 1
        while text in self.taken:
            count += 1
            text = f"{base}_{count}"
        self.taken.add(text)
        return text

    def tie_low(self):
        # Constants enter the cone as one input, which the mapping takes from a spare group's tie-low net:
        # a 1 is an inverter on it, so that the spare types need no tie-high cell.
        if TIE_LOW not in self.ports:
            self.ports[TIE_LOW] = self.unique("", "tie_low")
            self.inputs.append((self.ports[TIE_LOW], TIE_LOW))
        return self.ports[TIE_LOW]

    def port(self, old_name):
        if old_name not in self.ports:
            self.ports[old_name] = self.unique("i_", old_name)
            self.inputs.append((self.ports[old_name], old_name))
        return self.ports[old_name]

    def build(self):
        rectifier, patch = self.rectifier, self.patch
        old, new = rectifier.old, rectifier.new
        cone = patch.cone

        # PORTS AND NETS
        for net, (old_net, inverted) in sorted(cone["inputs"].items(), key=lambda item: old.names[item[1][0]]):
            port = self.port(old.names[old_net])
            self.names[net] = f"~{port}" if inverted else port
        for net, value in cone["constants"].items():
            self.names[net] = self.tie_low() if value == 0 else f"~{self.tie_low()}"
        for key in sorted(patch.clocks):
            clock = patch.clocks[key]
            self.port(clock["root"] or clock["leaf"])
            if clock["reset"]:
                self.port(clock["reset"])
        for gate in sorted(cone["cells"], key=lambda gate: new.position[gate]):
            if new.gate_kind[gate] == "logic":
                self.names[new.gate_out[gate]] = self.unique("n_", new.names[new.gate_out[gate]])
        for key in sorted(cone["registers"]):
            variable = self.unique("r_", key[4:])
            self.registers.append((variable, key))
            for gate in new.loads.get(new.boundary[key], ()):
                if new.gate_kind[gate] == "register_out":
                    self.names[new.gate_out[gate]] = f"~{variable}" if new.gate_const[gate] else variable
        for point in rectifier.points:
            if point["mode"]:
                self.port(old.names[point["net"]])
        for point in rectifier.points:
            self.outputs.append((self.unique("o_", old.names[point["net"]]), point))
        for key, pin in rectifier.fallback:
            source = {"fallback": f"{key[4:]}/{pin}", "terms": [(new.registers[key]["data"][1][0], False)],
                      "negate": False, "mode": None}
            self.outputs.append((self.unique("o_", f"{key[4:]}_{pin}"), source))

    def logic_cells(self):
        new = self.rectifier.new
        return sorted((gate for gate in self.patch.cone["cells"] if new.gate_kind[gate] == "logic"),
                      key=lambda gate: new.position[gate])

    def register_data(self, key, variable):
        info = self.rectifier.new.registers[key]
        data_tree, data_nets = info["data"]
        pins = variables(data_tree)
        data = verilog_text(data_tree, {pin: self.names[net] for pin, net in zip(pins, data_nets)})
        for group in info["enables"]:
            data = f"(({' | '.join(self.names[net] for net in group)}) ? {data} : {variable})"
        return data

    def cone_text(self):
        new = self.rectifier.new
        lines = ["module eco_cone ("]
        ports = [f"  input  wire {port}" for port, _ in self.inputs]
        ports += [f"  output wire {port}" for port, _ in self.outputs]
        lines.append(",\n".join(ports))
        lines.append(");")
        cells = self.logic_cells()
        for gate in cells:
            lines.append(f"  wire {self.names[new.gate_out[gate]]};")
        for variable, _ in self.registers:
            lines.append(f"  reg  {variable};")
        lines.append("")
        for gate in cells:
            cell, name, connections = new.instances[new.gate_instance[gate]]
            out = new.gate_out[gate]
            pin = next(pin for pin, net in connections.items() if net == out)
            function = self.library[cell].function(pin)
            names = {variable: self.names[connections[variable]] for variable in function.pins}
            lines.append(f"  assign {self.names[out]} = {verilog_text(function.tree, names)};")
        for variable, key in self.registers:
            clock = self.patch.clocks[key]
            clock_port = self.ports[clock["root"] or clock["leaf"]]
            data = self.register_data(key, variable)
            lines.append("")
            if clock["reset"]:
                reset_port = self.ports[clock["reset"]]
                lines.append(f"  always @(posedge {clock_port} or negedge {reset_port})")
                lines.append(f"    if (!{reset_port})")
                lines.append(f"      {variable} <= 1'b0;")
                lines.append("    else")
                lines.append(f"      {variable} <= {data};")
            else:
                lines.append(f"  always @(posedge {clock_port})")
                lines.append(f"    {variable} <= {data};")
        lines.append("")
        for port, point in self.outputs:
            lines.append(f"  assign {port} = {self.source_verilog(point)};")
        lines.append("endmodule")
        return "\n".join(lines) + "\n"

    def source_verilog(self, point):
        parts = [invert(self.names[net]) if inverted else self.names[net] for net, inverted in point["terms"]]
        text = " & ".join(parts)
        if point["negate"]:
            text = f"~({text})" if len(parts) > 1 else invert(text)
        if point["mode"]:
            own = self.ports[self.rectifier.old.names[point["net"]]]
            text = f"{own} {'|' if point['mode'] == 'or' else '&'} {text if len(parts) == 1 else f'({text})'}"
        return text

    def map_text(self):
        old = self.rectifier.old
        lines = [f"input\t{port}\t{name}" for port, name in self.inputs]
        for port, point in self.outputs:
            if "fallback" in point:
                lines.append(f"output\t{port}\tpin\t{point['fallback']}")
            else:
                lines.append(f"output\t{port}\tnet\t{old.names[point['net']]}")
        lines += [f"register\t{variable}\t{key[4:]}" for variable, key in self.registers]
        return "\n".join(lines) + "\n"

    def instances(self):
        new, library = self.rectifier.new, self.library
        inverter, inverter_in, inverter_out = find_inverter(library)
        instances, assigns, inverted = [], [], {}

        def negated(source):
            if source not in inverted:
                inverted[source] = f"{source}_n"
                instances.append((inverter, f"{source}_inverter", {inverter_in: [source], inverter_out: [f"{source}_n"]}))
            return inverted[source]

        def bit(net):
            text = self.names[net]
            return negated(text[1:]) if text.startswith("~") else text

        for gate in self.logic_cells():
            cell, name, connections = new.instances[new.gate_instance[gate]]
            instances.append((cell, name, {pin: [bit(net)] for pin, net in connections.items()}))
        for variable, key in self.registers:
            info = new.registers[key]
            if info["enables"]:
                raise EcoError(f"{key[4:]} sits behind a clock gate in the new netlist; check the mapped patch instead")
            cell, name, connections = new.instances[info["instance"]]
            clock = self.patch.clocks[key]
            state_vars = library[cell].state["vars"]
            pins = {}
            for pin, net in connections.items():
                if library[cell].pins[pin].get("direction") == "output":
                    true_output = library[cell].function(pin).pins == [state_vars[0]]
                    pins[pin] = [variable if true_output else f"{variable}_n"]
                elif net == info["clock"]:
                    pins[pin] = [self.ports[clock["root"] or clock["leaf"]]]
                elif clock["reset"] and net == info["clear"][1][0]:
                    pins[pin] = [self.ports[clock["reset"]]]
                else:
                    pins[pin] = [bit(net)]
            instances.append((cell, variable, pins))
        old = self.rectifier.old
        and_cell = find_cell(library, (0, 0, 0, 1))
        nand_cell = find_cell(library, (1, 1, 1, 0))
        or_cell = find_cell(library, (0, 1, 1, 1))
        for port, point in self.outputs:
            sources = [bit(net) for net, _ in point["terms"]]
            sources = [negated(source) if inverted else source for source, (_, inverted) in zip(sources, point["terms"])]
            if len(sources) == 2:
                cell, pins, out = nand_cell if point["negate"] else and_cell
                instances.append((cell, f"{port}_term", {pins[0]: [sources[0]], pins[1]: [sources[1]], out: [f"{port}_term"]}))
                source = f"{port}_term"
            else:
                source = negated(sources[0]) if point["negate"] else sources[0]
            if point["mode"]:
                cell, pins, out = or_cell if point["mode"] == "or" else and_cell
                own = self.ports[old.names[point["net"]]]
                instances.append((cell, f"{port}_{point['mode']}", {pins[0]: [own], pins[1]: [source], out: [port]}))
            else:
                assigns.append((port, source))
        module = type("PatchModule", (), {})()
        module.instances, module.assigns = instances, assigns
        return module


def invert(text):
    return text[1:] if text.startswith("~") else f"~{text}"


def source_text(point, old, new):
    parts = [f"{'~' if inverted else ''}{new.names[net]}" for net, inverted in point["terms"]]
    text = " & ".join(parts)
    if point["negate"]:
        text = f"~({text})"
    if point["mode"]:
        text = f"{old.names[point['net']]} {'|' if point['mode'] == 'or' else '&'} ({text})"
    return text


def read_map(path):
    entries = {"input": [], "output": [], "register": []}
    try:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields and fields[0] in entries:
                entries[fields[0]].append(fields[1:])
    except OSError as error:
        raise EcoError(f"map {path}: {error}")
    return entries


# PATCHED OLD NETLIST
def patched_model(old_module, library, patch_module, entries, skip_outputs, inverted_output=None):
    inputs = {port: net for port, net in entries["input"]}
    outputs = {port: (kind, target) for port, kind, target in entries["output"]}
    variables_of = {variable: name for variable, name in entries["register"]}
    if inverted_output is not None and inverted_output < 0:
        inverted_output += len(outputs)
    redirect, pin_redirect = {}, {}
    for number, (port, (kind, target)) in enumerate(outputs.items()):
        net = f"eco/{port}"
        if number == inverted_output:
            net = f"eco/{port}/inverted"
        if kind == "net":
            redirect[target] = net
        else:
            instance, pin = target.rsplit("/", 1)
            pin_redirect[(instance, pin)] = net

    def bind(bit):
        if bit in CONSTANTS or bit in ("1'bx", "1'bz"):
            return bit
        return inputs.get(bit, f"eco/{bit}")

    instances, register_names = [], {}
    for cell, name, pins in patch_module.instances:
        instance = f"eco/{name}"
        library_cell = library.get(cell)
        if library_cell is not None and library_cell.state:
            bare = name.lstrip("\\")
            variable = max((v for v in variables_of if bare == v or bare.startswith(v + "$") or bare.startswith(v + "_reg")),
                           key=len, default=None)
            if variable is None:
                raise EcoError(f"patch register {name} matches no register of the map")
            register_names[instance] = variables_of[variable]
        instances.append((cell, instance, {pin: [bind(bit) for bit in bits] for pin, bits in pins.items()}))
    assigns = [(bind(target), bind(source)) for target, source in patch_module.assigns]
    if inverted_output is not None:
        if not 0 <= inverted_output < len(outputs):
            raise EcoError(f"the patch has {len(outputs)} outputs, so output {inverted_output} cannot be inverted")
        port = list(outputs)[inverted_output]
        inverter, inverter_in, inverter_out = find_inverter(library)
        instances.append((inverter, "eco/deliberate_inverter",
                          {inverter_in: [f"eco/{port}"], inverter_out: [f"eco/{port}/inverted"]}))
    missing = sorted(set(variables_of.values()) - set(register_names.values()))
    if missing:
        raise EcoError(f"the patch lacks the registers {', '.join(missing)}")
    return Model(old_module, library, "patched", skip_outputs=skip_outputs, redirect=redirect,
                 pin_redirect=pin_redirect, extra_instances=instances, extra_assigns=assigns,
                 register_names=register_names)


def self_check(patched, old, new, entries, words, seed, hold, share, log):
    values, _, _, new_table, new_observed, report = stimulus(old, new, words, seed, hold, share)
    log("check patterns: " + ", ".join(f"{value} {label}" for label, value in report.items()))
    patched_table, patched_observed = patched.simulate(values, words)
    failures = []

    # EXERCISE
    # A patch output that never leaves its point's old value, or a new register that is never written, has
    # not been checked, so the check fails on it.
    exercised = []
    for port, kind, target in entries["output"]:
        if kind == "net":
            count = ones(patched_table[patched.index[f"eco/{port}"]] ^ patched_table[patched.index[target]])
            exercised.append((f"output {port} differs from {target}", count))
    for _, name in entries["register"]:
        key = f"reg:{name}"
        changes = new_observed[key] ^ values[key]
        tree, nets = new.registers[key]["clear"]
        if tree is not None:
            changes &= ~compile_function(tree, variables(tree))(*[new_table[net] for net in nets])
        exercised.append((f"register {name} changes outside reset", ones(changes)))
    for label, count in exercised:
        log(f"  {label} on {count} patterns")
        if count == 0:
            failures.append((label, "never, so this part of the patch is unchecked"))

    # OBSERVED POINTS
    differ = np.zeros(words, dtype=np.uint64)
    for key, value in new_observed.items():
        if key not in patched_observed:
            failures.append((key, "missing from the patched netlist"))
        elif value.tobytes() != patched_observed[key].tobytes():
            differ |= value ^ patched_observed[key]
            failures.append((key, f"differs on {ones(value ^ patched_observed[key])} of {words * 64} patterns"))
    undriven = [net for net in patched.undriven if patched.names[net].startswith("eco/")]
    if undriven:
        failures.append(("patch", f"{len(undriven)} patch nets have no driver, such as {patched.names[undriven[0]]}"))
    failing = np.nonzero(np.unpackbits(differ.view(np.uint8), bitorder="little"))[0][:256]
    counterexamples = None
    if len(failing):
        counterexamples = {key: np.unpackbits(value.view(np.uint8), bitorder="little")[failing]
                           for key, value in values.items()}
    return failures, len(new_observed), counterexamples


# REPORTS
def points_text(rectifier, writer):
    old, new = rectifier.old, rectifier.new
    lines = ["Points", "======", ""]
    for number, (port, point) in enumerate(writer.outputs):
        if "fallback" in point:
            lines.append(f"{number}. Pin {point['fallback']} moves to patch output {port}, which carries the whole "
                         f"D cone of the new netlist.")
            continue
        lines.append(f"{number}. Old net {old.names[point['net']]}")
        lines.append(f"   Its loads move to patch output {port}, which replaces its driver for them. The driver stays, "
                     f"and the patch reads it only where the source below names the net.")
        lines.append(f"   Source: {source_text(point, old, new)}")
        single = len(point["terms"]) == 1 and not point["mode"]
        if single:
            polarity = "inverted" if point["terms"][0][1] else "true"
            lines.append(f"   Polarity: {polarity}.")
        lines.append(f"   It mends {len(point['covered'])} changed points, with {point['cost']} cells that no earlier "
                     f"point or new register needs.")
    lines += ["", "New registers", "=============", ""]
    for variable, key in writer.registers:
        clock = writer.patch.clocks[key]
        lines.append(f"{key[4:]} (patch register {variable})")
        lines.append(f"   Clock: {clock['new_root']} in the new netlist, old net {clock['root']}. Its {clock['neighbours']} "
                     f"nearest registers on the same clock and clock gates ({clock['neighbour']} and others) take "
                     f"{clock['leaf']}.")
        lines.append(f"   Reset: {clock['reset_new']} in the new netlist, old net {clock['reset']} "
                     f"({clock['reset_matches']} old nets carry the same reset).")
        if clock["gated"]:
            lines.append("   The new netlist clocks it through a clock gate, so the patch holds its value by a feedback choice.")
    return "\n".join(lines) + "\n"


def cell_counts(rectifier, writer):
    new = rectifier.new
    counts = collections.Counter(new.instances[new.gate_instance[gate]][0] for gate in writer.logic_cells())
    for _, key in writer.registers:
        counts[new.instances[new.registers[key]["instance"]][0]] += 1
    inverted = sum(1 for text in writer.names.values() if text.startswith("~i_"))
    for _, point in writer.outputs:
        inverted += sum(1 for _, flip in point["terms"] if flip)
        if len(point["terms"]) == 1 and point["negate"]:
            inverted += 1
        if len(point["terms"]) == 2:
            counts["and2 of two terms"] += 1
        if point.get("mode"):
            counts[f"{point['mode']}2 with the point's old value"] += 1
    if inverted:
        counts["inverters for polarity"] += inverted
    return counts


def report_text(rectifier, writer, timings, check):
    old, new = rectifier.old, rectifier.new
    held = ", ".join(f"{name}={level}" for name, level in rectifier.args.hold.items()) or "none"
    lines = ["ECO patch report", "================", ""]
    lines.append(f"Patterns: {rectifier.patterns} ({rectifier.words} words of 64), seed {rectifier.args.seed}, "
                 f"inputs held: {held}, outputs left out: {', '.join(rectifier.args.skip_output)}.")
    lines += ["", "Boundary", "--------", ""]

    def count(model, prefix, where="boundary"):
        return sum(1 for key in getattr(model, where) if key.startswith(prefix))

    matched = len(set(old.registers) & set(new.registers))
    rows = [
        ("input port bits", count(old, "in:"), count(new, "in:")),
        ("registers", len(old.registers), len(new.registers)),
        ("registers matched by name", matched, matched),
        ("macro output bits", count(old, "mac:"), count(new, "mac:")),
        ("observed registers", count(old, "reg:", "observed"), count(new, "reg:", "observed")),
        ("observed output bits", count(old, "out:", "observed"), count(new, "out:", "observed")),
        ("observed macro input bits", count(old, "mac:", "observed"), count(new, "mac:", "observed")),
        ("gates simulated", len(old.gate_out), len(new.gate_out)),
        ("spare cells left out", old.skipped["spare"], new.skipped["spare"]),
        ("physical-only cells left out", old.skipped["physical"], new.skipped["physical"]),
        ("cells with no loaded output", old.skipped["unloaded"], new.skipped["unloaded"]),
        ("cells read by connections only", old.skipped["inferred"], new.skipped["inferred"]),
        ("nets read without a driver", len(old.undriven), len(new.undriven)),
    ]
    lines.append(f"{'':32} {'old':>8} {'new':>8}")
    lines += [f"{label:32} {first:>8} {second:>8}" for label, first, second in rows]
    undriven = set(old.undriven)
    readers = collections.Counter((cell, pin) for cell, _, connections in old.instances
                                  for pin, net in connections.items() if net in undriven)
    if readers:
        lines.append("")
        lines.append("The old nets without a driver (left by spare cells) are read by " +
                     ", ".join(f"{count} {cell} pins {pin}" for (cell, pin), count in sorted(readers.items())) + ".")
    lines.append("")
    lines.append("Registers only in the new netlist: " + (", ".join(k[4:] for k in rectifier.new_registers) or "none"))
    lines.append("Registers only in the old netlist: " + (", ".join(k[4:] for k in rectifier.removed_registers) or "none"))
    lines += ["", "Changed points", "--------------", ""]
    for key in rectifier.changed:
        differing = ones(rectifier.original_observed[key] ^ rectifier.new_observed[key])
        lines.append(f"{key[:3]}  {key[4:]}  ({differing} patterns)")
    lines += ["", "Points chosen", "-------------", ""]
    for point in rectifier.points:
        lines.append(f"{old.names[point['net']]} <= {source_text(point, old, new)}  (mends {point['gain']} point-patterns of "
                     f"{len(point['covered'])} points, cone of {point['cost']} cells)")
    for key, pin in rectifier.fallback:
        lines.append(f"{key[4:]}/{pin} <= the whole D cone of the new netlist, since no smaller point was found")
    lines += ["", "Patch cells by type (new netlist)", "---------------------------------", ""]
    counts = cell_counts(rectifier, writer)
    lines += [f"{cell:36} {number:>4}" for cell, number in sorted(counts.items())]
    lines.append(f"{'total':36} {sum(counts.values()):>4}")
    lines.append("")
    lines.append(f"Patch inputs from old nets: {len(writer.inputs)}. Patch outputs: {len(writer.outputs)}.")
    lines += ["", "Self-check", "----------", "", check]
    lines += ["", "Run time", "--------", ""]
    lines += [f"{label:36} {seconds:6.1f} s" for label, seconds in timings]
    return "\n".join(lines) + "\n"


# FORMAL CHECK
# Random patterns can miss a patch output that also feeds logic which must keep its old value, where that logic
# acts only in rare states (the first word of a long frame, say). Every observed point that the patch reaches is
# therefore proved against the new netlist: its two next-state functions over the inputs, the registers' outputs
# and the macros' outputs, with the held inputs at their levels, are handed to the SAT solver as a miter. A
# difference comes back as a counterexample, which the rectification takes like the random check's.
SOLVER = "z3"
FORMAL_MAX_INPUTS = 16
FORMAL_ROUNDS = 8
TABLE_CACHE = {}


def packed_table(call, count):
    """The truth table of call over count inputs, row r taking input i from bit i of r."""
    if count > FORMAL_MAX_INPUTS:
        raise EcoError(f"a function of {count} inputs is too wide for the formal check")
    cached = TABLE_CACHE.get((call, count))
    if cached is not None:
        return cached
    rows = 1 << count
    index = np.arange(max(rows, 64), dtype=np.uint64)
    inputs = [np.packbits(((index >> np.uint64(bit)) & np.uint64(1)).astype(np.uint8), bitorder="little").view(np.uint64)
              for bit in range(count)]
    result = np.unpackbits(np.asarray(call(*inputs), dtype=np.uint64).view(np.uint8), bitorder="little")
    table = TABLE_CACHE[(call, count)] = tuple(int(value) for value in result[:rows])
    return table


class Formula:
    """Clauses in DIMACS numbering. Variable 1 is true, so literal -1 is the constant 0. Boundary keys share one
    variable across the models that are encoded."""

    def __init__(self):
        self.count = 1
        self.clauses = [[1]]
        self.shared = {}

    def fresh(self):
        self.count += 1
        return self.count

    def function(self, table, inputs):
        if table == (0, 1):
            return inputs[0]
        if table == (1, 0):
            return -inputs[0]
        if len(set(table)) == 1:
            return 1 if table[0] else -1
        out = self.fresh()
        for row, value in enumerate(table):
            clause = [-literal if row >> bit & 1 else literal for bit, literal in enumerate(inputs)]
            self.clauses.append(clause + [out if value else -out])
        return out

    def gate(self, model, gate, inputs):
        kind = model.gate_kind[gate]
        if kind == "const":
            return 1 if model.gate_const[gate] else -1
        if kind == "assign":
            return inputs[0]
        if kind == "register_out":
            return -inputs[0] if model.gate_const[gate] else inputs[0]
        table = model.gate_table[gate] or packed_table(model.gate_call[gate], len(inputs))
        return self.function(table, inputs)

    def encoder(self, model, hold):
        """A function from a net of the model to its literal, encoding the net's fan-in cone on first use."""
        key_of = {net: key for key, net in model.boundary.items()}
        memo = {0: -1, 1: 1}

        def literal(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in memo:
                    stack.pop()
                    continue
                key = key_of.get(current)
                if key is not None:
                    if key.startswith("in:") and key[3:] in hold:
                        memo[current] = 1 if hold[key[3:]] else -1
                    else:
                        if key not in self.shared:
                            self.shared[key] = self.fresh()
                        memo[current] = self.shared[key]
                    stack.pop()
                    continue
                gate = model.driver.get(current)
                if gate is None:
                    memo[current] = self.fresh()
                    stack.pop()
                    continue
                pending = [source for source in model.gate_ins[gate] if source not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                memo[current] = self.gate(model, gate, [memo[source] for source in model.gate_ins[gate]])
            return memo[net]

        return literal

    def solve(self, folder, extra):
        path = os.path.join(folder, "formal.cnf")
        with open(path, "w") as out:
            out.write(f"p cnf {self.count} {len(self.clauses) + len(extra)}\n")
            for clause in self.clauses + extra:
                out.write(" ".join(str(literal) for literal in clause) + " 0\n")
        try:
            result = subprocess.run([SOLVER, "-dimacs", path], capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise EcoError(f"the SAT solver did not answer: {error}")
        lines = result.stdout.split("\n")
        if lines[0].strip() == "s UNSATISFIABLE":
            return None
        if lines[0].strip() != "s SATISFIABLE":
            raise EcoError(f"the SAT solver answered {result.stdout[:80]!r} {result.stderr[:80]!r}")
        values = set()
        for line in lines[1:]:
            if line.startswith("v "):
                values.update(int(word) for word in line.split()[1:] if word != "0")
        return values


def observation_literal(formula, literal, model, key):
    call, inputs = model.observed[key]
    sources = [literal(net) for net in inputs]
    if call is None:
        return sources[0]
    return formula.function(packed_table(call, len(sources)), sources)


def formal_check(patched, new, hold, keys_of_boundary, folder, seed, log):
    """Proves each observed point that the patch reaches equal in the patched and the new netlist. Returns the
    failures and the counterexamples over every boundary key, or None for them when all points are proved."""
    started = [net for name, net in patched.index.items() if name.startswith("eco/")]
    reached = set(started)
    stack = list(started)
    keys = set()
    while stack:
        net = stack.pop()
        keys.update(patched.observed_by.get(net, ()))
        for gate in patched.loads.get(net, ()):
            out = patched.gate_out[gate]
            if out not in reached:
                reached.add(out)
                stack.append(out)
    failures = []
    formula = Formula()
    patched_literal = formula.encoder(patched, hold)
    new_literal = formula.encoder(new, hold)
    differences = {}
    for key in sorted(keys):
        if key not in new.observed:
            failures.append((key, "reached by the patch but not observed in the new netlist"))
            continue
        differences[key] = formula.function((0, 1, 1, 0), [observation_literal(formula, patched_literal, patched, key),
                                                            observation_literal(formula, new_literal, new, key)])
    live = {key: literal for key, literal in differences.items() if literal != -1}
    log(f"formal check: {len(keys)} observed points reached by the patch, {len(live)} left to the solver "
        f"({formula.count} variables, {len(formula.clauses)} clauses)")
    models = []
    blocked = []
    for _ in range(FORMAL_ROUNDS):
        if not live:
            break
        found = formula.solve(folder, blocked + [list(live.values())])
        if found is None:
            break
        differing = sorted(key for key, literal in live.items() if literal in found)
        for key in differing:
            failures.append((key, "differs in the formal check"))
            blocked.append([-live.pop(key)])
        models.append(found)
    if live and models and len(models) == FORMAL_ROUNDS:
        failures.append(("formal check", f"stopped after {FORMAL_ROUNDS} counterexamples"))
    log(f"formal check: {len(failures)} points differ")
    if not models:
        return failures, None
    generator = np.random.default_rng(seed)
    counterexamples = {}
    for key in sorted(keys_of_boundary):
        variable = formula.shared.get(key)
        bits = generator.integers(0, 2, size=len(models), dtype=np.uint8)
        if key.startswith("in:") and key[3:] in hold:
            bits[:] = hold[key[3:]]
        elif variable is not None:
            bits = np.array([1 if variable in found else 0 for found in models], dtype=np.uint8)
        counterexamples[key] = bits
    return failures, counterexamples


# MAIN
def hold_setting(text):
    name, _, level = text.partition("=")
    if level not in ("0", "1"):
        raise argparse.ArgumentTypeError(f"{text}: expected NAME=0 or NAME=1")
    return name, int(level)


def main():
    parser = argparse.ArgumentParser(description="Compute a functional ECO patch between two flat gate netlists.")
    parser.add_argument("--old", required=True, help="netlist of the base layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files, standard cells first")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--hold", type=hold_setting, action="append", default=None, help="input held at a level")
    parser.add_argument("--skip-output", action="append", default=None, help="output port left out of the comparison")
    parser.add_argument("--words", type=int, default=128, help="64-bit words of patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--check-words", type=int, default=256)
    parser.add_argument("--check-seed", type=int, default=7)
    parser.add_argument("--near-share", type=float, default=0.375, help="share of words drawn near differing patterns")
    parser.add_argument("--max-candidates", type=int, default=4000, help="candidate nets tried for each point")
    parser.add_argument("--max-points", type=int, default=24)
    parser.add_argument("--min-mends", type=int, default=8, help="least mended patterns that justify a point")
    parser.add_argument("--refine", type=int, default=2, help="rectifications again on the check's failing patterns")
    parser.add_argument("--patch", help="resynthesized cone netlist: check it, with the port map in --out, in place "
                                         "of computing a patch")
    parser.add_argument("--invert-output", type=int, help="invert this patch output in the check")
    args = parser.parse_args()
    args.hold = dict(args.hold or [("scan_en", 0)])
    args.skip_output = args.skip_output or ["scan_out"]
    started = time.time()
    timings = []
    suffix = "" if args.invert_output is None else f"_inverted_{args.invert_output}"

    def log(text):
        print(text, flush=True)

    def lap(label):
        nonlocal started
        now = time.time()
        timings.append((label, now - started))
        started = now

    try:
        os.makedirs(args.out, exist_ok=True)
        library = read_liberty(args.liberty)
        lap("Liberty")
        old_module = top_module(read_verilog(args.old))
        new_module = top_module(read_verilog(args.new))
        lap("netlists read")
        old = Model(old_module, library, "old", skip_outputs=args.skip_output)
        new = Model(new_module, library, "new", skip_outputs=args.skip_output)
        lap("models built")

        if args.patch:
            entries = read_map(os.path.join(args.out, "cone_ports.map"))
            patch_module = top_module(read_verilog(args.patch))
            patched = patched_model(old_module, library, patch_module, entries, args.skip_output,
                                    inverted_output=args.invert_output)
            counts = collections.Counter(cell for cell, _, _ in patch_module.instances)
            log("patch cells: " + ", ".join(f"{count} {cell}" for cell, count in sorted(counts.items())) +
                f", {sum(counts.values())} in all")
            failures, total, _ = self_check(patched, old, new, entries, args.check_words, args.check_seed,
                                            args.hold, args.near_share, log)
            lap("self-check")
            if not failures:
                failures, _ = formal_check(patched, new, args.hold, set(old.boundary) | set(new.boundary), args.out,
                                           args.check_seed, log)
                lap("formal check")
            return finish_check(failures, total, args, log, os.path.join(args.out, f"check_mapped{suffix}.txt"), timings)

        # POINTS, PATCH AND CHECK
        # A failed check of the unmapped patch hands its failing patterns back to the rectification, and the
        # next check draws a fresh seed, so that a passing check never rests on its own counterexamples.
        counterexamples = None
        for attempt in range(1 + args.refine):
            rectifier = Rectifier(old, new, library, args, log, counterexamples)
            rectifier.run()
            lap(f"simulation and points, attempt {attempt + 1}")
            patch = Patch(rectifier)
            rectifier.restore()
            writer = Writer(rectifier, patch, library)
            writer.build()
            with open(os.path.join(args.out, "cone.v"), "w") as out:
                out.write(writer.cone_text())
            with open(os.path.join(args.out, "cone_ports.map"), "w") as out:
                out.write(writer.map_text())
            with open(os.path.join(args.out, "points.txt"), "w") as out:
                out.write(points_text(rectifier, writer))
            entries = read_map(os.path.join(args.out, "cone_ports.map"))
            patched = patched_model(old_module, library, writer.instances(), entries, args.skip_output,
                                    inverted_output=args.invert_output)
            seed = args.check_seed + attempt
            failures, total, found = self_check(patched, old, new, entries, args.check_words, seed, args.hold,
                                                args.near_share, log)
            lap(f"self-check of the unmapped patch, attempt {attempt + 1}")
            if not failures and args.invert_output is None:
                failures, found = formal_check(patched, new, args.hold, set(old.boundary) | set(new.boundary),
                                               args.out, seed, log)
                lap(f"formal check of the unmapped patch, attempt {attempt + 1}")
            if not failures or found is None or args.invert_output is not None:
                break
            log(f"the check failed on {len(next(iter(found.values())))} patterns, which go back to the rectification")
            if counterexamples:
                found = {key: np.concatenate([counterexamples[key], bits]) for key, bits in found.items()}
            counterexamples = found
        args.check_seed = seed
        check = (f"unmapped patch, rectification attempt {attempt + 1}: {total - len(failures)} of {total} observed "
                 f"points equal on {args.check_words * 64} patterns, seed {seed}, and in the formal check of the "
                 f"points that the patch reaches")
        with open(os.path.join(args.out, "report.txt"), "w") as out:
            out.write(report_text(rectifier, writer, timings, check))
        return finish_check(failures, total, args, log, os.path.join(args.out, f"check_unmapped{suffix}.txt"), timings)
    except (EcoError, NetlistError) as error:
        print(f"ECO PATCH FAILED: {error}")
        return 2


def finish_check(failures, total, args, log, path, timings):
    lines = [f"{total - len(failures)} of {total} observed points equal on {args.check_words * 64} patterns, "
             f"seed {args.check_seed}"]
    lines += [f"DIFFERS {key}: {text}" for key, text in failures]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    for label, seconds in timings:
        log(f"{label:34} {seconds:6.1f} s")
    log(lines[0])
    for line in lines[1:21]:
        log(line)
    if failures:
        log(f"SELF-CHECK FAILED: {len(failures)} observed points differ")
        return 1
    log("SELF-CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())

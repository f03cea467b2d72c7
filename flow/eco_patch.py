#!/usr/bin/env python3
# ==========================================================================
# eco_patch.py : functional patch from a resynthesized netlist
# ==========================================================================
"""Work out the cells and connections that turn a routed netlist into the
function of a resynthesized one, and write them as an OpenROAD script.

Both netlists are simulated from the same random register, macro and port
values. A register, macro pin, clock-gate enable or output whose next value
differs is changed. Its new logic is copied from the new netlist, cut at
every net that the routed netlist already carries, and the routed gates
that no longer drive anything are removed."""

import argparse
import hashlib
import json
import math
import os
import re
import sys
from collections import defaultdict

from eco_proof import Aig, Cones

WIDTH = 4096
MASK = (1 << WIDTH) - 1
ACTIVE = 16
MAX_FANOUT = 8
MACRO_HALO = 6000
DRIVE_SPAN = 400000
DRIVE_CELL = "sg13g2_buf_8"
ROUNDS = 12
COUNTEREXAMPLES = 64
SIGNAL_COST = 120
SCAN_PINS = ("SCD", "SCE")
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "L_HI", "L_LO")


def fail(message):
    print(f"ECO PATCH ERROR: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Cell functions from Liberty
# --------------------------------------------------------------------------

def read_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                functions[cell] = {}
                continue
            found = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell:
                functions[cell][pin] = found.group(1)
    compiled = {}
    for cell, pins in functions.items():
        outputs = {}
        for pin, text in pins.items():
            if "IQ" in text:
                continue
            expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Z]\w*)\b", r"v['\1']", expression)
            if expression.strip() == "1":
                expression = "MASK"
            outputs[pin] = compile(expression, f"{cell}.{pin}", "eval")
        if outputs:
            compiled[cell] = outputs
    return compiled


def is_flop(kind):
    return re.match(r"sg13g2_s?dfrbp_\d", kind) is not None


def is_gate(kind):
    return kind.startswith("sg13g2_slgcp") or kind.startswith("sg13g2_lgcp")


def is_macro(kind):
    return kind.startswith("RM_IHPSG13")


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, functions, constant_ports):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        top = [module for module in modules.values() if module.get("attributes", {}).get("top")]
        if len(top) != 1:
            fail(f"{path}: no single top module")
        module = top[0]
        self.functions = functions
        # Fill and other cells without connections take no part
        self.cells = {name: cell for name, cell in module["cells"].items() if cell["connections"]}
        self.ports = module["ports"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.names = {}
        for name, data in module["netnames"].items():
            for bit in data["bits"]:
                if isinstance(bit, int) and (bit not in self.names or self.names[bit].startswith("$")):
                    self.names[bit] = name
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, int):
                    continue
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads[bit].append(("port", name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    fail(f"{path}: cell {name} of {cell['type']} has no direction for {pin}")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions[pin] == "output":
                        if bit in self.driver:
                            fail(f"{path}: net {self.names.get(bit, bit)} has two drivers")
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        self.constant_ports = constant_ports
        self.alias = {}
        self.constant = set()
        self.flops = {name for name, cell in self.cells.items() if is_flop(cell["type"])}
        self.gates = {name for name, cell in self.cells.items() if is_gate(cell["type"])}
        self.macros = {name for name, cell in self.cells.items() if is_macro(cell["type"])}

    def pin(self, cell, pin, index=0):
        bits = self.cells[cell]["connections"].get(pin)
        if not bits:
            return None
        return bits[index]

    def kind(self, cell):
        return self.cells[cell]["type"]


class Keys:
    """Random values and support indices shared by both netlists."""

    def __init__(self):
        self.index = {}
        self.values = {}
        self.patterns = []

    def set_patterns(self, patterns):
        """Counterexamples of the proofs, each the values of one pattern
        (the first ones of the word), so that simulation sees them."""
        if patterns != self.patterns:
            self.patterns = list(patterns)
            self.values = {}

    def value(self, key):
        """Random bits, uniform in half of the word, ones at 1/8 and 7/8 in
        the other two quarters, so that counters carry and compares hit."""
        if key not in self.values:
            value = self.draw(key)
            for position, pattern in enumerate(self.patterns[:WIDTH // 4]):
                if key in pattern:
                    value = value | (1 << position) if pattern[key] else value & ~(1 << position)
            self.values[key] = value
        return self.values[key]

    def draw(self, key):
        seed = hashlib.sha256(key.encode()).digest()
        words = []
        for part in range(3):
            value = 0
            block = seed + bytes([part])
            while value.bit_length() < WIDTH - 64:
                block = hashlib.sha256(block).digest()
                value = (value << 256) | int.from_bytes(block, "big")
            words.append(value & MASK)
        quarter = WIDTH // 4
        low = (1 << (2 * quarter)) - 1
        sparse = words[0] & words[1] & words[2]
        third = ((sparse >> (2 * quarter)) & ((1 << quarter) - 1)) << (2 * quarter)
        fourth = (~(sparse >> (3 * quarter)) & ((1 << quarter) - 1)) << (3 * quarter)
        return (words[0] & low) | third | fourth

    def support(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return 1 << self.index[key]


def source_key(netlist, bit):
    """Key of a net that starts a cone, or None for a net driven by logic."""
    if isinstance(bit, str):
        return "const:" + bit
    driver = netlist.driver.get(bit)
    if driver is None:
        return "undriven:" + netlist.names.get(bit, str(bit))
    cell, pin, index = driver
    if cell == "port":
        port = f"{pin}[{index}]"
        if pin in netlist.constant_ports:
            return "const:0"
        return "port:" + port
    kind = netlist.kind(cell)
    if is_flop(kind):
        if cell in netlist.constant:
            return "const:0" if pin == "Q" else "const:1"
        cell = netlist.alias.get(cell, cell)
        return ("Q:" if pin == "Q" else "QN:") + cell
    if is_macro(kind):
        return f"macro:{cell}:{pin}[{index}]"
    if is_gate(kind):
        return "gclk:" + cell
    if kind not in netlist.functions:
        return f"cell:{cell}:{pin}"
    return None


def simulate(netlist, keys):
    """Value and support of every net."""
    value = {}
    support = {}
    order = []
    state = {}
    for start in list(netlist.driver.keys()) + [b for b in netlist.loads if b not in netlist.driver]:
        if start in state:
            continue
        stack = [(start, False)]
        while stack:
            bit, done = stack.pop()
            if done:
                state[bit] = 2
                order.append(bit)
                continue
            if state.get(bit) == 2:
                continue
            if state.get(bit) == 1:
                fail(f"combinational loop through {netlist.names.get(bit, bit)}")
            state[bit] = 1
            stack.append((bit, True))
            if source_key(netlist, bit) is None:
                cell = netlist.driver[bit][0]
                for pin, bits in netlist.cells[cell]["connections"].items():
                    if netlist.cells[cell]["port_directions"][pin] == "input":
                        for other in bits:
                            if isinstance(other, int) and state.get(other) != 2:
                                stack.append((other, False))
    for bit in order:
        key = source_key(netlist, bit)
        if key is not None:
            if key == "const:0":
                value[bit], support[bit] = 0, 0
            elif key == "const:1":
                value[bit], support[bit] = MASK, 0
            elif key.startswith("QN:"):
                value[bit] = ~keys.value("Q:" + key[3:]) & MASK
                support[bit] = keys.support("Q:" + key[3:])
            else:
                value[bit] = keys.value(key)
                support[bit] = keys.support(key)
            continue
        cell, pin, _ = netlist.driver[bit]
        data = netlist.cells[cell]
        inputs = {}
        reach = 0
        for name, bits in data["connections"].items():
            if data["port_directions"][name] != "input":
                continue
            other = bits[0]
            if isinstance(other, str):
                inputs[name] = MASK if other == "1" else 0
            else:
                inputs[name] = value[other]
                reach |= support[other]
        value[bit] = eval(netlist.functions[data["type"]][pin], {"MASK": MASK}, {"v": inputs}) & MASK
        support[bit] = reach
    return value, support


def net_value(netlist, values, bit):
    if isinstance(bit, str):
        return MASK if bit == "1" else 0
    return values[bit]


def clock_of(netlist, values, bit):
    """Clock root and enable of a clock pin's net, through buffers and gates."""
    enable = MASK
    gates = []
    for _ in range(200):
        driver = netlist.driver.get(bit)
        if driver is None:
            return None, enable, gates
        cell, pin, index = driver
        if cell == "port":
            return pin, enable, gates
        data = netlist.cells[cell]
        kind = data["type"]
        if is_gate(kind):
            gate_value = net_value(netlist, values, netlist.pin(cell, "GATE"))
            test_value = net_value(netlist, values, netlist.pin(cell, "SCE"))
            enable &= gate_value | test_value
            gates.append(cell)
            bit = netlist.pin(cell, "CLK")
            continue
        inputs = [name for name, direction in data["port_directions"].items() if direction == "input"]
        if len(inputs) != 1:
            return None, enable, gates
        bit = data["connections"][inputs[0]][0]
    fail("clock trace does not end")


# --------------------------------------------------------------------------
# Views for the proofs
# --------------------------------------------------------------------------

class NetlistView:
    def __init__(self, netlist):
        self.netlist = netlist

    def source(self, bit):
        return source_key(self.netlist, bit)

    def gate(self, bit):
        cell, pin, _ = self.netlist.driver[bit]
        data = self.netlist.cells[cell]
        inputs = {name: bits[0] for name, bits in data["connections"].items()
                  if data["port_directions"][name] == "input"}
        return data["type"], pin, inputs

    def pin(self, cell, pin, index=0):
        bit = self.netlist.pin(cell, pin, index)
        return "0" if bit is None else bit

    def clock_step(self, bit):
        driver = self.netlist.driver.get(bit)
        if driver is None:
            return None
        cell, pin, _ = driver
        if cell == "port":
            return ("root", pin)
        data = self.netlist.cells[cell]
        if is_gate(data["type"]):
            return ("gate", (self.pin(cell, "GATE"), self.pin(cell, "SCE"), self.pin(cell, "CLK")))
        inputs = [name for name, direction in data["port_directions"].items() if direction == "input"]
        if len(inputs) != 1:
            return None
        return ("next", data["connections"][inputs[0]][0])


class PatchedView:
    """The routed netlist with the patch's cells and connections."""

    def __init__(self, patch):
        self.base = patch.base
        self.overrides = {}
        self.new_inputs = defaultdict(dict)
        self.new_drivers = {}
        self.kinds = {name: kind for name, kind, _ in patch.cells}
        for target, reference in patch.connects:
            if target[0] == "base_pin":
                self.overrides[target[1:]] = self.net(reference)
            elif target[2] in OUTPUT_PINS and not is_flop(self.kinds[target[1]]):
                self.new_drivers[self.net(reference)] = (target[1], target[2])
            else:
                self.new_inputs[target[1]][target[2]] = self.net(reference)

    @staticmethod
    def net(reference):
        if reference[0] == "base":
            return ("b", reference[1])
        if reference[0] == "net":
            return ("n", reference[1])
        return ("q", reference[1], reference[2])

    def source(self, net):
        if net[0] == "b":
            return source_key(self.base, net[1])
        if net[0] == "q":
            return ("Q:" if net[2] == "Q" else "QN:") + net[1]
        return None

    def base_input(self, cell, pin, index=0):
        if (cell, pin, index) in self.overrides:
            return self.overrides[(cell, pin, index)]
        bit = self.base.cells[cell]["connections"][pin][index]
        return bit if isinstance(bit, str) else ("b", bit)

    def gate(self, net):
        if net[0] == "b":
            cell, pin, _ = self.base.driver[net[1]]
            data = self.base.cells[cell]
            inputs = {name: self.base_input(cell, name) for name in data["connections"]
                      if data["port_directions"][name] == "input"}
            return data["type"], pin, inputs
        cell, pin = self.new_drivers[net]
        return self.kinds[cell], pin, dict(self.new_inputs[cell])

    def pin(self, cell, pin, index=0):
        if cell in self.kinds:
            return self.new_inputs[cell].get(pin, "0")
        if pin not in self.base.cells[cell]["connections"]:
            return "0"
        return self.base_input(cell, pin, index)

    def clock_step(self, net):
        if net[0] != "b":
            return None
        driver = self.base.driver.get(net[1])
        if driver is None:
            return None
        cell, pin, _ = driver
        if cell == "port":
            return ("root", pin)
        data = self.base.cells[cell]
        if is_gate(data["type"]):
            return ("gate", (self.pin(cell, "GATE"), self.pin(cell, "SCE"), self.pin(cell, "CLK")))
        inputs = [name for name, direction in data["port_directions"].items() if direction == "input"]
        if len(inputs) != 1:
            return None
        return ("next", self.base_input(cell, inputs[0]))


# --------------------------------------------------------------------------
# Placement of the routed netlist
# --------------------------------------------------------------------------

def unescape(name):
    return name.replace("\\", "")


def read_places(path):
    cells = {}
    ports = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "inst":
                _, name, master, x, y, width, height, status = fields
                cells[unescape(name)] = {"odb": name, "master": master, "x": int(x) + int(width) // 2,
                                         "y": int(y) + int(height) // 2, "status": status,
                                         "box": (int(x), int(y), int(x) + int(width), int(y) + int(height))}
            elif fields[0] == "port":
                _, name, x, y = fields
                ports[unescape(name)] = (int(x), int(y))
    return cells, ports


# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

class Bans:
    """Claims that a proof refuted, kept from one round to the next."""

    def __init__(self):
        self.merged = set()
        self.matches = set()
        self.substitutions = set()
        self.forced = set()
        self.exact = set()
        self.plain = set()
        self.changed = set()
        self.retried = set()
        self.blamed = set()
        self.patterns = []


class Patch:
    def __init__(self, base, reference, new, target, keys, places, ports, prefix, functions, bans):
        self.base, self.reference, self.new, self.keys = base, reference, new, keys
        self.target = target
        self.bans = bans
        self.exact_mode = 0
        self.realized_modes = {1: {}, 2: {}}
        self.match_claims = set()
        self.substitution_ends = {}
        self.forced_targets = set()
        self.patched_ends = set()
        new.alias = {}
        new.constant = set()
        self.places, self.port_places, self.prefix = places, ports, prefix
        self.macro_boxes = macro_boxes(places)
        self.fixed_cells = set()
        self.functions = functions
        self.cells = []
        self.nets = []
        self.connects = []
        self.disconnects = []
        self.realized = {}
        self.new_flops = {}
        self.leaf_added = defaultdict(int)
        self.moved = {}
        self.rejected = set(bans.substitutions)
        self.fanout_added = defaultdict(int)
        self.log = []
        self.count = 0
        self.base_value, self.base_support = simulate(base, keys)
        self.new_value, self.new_support = simulate(new, keys)
        self.reference_value, self.reference_support = simulate(reference, keys)
        self.compare_value, self.compare_support = self.new_value, self.new_support
        self.find_merged()
        self.by_value = defaultdict(list)
        for bit, value in self.base_value.items():
            if self.base.driver.get(bit) is None:
                continue
            if self.base.driver[bit][0] != "port" and is_gate(self.base.kind(self.base.driver[bit][0])):
                continue
            self.by_value[value].append(bit)
        self.structure = {}
        for name, data in base.cells.items():
            if data["type"] not in functions:
                continue
            inputs = tuple(sorted((pin, bits[0]) for pin, bits in data["connections"].items()
                                  if data["port_directions"][pin] == "input"))
            for pin, bits in data["connections"].items():
                if data["port_directions"][pin] == "output":
                    self.structure[(data["type"], pin, inputs)] = bits[0]

    # Registers that synthesis merged differently

    def find_merged(self):
        """Registers of the new netlist that are constant, equal to each
        other or equal to a routed one are taken as such: flat synthesis
        removes and merges those, and which name it keeps can change.
        Registers that hold their value feed their own data, so the data
        are compared with each register's own output set to one value."""
        self.merge_by_simulation()
        self.prove_merged()

    def merge_by_simulation(self):
        base, new, target = self.base, self.new, self.target
        itself = self.keys.value("itself")
        target_value, target_support = simulate(target, self.keys) if (base.flops & target.flops) - new.flops else ({}, {})
        for _ in range(6):
            index = {}
            for name in sorted(base.flops & new.flops):
                index.setdefault(self.own_state(new, self.new_value, self.new_support, name, itself), name)
            # Of two equal registers, flat synthesis can keep one name and
            # unit synthesis the other (the top bits of a binary and a Gray
            # count): a routed register that the new netlist lacks is
            # matched by its logic in the flat synthesis of the new RTL
            for name in sorted((base.flops & target.flops) - new.flops):
                index.setdefault(self.own_state(target, target_value, target_support, name, itself), name)
            merged = 0
            for name in sorted(new.flops - base.flops - set(new.alias) - new.constant - self.bans.merged):
                if all(self.own_state(new, self.new_value, self.new_support, name, level)[0] == 0
                       for level in (0, MASK)):
                    new.constant.add(name)
                    self.log.append(f"register {name} stays 0")
                    merged += 1
                    continue
                state = self.own_state(new, self.new_value, self.new_support, name, itself)
                other = index.get(state)
                if other is not None:
                    new.alias[name] = other
                    self.log.append(f"register {name} equals register {other}")
                    merged += 1
                else:
                    index[state] = name
            if not merged:
                return
            self.new_value, self.new_support = simulate(new, self.keys)

    def prove_merged(self):
        """Each register taken as constant or equal to another is proved so,
        all claims together, by one step of induction from reset."""
        new = self.new
        for _ in range(20):
            if not new.alias and not new.constant:
                return
            aig = Aig()
            cones = Cones(aig, NetlistView(new), self.functions)
            flat = Cones(aig, NetlistView(self.target), self.functions)
            pairs, claims = [], []
            for name in sorted(new.constant):
                state, _, _ = cones.register(name, "const:0")
                pairs.append((state, 0))
                claims.append(name)
            for name, other in sorted(new.alias.items()):
                state, reset, root = cones.register(name, "Q:" + other)
                # A register kept only under the routed name is held to the
                # flat synthesis of the new RTL, which keeps that name too
                if other in new.flops:
                    other_state, other_reset, other_root = cones.register(other, "Q:" + other)
                elif other in self.target.flops:
                    other_state, other_reset, other_root = flat.register(other, "Q:" + other)
                else:
                    other_state, other_reset, other_root = 0, 1, None
                pairs.append((state, other_state) if root == other_root else (0, 1))
                pairs.append((reset, other_reset))
                claims += [name, name]
            results = aig.prove(pairs, self.keys.value, MASK, log=self.log)
            wrong = sorted({claim for claim, good in zip(claims, results) if not good})
            if not wrong:
                self.log.append(f"merged registers proved: {len(new.alias)} equal, {len(new.constant)} constant")
                return
            for name in wrong:
                self.log.append(f"register {name} is not proved {'constant' if name in new.constant else 'equal'}, kept")
                self.bans.merged.add(name)
                new.alias.pop(name, None)
                new.constant.discard(name)
            self.new_value, self.new_support = simulate(new, self.keys)
        fail("merged registers are not settled after 20 proofs")

    def own_state(self, netlist, values, supports, name, itself):
        """Data, reset and clock of a register, its own output set to ITSELF."""
        own = self.keys.support("Q:" + netlist.alias.get(name, name))
        memo = {}

        def value(bit):
            if isinstance(bit, str):
                return MASK if bit == "1" else 0
            if not supports.get(bit, 0) & own:
                return values[bit]
            if bit in memo:
                return memo[bit]
            key = source_key(netlist, bit)
            if key is not None:
                result = itself if key.startswith("Q:") else ~itself & MASK
            else:
                cell, pin, _ = netlist.driver[bit]
                data = netlist.cells[cell]
                inputs = {other: value(bits[0]) for other, bits in data["connections"].items()
                          if data["port_directions"][other] == "input"}
                result = eval(self.functions[data["type"]][pin], {"MASK": MASK}, {"v": inputs}) & MASK
            memo[bit] = result
            return result

        root, enable, _ = clock_of(netlist, values, netlist.pin(name, "CLK"))
        return (value(netlist.pin(name, "D")), value(netlist.pin(name, "RESET_B")), root, enable)

    # Names and places

    def fresh(self, what):
        self.count += 1
        return f"{self.prefix}_{what}_{self.count}"

    def place_of_base_bit(self, bit):
        driver = self.base.driver.get(bit)
        if driver is None:
            return None
        if driver[0] == "port":
            return self.port_places.get(f"{driver[1]}[{driver[2]}]") or self.port_places.get(driver[1])
        place = self.places.get(driver[0])
        return (place["x"], place["y"]) if place else None

    def room(self, bit):
        """A routed net can take one more load under the fanout limit."""
        loads = [load for load in self.base.loads.get(bit, []) if load[0] != "port"
                 and self.base.kind(load[0]) != "sg13g2_antennanp"]
        return len(loads) + self.fanout_added[bit] < MAX_FANOUT

    def nearest(self, bits, anchor):
        """The nearest of equal routed nets, among those with room for a load."""
        roomy = [bit for bit in bits if self.room(bit)] or bits
        chosen = self.nearest_place(roomy, anchor)
        self.fanout_added[chosen] += 1
        return chosen

    def nearest_place(self, bits, anchor):
        if anchor is None or len(bits) == 1:
            return bits[0]

        def distance(bit):
            place = self.place_of_base_bit(bit)
            if place is None:
                return math.inf
            return abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
        return min(bits, key=distance)

    # Nets of the routed netlist that carry a new net's function

    def matches(self, bit, inverted=False):
        if self.exact_mode == 2:
            return []
        value = self.new_value[bit]
        support = self.new_support[bit]
        if inverted:
            value = ~value & MASK
        ones = bin(value).count("1")
        if ones < ACTIVE or ones > WIDTH - ACTIVE:
            return []
        return [other for other in self.by_value.get(value, []) if self.base_support[other] == support
                and (bit, other, inverted) not in self.bans.matches]

    def realize(self, bit, anchor):
        """A routed-netlist net reference that carries new net 'bit'."""
        if isinstance(bit, str):
            return self.tie(bit, anchor)
        memo = self.realized_modes[self.exact_mode] if self.exact_mode else self.realized
        if bit in memo:
            return memo[bit]
        key = source_key(self.new, bit)
        if key == "const:0" or key == "const:1":
            reference = self.tie(key[-1], anchor)
        elif key is not None and (key.startswith("Q:") or key.startswith("QN:")) and key.split(":", 1)[1] in self.new_flops:
            flop = self.new_flops[key.split(":", 1)[1]]
            reference = ("new", flop["name"], "Q" if key.startswith("Q:") else "Q_N")
        else:
            found = self.matches(bit)
            if found:
                reference = ("base", self.nearest(found, anchor))
                self.match_claims.add((bit, reference[1], False))
            elif key is not None and key.startswith("Q:") and key[2:] in self.base.flops:
                reference = ("base", self.base.pin(key[2:], "Q"))
            elif key is not None and (key.startswith("Q:") or key.startswith("QN:")):
                # A register that the routed netlist's synthesis removed
                # as redundant, but whose output the new logic reads
                name = key.split(":", 1)[1]
                self.log.append(f"register {name} is read by new logic and added")
                self.add_flop(name, self.chains)
                self.wire_flop(name, self.new_flops[name]["anchor"], new_register=True)
                reference = ("new", name, "Q" if key.startswith("Q:") else "Q_N")
            elif key is not None and key.startswith("port:"):
                name, index = re.match(r"port:(.*)\[(\d+)\]", key).groups()
                reference = ("base", self.base.ports[name]["bits"][int(index)])
            elif key is not None:
                fail(f"new net {self.new.names.get(bit, bit)} starts at {key}, which the routed netlist lacks")
            else:
                reference = self.copy_driver(bit, anchor)
        memo = self.realized_modes[self.exact_mode] if self.exact_mode else self.realized
        memo[bit] = reference
        return reference

    def tie(self, level, anchor):
        kind = "sg13g2_tiehi" if level == "1" else "sg13g2_tielo"
        pin = "L_HI" if level == "1" else "L_LO"
        name = self.fresh("tie")
        net = self.fresh("net")
        self.cells.append((name, kind, anchor))
        self.nets.append(net)
        self.connects.append((("new", name, pin), ("net", net)))
        return ("net", net)

    def copy_driver(self, bit, anchor):
        cell, pin, _ = self.new.driver[bit]
        data = self.new.cells[cell]
        inputs = [name for name, direction in data["port_directions"].items() if direction == "input"]
        function = self.functions[data["type"]]

        # Buffers carry their input's function
        if len(inputs) == 1:
            source = data["connections"][inputs[0]][0]
            if isinstance(source, int) and self.new_value[bit] == self.new_value[source]:
                return self.realize(source, anchor)

        # An inverted routed net costs one inverter
        found = self.matches(bit, inverted=True)
        if found:
            source = ("base", self.nearest(found, anchor))
            self.match_claims.add((bit, source[1], True))
            return self.add_cell("sg13g2_inv_1", {"A": source}, "Y", anchor)

        references = {name: self.realize(data["connections"][name][0], anchor) for name in inputs}

        # The same gate on the same nets already exists
        if all(reference[0] == "base" for reference in references.values()):
            shape = (data["type"], pin, tuple(sorted((name, reference[1]) for name, reference in references.items())))
            if shape in self.structure:
                return ("base", self.structure[shape])
        return self.add_cell(data["type"], references, pin, anchor)

    def add_cell(self, kind, references, output, anchor):
        name = self.fresh("cell")
        net = self.fresh("net")
        self.cells.append((name, kind, anchor))
        self.nets.append(net)
        for pin, reference in references.items():
            self.connects.append((("new", name, pin), reference))
        self.connects.append((("new", name, output), ("net", net)))
        return ("net", net)

    # Endpoints

    def flop_state(self, netlist, values, name):
        data = netlist.pin(name, "D")
        reset = netlist.pin(name, "RESET_B")
        root, enable, gates = clock_of(netlist, values, netlist.pin(name, "CLK"))
        own = self.keys.value("Q:" + name)
        data_value = net_value(netlist, values, data)
        state = ((enable & data_value) | (~enable & own)) & MASK
        return state, net_value(netlist, values, reset), root, enable, gates

    def flop_support(self, netlist, supports, name, values):
        """Inputs that a register's data, reset and clock enables read."""
        reach = 0
        bits = [netlist.pin(name, "D"), netlist.pin(name, "RESET_B")]
        _, _, gates = clock_of(netlist, values, netlist.pin(name, "CLK"))
        bits += [netlist.pin(gate, "GATE") for gate in gates]
        for bit in bits:
            if isinstance(bit, int):
                reach |= supports.get(bit, 0)
        return reach

    def run(self, chains):
        """Endpoints that differ between the two unit-by-unit netlists are
        built anew in the routed one."""
        base, reference, new = self.base, self.reference, self.new
        self.chains = chains
        changed = []
        added = []
        for name in sorted(new.flops):
            if name in new.alias or name in new.constant:
                continue
            if name not in reference.flops:
                added.append(name)
                continue
            old = self.flop_state(reference, self.reference_value, name)
            now = self.flop_state(new, self.compare_value, name)
            if ("reg", name) in self.bans.changed or old[0] != now[0] or old[1] != now[1] or old[2] != now[2] or \
                    self.flop_support(reference, self.reference_support, name, self.reference_value) != \
                    self.flop_support(new, self.compare_support, name, self.compare_value):
                if name in base.flops:
                    changed.append(name)
                elif name not in new.alias:
                    added.append(name)
        # A routed register that the new netlist keeps under another name
        # (see merge_by_simulation) changes where its new twin does
        renamed = {}
        for name, other in sorted(new.alias.items()):
            if other in new.flops or other not in base.flops or name not in reference.flops:
                continue
            old = self.flop_state(reference, self.reference_value, name)
            now = self.flop_state(new, self.compare_value, name)
            if ("reg", other) in self.bans.changed or old[:3] != now[:3] or \
                    self.flop_support(reference, self.reference_support, name, self.reference_value) != \
                    self.flop_support(new, self.compare_support, name, self.compare_value):
                renamed[other] = name
        removed = sorted(reference.flops - new.flops)
        self.log.append(f"registers: {len(added)} new, {len(changed) + len(renamed)} changed, {len(removed)} gone")
        for name in added:
            self.log.append(f"new register {name}")
        for name in changed:
            self.log.append(f"changed register {name}")
        for name, source in renamed.items():
            self.log.append(f"changed register {name}, built from {source}")
        for name in removed:
            self.log.append(f"register not in the new netlist {name}")
        if removed:
            fail("registers missing from the new netlist: " + ", ".join(removed[:20]))

        # Macro inputs and clock-gate enables whose function changes
        pins = []
        for name in sorted(new.macros | new.gates):
            if name not in base.cells or name not in reference.cells:
                fail(f"macro or clock gate {name} is not in the routed netlist")
            for pin, bits in new.cells[name]["connections"].items():
                if new.cells[name]["port_directions"][pin] != "input" or pin in ("CLK", "A_CLK", "B_CLK"):
                    continue
                for index, bit in enumerate(bits):
                    old_bit = reference.cells[name]["connections"][pin][index]
                    same_support = (self.compare_support.get(bit, 0) if isinstance(bit, int) else 0) == \
                        (self.reference_support.get(old_bit, 0) if isinstance(old_bit, int) else 0)
                    if net_value(new, self.compare_value, bit) != net_value(reference, self.reference_value, old_bit) \
                            or not same_support or ("pin", name, pin, index) in self.bans.changed:
                        self.log.append(f"changed input {name}/{pin}[{index}]")
                        pins.append((name, pin, index, bit))
        for port, data in new.ports.items():
            if data["direction"] != "output" or port.startswith("scan_out"):
                continue
            for index, bit in enumerate(data["bits"]):
                old_bit = reference.ports[port]["bits"][index]
                if net_value(new, self.compare_value, bit) != net_value(reference, self.reference_value, old_bit):
                    fail(f"output {port}[{index}] changes, which a port-frozen patch cannot carry")

        # New registers first, so that cones can end at their outputs
        for name in added:
            self.add_flop(name, chains)
        for name in added:
            self.exact_mode = self.mode_of(("reg", name))
            self.wire_flop(name, self.new_flops[name]["anchor"], new_register=True)
            self.exact_mode = 0
        self.patched_ends = {("reg", name) for name in added + changed + list(renamed)} | \
            {("pin", name, pin, index) for name, pin, index, _ in pins}

        # Shared nets of the routed netlist given a new function, where one
        # change serves several endpoints
        targets = {}
        for name in changed:
            if ("reg", name) in self.bans.exact:
                continue
            base_root, base_enable = self.base_clock(name)
            root, enable, _ = clock_of(new, self.new_value, new.pin(name, "CLK"))
            data = new.pin(name, "D")
            if base_enable == enable and isinstance(data, int):
                targets[(name, "D", 0)] = self.new_value[data]
        for name, pin, index, bit in pins:
            if isinstance(bit, int) and ("pin", name, pin, index) not in self.bans.exact:
                targets[(name, pin, index)] = self.new_value[bit]
        self.substitute_nets(targets)

        for name in changed:
            self.exact_mode = self.mode_of(("reg", name))
            self.wire_flop(name, self.flop_place(name), new_register=False)
        for name, source in renamed.items():
            self.exact_mode = self.mode_of(("reg", name))
            self.wire_flop(name, self.flop_place(name), new_register=False, source=source)
        for name, pin, index, bit in pins:
            self.exact_mode = self.mode_of(("pin", name, pin, index))
            self.rewire(("base_pin", name, pin, index), bit, self.flop_place(name))
        self.exact_mode = 0

    def mode_of(self, end):
        """0: every shortcut; 1: no substitution or forced net, and proved
        matches only; 2: a plain copy of the new cone."""
        if end in self.bans.plain:
            return 2
        return 1 if end in self.bans.exact else 0

    def flop_place(self, name):
        place = self.places.get(name)
        return (place["x"], place["y"]) if place else None

    def add_flop(self, name, chains):
        new = self.new
        root, enable, gates = clock_of(new, self.new_value, new.pin(name, "CLK"))
        if root is None:
            fail(f"new register {name} has no clock root")

        # Anchor: the routed cells that its next state and its loads reach
        points = self.neighbour_places(name)
        if not points:
            fail(f"new register {name} has no routed neighbour to be placed by")
        anchor = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        anchor = clear_of_macros(anchor, points, self.macro_boxes)
        self.new_flops[name] = {"name": name, "anchor": anchor, "root": root, "enable": enable}
        self.cells.append((name, "sg13g2_sdfrbp_1", anchor))

        # Clock: a leaf of a routed register on the same root and enable,
        # nearest first, with room under the library's fanout limit of 8
        def leaf_room(other):
            net = self.base.pin(other, "CLK")
            loads = [load for load in self.base.loads.get(net, []) if load[0] != "port"
                     and self.base.kind(load[0]) != "sg13g2_antennanp"]
            return len(loads) + self.leaf_added[net] < MAX_FANOUT

        leaf = None
        best = math.inf
        for wanted in (enable, MASK):
            for other in self.base.flops:
                other_root, other_enable = self.base_clock(other)
                if other_root != root or other_enable != wanted or not leaf_room(other):
                    continue
                place = self.places.get(other)
                distance = abs(place["x"] - anchor[0]) + abs(place["y"] - anchor[1])
                if distance < best:
                    leaf, best = other, distance
            if leaf is not None:
                break
        if leaf is None:
            fail(f"no clock leaf of {root} with room for {name}")
        self.new_flops[name]["gated"] = self.base_clock(leaf)[1] == enable
        self.leaf_added[self.base.pin(leaf, "CLK")] += 1
        self.new_flops[name]["leaf"] = leaf
        self.connects.append((("new", name, "CLK"), ("base", self.base.pin(leaf, "CLK"))))
        self.log.append(f"register {name} clocked with {leaf} ({'same enable' if self.new_flops[name]['gated'] else 'free leaf, enable as a feedback mux'}), {best / 1000:.1f} um away")

        # Scan: into a chain of the fewest registers on the same root
        chain, after = chains.insert(name, anchor, root, self.macro_boxes)
        self.connects.append((("new", name, "SCE"), ("base", self.base.pin(after, "SCE"))))
        self.connects.append((("new", name, "SCD"), ("base", self.base.pin(after, "SCD"))))
        self.disconnects.append(("base_pin", after, "SCD", 0))
        self.connects.append((("base_pin", after, "SCD", 0), ("new", name, "Q")))
        self.log.append(f"register {name} joins scan chain {chain} in front of {after}")

    def base_clock(self, name):
        if not hasattr(self, "_base_clocks"):
            self._base_clocks = {}
        if name not in self._base_clocks:
            root, enable, _ = clock_of(self.base, self.base_value, self.base.pin(name, "CLK"))
            self._base_clocks[name] = (root, enable)
        return self._base_clocks[name]

    def neighbour_places(self, name):
        """Places of routed cells near a new register in the new netlist."""
        new = self.new
        points = []
        seen = set()
        frontier = [bit for bit in new.cells[name]["connections"].get("D", []) + new.cells[name]["connections"].get("Q", [])
                    if isinstance(bit, int)]
        for _ in range(8):
            following = []
            for bit in frontier:
                if bit in seen:
                    continue
                seen.add(bit)
                found = self.matches(bit)
                if found:
                    place = self.place_of_base_bit(self.nearest_place(found, None))
                    if place:
                        points.append(place)
                        continue
                ends = list(new.loads.get(bit, []))
                if bit in new.driver:
                    ends.append(new.driver[bit])
                for cell, pin, _ in ends:
                    if cell == "port":
                        continue
                    if cell in self.places and cell != name:
                        points.append((self.places[cell]["x"], self.places[cell]["y"]))
                        continue
                    if new.kind(cell) in self.functions:
                        for other in new.cells[cell]["connections"].values():
                            if isinstance(other[0], int):
                                following.append(other[0])
            frontier = following
            if len(points) >= 4:
                break
        return points

    def wire_flop(self, name, anchor, new_register, source=None):
        """Wire register NAME from the logic of the new netlist's register
        SOURCE, which is NAME itself unless the new netlist renamed it."""
        new = self.new
        source = source or name
        root, enable, gates = clock_of(new, self.new_value, new.pin(source, "CLK"))
        data = new.pin(source, "D")
        if new_register:
            gated = self.new_flops[name]["gated"]
        else:
            base_root, base_enable = self.base_clock(name)
            if base_root != root:
                fail(f"register {name} changes clock")
            gated = base_enable == enable
            if not gated and base_enable != MASK:
                fail(f"register {name} changes clock enable under a clock gate")
        target = ("new", name, "D") if new_register else ("base_pin", name, "D", 0)
        if gated or enable == MASK:
            self.rewire(target, data, anchor)
        else:
            enable_bit = new.pin(gates[0], "GATE") if len(gates) == 1 else None
            if enable_bit is None:
                fail(f"register {name} sits behind {len(gates)} clock gates")
            own = ("new", name, "Q") if new_register else ("base", self.base.pin(name, "Q"))
            references = {"A0": own, "A1": self.realize(data, anchor), "S": self.realize(enable_bit, anchor)}
            net = self.add_cell("sg13g2_mux2_1", references, "X", anchor)
            if not new_register:
                if target in self.moved:
                    self.connects = [item for item in self.connects if item[0] != target]
                    del self.moved[target]
                else:
                    self.disconnects.append(target)
            self.connects.append((target, net))
        if new_register:
            self.connects.append((("new", name, "RESET_B"), self.realize(new.pin(source, "RESET_B"), anchor)))
        else:
            old = self.base_value.get(self.base.pin(name, "RESET_B"))
            if old != self.new_value.get(new.pin(source, "RESET_B")):
                self.rewire(("base_pin", name, "RESET_B", 0), new.pin(source, "RESET_B"), anchor)

    def rewire(self, target, bit, anchor):
        before = len(self.cells)
        self.rewire_endpoint(target, bit, anchor)
        if len(self.cells) > before:
            self.log.append(f"endpoint {target[1]}/{target[2]}: {len(self.cells) - before} cells")

    def rewire_endpoint(self, target, bit, anchor):
        if target[0] == "base_pin":
            _, cell, pin, index = target
            old_bit = self.base.cells[cell]["connections"][pin][index]
            moved = self.moved.get(target)
            if moved is not None:
                # The pin already reads a substituted net
                if not self.exact_mode and isinstance(bit, int) and self.new_value[bit] == moved:
                    return
                self.connects = [item for item in self.connects if item[0] != target]
                del self.moved[target]
            elif not self.exact_mode and isinstance(bit, int) and isinstance(old_bit, int) and \
                    self.new_value[bit] == self.base_value[old_bit]:
                return
            else:
                self.disconnects.append(target)
            reference = self.resubstitute(target, bit, old_bit, anchor)
        else:
            reference = self.realize(bit, anchor)
        self.connects.append((target, reference))

    # Net substitution

    def base_order(self):
        """Topological index of the routed netlist's nets."""
        if not hasattr(self, "_order"):
            order = {}
            done = set()
            for start in self.base_value:
                if start in done:
                    continue
                stack = [(start, False)]
                while stack:
                    bit, ready = stack.pop()
                    if ready:
                        if bit not in order:
                            order[bit] = len(order)
                        continue
                    if bit in done:
                        continue
                    done.add(bit)
                    stack.append((bit, True))
                    if source_key(self.base, bit) is None and bit in self.base.driver:
                        data = self.base.cells[self.base.driver[bit][0]]
                        for pin, bits in data["connections"].items():
                            if data["port_directions"][pin] == "input" and isinstance(bits[0], int):
                                stack.append((bits[0], False))
            self._order = order
        return self._order

    def fanout(self, bit):
        """Nets driven by logic after BIT, in order, and the endpoints reached."""
        base = self.base
        nets = set()
        ends = []
        stack = [bit]
        while stack:
            net = stack.pop()
            for cell, pin, index in base.loads.get(net, []):
                if cell == "port":
                    ends.append(("port", pin, index))
                    continue
                kind = base.kind(cell)
                if kind not in self.functions or kind.startswith("sg13g2_antennanp"):
                    if kind != "sg13g2_antennanp" and pin not in SCAN_PINS:
                        ends.append((cell, pin, index))
                    continue
                for out_pin, bits in base.cells[cell]["connections"].items():
                    if base.cells[cell]["port_directions"][out_pin] == "output" and bits[0] not in nets:
                        nets.add(bits[0])
                        stack.append(bits[0])
        order = self.base_order()
        return sorted(nets, key=lambda net: order.get(net, 0)), ends

    def evaluate_with(self, bit, value, nets):
        values = {bit: value}
        for net in nets:
            cell, pin, _ = self.base.driver[net]
            data = self.base.cells[cell]
            inputs = {}
            for name, bits in data["connections"].items():
                if data["port_directions"][name] == "input":
                    other = bits[0]
                    if isinstance(other, str):
                        inputs[name] = MASK if other == "1" else 0
                    else:
                        inputs[name] = values.get(other, self.base_value[other])
            values[net] = eval(self.functions[data["type"]][pin], {"MASK": MASK}, {"v": inputs}) & MASK
        return values

    def end_value(self, end, values):
        if end[0] == "port":
            bit = self.base.ports[end[1]]["bits"][end[2]]
        else:
            bit = self.base.cells[end[0]]["connections"][end[1]][end[2]]
        if isinstance(bit, str):
            return MASK if bit == "1" else 0
        return values.get(bit, self.base_value[bit])

    def substitute_nets(self, targets):
        """Give routed nets a new function, gated from themselves or taken
        from the new netlist, where one new cell makes one or more changed
        endpoints right and breaks no other. Each pass applies the best
        substitutions whose fan-out cones do not meet, then looks again."""
        base = self.base
        new_nets = set()
        for name, pin, index in targets:
            bit = self.new.cells[name]["connections"][pin][index]
            new_nets.update(self.cone_nets(bit, limit=300))
        for _ in range(100):
            wrong = {end: value for end, value in targets.items() if self.end_value(end, {}) != value}
            if not wrong:
                return
            costs = {other: self.cone_cost(other, set()) for other in new_nets}
            cheap = [other for other in sorted(new_nets) if costs[other] <= SIGNAL_COST]

            # Nets in the routed fan-in of the wrong endpoints
            reach = defaultdict(int)
            for end in wrong:
                seen = set()
                frontier = [base.cells[end[0]]["connections"][end[1]][end[2]]]
                for _ in range(8):
                    following = []
                    for bit in frontier:
                        if not isinstance(bit, int) or bit in seen:
                            continue
                        seen.add(bit)
                        reach[bit] += 1
                        if source_key(base, bit) is None and bit in base.driver:
                            data = base.cells[base.driver[bit][0]]
                            for pin, bits in data["connections"].items():
                                if data["port_directions"][pin] == "input":
                                    following.append(bits[0])
                    frontier = following
            found = []
            for bit in reach:
                if bit in getattr(self, "substituted", set()) or source_key(base, bit) is not None or \
                        any(load[0] == "port" for load in base.loads.get(bit, [])):
                    continue
                nets, ends = self.fanout(bit)
                if any(("reg", end[0]) in self.bans.exact or ("pin",) + tuple(end) in self.bans.exact
                       for end in ends):
                    continue
                old = self.base_value[bit]
                flipped = self.evaluate_with(bit, ~old & MASK, nets)
                must = 0
                never = 0
                fixed = []
                for end in ends:
                    now = self.end_value(end, {})
                    after = self.end_value(end, flipped)
                    sensitive = now ^ after
                    goal = wrong.get(end, targets.get(end, now))
                    errors = now ^ goal
                    if errors & ~sensitive:
                        if not errors & sensitive:
                            never |= sensitive
                        continue
                    must |= errors
                    never |= sensitive & ~errors
                    if errors:
                        fixed.append(end)
                if not fixed or must & never:
                    continue
                best = None
                for other in cheap:
                    if (bit, other) in self.rejected:
                        continue
                    signal = self.new_value[other]
                    forms = (("net", signal, 0), ("inverted", ~signal & MASK, 1),
                             ("and", old & signal, 1), ("and_not", old & ~signal & MASK, 1),
                             ("or", old | signal, 1), ("or_not", (old | ~signal) & MASK, 1))
                    for form, value, gate_cost in forms:
                        change = value ^ old
                        if must & ~change or change & never:
                            continue
                        cost = gate_cost + costs[other]
                        if cost < 2 * len(fixed) and (best is None or len(fixed) - cost > best[0]):
                            best = (len(fixed) - cost, other, form, value)
                if best is not None:
                    found.append((best[0], bit, best[1], best[2], fixed, nets, best[3], {end for end in ends}))
            if not found:
                return
            used_nets = set()
            used_ends = set()
            applied = 0
            for score, bit, other, form, fixed, nets, value, ends in sorted(found, key=lambda item: -item[0]):
                if bit in used_nets or used_nets & set(nets) or used_ends & ends:
                    continue
                if not self.apply_substitution(bit, other, form, fixed, nets, value):
                    applied += 1
                    continue
                self.substitution_ends[(bit, other)] = ends
                used_nets.add(bit)
                used_nets.update(nets)
                used_ends.update(ends)
                applied += 1
            if not applied:
                return

    def cone_base_nets(self, reference, seen=None):
        """Routed nets that a realized reference reads, through new cells."""
        seen = set() if seen is None else seen
        if reference[0] == "base":
            return {reference[1]}
        if reference in seen:
            return set()
        seen.add(reference)
        found = set()
        if reference[0] == "net":
            for target, source in self.connects:
                if source == reference and target[0] == "new" and target[2] in OUTPUT_PINS:
                    for input_target, input_source in self.connects:
                        if input_target[0] == "new" and input_target[1] == target[1] and \
                                input_target[2] not in OUTPUT_PINS:
                            found |= self.cone_base_nets(input_source, seen)
        return found

    def apply_substitution(self, bit, other, form, fixed, nets, value):
        base = self.base
        driver = base.driver[bit]
        place = self.places.get(driver[0])
        anchor = (place["x"], place["y"]) if place else None

        # The new signal must not read the net or what it drives, or the
        # substitution closes a loop; such a substitution is undone
        saved = (len(self.cells), len(self.nets), len(self.connects), len(self.disconnects),
                 dict(self.realized), self.count)
        signal = self.realize(other, anchor)
        if self.cone_base_nets(signal) & (set(nets) | {bit}):
            del self.cells[saved[0]:]
            del self.nets[saved[1]:]
            del self.connects[saved[2]:]
            del self.disconnects[saved[3]:]
            self.realized = saved[4]
            self.count = saved[5]
            self.rejected.add((bit, other))
            return False
        kept = ("base", bit)
        if form == "net":
            reference = signal
        elif form == "inverted":
            reference = self.add_cell("sg13g2_inv_1", {"A": signal}, "Y", anchor)
        elif form == "and":
            reference = self.add_cell("sg13g2_and2_1", {"A": kept, "B": signal}, "X", anchor)
        elif form == "and_not":
            reference = self.add_cell("sg13g2_nor2b_1", {"A": signal, "B_N": kept}, "Y", anchor)
        elif form == "or":
            reference = self.add_cell("sg13g2_or2_1", {"A": kept, "B": signal}, "X", anchor)
        else:
            reference = self.add_cell("sg13g2_nand2b_1", {"A_N": kept, "B": signal}, "Y", anchor)
        name = base.names.get(bit, str(bit))
        self.log.append(f"net {name} takes a new function ({form} of a new signal), "
                        f"{len(fixed)} endpoints right")
        for cell, pin, index in list(base.loads.get(bit, [])):
            if cell == "port" or base.kind(cell) == "sg13g2_antennanp" or pin in SCAN_PINS:
                continue
            target = ("base_pin", cell, pin, index)
            self.disconnects.append(target)
            self.connects.append((target, reference))
            self.moved[target] = value

        # Nets after the routed net now carry the new values
        values = self.evaluate_with(bit, value, nets)
        for net in nets:
            old = self.base_value[net]
            if values[net] != old:
                if net in self.by_value.get(old, []):
                    self.by_value[old].remove(net)
                self.by_value[values[net]].append(net)
                self.base_value[net] = values[net]
        self.substituted = getattr(self, "substituted", set()) | {bit}
        return True

    # Cheaper patches: the old net kept and gated by one new signal

    def cone_cost(self, bit, seen):
        """Cells that realize() would add for a new net, roughly."""
        if isinstance(bit, str) or bit in seen or bit in self.realized:
            return 0
        seen.add(bit)
        key = source_key(self.new, bit)
        if key is not None:
            name = key.split(":", 1)[-1]
            if (key.startswith("Q:") or key.startswith("QN:")) and name not in self.base.flops \
                    and name not in self.new_flops:
                return 10
            return 0
        if self.matches(bit):
            return 0
        cell, pin, _ = self.new.driver[bit]
        data = self.new.cells[cell]
        inputs = [name for name, direction in data["port_directions"].items() if direction == "input"]
        if len(inputs) == 1 and isinstance(data["connections"][inputs[0]][0], int) and \
                self.new_value[bit] == self.new_value[data["connections"][inputs[0]][0]]:
            return self.cone_cost(data["connections"][inputs[0]][0], seen)
        if self.matches(bit, inverted=True):
            return 1
        return 1 + sum(self.cone_cost(data["connections"][name][0], seen) for name in inputs)

    def cone_nets(self, bit, limit=600):
        nets = []
        seen = set()
        frontier = [bit]
        while frontier and len(nets) < limit:
            following = []
            for other in frontier:
                if not isinstance(other, int) or other in seen:
                    continue
                seen.add(other)
                nets.append(other)
                driver = self.new.driver.get(other)
                if driver is None or driver[0] == "port" or source_key(self.new, other) is not None:
                    continue
                data = self.new.cells[driver[0]]
                for name, bits in data["connections"].items():
                    if data["port_directions"][name] == "input":
                        following.append(bits[0])
            frontier = following
        return nets

    def resubstitute(self, target, bit, old_bit, anchor):
        """The new function as the old net forced to 0, 1 or the register's
        own output by one signal of the new cone, where that is cheaper
        than a copy of the whole cone."""
        if self.exact_mode or target in self.bans.forced:
            return self.realize(bit, anchor)
        direct = self.cone_cost(bit, set()) if isinstance(bit, int) else 0
        if not isinstance(bit, int) or not isinstance(old_bit, int):
            return self.realize(bit, anchor)
        value = self.new_value[bit]
        old = self.base_value[old_bit]
        wrong = value ^ old
        forced = [("zero", 0, None), ("one", MASK, None)]
        _, cell, pin, _ = target
        if pin == "D" and cell in self.base.flops:
            own_bit = self.base.pin(cell, "Q")
            forced.append(("own", self.base_value[own_bit], own_bit))
        # Nets near the old one in the routed netlist may serve as the other input
        seen = set()
        frontier = [old_bit]
        for _ in range(4):
            following = []
            for other in frontier:
                if not isinstance(other, int) or other in seen:
                    continue
                seen.add(other)
                if other != old_bit:
                    forced.append(("routed", self.base_value[other], other))
                if source_key(self.base, other) is None and other in self.base.driver:
                    data = self.base.cells[self.base.driver[other][0]]
                    for input_pin, bits in data["connections"].items():
                        if data["port_directions"][input_pin] == "input":
                            following.append(bits[0])
            frontier = following
        best = None
        nets = self.cone_nets(bit)
        costs = {other: self.cone_cost(other, set()) for other in nets}
        for name, level, own_bit in forced:
            if (level ^ value) & wrong:
                continue
            allowed = ~(level ^ value) & MASK
            for other in nets:
                signal = self.new_value[other]
                for inverted in (False, True):
                    select = ~signal & MASK if inverted else signal
                    if wrong & ~select or select & ~allowed:
                        continue
                    cost = 1 + costs[other]
                    if best is None or cost < best[0]:
                        best = (cost, name, own_bit, other, inverted)
        if best is None or best[0] >= direct:
            return self.realize(bit, anchor)
        cost, name, own_bit, other, inverted = best
        self.forced_targets.add(target)
        self.log.append(f"patch {target[1]}/{target[2]}: old net forced to {name} by one signal, "
                        f"{cost} cells against {direct}")
        signal = self.realize(other, anchor)
        kept = ("base", old_bit)
        if name == "zero" and not inverted:
            return self.add_cell("sg13g2_nor2b_1", {"A": signal, "B_N": kept}, "Y", anchor)
        if name == "zero":
            return self.add_cell("sg13g2_and2_1", {"A": kept, "B": signal}, "X", anchor)
        if name == "one" and not inverted:
            return self.add_cell("sg13g2_or2_1", {"A": kept, "B": signal}, "X", anchor)
        if name == "one":
            return self.add_cell("sg13g2_nand2b_1", {"A_N": kept, "B": signal}, "Y", anchor)
        own = ("base", own_bit)
        if not inverted:
            return self.add_cell("sg13g2_mux2_1", {"A0": kept, "A1": own, "S": signal}, "X", anchor)
        return self.add_cell("sg13g2_mux2_1", {"A0": own, "A1": kept, "S": signal}, "X", anchor)

    # Proof of the patched netlist

    def touched_nets(self, view):
        """Routed nets whose function the patch can change: the outputs of
        cells with a new input connection, and all that they drive."""
        base = self.base
        cells = {target[0] for target in view.overrides}
        touched = set()
        stack = []
        for cell in cells:
            if cell in base.cells and base.kind(cell) in self.functions:
                for pin, bits in base.cells[cell]["connections"].items():
                    if base.cells[cell]["port_directions"][pin] == "output":
                        stack.append(bits[0])
        while stack:
            bit = stack.pop()
            if bit in touched:
                continue
            touched.add(bit)
            for cell, pin, _ in base.loads.get(bit, []):
                if cell == "port" or base.kind(cell) not in self.functions:
                    continue
                for out_pin, bits in base.cells[cell]["connections"].items():
                    if base.cells[cell]["port_directions"][out_pin] == "output":
                        stack.append(bits[0])
        return touched

    def prove(self):
        """Every endpoint that the patch reaches, or whose logic differs
        between the two unit-by-unit netlists, is proved equal to the flat
        synthesis of the new RTL, the netlist that sign-off holds the layout
        to. Claims behind a refuted endpoint are banned for the next round."""
        base, new, target = self.base, self.new, self.target
        aig = Aig()
        view = PatchedView(self)
        patched = Cones(aig, view, self.functions)
        flat = Cones(aig, NetlistView(target), self.functions)
        fresh = Cones(aig, NetlistView(new), self.functions)
        reference = Cones(aig, NetlistView(self.reference), self.functions)
        touched = self.touched_nets(view)

        def reached(cell, pins):
            for pin in pins:
                for index, _ in enumerate(base.cells[cell]["connections"].get(pin, [])):
                    net = view.base_input(cell, pin, index)
                    if (cell, pin, index) in view.overrides or (isinstance(net, tuple) and net[1] in touched):
                        return True
            return False

        def clock_cells(name):
            _, _, gates = clock_of(base, self.base_value, base.pin(name, "CLK"))
            return gates

        def unit_changed(name):
            if name not in self.reference.flops or name not in new.flops or name in new.alias:
                return True
            old = reference.register(name, "Q:" + name)
            now = fresh.register(name, "Q:" + name)
            return old != now

        ends, pairs, pins_of = [], [], {}
        for name in sorted(target.flops & (base.flops | set(self.new_flops))):
            mark = ("reg", name)
            pins_of[mark] = [(name, "D", 0), (name, "RESET_B", 0)]
            if name in base.flops:
                gates = clock_cells(name)
                pins_of[mark] += [(gate, "GATE", 0) for gate in gates]
                if not (mark in self.patched_ends or reached(name, ("D", "RESET_B"))
                        or any(reached(gate, ("GATE", "SCE")) for gate in gates) or unit_changed(name)):
                    continue
            state, reset, root = patched.register(name, "Q:" + name)
            new_state, new_reset, new_root = flat.register(name, "Q:" + name)
            ends += [mark, mark]
            pairs += [(state, new_state) if root == new_root else (0, 1), (reset, new_reset)]
        for name in sorted(target.macros | target.gates):
            if name not in base.cells:
                fail(f"macro or clock gate {name} of the flat synthesis is not in the routed netlist")
            for pin, bits in target.cells[name]["connections"].items():
                if target.cells[name]["port_directions"][pin] != "input" or pin in ("CLK", "A_CLK", "B_CLK"):
                    continue
                for index, bit in enumerate(bits):
                    mark = ("pin", name, pin, index)
                    pins_of[mark] = [(name, pin, index)]
                    if mark not in self.patched_ends and not reached(name, (pin,)) and name in new.cells:
                        if reference.lit(self.reference.cells[name]["connections"][pin][index]) == \
                                fresh.lit(new.cells[name]["connections"][pin][index]):
                            continue
                    ends.append(mark)
                    pairs.append((patched.lit(view.base_input(name, pin, index)), flat.lit(bit)))
        for port, data in target.ports.items():
            if data["direction"] != "output" or port.startswith("scan_out"):
                continue
            for index, bit in enumerate(data["bits"]):
                ends.append(("port", port, index))
                pairs.append((patched.lit(("b", base.ports[port]["bits"][index])), flat.lit(bit)))
        results = aig.prove(pairs, self.keys.value, MASK, log=self.log)
        failed = sorted({end for end, good in zip(ends, results) if not good})
        self.log.append(f"proof: {len(set(ends))} endpoints checked against the flat synthesis, {len(failed)} refuted")
        if not failed:
            return True

        # Net matches in the patched cones of the refuted endpoints, each
        # proved alone against the new netlist
        claims_by_net = defaultdict(set)
        for claim in self.match_claims:
            claims_by_net[("b", claim[1])].add(claim)
        cone = {end: self.cone_claims(view, touched, pins_of[end], claims_by_net)
                for end in failed if end[0] != "port"}
        claims = sorted(set().union(*cone.values())) if cone else []
        claim_results = aig.prove([(fresh.lit(bit) ^ (1 if inverted else 0), patched.lit(("b", other)))
                                   for bit, other, inverted in claims], self.keys.value, MASK, log=self.log)
        refuted = {claim for claim, good in zip(claims, claim_results) if not good}
        self.log.append(f"proof: {len(claims)} net matches in refuted cones, {len(refuted)} refuted")
        # An endpoint refuted with no claim behind it is one that simulation
        # took as right. Its counterexamples join the patterns, and it is
        # tried once more at the same step before it takes the next.
        claims = {}
        for end in failed:
            if end[0] == "port":
                fail(f"output {end[1]}[{end[2]}] is not proved")
            substitutions = [(bit, other) for (bit, other), reached_ends in self.substitution_ends.items()
                             if any(item[0] == end[1] for item in reached_ends)]
            forced = [item for item in self.forced_targets
                      if item[1] == end[1] and (end[0] == "reg" or item[2:] == end[2:])]
            claims[end] = (cone[end] & refuted, substitutions, forced)
        retry = {end for end in failed if end not in self.bans.retried and not any(claims[end])}
        blame = {end for end in failed if end not in self.bans.blamed and any(claims[end])}
        values = aig.simulate({lit for pair in pairs for lit in pair}, self.keys.value, MASK)
        missed = [pair for end, pair, good in zip(ends, pairs, results)
                  if end in retry | blame and not good and values[pair[0]] == values[pair[1]]]
        found = aig.counterexamples(missed[:COUNTEREXAMPLES])
        self.log.append(f"proof: {len(retry)} refuted endpoints with no claim, {len(blame)} with claims tried again, "
                        f"{len(missed)} pairs missed by simulation")
        if found:
            self.bans.patterns += found
            self.log.append(f"proof: {len(found)} counterexamples added to the patterns")
        for end in failed:
            self.log.append(f"refuted endpoint {' '.join(str(part) for part in end)}")
            matches, substitutions, forced = claims[end]
            self.bans.matches |= matches
            self.bans.substitutions.update(substitutions)
            self.bans.forced.update(forced)
            if end in retry and found:
                self.bans.retried.add(end)
                continue
            # An endpoint refuted with claims behind it is tried once more
            # at the same step, with those claims banned and its
            # counterexamples in the patterns, so that it can take another
            # substitution or match before it loses them all
            if end in blame:
                self.bans.blamed.add(end)
                continue
            if end not in self.patched_ends:
                self.bans.changed.add(end)
            elif end not in self.bans.exact:
                self.bans.exact.add(end)
            elif end not in self.bans.plain:
                self.bans.plain.add(end)
            else:
                fail(f"endpoint {' '.join(str(part) for part in end)} is not proved even as a plain copy")
        return False

    def cone_claims(self, view, touched, pins, claims_by_net):
        """Net matches that the patched logic of some pins reads."""
        found = set()
        seen = set()
        stack = [view.base_input(cell, pin, index) if cell in self.base.cells else view.pin(cell, pin)
                 for cell, pin, index in pins]
        while stack:
            net = stack.pop()
            if not isinstance(net, tuple) or net in seen:
                continue
            seen.add(net)
            found |= claims_by_net.get(net, set())
            if net[0] == "q" or (net[0] == "b" and net[1] not in touched) or view.source(net) is not None:
                continue
            _, _, inputs = view.gate(net)
            stack.extend(inputs.values())
        return found

    # Fanout of new connections

    def target_place(self, target):
        if target[0] == "new":
            for name, _, anchor in self.cells:
                if name == target[1]:
                    return anchor
            return None
        place = self.places.get(target[1])
        return (place["x"], place["y"]) if place else None

    def buffer_fanout(self):
        """Nets that new connections take over the library's fanout limit of
        8 get buffers, each for up to 7 of the new loads nearest together."""
        groups = defaultdict(list)
        for index, (target, reference) in enumerate(self.connects):
            if target[0] == "new" and target[2] in OUTPUT_PINS:
                continue
            groups[reference].append(index)
        cut = defaultdict(int)
        for target in self.disconnects:
            _, cell, pin, index = target
            cut[self.base.cells[cell]["connections"][pin][index]] += 1
        for reference, indices in list(groups.items()):
            existing = 0
            if reference[0] == "base":
                existing = len([load for load in self.base.loads.get(reference[1], [])
                                if load[0] != "port" and self.base.kind(load[0]) != "sg13g2_antennanp"])
                existing -= cut[reference[1]]
            level = 0
            while existing + len(indices) > MAX_FANOUT and len(indices) > 1 and level < 3:
                places = [(self.target_place(self.connects[index][0]) or (0, 0), index) for index in indices]
                places.sort(key=lambda item: (item[0][1] // 20000, item[0][0]))
                following = []
                for start in range(0, len(places), MAX_FANOUT - 1):
                    chunk = places[start:start + MAX_FANOUT - 1]
                    middle = (sum(item[0][0] for item in chunk) // len(chunk),
                              sum(item[0][1] for item in chunk) // len(chunk))
                    net = self.add_cell("sg13g2_buf_4", {"A": reference}, "X", middle)
                    following.append(len(self.connects) - 2)
                    for _, index in chunk:
                        target, _ = self.connects[index]
                        self.connects[index] = (target, net)
                self.log.append(f"{len(indices)} new loads of {reference} buffered by {len(following)} cells")
                indices = following
                level += 1

    def drive_long_nets(self):
        """A new connection that spans more than DRIVE_SPAN, or runs round a
        macro, is driven through a strong buffer beside its driver, since the
        patch's cells are of the smallest size and the repair stage after it
        only resizes."""
        position = cell_positions(self)

        def place(item):
            if item[0] == "new":
                return position.get(item[1])
            if item[0] == "base":
                return self.place_of_base_bit(item[1])
            if item[0] == "base_pin":
                cell = self.places.get(item[1])
                return (cell["x"], cell["y"]) if cell else None
            if item[0] == "net":
                for target, reference in self.connects:
                    if reference == item and target[0] == "new" and target[2] in OUTPUT_PINS:
                        return position.get(target[1])
            return None

        groups = defaultdict(list)
        for index, (target, reference) in enumerate(self.connects):
            if target[0] == "new" and target[2] in OUTPUT_PINS:
                continue
            groups[reference].append(index)
        driven = 0
        for reference, indices in groups.items():
            source = place(reference)
            loads = [place(self.connects[index][0]) for index in indices]
            if source is None or any(load is None for load in loads):
                continue
            points = [source] + loads
            span = max(p[0] for p in points) - min(p[0] for p in points) + \
                max(p[1] for p in points) - min(p[1] for p in points)
            if span <= DRIVE_SPAN and not crosses_macro(points, self.macro_boxes):
                continue
            net = self.add_cell(DRIVE_CELL, {"A": reference}, "X", source)
            self.fixed_cells.add(self.cells[-1][0])
            for index in indices:
                self.connects[index] = (self.connects[index][0], net)
            driven += 1
        self.log.append(f"{driven} long new connections driven through {DRIVE_CELL}")

    # Dead logic of the routed netlist

    def sweep(self):
        base = self.base
        cut = defaultdict(int)
        for target in self.disconnects:
            _, cell, pin, index = target
            bit = base.cells[cell]["connections"][pin][index]
            cut[bit] += 1
        kept = set()
        for target, reference in self.connects:
            if reference[0] == "base":
                kept.add(reference[1])
        removed = []
        lost = dict(cut)
        queue = list(lost)
        seen = set()
        while queue:
            bit = queue.pop()
            if bit in seen or bit in kept or not isinstance(bit, int):
                continue
            loads = [load for load in base.loads.get(bit, []) if load[0] != "port"
                     and base.kind(load[0]) != "sg13g2_antennanp"]
            ports = [load for load in base.loads.get(bit, []) if load[0] == "port"]
            if ports or len(loads) > lost.get(bit, 0):
                continue
            driver = base.driver.get(bit)
            if driver is None or driver[0] == "port":
                continue
            cell = driver[0]
            kind = base.kind(cell)
            if kind not in self.functions or kind.startswith("sg13g2_tie"):
                continue
            outputs = [pin for pin, direction in base.cells[cell]["port_directions"].items() if direction == "output"]
            if len(outputs) != 1:
                continue
            seen.add(bit)
            removed.append(cell)
            for load in base.loads.get(bit, []):
                if load[0] != "port" and base.kind(load[0]) == "sg13g2_antennanp":
                    removed.append(load[0])
            for pin, bits in base.cells[cell]["connections"].items():
                if base.cells[cell]["port_directions"][pin] == "input" and isinstance(bits[0], int):
                    lost[bits[0]] = lost.get(bits[0], 0) + 1
                    queue.append(bits[0])
        return removed


# --------------------------------------------------------------------------
# Scan chains of the routed netlist
# --------------------------------------------------------------------------

class Chains:
    """The routed scan chains, each from its scan_in port through its
    registers in order. A new register goes into a chain of the fewest
    registers on its clock, so that the chains stay within one register of
    each other as the base's are, at the place in that chain that lengthens
    its wire least."""

    def __init__(self, base, places, ports, values, functions):
        self.base = base
        self.places = places
        self.chain_of = {}
        self.previous = {}
        self.spot = {}
        self.length = defaultdict(int)
        self.fronted = set()
        following = {}
        heads = {}
        for name in base.flops:
            source = self.scan_source(base.pin(name, "SCD"), functions)
            if source is None:
                continue
            if source[0] == "port" and source[1].startswith("scan_in"):
                heads[source[2]] = name
                port = ports.get(f"{source[1]}[{source[2]}]")
                self.previous[name] = None
                if port is not None:
                    self.spot[("port", source[2])] = port
                    self.previous[name] = ("port", source[2])
            elif source[0] in base.flops and source[1] == "Q":
                following[source[0]] = name
                self.previous[name] = source[0]
        for index, head in heads.items():
            name = head
            while name is not None and name not in self.chain_of:
                self.chain_of[name] = index
                self.length[index] += 1
                name = following.get(name)
        for name in self.chain_of:
            self.spot[name] = (places[name]["x"], places[name]["y"])
        self.roots = {name: clock_of(base, values, base.pin(name, "CLK"))[0] for name in self.chain_of}
        self.chain_root = {index: self.roots[head] for index, head in heads.items() if head in self.roots}

    def scan_source(self, bit, functions):
        """Driver of a scan input through buffers and delay cells."""
        for _ in range(50):
            driver = self.base.driver.get(bit)
            if driver is None or driver[0] == "port":
                return driver
            cell = self.base.cells[driver[0]]
            inputs = [pin for pin, direction in cell["port_directions"].items() if direction == "input"]
            if cell["type"] in functions and len(inputs) == 1 and not cell["type"].startswith("sg13g2_inv"):
                bit = cell["connections"][inputs[0]][0]
                continue
            return driver
        return None

    def insert(self, name, anchor, root, boxes):
        """Chain register that a new register goes in front of: in a chain
        of the fewest registers on its clock, the one whose scan wire from
        the register before it grows least by the detour through the new
        register, each scan wire that will need a drive buffer (longer than
        DRIVE_SPAN or round a macro) counted as DRIVE_SPAN more."""
        chains = [index for index, chain_root in self.chain_root.items() if chain_root == root]
        if not chains:
            fail(f"no scan chain on clock {root} for {name}")
        shortest = min(self.length[index] for index in chains)
        allowed = {index for index in chains if self.length[index] == shortest}

        def distance(one, other):
            return abs(one[0] - other[0]) + abs(one[1] - other[1])

        def long_hop(one, other):
            return distance(one, other) > DRIVE_SPAN or crosses_macro([one, other], boxes)

        best = None
        for other, chain in self.chain_of.items():
            if chain not in allowed or other not in self.base.flops or other in self.fronted:
                continue
            here = self.spot[other]
            before = self.spot.get(self.previous.get(other))
            hops = [(anchor, here)] + ([(before, anchor)] if before is not None else [])
            cost = sum(distance(one, two) for one, two in hops) - \
                (distance(before, here) if before is not None else 0)
            cost += DRIVE_SPAN * sum(1 for one, two in hops if long_hop(one, two))
            if best is None or (cost, other) < best[:2]:
                best = (cost, other, chain)
        if best is None:
            fail(f"no scan chain on clock {root} with room for {name}")
        _, other, chain = best
        self.length[chain] += 1
        self.fronted.add(other)
        self.chain_of[name] = chain
        self.roots[name] = root
        self.spot[name] = anchor
        self.previous[name] = self.previous.get(other)
        self.previous[other] = name
        return chain, other


# --------------------------------------------------------------------------
# OpenROAD script
# --------------------------------------------------------------------------

def check_loops(patch, removed):
    """Stop on a combinational loop in the patched netlist."""
    base = patch.base
    gone = set(removed)
    moved = {}
    for target, reference in patch.connects:
        if target[0] == "base_pin":
            moved[target[1:]] = reference
    def node(reference):
        if reference[0] == "base":
            return ("bit", reference[1])
        if reference[0] == "net":
            return ("net", reference[1])
        return ("pin", reference[1], reference[2])
    edges = defaultdict(set)
    for name, cell in base.cells.items():
        if name in gone or cell["type"] not in patch.functions:
            continue
        outputs = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
        for pin, bits in cell["connections"].items():
            if cell["port_directions"][pin] != "input" or not isinstance(bits[0], int):
                continue
            source = moved.get((name, pin, 0))
            source = node(source) if source else ("bit", bits[0])
            for output in outputs:
                edges[source].add(("bit", cell["connections"][output][0]))
    new_inputs = defaultdict(list)
    new_outputs = {}
    for target, reference in patch.connects:
        if target[0] != "new":
            continue
        if target[2] in OUTPUT_PINS:
            new_outputs.setdefault(target[1], []).append(node(reference))
        else:
            new_inputs[target[1]].append(node(reference))
    kinds = {name: kind for name, kind, _ in patch.cells}
    for name, sources in new_inputs.items():
        if is_flop(kinds.get(name, "")):
            continue
        for source in sources:
            for output in new_outputs.get(name, []):
                edges[source].add(output)
    # A new flop's output pin and its net are one node
    for name, outputs in new_outputs.items():
        for output in outputs:
            for pin in OUTPUT_PINS:
                edges[("pin", name, pin)].add(output)
    state = {}
    for start in list(edges):
        if start in state:
            continue
        stack = [(start, iter(edges[start]))]
        state[start] = 1
        while stack:
            current, children = stack[-1]
            advanced = False
            for child in children:
                if state.get(child) == 1:
                    fail(f"the patch closes a combinational loop through {child}")
                if child not in state:
                    state[child] = 1
                    stack.append((child, iter(edges.get(child, ()))))
                    advanced = True
                    break
            if not advanced:
                state[current] = 2
                stack.pop()


def tcl_string(text):
    return "{" + text + "}"


def odb_name(patch, cell):
    place = patch.places.get(cell)
    if place and "odb" in place and place.get("master"):
        return place["odb"]
    return cell.replace("[", "\\[").replace("]", "\\]")


def macro_boxes(places):
    return [place["box"] for place in places.values() if is_macro(place["master"])]


def clear_of_macros(point, points, boxes):
    """A point inside a macro moves just outside the edge that is nearest,
    in sum, to the points it connects, so that a cell is not legalized to
    the far side of an SRAM from what it drives."""
    x, y = point
    for left, bottom, right, top in boxes:
        if not (left - MACRO_HALO < x < right + MACRO_HALO and bottom - MACRO_HALO < y < top + MACRO_HALO):
            continue
        sides = [(x, bottom - MACRO_HALO), (x, top + MACRO_HALO), (left - MACRO_HALO, y), (right + MACRO_HALO, y)]
        return min(sides, key=lambda side: sum(abs(side[0] - p[0]) + abs(side[1] - p[1]) for p in points))
    return point


def crosses_macro(points, boxes):
    """Points on both sides of a macro, which a wire must go round."""
    for left, bottom, right, top in boxes:
        inside = [p for p in points if left <= p[0] <= right]
        if any(p[1] < bottom for p in inside) and any(p[1] > top for p in inside):
            return True
    return False


def cell_positions(patch):
    """New cells at the middle of the routed cells and new cells they connect."""
    base = patch.base
    position = {name: anchor for name, _, anchor in patch.cells}
    links = defaultdict(list)
    net_ends = defaultdict(list)

    def end_of(item):
        if item[0] == "base":
            return ("place", patch.place_of_base_bit(item[1]))
        if item[0] == "net":
            return ("net", item[1])
        if item[0] == "new":
            return ("cell", item[1])
        if item[0] == "base_pin":
            place = patch.places.get(item[1])
            return ("place", (place["x"], place["y"]) if place else None)
        return ("place", None)

    for target, reference in patch.connects:
        left = end_of(target)
        right = end_of(reference)
        for one, other in ((left, right), (right, left)):
            if one[0] == "cell":
                links[one[1]].append(other)
            if one[0] == "net":
                net_ends[one[1]].append(other)
    for _ in range(6):
        for name in position:
            points = []
            for kind, value in links.get(name, []):
                if kind == "place" and value:
                    points.append(value)
                elif kind == "cell" and position.get(value):
                    points.append(position[value])
                elif kind == "net":
                    for end_kind, end in net_ends[value]:
                        if end_kind == "place" and end:
                            points.append(end)
                        elif end_kind == "cell" and end != name and position.get(end):
                            points.append(position[end])
            if points and name not in patch.new_flops and name not in patch.fixed_cells:
                middle = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
                position[name] = clear_of_macros(middle, points, patch.macro_boxes)
    return position


def write_script(patch, removed, path):
    base = patch.base

    def bit_pin(bit):
        driver = base.driver.get(bit)
        if driver is None:
            fail(f"routed net {base.names.get(bit, bit)} has no driver")
        cell, pin, index = driver
        if cell == "port":
            return f"eco_port_net {tcl_string(cell_port_name(base, pin, index))}"
        return f"eco_pin_net {tcl_string(odb_name(patch, cell))} {tcl_string(pin_name(base, cell, pin, index))}"

    def reference(ref):
        if ref[0] == "base":
            return f"[{bit_pin(ref[1])}]"
        if ref[0] == "net":
            return f"[eco_new_net {ref[1]}]"
        if ref[0] == "new":
            return f"[eco_new_pin_net {tcl_string(odb_name(patch, ref[1]))} {ref[2]}]"
        fail(f"bad reference {ref}")

    def pin_target(target):
        if target[0] == "new":
            return f"{tcl_string(odb_name(patch, target[1]))} {target[2]}"
        _, cell, pin, index = target
        return f"{tcl_string(odb_name(patch, cell))} {tcl_string(pin_name(base, cell, pin, index))}"

    # Every new pin connected once, and every new net driven once
    seen = defaultdict(int)
    drivers = defaultdict(int)
    for target, ref in patch.connects:
        seen[target] += 1
        if target[0] == "new" and target[2] in OUTPUT_PINS and ref[0] == "net":
            drivers[ref[1]] += 1
    twice = [target for target, count in seen.items() if count > 1]
    if twice:
        fail(f"pins connected twice: {twice[:5]}")
    undriven = [net for net in patch.nets if drivers[net] != 1]
    if undriven:
        fail(f"new nets without exactly one driver: {undriven[:5]}")

    position = cell_positions(patch)
    with open(path, "w") as out:
        out.write("# Functional patch, generated by flow/eco_patch.py\n\n")
        out.write("# New nets\n")
        for net in patch.nets:
            out.write(f"eco_make_net {net}\n")
        out.write("\n# New cells, centred on what they connect\n")
        for name, kind, _ in patch.cells:
            x, y = position.get(name) or (0, 0)
            out.write(f"eco_make_cell {tcl_string(odb_name(patch, name))} {kind} {x} {y}\n")
        out.write("\n# Routed nets, found before any connection changes\n")
        for index, (target, ref) in enumerate(patch.connects):
            out.write(f"set eco_ref({index}) {reference(ref)}\n")
        out.write("\n# Disconnections, then connections\n")
        for target in patch.disconnects:
            out.write(f"eco_disconnect {pin_target(target)}\n")
        for index, (target, ref) in enumerate(patch.connects):
            out.write(f"eco_connect {pin_target(target)} $eco_ref({index})\n")
        out.write("\n# Routed gates that drive nothing any more\n")
        for cell in removed:
            out.write(f"eco_remove_cell {tcl_string(odb_name(patch, cell))}\n")


def pin_name(netlist, cell, pin, index):
    width = len(netlist.cells[cell]["connections"][pin])
    return f"{pin}[{index}]" if width > 1 else pin


def cell_port_name(netlist, port, index):
    width = len(netlist.ports[port]["bits"])
    return f"{port}[{index}]" if width > 1 else port


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="routed netlist as Yosys JSON")
    parser.add_argument("--reference", required=True, help="frozen RTL synthesized unit by unit, as Yosys JSON")
    parser.add_argument("--new", required=True, help="patched RTL synthesized unit by unit, as Yosys JSON")
    parser.add_argument("--target", required=True, help="patched RTL synthesized flat, as Yosys JSON")
    parser.add_argument("--places", required=True, help="cell and port places of the routed database")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--script", required=True, help="OpenROAD script to write")
    parser.add_argument("--report", required=True, help="text report to write")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    constant = {"scan_en", "test_mode"}
    base = Netlist(args.base, functions, constant)
    reference = Netlist(args.reference, functions, constant)
    new = Netlist(args.new, functions, constant)
    target = Netlist(args.target, functions, constant)
    places, ports = read_places(args.places)
    missing = [name for name in base.cells if name not in places]
    if missing:
        fail(f"{len(missing)} routed cells have no place, such as {missing[:3]}")
    keys = Keys()
    bans = Bans()
    log = []
    for round_number in range(1, ROUNDS + 1):
        keys.set_patterns(bans.patterns)
        patch = Patch(base, reference, new, target, keys, places, ports, args.prefix, functions, bans)
        chains = Chains(base, places, ports, patch.base_value, functions)
        patch.run(chains)
        patch.buffer_fanout()
        patch.drive_long_nets()
        removed = patch.sweep()
        check_loops(patch, removed)
        proved = patch.prove()
        log += [f"round {round_number}: {len(patch.cells)} cells added"] + \
            [line for line in patch.log if line.startswith(("proof", "refuted")) or "is not proved" in line]
        print(f"ECO PATCH round {round_number}: {len(patch.cells)} cells, {'proved' if proved else 'refuted'}")
        if os.environ.get("ECO_PATCH_VERBOSE"):
            print("\n".join(log[-40:]))
        if proved:
            break
    else:
        for line in log:
            print(line)
        fail(f"the patch is not proved after {ROUNDS} rounds")
    patch.log = log + patch.log
    write_script(patch, removed, args.script)

    added = len(patch.cells)
    with open(args.report, "w") as report:
        for line in patch.log:
            report.write(line + "\n")
        report.write(f"cells added {added}\n")
        report.write(f"cells removed {len(removed)}\n")
        for cell in removed:
            report.write(f"removed {cell} {base.kind(cell)}\n")
        kinds = defaultdict(int)
        for _, kind, _ in patch.cells:
            kinds[kind] += 1
        for kind, count in sorted(kinds.items()):
            report.write(f"added {count} {kind}\n")
    print(f"ECO PATCH: {added} cells added, {len(removed)} removed, "
          f"{len(patch.disconnects)} pins disconnected, {len(patch.connects)} connected")


if __name__ == "__main__":
    main()

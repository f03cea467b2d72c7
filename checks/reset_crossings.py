#!/usr/bin/env python3
# ==========================================================================
# reset_crossings.py : register paths between reset domains
# ==========================================================================
#
# A register without a reset is never cleared, so a path from it is no
# crossing, because it changes only on its own clock edges (FIFO storage).
# As a destination it is judged with the reset domain of the registers that
# gate its write. One with no write enable, such as a pointer copy, is
# judged as cleared only where every register that its data reads is.

import argparse
import fnmatch
import json
import os
import re
import sys

RESET_PORTS = ("rst_core_n", "rst_host_n")
FIXED_PORTS = {"test_mode": 0, "scan_en": 0}

# Reset scenarios as bits of a mask
SCENARIOS = (
    ("rst_core_n alone", {"rst_core_n"}),
    ("rst_host_n alone", {"rst_host_n"}),
    ("both resets", {"rst_core_n", "rst_host_n"}),
)

# --------------------------------------------------------------------------
# Allowed crossings
# --------------------------------------------------------------------------

# Each entry is a source file and a register name pattern of a destination
# that may take a register of another reset domain, and only by a direct
# wire from that register
ALLOWED = (
    ("sync_bit.sv", "*.meta",
     "first stage of a two-stage synchronizer, which resolves a change at any "
     "time, a reset of the source included"),
)

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------

FLOPS = {
    "$dff": (), "$dffe": (), "$adff": ("ARST",), "$adffe": ("ARST",),
    "$sdff": (), "$sdffe": (), "$sdffce": (),
    "$aldff": ("ALOAD",), "$aldffe": ("ALOAD",),
    "$dffsr": ("SET", "CLR"), "$dffsre": ("SET", "CLR"),
}
FLOP_DATA = ("D", "EN", "SRST")

# A clock gate samples its enables for the registers on its clock, so it is
# judged with the reset domain that all of them share. An SRAM macro is
# storage that its enables gate.
CLOCK_GATES = {"sg13g2_slgcp_1": {"sampled": ("GATE", "SCE"), "clock_out": "GCLK"}}
MACRO_PATTERN = "RM_IHPSG13_1P_*"
MACRO_GATE = ("A_MEN", "A_WEN")
MACRO_CLOCKS = ("A_CLK", "A_BIST_CLK")

BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$bwmux", "$mux", "$pmux"}
WHOLE = {
    "$add", "$sub", "$mul", "$neg", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_and", "$logic_or", "$logic_not", "$reduce_and", "$reduce_or", "$reduce_xor",
    "$reduce_xnor", "$reduce_bool", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$bmux", "$demux", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$lut", "$sop",
}


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

class Netlist:
    def __init__(self, module):
        self.cells = module.get("cells")
        self.ports = module.get("ports")
        self.netnames = module.get("netnames")
        if self.cells is None or self.ports is None or self.netnames is None:
            fail("module has no cells, ports or netnames")
        self.driver = {}
        self.flops = {}
        self.boxes = {}
        for name, port in self.ports.items():
            for bit in port["bits"]:
                if port["direction"] == "input" and isinstance(bit, int):
                    self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            self.add_cell(name, cell)
        self.names = self.bit_names()
        self.top_names = self.shallow_names()

    def add_cell(self, name, cell):
        kind = cell.get("type", "")
        connections = cell.get("connections")
        if connections is None:
            fail(f"cell {name} has no connections")
        if kind in FLOPS:
            self.flops[name] = cell
            outputs = ("Q",)
        elif kind in BITWISE or kind in WHOLE:
            outputs = ("Y",)
        elif kind in CLOCK_GATES or fnmatch.fnmatch(kind, MACRO_PATTERN):
            self.boxes[name] = cell
            directions = cell.get("port_directions")
            if not directions:
                fail(f"black box {name} ({kind}) has no port directions")
            outputs = tuple(pin for pin, way in directions.items() if way == "output")
        else:
            fail(f"cell {name} of type {kind} is not known to the check")
        for pin in outputs:
            if pin not in connections:
                fail(f"cell {name} ({kind}) has no pin {pin}")
            for index, bit in enumerate(connections[pin]):
                if isinstance(bit, int):
                    if bit in self.driver:
                        fail(f"net bit {bit} has two drivers, {name} and {self.driver[bit]}")
                    self.driver[bit] = ("cell", name, pin, index)

    # The deepest public name of each bit, with its index
    def bit_names(self):
        names = {}
        for name, net in self.netnames.items():
            if net.get("hide_name", 0):
                continue
            bits = net["bits"]
            for index, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                label = name if len(bits) == 1 else f"{name}[{index}]"
                rank = (name.count("."), -len(name))
                if bit not in names or rank > names[bit][0]:
                    names[bit] = (rank, label, name)
        return {bit: (entry[1], entry[2]) for bit, entry in names.items()}

    def shallow_names(self):
        names = {}
        for name, net in self.netnames.items():
            if net.get("hide_name", 0):
                continue
            for bit in net["bits"]:
                best = names.get(bit)
                if best is None or (name.count("."), len(name)) < (best.count("."), len(best)):
                    names[bit] = name
        return names

    def label(self, bit):
        return self.names.get(bit, (f"net {bit}", f"net {bit}"))

    # A register is named after the signal that its cell drives
    def flop_name(self, name):
        if name.startswith("$driver$"):
            return name[len("$driver$"):]
        return self.label(self.cells[name]["connections"]["Q"][0])[1]

    # A reset net by its name nearest the top
    def net_name(self, bit):
        return self.top_names.get(bit, f"net {bit}")

    # Input bits on which one output bit of a logic cell depends
    def inputs_of(self, name, index):
        cell = self.cells[name]
        kind = cell["type"]
        pins = cell["connections"]
        if kind in ("$mux", "$bwmux"):
            bits = [pins["A"][index], pins["B"][index]]
            bits += pins["S"] if kind == "$mux" else [pins["S"][index]]
            return bits
        if kind == "$pmux":
            width = len(pins["A"])
            parts = len(pins["B"]) // width
            return [pins["A"][index]] + [pins["B"][part * width + index] for part in range(parts)] + pins["S"]
        if kind in BITWISE:
            bits = []
            for pin in ("A", "B"):
                if pin in pins and index < len(pins[pin]):
                    bits.append(pins[pin][index])
            return bits
        bits = []
        for pin, connected in pins.items():
            if pin != "Y":
                bits += connected
        return bits


# --------------------------------------------------------------------------
# Reset domains
# --------------------------------------------------------------------------

class Domains:
    """Evaluates asynchronous control pins in each reset scenario, with
    unknown for anything that a clock edge sets"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.values = [dict() for _ in SCENARIOS]
        self.cleared = {}
        self.busy = set()

    def port_value(self, name, scenario):
        if name in RESET_PORTS:
            return 0 if name in SCENARIOS[scenario][1] else 1
        return FIXED_PORTS.get(name)

    def value(self, bit, scenario):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        memo = self.values[scenario]
        if bit in memo:
            return memo[bit]
        if (bit, scenario) in self.busy:
            return None
        self.busy.add((bit, scenario))
        result = self.evaluate(bit, scenario)
        self.busy.discard((bit, scenario))
        memo[bit] = result
        return result

    def evaluate(self, bit, scenario):
        source = self.netlist.driver.get(bit)
        if source is None:
            return None
        if source[0] == "port":
            return self.port_value(source[1], scenario)
        _, name, pin, index = source
        cell = self.netlist.cells[name]
        kind = cell["type"]
        if kind in FLOPS:
            if self.flop_cleared(name, index) >> scenario & 1:
                return self.reset_value(cell, index)
            return None
        if name in self.netlist.boxes:
            return None
        return self.logic(cell, index, scenario)

    def logic(self, cell, index, scenario):
        kind = cell["type"]
        pins = cell["connections"]
        get = lambda pin, at: self.value(pins[pin][at], scenario) if at < len(pins[pin]) else 0
        every = lambda pin: [self.value(bit, scenario) for bit in pins[pin]]
        if kind in ("$not", "$logic_not"):
            if kind == "$logic_not":
                return not3(any3(every("A")))
            return not3(get("A", index))
        if kind in ("$pos", "$buf"):
            return get("A", index)
        if kind in ("$and", "$or", "$xor", "$xnor"):
            a, b = get("A", index), get("B", index)
            return {"$and": and3, "$or": or3, "$xor": xor3, "$xnor": lambda x, y: not3(xor3(x, y))}[kind](a, b)
        if kind == "$logic_and":
            return and3(any3(every("A")), any3(every("B")))
        if kind == "$logic_or":
            return or3(any3(every("A")), any3(every("B")))
        if kind in ("$reduce_or", "$reduce_bool"):
            return any3(every("A")) if index == 0 else 0
        if kind == "$reduce_and":
            return all3(every("A")) if index == 0 else 0
        if kind == "$mux":
            select = get("S", 0)
            a, b = get("A", index), get("B", index)
            if select is None:
                return a if a == b else None
            return b if select else a
        return None

    def reset_value(self, cell, index):
        kind = cell["type"]
        if kind in ("$aldff", "$aldffe"):
            value = cell["connections"]["AD"][index]
            return int(value) if value in ("0", "1") else None
        if kind in ("$dffsr", "$dffsre"):
            return None
        value = cell["parameters"]["ARST_VALUE"]
        value = value[::-1]
        return int(value[index]) if index < len(value) and value[index] in "01" else None

    # Scenarios, as a mask, in which a reset pin clears the bit
    def flop_cleared(self, name, index):
        key = (name, index)
        if key in self.cleared:
            return self.cleared[key]
        self.cleared[key] = 0
        cell = self.netlist.cells[name]
        kind = cell["type"]
        mask = 0
        for pin in FLOPS[kind]:
            bits = cell["connections"][pin]
            bit = bits[index] if len(bits) > 1 else bits[0]
            polarity = int(cell["parameters"].get(f"{pin}_POLARITY", "1"), 2)
            for scenario in range(len(SCENARIOS)):
                if self.value(bit, scenario) == polarity:
                    mask |= 1 << scenario
        self.cleared[key] = mask
        return mask


def not3(a):
    return None if a is None else 1 - a


def and3(a, b):
    if a == 0 or b == 0:
        return 0
    return 1 if a == 1 and b == 1 else None


def or3(a, b):
    if a == 1 or b == 1:
        return 1
    return 0 if a == 0 and b == 0 else None


def xor3(a, b):
    return None if a is None or b is None else a ^ b


def any3(values):
    result = 0
    for value in values:
        result = or3(result, value)
    return result


def all3(values):
    result = 1
    for value in values:
        result = and3(result, value)
    return result


# Bit and array indices folded, so that a register is listed once
def group(name):
    return re.sub(r"\[[0-9]+\]", "[*]", name)


def scenario_names(mask):
    return ", ".join(name for index, (name, _) in enumerate(SCENARIOS) if mask >> index & 1)


# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------

class Paths:
    """Scenarios in which some register that reaches a bit through logic is
    cleared, and the registers themselves where a crossing is found"""

    def __init__(self, netlist, domains):
        self.netlist = netlist
        self.domains = domains
        self.memo = {}

    def source(self, bit):
        entry = self.netlist.driver.get(bit)
        if entry is None or entry[0] == "port":
            return ("none",)
        _, name, pin, index = entry
        if name in self.netlist.flops:
            return ("flop", name, index)
        if name in self.netlist.boxes:
            return ("none",)
        return ("logic", name, index)

    # Iterative, because logic cones run deep
    def reach(self, start):
        if not isinstance(start, int):
            return 0
        if start in self.memo:
            return self.memo[start]
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in self.memo:
                continue
            kind = self.source(bit)
            if kind[0] == "flop":
                self.memo[bit] = self.domains.flop_cleared(kind[1], kind[2])
                continue
            if kind[0] == "none":
                self.memo[bit] = 0
                continue
            inputs = [b for b in self.netlist.inputs_of(kind[1], kind[2]) if isinstance(b, int)]
            if expanded:
                mask = 0
                for b in inputs:
                    mask |= self.memo.get(b, 0)
                self.memo[bit] = mask
                continue
            stack.append((bit, True))
            for b in inputs:
                if b not in self.memo:
                    stack.append((b, False))
        return self.memo[start]

    # Register bits behind a bit that are cleared in a scenario of mask
    def sources(self, start, mask):
        found = set()
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if not self.reach(bit) & mask:
                continue
            kind = self.source(bit)
            if kind[0] == "flop":
                found.add(bit)
            elif kind[0] == "logic":
                stack.extend(self.netlist.inputs_of(kind[1], kind[2]))
        return found


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def allowed_entry(netlist, name, q_name):
    source_file = os.path.basename(netlist.cells[name].get("attributes", {}).get("src", "").split(":")[0])
    for file_name, pattern, reason in ALLOWED:
        if source_file == file_name and fnmatch.fnmatch(q_name, pattern):
            return reason
    return None


# Enable and the selects of multiplexers that feed a register bit back to
# itself
def write_gate(netlist, name, index):
    pins = netlist.cells[name]["connections"]
    own = pins["Q"][index]
    gate = list(pins.get("EN", []))
    bit = pins["D"][index]
    while isinstance(bit, int):
        entry = netlist.driver.get(bit)
        if entry is None or entry[0] != "cell" or netlist.cells[entry[1]]["type"] != "$mux":
            break
        mux = netlist.cells[entry[1]]["connections"]
        choices = (mux["A"][entry[3]], mux["B"][entry[3]])
        if own not in choices:
            break
        gate += mux["S"]
        bit = choices[1] if choices[0] == own else choices[0]
    return gate


# Scenarios that clear every register behind a bit, none if it has none
def shared_domain(paths, bit):
    everything = (1 << len(SCENARIOS)) - 1
    mask = everything
    found = paths.sources(bit, everything)
    for each in found:
        _, name, index = paths.source(each)
        mask &= paths.domains.flop_cleared(name, index)
    return mask if found else 0


def destinations(netlist, domains, paths):
    """Each sampled pin bit with the scenarios that clear its register"""
    clocked = {}
    for name, cell in netlist.flops.items():
        for bit in cell["connections"].get("CLK", []):
            clocked.setdefault(bit, []).append(name)

    for name, cell in netlist.flops.items():
        pins = cell["connections"]
        width = len(pins["Q"])
        for index in range(width):
            mask = domains.flop_cleared(name, index)
            if not FLOPS[cell["type"]]:
                mask = 0
                gate = write_gate(netlist, name, index)
                for bit in gate:
                    mask |= paths.reach(bit)
                if not gate and len(pins["D"]) == width:
                    mask = shared_domain(paths, pins["D"][index])
            q_label = (netlist.flop_name(name), netlist.flop_name(name))
            for pin in FLOP_DATA:
                if pin not in pins:
                    continue
                bits = pins[pin]
                bit = bits[index] if len(bits) == width else None
                for each in ([bit] if bit is not None else bits):
                    yield name, q_label, pin, each, mask

    for name, cell in netlist.boxes.items():
        kind = cell["type"]
        pins = cell["connections"]
        directions = cell["port_directions"]
        if kind in CLOCK_GATES:
            entry = CLOCK_GATES[kind]
            gated = []
            for bit in pins.get(entry["clock_out"], []):
                gated += clocked.get(bit, [])
            mask = (1 << len(SCENARIOS)) - 1 if gated else 0
            for flop in gated:
                for index in range(len(netlist.cells[flop]["connections"]["Q"])):
                    mask &= domains.flop_cleared(flop, index)
            sampled = entry["sampled"]
        else:
            mask = 0
            for pin in MACRO_GATE:
                for bit in pins.get(pin, []):
                    mask |= paths.reach(bit)
            sampled = [pin for pin, way in directions.items() if way == "input" and pin not in MACRO_CLOCKS]
        for pin in sampled:
            for bit in pins.get(pin, []):
                yield name, (f"{name}.{pin}", f"{name}.{pin}"), pin, bit, mask


def run(json_path, top):
    if not os.path.isfile(json_path):
        fail(f"no netlist {json_path}")
    try:
        with open(json_path) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {json_path}: {error}")
    module = design.get("modules", {}).get(top)
    if module is None:
        fail(f"no module {top} in {json_path}")
    netlist = Netlist(module)
    for port in RESET_PORTS:
        if port not in netlist.ports:
            fail(f"no reset port {port}")
    if not netlist.flops:
        fail("no registers found")

    domains = Domains(netlist)
    paths = Paths(netlist, domains)

    # Domains of the registers, by scenario mask
    counts = {}
    for name, cell in netlist.flops.items():
        for index in range(len(cell["connections"]["Q"])):
            mask = domains.flop_cleared(name, index)
            counts[mask] = counts.get(mask, 0) + 1
    print(f"reset-check: {sum(counts.values())} register bits, {len(netlist.boxes)} black boxes")
    for mask in sorted(counts):
        print(f"  {counts[mask]:6d} bits cleared by {scenario_names(mask) or 'no reset'}")

    crossings = {}
    allowed = {}
    for name, (q_label, q_name), pin, bit, mask in destinations(netlist, domains, paths):
        extra = paths.reach(bit) & ~mask
        if not extra:
            continue
        direct = netlist.driver.get(bit, ("none",))
        reason = allowed_entry(netlist, name, q_name) if name in netlist.flops else None
        if reason and pin == "D" and direct[0] == "cell" and direct[1] in netlist.flops:
            allowed.setdefault(q_name, reason)
            continue
        for source_bit in paths.sources(bit, extra):
            source_entry = netlist.driver[source_bit]
            source_cell = netlist.cells[source_entry[1]]
            cleared = domains.flop_cleared(source_entry[1], source_entry[3]) & extra
            resets = [netlist.net_name(source_cell["connections"][pin][0]) for pin in FLOPS[source_cell["type"]]]
            source = f"{group(netlist.flop_name(source_entry[1]))} ({', '.join(resets)})"
            key = (group(q_name), scenario_names(cleared))
            crossings.setdefault(key, {})
            crossings[key][source] = crossings[key].get(source, 0) + 1

    for q_name in sorted(allowed):
        print(f"ALLOWED {q_name}: {allowed[q_name]}")
    pairs = 0
    for (q_name, scenario) in sorted(crossings):
        sources = crossings[(q_name, scenario)]
        pairs += sum(sources.values())
        print(f"CROSSING {q_name} takes {', '.join(sorted(sources))}, cleared by {scenario} "
              f"({sum(sources.values())} bit pairs)")
    if crossings:
        print(f"reset-check: FAIL, {len(crossings)} registers take a register that a reset clears while it "
              f"leaves them alone ({pairs} bit pairs), {len(allowed)} synchronizer inputs allowed")
        return 1
    print(f"reset-check: PASS, no register takes a register of another reset domain, "
          f"{len(allowed)} synchronizer inputs allowed")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Register paths between reset domains")
    parser.add_argument("netlist", help="Yosys JSON of the flattened RTL")
    parser.add_argument("--top", default="ctc")
    args = parser.parse_args()
    try:
        return run(args.netlist, args.top)
    except CheckError as error:
        print(f"reset-check: FAIL, {error}")
    except (KeyError, IndexError, TypeError, ValueError) as error:
        print(f"reset-check: FAIL, the netlist cannot be read: {type(error).__name__} {error}")
    return 1


if __name__ == "__main__":
    sys.exit(main())

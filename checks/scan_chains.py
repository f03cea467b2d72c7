#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py : scan chain trace through the final netlist
# ==========================================================================

import argparse
import re
import sys

CHAIN_COUNT = 16
MAX_SPREAD = 1
CLOCK_PORTS = ("clk_core", "clk_host")
BUFFER_CELL = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
OUTPUT_GATE = re.compile(r"\\?scan_out_gate_\d+$")
# Repair may size the gate and swap its inputs
AND_CELL = re.compile(r"sg13g2_and2_\d+$")
SCAN_CELL = re.compile(r"sg13g2_sdf\w+$")
SEQUENTIAL_CELL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE | re.DOTALL)


class TraceError(Exception):
    pass


# --------------------------------------------------------------------------
# Cell pin directions from the kit's models
# --------------------------------------------------------------------------

def cell_outputs(model_files):
    outputs = {}
    for path in model_files:
        with open(path) as model:
            text = model.read()
        for body in re.finditer(r"^module\s+(\w+)(.*?)^endmodule\b", text, re.DOTALL | re.MULTILINE):
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", body.group(2)):
                names = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                pins.update(re.findall(r"[A-Za-z_]\w*", names))
            pins.discard("wire")
            pins.discard("reg")
            outputs[body.group(1)] = pins
    return outputs


# --------------------------------------------------------------------------
# Netlist reader
# --------------------------------------------------------------------------

def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise TraceError(f"netlist line {line}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)


class Netlist:
    def __init__(self, path, outputs):
        self.outputs = outputs
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.aliases = []
        with open(path) as netlist:
            stream = list(tokens(netlist.read()))
        self.parse(stream)

    def parse(self, stream):
        index = 0
        statement = []
        modules = 0
        while index < len(stream):
            kind, value = stream[index]
            index += 1
            if kind == "name" and value == "endmodule" and not statement:
                continue
            statement.append((kind, value))
            if value == ";":
                if statement[0][1] == "module":
                    modules += 1
                self.statement(statement)
                statement = []
        if modules != 1:
            raise TraceError(f"expected one flat module, found {modules}")
        if statement:
            raise TraceError("netlist ends inside a statement")

    def statement(self, items):
        head = items[0][1]
        if head in ("module", "wire", "supply0", "supply1"):
            return
        if head in ("input", "output", "inout"):
            self.declare_port(head, items)
            return
        if head == "assign":
            target, position = self.reference(items, 1)
            if items[position][1] != "=":
                raise TraceError(f"cannot read assign to {target}")
            source, position = self.reference(items, position + 1)
            self.aliases.append((source, target))
            return
        if items[0][0] in ("name", "escaped") and items[1][0] in ("name", "escaped"):
            self.instance(items)
            return
        raise TraceError(f"cannot read statement starting '{head}'")

    def declare_port(self, direction, items):
        position = 1
        width = None
        if items[position][1] == "[":
            high = int(items[position + 1][1])
            low = int(items[position + 3][1])
            width = (high, low)
            position += 5
        while items[position][1] != ";":
            name = items[position][1]
            if width is None:
                self.ports[name] = direction
            else:
                step = -1 if width[0] >= width[1] else 1
                for bit in range(width[0], width[1] + step, step):
                    self.ports[f"{name}[{bit}]"] = direction
            position += 1
            if items[position][1] == ",":
                position += 1

    def reference(self, items, position):
        kind, value = items[position]
        if kind == "number":
            return None, position + 1
        if kind not in ("name", "escaped"):
            raise TraceError(f"cannot read net reference '{value}'")
        position += 1
        if items[position][1] == "[" and items[position + 2][1] == "]":
            value = f"{value}[{items[position + 1][1]}]"
            position += 3
        return value, position

    def instance(self, items):
        cell = items[0][1]
        name = items[1][1]
        if cell not in self.outputs:
            if cell.startswith("sg13g2_"):
                raise TraceError(f"{name}: cell {cell} has no model")
            self.cells[name] = cell
            return
        self.cells[name] = cell
        pins = {}
        position = 3
        while items[position][1] == ".":
            pin = items[position + 1][1]
            position += 3
            if items[position][1] == ")":
                net = None
            elif items[position][1] == "{":
                raise TraceError(f"{name}: bus on pin {pin} of {cell}")
            else:
                net, position = self.reference(items, position)
            if items[position][1] != ")":
                raise TraceError(f"{name}: cannot read pin {pin}")
            position += 1
            if items[position][1] == ",":
                position += 1
            pins[pin] = net
            if net is None:
                continue
            if pin in self.outputs[cell]:
                if net in self.drivers:
                    raise TraceError(f"net {net} has two drivers")
                self.drivers[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))
        self.pins[name] = pins

    def finish(self):
        for source, target in self.aliases:
            if source is None:
                continue
            self.loads.setdefault(source, []).append((None, target))


# --------------------------------------------------------------------------
# Chain and clock tracing
# --------------------------------------------------------------------------

# Nets reached from start through buffers and assigns
def fanout(netlist, start):
    reached = [start]
    seen = {start}
    for net in reached:
        for instance, pin in netlist.loads.get(net, []):
            if instance is None:
                following = pin
            elif BUFFER_CELL.match(netlist.cells[instance]) and pin == "A":
                following = netlist.pins[instance].get("X")
            elif OUTPUT_GATE.match(instance) and AND_CELL.match(netlist.cells[instance]) and pin in ("A", "B"):
                following = netlist.pins[instance].get("X")
            else:
                continue
            if following is not None and following not in seen:
                seen.add(following)
                reached.append(following)
    return reached


def clock_of(netlist, net, cache):
    path = []
    while net not in cache:
        path.append(net)
        if net in CLOCK_PORTS:
            cache[net] = net
            break
        driver = netlist.drivers.get(net)
        if driver is None or len(path) > 64:
            cache[net] = None
            break
        instance, pin = driver
        cell = netlist.cells[instance]
        if BUFFER_CELL.match(cell):
            net = netlist.pins[instance].get("A")
        elif cell == "sg13g2_slgcp_1":
            net = netlist.pins[instance].get("CLK")
        else:
            cache[net] = None
            break
    for step in path:
        cache[step] = cache[net]
    return cache[net]


def trace_chain(netlist, chain, clocks):
    net = f"scan_in[{chain}]"
    if netlist.ports.get(net) != "input":
        raise TraceError(f"no input port {net}")
    members = []
    visited = set()
    while True:
        reached = fanout(netlist, net)
        flops = []
        ports = []
        for step in reached:
            if netlist.ports.get(step) == "output" and step.startswith("scan_out["):
                ports.append(step)
            for instance, pin in netlist.loads.get(step, []):
                if instance is not None and pin == "SCD" and SCAN_CELL.match(netlist.cells[instance]):
                    flops.append(instance)
        if len(flops) + len(ports) > 1:
            raise TraceError(f"branches after {len(members)} flops at net {net}: {sorted(flops + ports)[:4]}")
        if ports:
            if ports[0] != f"scan_out[{chain}]":
                raise TraceError(f"ends on {ports[0]} after {len(members)} flops")
            break
        if not flops:
            raise TraceError(f"stops after {len(members)} flops at net {net}")
        flop = flops[0]
        if flop in visited:
            raise TraceError(f"loops back to {flop}")
        visited.add(flop)
        members.append(flop)
        net = netlist.pins[flop].get("Q")
        if net is None:
            raise TraceError(f"{flop} has no Q net")

    domains = set()
    for flop in members:
        domains.add(clock_of(netlist, netlist.pins[flop].get("CLK"), clocks))
    if len(domains) != 1 or None in domains:
        names = sorted(str(domain) for domain in domains)
        raise TraceError(f"flops on clocks {', '.join(names)}")
    return members, domains.pop()


# --------------------------------------------------------------------------
# Bench include
# --------------------------------------------------------------------------

def hierarchical(name):
    return f"\\{name[1:]} " if name.startswith("\\") else name


def reset_known(netlist, flop):
    """A flop whose reset pin is tied high has no reset value."""
    net = netlist.pins[flop].get("RESET_B")
    while net is not None and net in netlist.drivers:
        driver, _ = netlist.drivers[net]
        cell = netlist.cells[driver]
        if cell.startswith("sg13g2_tiehi"):
            return False
        if not BUFFER_CELL.match(cell):
            return True
        net = netlist.pins[driver].get("A")
    return net is not None


def write_include(path, chains, netlist):
    lines = []
    lines.append(f"localparam int CHAIN_COUNT = {CHAIN_COUNT};")
    lines.append(f"localparam int LONGEST_CHAIN = {max(len(members) for members, _ in chains)};")
    lines.append("")
    lines.append("function automatic int chain_length(input int chain);")
    lines.append("    case (chain)")
    for chain, (members, _) in enumerate(chains):
        lines.append(f"        {chain:2d}: return {len(members)};")
    lines.append("        default: return 0;")
    lines.append("    endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic bit chain_on_host(input int chain);")
    lines.append("    case (chain)")
    for chain, (_, clock) in enumerate(chains):
        lines.append(f"        {chain:2d}: return 1'b{int(clock == 'clk_host')};")
    lines.append("        default: return 1'b0;")
    lines.append("    endcase")
    lines.append("endfunction")
    lines.append("")
    # Bit k holds the k-th flop from the chain's end, set where it resets
    lines.append("function automatic bit chain_reset_known(input int chain, input int from_end);")
    lines.append("    logic [LONGEST_CHAIN-1:0] known;")
    lines.append("    case (chain)")
    for chain, (members, _) in enumerate(chains):
        bits = "".join("1" if reset_known(netlist, flop) else "0" for flop in members)
        lines.append(f"        {chain:2d}: known = {len(members)}'b{bits};")
    lines.append("        default: known = '0;")
    lines.append("    endcase")
    lines.append("    return known[from_end];")
    lines.append("endfunction")
    lines.append("")
    lines.append("task automatic break_chain(input int chain);")
    lines.append("    case (chain)")
    for chain, (members, _) in enumerate(chains):
        middle = hierarchical(members[len(members) // 2])
        lines.append(f"        {chain:2d}: force dut.{middle}.SCD = 1'b0;")
    lines.append("        default: ;")
    lines.append("    endcase")
    lines.append("endtask")
    with open(path, "w") as include:
        include.write("\n".join(lines) + "\n")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of the final netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True, help="standard-cell Verilog models")
    parser.add_argument("--include", required=True, help="bench include to write")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, cell_outputs(arguments.models))
        netlist.finish()
    except (OSError, TraceError) as error:
        print(f"scan trace: FAIL, {error}")
        return 1

    chains = []
    failed = 0
    clocks = {}
    for chain in range(CHAIN_COUNT):
        try:
            members, clock = trace_chain(netlist, chain, clocks)
        except TraceError as error:
            print(f"chain {chain:2d}  FAIL  {error}")
            failed += 1
            continue
        if not members:
            print(f"chain {chain:2d}  FAIL  no flops between scan_in and scan_out")
            failed += 1
            continue
        chains.append((members, clock))
        print(f"chain {chain:2d}  {clock:8s}  {len(members):5d} flops")

    sequential = [name for name, cell in netlist.cells.items() if SEQUENTIAL_CELL.match(cell)]
    stitched = set()
    for members, _ in chains:
        stitched.update(members)
    outside = [name for name in sequential if name not in stitched]
    print(f"scan trace: {len(sequential)} flops in the netlist, {len(stitched)} on chains")
    if outside and not failed:
        print(f"scan trace: FAIL, {len(outside)} flops on no chain, first {outside[0]}")
        failed += 1

    if failed:
        print(f"scan trace: FAIL, {failed} of {CHAIN_COUNT} chains not traced")
        return 1

    # Balance: the chains of one clock differ by at most one flop, as the
    # stitching of the base leaves them, so that no chain sets the shift
    # length for the others
    lengths = {}
    for members, clock in chains:
        lengths.setdefault(clock, []).append(len(members))
    unbalanced = []
    for clock, counts in sorted(lengths.items()):
        verdict = "PASS" if max(counts) - min(counts) <= MAX_SPREAD else "FAIL"
        print(f"scan balance: {verdict}, {len(counts)} chains on {clock} hold {min(counts)} to {max(counts)} flops")
        if verdict == "FAIL":
            unbalanced.append(clock)
    if unbalanced:
        print(f"scan trace: FAIL, the chains on {', '.join(unbalanced)} differ by more than {MAX_SPREAD} flop")
        return 1
    unknown = sum(1 for members, _ in chains for flop in members if not reset_known(netlist, flop))
    print(f"scan trace: {unknown} flops on chains have no reset value")
    write_include(arguments.include, chains, netlist)
    print(f"scan trace: PASS, {CHAIN_COUNT} chains traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())

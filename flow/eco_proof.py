# ==========================================================================
# eco_proof.py : SAT proofs of the functional patch's claims
# ==========================================================================
"""And-inverter graphs of netlist cones, cut at registers, ports and
macros, and proofs of literal pairs by z3. A pair that random simulation
separates is not sent to the solver. Undecided counts as different."""

import os
import re
import subprocess
import tempfile


class Aig:
    def __init__(self):
        self.nodes = [None]
        self.table = {}
        self.inputs = {}
        self.keys = {}

    def input(self, key):
        if key.startswith("QN:"):
            return self.input("Q:" + key[3:]) ^ 1
        if key == "const:0":
            return 0
        if key == "const:1":
            return 1
        lit = self.inputs.get(key)
        if lit is None:
            self.nodes.append(None)
            lit = 2 * (len(self.nodes) - 1)
            self.inputs[key] = lit
            self.keys[lit >> 1] = key
        return lit

    def conj(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        if b == 1:
            return a
        if a > b:
            a, b = b, a
        lit = self.table.get((a, b))
        if lit is None:
            self.nodes.append((a, b))
            lit = 2 * (len(self.nodes) - 1)
            self.table[(a, b)] = lit
        return lit

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def mux(self, select, one, zero):
        return self.disj(self.conj(select, one), self.conj(select ^ 1, zero))

    # Simulation

    def simulate(self, lits, value_of, mask):
        """Values of the given literals under the random input values."""
        needed = set()
        stack = [lit >> 1 for lit in lits]
        while stack:
            node = stack.pop()
            if node in needed:
                continue
            needed.add(node)
            if self.nodes[node] is not None:
                stack.extend(child >> 1 for child in self.nodes[node])
        values = {0: 0}
        for node in sorted(needed):
            if node == 0:
                continue
            children = self.nodes[node]
            if children is None:
                values[node] = value_of(self.keys[node])
                continue
            a, b = children
            left = values[a >> 1] ^ (mask if a & 1 else 0)
            right = values[b >> 1] ^ (mask if b & 1 else 0)
            values[node] = left & right
        return {lit: values[lit >> 1] ^ (mask if lit & 1 else 0) for lit in lits}

    # Proof

    def prove(self, pairs, value_of, mask, timeout=30, log=None):
        """For each pair of literals, True if proved equal."""
        results = [None] * len(pairs)
        values = self.simulate({lit for pair in pairs for lit in pair}, value_of, mask)
        open_pairs = []
        for index, (a, b) in enumerate(pairs):
            if a == b:
                results[index] = True
            elif values[a] != values[b]:
                results[index] = False
            else:
                open_pairs.append(index)
        if not open_pairs:
            return results
        needed = set()
        stack = [lit >> 1 for index in open_pairs for lit in pairs[index]]
        while stack:
            node = stack.pop()
            if node in needed or node == 0:
                continue
            needed.add(node)
            if self.nodes[node] is not None:
                stack.extend(child >> 1 for child in self.nodes[node])

        def term(lit):
            if lit < 2:
                return "true" if lit == 1 else "false"
            name = f"n{lit >> 1}"
            return f"(not {name})" if lit & 1 else name

        handle, path = tempfile.mkstemp(suffix=".smt2")
        with os.fdopen(handle, "w") as out:
            out.write(f"(set-option :timeout {timeout * 1000})\n")
            for node in sorted(needed):
                children = self.nodes[node]
                if children is None:
                    out.write(f"(declare-const n{node} Bool)\n")
                else:
                    out.write(f"(define-fun n{node} () Bool (and {term(children[0])} {term(children[1])}))\n")
            for index in open_pairs:
                a, b = pairs[index]
                out.write(f"(push 1)\n(assert (xor {term(a)} {term(b)}))\n(check-sat)\n(pop 1)\n")
        try:
            done = subprocess.run(["z3", path], capture_output=True, text=True,
                                  timeout=timeout * len(open_pairs) + 120)
            answers = done.stdout.split()
        except subprocess.TimeoutExpired:
            answers = []
        finally:
            os.unlink(path)
        undecided = 0
        for position, index in enumerate(open_pairs):
            answer = answers[position] if position < len(answers) else "missing"
            results[index] = answer == "unsat"
            if answer not in ("sat", "unsat"):
                undecided += 1
        if log is not None:
            log.append(f"proof: {len(pairs)} pairs, {len(open_pairs)} to the solver over {len(needed)} nodes, "
                       f"{undecided} undecided")
        return results


    def counterexamples(self, pairs, timeout=30):
        """Input values under which each pair differs, where z3 finds one."""
        found = []
        if not pairs:
            return found

        def cone(lits):
            needed = set()
            stack = [lit >> 1 for lit in lits]
            while stack:
                node = stack.pop()
                if node in needed or node == 0:
                    continue
                needed.add(node)
                if self.nodes[node] is not None:
                    stack.extend(child >> 1 for child in self.nodes[node])
            return needed

        def term(lit):
            if lit < 2:
                return "true" if lit == 1 else "false"
            name = f"n{lit >> 1}"
            return f"(not {name})" if lit & 1 else name

        cones = [cone(pair) for pair in pairs]
        needed = set().union(*cones)
        handle, path = tempfile.mkstemp(suffix=".smt2")
        with os.fdopen(handle, "w") as out:
            out.write(f"(set-option :timeout {timeout * 1000})\n(set-option :produce-models true)\n")
            for node in sorted(needed):
                children = self.nodes[node]
                if children is None:
                    out.write(f"(declare-const n{node} Bool)\n")
                else:
                    out.write(f"(define-fun n{node} () Bool (and {term(children[0])} {term(children[1])}))\n")
            for (a, b), nodes in zip(pairs, cones):
                inputs = " ".join(f"n{node}" for node in sorted(nodes) if self.nodes[node] is None)
                out.write(f"(push 1)\n(assert (xor {term(a)} {term(b)}))\n(check-sat)\n")
                out.write(f"(get-value ({inputs}))\n(pop 1)\n" if inputs else "(pop 1)\n")
        try:
            done = subprocess.run(["z3", path], capture_output=True, text=True,
                                  timeout=timeout * len(pairs) + 120)
            text = done.stdout
        except subprocess.TimeoutExpired:
            text = ""
        finally:
            os.unlink(path)
        for block in re.split(r"^(?:sat|unsat|unknown)$", text, flags=re.M)[1:]:
            values = {self.keys[int(node)]: value == "true"
                      for node, value in re.findall(r"\(n(\d+) (true|false)\)", block)}
            if values:
                found.append(values)
        return found


class Symbol:
    """A literal that Liberty functions, compiled for Python, evaluate on."""
    __slots__ = ("aig", "lit")

    def __init__(self, aig, lit):
        self.aig, self.lit = aig, lit

    def _other(self, other):
        if isinstance(other, Symbol):
            return other.lit
        return 1 if other else 0

    def __and__(self, other):
        return Symbol(self.aig, self.aig.conj(self.lit, self._other(other)))

    __rand__ = __and__

    def __or__(self, other):
        return Symbol(self.aig, self.aig.disj(self.lit, self._other(other)))

    __ror__ = __or__

    def __xor__(self, other):
        other = self._other(other)
        aig = self.aig
        return Symbol(aig, aig.disj(aig.conj(self.lit, other ^ 1), aig.conj(self.lit ^ 1, other)))

    __rxor__ = __xor__

    def __invert__(self):
        return Symbol(self.aig, self.lit ^ 1)


class Cones:
    """Literals of a netlist's nets in a shared graph. A view gives, for a
    net, either the key of the input that starts a cone or the gate that
    drives it."""

    def __init__(self, aig, view, functions):
        self.aig, self.view, self.functions = aig, view, functions
        self.memo = {}
        self.true = Symbol(aig, 1)

    def lit(self, net):
        if net == "0" or net == "x" or net == "z":
            return 0
        if net == "1":
            return 1
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        open_nets = set()
        while stack:
            current, ready = stack.pop()
            if current in self.memo:
                continue
            key = self.view.source(current)
            if key is not None:
                self.memo[current] = self.aig.input(key)
                continue
            kind, pin, inputs = self.view.gate(current)
            if not ready:
                if current in open_nets:
                    raise ValueError(f"combinational loop through {current}")
                open_nets.add(current)
                stack.append((current, True))
                for other in inputs.values():
                    if other not in self.memo and other not in ("0", "1", "x", "z"):
                        stack.append((other, False))
                continue
            values = {name: Symbol(self.aig, self.lit(other) if other in ("0", "1", "x", "z")
                                   else self.memo[other]) for name, other in inputs.items()}
            result = eval(self.functions[kind][pin], {"MASK": self.true}, {"v": values})
            self.memo[current] = result.lit if isinstance(result, Symbol) else (1 if result else 0)
        return self.memo[net]

    def enable(self, clock_net):
        """Root and enable literal of a clock pin's net."""
        enable = 1
        net = clock_net
        for _ in range(200):
            step = self.view.clock_step(net)
            if step is None:
                return None, enable
            kind, value = step
            if kind == "root":
                return value, enable
            if kind == "gate":
                gate, test, net = value
                enable = self.aig.conj(enable, self.aig.disj(self.lit(gate), self.lit(test)))
                continue
            net = value
        return None, enable

    def register(self, name, q_key):
        """Next state and reset literal of a register."""
        data = self.lit(self.view.pin(name, "D"))
        reset = self.lit(self.view.pin(name, "RESET_B"))
        root, enable = self.enable(self.view.pin(name, "CLK"))
        own = self.aig.input(q_key)
        return self.aig.mux(enable, data, own), reset, root

#!/usr/bin/env python3
# ==========================================================================
# eco_scan.py : new registers into the scan chains, with the chains kept
#               balanced, for a written ECO script
# ==========================================================================
"""Read the scan chains that flow/eco_scan.tcl traced on a routed database
and the new registers, and write the OpenROAD commands that stitch them.

The new registers join, one after the other, the chain of their clock whose
link passes nearest to them. The chains of that clock must then stay
within one register of each other, so registers move, one at a time, from
a chain that is too long to a chain that is too short, along a path of
chains where each move takes a register out of one chain and puts it into
a link of the next one that passes beside it. Each move is the one that
adds the least scan wire, and no link that a move makes is longer than
MAX_LINK. Links that run through a buffer or delay cell are kept as they
are, and so are the chains' first and last registers."""

import argparse
import heapq
import sys
from collections import defaultdict

MAX_LINK = 80.0
GRID = 40.0
MAX_FANOUT = 8


def fail(message):
    print(f"SCAN STITCH ERROR: {message}")
    sys.exit(1)


def distance(one, other):
    return abs(one[0] - other[0]) + abs(one[1] - other[1])


def read_chains(path):
    flops, new = {}, []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "flop":
                name, pred, direct, x, y, clock, sce, sce_loads = fields[1:]
                flops[name] = {"pred": pred, "direct": direct == "1", "place": (float(x), float(y)),
                               "clock": clock, "sce": sce, "sce_loads": int(sce_loads)}
            elif fields[0] == "new":
                name, x, y, clock = fields[1:]
                new.append({"name": name, "place": (float(x), float(y)), "clock": clock})
            else:
                fail(f"unreadable line: {line.strip()}")
    succ = {}
    for name, flop in flops.items():
        if flop["pred"] in succ:
            fail(f"{flop['pred']} feeds two scan registers")
        succ[flop["pred"]] = name
    chains = []
    for pred in sorted(p for p in succ if p.startswith("port:")):
        chain, name = [], succ[pred]
        while name is not None:
            chain.append(name)
            name = succ.get(name)
        chains.append({"port": pred[5:], "flops": chain, "clock": flops[chain[0]]["clock"]})
    if sum(len(chain["flops"]) for chain in chains) != len(flops):
        fail("some scan registers are on no chain from a scan input")
    for chain in chains:
        if any(flops[name]["clock"] != chain["clock"] for name in chain["flops"]):
            fail(f"chain {chain['port']} mixes clocks")
    return flops, new, chains


class Stitch:
    def __init__(self, flops, new, chains):
        self.flops, self.new, self.chains = flops, new, chains
        self.places = {name: flop["place"] for name, flop in flops.items()}
        self.places.update({register["name"]: register["place"] for register in new})
        # A link into a register may change only where it is a plain wire
        self.fixed_in = {name for name, flop in flops.items() if not flop["direct"]}
        self.moves = []

    def link_ok(self, into):
        return into not in self.fixed_in

    def insert_new(self):
        """Each clock's new registers join its chain whose link adds the
        least wire, in the order that keeps their own links shortest."""
        by_clock = defaultdict(list)
        for register in self.new:
            by_clock[register["clock"]].append(register)
        for clock, registers in sorted(by_clock.items()):
            centre = (sum(r["place"][0] for r in registers) / len(registers),
                      sum(r["place"][1] for r in registers) / len(registers))
            best = None
            for index, chain in enumerate(self.chains):
                if chain["clock"] != clock:
                    continue
                flops = chain["flops"]
                for position in range(len(flops) - 1):
                    one, two = flops[position], flops[position + 1]
                    if not self.link_ok(two):
                        continue
                    cost = (distance(self.places[one], centre) + distance(centre, self.places[two])
                            - distance(self.places[one], self.places[two]))
                    if best is None or cost < best[0]:
                        best = (cost, index, position)
            if best is None:
                fail(f"no chain of clock {clock} takes the new registers")
            _, index, position = best
            flops = self.chains[index]["flops"]
            start, end = self.places[flops[position]], self.places[flops[position + 1]]
            # Order along the link: from its start towards its end
            ordered = sorted(registers, key=lambda r: (distance(r["place"], start) - distance(r["place"], end),
                                                       r["name"]))
            flops[position + 1:position + 1] = [r["name"] for r in ordered]
            self.inserted = (self.chains[index]["port"], flops[position], flops[position + len(ordered) + 1])

    def targets(self, clock):
        members = [index for index, chain in enumerate(self.chains) if chain["clock"] == clock]
        total = sum(len(self.chains[index]["flops"]) for index in members)
        base, extra = divmod(total, len(members))
        # The longest chains keep the extra register
        ordered = sorted(members, key=lambda index: (-len(self.chains[index]["flops"]), index))
        return {index: base + (1 if rank < extra else 0) for rank, index in enumerate(ordered)}

    def best_move(self, source, target):
        """The register of chain SOURCE that moves into a link of chain
        TARGET with the least added wire, as (cost, register, link)."""
        links = defaultdict(list)
        into = self.chains[target]["flops"]
        for position in range(len(into) - 1):
            if not self.link_ok(into[position + 1]):
                continue
            x, y = self.places[into[position]]
            links[(int(x // GRID), int(y // GRID))].append(position)
        best = None
        flops = self.chains[source]["flops"]
        for position in range(1, len(flops) - 1):
            name = flops[position]
            if not self.link_ok(name) or not self.link_ok(flops[position + 1]):
                continue
            before, after = self.places[flops[position - 1]], self.places[flops[position + 1]]
            here = self.places[name]
            if distance(before, after) > MAX_LINK:
                continue
            removed = distance(before, after) - distance(before, here) - distance(here, after)
            cx, cy = int(here[0] // GRID), int(here[1] // GRID)
            for dx in (-2, -1, 0, 1, 2):
                for dy in (-2, -1, 0, 1, 2):
                    for link in links.get((cx + dx, cy + dy), ()):
                        one, two = self.places[into[link]], self.places[into[link + 1]]
                        if distance(one, here) > MAX_LINK or distance(here, two) > MAX_LINK:
                            continue
                        cost = removed + distance(one, here) + distance(here, two) - distance(one, two)
                        key = (cost, name, into[link])
                        if best is None or key < best[:3]:
                            best = (cost, name, into[link], position, link)
        return best

    def balance(self):
        for clock in sorted({chain["clock"] for chain in self.chains}):
            while True:
                target = self.targets(clock)
                excess = {index: len(self.chains[index]["flops"]) - want for index, want in target.items()}
                long_chains = [index for index, value in excess.items() if value > 0]
                if not long_chains:
                    break
                short_chains = {index for index, value in excess.items() if value < 0}
                path = self.cheapest_path(long_chains, short_chains, list(target))
                if path is None:
                    fail(f"no path of moves balances the chains of {clock}")
                for source, target_chain in zip(path, path[1:]):
                    move = self.best_move(source, target_chain)
                    if move is None:
                        fail(f"no move from chain {self.chains[source]['port']} to {self.chains[target_chain]['port']}")
                    self.apply(source, target_chain, move)

    def cheapest_path(self, starts, ends, members):
        """Chains from a long one to a short one, each step the cheapest
        move, least total added wire plus a fixed cost per move."""
        cost_of = {}
        for one in members:
            for two in members:
                if one != two:
                    move = self.best_move(one, two)
                    if move is not None:
                        cost_of[(one, two)] = max(move[0], 0.0) + MAX_LINK
        queue = [(0.0, start, (start,)) for start in starts]
        heapq.heapify(queue)
        done = set()
        while queue:
            cost, chain, path = heapq.heappop(queue)
            if chain in done:
                continue
            done.add(chain)
            if chain in ends:
                return path
            for (one, two), step in cost_of.items():
                if one == chain and two not in done:
                    heapq.heappush(queue, (cost + step, two, path + (two,)))
        return None

    def apply(self, source, target, move):
        cost, name, _, position, link = move
        flops = self.chains[source]["flops"]
        if flops[position] != name:
            fail("move out of date")
        del flops[position]
        into = self.chains[target]["flops"]
        into.insert(link + 1, name)
        self.moves.append((name, self.chains[source]["port"], self.chains[target]["port"], cost))


def write_script(stitch, original, path):
    new_names = {register["name"] for register in stitch.new}
    lines = ["# Scan stitching, generated by flow/eco_scan.py", ""]
    disconnects, connects = [], []
    links = []
    for chain in stitch.chains:
        flops = chain["flops"]
        for position, name in enumerate(flops):
            pred = flops[position - 1] if position else "port:" + chain["port"]
            if name not in new_names and original[name] == pred:
                continue
            if pred.startswith("port:"):
                fail(f"{name} would become the first register of chain {chain['port']}")
            if name not in new_names:
                disconnects.append(f"eco_disconnect {{{name}}} SCD")
            source = (f"[eco_new_pin_net {{{pred}}} Q]" if pred in new_names
                      else f"[eco_pin_net {{{pred}}} Q]")
            connects.append(f"eco_connect {{{name}}} SCD {source}")
            links.append(distance(stitch.places[pred], stitch.places[name]))
    # Scan enable of a new register: that of the nearest register of its
    # chain whose enable net has room
    added = defaultdict(int)
    enables = []
    for chain in stitch.chains:
        flops = chain["flops"]
        for position, name in enumerate(flops):
            if name not in new_names:
                continue
            here = stitch.places[name]
            candidates = sorted((distance(stitch.places[other], here), other) for other in flops
                                if other not in new_names)
            for _, other in candidates:
                net = stitch.flops[other]["sce"]
                if stitch.flops[other]["sce_loads"] + added[net] < MAX_FANOUT:
                    added[net] += 1
                    enables.append(f"eco_connect {{{name}}} SCE [eco_pin_net {{{other}}} SCE]")
                    break
            else:
                fail(f"no scan enable with room for {name}")
    lines += ["# Links that change"] + disconnects + connects + ["", "# Scan enables"] + enables
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return links


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    flops, new, chains = read_chains(args.chains)
    original = {name: flop["pred"] if flop["pred"].startswith("port:") else flop["pred"]
                for name, flop in flops.items()}
    before = {chain["port"]: len(chain["flops"]) for chain in chains}
    stitch = Stitch(flops, new, chains)
    stitch.insert_new()
    stitch.balance()
    links = write_script(stitch, original, args.script)

    with open(args.report, "w") as report:
        report.write(f"new registers join chain {stitch.inserted[0]} between {stitch.inserted[1]} and {stitch.inserted[2]}\n")
        for name, source, target, cost in stitch.moves:
            report.write(f"move {name} from chain {source} to chain {target}, {cost:+.0f} um of scan wire\n")
        report.write(f"{len(stitch.moves)} moves, {len(links)} links changed, longest {max(links):.0f} um, "
                     f"total {sum(links):.0f} um\n")
        for chain in sorted(chains, key=lambda c: c["port"]):
            report.write(f"chain {chain['port']} {chain['clock']}: {before[chain['port']]} -> {len(chain['flops'])}\n")
    print(f"SCAN STITCH: {len(new)} new registers, {len(stitch.moves)} moves, {len(links)} links changed")


if __name__ == "__main__":
    main()

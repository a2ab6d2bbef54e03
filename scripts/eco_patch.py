#!/usr/bin/env python3
"""Functional ECO: the changed registers' cones of a new synthesis, copied into a routed netlist."""

import argparse
import heapq
import math
import re
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as nl  # noqa: E402

WIDTH = 8192
MAX_FANOUT = 8
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
SCAN_PINS = {"SCD", "SCE"}
ANTENNA = "sg13g2_antennanp"


def read_places(path):
    places = {}
    with open(path) as handle:
        for line in handle:
            name, x, y = line.rsplit(None, 2)
            places[name] = (float(x), float(y))
    return places


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


class Design:
    """A netlist with its drivers, loads and cell places, for the routed start."""

    def __init__(self, netlist, library, places):
        self.netlist = netlist
        self.library = library
        self.places = places
        self.drivers = {}
        self.loads = {}
        for instance, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            for pin, net in pins.items():
                if cell is not None and pin in cell.outputs:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port, direction in netlist.ports.items():
            if direction == "output":
                self.loads.setdefault(netlist.canonical(port), []).append(("port", port))

    def master(self, instance):
        return self.netlist.cells[instance][0]

    def fanout(self, net):
        return sum(1 for instance, pin in self.loads.get(net, [])
                   if instance == "port" or self.master(instance) != ANTENNA)

    def place_of_net(self, net):
        driver = self.drivers.get(net)
        if driver:
            return self.places.get(driver[0])
        return centroid([self.places.get(instance) for instance, pin in self.loads.get(net, [])
                         if instance != "port"])


def sequential_targets(netlist, library, exclude=()):
    """Data inputs of registers, clock gates and macros, and output ports but
    those that scan adds."""
    targets = {}
    for instance, (master, pins) in netlist.cells.items():
        cell = library.get(master)
        if cell is None or not cell.sequential:
            continue
        for pin in cell.inputs:
            if pin in CLOCK_PINS or pin in cell.clock_pins or pin in SCAN_PINS or pin not in pins:
                continue
            targets[(instance, pin)] = pins[pin]
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(port.startswith(prefix) for prefix in exclude):
            targets[("port", port)] = netlist.canonical(port)
    return targets


def clock_tree(design):
    """Clock nets by source (a clock port, or a clock gate's output) and the
    leaf nets among them, whose loads are register or macro clock pins only."""
    library = design.library
    source_of = {}
    frontier = []
    for port, direction in design.netlist.ports.items():
        if direction == "input" and port.endswith("_clk"):
            net = design.netlist.canonical(port)
            source_of[net] = port
            frontier.append(net)
    leaves = {}
    while frontier:
        net = frontier.pop()
        sinks = 0
        passes = 0
        for instance, pin in design.loads.get(net, []):
            if instance == "port":
                continue
            master, pins = design.netlist.cells[instance]
            cell = library[master]
            if cell.sequential and (pin in CLOCK_PINS or pin in cell.clock_pins):
                sinks += 1
                if "GCLK" in pins:
                    passes += 1
                    gated = pins["GCLK"]
                    source_of[gated] = "gate:" + instance
                    frontier.append(gated)
            elif not cell.sequential and cell.outputs:
                passes += 1
                for output in cell.outputs:
                    if output in pins and pins[output] not in source_of:
                        source_of[pins[output]] = source_of[net]
                        frontier.append(pins[output])
        if sinks and not passes:
            leaves[net] = source_of[net]
    return source_of, leaves


def scan_chains(design):
    """Each chain as its flops in order, with the net at each flop's SCD pin."""
    chains = {}
    for port in sorted(design.netlist.ports):
        if not port.startswith("scan_in["):
            continue
        index = int(port[len("scan_in["):-1])
        flops = []
        net = design.netlist.canonical(port)
        seen = set()
        while True:
            stack = [net]
            found = None
            while stack and found is None:
                current = stack.pop()
                for instance, pin in design.loads.get(current, []):
                    if instance == "port":
                        continue
                    cell = design.library[design.master(instance)]
                    if pin == "SCD" and instance not in seen:
                        found = (instance, current)
                        break
                    if cell.is_buffer:
                        stack.append(design.netlist.cells[instance][1][list(cell.outputs)[0]])
            if found is None:
                break
            seen.add(found[0])
            flops.append(found)
            net = design.netlist.cells[found[0]][1]["Q"]
        chains[index] = flops
    return chains


class NoRoom(Exception):
    """A value whose carriers have no room left for its loads."""


class Patch:
    def __init__(self, args):
        self.args = args
        self.library = nl.read_liberty([nl.STDCELL_LIB, nl.SRAM_LIB.format(pdk=os.environ["PDK_ROOT"])])
        self.new = nl.read_verilog(args.new)
        self.old = nl.read_verilog(args.start)
        self.start = Design(self.old, self.library, read_places(args.places))
        self.new_design = Design(self.new, self.library, {})
        self.patterns = []
        self.copied = set()

    def simulate(self):
        """Random values, and the counterexamples of earlier proofs as extra bits."""
        base = nl.leaf_generator(self.args.seed, WIDTH)
        patterns = self.patterns

        def value(key):
            word = base(key)
            for index, pattern in enumerate(patterns):
                word |= pattern.get(key, 0) << (WIDTH + index)
            return word
        width = WIDTH + len(patterns)
        self.value = value
        self.width = width
        self.new_sim = nl.Simulation(self.new, self.library, value, width)
        self.old_sim = nl.Simulation(self.old, self.library, value, width)
        self.cells = {}
        self.nets = set()
        self.connections = []
        self.memo = {}
        self.choices = {}
        self.added_loads = {}
        self.used = set()
        self.leaf_values = set()
        self.counter = 0

    # Matching
    def index_old_nets(self):
        index = {}
        clock_values = {self.old_sim.values[self.old.canonical(port)]
                        for port in self.old.ports if port.endswith("_clk")}
        for net, value in self.old_sim.values.items():
            if net in (nl.CONST0, nl.CONST1) or value in clock_values:
                continue
            index.setdefault(value, []).append(net)
        self.index = index

    def matchable(self, value):
        ones = bin(value & ((1 << WIDTH) - 1)).count("1")
        return 16 <= ones <= WIDTH - 16

    def new_name(self, kind):
        self.counter += 1
        return "%s%s_%d" % (self.args.prefix, kind, self.counter)

    def realize(self, net, copy=False):
        """The routed net, or the new cell's net, that carries a new-netlist net."""
        if net in self.memo:
            return self.memo[net]
        if net in (nl.CONST0, nl.CONST1):
            raise SystemExit("constant %s in a changed cone is not handled" % net)
        if net in self.new_registers_q:
            self.memo[net] = ("net", self.new_registers_q[net])
            return self.memo[net]
        value = self.new_sim.values[net]
        if not copy and (net in self.new_sim.leaves or (self.matchable(value) and value not in self.copied)):
            candidates = self.index.get(value, [])
            # A net without room for two more loads is copied instead, unless
            # it is a register's or an input's own net.
            if net not in self.new_sim.leaves:
                candidates = [candidate for candidate in candidates
                              if self.start.fanout(candidate) <= MAX_FANOUT - 2]
            if candidates:
                if net in self.new_sim.leaves:
                    self.leaf_values.add(value)
                self.memo[net] = ("choice", value)
                self.choices[value] = candidates
                return self.memo[net]
        if net in self.new_sim.leaves:
            raise SystemExit("new-netlist leaf %s has no routed counterpart" % net)
        instance, pin = self.new_design.drivers[net]
        master, pins = self.new.cells[instance]
        cell = self.library[master]
        if cell.is_buffer:
            self.memo[net] = self.realize(pins[cell.inputs[0]])
            return self.memo[net]
        name = self.new_name("cell")
        output = self.new_name("net")
        self.nets.add(output)
        self.memo[net] = ("net", output)
        self.cells[name] = {"master": master, "source": instance, "pins": {pin: ("net", output)}}
        for input_pin in cell.inputs:
            self.cells[name]["pins"][input_pin] = self.realize(pins[input_pin])
        return self.memo[net]

    # Substitution
    def mismatches(self, simulation, new_targets, old_targets):
        return {key for key, net in old_targets.items()
                if key in new_targets and simulation.values.get(net) != self.new_sim.values.get(new_targets[key])}

    def substitute(self, new_targets, old_targets):
        """Values of the start whose carriers can take a new net in place of
        them at every load, as where the new RTL puts logic on an existing path.
        Tried for each new net in the changed cones whose inputs all exist, one
        input at a time, and kept where it mends changed inputs and breaks none."""
        mismatched = self.mismatches(self.old_sim, new_targets, old_targets)
        depth = {}
        level = [new_targets[key] for key in mismatched]
        for distance_from_target in range(self.args.depth):
            following = []
            for net in level:
                if net in depth or net in self.new_sim.leaves or net not in self.new_design.drivers:
                    continue
                master, pins = self.new.cells[self.new_design.drivers[net][0]]
                cell = self.library[master]
                if cell.is_buffer:
                    following.append(pins[cell.inputs[0]])
                    continue
                depth[net] = distance_from_target
                following += [pins[pin] for pin in cell.inputs]
            level = following
        frontier = []
        for net in sorted(depth, key=lambda name: (depth[name], name)):
            if self.new_sim.values[net] in self.index:
                continue
            found = []
            work = [(net, 0)]
            seen = set()
            while work:
                current, steps = work.pop(0)
                if current in seen:
                    continue
                seen.add(current)
                if current != net and (self.new_sim.values[current] in self.index
                                       and current not in self.new_registers_q):
                    found.append(current)
                    continue
                if current in self.new_sim.leaves or steps >= self.args.depth or current not in self.new_design.drivers:
                    continue
                master, pins = self.new.cells[self.new_design.drivers[current][0]]
                work += [(pins[pin], steps + 1) for pin in self.library[master].inputs]
            frontier.append((net, found))
        readers = {}
        for instance, (master, pins) in self.old.cells.items():
            cell = self.library.get(master)
            if cell is None or cell.sequential or not cell.functions:
                continue
            for pin in cell.inputs:
                readers.setdefault(pins.get(pin), []).append(instance)
        target_nets = {}
        for key, net in old_targets.items():
            if key in new_targets:
                target_nets.setdefault(net, []).append(key)
        position = {instance: index for index, instance in enumerate(self.old_sim.order)}
        values = dict(self.old_sim.values)
        accepted = []
        for net, inputs in frontier:
            for name in dict.fromkeys(inputs):
                value = self.new_sim.values[name]
                if any(value == old for old, new in accepted):
                    continue
                trial = {carrier: self.new_sim.values[net] for carrier in self.index[value]}
                changed = self.resimulate(values, trial, readers, position)
                after = set(mismatched)
                for changed_net in changed:
                    for key in target_nets.get(changed_net, []):
                        if changed[changed_net] == self.new_sim.values.get(new_targets[key]):
                            after.discard(key)
                        else:
                            after.add(key)
                if after < mismatched:
                    values.update(changed)
                    accepted.append((value, net))
                    mismatched = after
                    break
        return accepted, mismatched

    def resimulate(self, values, overrides, readers, position):
        """New values of the nets downstream of some overridden nets."""
        changed = dict(overrides)
        pending = set()
        for net in overrides:
            pending.update(readers.get(net, []))
        heap = [(position[instance], instance) for instance in pending]
        heapq.heapify(heap)
        seen = set()
        while heap:
            order, instance = heapq.heappop(heap)
            if instance in seen:
                continue
            seen.add(instance)
            master, pins = self.old.cells[instance]
            cell = self.library[master]
            inputs = {pin: changed.get(pins.get(pin), values.get(pins.get(pin), 0)) for pin in cell.inputs}
            for pin, code in cell.functions.items():
                net = pins.get(pin)
                if net is None or net in overrides:
                    continue
                result = eval(code, {}, {"v": inputs, "mask": self.old_sim.mask})
                if result != changed.get(net, values.get(net)):
                    changed[net] = result
                    for reader in readers.get(net, []):
                        if reader not in seen:
                            heapq.heappush(heap, (position[reader], reader))
        return changed

    def roots(self, value):
        """Carriers of a value that no buffer on another carrier drives."""
        carriers = set(self.index[value])
        found = []
        for net in self.index[value]:
            driver = self.start.drivers.get(net)
            if driver:
                master, pins = self.old.cells[driver[0]]
                cell = self.library.get(master)
                if cell is not None and cell.is_buffer and pins.get(cell.inputs[0]) in carriers:
                    continue
            found.append(net)
        return found

    # Build
    def build(self):
        self.simulate()
        self.index_old_nets()
        new_targets = sequential_targets(self.new, self.library, self.args.exclude)
        old_targets = sequential_targets(self.old, self.library, self.args.exclude)

        self.new_registers = sorted({instance for instance, pin in new_targets
                                     if instance != "port" and instance not in self.old.cells})
        removed = sorted({instance for instance, pin in old_targets
                          if instance != "port" and instance not in self.new.cells
                          and self.library[self.old.cells[instance][0]].sequential})
        if removed:
            raise SystemExit("registers of the start that the new netlist lacks: %s" % ", ".join(removed[:10]))
        self.new_registers_q = {}
        for instance in self.new_registers:
            master, pins = self.new.cells[instance]
            if "Q" not in pins:
                raise SystemExit("new register %s has no Q" % instance)
            self.new_registers_q[pins["Q"]] = pins["Q"]
            self.nets.add(pins["Q"])

        self.changed = []
        for key, net in sorted(new_targets.items()):
            if key[0] in self.new_registers:
                continue
            if key not in old_targets:
                raise SystemExit("target %s/%s is missing in the start" % key)
            if self.new_sim.values.get(net) != self.old_sim.values.get(old_targets[key]):
                self.changed.append((key, net))

        self.substitutions, remaining = self.substitute(new_targets, old_targets)
        moved = []
        self.scan_kept = []
        for value, net in self.substitutions:
            carriers = self.index[value]
            roots = self.roots(value)
            self.index[value] = roots
            for root in roots:
                for instance, pin in self.start.loads.get(root, []):
                    if instance == "port" or pin in SCAN_PINS or self.start.master(instance) == ANTENNA:
                        continue
                    moved.append(((instance, pin), net))
            # Scan inputs behind the moved buffers must keep the register's own
            # value, or the chain would shift through the new logic.
            for carrier in carriers:
                if carrier in roots:
                    continue
                for instance, pin in self.start.loads.get(carrier, []):
                    if instance != "port" and pin in SCAN_PINS:
                        self.scan_kept.append(((instance, pin), roots[0]))
                        self.connections.append(((instance, pin), ("existing", roots[0])))
                        self.used.add(roots[0])
        for value, net in self.substitutions:
            self.realize(net, copy=True)
        self.moved = moved
        for (instance, pin), net in moved:
            self.connections.append(((instance, pin), self.realize(net)))
        for (instance, pin), net in self.changed:
            if (instance, pin) in remaining:
                self.connections.append(((instance, pin), self.realize(net)))
        for instance in self.new_registers:
            master, pins = self.new.cells[instance]
            cell = self.library[master]
            scan_master = master.replace("sg13g2_df", "sg13g2_sdf")
            if scan_master not in self.library:
                raise SystemExit("no scan twin of %s" % master)
            entry = {"master": scan_master, "source": instance, "pins": {}, "register": True,
                     "clock": pins["CLK"]}
            for pin in cell.inputs:
                if pin == "CLK":
                    continue
                entry["pins"][pin] = self.realize(pins[pin])
            entry["pins"]["Q"] = ("net", pins["Q"])
            self.cells[instance] = entry

        self.place_new_cells()
        self.hang_clocks()
        self.stitch_scan()
        self.resolve_choices()
        self.buffer_new_nets()
        self.sweep()

    def net_place(self, ref, near=None):
        kind, value = ref
        if kind == "net":
            driver = self.new_net_driver().get(value)
            return self.cells[driver]["place"] if driver else None
        if near is None:
            return self.start.place_of_net(self.choices[value][0])
        return min((self.start.place_of_net(net) for net in self.choices[value]
                    if self.start.place_of_net(net) is not None),
                   key=lambda place: distance(place, near), default=None)

    def new_net_driver(self):
        drivers = {}
        for name, entry in self.cells.items():
            for pin, ref in entry["pins"].items():
                if ref[0] == "net" and pin in self.library[entry["master"]].outputs:
                    drivers[ref[1]] = name
        return drivers

    def new_net_loads(self):
        loads = {}
        for name, entry in self.cells.items():
            outputs = self.library[entry["master"]].outputs
            for pin, ref in entry["pins"].items():
                if pin not in outputs:
                    loads.setdefault(ref, []).append((name, pin))
        for (instance, pin), ref in self.connections:
            loads.setdefault(ref, []).append((instance, pin))
        return loads

    def place_new_cells(self):
        """Each new cell at the centre of what it connects to, found by relaxation."""
        loads = self.new_net_loads()
        for entry in self.cells.values():
            entry["place"] = None
        for _ in range(30):
            for name, entry in self.cells.items():
                points = []
                outputs = self.library[entry["master"]].outputs
                for pin, ref in entry["pins"].items():
                    if pin in outputs:
                        for load, load_pin in loads.get(ref, []):
                            if load in self.cells:
                                points.append(self.cells[load]["place"])
                            else:
                                points.append(self.start.places.get(load))
                    else:
                        points.append(self.net_place(ref, entry["place"]))
                place = centroid(points)
                if place is not None:
                    entry["place"] = place
        for name, entry in self.cells.items():
            if entry["place"] is None:
                raise SystemExit("no place found for %s" % name)

    def hang_clocks(self):
        source_of, leaves = clock_tree(self.start)
        self.clock_leaves = {}
        for name, entry in self.cells.items():
            if not entry.get("register"):
                continue
            clock = entry["clock"]
            if clock in self.new.ports:
                source = clock
            else:
                gate, pin = self.new_design.drivers[clock]
                source = "gate:" + gate
            usable = [net for net, net_source in leaves.items()
                      if net_source == source and self.start.fanout(net) + self.added_loads.get(net, 0) < MAX_FANOUT]
            if not usable:
                raise SystemExit("no clock leaf of %s with room for %s" % (source, name))
            leaf = min(usable, key=lambda net: distance(self.start.place_of_net(net) or (1e9, 1e9),
                                                        entry["place"]))
            sinks = centroid([self.start.places.get(instance) for instance, pin in self.start.loads[leaf]])
            entry["pins"]["CLK"] = ("existing", leaf)
            self.added_loads[leaf] = self.added_loads.get(leaf, 0) + 1
            self.clock_leaves[name] = (leaf, source, sinks)

    def stitch_scan(self):
        """New registers go into the shortest chains of their clock, each at the
        point of that chain that adds the least wire."""
        chains = scan_chains(self.start)
        source_of, leaves = clock_tree(self.start)

        def root(instance):
            net = self.old.cells[instance][1]["CLK"]
            source = source_of.get(net, "")
            while source.startswith("gate:"):
                source = source_of.get(self.old.cells[source[5:]][1]["CLK"], "")
            return source

        chain_clock = {index: root(flops[0][0]) for index, flops in chains.items() if flops}
        lengths = {index: len(flops) for index, flops in chains.items()}
        self.chain_lengths_before = dict(lengths)
        self.scan = []
        for name in self.new_registers:
            entry = self.cells[name]
            clock = self.clock_leaves[name][1]
            while clock.startswith("gate:"):
                clock = source_of.get(self.old.cells[clock[5:]][1]["CLK"], "")
            same = [index for index in chains if chain_clock.get(index) == clock]
            shortest = min(lengths[index] for index in same)
            best = None
            for index in same:
                if lengths[index] != shortest:
                    continue
                for position, (flop, net) in enumerate(chains[index]):
                    if flop in self.cells:
                        continue
                    flop_place = self.start.places[flop]
                    source = self.start.place_of_net(net) or flop_place
                    cost = (distance(source, entry["place"]) + distance(entry["place"], flop_place)
                            - distance(source, flop_place))
                    if best is None or cost < best[0]:
                        best = (cost, index, position, flop, net)
            cost, index, position, flop, net = best
            entry["pins"]["SCD"] = ("existing", net)
            self.used.add(net)
            self.connections.append(((flop, "SCD"), entry["pins"]["Q"]))
            chains[index].insert(position, (name, net))
            chains[index][position + 1] = (flop, entry["pins"]["Q"][1])
            lengths[index] += 1
            self.scan.append((name, index, position, flop, cost))
            scan_enable = self.old_sim.values[self.old.canonical("scan_en")]
            self.choices[scan_enable] = self.index[scan_enable]
            entry["pins"]["SCE"] = ("choice", scan_enable)
        self.chain_lengths_after = lengths

    def resolve_choices(self):
        """Each use of an existing function takes the nearest net that carries it
        and has room for one more load."""
        def choose(value, near):
            nets = [net for net in self.choices[value]
                    if self.start.fanout(net) + self.added_loads.get(net, 0) < MAX_FANOUT
                    and self.start.place_of_net(net) is not None]
            if not nets and value not in self.leaf_values:
                raise NoRoom(value)
            if not nets:
                raise SystemExit("no net with room for another load carries the value wanted near %s: %s"
                                 % (near, ", ".join("%s (%d loads)" % (net, self.start.fanout(net))
                                                    for net in self.choices[value][:8])))
            net = min(nets, key=lambda candidate: distance(self.start.place_of_net(candidate), near))
            self.added_loads[net] = self.added_loads.get(net, 0) + 1
            return ("existing", net)

        for name, entry in self.cells.items():
            for pin, ref in entry["pins"].items():
                if ref[0] == "choice":
                    entry["pins"][pin] = choose(ref[1], entry["place"])
        resolved = []
        for (instance, pin), ref in self.connections:
            if ref[0] == "choice":
                ref = choose(ref[1], self.start.places[instance])
            resolved.append(((instance, pin), ref))
        self.connections = resolved

    def buffer_new_nets(self):
        """New nets with more loads than the fanout limit get buffers, one for
        each group of nearby loads."""
        self.buffers = []
        loads = self.new_net_loads()
        for ref, pins in sorted(loads.items()):
            if ref[0] != "net" or len(pins) <= MAX_FANOUT:
                continue
            groups = math.ceil(len(pins) / (MAX_FANOUT - 1))
            points = [self.cells[i]["place"] if i in self.cells else self.start.places[i] for i, p in pins]
            centres = [points[k * len(points) // groups] for k in range(groups)]
            for _ in range(20):
                members = [[] for _ in centres]
                for index, point in sorted(enumerate(points), key=lambda item: item[1]):
                    order = sorted(range(len(centres)), key=lambda k: distance(point, centres[k]))
                    for k in order:
                        if len(members[k]) < MAX_FANOUT - 1:
                            members[k].append(index)
                            break
                centres = [centroid([points[i] for i in group]) or centres[k] for k, group in enumerate(members)]
            for k, group in enumerate(members):
                if not group:
                    continue
                name = self.new_name("buffer")
                net = self.new_name("net")
                self.nets.add(net)
                self.cells[name] = {"master": self.args.buffer, "source": "fanout of " + ref[1],
                                    "pins": {"A": ref, "X": ("net", net)}, "place": centres[k]}
                self.buffers.append(name)
                for index in group:
                    instance, pin = pins[index]
                    if instance in self.cells:
                        self.cells[instance]["pins"][pin] = ("net", net)
                    else:
                        self.connections = [(key, ("net", net) if key == (instance, pin) else value)
                                            for key, value in self.connections]

    def sweep(self):
        """Cells of the start that drive nothing once the changed pins have moved."""
        loads = {net: [load for load in pins] for net, pins in self.start.loads.items()}
        for (instance, pin), ref in self.connections:
            old = self.old.cells[instance][1].get(pin)
            loads[old] = [load for load in loads.get(old, []) if load != (instance, pin)]
        used = set(self.added_loads) | self.used
        self.removed = []
        work = list(loads)
        while work:
            net = work.pop()
            if net in used or net not in self.start.drivers:
                continue
            if any(instance == "port" or self.start.master(instance) != ANTENNA
                   for instance, pin in loads.get(net, [])):
                continue
            driver, pin = self.start.drivers[net]
            if driver in self.removed:
                continue
            cell = self.library.get(self.start.master(driver))
            if cell is None or cell.sequential:
                continue
            for antenna, antenna_pin in loads.get(net, []):
                if antenna != "port" and antenna not in self.removed:
                    self.removed.append(antenna)
            self.removed.append(driver)
            for input_pin, input_net in self.old.cells[driver][1].items():
                if input_pin in cell.outputs:
                    continue
                loads[input_net] = [load for load in loads.get(input_net, []) if load != (driver, input_pin)]
                work.append(input_net)

    def patched(self):
        """The start's netlist with the patch applied."""
        result = nl.Netlist()
        result.ports = dict(self.old.ports)
        result.alias = dict(self.old.alias)
        removed = set(self.removed)
        result.cells = {name: (master, dict(pins)) for name, (master, pins) in self.old.cells.items()
                        if name not in removed}
        for name, entry in self.cells.items():
            result.cells[name] = (entry["master"], {pin: ref[1] for pin, ref in entry["pins"].items()})
        for (instance, pin), ref in self.connections:
            result.cells[instance][1][pin] = ref[1]
        return result

    # Output
    def write(self, path):
        def name(text):
            return "{%s}" % text

        with open(path, "w") as handle:
            handle.write("# Generated by scripts/eco_patch.py from %s and %s; do not edit.\n"
                         % (os.path.basename(self.args.new), os.path.basename(self.args.start)))
            for net in sorted(self.nets):
                handle.write("eco::fn_net %s\n" % name(net))
            for cell, entry in sorted(self.cells.items()):
                x, y = entry["place"]
                handle.write("eco::fn_cell %s %s %.3f %.3f\n" % (name(cell), entry["master"], x, y))
            for cell, entry in sorted(self.cells.items()):
                for pin, ref in sorted(entry["pins"].items()):
                    handle.write("eco::fn_connect %s %s %s\n" % (name(cell), pin, name(ref[1])))
            for (instance, pin), ref in self.connections:
                handle.write("eco::fn_connect %s %s %s\n" % (name(instance), pin, name(ref[1])))
            for cell in self.removed:
                handle.write("eco::fn_remove %s\n" % name(cell))

    def report(self):
        print("new netlist: %d cells, start: %d cells" % (len(self.new.cells), len(self.old.cells)))
        print("new registers: %d" % len(self.new_registers))
        for name in self.new_registers:
            leaf, source, sinks = self.clock_leaves[name]
            print("  register %s (%s) at %.1f %.1f, clock leaf %s of %s, %d sinks before"
                  % (name, self.cells[name]["master"], *self.cells[name]["place"], leaf, source,
                     self.start.fanout(leaf)))
        print("changed register and macro inputs: %d" % len(self.changed))
        groups = {}
        for (instance, pin), net in self.changed:
            group = re.sub(r"\[\d+\]", "[*]", instance.split("$")[0]) + "/" + pin
            groups[group] = groups.get(group, 0) + 1
        for group, count in sorted(groups.items()):
            print("  changed %s (%d)" % (group, count))
        print("loads moved onto new nets: %d, for %d values of the start" % (len(self.moved), len(self.substitutions)))
        for value, net in self.substitutions:
            print("  %s now carries the new function of %s" % (self.roots(value)[0] if self.roots(value) else "?", net))
        logic = [name for name, entry in self.cells.items()
                 if not entry.get("register") and name not in self.buffers]
        print("cells added: %d logic, %d registers, %d buffers" % (len(logic), len(self.new_registers),
                                                                    len(self.buffers)))
        for name in sorted(logic):
            entry = self.cells[name]
            inputs = ", ".join("%s=%s" % (pin, ref[1]) for pin, ref in sorted(entry["pins"].items()))
            print("  added %s %s at %.1f %.1f: %s" % (name, entry["master"], *entry["place"], inputs))
        for name in self.buffers:
            entry = self.cells[name]
            print("  added %s %s at %.1f %.1f for %s" % (name, entry["master"], *entry["place"], entry["source"]))
        print("cells removed: %d" % len(self.removed))
        for name in self.removed:
            print("  removed %s %s" % (name, self.start.master(name)))
        for (instance, pin), root in self.scan_kept:
            print("  scan input %s/%s kept on %s" % (instance, pin, root))
        for name, index, position, flop, cost in self.scan:
            print("  scan: %s into chain %d before %s (position %d, %.1f um more wire)"
                  % (name, index, flop, position, cost))
        print("chain lengths before: %s" % " ".join("%d:%d" % item for item in sorted(self.chain_lengths_before.items())))
        print("chain lengths after:  %s" % " ".join("%d:%d" % item for item in sorted(self.chain_lengths_after.items())))


def prove(library, gold, gate, exclude):
    """ABC's proof that two netlists compute the same function at every
    register, gate and macro input and every output, from the same leaves.
    Returns (equal, counterexample by leaf key, failing output count)."""
    gold_targets = sequential_targets(gold, library, exclude)
    gate_targets = sequential_targets(gate, library, exclude)
    if set(gold_targets) != set(gate_targets):
        missing = sorted(set(gold_targets) ^ set(gate_targets))
        raise SystemExit("the netlists differ in their registers or outputs: %s" % missing[:10])
    keys = sorted(set(nl.leaves(gold, library).values()) | set(nl.leaves(gate, library).values()))
    leaf_names = {key: "leaf%d" % index for index, key in enumerate(keys)}
    names = {key: "target%d" % index for index, key in enumerate(sorted(gold_targets))}
    with tempfile.TemporaryDirectory(dir=os.environ.get("TMPDIR", "/tmp")) as folder:
        floating = []
        for label, netlist, targets in (("gold", gold, gold_targets), ("gate", gate, gate_targets)):
            floating += nl.write_blif(netlist, library, os.path.join(folder, label + ".blif"), leaf_names,
                                      {names[key]: net for key, net in targets.items()})
        if floating:
            raise SystemExit("nets without a driver in a netlist: %d" % len(floating))
        cex = os.path.join(folder, "cex.txt")
        result = subprocess.run(["yosys-abc", "-c", "miter gold.blif gate.blif; iprove; write_cex -n cex.txt"],
                                cwd=folder, capture_output=True, text=True, timeout=3600)
        text = result.stdout
        if "UNSATISFIABLE" in text:
            return True, None
        if "SATISFIABLE" not in text or not os.path.isfile(cex):
            raise SystemExit("ABC gave no verdict:\n" + text[-2000:])
        by_name = {name: key for key, name in leaf_names.items()}
        pattern = {}
        with open(cex) as handle:
            for line in handle:
                if "=" not in line or line.startswith("#"):
                    continue
                name, bit = line.strip().split("=")
                name = name.split("@")[0]
                if name in by_name:
                    pattern[by_name[name]] = int(bit)
        return False, pattern


def compare(args):
    """The proof of a netlist against the new synthesis."""
    library = nl.read_liberty([nl.STDCELL_LIB, nl.SRAM_LIB.format(pdk=os.environ["PDK_ROOT"])])
    new = nl.read_verilog(args.new)
    other = nl.read_verilog(args.check)
    targets = sequential_targets(new, library, args.exclude)
    equal, pattern = prove(library, new, other, args.exclude)
    print("netlist check: %d register, gate and macro inputs and outputs, %s"
          % (len(targets), "proved equal" if equal else "NOT EQUAL (ABC found a counterexample)"))
    return 0 if equal else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--start", help="netlist of the routed start")
    parser.add_argument("--places", help="cell centres of the start, one 'name x y' a line (um)")
    parser.add_argument("--patch", help="Tcl patch to write")
    parser.add_argument("--check", help="netlist to compare with the new synthesis instead")
    parser.add_argument("--prefix", default="fmt_")
    parser.add_argument("--buffer", default="sg13g2_buf_2")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--exclude", nargs="*", default=["scan_out"],
                        help="output ports, by prefix, that only the layout drives")
    parser.add_argument("--rounds", type=int, default=20, help="proofs before giving up")
    parser.add_argument("--depth", type=int, default=6,
                        help="gates from a changed point within which new logic may replace an existing value")
    args = parser.parse_args()
    if args.check:
        return compare(args)
    patch = Patch(args)
    for attempt in range(1, args.rounds + 1):
        while True:
            try:
                patch.build()
                break
            except NoRoom as full:
                patch.copied.add(full.args[0])
        equal, pattern = prove(patch.library, patch.new, patch.patched(), args.exclude)
        print("proof %d of the patched netlist: %s" % (attempt, "equal" if equal else "counterexample"))
        if equal:
            patch.report()
            patch.write(args.patch)
            return 0
        patch.patterns.append(pattern)
    print("no patch proved equal after %d counterexamples" % args.rounds)
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Trace the scan chains of a routed dsc netlist and check their structure."""

import argparse
import os
import re
import sys

CHAINS = 8
AXI_CHAIN = 7

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# Cells a scan path or a clock may pass through: input pin, output pin, inverting
PASS_CELLS = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_dlygate4sd\d_1$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
]
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d+$")

# Spare cells of release 2.0 (flow/r2_0/spares.tcl), tie cells included
SPARE = re.compile(r"spare_c[0-9]{2}_r[0-9]{2}_[a-z0-9_]+_[0-9]+")


class NetlistError(Exception):
    pass


def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def is_spare(name):
    return SPARE.fullmatch(name.lstrip("\\").strip()) is not None


def cell_outputs(model_files):
    """Output pin names of every cell, from the kit's Verilog models."""
    outputs = {}
    for path in model_files:
        module = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
            if module and match:
                outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self._parse(tokens(path), outputs)

    def _net(self, items, position):
        """One net reference at items[position]; returns (name, next position)."""
        word = items[position]
        if word.startswith("\\"):
            return word[1:], position + 1
        if re.match(r"\d+'", word):
            return "const:" + word, position + 1
        if position + 3 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
            return "%s[%s]" % (word, items[position + 2]), position + 4
        return word, position + 1

    def _parse(self, items, outputs):
        position = items.index("module")
        position = items.index(";", position) + 1
        declared = {}
        while items[position] != "endmodule":
            keyword = items[position]
            if keyword in ("input", "output", "inout", "wire"):
                end = items.index(";", position)
                body = items[position + 1:end]
                width = None
                if body and body[0] == "[":
                    width = (int(body[1]), int(body[3]))
                    body = body[5:]
                for name in body:
                    if name == ",":
                        continue
                    name = name[1:] if name.startswith("\\") else name
                    if keyword != "wire":
                        declared[name] = (keyword, width)
                position = end + 1
                continue
            if keyword == "assign":
                raise NetlistError("assign statements are not expected in a routed netlist")
            cell = keyword
            name, position = self._net(items, position + 1)
            if items[position] != "(":
                raise NetlistError("cannot parse instance %s of %s" % (name, cell))
            position += 1
            pins = {}
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                if items[position] != ".":
                    raise NetlistError("cannot parse pins of %s" % name)
                pin = items[position + 1]
                position += 3
                nets = []
                depth = 0
                while not (items[position] == ")" and depth == 0):
                    word = items[position]
                    if word == "{":
                        depth += 1
                        position += 1
                    elif word == "}":
                        depth -= 1
                        position += 1
                    elif word == ",":
                        position += 1
                    else:
                        net, position = self._net(items, position)
                        nets.append(net)
                position += 1
                if nets:
                    pins[pin] = nets
            position += 1
            if items[position] != ";":
                raise NetlistError("missing ; after instance %s" % name)
            position += 1
            if cell not in outputs:
                raise NetlistError("no model for cell %s (instance %s)" % (cell, name))
            self.instances[name] = (cell, {pin: nets[0] if len(nets) == 1 else nets for pin, nets in pins.items()})
            for pin, nets in pins.items():
                for net in nets:
                    if net.startswith("const:"):
                        continue
                    if pin in outputs[cell]:
                        if net in self.driver:
                            raise NetlistError("net %s has two drivers" % net)
                        self.driver[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for name, (direction, width) in declared.items():
            bits = [name] if width is None else [
                "%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)]
            for bit in bits:
                self.ports[bit] = direction
                if direction == "input":
                    self.driver[bit] = ("port", bit)

    def pin(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def cell(self, instance):
        return self.instances[instance][0]


def pass_through(cell):
    for pattern, source, sink, inverting in PASS_CELLS:
        if pattern.match(cell):
            return source, sink, inverting
    return None


def trace_back(netlist, net, describe):
    """Follow a net back through buffers and inverters to its first other driver."""
    inverted = False
    seen = set()
    while True:
        if net in seen:
            raise NetlistError("%s: combinational loop at net %s" % (describe, net))
        seen.add(net)
        if net.startswith("const:"):
            return ("const", net[6:]), net, inverted
        if net not in netlist.driver:
            raise NetlistError("%s: net %s has no driver" % (describe, net))
        instance, pin = netlist.driver[net]
        if instance == "port":
            return ("port", pin), net, inverted
        stage = pass_through(netlist.cell(instance))
        if stage is None or pin != stage[1]:
            return ("cell", instance, pin), net, inverted
        inverted ^= stage[2]
        net = netlist.pin(instance, stage[0])


def scan_reader(netlist, net, reader):
    """Walk back from net, which reader reads, through buffers and inverters.

    Returns the pin that reads the first other driver (a flop, a port or a logic cell)
    and the net it reads."""
    while True:
        driver, driver_pin = netlist.driver[net]
        if driver == "port":
            return reader, net
        stage = pass_through(netlist.cell(driver))
        if stage is None or driver_pin != stage[1]:
            return reader, net
        reader = (driver, stage[0])
        net = netlist.pin(driver, stage[0])


def clock_root(netlist, net, cache, describe):
    """Port that clocks a net, through buffers and clock gates."""
    if net in cache:
        return cache[net]
    source, _, inverted = trace_back(netlist, net, describe)
    if source[0] == "port":
        root = source[1]
    elif source[0] == "cell" and CLOCK_GATE.match(netlist.cell(source[1])) and source[2] == "GCLK":
        gate = source[1]
        test, _, test_inverted = trace_back(netlist, netlist.pin(gate, "SCE"), "test enable of " + gate)
        if test != ("port", "test_mode") or test_inverted:
            raise NetlistError("clock gate %s: test enable is not test_mode" % gate)
        root = clock_root(netlist, netlist.pin(gate, "CLK"), cache, "clock of " + gate)
    else:
        raise NetlistError("%s: clock comes from %s" % (describe, " ".join(source)))
    if inverted:
        raise NetlistError("%s: clock is inverted" % describe)
    cache[net] = root
    return root


def trace_chain(netlist, index):
    """Flops of one chain from scan_out back to scan_in, returned in shift order."""
    net = "scan_out[%d]" % index
    if netlist.ports.get(net) != "output":
        raise NetlistError("port %s missing" % net)
    flops = []
    members = set()
    inverted = False
    while True:
        source, _, stage_inverted = trace_back(netlist, net, "scan path")
        inverted ^= stage_inverted
        if source[0] == "port":
            if source[1] != "scan_in[%d]" % index:
                raise NetlistError("reaches port %s instead of scan_in[%d]" % (source[1], index))
            break
        if source[0] == "const":
            raise NetlistError("broken, tied to %s after %d flops" % (source[1], len(flops)))
        instance, pin = source[1], source[2]
        cell = netlist.cell(instance)
        if not (SCAN_FLOP.match(cell) and pin == "Q"):
            raise NetlistError("broken at %s pin %s of %s after %d flops" % (instance, pin, cell, len(flops)))
        if instance in members:
            raise NetlistError("loops back to %s" % instance)
        members.add(instance)
        flops.append(instance)
        net = netlist.pin(instance, "SCD")
        if net is None:
            raise NetlistError("%s has no scan input" % instance)
    flops.reverse()
    return flops, inverted


def verilog_name(netlist, name):
    if name.startswith("const:"):
        return name[6:]
    if name in netlist.ports or re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\" + name + " "


def write_simulation_netlist(netlist, path, outputs, members, whole):
    """Netlist for the flush test, with scan flops renamed to the bench's delayed wrappers.

    Unless whole, only the cone of the given scan_out ports is kept. A flop of those
    chains is entered through SCD, SCE, CLK and RESET_B only and has its D pin tied to x.
    Any other flop in the cone, such as a reset synchronizer stage or a flop behind a
    clock gate's enable, is left out and its Q read as x."""
    scan_pins = ("SCD", "SCE", "CLK", "RESET_B")
    unknown = set()
    if whole:
        kept = set(netlist.instances)
    else:
        kept = set()
        pending = ["scan_out[%d]" % index for index in outputs]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen or net.startswith("const:") or net not in netlist.driver:
                continue
            seen.add(net)
            instance, _ = netlist.driver[net]
            if instance == "port" or instance in kept:
                continue
            cell, pins = netlist.instances[instance]
            if SCAN_FLOP.match(cell):
                if instance not in members:
                    unknown.add(net)
                    continue
                kept.add(instance)
                pending.extend(pins[pin] for pin in scan_pins if pin in pins)
                continue
            kept.add(instance)
            for pin, nets in pins.items():
                for input_net in (nets if isinstance(nets, list) else [nets]):
                    if (instance, pin) in netlist.loads.get(input_net, []):
                        pending.append(input_net)

    nets = set()
    lines = []
    for name in sorted(kept):
        cell, pins = netlist.instances[name]
        connections = []
        if SCAN_FLOP.match(cell):
            cell = "scan_flop_" + cell.rsplit("_", 1)[1]
            if not whole:
                pins = dict(pins, D="const:1'bx")
        for pin, net in sorted(pins.items()):
            if isinstance(net, list):
                net = ["const:1'bx" if item in unknown else item for item in net]
            elif net in unknown:
                net = "const:1'bx"
            group = net if isinstance(net, list) else [net]
            nets.update(group)
            text = ", ".join(verilog_name(netlist, item) for item in group)
            connections.append(".%s(%s)" % (pin, "{%s}" % text if isinstance(net, list) else text))
        lines.append(" %s %s (%s);" % (cell, verilog_name(netlist, name), ",\n    ".join(connections)))

    ports = sorted(set(re.sub(r"\[\d+\]$", "", port) for port in netlist.ports))
    with open(path, "w") as handle:
        handle.write("// generated by tests/scan/trace_chains.py for the scan flush test\n")
        handle.write("module dsc (%s);\n" % ", ".join(ports))
        for port in ports:
            bits = [int(match.group(1)) for bit in netlist.ports
                    for match in [re.match(re.escape(port) + r"\[(\d+)\]$", bit)] if match]
            width = "[%d:0] " % max(bits) if bits else ""
            direction = netlist.ports[port if not bits else "%s[%d]" % (port, bits[0])]
            handle.write(" %s %s%s;\n" % (direction, width, port))
        for net in sorted(nets):
            if net not in netlist.ports and not net.startswith("const:"):
                handle.write(" wire %s;\n" % verilog_name(netlist, net))
        handle.write("\n".join(lines))
        handle.write("\nendmodule\n")
    return len(kept)


def load(path):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v")]
    for model in models + [path]:
        if not os.path.isfile(model):
            raise NetlistError("missing file %s" % model)
    try:
        return Netlist(path, cell_outputs(models))
    except (ValueError, IndexError) as error:
        raise NetlistError("cannot parse %s (%s)" % (path, error))


def check_chain(netlist, index, flops, owner, clocks):
    """Problems of one traced chain: clock domain, scan enable, shared flops, last flop."""
    expected = "axi_clk" if index == AXI_CHAIN else "core_clk"
    problems = []
    if not flops:
        problems.append("no flops between scan_in[%d] and scan_out[%d]" % (index, index))
    for instance in flops:
        if instance in owner:
            problems.append("%s is also in chain %d" % (instance, owner[instance]))
        owner[instance] = index
        try:
            root = clock_root(netlist, netlist.pin(instance, "CLK"), clocks, "clock of " + instance)
            if root != expected:
                problems.append("%s is clocked by %s, not %s" % (instance, root, expected))
            enable, _, enable_inverted = trace_back(netlist, netlist.pin(instance, "SCE"), "scan enable of " + instance)
            if enable != ("port", "scan_en") or enable_inverted:
                problems.append("scan enable of %s comes from %s" % (instance, " ".join(enable)))
        except NetlistError as error:
            problems.append(str(error))

    # Synchronizer first stages
    # A first stage is named meta, as in the shift constraints, or its Q feeds nothing
    # but one flop's D, which is the rule the stitch follows.
    if flops:
        last = flops[-1]
        scan_path, _ = scan_reader(netlist, "scan_out[%d]" % index, None)
        loads = [load for load in netlist.loads.get(netlist.pin(last, "Q"), []) if load != scan_path]
        single = len(loads) == 1 and loads[0][1] == "D" and SCAN_FLOP.match(netlist.cell(loads[0][0]))
        if ".meta" in last or single:
            problems.append("ends on synchronizer first stage %s" % last)
    return expected, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="write each chain's length, polarity and trace result to this file")
    parser.add_argument("--order", help="write each chain's flops in shift order to this file")
    parser.add_argument("--simulate", metavar="PREFIX",
                        help="write the netlists for the flush test to PREFIX0.v, PREFIX1.v and so on")
    parser.add_argument("--groups", default="0,1/2,3/4,5/6,7",
                        help="chains checked by each of those netlists, for example 0,1/2,3")
    parser.add_argument("--whole", action="store_true", help="write one netlist with every cell")
    arguments = parser.parse_args()

    try:
        netlist = load(arguments.netlist)
    except NetlistError as error:
        print("TRACE FAIL: %s" % error)
        return 1

    # Chains
    chains = {}
    clocks = {}
    owner = {}
    failed = set()
    for index in range(CHAINS):
        try:
            flops, inverted = trace_chain(netlist, index)
        except NetlistError as error:
            print("trace chain %d: FAIL %s" % (index, error))
            failed.add(index)
            continue
        chains[index] = (flops, inverted)
        expected, problems = check_chain(netlist, index, flops, owner, clocks)
        print("trace chain %d: %d flops on %s%s" % (index, len(flops), expected, ", inverting" if inverted else ""))
        for problem in problems[:5]:
            print("trace chain %d: FAIL %s" % (index, problem))
        if len(problems) > 5:
            print("trace chain %d: FAIL and %d more" % (index, len(problems) - 5))
        if problems:
            failed.add(index)
    failures = len(failed)

    # Chain balance
    core_lengths = [len(chains[index][0]) for index in chains if index != AXI_CHAIN]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        print("TRACE FAIL: core clock chains hold %d to %d flops, more than one apart" % (min(core_lengths), max(core_lengths)))
        failures += 1

    # Flops outside every chain
    # Spare flops hang on no chain and no clock by design, and are known by their names alone.
    scan_flops = [name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    spares = [name for name in scan_flops if is_spare(name) and name not in owner]
    print("trace: spare flops left out: %d" % len(spares))
    scan_flops = [name for name in scan_flops if name not in spares]
    loose = sorted(set(scan_flops) - set(owner))
    if loose:
        print("TRACE FAIL: %d of %d scan flops are on no chain, for example %s" % (len(loose), len(scan_flops), ", ".join(loose[:3])))
        failures += 1

    if arguments.chains:
        with open(arguments.chains, "w") as handle:
            handle.write("// generated by tests/scan/trace_chains.py: chain, length, polarity, trace passed\n")
            for index in range(CHAINS):
                flops, inverted = chains.get(index, ([], False))
                handle.write("%d %d %d %d\n" % (index, len(flops), int(inverted), int(index not in failed)))
    if arguments.order:
        with open(arguments.order, "w") as handle:
            handle.write("# generated by tests/scan/trace_chains.py: chain, position, flop, clock net\n")
            for index, (flops, _) in sorted(chains.items()):
                for position, instance in enumerate(flops):
                    handle.write("%d %d %s %s\n" % (index, position, instance, netlist.pin(instance, "CLK")))
    if arguments.simulate:
        groups = [list(range(CHAINS))] if arguments.whole else [
            [int(index) for index in group.split(",")] for group in arguments.groups.split("/")]
        for number, group in enumerate(groups):
            members = set(flop for index in group for flop in chains.get(index, ([], False))[0])
            kept = write_simulation_netlist(netlist, "%s%d.v" % (arguments.simulate, number), group, members, arguments.whole)
            print("trace: chains %s simulated with %d of %d cells" % (
                ",".join(str(index) for index in group), kept, len(netlist.instances)))

    if failures:
        print("TRACE FAIL")
        return 1
    print("TRACE PASS: %d flops in %d chains" % (len(owner), CHAINS))
    return 0


if __name__ == "__main__":
    sys.exit(main())

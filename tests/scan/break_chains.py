#!/usr/bin/env python3
"""Write a copy of a dsc netlist with one scan fault, for the bad-input test of the scan check."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trace_chains  # noqa: E402

FAULTS = {
    "open": "a chain 3 flop takes SCD from its own functional D net",
    "reset": "a chain 3 flop has RESET_B tied low",
    "swap": "two flops of chain 3 change places, the chain stays connected",
    "cross": "a chain 3 flop and a chain 7 flop change places, both chains stay connected",
    "end": "a synchronizer first stage moves to the end of its chain",
    "spares": "spare flops on no chain are added, the chains stay connected",
    "loose": "spare flops are added and a chain 3 flop is taken off its chain",
}

# Spare groups outside the grid of flow/r2_0/spares.tcl, so that they never meet real ones
SPARE_GROUPS = ["spare_c%02d_r90" % column for column in range(90, 94)]


def reconnect(text, netlist, instance, pin, net):
    name = trace_chains.verilog_name(netlist, instance)
    start = re.search(r"(?m)^\s*\S+\s+" + re.escape(name.rstrip()) + r"\s+\(", text)
    if not start:
        raise trace_chains.NetlistError("instance %s not found" % instance)
    end = text.index(");", start.end())
    statement = text[start.start():end]
    pattern = r"\." + pin + r"\((\\\S+ |[^()\s]+)\s*\)"
    if len(re.findall(pattern, statement)) != 1:
        raise trace_chains.NetlistError("pin %s of %s not found" % (pin, instance))
    replacement = ".%s(%s)" % (pin, trace_chains.verilog_name(netlist, net))
    statement = re.sub(pattern, lambda match: replacement, statement)
    return text[:start.start()] + statement + text[end:]


def swap(text, netlist, chains, first, second):
    """Exchange two flops, each given as (chain, position), along their chains."""
    flops = [chains[index][position] for index, position in (first, second)]
    edits = [(flops[0], "SCD", netlist.pin(flops[1], "SCD")), (flops[1], "SCD", netlist.pin(flops[0], "SCD"))]
    for (index, position), flop in ((first, flops[1]), (second, flops[0])):
        if position + 1 < len(chains[index]):
            following = chains[index][position + 1]
            reader, _ = trace_chains.scan_reader(netlist, netlist.pin(following, "SCD"), (following, "SCD"))
        else:
            reader, _ = trace_chains.scan_reader(netlist, "scan_out[%d]" % index, None)
        if reader is None:
            raise trace_chains.NetlistError("scan_out[%d] is the Q net of %s" % (index, chains[index][position]))
        edits.append(reader + (netlist.pin(flop, "Q"),))
    for instance, pin, net in edits:
        text = reconnect(text, netlist, instance, pin, net)
    return text, "%s and %s" % tuple(flops)


def add_spares(text, netlist):
    """Adds one spare flop a group, every input tied low by the group's tie cell and Q left open."""
    lines = []
    for group in SPARE_GROUPS:
        flop = group + "_sdfrbpq_1_0"
        tie = group + "_tie_0"
        net = tie + "_net"
        for name in (flop, tie, net):
            if name in netlist.instances or name in netlist.driver or name in netlist.loads:
                raise trace_chains.NetlistError("%s is in the netlist already" % name)
        pins = ", ".join(".%s(%s)" % (pin, net) for pin in ("CLK", "D", "RESET_B", "SCD", "SCE"))
        lines.append(" wire %s;" % net)
        lines.append(" sg13g2_tielo %s (.L_LO(%s));" % (tie, net))
        lines.append(" sg13g2_sdfrbpq_1 %s (%s);" % (flop, pins))
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + "\n" + text[end:]
    return text, "%d spare flops in %s to %s" % (len(SPARE_GROUPS), SPARE_GROUPS[0], SPARE_GROUPS[-1])


def take_off(text, netlist, chain, position):
    """Joins the flop after a chain's flop to the one before it, and ties the flop's SCD low."""
    flop = chain[position]
    following = chain[position + 1]
    reader, _ = trace_chains.scan_reader(netlist, netlist.pin(following, "SCD"), (following, "SCD"))
    text = reconnect(text, netlist, reader[0], reader[1], netlist.pin(flop, "SCD"))
    text = reconnect(text, netlist, flop, "SCD", "const:1'b0")
    return text, flop


def driven_by_logic(netlist, net):
    driver = netlist.driver.get(net)
    if driver is None or driver[0] == "port":
        return False
    cell = netlist.cell(driver[0])
    return not trace_chains.SCAN_FLOP.match(cell) and trace_chains.pass_through(cell) is None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("fault", choices=sorted(FAULTS))
    arguments = parser.parse_args()

    try:
        netlist = trace_chains.load(arguments.netlist)
        chains = dict((index, trace_chains.trace_chain(netlist, index)[0]) for index in range(trace_chains.CHAINS))
    except trace_chains.NetlistError as error:
        print("no faulty copy: %s" % error)
        return 1
    text = open(arguments.netlist).read()
    middle = len(chains[3]) // 2

    if arguments.fault == "open":
        flop = next(name for name in chains[3][middle:] if driven_by_logic(netlist, netlist.pin(name, "D")))
        text = reconnect(text, netlist, flop, "SCD", netlist.pin(flop, "D"))
        detail = "%s SCD to %s" % (flop, netlist.pin(flop, "D"))
    elif arguments.fault == "reset":
        flop = chains[3][middle]
        text = reconnect(text, netlist, flop, "RESET_B", "const:1'b0")
        detail = "%s RESET_B to 1'b0" % flop
    elif arguments.fault == "swap":
        text, detail = swap(text, netlist, chains, (3, len(chains[3]) // 3), (3, 2 * len(chains[3]) // 3))
    elif arguments.fault == "cross":
        text, detail = swap(text, netlist, chains, (3, len(chains[3]) // 3), (7, len(chains[7]) // 3))
    elif arguments.fault == "spares":
        text, detail = add_spares(text, netlist)
    elif arguments.fault == "loose":
        text, flop = take_off(text, netlist, chains[3], middle)
        text, detail = add_spares(text, netlist)
        detail = "%s off chain 3, %s" % (flop, detail)
    else:
        stages = [(index, position) for index in sorted(chains) for position, flop in enumerate(chains[index])
                  if ".meta" in flop and position + 1 < len(chains[index])]
        if not stages:
            print("no faulty copy: no chain holds a synchronizer first stage")
            return 1
        index, position = stages[0]
        text, detail = swap(text, netlist, chains, (index, position), (index, len(chains[index]) - 1))

    with open(arguments.output, "w") as handle:
        handle.write("// generated by tests/scan/break_chains.py with fault %s\n" % arguments.fault)
        handle.write(text)
    print("fault %s: %s (%s)" % (arguments.fault, FAULTS[arguments.fault], detail))
    return 0


if __name__ == "__main__":
    sys.exit(main())

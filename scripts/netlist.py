"""Flat gate-level netlists and their bit-parallel simulation."""

import random
import re

STDCELL_LIB = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB = ("{pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/"
            "RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib")

CONST0 = "1'b0"
CONST1 = "1'b1"


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.clock_pins = set()

    @property
    def is_buffer(self):
        return (len(self.inputs) == 1 and len(self.outputs) == 1
                and list(self.outputs.values())[0] == self.inputs[0])


def _group_body(text, start):
    """The body of a Liberty group whose opening brace ends just before start."""
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_open != -1 and next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1]


def _liberty_groups(text):
    """Yields (cell name, cell body) for every cell group."""
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        yield match.group(1), _group_body(text, match.end())


def _pins(body):
    for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([A-Za-z0-9_\[\]:]+)\"?\s*\)\s*\{", body):
        yield match.group(1), match.group(2), _group_body(body, match.end())


def _function(expression):
    """A Liberty function as a Python expression over pin names and a mask."""
    python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    python = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", python)
    python = python.replace("v['0']", "0").replace("v['1']", "mask")
    return compile("(" + python + ") & mask", expression, "eval")


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in _liberty_groups(text):
            cell = Cell(name)
            cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            for kind, pin, pin_body in _pins(body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                names = [pin]
                if kind == "bus":
                    width = re.search(r"bus_type\s*:\s*\"?(\w+)", pin_body)
                    bits = re.search(r"\b" + width.group(1) + r"\b.*?bit_from\s*:\s*(\d+).*?bit_to\s*:\s*(\d+)",
                                     text, re.S) if width else None
                    high, low = (int(bits.group(1)), int(bits.group(2))) if bits else (0, 0)
                    high, low = max(high, low), min(high, low)
                    names = ["%s[%d]" % (pin, bit) for bit in range(low, high + 1)]
                if re.search(r"\bclock\s*:\s*true", pin_body):
                    cell.clock_pins.update(names)
                if direction.group(1) == "input":
                    cell.inputs += names
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    for bit in names:
                        cell.outputs[bit] = function.group(1) if function else None
            cell.inputs = list(dict.fromkeys(cell.inputs))
            # Macros and clock gates give outputs without a function: their
            # outputs are leaves, as registers' are.
            if any(function is None for function in cell.outputs.values()):
                cell.sequential = True
            if not cell.sequential:
                cell.functions = {pin: _function(f) for pin, f in cell.outputs.items() if f}
            cells[name] = cell
    return cells


# Verilog

_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)|(\(\*.*?\*\))|(//[^\n]*)|(/\*.*?\*/)|(\S)",
                    re.S)


def _tokens(text):
    for match in _TOKEN.finditer(text):
        escaped, name, sized, number, attribute, line_comment, block_comment, symbol = match.groups()
        if attribute or line_comment or block_comment:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif sized is not None:
            yield ("const", sized)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def _const_bits(text):
    width, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width) if width else 32
    return [CONST1 if number >> bit & 1 else CONST0 for bit in reversed(range(width))]


class Netlist:
    """One flat module: ports, cells with their pins' nets, and net aliases."""

    def __init__(self):
        self.ports = {}
        self.cells = {}
        self.widths = {}
        self.alias = {}

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def bits(self, name, high=None, low=None):
        if high is None:
            if name in self.widths:
                high, low = self.widths[name]
            else:
                return [name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def read_verilog(path):
    with open(path) as handle:
        tokens = list(_tokens(handle.read()))
    netlist = Netlist()
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("eof", None)

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token[1] != expected:
            raise ValueError("expected %r, found %r near token %d" % (expected, token, position))
        position += 1
        return token

    def expression():
        kind, value = peek()
        if value == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if take()[1] == "}":
                    return bits
        if kind == "const":
            take()
            return _const_bits(value)
        if kind == "num":
            take()
            return _const_bits("32'd" + value)
        take()
        if peek()[1] == "[":
            take("[")
            high = int(take()[1])
            low = high
            if peek()[1] == ":":
                take(":")
                low = int(take()[1])
            take("]")
            if high == low and value not in netlist.widths:
                return ["%s[%d]" % (value, high)]
            return netlist.bits(value, high, low)
        return netlist.bits(value)

    while peek()[0] != "eof":
        kind, value = take()
        if value == "module":
            while take()[1] != ";":
                pass
        elif value in ("input", "output", "inout", "wire"):
            high = low = None
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
            while True:
                name = take()[1]
                if high is not None:
                    netlist.widths[name] = (high, low)
                if value != "wire":
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = value
                if take()[1] == ";":
                    break
        elif value == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            for target, source in zip(left, right):
                if target != source:
                    netlist.alias[target] = source
        elif value == "endmodule":
            break
        elif kind == "id":
            master = value
            instance = take()[1]
            take("(")
            pins = {}
            while peek()[1] != ")":
                take(".")
                pin = take()[1]
                take("(")
                bits = expression() if peek()[1] != ")" else []
                take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins["%s[%d]" % (pin, index)] = bit
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.cells[instance] = (master, pins)
    # Output ports driven through an assign keep the port's name.
    for port, direction in netlist.ports.items():
        if direction == "output" and port in netlist.alias:
            source = netlist.canonical(port)
            if source not in netlist.ports and source not in (CONST0, CONST1):
                del netlist.alias[port]
                netlist.alias[source] = port
    for instance, (master, pins) in netlist.cells.items():
        for pin in pins:
            pins[pin] = netlist.canonical(pins[pin])
    return netlist


# Leaves and combinational views

def leaves(netlist, library):
    """Nets that no combinational cell drives, by a key that both netlists
    share: ('port', name) or ('cell', instance, pin)."""
    found = {}
    for port, direction in netlist.ports.items():
        if direction == "input":
            found[netlist.canonical(port)] = ("port", port)
    for instance, (master, pins) in netlist.cells.items():
        cell = library.get(master)
        if cell is None or not cell.sequential:
            continue
        for pin in cell.outputs:
            if pin in pins:
                found[pins[pin]] = ("cell", instance, pin)
    return found


def truth_rows(cell, pin):
    """The on-set of a combinational output as BLIF cover rows."""
    rows = []
    count = len(cell.inputs)
    for minterm in range(1 << count):
        values = {name: (minterm >> (count - 1 - index)) & 1 for index, name in enumerate(cell.inputs)}
        if eval(cell.functions[pin], {}, {"v": values, "mask": 1}):
            rows.append("".join(str(values[name]) for name in cell.inputs) + " 1")
    return rows


def write_blif(netlist, library, path, leaf_names, target_names):
    """The combinational logic between leaves (inputs) and targets (outputs),
    with leaf and target names given by the caller so that two netlists match."""
    ids = {}

    def node(net):
        if net not in ids:
            ids[net] = "n%d" % len(ids)
        return ids[net]

    lines = []
    found = leaves(netlist, library)
    inputs = sorted(set(leaf_names.values()))
    for net, key in found.items():
        if key in leaf_names:
            lines.append(".names %s %s\n1 1" % (leaf_names[key], node(net)))
    lines.append(".names %s" % node(CONST0))
    lines.append(".names %s\n1" % node(CONST1))
    for instance, (master, pins) in netlist.cells.items():
        cell = library.get(master)
        if cell is None or cell.sequential:
            continue
        for pin in cell.functions:
            if pin not in pins:
                continue
            if any(name not in pins for name in cell.inputs):
                raise ValueError("%s (%s) has an unconnected input" % (instance, master))
            rows = truth_rows(cell, pin)
            head = " ".join(node(pins[name]) for name in cell.inputs)
            lines.append(".names %s %s" % (head, node(pins[pin])) + "".join("\n" + row for row in rows))
    outputs = []
    for name, net in sorted(target_names.items()):
        outputs.append(name)
        lines.append(".names %s %s\n1 1" % (node(net), name))
    driven = set(found) | {CONST0, CONST1}
    for instance, (master, pins) in netlist.cells.items():
        cell = library.get(master)
        if cell is not None and not cell.sequential:
            driven.update(pins[pin] for pin in cell.functions if pin in pins)
    floating = sorted(net for net in ids if net not in driven)
    for net in floating:
        name = "floating_%s" % node(net)
        inputs.append(name)
        lines.append(".names %s %s\n1 1" % (name, node(net)))
    with open(path, "w") as handle:
        handle.write(".model top\n.inputs %s\n.outputs %s\n" % (" ".join(inputs), " ".join(outputs)))
        handle.write("\n".join(lines))
        handle.write("\n.end\n")
    return floating


# Simulation

class Simulation:
    """Random values on every leaf (input port, register or macro output) and
    every net's value over the same patterns, as one integer a net."""

    def __init__(self, netlist, library, leaf_values, width, overrides=None, order=None):
        self.netlist = netlist
        self.overrides = overrides or {}
        self.library = library
        self.mask = (1 << width) - 1
        self.values = {CONST0: 0, CONST1: self.mask}
        self.drivers = {}
        self.leaves = {}
        for instance, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin, net in pins.items():
                if pin in cell.outputs:
                    self.drivers[net] = (instance, pin)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.leaves[port] = ("port", port)
        for instance, (master, pins) in netlist.cells.items():
            cell = library.get(master)
            if cell is None or not cell.sequential:
                continue
            for pin in cell.outputs:
                if pin in pins:
                    self.leaves[pins[pin]] = ("cell", instance, pin)
        for net, key in self.leaves.items():
            self.values[net] = self.overrides.get(net, leaf_values(key))
        self.order = order if order is not None else self._order()
        for instance in self.order:
            self._evaluate(instance)

    def _order(self):
        state = {}
        order = []
        for start in self.netlist.cells:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                instance, done = stack.pop()
                if done:
                    state[instance] = 2
                    order.append(instance)
                    continue
                if state.get(instance):
                    continue
                master, pins = self.netlist.cells[instance]
                cell = self.library.get(master)
                if cell is None or cell.sequential or not cell.outputs:
                    state[instance] = 2
                    continue
                state[instance] = 1
                stack.append((instance, True))
                for pin in cell.inputs:
                    net = pins.get(pin)
                    if net in self.drivers and net not in self.leaves:
                        source = self.drivers[net][0]
                        if state.get(source) == 1:
                            raise ValueError("combinational loop through %s" % source)
                        if not state.get(source):
                            stack.append((source, False))
        return order

    def _evaluate(self, instance):
        master, pins = self.netlist.cells[instance]
        cell = self.library[master]
        inputs = {pin: self.values.get(pins.get(pin), 0) for pin in cell.inputs}
        inputs_known = all(pins.get(pin) in self.values for pin in cell.inputs)
        for pin, code in cell.functions.items():
            net = pins.get(pin)
            if net is None:
                continue
            if not inputs_known:
                raise ValueError("%s (%s) has an input with no driver" % (instance, master))
            self.values[net] = self.overrides.get(net, eval(code, {}, {"v": inputs, "mask": self.mask}))


def leaf_generator(seed, width):
    """The same random value for the same leaf in every netlist of a run."""
    cache = {}

    def value(key):
        if key[0] == "cell":
            key = ("cell", key[1], key[2])
        if key not in cache:
            generator = random.Random("%s/%s" % (seed, "/".join(key)))
            cache[key] = generator.getrandbits(width)
        return cache[key]
    return value

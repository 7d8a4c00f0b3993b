#!/usr/bin/env python3
# Cone copy of a functional ECO

"""Compare a resynthesized netlist with the netlist of a routed database
and write the edits that give the database the new function.

Registers are matched by instance name. A register of the new netlist that
the database lacks is new. A register, macro input or output port whose
input function differs is changed. Functions are compared by simulating
both netlists with the same random values on every register output, macro
output and input port, in several rounds of different bias. The edit list
copies the fan-in cone of each new and changed register, reusing every net
of the database whose function equals the one needed, and removes the cells
of the database that no longer drive anything.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

PATTERNS = 2048
FANOUT = 8
ACTIVITY = 64
RESET_PINS = ("RESET_B", "SET_B")
BIASES = (("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 5), ("or", 5))


def say(text):
    print("eco_cones: " + text, flush=True)


# Liberty: pins, directions and output functions
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.macro = False


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            cell = Cell(name)
            cell.sequential = bool(re.search(r'\b(ff|latch|statetable)\s*\(', body))
            cell.macro = "memory" in body[:2000] or name.startswith("RM_")
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                if not direction:
                    continue
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                bus_body = block(body, bus.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus_body)
                width = re.search(r'bus_type\s*:\s*"?(\w+)"?', bus_body)
                bits = bus_width(text, width.group(1)) if width else 0
                for bit in range(bits):
                    pin = "%s[%d]" % (bus.group(1), bit)
                    if direction and direction.group(1) == "input":
                        cell.inputs.append(pin)
                    elif direction and direction.group(1) == "output":
                        cell.outputs[pin] = None
            cells[name] = cell
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces in Liberty")


def bus_width(text, type_name):
    match = re.search(r'type\s*\(\s*"?%s"?\s*\)\s*\{[^}]*bit_width\s*:\s*(\d+)' % re.escape(type_name), text)
    return int(match.group(1)) if match else 0


# Liberty function to a Python function of big integers
def compile_function(text, mask):
    tokens = re.findall(r"[A-Za-z_][\w]*|[!'()*&|+^]|\S", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"\w", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def parse_atom():
        token = take()
        if token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError("bad Liberty function " + text)
            return node
        if token == "0":
            return ("const", 0)
        if token == "1":
            return ("const", 1)
        return ("pin", token)

    tree = parse_or()
    if position[0] != len(tokens):
        raise ValueError("bad Liberty function " + text)

    def evaluate(node, values):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return evaluate(node[1], values) ^ mask
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values: evaluate(tree, values)


# Verilog netlists
IDENT = r"\\\S+|[A-Za-z_][\w$]*"


def odb_name(name):
    """Database name of a Verilog identifier: escaped names keep their
    brackets escaped, bus bits do not"""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = re.findall(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[^\s]", text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise ValueError("%s: expected %s, found %s" % (path, value, tokens[position]))
        position += 1

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(tokens[position])
        position += 1
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                bits = None
                if tokens[position] == "[":
                    high = int(tokens[position + 1])
                    low = int(tokens[position + 3])
                    bits = (high, low)
                    position += 5
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        name = tokens[position]
                        if bits:
                            module.ranges[name] = bits
                        if keyword != "wire":
                            module.directions[name] = keyword
                    position += 1
                position += 1
            elif keyword == "assign":
                position += 1
                left, position = parse_expression(tokens, position)
                expect("=")
                right, position = parse_expression(tokens, position)
                expect(";")
                module.assigns.append((left, right))
            else:
                master = tokens[position]
                name = tokens[position + 1]
                position += 2
                if tokens[position] == "#":
                    raise ValueError("%s: parameters on instance %s" % (path, name))
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    if tokens[position] == ")":
                        expression = []
                    else:
                        expression, position = parse_expression(tokens, position)
                    expect(")")
                    pins[pin] = expression
                position += 1
                expect(";")
                module.instances.append((master, name, pins))
        position += 1
        modules[module.name] = module
    return modules


def parse_expression(tokens, position):
    """A list of bit references: (name, index or None) or ('const', 0/1)"""
    if tokens[position] == "{":
        position += 1
        bits = []
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position)
            bits.extend(part)
        return bits, position + 1
    token = tokens[position]
    match = re.match(r"(\d+)'([bhd])([0-9a-fA-F_xzXZ]+)", token)
    if match:
        width = int(match.group(1))
        value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(2)])
        return [("const", (value >> bit) & 1) for bit in reversed(range(width))], position + 1
    if position + 1 < len(tokens) and tokens[position + 1] == "[":
        index = int(tokens[position + 2])
        if tokens[position + 3] == ":":
            low = int(tokens[position + 4])
            step = -1 if index >= low else 1
            return [(token, bit) for bit in range(index, low + step, step)], position + 6
        return [(token, index)], position + 4
    return [(token, None)], position + 1


class Netlist:
    """A flat netlist: cells with pins on nets, nets by number"""

    def __init__(self):
        self.parent = []
        self.names = []
        self.cells = {}
        self.ports = {}

    def new_net(self, name):
        self.parent.append(len(self.parent))
        self.names.append(name)
        return len(self.parent) - 1

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def join(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            # keep the name nearest the top
            if self.names[a].count("/") <= self.names[b].count("/"):
                self.parent[b] = a
            else:
                self.parent[a] = b


def flatten(modules, top, library):
    netlist = Netlist()
    constants = {0: netlist.new_net("const0"), 1: netlist.new_net("const1")}

    def expand(module, prefix, bindings):
        scope = {}

        def net_of(name, index):
            key = (name, index)
            if key not in scope:
                if index is None:
                    full = prefix + odb_name(name)
                else:
                    full = prefix + "%s[%d]" % (name, index) if not prefix else prefix + "%s\\[%d\\]" % (name, index)
                scope[key] = netlist.new_net(full)
            return scope[key]

        def bits_of(name):
            if name in module.ranges:
                high, low = module.ranges[name]
                step = -1 if high >= low else 1
                return [(name, bit) for bit in range(high, low + step, step)]
            return [(name, None)]

        for port in module.ports:
            bits = bits_of(port)
            outer = bindings.get(port)
            for position, bit in enumerate(bits):
                net = net_of(*bit)
                if outer is not None and position < len(outer) and outer[position] is not None:
                    netlist.join(outer[position], net)
                elif outer is None and not prefix:
                    netlist.ports[odb_name(bit[0]) if bit[1] is None else "%s[%d]" % bit] = (net, module.directions[port])

        def resolve(expression):
            nets = []
            for name, index in expression:
                if name == "const":
                    nets.append(constants[index])
                elif index is None and name in module.ranges:
                    nets.extend(net_of(*bit) for bit in bits_of(name))
                else:
                    nets.append(net_of(name, index))
            return nets

        for left, right in module.assigns:
            for a, b in zip(resolve(left), resolve(right)):
                netlist.join(a, b)

        for master, name, pins in module.instances:
            full = prefix + odb_name(name)
            if master in modules:
                child = modules[master]
                inner = {}
                for pin, expression in pins.items():
                    inner[pin] = resolve(expression)
                expand(child, full + "/", inner)
            else:
                if master not in library:
                    raise ValueError("no Liberty cell for %s (%s)" % (master, full))
                connections = {}
                for pin, expression in pins.items():
                    nets = resolve(expression)
                    if len(nets) == 1:
                        connections[pin] = nets[0]
                    else:
                        for bit, net in enumerate(reversed(nets)):
                            connections["%s[%d]" % (pin, bit)] = net
                netlist.cells[full] = (master, connections)

    expand(modules[top], "", {})
    for name, (master, connections) in netlist.cells.items():
        for pin in connections:
            connections[pin] = netlist.find(connections[pin])
    for port, (net, direction) in list(netlist.ports.items()):
        netlist.ports[port] = (netlist.find(net), direction)
    netlist.constants = {value: netlist.find(net) for value, net in constants.items()}
    netlist.port_of_net = {net: port for port, (net, direction) in netlist.ports.items()}
    return netlist


# Simulation
class Simulation:
    def __init__(self, netlist, library, seeds, mask):
        self.netlist = netlist
        self.library = library
        self.mask = mask
        self.seeds = seeds
        self.driver = {}
        self.functions = {}
        for name, (master, connections) in netlist.cells.items():
            cell = library[master]
            for pin, function in cell.outputs.items():
                if pin in connections:
                    self.driver[connections[pin]] = (name, pin)
        self.values = {}

    def leaf(self, key):
        return self.seeds(key)

    def combine(self, master, pin, inputs):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.library[master].outputs[pin], self.mask)
        return self.functions[key](inputs)

    def value(self, net):
        stack = [net]
        values = self.values
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current == self.netlist.constants[0]:
                values[current] = 0
                stack.pop()
                continue
            if current == self.netlist.constants[1]:
                values[current] = self.mask
                stack.pop()
                continue
            if current not in self.driver:
                port = self.netlist.port_of_net.get(current)
                values[current] = self.leaf("port:" + port if port else "net:" + self.netlist.names[current])
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, connections = self.netlist.cells[name]
            cell = self.library[master]
            function = cell.outputs[pin]
            if cell.sequential or cell.macro or function is None or function in ("IQ", "IQN"):
                if function == "IQN":
                    values[current] = self.leaf("reg:" + name) ^ self.mask
                elif function == "IQ":
                    values[current] = self.leaf("reg:" + name)
                else:
                    values[current] = self.leaf("out:%s/%s" % (name, pin))
                stack.pop()
                continue
            missing = [connections.get(input_pin) for input_pin in cell.inputs
                       if connections.get(input_pin) is not None and connections.get(input_pin) not in values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {}
            for input_pin in cell.inputs:
                net_in = connections.get(input_pin)
                inputs[input_pin] = values[net_in] if net_in is not None else 0
            values[current] = self.combine(master, pin, inputs)
            stack.pop()
        return values[net]


class Support(Simulation):
    """Which leaves a net depends on through its cells, as a set of 256 bits
    with three bits set for each. With a set of new registers, only those
    count, because two syntheses of the same function may read different
    redundant leaves."""

    def __init__(self, netlist, library, new_registers):
        Simulation.__init__(self, netlist, library, self.bloom, 0)
        self.cache = {}
        self.functions = None
        self.new_registers = new_registers

    def bloom(self, key):
        if key.startswith("net:"):
            return 0
        if self.new_registers is not None and (not key.startswith("reg:") or key[4:] not in self.new_registers):
            return 0
        if key not in self.cache:
            generator = random.Random("support/" + key)
            self.cache[key] = sum(1 << generator.randrange(256) for _ in range(3))
        return self.cache[key]

    def combine(self, master, pin, inputs):
        value = 0
        for bits in inputs.values():
            value |= bits
        return value


def make_seeds(bias, round_seed, mask):
    """Leaf values of one round: each bit is 1 with the probability
    2^-k (an AND of k uniform words) or 1 - 2^-k (an OR)"""
    operation, words = bias
    cache = {}

    def seeds(key):
        if key.startswith("net:"):
            return 0
        if key not in cache:
            generator = random.Random("%s/%d" % (key, round_seed))
            value = generator.getrandbits(PATTERNS)
            for _ in range(words - 1):
                if operation == "and":
                    value &= generator.getrandbits(PATTERNS)
                else:
                    value |= generator.getrandbits(PATTERNS)
            cache[key] = value
        return cache[key]

    return seeds


def register_names(netlist, library):
    return {name for name, (master, _) in netlist.cells.items()
            if library[master].sequential and not library[master].macro
            and any(function in ("IQ", "IQN") for function in library[master].outputs.values())}


# Pins whose input function defines a register or macro: data, reset and
# clock, the scan pins aside
def sink_pins(master, library):
    cell = library[master]
    pins = [pin for pin in cell.inputs if pin not in ("SCD", "SCE")]
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--top", default="bing_olivine")
    parser.add_argument("--base", required=True, help="netlist written from the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--edits", required=True, help="edit list for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--def", dest="def_file", help="DEF of the database, for the places of its cells")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout drives, such as scan outputs")
    parser.add_argument("--anchor", action="append", default=[],
                        help="MODULE=OTHER: place the new cells of MODULE as if in OTHER")
    arguments = parser.parse_args()

    library = liberty_cells(arguments.liberty)
    say("%d Liberty cells" % len(library))
    new = flatten(parse_netlist(arguments.new), arguments.top, library)
    base = flatten(parse_netlist(arguments.base), arguments.top, library)
    say("new netlist %d cells, base %d cells" % (len(new.cells), len(base.cells)))

    new_registers = register_names(new, library)
    base_registers = register_names(base, library)
    added = sorted(new_registers - base_registers)
    dropped = sorted(base_registers - new_registers)
    say("%d registers in the new netlist, %d in the database, %d new, %d no longer present"
        % (len(new_registers), len(base_registers), len(added), len(dropped)))

    # Sinks: register and macro inputs and output ports
    def sinks(netlist, names):
        result = {}
        for name in names:
            master, connections = netlist.cells[name]
            for pin in sink_pins(master, library):
                if pin in connections:
                    result["%s/%s" % (name, pin)] = connections[pin]
        return result

    new_macros = {name for name, (master, _) in new.cells.items() if library[master].macro}
    base_macros = {name for name, (master, _) in base.cells.items() if library[master].macro}
    if new_macros != base_macros:
        raise SystemExit("eco_cones: the macros differ between the netlists")
    common = sorted(new_registers & base_registers)
    new_sinks = sinks(new, list(common) + sorted(new_macros))
    base_sinks = sinks(base, list(common) + sorted(base_macros))
    for port, (net, direction) in new.ports.items():
        if direction == "output" and not any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), port)
                                             for pattern in arguments.inserted):
            new_sinks["port:" + port] = net
            if port not in base.ports:
                raise SystemExit("eco_cones: output %s is not in the database" % port)
            base_sinks["port:" + port] = base.ports[port][0]

    # Random rounds of every bias; a sink differs if any round differs
    mask = (1 << PATTERNS) - 1
    changed = set()
    signatures_new = defaultdict(list)
    signatures_base = defaultdict(list)
    for round_number, bias in enumerate(BIASES):
        seeds = make_seeds(bias, round_number, mask)
        simulate_new = Simulation(new, library, seeds, mask)
        simulate_base = Simulation(base, library, seeds, mask)
        for sink, net in new_sinks.items():
            if sink.endswith("/SCD") or sink.endswith("/SCE"):
                continue
            if sink in base_sinks:
                a = simulate_new.value(net)
                b = simulate_base.value(base_sinks[sink])
                if a != b:
                    changed.add(sink)
        # Keep every net's value of this round for the reuse map
        for net in range(len(new.parent)):
            if new.find(net) == net:
                signatures_new[net].append(simulate_new.value(net))
        for net in range(len(base.parent)):
            if base.find(net) == net:
                signatures_base[net].append(simulate_base.value(net))
        say("round %d (%s of %d): %d sinks differ so far" % (round_number, bias[0], bias[1], len(changed)))

    # Sinks whose cones read new registers have changed even where no
    # random round reaches the difference
    support_new = Support(new, library, set(added))
    support_base = Support(base, library, set(added))
    for sink, net in new_sinks.items():
        if sink in base_sinks and support_new.value(net) != support_base.value(base_sinks[sink]):
            changed.add(sink)
    say("%d sinks differ in function or support" % len(changed))

    for sink in sorted(base_sinks):
        if sink not in new_sinks:
            raise SystemExit("eco_cones: %s is in the database only" % sink)

    # Targets: every pin of a new register, and changed sinks
    targets = []
    for name in added:
        master, connections = new.cells[name]
        for pin in sink_pins(master, library):
            if pin in connections:
                targets.append((name, pin, connections[pin]))
    for sink in sorted(changed):
        if sink.startswith("port:"):
            targets.append((sink, None, new_sinks[sink]))
        else:
            name, pin = sink.rsplit("/", 1)
            targets.append((name, pin, new_sinks[sink]))

    # Nets of the database by function and support, for reuse
    reuse = defaultdict(list)
    for net, values in signatures_base.items():
        if active(values):
            reuse[(tuple(values), support_base.value(net))].append(net)

    edits = Edits(arguments.prefix)
    copied = {}
    created_nets = {}
    places = def_places(arguments.def_file) if arguments.def_file else {}
    always_on = def_always_on(arguments.def_file) if arguments.def_file else set()
    say("%d cells of the database are always on" % len(always_on))
    anchors = dict(anchor.split("=", 1) for anchor in arguments.anchor)

    def domain(name):
        return name.split("/")[0]

    base_driver = {}
    base_loads = defaultdict(int)
    for name, (master, connections) in base.cells.items():
        outputs = library[master].outputs
        for pin, net in connections.items():
            if pin in outputs:
                base_driver[net] = name
            else:
                base_loads[net] += 1
    base_port_nets = {net for net, _ in base.ports.values()}
    base_load_cells = defaultdict(list)
    for name, (master, connections) in base.cells.items():
        for pin, net in connections.items():
            if pin in library[master].inputs:
                base_load_cells[net].append(name)
    full_new = Support(new, library, None)
    full_base = Support(base, library, None)

    def anchor_of(name):
        """Where a new cell will lie: the centre of the database cells of its
        module, or of the module that --anchor names for it"""
        path = name.rsplit("/", 1)[0]
        for pattern, target in anchors.items():
            if path.startswith(pattern):
                path = target + path[len(pattern):]
        while path:
            if path in module_centres:
                return module_centres[path]
            path = path.rsplit("/", 1)[0] if "/" in path else ""
        return None

    module_centres = {}
    sums = defaultdict(lambda: [0, 0, 0])
    for name, (x, y) in places.items():
        path = name
        while "/" in path:
            path = path.rsplit("/", 1)[0]
            entry = sums[path]
            entry[0] += x
            entry[1] += y
            entry[2] += 1
    for path, (x, y, count) in sums.items():
        module_centres[path] = (x / count, y / count)

    def choose(candidates, consumer, root=False):
        """The reusable database net for a consumer: never one driven from
        the switched domain into the always-on one, then one whose driver has
        room for a load, then the nearest driver. With root, the net at the
        head of a buffered tree, so that a new tree can branch off there."""
        anchor = anchor_of(consumer)
        best = None
        if root:
            heads = [net for net in candidates if base_driver.get(net) is not None
                     and not is_buffer(base.cells[base_driver[net]][0])]
            candidates = heads or candidates
        for net in candidates:
            driver = base_driver.get(net)
            if driver is None:
                if net not in base_port_nets:
                    continue
                distance = 0
                full = 0
            else:
                if domain(consumer) == "u_aon" and driver not in always_on:
                    continue
                full = 1 if base_loads[net] >= FANOUT else 0
                place = places.get(driver)
                if anchor and place:
                    distance = abs(place[0] - anchor[0]) + abs(place[1] - anchor[1])
                else:
                    distance = 1e12 - common_prefix(driver, consumer)
            key = (full, distance)
            if best is None or key < best[0]:
                best = (key, net)
        if best is not None:
            base_loads[best[1]] += 1
        return None if best is None else best[1]

    new_driver = {}
    for name, (master, connections) in new.cells.items():
        for pin in library[master].outputs:
            if pin in connections:
                new_driver[connections[pin]] = (name, pin)

    def is_buffer(master):
        cell = library[master]
        return len(cell.inputs) == 1 and all(function == cell.inputs[0] for function in cell.outputs.values())

    def kept(name):
        """A cell that both netlists name alike: a register, a macro or a
        cell that the RTL instantiates, such as a clamp"""
        if name not in base.cells:
            return False
        master = library[new.cells[name][0]]
        return master.sequential or master.macro or not re.search(r"/_\d+_$", name)

    def copies(net):
        """A net of the database and the nets that buffers copy it to"""
        found = [net]
        queue = [net]
        while queue:
            current = queue.pop()
            for name in base_load_cells.get(current, ()):
                master, connections = base.cells[name]
                if is_buffer(master):
                    for pin in library[master].outputs:
                        if pin in connections and connections[pin] not in found:
                            found.append(connections[pin])
                            queue.append(connections[pin])
        return found

    def net_for(net, consumer, root=False):
        """Database net or new net that carries the new netlist's net.
        Outputs of registers, macros, instantiated cells and input ports are
        found by name. Other nets are reused where a net of the database
        has the same values in every random round and reads no leaf that the
        new one does not. The register file's cones are copied whole down to
        registers, ports and clamps: its address decodes differ from those
        of release 1.0 at single addresses, which random values seldom
        reach."""
        if net in new.constants.values():
            return ("tie", 1 if net == new.constants[1] else 0)
        driver = new_driver.get(net)
        if driver is not None and driver[0] in added:
            return ("new", new_net_name(net))
        if driver is None:
            port = new.port_of_net.get(net)
            if port is None or port not in base.ports:
                raise SystemExit("eco_cones: net %s has no driver and no port in the database" % new.names[net])
            candidates = copies(base.ports[port][0])
            inner = [candidate for candidate in candidates if candidate not in base_port_nets]
            return ("base", base.names[choose(inner or candidates, consumer, root)])
        name, pin = driver
        if kept(name):
            base_net = base.cells[name][1].get(pin)
            if base_net is None:
                raise SystemExit("eco_cones: %s/%s is not connected in the database" % (name, pin))
            chosen = choose(copies(base_net), consumer, root)
            if chosen is None:
                raise SystemExit("eco_cones: %s/%s cannot serve %s" % (name, pin, consumer))
            return ("base", base.names[chosen])
        master = library[new.cells[name][0]]
        if master.sequential or master.macro:
            raise SystemExit("eco_cones: output %s/%s has no match in the database" % (name, pin))
        whole = domain(consumer) == "u_aon" and not root
        if active(signatures_new[net]) and not whole:
            candidates = [candidate for candidate in
                          reuse.get((tuple(signatures_new[net]), support_new.value(net)), [])
                          if full_base.value(candidate) & ~full_new.value(net) == 0]
            chosen = choose(candidates, consumer, root)
            if chosen is not None:
                return ("base", base.names[chosen])
        copy_cell(name)
        return ("new", new_net_name(net))

    def new_net_name(net):
        if net not in created_nets:
            created_nets[net] = edits.net(new.names[net])
        return created_nets[net]

    def copy_cell(name):
        if name in copied:
            return
        master, connections = new.cells[name]
        copied[name] = edits.cell(name, master, registered=False)
        for pin in library[master].outputs:
            if pin in connections:
                edits.connect(copied[name], pin, ("new", new_net_name(connections[pin])))
        for pin in library[master].inputs:
            if pin in connections:
                edits.connect(copied[name], pin, net_for(connections[pin], name))

    # New registers keep their names; their outputs are new nets. A clock
    # pin names only its tree: the layout gives it a leaf of its own.
    for name in added:
        master, connections = new.cells[name]
        edits.cell(name, master, registered=True)
        for pin in library[master].outputs:
            if pin in connections:
                edits.connect(name, pin, ("new", new_net_name(connections[pin])))
    clock_pins = ("CLK",)
    for name, pin, net in targets:
        if name.startswith("port:"):
            edits.port(name[5:], net_for(net, "u_aon/port"))
        elif pin in clock_pins:
            if name not in added:
                raise SystemExit("eco_cones: the clock of %s changed" % name)
            # the tree's root: the net of a clock gate's output or a port
            candidates = reuse.get((tuple(signatures_new[net]), support_new.value(net)), [])
            roots = [candidate for candidate in candidates
                     if candidate in base_port_nets
                     or (candidate in base_driver and library[base.cells[base_driver[candidate]][0]].sequential)]
            if len(roots) != 1:
                raise SystemExit("eco_cones: the clock of %s has %d roots in the database" % (name, len(roots)))
            edits.clock(name, pin, base.names[roots[0]])
        elif name in added:
            # the resets of new registers branch off at the head of their
            # tree, which keeps the loads of the tree of release 1.0
            edits.connect(name, pin, net_for(net, name, root=pin in RESET_PINS))
        else:
            edits.reconnect(name, pin, net_for(net, name))

    # A new register's output that the database already computes: loads of
    # the database that need it are among the changed sinks, so nothing else
    # joins it
    edits.write(arguments.edits)

    with open(arguments.report, "w") as report:
        report.write("registers new %d\n" % len(added))
        for name in added:
            report.write("new %s %s\n" % (name, new.cells[name][0]))
        report.write("registers dropped %d\n" % len(dropped))
        for name in dropped:
            report.write("dropped %s\n" % name)
        report.write("sinks changed %d\n" % len(changed))
        for sink in sorted(changed):
            report.write("changed %s\n" % sink)
        report.write("cells copied %d\n" % len(copied))
        by_master = defaultdict(int)
        for name in copied:
            by_master[new.cells[name][0]] += 1
        for master in sorted(by_master):
            report.write("copied %s %d\n" % (master, by_master[master]))
    say("%d sinks changed, %d registers new, %d cells copied, %d nets made"
        % (len(changed), len(added), len(copied), len(created_nets)))


def active(values):
    """Whether a net took each value often enough in the random rounds for
    its values to identify it. A net that is nearly always 0 or 1, such as
    an address decode, may match another that differs where no round
    reached; such a net is copied, not reused."""
    minority = sum(min(bin(value).count("1"), PATTERNS - bin(value).count("1")) for value in values)
    return minority >= ACTIVITY


def common_prefix(a, b):
    a = a.split("/")[:-1]
    b = b.split("/")[:-1]
    count = 0
    for x, y in zip(a, b):
        if x != y:
            break
        count += 1
    return count


def def_always_on(path):
    """Members of the always-on groups of a DEF"""
    members = set()
    text = open(path).read()
    start = text.find("\nGROUPS")
    if start < 0:
        return members
    end = text.find("END GROUPS", start)
    for group in text[start:end].split("\n    - ")[1:]:
        words = group.replace(";", " ").split()
        if words and words[0].startswith("aon_"):
            members.update(word for word in words[1:] if not word.startswith("+"))
    return members


def def_places(path):
    places = {}
    inside = False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                places[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    return places


class Edits:
    """The edit list, one Tcl list a line"""

    def __init__(self, prefix):
        self.prefix = prefix
        self.lines = []
        self.count = 0
        self.nets = 0

    def cell(self, name, master, registered):
        if registered:
            new_name = name
        else:
            self.count += 1
            path = name.rsplit("/", 1)[0] + "/" if "/" in name else ""
            new_name = "%s%scell%d" % (path, self.prefix, self.count)
        self.lines.append(["cell", new_name, master])
        return new_name

    def net(self, name):
        self.nets += 1
        path = name.rsplit("/", 1)[0] + "/" if "/" in name else ""
        new_name = "%s%snet%d" % (path, self.prefix, self.nets)
        self.lines.append(["net", new_name])
        return new_name

    def connect(self, inst, pin, target):
        self.lines.append(["connect", inst, pin] + list(target))

    def reconnect(self, inst, pin, target):
        self.lines.append(["reconnect", inst, pin] + list(target))

    def clock(self, inst, pin, net):
        self.lines.append(["clock", inst, pin, net])

    def port(self, port, target):
        self.lines.append(["port", port] + list(target))

    def write(self, path):
        def quote(word):
            word = str(word)
            return "{" + word + "}"
        with open(path, "w") as file:
            file.write("# Edit list of the functional ECO, written by scripts/eco_cones.py\n")
            for line in self.lines:
                file.write(" ".join(quote(word) for word in line) + "\n")


if __name__ == "__main__":
    main()

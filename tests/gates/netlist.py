# Gate netlist reader

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]|\d+)
  | (?P<word>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<directive>`[A-Za-z_]+[^\n]*)
  | (?P<symbol>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
TYPE_WORDS = ("wire", "logic", "reg", "signed", "unsigned", "tri", "supply0", "supply1", "wand", "wor")


class NetlistError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "start", "end")

    def __init__(self, kind, text, start, end):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "line_comment", "block_comment", "attribute", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "word"
        tokens.append(Token(kind, value, match.start(), match.end()))
    return tokens


def constant_bits(text):
    """Bits of a sized or unsized constant, most significant first."""
    if text.startswith("'") and len(text) == 2:
        return [text[1].lower()]
    if "'" not in text:
        value = int(text)
        return list(format(value, "032b"))
    size_text, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = int(size_text) if size_text else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    bits = []
    if per_digit is None:
        bits = list(format(int(digits), "b"))
    else:
        for digit in digits:
            if digit in "xz?":
                bits.extend(["z" if digit in "z?" else "x"] * per_digit)
            else:
                bits.extend(format(int(digit, 16), "0%db" % per_digit))
    if len(bits) < width:
        fill = bits[0] if bits and bits[0] in "xz" else "0"
        bits = [fill] * (width - len(bits)) + bits
    return bits[-width:]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.nets = {}          # name -> (kind, msb, lsb); msb None for a scalar
        self.instances = []     # Instance
        self.assigns = []       # (lhs bits, rhs bits)

    def bits_of(self, name):
        kind, msb, lsb = self.nets[name]
        if msb is None:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Instance:
    __slots__ = ("cell", "name", "connections", "spans")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = {}   # pin -> list of bit references, most significant first
        self.spans = {}         # pin -> (start, end) of its expression in the source text


class Parser:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.tokens = tokenize(text)
        self.position = 0

    def fail(self, message):
        token = self.peek()
        line = self.text.count("\n", 0, token.start) + 1 if token else "end"
        raise NetlistError("%s:%s: %s" % (self.path, line, message))

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token.text != expected:
            self.fail("expected '%s', found '%s'" % (expected, token.text))
        self.position += 1
        return token

    def skip_to(self, text):
        while self.peek() is not None and self.peek().text != text:
            self.position += 1
        self.take(text)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            token = self.take()
            if token.text in ("module", "macromodule"):
                module = self.module()
                modules[module.name] = module
            elif token.text == "primitive":
                self.skip_to("endprimitive")
        return modules

    def range(self):
        self.take("[")
        msb = int(self.take().text)
        self.take(":")
        lsb = int(self.take().text)
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take().text)
        if self.peek().text == "#":
            self.take("#")
            self.skip_balanced()
        if self.peek().text == "(":
            self.take("(")
            self.header(module)
        self.take(";")
        while True:
            token = self.peek()
            if token is None:
                self.fail("missing endmodule")
            word = token.text
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS or word in TYPE_WORDS:
                self.declaration(module)
            elif word == "assign":
                self.take()
                self.assignment(module)
            elif word in ("specify", "table", "function", "task", "generate", "initial", "always",
                          "always_ff", "always_comb", "parameter", "localparam", "specparam",
                          "timeunit", "timeprecision", "supply0", "supply1", "genvar", "integer",
                          "real", "time", "event", "string", "int", "bit", "byte", "typedef", "import",
                          "for", "if", "begin"):
                self.fail("'%s' is not structural netlist text" % word)
            elif token.kind == "word":
                self.instance(module)
            elif word == ";":
                self.take()
            else:
                self.fail("unexpected '%s'" % word)

    def skip_balanced(self):
        depth = 0
        while True:
            token = self.take()
            if token.text == "(":
                depth += 1
            elif token.text == ")":
                depth -= 1
                if depth == 0:
                    return

    def header(self, module):
        direction = None
        width = (None, None)
        while True:
            token = self.take()
            if token.text == ")":
                return
            if token.text == ",":
                continue
            if token.text in DIRECTIONS:
                direction = token.text
                width = (None, None)
                continue
            if token.text in TYPE_WORDS:
                continue
            if token.text == "[":
                self.position -= 1
                width = self.range()
                continue
            module.ports.append(token.text)
            if direction is not None:
                module.nets[token.text] = (direction, width[0], width[1])

    def declaration(self, module):
        kind = self.take().text
        width = (None, None)
        while self.peek().text in TYPE_WORDS:
            self.take()
        if self.peek().text == "[":
            width = self.range()
        while True:
            name = self.take().text
            if kind in DIRECTIONS or name not in module.nets:
                module.nets[name] = (kind, width[0], width[1])
            token = self.take()
            if token.text == ";":
                return
            if token.text == "=":
                self.fail("net declaration assignments are not read")
            if token.text != ",":
                self.fail("unexpected '%s' in a declaration" % token.text)

    def expression(self, module):
        """Bit references of an expression, most significant first."""
        token = self.take()
        if token.text == "{":
            if self.peek(1) is not None and self.peek(1).text == "{" and self.peek().kind == "number":
                count = int(self.take().text)
                self.take("{")
                inner = self.concatenation_items(module)
                self.take("}")
                return inner * count
            self.position -= 1
            self.take("{")
            bits = self.concatenation_items(module)
            return bits
        if token.kind == "number":
            return [("const", bit) for bit in constant_bits(token.text)]
        name = token.text
        if name not in module.nets:
            # an undeclared name is an implicit scalar wire
            module.nets[name] = ("wire", None, None)
        if self.peek() is not None and self.peek().text == "[":
            self.take("[")
            high = int(self.take().text)
            if self.peek().text == ":":
                self.take(":")
                low = int(self.take().text)
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return module.bits_of(name)

    def concatenation_items(self, module):
        bits = []
        while True:
            bits.extend(self.expression(module))
            token = self.take()
            if token.text == "}":
                return bits
            if token.text != ",":
                self.fail("unexpected '%s' in a concatenation" % token.text)

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                right = ([("const", "0")] * len(left) + right)[-len(left):]
            module.assigns.append((left, right))
            token = self.take()
            if token.text == ";":
                return
            if token.text != ",":
                self.fail("unexpected '%s' in an assignment" % token.text)

    def instance(self, module):
        cell = self.take().text
        if self.peek().text == "#":
            self.take("#")
            self.skip_balanced()
        instance = Instance(cell, self.take().text)
        if self.peek().text == "[":
            self.fail("instance arrays are not read")
        self.take("(")
        if self.peek().text != ")":
            while True:
                if self.take().text != ".":
                    self.fail("only named connections are read")
                pin = self.take().text
                self.take("(")
                if self.peek().text == ")":
                    start = self.peek().start
                    instance.connections[pin] = []
                    instance.spans[pin] = (start, start)
                else:
                    start = self.peek().start
                    instance.connections[pin] = self.expression(module)
                    instance.spans[pin] = (start, self.tokens[self.position - 1].end)
                self.take(")")
                if self.peek().text == ",":
                    self.take(",")
                    continue
                break
        self.take(")")
        self.take(";")
        module.instances.append(instance)


class CellInfo:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> (direction, width)
        self.order = []
        self.sequential = False


def read_cell_models(paths):
    """Pin directions and widths of leaf cells, from behavioural or kit models."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        tokens = tokenize(text)
        index = 0
        while index < len(tokens):
            if tokens[index].text not in ("module", "macromodule"):
                index += 1
                continue
            info = CellInfo(tokens[index + 1].text)
            index += 2
            direction = None
            width = 1
            while index < len(tokens) and tokens[index].text != "endmodule":
                word = tokens[index].text
                if word in DIRECTIONS:
                    direction = word
                    width = 1
                elif word in (";", ")"):
                    direction = None
                elif direction is not None and word == "[":
                    msb = int(tokens[index + 1].text)
                    lsb = int(tokens[index + 3].text)
                    width = abs(msb - lsb) + 1
                    index += 4
                elif direction is not None and tokens[index].kind == "word" and word not in TYPE_WORDS:
                    if word not in info.pins:
                        info.order.append(word)
                    info.pins[word] = (direction, width)
                elif word == "notifier":
                    info.sequential = True
                index += 1
            cells[info.name] = info
    return cells


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).parse(), text


class Leaf:
    __slots__ = ("path", "cell", "pins", "module", "instance")

    def __init__(self, path, cell, module, instance):
        self.path = path            # tuple of instance names from the top
        self.cell = cell
        self.pins = {}              # (pin, bit) -> net id or constant string
        self.module = module
        self.instance = instance

    def name(self):
        return ".".join(self.path)


class Design:
    """The netlist flattened from its top, nets joined across the hierarchy."""

    def __init__(self, modules, cells, top):
        if top not in modules:
            raise NetlistError("top module %s not in the netlist" % top)
        self.modules = modules
        self.cells = cells
        self.top = top
        self.parent = []
        self.names = []             # net id -> list of (instance path, local bit)
        self.constant = {}          # net id -> '0' or '1' where tied by text
        self.leaves = []
        self.missing = set()
        self.elaborate(modules[top], (), {})
        self.constant = {self.find(net): value for net, value in self.constant.items()}
        self.drivers = {}
        self.loads = {}
        for leaf in self.leaves:
            info = cells[leaf.cell]
            for (pin, bit), net in leaf.pins.items():
                if isinstance(net, str):
                    continue
                root = self.find(net)
                direction = info.pins[pin][0]
                table = self.drivers if direction == "output" else self.loads
                table.setdefault(root, []).append((leaf, pin, bit))
        if self.missing:
            raise NetlistError("cells without a model: %s" % ", ".join(sorted(self.missing)))

    def find(self, net):
        parent = self.parent
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first
            self.names[first].extend(self.names[second])

    def new_net(self, path, bit):
        net = len(self.parent)
        self.parent.append(net)
        self.names.append([(path, bit)])
        return net

    def elaborate(self, module, path, port_nets):
        local = dict(port_nets)
        for name in module.nets:
            for bit in module.bits_of(name):
                if bit in local:
                    self.names[self.find(local[bit])].append((path, bit))
                else:
                    local[bit] = self.new_net(path, bit)

        def net_of(reference):
            if reference[0] == "const":
                return reference[1]
            if reference not in local:
                local[reference] = self.new_net(path, reference)
            return local[reference]

        for left, right in module.assigns:
            for target, source in zip(left, right):
                target_net = net_of(target)
                source_net = net_of(source)
                if isinstance(source_net, str):
                    self.constant[self.find(target_net)] = source_net
                else:
                    self.join(source_net, target_net)

        for instance in module.instances:
            child_path = path + (instance.name,)
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                child_ports = {}
                for pin, references in instance.connections.items():
                    if pin not in child.nets:
                        raise NetlistError("%s has no port %s" % (child.name, pin))
                    pin_bits = child.bits_of(pin)
                    for pin_bit, reference in zip(pin_bits[::-1], references[::-1]):
                        net = net_of(reference)
                        if isinstance(net, str):
                            tied = self.new_net(child_path, pin_bit)
                            self.constant[tied] = net
                            net = tied
                        child_ports[pin_bit] = net
                self.elaborate(child, child_path, child_ports)
                continue
            info = self.cells.get(instance.cell)
            if info is None:
                self.missing.add(instance.cell)
                continue
            leaf = Leaf(child_path, instance.cell, module, instance)
            for pin, references in instance.connections.items():
                if pin not in info.pins:
                    raise NetlistError("%s %s has no pin %s" % (instance.cell, instance.name, pin))
                width = info.pins[pin][1]
                for bit, reference in enumerate(references[::-1]):
                    leaf.pins[(pin, bit if width > 1 else None)] = net_of(reference)
            self.leaves.append(leaf)

    def top_net(self, port, bit=None):
        if port not in self.modules[self.top].nets:
            raise NetlistError("the top has no port %s" % port)
        return self.net_by_name((), (port, bit))

    def net_by_name(self, path, bit):
        if not hasattr(self, "_by_name"):
            self._by_name = {}
            for net in range(len(self.parent)):
                if self.parent[net] == net:
                    for name in self.names[net]:
                        self._by_name[name] = net
        root = self._by_name.get((path, bit))
        if root is None:
            raise NetlistError("no net %s in %s" % (bit, ".".join(path) or self.top))
        return self.find(root)

    def pin_net(self, leaf, pin, bit=None):
        net = leaf.pins.get((pin, bit))
        if net is None or isinstance(net, str):
            return net
        return self.find(net)

    def driver(self, net):
        """The single leaf pin that drives a net, or None."""
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def direction(self, port):
        return self.modules[self.top].nets[port][0]

    def direction_of(self, name):
        """Direction of a top-level name (path, bit), or None for a wire."""
        path, (net, _) = name
        if path != ():
            return None
        kind = self.modules[self.top].nets.get(net, ("wire",))[0]
        return kind if kind in DIRECTIONS else None


def domain_of(path):
    """Supply domain of a leaf by its place in the hierarchy or its flat name."""
    first = path[0] if path else ""

    # Spares carry the domain of their group in their name, and a spare of
    # the always-on block may be a clamp
    if first.startswith("spare_aon_"):
        return "u_aon"
    if first.startswith("spare_"):
        return "u_eq"
    for domain in ("u_eq", "u_aon"):
        if first == domain:
            return domain
        if first.startswith(domain + "/") or first.startswith(domain + "."):
            return domain
    return "top"


def assign_domains(design, switched="u_eq", always_on="u_aon"):
    """Domain of every leaf, also of the cells that layout adds under no module.

    Such a cell is switched where a switched cell drives one of its inputs,
    since only a clamp may take a switched net onto VDD, or where switched
    cells alone read it, as a clock buffer of the switched flops. Every other
    one is on VDD.
    """
    domains = {}
    open_leaves = []
    for leaf in design.leaves:
        domain = domain_of(leaf.path)
        if domain == "top":
            open_leaves.append(leaf)
        else:
            domains[id(leaf)] = domain

    def pins(leaf, direction):
        info = design.cells[leaf.cell]
        for (pin, _), net in leaf.pins.items():
            if not isinstance(net, str) and info.pins[pin][0] == direction:
                yield design.find(net)

    changed = True
    while changed and open_leaves:
        changed = False
        still_open = []
        for leaf in open_leaves:
            driven_inside = any(domains.get(id(driver[0])) == switched
                                for net in pins(leaf, "input") for driver in design.drivers.get(net, []))
            readers = [load for net in pins(leaf, "output") for load in design.loads.get(net, [])]
            outward = any(port[0] == () for net in pins(leaf, "output") for port in design.names[net]
                          if design.direction_of(port) == "output")
            read_inside = bool(readers) and not outward and all(domains.get(id(load[0])) == switched
                                                                 for load in readers)
            if driven_inside or read_inside:
                domains[id(leaf)] = switched
                changed = True
            else:
                still_open.append(leaf)
        open_leaves = still_open
    for leaf in open_leaves:
        domains[id(leaf)] = always_on
    return domains


def reference(path, bit, top="dut"):
    """Hierarchical reference to a net bit or an instance, for the bench."""
    words = [top]
    for name in path:
        words.append(escape(name))
    if bit is not None:
        name, index = bit
        words.append(escape(name) + ("" if index is None else "[%d]" % index))
    return ".".join(words)


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def load(netlist, models, top):
    modules, text = read_modules(netlist)
    cells = read_cell_models(models)
    return Design(modules, cells, top), text


def progress(message):
    print(message, flush=True)


def replace_spans(text, replacements):
    """Text with each (start, end) span replaced, for netlist copies with a planted fault."""
    result = text
    for (start, end), new in sorted(replacements, reverse=True):
        result = result[:start] + new + result[end:]
    return result

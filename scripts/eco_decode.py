#!/usr/bin/env python3
"""Read-data bits of the ID register, found by simulation of a netlist"""

import argparse
import random
import re
import sys
from collections import defaultdict

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}
WORDS = 1024
DRAWS = 8


def read_functions(liberty):
    text = open(liberty).read()
    functions = {}
    for match in re.finditer(r'\n  cell\s*\(\s*"?(\w+)"?\s*\)', text):
        start = match.end()
        end = text.find("\n  cell", start)
        body = text[start:end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
            expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', expression)
            functions.setdefault(match.group(1), {})[pin.group(1)] = compile(expression, "<lib>", "eval")
    return functions


def read_netlist(path, module=None):
    text = open(path).read()
    if module is not None:
        match = re.search(rf"^module {module}\(.*?^endmodule", text, re.S | re.M)
        if match is None:
            sys.exit(f"eco_decode: FAIL, {path} has no module {module}")
        text = match.group(0)
    cells = {}
    pattern = r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.S | re.M):
        master, name, body = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"eco_decode: FAIL, {path} holds no cells")
    return cells


class Netlist:
    def __init__(self, path, functions, module=None, address="s_axi_araddr[{}]"):
        self.cells = read_netlist(path, module)
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or master.startswith("RM_") and pin.startswith(("A_DOUT", "B_DOUT")):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.size = WORDS * DRAWS
        self.mask = (1 << self.size) - 1
        self.values = {}
        self.forced = {}
        randomizer = random.Random(1)
        self.random = lambda: randomizer.getrandbits(self.size)
        for bit in range(2, 12):
            value = 0
            for word in range(WORDS):
                if word >> (bit - 2) & 1:
                    value |= 1 << word
            pattern = 0
            for draw in range(DRAWS):
                pattern |= value << (draw * WORDS)
            self.values[address.format(bit)] = pattern

    def register(self, stem):
        names = [name for name in self.cells if name.startswith(stem + "$_DFF")]
        if len(names) != 1:
            sys.exit(f"eco_decode: FAIL, {len(names)} registers named {stem}")
        return names[0]

    # Evaluate a net: every register, macro and other port is a random source
    def value(self, net):
        if net in self.values:
            return self.values[net]
        source = self.driver.get(net)
        if source is None:
            self.values[net] = self.random()
            return self.values[net]
        name, pin = source
        master, pins = self.cells[name]
        if "$_DFF" in name or master.startswith("RM_") or master not in self.functions \
                or pin not in self.functions[master]:
            self.values[net] = self.random()
            return self.values[net]
        inputs = {}
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUTS:
                continue
            forced = self.forced.get((name, input_pin))
            inputs[input_pin] = forced if forced is not None else self.value(input_net)
        try:
            self.values[net] = eval(self.functions[master][pin], {}, {"v": inputs}) & self.mask
        except KeyError:
            self.values[net] = self.random()
        return self.values[net]

    def cone(self, net, seen=None):
        seen = set() if seen is None else seen
        source = self.driver.get(net)
        if source is None or net in seen:
            return seen
        name = source[0]
        if "$_DFF" in name or self.cells[name][0].startswith("RM_"):
            return seen
        seen.add(net)
        for pin, input_net in self.cells[name][1].items():
            if pin not in OUTPUTS:
                self.cone(input_net, seen)
        return seen

    def id_value(self, data):
        value = 0
        for bit in range(32):
            bits = self.value(data(bit))
            words = {bits >> (draw * WORDS) & 1 for draw in range(DRAWS)}
            if len(words) != 1:
                sys.exit(f"eco_decode: FAIL, read data bit {bit} of word 0 depends on registers")
            value |= words.pop() << bit
        return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--old", required=True, help="final netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    arguments = parser.parse_args()
    functions = read_functions(arguments.lib)

    # Read the ID of each netlist
    old = Netlist(arguments.old, functions)
    new = Netlist(arguments.new, functions, "bo_regs", "reg_read_word[{}]")
    for bit in range(2, 12):
        new.values[f"reg_read_word[{bit - 2}]"] = new.values.pop(f"reg_read_word[{bit}]")
    old_id = old.id_value(lambda bit: old.cells[old.register(f"u_aon/u_axi/s_axi_rdata[{bit}]")][1]["D"])
    new_id = new.id_value(lambda bit: f"reg_read_data[{bit}]")
    print(f"eco_decode: ID of the layout 0x{old_id:08X}, of the new netlist 0x{new_id:08X}", file=sys.stderr)

    # Find the decode of word 0 in the layout
    word_zero = 0
    for draw in range(DRAWS):
        word_zero |= 1 << (draw * WORDS)
    read_cone = set()
    for bit in range(32):
        old.cone(old.cells[old.register(f"u_aon/u_axi/s_axi_rdata[{bit}]")][1]["D"], read_cone)
    decodes = [net for net in sorted(read_cone) if old.value(net) == word_zero]
    if not decodes:
        sys.exit("eco_decode: FAIL, no net of the layout decodes word 0 alone")
    decode = sorted(decodes, key=lambda net: -len(old.loads[net]))[0]
    print(f"eco_decode: word 0 is decoded on net {decode}", file=sys.stderr)
    print(f"set eco_id_decode {{{decode}}}")

    # Clear each bit by tying low the decode's pin in its cone, or set it
    cleared, set_bits = [], []
    for bit in range(32):
        change = (old_id ^ new_id) >> bit & 1
        if not change:
            continue
        register = old.register(f"u_aon/u_axi/s_axi_rdata[{bit}]")
        data = old.cells[register][1]["D"]
        before = old.value(data)
        if new_id >> bit & 1:
            set_bits.append(f"{{{register}}} {{{data}}}")
            print(f"eco_decode: bit {bit} is set: OR of {data} with {decode}", file=sys.stderr)
            continue
        cone = old.cone(data)
        found = None
        for name, pin in old.loads[decode]:
            if old.driver.get(old.cells[name][1].get("Y", old.cells[name][1].get("X"))) is None:
                continue
            output = old.cells[name][1].get("Y", old.cells[name][1].get("X"))
            if output not in cone:
                continue
            trial = Netlist.__new__(Netlist)
            trial.__dict__.update(old.__dict__)
            trial.values = {key: value for key, value in old.values.items() if key not in cone}
            trial.forced = {(name, pin): 0}
            if trial.value(data) == before & ~word_zero & old.mask:
                found = (name, pin)
                break
        if found is None:
            sys.exit(f"eco_decode: FAIL, no pin of {decode} clears bit {bit} of word 0 alone")
        cleared.append(f"{{{found[0]}}} {found[1]}")
        print(f"eco_decode: bit {bit} is cleared by tying {found[0]}/{found[1]} low", file=sys.stderr)
    print(f"set eco_id_cleared {{{' '.join(cleared)}}}")
    print(f"set eco_id_set {{{' '.join(set_bits)}}}")


if __name__ == "__main__":
    main()

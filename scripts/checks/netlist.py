"""Reader of the structural Verilog that the layout flow writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[.(){}\[\]:,=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # port: (direction, [bits, MSB first])
        self.ranges = {}      # vector name: (msb, lsb)
        self.instances = {}   # instance: (cell, {pin: [bits]})
        self.aliases = {}     # bit: bit it is assigned from

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]

    def net(self, bit):
        seen = set()
        while bit in self.aliases and bit not in seen:
            seen.add(bit)
            bit = self.aliases[bit]
        return bit


def constant_bits(token):
    width, value = token.split("'")
    return ["1'b?"] * int(width)


def expression(tokens, at, module):
    """Bits of the expression at tokens[at], MSB first, and the index after it."""
    token = tokens[at]
    if token == "{":
        bits, at = [], at + 1
        while tokens[at] != "}":
            part, at = expression(tokens, at, module)
            bits += part
            if tokens[at] == ",":
                at += 1
        return bits, at + 1
    if "'" in token:
        return constant_bits(token), at + 1
    name, at = token, at + 1
    if at < len(tokens) and tokens[at] == "[":
        high = int(tokens[at + 1])
        if tokens[at + 2] == ":":
            low = int(tokens[at + 3])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, i) for i in range(high, low + step, step)], at + 5
        return ["%s[%d]" % (name, high)], at + 3
    return module.bits(name), at


def read(paths):
    """Modules of the given files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        module = None
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            while tokens and tokens[0] == "endmodule":
                modules[module.name] = module
                module, tokens = None, tokens[1:]
            if not tokens:
                continue
            head = tokens[0]
            if head == "module":
                module = Module(tokens[1])
            elif head in ("input", "output", "inout", "wire"):
                declare(module, tokens)
            elif head == "assign":
                left, at = expression(tokens, 1, module)
                right, _ = expression(tokens, at + 1, module)
                for target, source in zip(left, right):
                    module.aliases[target] = source
            else:
                instance(module, tokens)
        if module is not None:
            raise ValueError("%s: module %s has no endmodule" % (path, module.name))
    for module in modules.values():
        for name, (direction, bits) in module.ports.items():
            module.ports[name] = (direction, module.bits(name))
    return modules


def declare(module, tokens):
    at, span = 1, None
    if tokens[at] == "[":
        span = (int(tokens[at + 1]), int(tokens[at + 3]))
        at += 5
    for name in tokens[at:]:
        if name == ",":
            continue
        if span:
            module.ranges[name] = span
        if tokens[0] != "wire":
            module.ports[name] = (tokens[0], None)


def instance(module, tokens):
    cell, at = tokens[0], 1
    if tokens[at] == "#":
        depth, at = 0, at + 1
        while True:
            depth += {"(": 1, ")": -1}.get(tokens[at], 0)
            at += 1
            if depth == 0:
                break
    name = tokens[at]
    if tokens[at + 1] != "(":
        raise ValueError("unparsed statement in %s: %s" % (module.name, " ".join(tokens[:8])))
    pins, at = {}, at + 2
    while tokens[at] != ")":
        if tokens[at] == ",":
            at += 1
            continue
        if tokens[at] != ".":
            raise ValueError("%s %s: positional connections are not read" % (module.name, name))
        pin = tokens[at + 1]
        at += 3
        if tokens[at] == ")":
            pins[pin] = []
        else:
            pins[pin], at = expression(tokens, at, module)
        at += 1
    module.instances[name] = (cell, pins)


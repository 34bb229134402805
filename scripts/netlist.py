# Gate-level netlist reader

import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        low, high = self.width.get(name, (None, None))
        if low is None:
            return [name]
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token.rstrip() if not token.startswith("\\") else token[1:] for token in TOKEN.findall(text)]


def constant_bits(token):
    size, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in reversed(bits)]


def expression_bits(module, tokens):
    """Bits of a connection, least significant first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        parts, depth, current = [], 0, []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                parts.append(current)
                current = []
                continue
            depth += token == "{"
            depth -= token == "}"
            current.append(token)
        parts.append(current)
        bits = []
        for part in reversed(parts):
            bits.extend(expression_bits(module, part))
        return bits
    if "'" in tokens[0]:
        return constant_bits(tokens[0])
    name = tokens[0]
    if len(tokens) == 1:
        return module.bits(name)
    if tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and tokens[3] == ":":
        high, low = int(tokens[2]), int(tokens[4])
        step = 1 if high >= low else -1
        return [f"{name}[{index}]" for index in range(low, high + step, step)]
    raise NetlistError(f"cannot read connection {' '.join(tokens)} in {module.name}")


def read(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            tokens = tokenize(handle.read())
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            position = read_module(tokens, position + 1, modules)
    return modules


def read_module(tokens, position, modules):
    module = Module(tokens[position])
    modules[module.name] = module
    end = tokens.index(";", position)
    module.ports = [token for token in tokens[position + 1:end] if token not in "(),"]
    position = end + 1
    while tokens[position] != "endmodule":
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire"):
            rest = statement[1:]
            span = (None, None)
            if rest[0] == "[":
                span = (int(rest[3]), int(rest[1]))
                rest = rest[5:]
            for name in (token for token in rest if token != ","):
                module.width[name] = span
                if keyword != "wire":
                    module.direction[name] = keyword
        elif keyword == "assign":
            equal = statement.index("=")
            left = expression_bits(module, statement[1:equal])
            right = expression_bits(module, statement[equal + 1:])
            module.assigns.extend(zip(left, right))
        elif len(statement) > 2 and statement[2] == "(":
            pins = {}
            index = 3
            while index < len(statement) - 1:
                if statement[index] == ".":
                    pin = statement[index + 1]
                    depth, start = 0, index + 2
                    index = start
                    while True:
                        depth += statement[index] == "("
                        depth -= statement[index] == ")"
                        if depth == 0:
                            break
                        index += 1
                    pins[pin] = expression_bits(module, statement[start + 1:index])
                index += 1
            module.instances.append(Instance(statement[0], statement[1], pins))
        else:
            raise NetlistError(f"cannot read statement {' '.join(statement[:6])} in {module.name}")
    return position + 1


def drivers(module, modules):
    """Map each driven net bit to (instance or None, pin, bit index)."""
    result = {}
    for left, right in module.assigns:
        result[left] = ("assign", right, 0)
    for instance in module.instances:
        child = modules.get(instance.cell)
        for pin, bits in instance.pins.items():
            if child is not None:
                is_output = child.direction.get(pin) == "output"
            else:
                is_output = pin in OUTPUT_PINS
            if is_output:
                for index, bit in enumerate(bits):
                    result[bit] = (instance, pin, index)
    return result

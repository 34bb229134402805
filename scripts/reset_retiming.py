#!/usr/bin/env python3
# Foreign reset retiming

import argparse
import gzip
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

SHOWN = 5


class CheckError(Exception):
    pass


def say(text):
    print(f"reset-retiming: {text}", flush=True)


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.next_state = None
        self.kind = "combinational"
        self.unsupported = []
        self.inputs = []
        self.outputs = []

    def finish(self):
        self.inputs = [pin for pin, direction in self.pins.items() if direction == "input"]
        self.outputs = [pin for pin, direction in self.pins.items() if direction == "output"]

        # A cell with a clock pin and no state model is a hard macro, such as a partition
        if self.kind == "combinational" and self.clock_pins:
            self.kind = "macro"


GROUP = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*(\"[^\"]*\"?|[^;{}]*)")
SEQUENTIAL = {"ff": "flop", "ff_bank": "flop", "latch": "latch", "latch_bank": "latch", "statetable": "state",
              "memory": "macro"}


def names_in(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", text))


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    bus_types = {}
    stack = []
    cell = None
    in_comment = False
    with opener(path, "rt") as handle:
        for line in handle:
            if in_comment:
                if "*/" not in line:
                    continue
                line = line.split("*/", 1)[1]
                in_comment = False
            if "/*" in line:
                line = re.sub(r"/\*.*?\*/", " ", line)
                if "/*" in line:
                    line, in_comment = line.split("/*", 1)[0], True
            if "{" not in line and "}" not in line and ":" not in line:
                continue
            for match in GROUP.finditer(line):
                group, arguments, close, attribute, value = match.groups()
                if group:
                    names = [name.strip().strip('"') for name in arguments.split(",") if name.strip()]
                    stack.append((group, names))
                    if group == "cell" and len(stack) == 2:
                        cell = Cell(names[0])
                        cells[cell.name] = cell
                    elif cell and group in SEQUENTIAL and len(stack) == 3:
                        if cell.kind in ("combinational", "state"):
                            cell.kind = SEQUENTIAL[group]
                    elif cell and group == "bundle":
                        cell.unsupported.append(f"bundle {names[0]}")
                    continue
                if close:
                    if not stack:
                        raise CheckError(f"{path}: unbalanced braces")
                    group, names = stack.pop()
                    if group == "cell" and len(stack) == 1:
                        cell.finish()
                        cell = None
                    continue
                value = value.strip().strip('"').strip()
                if not stack:
                    continue
                group, names = stack[-1]
                kinds = [entry[0] for entry in stack]
                if "test_cell" in kinds:
                    continue
                if group == "type" and attribute in ("bit_from", "bit_to"):
                    bus_types.setdefault(names[0], {})[attribute] = int(value)
                if cell is None:
                    continue
                if group == "cell" and attribute == "clock_gating_integrated_cell":
                    cell.kind = "clock_gate"
                elif group in ("pin", "bus") and kinds[-2] in ("cell", "bus"):
                    for name in names:
                        if attribute == "direction":
                            cell.pins[name] = value
                        elif attribute == "function":
                            cell.functions[name] = value
                        elif attribute in ("clock", "clock_gate_clock_pin") and value == "true":
                            cell.clock_pins.add(name)
                        elif attribute == "bus_type" and value not in bus_types:
                            cell.unsupported.append(f"bus {name} of unknown type {value}")
                elif group in ("ff", "ff_bank", "latch", "latch_bank"):
                    if attribute in ("clocked_on", "enable"):
                        cell.clock_pins |= names_in(value)
                    elif attribute in ("clear", "preset"):
                        cell.async_pins |= names_in(value)
                    elif attribute in ("next_state", "data_in"):
                        cell.next_state = value
    if stack:
        raise CheckError(f"{path}: file ends inside a {stack[-1][0]} group")


# Liberty expressions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


# Compile a Liberty function into Python
def compile_expression(text):
    tokens = EXPRESSION_TOKEN.findall(text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"cannot read the expression {text!r}")
    variables = []
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            inner = either()
            if take() != ")":
                raise CheckError(f"unbalanced expression {text!r}")
            result = f"({inner})"
        elif token == "!":
            result = f"(1 ^ {primary()})"
        elif token in ("0", "1"):
            result = token
        elif re.match(r"[A-Za-z_]", token):
            if token not in variables:
                variables.append(token)
            result = f"v{variables.index(token)}"
        else:
            raise CheckError(f"cannot read the expression {text!r}")
        while peek() == "'":
            take()
            result = f"(1 ^ {result})"
        return result

    def both():
        result = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    body = either()
    if position != len(tokens):
        raise CheckError(f"cannot read the expression {text!r}")
    arguments = ", ".join(f"v{index}" for index in range(len(variables)))
    return variables, eval(f"lambda {arguments}: {body}")


class Functions:
    def __init__(self):
        self.compiled = {}
        self.depends = {}

    def compile(self, text):
        if text not in self.compiled:
            self.compiled[text] = compile_expression(text)
        return self.compiled[text]

    def depends_on(self, text, pin, constants):
        key = (text, pin, tuple(sorted(constants.items())))
        if key not in self.depends:
            variables, function = self.compile(text)
            result = False
            if pin in variables:
                free = [name for name in variables if name != pin and name not in constants]
                for values in itertools.product((0, 1), repeat=len(free)):
                    setting = dict(zip(free, values))
                    setting.update(constants)
                    setting[pin] = 0
                    low = function(*(setting[name] for name in variables))
                    setting[pin] = 1
                    if low != function(*(setting[name] for name in variables)):
                        result = True
                        break
            self.depends[key] = result
        return self.depends[key]

    # Tell buffers and inverters by their function
    def single(self, cell):
        if cell.kind != "combinational" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        text = cell.functions.get(cell.outputs[0])
        if text is None:
            return None
        variables, function = self.compile(text)
        if variables != cell.inputs:
            return None
        table = (function(0), function(1))
        return {(0, 1): "buffer", (1, 0): "inverter"}.get(table)


# Netlist statements

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1",
            "parameter", "localparam", "always", "initial", "begin", "end", "generate", "endgenerate"}
PUNCTUATION = set("()[]{},;:.=#@!~&|^+-*/<>?'\"")


def is_name(token):
    return token not in KEYWORDS and token not in PUNCTUATION and not re.fullmatch(r"\d+|\d*'.*", token)


# Match every statement against the gate-level forms before the netlist is read. The shared
# reader passes over tokens that it does not expect, such as a stray keyword or positional pins.
def validate(tokens):
    position = 0

    def expect(condition, what):
        if not condition:
            context = " ".join(tokens[max(0, position - 6):position + 6])
            raise CheckError(f"netlist not read: expected {what} near '{context}'")

    def take():
        nonlocal position
        expect(position < len(tokens), "more text")
        position += 1
        return tokens[position - 1]

    def name():
        expect(position < len(tokens) and is_name(tokens[position]), "a name")
        return take()

    def number():
        expect(position < len(tokens) and tokens[position].isdigit(), "a number")
        return take()

    def expression():
        if tokens[position] == "{":
            take()
            expression()
            while tokens[position] == ",":
                take()
                expression()
            expect(take() == "}", "'}'")
        elif "'" in tokens[position]:
            take()
        else:
            name()
            if tokens[position] == "[":
                take()
                number()
                if tokens[position] == ":":
                    take()
                    number()
                expect(take() == "]", "']'")

    while position < len(tokens):
        expect(take() == "module", "module")
        name()
        if tokens[position] == "(":
            take()
            name()
            while tokens[position] == ",":
                take()
                name()
            expect(take() == ")", "')'")
        expect(take() == ";", "';'")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                take()
                if tokens[position] == "[":
                    take()
                    number()
                    expect(take() == ":", "':'")
                    number()
                    expect(take() == "]", "']'")
                name()
                while tokens[position] == ",":
                    take()
                    name()
            elif keyword == "assign":
                take()
                expression()
                expect(take() == "=", "'='")
                expression()
            else:
                name()
                name()
                expect(take() == "(", "'('")
                while tokens[position] == ".":
                    take()
                    name()
                    expect(take() == "(", "'('")
                    if tokens[position] != ")":
                        expression()
                    expect(take() == ")", "')'")
                    if tokens[position] != ",":
                        break
                    take()
                expect(take() == ")", "')'")
            expect(take() == ";", "';'")
        take()


# Flat netlist

class Design:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.inputs = []
        self.outputs = []
        self.drivers = {}
        self.loads = {}


def choose_top(modules, cells):
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used and name not in cells]
    if len(tops) != 1:
        raise CheckError(f"cannot tell the top module among {', '.join(sorted(tops)) or 'none'}")
    return tops[0]


def flatten(modules, cells, top):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def join(first, second):
        first, second = find(first), find(second)
        if first == second:
            return
        # Keep constants and top-level names as the name of a joined net
        if first.startswith("1'b") or "/" not in first and "/" in second:
            parent[second] = first
        else:
            parent[first] = second

    leaves = []
    problems = []

    def walk(module, prefix, depth):
        if depth > 64:
            raise CheckError(f"hierarchy too deep at {prefix}")
        for left, right in module.assigns:
            join(prefix + left, right if right.startswith("1'b") else prefix + right)
        for instance in module.instances:
            name = prefix + instance.name
            if instance.cell in modules:
                child = modules[instance.cell]
                for pin, bits in instance.pins.items():
                    if pin not in child.ports:
                        problems.append(f"{name} connects {pin}, which {instance.cell} does not have")
                        continue
                    child_bits = child.bits(pin)
                    if len(bits) != len(child_bits):
                        problems.append(f"{name}.{pin} connects {len(bits)} bits to {len(child_bits)}")
                        continue
                    for bit, child_bit in zip(bits, child_bits):
                        join(bit if bit.startswith("1'b") else prefix + bit, f"{name}/{child_bit}")
                walk(child, f"{name}/", depth + 1)
            elif instance.cell in cells:
                leaves.append((name, cells[instance.cell], {
                    pin: [bit if bit.startswith("1'b") else prefix + bit for bit in bits]
                    for pin, bits in instance.pins.items()}))
            else:
                problems.append(f"{name} is a {instance.cell}, which neither a netlist nor a Liberty file defines")

    module = modules[top]
    walk(module, "", 0)
    design = Design(top)
    for port in module.ports:
        direction = module.direction.get(port)
        if direction not in ("input", "output"):
            problems.append(f"port {port} is {direction or 'undeclared'}")
            continue
        for bit in module.bits(port):
            net = find(bit)
            if direction == "input":
                design.inputs.append(bit)
                design.drivers.setdefault(net, []).append(("port", bit))
            else:
                design.outputs.append(bit)
                design.loads.setdefault(net, []).append(("port", bit))

    # Classify every pin of every cell
    for name, cell, pins in leaves:
        if cell.unsupported:
            problems.append(f"{name} ({cell.name}) has {', '.join(cell.unsupported)}")
            continue
        nets = {}
        for pin, bits in pins.items():
            direction = cell.pins.get(pin)
            if direction not in ("input", "output"):
                problems.append(f"{name} ({cell.name}) pin {pin} is {direction or 'not in the Liberty cell'}")
                continue
            nets[pin] = [find(bit) for bit in bits]
            for net in nets[pin]:
                if net.startswith("1'b"):
                    if direction == "output":
                        problems.append(f"{name}.{pin} drives the constant {net}")
                    continue
                entry = ("pin", name, pin)
                (design.drivers if direction == "output" else design.loads).setdefault(net, []).append(entry)
        design.instances[name] = (cell, nets)
    for net, sources in design.drivers.items():
        if len(sources) > 1:
            problems.append(f"net {net} has {len(sources)} drivers")
    if problems:
        for problem in problems[:SHOWN * 4]:
            say(f"cannot classify: {problem}")
        raise CheckError(f"{len(problems)} cells, pins or nets could not be classified")
    design.find = find
    return design


# Tracing

class Tracer:
    def __init__(self, design, functions, functional):
        self.design = design
        self.functions = functions
        self.functional = {design.find(port): value for port, value in functional.items()}
        self.constant_cache = {}
        self.reach_cache = {}
        self.skipped = {}

    def driver(self, net):
        sources = self.design.drivers.get(net, [])
        return sources[0] if sources else None

    # Find the value of a net held by a tie cell, a constant or a functional-mode port
    def constant(self, net):
        if net in self.constant_cache:
            return self.constant_cache[net]
        self.constant_cache[net] = None
        value = None
        if net.startswith("1'b"):
            value = {"0": 0, "1": 1}.get(net[3:])
        elif net in self.functional:
            value = self.functional[net]
        else:
            source = self.driver(net)
            if source and source[0] == "pin":
                cell, nets = self.design.instances[source[1]]
                text = cell.functions.get(source[2])
                kind = self.functions.single(cell)
                if cell.kind == "combinational" and not cell.inputs and text is not None:
                    variables, function = self.functions.compile(text)
                    value = function() if not variables else None
                elif kind:
                    inner = self.constant(nets[cell.inputs[0]][0]) if nets.get(cell.inputs[0]) else None
                    if inner is not None:
                        value = inner if kind == "buffer" else 1 - inner
        self.constant_cache[net] = value
        return value

    def constants_of(self, name):
        cell, nets = self.design.instances[name]
        held = {}
        for pin in cell.inputs:
            if nets.get(pin):
                value = self.constant(nets[pin][0])
                if value is not None:
                    held[pin] = value
        return held

    # Trace a clock back through buffers, inverters and clock gates
    def clock_port(self, name):
        cell, nets = self.design.instances[name]
        pins = sorted(pin for pin in cell.clock_pins if nets.get(pin))
        if len(pins) != 1:
            raise CheckError(f"{name} ({cell.name}) has {len(pins)} connected clock pins")
        net = nets[pins[0]][0]
        for _ in range(10000):
            source = self.driver(net)
            if source is None:
                raise CheckError(f"the clock of {name} has no driver at {net}")
            if source[0] == "port":
                return source[1]
            cell, nets = self.design.instances[source[1]]
            if self.functions.single(cell):
                pin = cell.inputs[0]
            elif cell.kind == "clock_gate" and len(cell.clock_pins) == 1:
                pin = next(iter(cell.clock_pins))
            else:
                raise CheckError(f"the clock of {name} passes through {cell.name} {source[1]}")
            if not nets.get(pin):
                raise CheckError(f"the clock of {name} stops at the open pin {source[1]}.{pin}")
            net = nets[pin][0]
        raise CheckError(f"the clock of {name} does not reach a port")

    # Find the flops that a pin clears or sets through buffers and inverters
    def async_stages(self, port):
        stages = []
        pending = [self.design.find(port)]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.design.loads.get(net, []):
                if load[0] != "pin":
                    continue
                cell, nets = self.design.instances[load[1]]
                if self.functions.single(cell):
                    pending.extend(nets.get(cell.outputs[0], []))
                elif cell.kind == "flop" and load[2] in cell.async_pins:
                    stages.append(load[1])
        return sorted(set(stages))

    # Collect the registers and ports that a register reaches through logic
    def reach(self, start):
        if start in self.reach_cache:
            return self.reach_cache[start]
        cell, nets = self.design.instances[start]
        pending = [net for pin in cell.outputs for net in nets.get(pin, [])]
        seen = set()
        found = {}
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.design.loads.get(net, []):
                if load[0] == "port":
                    found[f"port {load[1]}"] = "port"
                    continue
                name, pin = load[1], load[2]
                cell, nets = self.design.instances[name]
                if cell.kind == "combinational":
                    held = self.constants_of(name)
                    for output in cell.outputs:
                        text = cell.functions.get(output)
                        if text is None or self.functions.depends_on(text, pin, held):
                            pending.extend(nets.get(output, []))
                    continue
                if cell.kind == "flop" and cell.next_state and pin not in cell.clock_pins | cell.async_pins:
                    held = self.constants_of(name)
                    if not self.functions.depends_on(cell.next_state, pin, held):
                        self.skipped[f"{name}.{pin}"] = start
                        continue
                found.setdefault(name, cell)
        self.reach_cache[start] = found
        return found

    # Say why the registers found are not one plain flop on the clock, or return None
    def not_plain(self, found, clock):
        if len(found) != 1:
            return f"{len(found)} registers"
        name = next(iter(found))
        if name not in self.design.instances:
            return f"the {name}"
        cell, _ = self.design.instances[name]
        if cell.kind != "flop":
            return f"a {cell.kind} ({cell.name})"
        if cell.async_pins:
            return f"a flop with asynchronous pins ({cell.name})"
        source = self.clock_port(name)
        if source != clock:
            return f"a flop on {source}"
        return None


def listing(found):
    names = sorted(found)
    units = {}
    for name in names:
        units.setdefault(name.split(".")[0].split("/")[0], []).append(name)
    if len(units) == 1:
        shown = names[:SHOWN]
    else:
        shown = [members[0] for members in units.values()][:SHOWN]
    text = ", ".join(shown) + (f" and {len(names) - len(shown)} more" if len(names) > len(shown) else "")
    if len(units) > 1:
        text += " (" + ", ".join(f"{unit} {len(members)}" for unit, members in units.items()) + ")"
    return text


def check_design(path, cells, functions, resets, functional):
    say(f"reading {path}")
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    try:
        with open(path) as handle:
            validate(netlist.tokenize(handle.read()))
        modules = netlist.read([path])
    except (netlist.NetlistError, ValueError, IndexError, KeyError) as error:
        raise CheckError(f"netlist not read: {error}")
    if not modules:
        raise CheckError(f"no module in {path}")
    top = choose_top(modules, cells)
    design = flatten(modules, cells, top)
    say(f"{top}: {len(design.instances)} cells, {len(design.drivers)} driven nets")

    for port in list(resets.values()) + list(resets) + list(functional):
        if port not in design.inputs:
            raise CheckError(f"{top} has no input port {port}")
    held = ", ".join(f"{port}={value}" for port, value in functional.items()) or "no port"
    say(f"functional mode holds {held}. The test_mode bypass from each reset pin is a scan path and "
        "is not followed, nor is any pin that these values mask, such as a scan input.")

    tracer = Tracer(design, functions, functional)
    failures = []
    for port, own_clock in resets.items():

        # Find the stages that the pin clears and their clocks
        stages = tracer.async_stages(port)
        if not stages:
            failures.append(f"{port} clears no synchronizer stage")
            say(f"{port}: FAIL no register is cleared or set asynchronously from the pin")
            continue
        domains = {}
        for stage in stages:
            domains.setdefault(tracer.clock_port(stage), []).append(stage)
        for clock in sorted(set(resets.values()) - set(domains)):
            say(f"{port}: no asynchronous stage on {clock}, so there is no copy to check there")
        for clock in sorted(domains):
            members = domains[clock]
            say(f"{port}: {len(members)} asynchronous stages on {clock}: {listing(members)}")
            if clock == own_clock:
                say(f"{port}: own domain {clock}, not followed because every register it reaches is being reset")
                continue

            # Follow each synchronizer's last stage forward
            lasts = [stage for stage in members if not set(tracer.reach(stage)) & set(members)]
            if not lasts:
                failures.append(f"{port} on {clock} has no last stage")
                say(f"{port}: FAIL the stages on {clock} form a loop")
                continue
            for last in lasts:
                first = tracer.reach(last)
                problem = tracer.not_plain(first, clock)
                if problem:
                    failures.append(f"{last} of {port} reaches {problem} on {clock}")
                    say(f"{port}: FAIL {last} on {clock} reaches {problem} through combinational logic, "
                        f"where it must reach one plain flop: {listing(first)}")
                    continue
                retime = next(iter(first))
                second = tracer.reach(retime)
                problem = tracer.not_plain(second, clock) or ("the same flop" if retime in second else None)
                if problem:
                    failures.append(f"{retime} after {last} reaches {problem} on {clock}")
                    say(f"{port}: FAIL {last} on {clock} is followed by {retime}, which reaches {problem}, "
                        f"where it must reach one plain flop: {listing(second)}")
                    continue
                say(f"{port}: {last} on {clock} is retimed by {retime} and {next(iter(second))}")

    if tracer.skipped:
        say(f"{len(tracer.skipped)} flop inputs masked in functional mode and not followed: {listing(tracer.skipped)}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="gate-level netlist, each checked on its own")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reset", action="append", required=True, help="reset port and its own clock, as rst_n=clk")
    parser.add_argument("--functional", action="append", default=[], help="port value in functional mode, as test_mode=0")
    arguments = parser.parse_args()

    resets = dict(entry.split("=", 1) for entry in arguments.reset)
    functional = {port: int(value) for port, value in (entry.split("=", 1) for entry in arguments.functional)}

    # Read the kit and macro views
    cells = {}
    try:
        for path in arguments.liberty:
            if not os.path.isfile(path):
                raise CheckError(f"missing Liberty file {path}")
            read_liberty(path, cells)
    except (CheckError, OSError, ValueError) as error:
        say(f"FAIL {error}")
        return 1
    say(f"{len(cells)} cells from {len(arguments.liberty)} Liberty files")

    functions = Functions()
    results = []
    for path in arguments.netlist:
        try:
            failures = check_design(path, cells, functions, resets, functional)
        except CheckError as error:
            failures = [str(error)]
            say(f"FAIL {error}")
        results.append((path, failures))

    failed = [path for path, failures in results if failures]
    for path, failures in results:
        say(f"{'FAIL' if failures else 'PASS'} {path}" + (f": {len(failures)} faults" if failures else ""))
    if failed:
        say(f"FAIL {len(failed)} of {len(results)} netlists")
        return 1
    say(f"PASS {len(results)} netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())

# Gate netlist and cell library reader

import re


class Unreadable(Exception):
    pass


# Liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+\[\]!*&|^\']+|[{}():;,]')


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop_clock = None
        self.latch = False
        self.gate_clock_pin = None
        self.gate_out_pin = None
        self.pad = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def parse_liberty_groups(text, path):
    # Drop comments and line continuations
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    # Build a tree of (kind, arguments, attributes, children)
    def group_body():
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return attributes, children
            if token == ";":
                position += 1
                continue
            name = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                attributes[name] = value
                continue
            if tokens[position] != "(":
                raise Unreadable(f"{path}: unexpected '{tokens[position]}' after '{name}'")
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child_attributes, grandchildren = group_body()
                children.append((name, arguments, child_attributes, grandchildren))
            else:
                attributes.setdefault(name, arguments)
        return attributes, children

    try:
        _, top = group_body()
    except IndexError:
        raise Unreadable(f"{path}: Liberty ends inside a group")
    return top


def read_liberty(paths, cells=None):
    cells = {} if cells is None else cells
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"Liberty {path}: {error}")
        libraries = [group for group in parse_liberty_groups(text, path) if group[0] == "library"]
        if not libraries:
            raise Unreadable(f"Liberty {path}: no library group")
        for kind, arguments, attributes, children in libraries[0][3]:
            if kind == "cell":
                cells[arguments[0]] = make_cell(arguments[0], attributes, children)
    return cells


def make_cell(name, attributes, children):
    cell = Cell(name)
    cell.pad = attributes.get("pad_cell") == "true"
    if "clock_gating_integrated_cell" in attributes:
        cell.latch = True
    for kind, arguments, pin_attributes, _ in children:
        if kind in ("pin", "bus"):
            pin = arguments[0]
            direction = pin_attributes.get("direction", "")
            if direction in ("input", "output", "inout"):
                cell.directions[pin] = direction
            if "function" in pin_attributes:
                cell.functions[pin] = pin_attributes["function"]
            if pin_attributes.get("clock_gate_clock_pin") == "true":
                cell.gate_clock_pin = pin
            if pin_attributes.get("clock_gate_out_pin") == "true":
                cell.gate_out_pin = pin
        elif kind == "ff":
            cell.flop_clock = pin_attributes.get("clocked_on")
        elif kind == "latch":
            cell.latch = True
    return cell


# Liberty functions

class Function:
    """A Liberty function as a tree of ('pin', name), ('const', value), ('not', a) or (operator, a, b)."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function '{text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def either(self):
        tree = self.exclusive()
        while self.peek() in ("+", "|"):
            self.take()
            tree = ("or", tree, self.exclusive())
        return tree

    def exclusive(self):
        tree = self.both()
        while self.peek() == "^":
            self.take()
            tree = ("xor", tree, self.both())
        return tree

    def both(self):
        tree = self.unary()
        while self.peek() in ("*", "&"):
            self.take()
            tree = ("and", tree, self.unary())
        return tree

    def unary(self):
        token = self.take()
        if token == "!":
            tree = ("not", self.unary())
        elif token == "(":
            tree = self.either()
            if self.take() != ")":
                raise ValueError("unbalanced parentheses")
        elif token in ("0", "1"):
            tree = ("const", int(token))
        else:
            tree = ("pin", token)
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree

    def pins(self, tree=None):
        tree = self.tree if tree is None else tree
        if tree[0] == "pin":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        return set().union(*(self.pins(branch) for branch in tree[1:]))

    def value(self, inputs, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "pin":
            return inputs[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return 1 - self.value(inputs, tree[1])
        left = self.value(inputs, tree[1])
        right = self.value(inputs, tree[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def pass_through(cell):
    """Say how a clock passes a cell: a list of (input pin, inverted) for a buffer, inverter, pad or 2:1 mux."""
    outputs = cell.outputs()
    if cell.flop_clock or cell.latch or len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    try:
        function = Function(cell.functions[outputs[0]])
    except ValueError:
        return None
    pins = sorted(function.pins())

    # Follow one input, straight or inverted
    if len(pins) == 1:
        inverted = function.value({pins[0]: 1}) == 0
        return [(pins[0], inverted)]

    # Follow both data inputs of a 2:1 mux
    if len(pins) != 3:
        return None
    for select in pins:
        data = [pin for pin in pins if pin != select]
        chosen = []
        for select_value in (0, 1):
            for candidate in data:
                other = data[1] if candidate == data[0] else data[0]
                if all(function.value({select: select_value, candidate: bit, other: 1 - bit}) == bit
                       for bit in (0, 1)):
                    chosen.append(candidate)
        if sorted(chosen) == sorted(data):
            return [(pin, False) for pin in data]
    return None


# Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}.,;:=#]")


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.connections = {}


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    match = re.match(r"(\d+)'[sS]?([bBhHdDoO])(.+)", token)
    width = int(match.group(1))
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(digit, 16), "04b") if digit in "0123456789abcdef" else digit * 4 for digit in digits)
    elif base == "o":
        bits = "".join(format(int(digit, 8), "03b") if digit in "01234567" else digit * 3 for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def is_constant(net):
    return net.startswith("1'b")


def read_verilog(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"netlist {path}: {error}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    modules = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"netlist {path}: ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise Unreadable(f"netlist {path}: expected '{expected}', found '{token}'")
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    # Read a declared range as a list of indices
    def declared_range():
        if peek() != "[":
            return None
        take("[")
        first = int(take())
        take(":")
        last = int(take())
        take("]")
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    # Read an expression as a list of bit nets, most significant first
    def expression():
        token = take()
        if token == "{":
            if peek() and peek().isdigit() and tokens[position + 1] == "{":
                count = int(take())
                take("{")
                inner = expression()
                take("}")
                take("}")
                return inner * count
            bits = expression()
            while peek() == ",":
                take(",")
                bits += expression()
            take("}")
            return bits
        if "'" in token:
            return constant_bits(token)
        name = plain_name(token)
        if peek() == "[":
            take("[")
            first = int(take())
            if peek() == ":":
                take(":")
                last = int(take())
                take("]")
                step = -1 if first > last else 1
                return [f"{name}[{index}]" for index in range(first, last + step, step)]
            take("]")
            return [f"{name}[{first}]"]
        indices = netlist.widths.get(name)
        if indices:
            return [f"{name}[{index}]" for index in indices]
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            modules += 1
            if modules > 1:
                raise Unreadable(f"netlist {path}: more than one module, and only flat netlists are read")
            netlist.name = plain_name(take())
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            indices = declared_range()
            while True:
                name = plain_name(take())
                if indices:
                    netlist.widths[name] = indices
                if token != "wire":
                    bits = [f"{name}[{index}]" for index in indices] if indices else [name]
                    for bit in bits:
                        netlist.ports[bit] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise Unreadable(f"netlist {path}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns.extend(zip(left, right))
        elif token == "endmodule":
            continue
        else:
            master = token
            if peek() == "#":
                raise Unreadable(f"netlist {path}: parameters on {master} are not read")
            instance = Instance(plain_name(take()), master)
            take("(")
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                bits = [] if peek() == ")" else expression()
                take(")")
                instance.connections[pin] = bits
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[instance.name] = instance
    if netlist.name is None:
        raise Unreadable(f"netlist {path}: no module")
    return netlist


# Connectivity

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.aliases = {}
        self.through = {}

        # Physical cells without a Liberty view, such as pad ring corners, are allowed while they connect nothing
        missing = sorted({instance.master for instance in netlist.instances.values()
                          if instance.master not in cells and any(instance.connections.values())})
        if missing:
            raise Unreadable(f"no Liberty cell for {', '.join(missing[:10])}")

        # Map each net to its driver
        for net, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[net] = ("port", net)
        for left, right in netlist.assigns:
            self.aliases[left] = right
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                continue
            for pin, bits in instance.connections.items():
                if cell.directions.get(pin) == "output":
                    for bit in bits:
                        self.drivers[bit] = ("pin", instance, pin)

    def pin_net(self, instance, pin):
        bits = instance.connections.get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def flops(self):
        """List (instance, clock pin, inverted) for every flip-flop."""
        found = []
        for instance in self.netlist.instances.values():
            clock = self.cells[instance.master].flop_clock if instance.master in self.cells else None
            if clock:
                inverted = clock.startswith("!") or clock.endswith("'")
                found.append((instance, clock.strip("!'() "), inverted))
        return found

    def passes(self, master):
        if master not in self.through:
            self.through[master] = pass_through(self.cells[master])
        return self.through[master]

    def source(self, net):
        """Follow a net back through buffers, pairs of inverters and pads to the instance or port that drives it.
        An odd number of inverters on the way is reported as kind "inverted"."""
        inverted = False
        while True:
            while net in self.aliases:
                net = self.aliases[net]
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net)
            if driver[0] == "port":
                return ("inverted port" if inverted else "port", net)
            _, instance, _ = driver
            paths = self.passes(instance.master)
            if paths is None or len(paths) != 1 or self.pin_net(instance, paths[0][0]) is None:
                return ("inverted instance" if inverted else "instance", instance.name)
            inverted ^= bool(paths[0][1])
            net = self.pin_net(instance, paths[0][0])

    def trace_clock(self, net, through_gates=False, inverted=False, seen=None):
        """Follow a clock net back to its roots: a list of (kind, name, inverted), kind being gate, port,
        register, constant, logic or undriven."""
        seen = set() if seen is None else seen
        while net in self.aliases:
            net = self.aliases[net]
        if is_constant(net):
            return [("constant", net, inverted)]
        if net in seen:
            return [("logic", f"loop at {net}", inverted)]
        seen = seen | {net}
        driver = self.drivers.get(net)
        if driver is None:
            return [("undriven", net, inverted)]
        if driver[0] == "port":
            return [("port", net, inverted)]
        _, instance, pin = driver
        cell = self.cells[instance.master]

        # Stop at a clock gate, or pass its clock input
        if cell.gate_out_pin == pin:
            if not through_gates:
                return [("gate", instance.name, inverted)]
            return self.trace_clock(self.pin_net(instance, cell.gate_clock_pin), True, inverted, seen)
        if cell.flop_clock or cell.latch:
            return [("register", instance.name, inverted)]

        # Pass buffers, inverters, pads and muxes
        paths = self.passes(instance.master)
        if paths is None:
            return [("logic", instance.name, inverted)]
        roots = []
        for input_pin, inverting in paths:
            input_net = self.pin_net(instance, input_pin)
            if input_net is None:
                roots.append(("undriven", f"{instance.name}/{input_pin}", inverted))
            else:
                roots.extend(self.trace_clock(input_net, through_gates, inverted != inverting, seen))
        return roots


def unit_of(name):
    """Name the unit of an instance: the core's first named instance on its path, generate indices merged."""
    parts = name.split(".")
    if len(parts) < 2:
        return "(top)"
    unit = [parts[0]]
    for part in parts[1:-1]:
        unit.append(re.sub(r"\[\d+\]", "[*]", part))
        if part.startswith("u_"):
            break
    return ".".join(unit)

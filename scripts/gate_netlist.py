"""Reader for the flat gate-level netlists that the layout stages write."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM"}
KIT_PREFIX = "sky130_fd_sc_hd__"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def statements(token_stream):
    statement = []
    for token in token_stream:
        if token == ";":
            yield statement
            statement = []
        elif token == "endmodule":
            yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(token)


def parse_range(items, position):
    if position < len(items) and items[position] == "[":
        close = items.index("]", position)
        msb, lsb = items[position + 1], items[position + 3]
        return (int(msb), int(lsb)), close + 1
    return None, position


def read_modules(path):
    """Every module of a file, with its ports and cell instances."""
    modules = {}
    module = None
    with open(path) as handle:
        text = handle.read()
    for statement in statements(tokens(text)):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            module = Module(statement[1])
            modules[module.name] = module
            read_header(module, statement[2:])
        elif keyword == "endmodule":
            module = None
        elif module is None:
            continue
        elif keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            read_declaration(module, statement)
        elif len(statement) > 2 and statement[2] == "(" and statement[3] == ".":
            module.instances.append(read_instance(module, statement))
    return modules


def read_header(module, items):
    direction = None
    width = None
    position = 0
    while position < len(items):
        item = items[position]
        if item in ("input", "output", "inout"):
            direction = item
            width = None
            position += 1
            while items[position] in ("wire", "reg", "signed"):
                position += 1
            width, position = parse_range(items, position)
            continue
        if re.match(r"[A-Za-z_]", item) and item not in ("wire", "reg", "signed"):
            module.ports.append(item)
            if direction:
                module.directions[item] = direction
                if width:
                    module.ranges[item] = width
        position += 1


def read_declaration(module, statement):
    keyword = statement[0]
    position = 1
    while position < len(statement) and statement[position] in ("wire", "reg", "signed"):
        position += 1
    width, position = parse_range(statement, position)
    names = [item for item in statement[position:] if item != ","]
    for name in names:
        if width:
            module.ranges[name] = width
        if keyword in ("input", "output", "inout"):
            module.directions[name] = keyword


def read_instance(module, statement):
    instance = Instance(statement[0], statement[1])
    position = 3
    while position < len(statement):
        if statement[position] != ".":
            position += 1
            continue
        pin = statement[position + 1]
        depth = 0
        end = position + 2
        while True:
            if statement[end] == "(":
                depth += 1
            elif statement[end] == ")":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        instance.pins[pin] = expression_bits(module, statement[position + 3:end])
        position = end + 1
    return instance


def expression_bits(module, items):
    """Net names of a connection, most significant first."""
    bits = []
    position = 0
    while position < len(items):
        item = items[position]
        if item in ("{", "}", ","):
            position += 1
            continue
        if re.match(r"\d+'", item):
            size, value = item.split("'")
            base = {"b": 2, "d": 10, "h": 16, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                bits.extend(["1'bx"] * int(size))
            else:
                number = int(digits, base)
                bits.extend(f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1))
            position += 1
            continue
        if position + 1 < len(items) and items[position + 1] == "[":
            close = items.index("]", position)
            inside = items[position + 2:close]
            if ":" in inside:
                msb, lsb = int(inside[0]), int(inside[2])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{item}[{index}]" for index in range(msb, lsb + step, step))
            else:
                bits.append(f"{item}[{inside[0]}]")
            position = close + 1
            continue
        bits.extend(module.port_bits(item))
        position += 1
    return bits


class Connectivity:
    """Drivers and loads of every net of one module."""

    def __init__(self, module, blocks):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.instance = {}
        self.pin_net = {}
        for port in module.ports:
            for bit in module.port_bits(port):
                if module.directions.get(port) == "input":
                    self.driver[bit] = ("port", bit, None)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit, None))
        for instance in module.instances:
            self.instance[instance.name] = instance
            block = blocks.get(instance.cell)
            for pin, nets in instance.pins.items():
                if block is not None:
                    pin_bits = block.port_bits(pin)
                    output = block.directions.get(pin) == "output"
                else:
                    pin_bits = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                    output = pin in CELL_OUTPUTS
                for pin_bit, net in zip(pin_bits, nets):
                    self.pin_net[(instance.name, pin_bit)] = net
                    if output:
                        self.driver[net] = ("cell", instance.name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append(("cell", instance.name, pin_bit))

    def net_of(self, instance_name, pin):
        return self.pin_net.get((instance_name, pin))


def kit_cell(cell):
    return cell[len(KIT_PREFIX):] if cell.startswith(KIT_PREFIX) else None

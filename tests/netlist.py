import gzip
import re


class NetlistError(Exception):
    pass


# LIBRARY CELLS
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = False
        self.state = None
        self.lef_class = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_standard(self):
        return self.lef_class is not None and self.lef_class.startswith("CORE")

    # A buffer or inverter: one input and one output that is that input or its negation.
    def repeater_inversion(self):
        if self.sequential or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source = self.inputs()[0]
        function = self.functions.get(self.outputs()[0], "").replace(" ", "")
        if function == source:
            return False
        if function in ("!" + source, source + "'"):
            return True
        return None


LIBERTY_ITEM = re.compile(
    r'^\s*(cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)'
    r'|^\s*direction\s*:\s*"?(\w+)'
    r'|^\s*function\s*:\s*"([^"]*)"'
    r'|^\s*(ff|latch|statetable|memory)\s*\(',
    re.M)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def read_library(liberty_paths, lef_paths):
    cells = {}
    for path in liberty_paths:
        cell = None
        pin = None
        for match in LIBERTY_ITEM.finditer(read_text(path)):
            group, name, direction, function, state = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, Cell(name))
                pin = None
            elif group in ("pin", "bus") and cell is not None:
                pin = name
            elif direction is not None and cell is not None and pin is not None:
                cell.pins[pin] = direction
            elif function is not None and cell is not None and pin is not None:
                cell.functions[pin] = function
            elif state is not None and cell is not None:
                cell.sequential = True
                cell.state = cell.state or state

    for path in lef_paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = cells.setdefault(words[1], Cell(words[1]))
            elif len(words) >= 2 and words[0] == "CLASS" and macro is not None and macro.lef_class is None:
                macro.lef_class = " ".join(word for word in words[1:] if word != ";")
            elif words[:1] == ["END"] and macro is not None and words[1:2] == [macro.name]:
                macro = None
    return cells


# VERILOG TOKENS
TOKEN = re.compile(r"""
    (?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=\#])
  | (?P<error>.)
""", re.X | re.S)


def tokenize(text, path):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "skip":
            continue
        if kind == "error":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected character {match.group()!r}")
        value = match.group()
        if kind == "name" and value.startswith("\\"):
            value = value[1:]
        tokens.append((kind, value))
    return tokens


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:]
    width = int(size) if size else 32
    if base == "d":
        bits = format(int(digits), "b") if digits.isdigit() else "x"
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits.lower():
            if digit in "xz?":
                bits += ("z" if digit in "z?" else "x") * step
            else:
                bits += format(int(digit, 16), f"0{step}b")
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = bits[-width:].rjust(width, fill)
    return [f"1'b{bit}" for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


# MODULES
class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}
        self.members = None
        self.port_of = None

    def bits(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def index_of(self, name, position):
        span = self.ranges.get(name)
        if span is None:
            return position
        msb, lsb = span
        return msb - position if msb >= lsb else msb + position

    def position_of(self, name, index):
        span = self.ranges.get(name)
        if span is None:
            return index
        msb, lsb = span
        return msb - index if msb >= lsb else index - msb

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            following = self.parent.get(bit, bit)
            self.parent[bit] = root
            bit = following
        return root

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if is_constant(first):
            first, second = second, first
        self.parent[first] = second

    # Connections of every net: the instance pins on it and the ports it reaches.
    def index(self):
        if self.members is not None:
            return
        for left, right in self.assigns:
            for target, source in zip(left, right):
                self.join(target, source)
        self.members = {}
        self.port_of = {}
        for position, instance in enumerate(self.instances):
            for pin, bits in instance.connections.items():
                for bit_index, bit in enumerate(bits):
                    self.members.setdefault(self.find(bit), []).append((position, pin, bit_index))
        for port in self.ports:
            for bit_index, bit in enumerate(self.bits(port)):
                self.port_of.setdefault(self.find(bit), []).append((port, bit_index))


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.place = 0

    def peek(self, offset=0):
        if self.place + offset < len(self.tokens):
            return self.tokens[self.place + offset][1]
        return None

    def take(self, expected=None):
        if self.place >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        value = self.tokens[self.place][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected {expected!r} at token {self.place}, found {value!r}")
        self.place += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        found = {}
        while self.place < len(self.tokens):
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        pending = []
        if self.peek() == "#":
            self.take()
            self.skip_group()
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")

        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "tri", "reg", "supply0", "supply1", "wand", "wor"):
                pending.extend(self.declaration(module, word))
            elif word == "assign":
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    pending.append(("assign", left, right))
                    if self.take() == ";":
                        break
            elif word in ("parameter", "localparam", "defparam", "specparam", "genvar"):
                self.skip_statement()
            else:
                pending.append(("instance", word, self.instance()))

        for item in pending:
            if item[0] == "assign":
                left = self.resolve(module, item[1])
                right = self.resolve(module, item[2])
                if len(left) != len(right):
                    right = right[-len(left):] if len(right) > len(left) else ["1'b0"] * (len(left) - len(right)) + right
                module.assigns.append((left, right))
            else:
                cell, (name, connections) = item[1], item[2]
                resolved = {}
                for pin, expression in connections.items():
                    resolved[pin] = self.resolve(module, expression) if expression is not None else []
                module.instances.append(Instance(cell, name, resolved))
        return module

    def skip_group(self):
        depth = 0
        while True:
            word = self.take()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
                if depth == 0:
                    return

    def span(self):
        self.take("[")
        msb = int(self.take())
        lsb = msb
        if self.peek() == ":":
            self.take()
            lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        assigns = []
        if self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        span = self.span() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if kind in ("supply0", "supply1"):
                assigns.append(("assign", ("name", name), ("const", ["1'b0" if kind == "supply0" else "1'b1"])))
            if self.peek() == "=":
                self.take()
                assigns.append(("assign", ("name", name), self.expression()))
            if self.take() == ";":
                return assigns

    def instance(self):
        if self.peek() == "#":
            self.take()
            self.skip_group()
        name = self.take()
        if self.peek() == "[":
            raise NetlistError(f"{self.path}: instance array {name} is not supported")
        self.take("(")
        connections = {}
        position = 0
        while self.peek() != ")":
            if self.peek() == ".":
                self.take()
                pin = self.take()
                self.take("(")
                connections[pin] = None if self.peek() == ")" else self.expression()
                self.take(")")
            else:
                connections[position] = self.expression()
            position += 1
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        return name, connections

    def expression(self):
        kind, value = self.tokens[self.place]
        if value == "{":
            self.take()
            if self.tokens[self.place][0] == "number" and self.peek(1) == "{":
                count = int(self.take())
                self.take("{")
                parts = [self.expression()]
                while self.peek() == ",":
                    self.take()
                    parts.append(self.expression())
                self.take("}")
                self.take("}")
                return ("repeat", count, parts)
            parts = [self.expression()]
            while self.peek() == ",":
                self.take()
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts)
        if kind == "number":
            self.take()
            return ("const", constant_bits(value))
        if kind == "name":
            self.take()
            if self.peek() == "[":
                msb, lsb = self.span()
                return ("select", value, msb, lsb)
            return ("name", value)
        raise NetlistError(f"{self.path}: unexpected {value!r} in an expression")

    def resolve(self, module, expression):
        kind = expression[0]
        if kind == "name":
            return module.bits(expression[1])
        if kind == "select":
            _, name, msb, lsb = expression
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        if kind == "const":
            return list(expression[1])
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.resolve(module, part)]
        if kind == "repeat":
            once = [bit for part in expression[2] for bit in self.resolve(module, part)]
            return once * expression[1]
        raise NetlistError(f"{self.path}: unknown expression {kind}")


def read_verilog(paths):
    modules = {}
    for path in paths:
        parser = Parser(tokenize(read_text(path), path), path)
        modules.update(parser.modules())
    return modules


# DESIGN
def full_name(path, instance):
    return "/".join([frame[1].name for frame in path] + [instance.name])


class Pin:
    def __init__(self, path, instance, pin, bit):
        self.path = path
        self.instance = instance
        self.pin = pin
        self.bit = bit

    def name(self):
        return full_name(self.path, self.instance)


class Design:
    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        used = {instance.cell for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"cannot choose the top module among {sorted(tops)}")
        self.top = tops[0]

    def is_hierarchical(self, instance):
        return instance.cell in self.modules

    def cell(self, instance):
        cell = self.library.get(instance.cell)
        if cell is None:
            raise NetlistError(f"cell {instance.cell} of {instance.name} is in no library")
        return cell

    def direction(self, pin):
        return self.cell(pin.instance).pins.get(pin.pin)

    def module_of(self, path):
        return self.modules[path[-1][1].cell] if path else self.modules[self.top]

    # Every leaf instance below the top, with the path of hierarchical instances above it.
    def leaves(self, path=()):
        module = self.module_of(path)
        for instance in module.instances:
            if self.is_hierarchical(instance):
                yield from self.leaves(path + ((module, instance),))
            else:
                yield path, instance

    def port_net(self, port, index=0):
        module = self.modules[self.top]
        module.index()
        return (), module.find(module.bits(port)[module.position_of(port, index)])

    def pin_net(self, path, instance, pin, bit=0):
        module = self.module_of(path)
        module.index()
        bits = instance.connections.get(pin) or []
        if bit >= len(bits) or is_constant(bits[bit]):
            return None
        return path, module.find(bits[bit])

    # All leaf pins and top ports on one net, followed across the hierarchy.
    # Each hierarchical pin passed on the way down goes into crossings.
    def net_members(self, net, crossings=None):
        pending = [net]
        seen = set()
        while pending:
            path, bit = pending.pop()
            key = (path, bit)
            if key in seen or is_constant(bit):
                continue
            seen.add(key)
            module = self.module_of(path)
            module.index()
            for position, pin, bit_index in module.members.get(bit, ()):
                instance = module.instances[position]
                if self.is_hierarchical(instance):
                    child = self.modules[instance.cell]
                    child.index()
                    child_bits = child.bits(pin)
                    if crossings is not None:
                        crossings.add(full_name(path, instance) + "/" + pin)
                    if bit_index < len(child_bits):
                        pending.append((path + ((module, instance),), child.find(child_bits[bit_index])))
                else:
                    yield Pin(path, instance, pin, bit_index)
            for port, bit_index in module.port_of.get(bit, ()):
                if path:
                    parent, instance = path[-1]
                    parent.index()
                    bits = instance.connections.get(port) or []
                    if bit_index < len(bits):
                        pending.append((path[:-1], parent.find(bits[bit_index])))
                else:
                    yield ("port", port, module.index_of(port, bit_index))

    def output_nets(self, path, instance):
        cell = self.cell(instance)
        nets = []
        for pin in cell.outputs():
            for bit in range(len(instance.connections.get(pin) or [])):
                net = self.pin_net(path, instance, pin, bit)
                if net is not None:
                    nets.append(net)
        return nets


# TEXT EDITS FOR FAULT CASES
def instance_span(text, name):
    pattern = re.compile(r"(?:^|\s)\\?" + re.escape(name) + r"\s*\(")
    match = pattern.search(text)
    if match is None:
        raise NetlistError(f"instance {name} not found in the netlist text")
    end = text.index(");", match.end())
    return match.start(), end + 2


def connection_span(text, name, pin):
    start, end = instance_span(text, name)
    pattern = re.compile(r"\.\s*" + re.escape(pin) + r"\s*\(([^()]*)\)")
    match = pattern.search(text, start, end)
    if match is None:
        raise NetlistError(f"pin {pin} of {name} not found in the netlist text")
    return match


def connection(text, name, pin):
    expression = connection_span(text, name, pin).group(1).strip()
    return expression + " " if expression.startswith("\\") else expression


def replace_connection(text, name, pin, expression):
    old = connection(text, name, pin)
    match = connection_span(text, name, pin)
    return text[:match.start()] + f".{pin}({expression})" + text[match.end():], old


def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "

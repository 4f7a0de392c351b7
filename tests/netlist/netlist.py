# ============================================================================
# netlist.py
# Gate-level netlist reader and simulation copies
# ============================================================================

import os
import re

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_MODELS = [
    "models/fakeram_256x128.v",
    "models/fakeram7_256x32.v",
    "models/fakeram7_256x34.v",
    "models/fakeregfile_64x64.v",
]

# Flop outputs switch this long after the clock edge (ns) in simulation
FLOP_DELAY = 0.05

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_R$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_R$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_R$")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:L|SL)\b")


class NetlistError(Exception):
    pass


def cell_name(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<sized>\d+\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    line = 1
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "other":
            raise NetlistError(f"{path}:{line}: unexpected character {value!r}")
        if kind not in ("space", "directive"):
            tokens.append((kind, value, line))
        line += value.count("\n")
    return tokens


class Reader:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def peek(self, ahead=0):
        if self.index + ahead < len(self.tokens):
            return self.tokens[self.index + ahead][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: unexpected end of file")
        kind, value, line = self.tokens[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}:{line}: expected {expected!r}, found {value!r}")
        self.index += 1
        return value

    def line(self):
        if self.index < len(self.tokens):
            return self.tokens[self.index][2]
        return -1

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.line()}: {message}")


def sized_bits(text):
    width, rest = text.replace(" ", "").split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    width = int(width)
    if base == 10 or not re.search(r"[xz?]", digits):
        value = int(digits, base)
        return ["1'b1" if value >> i & 1 else "1'b0" for i in reversed(range(width))]
    per_digit = {2: 1, 8: 3, 16: 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits += ["1'bx"] * per_digit
        else:
            bits += ["1'b1" if int(digit, base) >> i & 1 else "1'b0" for i in reversed(range(per_digit))]
    bits = ["1'b0"] * max(0, width - len(bits)) + bits
    return bits[-width:]


# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        bounds = self.ranges.get(port)
        if bounds is None:
            return [port]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{port}[{i}]" for i in range(msb, lsb + step, step)]


def parse_range(reader):
    reader.take("[")
    msb = int(reader.take())
    reader.take(":")
    lsb = int(reader.take())
    reader.take("]")
    return msb, lsb


def parse_expression(reader, module):
    value = reader.peek()
    if value == "{":
        reader.take("{")
        if reader.peek(1) == "{":
            count = int(reader.take())
            reader.take("{")
            inner = parse_expression(reader, module)
            while reader.peek() == ",":
                reader.take(",")
                inner += parse_expression(reader, module)
            reader.take("}")
            reader.take("}")
            return inner * count
        bits = parse_expression(reader, module)
        while reader.peek() == ",":
            reader.take(",")
            bits += parse_expression(reader, module)
        reader.take("}")
        return bits
    kind = reader.tokens[reader.index][0]
    if kind == "sized":
        return sized_bits(reader.take())
    if kind == "number":
        return sized_bits("32'd" + reader.take())
    if kind not in ("name", "escaped"):
        reader.fail(f"unexpected {value!r} in an expression")
    name = reader.take()
    if reader.peek() == "[":
        reader.take("[")
        msb = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            lsb = int(reader.take())
            reader.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        reader.take("]")
        return [f"{name}[{msb}]"]
    return module.port_bits(name)


def parse_module(reader):
    reader.take("module")
    module = Module(reader.take(), reader.path)
    if reader.peek() == "(":
        reader.take("(")
        while reader.peek() != ")":
            if reader.peek() in ("input", "output", "inout"):
                reader.fail("ANSI port lists are not read")
            module.ports.append(reader.take())
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
    reader.take(";")

    while True:
        word = reader.peek()
        if word is None:
            reader.fail("module without endmodule")
        if word == "endmodule":
            reader.take()
            return module
        if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            reader.take()
            bounds = parse_range(reader) if reader.peek() == "[" else None
            while True:
                name = reader.take()
                if bounds is not None:
                    module.ranges[name] = bounds
                if word in ("input", "output", "inout"):
                    module.direction[name] = word
                if word in ("supply0", "supply1"):
                    module.assigns.append((name, "1'b0" if word == "supply0" else "1'b1"))
                if reader.peek() != ",":
                    break
                reader.take(",")
            reader.take(";")
            continue
        if word == "assign":
            reader.take()
            while True:
                left = parse_expression(reader, module)
                reader.take("=")
                right = parse_expression(reader, module)
                if len(left) != len(right):
                    reader.fail(f"assign of {len(right)} bits to {len(left)} bits")
                module.assigns += zip(left, right)
                if reader.peek() != ",":
                    break
                reader.take(",")
            reader.take(";")
            continue
        if reader.tokens[reader.index][0] not in ("name", "escaped"):
            reader.fail(f"cannot read a statement starting with {word!r}")

        # Instance with named connections
        master = reader.take()
        if reader.peek() == "#":
            reader.fail(f"parameterized instance of {master} is not read")
        name = reader.take()
        reader.take("(")
        connections = {}
        while reader.peek() != ")":
            reader.take(".")
            pin = reader.take()
            reader.take("(")
            connections[pin] = [] if reader.peek() == ")" else parse_expression(reader, module)
            reader.take(")")
            if reader.peek() == ",":
                reader.take(",")
        reader.take(")")
        reader.take(";")
        module.instances.append((master, name, connections))


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    reader = Reader(tokenize(text, path), path)
    modules = {}
    while reader.peek() is not None:
        if reader.peek() != "module":
            reader.fail(f"expected module, found {reader.peek()!r}")
        module = parse_module(reader)
        modules[module.name] = module
    return modules


# ----------------------------------------------------------------------------
# Cell pins
# ----------------------------------------------------------------------------

def cell_library(root):
    """Pin directions of every cell and macro model, by module name."""
    library = {}
    sequential = set()
    paths = [os.path.join(CELL_DIR, name) for name in CELL_FILES + ["empty.v"]]
    paths += [os.path.join(root, name) for name in MACRO_MODELS]
    for path in paths:
        if not os.path.isfile(path):
            raise NetlistError(f"cell model {path} not found")
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^endmodule", text, re.S | re.M):
            name, header, body = match.groups()
            header = header or ""
            pins = {}
            declarations = re.split(r"\b(?=input\b|output\b|inout\b)", header + ";" + body)
            for declaration in declarations[1:]:
                declaration = re.split(r"[;)]", declaration, maxsplit=1)[0]
                direction = declaration.split()[0]
                bounds = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", declaration)
                width = (int(bounds.group(1)), int(bounds.group(2))) if bounds else None
                names = re.sub(r"\[[^\]]*\]", " ", declaration[len(direction):])
                for pin in re.findall(r"\b[A-Za-z_]\w*\b", names):
                    if pin not in ("reg", "wire", "logic"):
                        pins[pin] = (direction, width)
            library.setdefault(name, pins)
            if re.search(r"\baltos_dff", body):
                sequential.add(name)
    return library, sequential


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    """Modules of one level with their nets resolved to single bits."""

    def __init__(self, modules, library):
        self.modules = modules
        self.library = library
        self.graphs = {}

    def pins_of(self, master):
        if master in self.modules:
            module = self.modules[master]
            return {port: (module.direction[port], module.ranges.get(port)) for port in module.ports}
        cell = cell_name(master)
        if cell not in self.library:
            raise NetlistError(f"no model for cell {master}")
        return self.library[cell]

    def graph(self, name):
        if name not in self.graphs:
            self.graphs[name] = Graph(self, self.modules[name])
        return self.graphs[name]


class Graph:
    def __init__(self, design, module):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)

        # Loads and the driver of every net bit
        self.loads = {}
        self.driver = {}
        self.pin_net = {}
        for port in module.ports:
            if port not in module.direction:
                raise NetlistError(f"{module.path}: port {port} has no direction")
            for bit in module.port_bits(port):
                net = self.find(bit)
                if module.direction[port] == "input":
                    self.driver[net] = ("port", bit, None)
                else:
                    self.loads.setdefault(net, []).append(("port", bit, None))
        for index, (master, name, connections) in enumerate(module.instances):
            pins = design.pins_of(master)
            for pin, bits in connections.items():
                if pin not in pins:
                    raise NetlistError(f"{module.path}: {master} {name} has no pin {pin}")
                direction, bounds = pins[pin]
                if bounds is None:
                    pin_bits = [pin]
                else:
                    msb, lsb = bounds
                    step = -1 if msb >= lsb else 1
                    pin_bits = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
                if bits and len(bits) != len(pin_bits):
                    raise NetlistError(f"{module.path}: {name}.{pin} takes {len(pin_bits)} bits, connected to {len(bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.find(bit)
                    self.pin_net[(index, pin_bit)] = net
                    if direction == "output":
                        self.driver[net] = ("pin", index, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append(("pin", index, pin_bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # Constants stay the root of their class
            if left.startswith("1'b"):
                left, right = right, left
            self.parent[left] = right


# ----------------------------------------------------------------------------
# Simulation copies
# ----------------------------------------------------------------------------

def simulation_copy(source, target, sequential):
    """Netlist with every cell on its RVT model and every flop on a wrapper.

    LVT and SLVT cells behave as their RVT twins, which are the only models
    the platform ships. The wrappers delay every flop output by FLOP_DELAY so
    that no flop samples a neighbour that switched on the same edge. Without
    them Verilator let data pass two flops on one edge, and in Icarus the
    outcome would rest on event order along the zero-delay clock tree.
    """
    if not os.path.isfile(source):
        raise NetlistError(f"netlist {source} not found")
    used = set()
    statement = re.compile(r"^(\s*)(\w+_ASAP7_75t_(?:R|L|SL))(?=\s)", re.M)
    with open(source) as handle:
        text = handle.read()
    text = statement.sub(lambda m: m.group(1) + rename_cell(m.group(2), sequential, used), text)

    # Physical cells without pins are dropped
    text = re.sub(r"^\s*\w+_ASAP7_75t_R\s+\S+\s*\(\s*\)\s*;\s*\n", "", text, flags=re.M)
    with open(target, "w") as handle:
        handle.write(text)
    return used


def rename_cell(master, sequential, used):
    cell = cell_name(master)
    if cell in sequential:
        used.add(cell)
        return "slc_sim_" + cell
    return cell


def flop_wrappers(cells, library, target):
    lines = ["`timescale 1ns / 1ps", ""]
    for cell in sorted(cells):
        pins = library[cell]
        outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
        inputs = [pin for pin, (direction, _) in pins.items() if direction != "output"]
        lines.append(f"module slc_sim_{cell} ({', '.join(outputs + inputs)});")
        for pin in outputs:
            lines.append(f"  output {pin};")
        for pin in inputs:
            lines.append(f"  input {pin};")
        for pin in outputs:
            lines.append(f"  wire {pin}_cell;")
            lines.append(f"  assign #({FLOP_DELAY}) {pin} = {pin}_cell;")
        connections = [f".{pin}({pin}_cell)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs]
        lines.append(f"  {cell} u_cell ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))


def model_files(root):
    files = [os.path.join(CELL_DIR, name) for name in CELL_FILES]
    files += [os.path.join(root, name) for name in MACRO_MODELS]
    for path in files:
        if not os.path.isfile(path):
            raise NetlistError(f"cell model {path} not found")
    return files

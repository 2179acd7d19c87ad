import glob
import os
import re

KIT_MODELS = "platforms/asap7/verilog/stdcell"
PROJECT_MODELS = ["sim/fakeregfile_64x64.v", "sim/fakeregfile_128x64.v"]
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# The scan flops get a clock-to-output delay, and every other cell stays at zero delay. The
# clock tree and the clock gates then delay a flop's clock by delta cycles only, and the
# delay keeps a late-clocked flop from taking its neighbour's new value, whatever order the
# simulator gives the events of one time step.
CLOCK_TO_OUTPUT_NS = 0.01


class NetlistError(Exception):
    pass


# TOKENS
TOKEN = re.compile(r"""
   (?P<space>\s+)
  |(?P<comment>//[^\n]*|/\*.*?\*/)
  |(?P<escaped>\\\S+)
  |(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  |(?P<number>\d+)
  |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  |(?P<punct>[()\[\]{}:;,.=])
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            snippet = text[position:text.find("\n", position)][:60]
            raise NetlistError(f"{path}:{line}: cannot parse '{snippet}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group()
            if kind == "escaped":
                value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
                kind = "name"
            tokens.append((kind, value, position))
        position = match.end()
    return tokens


def constant_bits(text):
    width, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(d * per_digit if d in "xz?" else format(int(d, 16), f"0{per_digit}b") for d in digits)
    bits = bits.replace("?", "z")
    width = int(width) if width else len(bits)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return ["'" + bit for bit in bits]


# MODULES
class Module:
    def __init__(self, name, path, text):
        self.name = name
        self.path = path
        self.text = text
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def width(self, name):
        return len(self.port_bits(name))

    def where(self, instance):
        return f"{self.path}:{self.text.count(chr(10), 0, instance.position) + 1}"


class Instance:
    def __init__(self, cell, name, position):
        self.cell = cell
        self.name = name
        self.position = position
        self.end = position
        self.pins = {}


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.tokens = tokenize(text, path)
        self.index = 0

    def line(self, position=None):
        if position is None:
            position = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        return self.text.count("\n", 0, position) + 1

    def fail(self, message):
        raise NetlistError(f"{self.path}:{self.line()}: {message}")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", len(self.text))

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self.fail(f"expected {value or kind}, found '{token[1]}'")
        self.index += 1
        return token

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            self.take("module")
            found.append(self.module())
        return found

    def module(self):
        module = Module(self.take(kind="name")[1], self.path, self.text)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.port_order.append(self.take(kind="name")[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            kind, value, position = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif value == "assign":
                self.assign(module)
            elif kind == "name":
                self.instance(module)
            else:
                self.fail(f"unexpected '{value}'")

    def declaration(self, module):
        keyword = self.take()[1]
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take(kind="number")[1])
            self.take(":")
            lsb = int(self.take(kind="number")[1])
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take(kind="name")[1]
            if bounds:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.directions[name] = keyword
            if self.peek()[1] != ",":
                break
            self.take(",")
        self.take(";")

    def reference(self, module):
        kind, value, _ = self.peek()
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.reference(module)
                if self.peek()[1] != ",":
                    break
                self.take(",")
            self.take("}")
            return bits
        name = self.take(kind="name")[1]
        if self.peek()[1] != "[":
            return module.port_bits(name) if name in module.ranges else [name]
        self.take("[")
        msb = int(self.take(kind="number")[1])
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take(kind="number")[1])
            self.take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        self.take("]")
        return [f"{name}[{msb}]"]

    def assign(self, module):
        self.take("assign")
        target = self.reference(module)
        self.take("=")
        source = self.reference(module)
        self.take(";")
        if len(target) != len(source):
            self.fail("assign of unequal widths")
        module.assigns += list(zip(target, source))

    def instance(self, module):
        start = self.peek()[2]
        cell = self.take(kind="name")[1]
        instance = Instance(cell, self.take(kind="name")[1], start)
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.reference(module)
            self.take(")")
            if pin in instance.pins:
                self.fail(f"pin {pin} of {instance.name} connected twice")
            instance.pins[pin] = bits
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.fail(f"expected ',' or ')', found '{self.peek()[1]}'")
        self.take(")")
        instance.end = self.take(";")[2] + 1
        module.instances.append(instance)


def read_netlist(path):
    if not os.path.isfile(path):
        raise NetlistError(f"{path}: no such netlist")
    with open(path) as handle:
        return Parser(handle.read(), path).modules()


# CELL MODELS
def split_blocks(text, opening, closing):
    blocks = {}
    for match in re.finditer(rf"^\s*{opening}\s+(\w+)\b.*?^\s*{closing}\b", text, re.S | re.M):
        blocks[match.group(1)] = match.group().strip()
    return blocks


# The kit has RVT models only. They stand for the LVT and SLVT cells, whose function is the same.
class Library:
    def __init__(self, flow_home, root):
        folder = os.path.join(flow_home, KIT_MODELS)
        files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
        if not files:
            raise NetlistError(f"{folder}: no cell models")
        self.kit_modules = {}
        self.primitives = {}
        for path in files:
            with open(path) as handle:
                text = handle.read()
            self.kit_modules.update(split_blocks(text, "module", "endmodule"))
            self.primitives.update(split_blocks(text, "primitive", "endprimitive"))
        self.project_files = []
        self.macro_ports = {}
        for relative in PROJECT_MODELS:
            path = os.path.join(root, relative)
            if not os.path.isfile(path):
                raise NetlistError(f"{path}: no macro model")
            self.project_files.append(path)
            with open(path) as handle:
                text = handle.read()
            for name, block in split_blocks(text, "module", "endmodule").items():
                self.macro_ports[name] = ansi_ports(block)
        self.port_cache = {}

    def kit_name(self, cell):
        match = CELL_NAME.match(cell)
        return f"{match.group(1)}_ASAP7_75t_R" if match else None

    def ports(self, cell):
        if cell in self.macro_ports:
            return self.macro_ports[cell]
        if cell in self.port_cache:
            return self.port_cache[cell]
        kit = self.kit_name(cell)
        ports = None
        if kit in self.kit_modules:
            ports = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", self.kit_modules[kit], re.M):
                for name in names.split(","):
                    ports[name.strip()] = (direction, 1)
        elif PHYSICAL_CELLS.match(cell):
            ports = {}
        self.port_cache[cell] = ports
        return ports

    def write_models(self, cells, path):
        lines = ["`timescale 1ns/10ps", ""]
        lines += list(self.primitives.values())
        for cell in sorted(cells):
            if cell in self.macro_ports:
                continue
            if PHYSICAL_CELLS.match(cell):
                lines.append(f"module {cell};\nendmodule")
                continue
            kit = self.kit_name(cell)
            if kit not in self.kit_modules:
                raise NetlistError(f"no model for cell {cell}")
            text = re.sub(rf"\b{kit}\b", cell, self.kit_modules[kit], count=1)
            if cell.startswith("SDFH"):
                text, count = re.subn(r"buf \(QN, int_fwire_IQN\);",
                                      f"buf #({CLOCK_TO_OUTPUT_NS}) (QN, int_fwire_IQN);", text)
                if count != 1:
                    raise NetlistError(f"model of {cell} has no QN buffer to delay")
            lines += ["`celldefine", text, "`endcelldefine"]
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def ansi_ports(block):
    ports = {}
    header = block[block.index("(") + 1:block.index(");")]
    direction = None
    width = 1
    for item in header.split(","):
        match = re.match(r"\s*(input|output)?\s*(wire|reg)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*$", item)
        if not match:
            raise NetlistError(f"cannot read port '{item.strip()}' of a macro model")
        if match.group(1):
            direction = match.group(1)
            width = abs(int(match.group(4)) - int(match.group(5))) + 1 if match.group(3) else 1
        ports[match.group(6)] = (direction, width)
    return ports


# CONNECTIVITY
class Design:
    def __init__(self, module, library, children):
        self.module = module
        self.library = library
        self.children = children
        self.parent = {}
        for target, source in module.assigns:
            self.union(target, source)
        self.drivers = {}
        self.loads = {}
        for name, direction in module.directions.items():
            for bit in module.port_bits(name):
                if direction == "input":
                    self.drivers.setdefault(self.find(bit), []).append(("port", bit))
                elif direction == "output":
                    self.loads.setdefault(self.find(bit), []).append(("port", bit))
                else:
                    raise NetlistError(f"{module.name}: inout port {name} is not supported")
        for net in {self.find(source) for _, source in module.assigns if source.startswith("'")}:
            self.drivers.setdefault(net, []).append(("constant", net))
        self.by_name = {}
        for instance in module.instances:
            self.by_name[instance.name] = instance
            ports = self.cell_ports(instance.cell)
            if ports is None:
                raise NetlistError(f"{module.where(instance)}: no model for cell {instance.cell}")
            for pin, bits in instance.pins.items():
                if pin not in ports:
                    raise NetlistError(f"{module.where(instance)}: {instance.cell} has no pin {pin}")
                direction, width = ports[pin]
                if not bits:
                    continue
                if len(bits) != width:
                    raise NetlistError(f"{module.where(instance)}: pin {pin} of {instance.name} takes "
                                       f"{width} bits, {len(bits)} given")
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - offset}]"
                    table = self.drivers if direction == "output" else self.loads
                    table.setdefault(self.find(bit), []).append((instance, pin_bit))

    def cell_ports(self, cell):
        if cell in self.children:
            child = self.children[cell]
            return {name: (child.directions[name], child.width(name)) for name in child.port_order}
        return self.library.ports(cell)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # A constant stays the representative so that its net reads as tied.
            if first.startswith("'"):
                first, second = second, first
            self.parent[first] = second

    def net(self, instance, pin_bit):
        pin, _, index = pin_bit.partition("[")
        bits = instance.pins.get(pin)
        if not bits:
            return None
        if index:
            width = len(bits)
            return self.find(bits[width - 1 - int(index.rstrip("]"))])
        return self.find(bits[0])

    def driver(self, net):
        if net is None:
            raise NetlistError("unconnected pin")
        if net.startswith("'"):
            return ("constant", net)
        found = self.drivers.get(net, [])
        if not found:
            raise NetlistError(f"net {net} has no driver")
        if len(found) > 1:
            raise NetlistError(f"net {net} has {len(found)} drivers")
        return found[0]


def cell_kind(cell):
    if re.match(r"^(BUFx|HB\d)", cell):
        return "buffer"
    if re.match(r"^(INVx|INVxp|CKINVDCx)", cell):
        return "inverter"
    if cell.startswith("SDFH"):
        return "scan flop"
    if re.match(r"^(DFF|SDFL|DHL|DLL)", cell):
        return "plain sequential"
    if cell.startswith("ICG"):
        return "clock gate"
    return "logic"


def trace_to_port(design, net, through_gates=False):
    inversions = 0
    gates = 0
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"loop through net {net}")
        seen.add(net)
        source, pin = design.driver(net)
        if source == "port":
            return pin, inversions, gates
        if source == "constant":
            raise NetlistError(f"tied to {pin[1:]}")
        kind = cell_kind(source.cell)
        if kind == "buffer":
            net = design.net(source, "A")
        elif kind == "inverter":
            inversions += 1
            net = design.net(source, "A")
        elif kind == "clock gate" and through_gates:
            gates += 1
            net = design.net(source, "CLK")
        else:
            raise NetlistError(f"driven by {source.cell} {source.name}")

# Structural Verilog reader for the placed and routed netlists

import os
import re
import sys

KIT_MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

_declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.*)$", re.S)
_instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
_connection = re.compile(r"\.([A-Za-z_][\w$]*)\s*\(")
_bit = re.compile(r"^(.*)\[(\d+)\]$")
_slice = re.compile(r"^(.*)\[(\d+):(\d+)\]$")
_header_port = re.compile(r"^(input|output|inout)?\s*(wire|reg|logic)?\s*(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)$")


class NetlistError(Exception):
    pass


def base_cell(master):
    """Cell name without its Vt flavour, so that _L and _SL use the _R model."""
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


def vt_flavour(master):
    match = VT_SUFFIX.search(master)
    return match.group(1) if match else None


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def _split_top(text, separator):
    parts = []
    depth = 0
    start = 0
    escaped = False
    for i, char in enumerate(text):
        if escaped:
            if char.isspace():
                escaped = False
            continue
        if char == "\\":
            escaped = True
        elif char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        elif char == separator and depth == 0:
            parts.append(text[start:i])
            start = i + 1
    parts.append(text[start:])
    return parts


def _net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].split()[0] if " " in token else token[1:]
    return token


def _expression_bits(expression, module):
    """Bits of a connection, most significant first, as net names."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in _split_top(expression[1:-1], ","):
            bits.extend(_expression_bits(part, module))
        return bits
    if re.match(r"^\d+'[bh][0-9a-fA-FxXzZ_]+$", expression):
        width, value = expression.split("'")
        radix = value[0].lower()
        digits = value[1:].replace("_", "")
        binary = bin(int(digits, 16 if radix == "h" else 2))[2:] if not re.search("[xXzZ]", digits) else digits
        binary = binary.zfill(int(width))[-int(width):]
        return ["1'b" + b for b in binary]
    if expression.startswith("\\"):
        name = expression[1:]
        if " " in name:
            name, rest = name.split(None, 1)
            rest = rest.strip()
            if rest.startswith("["):
                expression_bit = _bit.match(name + rest)
                return [name + rest] if expression_bit else [name]
        return [name]
    sliced = _slice.match(expression)
    if sliced:
        name, msb, lsb = sliced.group(1), int(sliced.group(2)), int(sliced.group(3))
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
    if _bit.match(expression):
        return [expression]
    if expression in module.widths and module.widths[expression][0] is not None:
        return module.port_bits(expression)
    return [expression]


def read_modules(paths):
    """Every module of the files, with ports, instances and assigns."""
    modules = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = _strip_comments(handle.read())
        except OSError as error:
            raise NetlistError("cannot read %s: %s" % (path, error))
        for match in re.finditer(r"\bmodule\s+(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            module = Module(_net_name(match.group(1)))
            kind = None
            width = (None, None)
            for item in match.group(2).split(","):
                header = _header_port.match(item.strip())
                if not header:
                    continue
                if header.group(1):
                    kind = header.group(1)
                    width = (None, None)
                if header.group(3) is not None:
                    width = (int(header.group(3)), int(header.group(4)))
                name = _net_name(header.group(5))
                module.port_order.append(name)
                if kind:
                    module.ports[name] = kind
                    module.widths[name] = width
            for statement in _split_top(match.group(3), ";"):
                statement = statement.strip()
                if not statement:
                    continue
                declared = _declaration.match(statement)
                if declared:
                    kind, msb, lsb, names = declared.groups()
                    names = re.sub(r"^(reg|wire|logic)\s+", "", names.strip())
                    for name in names.split(","):
                        name = _net_name(name)
                        if not name:
                            continue
                        width = (int(msb), int(lsb)) if msb is not None else (None, None)
                        if kind != "wire" or name not in module.widths:
                            module.widths[name] = width
                        if kind != "wire":
                            module.ports[name] = kind
                    continue
                if statement.startswith("assign"):
                    left, right = statement[len("assign"):].split("=", 1)
                    module.assigns.append((left.strip(), right.strip()))
                    continue
                if re.match(r"^(reg|supply0|supply1|tri|parameter|localparam|specify|primitive|table)\b", statement):
                    continue
                found = _instance.match(statement)
                if not found:
                    continue
                master, name, body = found.groups()
                if master in ("not", "and", "or", "buf", "nand", "nor", "xor", "xnor"):
                    continue
                instance = Instance(master, _net_name(name))
                for part in _split_top(body, ","):
                    part = part.strip()
                    pin = _connection.match(part)
                    if not pin:
                        continue
                    instance.pins[pin.group(1)] = part[pin.end():part.rfind(")")].strip()
                module.instances.append(instance)
            modules[module.name] = module
    return modules


def cell_directions(model_paths):
    """Pin directions of every cell model, keyed by the model's module name."""
    directions = {}
    for name, module in read_modules(model_paths).items():
        directions[name] = {}
        for port in module.port_order:
            directions[name][port] = module.ports.get(port, "input")
    return directions


def kit_models():
    paths = sorted(os.path.join(KIT_MODEL_DIR, f) for f in os.listdir(KIT_MODEL_DIR)
                   if f.startswith("asap7sc7p5t_") and f.endswith(".v"))
    if not paths:
        raise NetlistError("no kit cell models in %s" % KIT_MODEL_DIR)
    return paths


def sequential_cells():
    """Cells of the kit's sequential model file: flops, latches and clock gates."""
    names = set()
    for path in kit_models():
        if "_SEQ_" in os.path.basename(path):
            with open(path) as handle:
                names.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    return names


class Graph:
    """Bit-level connectivity of one module: drivers and loads of every net."""

    def __init__(self, module, directions):
        self.module = module
        self.alias = {}
        self.drivers = {}
        self.loads = {}
        self.instances = {}
        self.pin_bits = {}
        self.outputs = {}
        unknown = set()

        for left, right in module.assigns:
            left_bits = _expression_bits(left, module)
            right_bits = _expression_bits(right, module)
            if len(left_bits) != len(right_bits):
                raise NetlistError("assign of unequal widths: %s = %s" % (left, right))
            for a, b in zip(left_bits, right_bits):
                self._join(a, b)

        for instance in module.instances:
            self.instances[instance.name] = instance
            pins = directions.get(base_cell(instance.master))
            if pins is None:
                unknown.add(instance.master)
                continue
            for pin, expression in instance.pins.items():
                if pin not in pins:
                    raise NetlistError("%s (%s) has no pin %s" % (instance.name, instance.master, pin))
                bits = _expression_bits(expression, module)
                width = pins[pin + "#width"] if pin + "#width" in pins else 1
                if len(bits) != width and bits:
                    raise NetlistError("%s.%s connects %d bits to a %d-bit pin" % (instance.name, pin, len(bits), width))
                for index, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else "%s[%d]" % (pin, width - 1 - index)
                    net = self.find(bit)
                    self.pin_bits[(instance.name, pin_bit)] = net
                    if pins[pin] == "output":
                        self.drivers.setdefault(net, []).append((instance.name, pin_bit))
                        self.outputs.setdefault(instance.name, []).append((pin_bit, net))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, pin_bit))
        if unknown:
            raise NetlistError("no model for cells: %s" % ", ".join(sorted(unknown)[:10]))

        for port, kind in module.ports.items():
            for bit in module.port_bits(port):
                net = self.find(bit)
                if kind == "input":
                    self.drivers.setdefault(net, []).append(("", bit))
                else:
                    self.loads.setdefault(net, []).append(("", bit))

    def _join(self, a, b):
        root_a = self.find(a)
        root_b = self.find(b)
        if root_a != root_b:
            self.alias[root_a] = root_b

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def net_of(self, instance, pin):
        return self.pin_bits.get((instance, pin))

    def output_nets(self, instance):
        return self.outputs.get(instance, [])


def directions_with_widths(modules):
    """Pin directions and bus widths of hand-written or netlist modules."""
    directions = {}
    for name, module in modules.items():
        pins = {}
        for port in module.port_order:
            pins[port] = module.ports.get(port, "input")
            msb, lsb = module.widths.get(port, (None, None))
            if msb is not None:
                pins[port + "#width"] = abs(msb - lsb) + 1
        directions[name] = pins
    return directions


def all_directions(extra_paths):
    directions = cell_directions(kit_models())
    directions.update(directions_with_widths(read_modules(extra_paths)))
    return directions


def fail(message):
    print(message)
    sys.exit(1)

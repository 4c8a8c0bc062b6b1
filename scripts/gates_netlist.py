# Gate netlist reader

import os
import re
import subprocess
import sys

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.=:])
""", re.VERBOSE | re.DOTALL)

CELL_OUTPUTS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "L_HI", "L_LO"}
MACRO_OUTPUT = re.compile(r"^[AB]_DOUT")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


class Instance:
    def __init__(self, cell, name, name_span):
        self.cell = cell
        self.name = name
        self.name_span = name_span
        self.pins = {}
        self.spans = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}
        self.drivers = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]

    # Resolve assign aliases to one representative net
    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root

    def union(self, a, b):
        ra = self.find(a)
        rb = self.find(b)
        if ra == rb:
            return
        # keep a port name as the representative
        if rb in self.port_bits():
            ra, rb = rb, ra
        self.parent[rb] = ra

    def port_bits(self):
        if not hasattr(self, "_port_bits"):
            self._port_bits = {}
            for name, direction in self.ports.items():
                for bit in self.bits(name):
                    self._port_bits[bit] = direction
        return self._port_bits


class Netlist:
    def __init__(self, paths):
        self.modules = {}
        self.texts = {}
        for path in paths:
            if not os.path.isfile(path):
                fail(f"no netlist {path}")
            with open(path) as handle:
                text = handle.read()
            self.texts[path] = text
            self.parse(path, text)

    def parse(self, path, text):
        tokens = []
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                line = text.count("\n", 0, position) + 1
                fail(f"{path}:{line}: cannot parse '{text[position:position + 40]}'")
            kind = match.lastgroup
            if kind not in ("space", "comment"):
                value = match.group(kind)
                tokens.append((kind, value, match.start(), match.end()))
            position = match.end()
        self.path = path
        self.text = text
        self.tokens = tokens
        self.index = 0
        while self.index < len(tokens):
            self.parse_module()

    def peek(self, offset=0):
        if self.index + offset >= len(self.tokens):
            return ("end", "", len(self.text), len(self.text))
        return self.tokens[self.index + offset]

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end" or (expected is not None and token[1] != expected):
            self.error(f"expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token

    def error(self, message):
        token = self.peek()
        line = self.text.count("\n", 0, token[2]) + 1
        fail(f"{self.path}:{line}: {message}")

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            self.error(f"expected a name, found '{token[1]}'")
        return token

    def parse_module(self):
        self.take("module")
        module = Module(self.identifier()[1])
        module.path = self.path
        self.take("(")
        while self.peek()[1] != ")":
            module.order.append(self.identifier()[1])
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword[1] == "endmodule":
                self.take()
                break
            if keyword[1] in ("input", "output", "inout", "wire"):
                self.parse_declaration(module)
            elif keyword[1] == "assign":
                self.parse_assign(module)
            elif keyword[0] in ("name", "escaped"):
                self.parse_instance(module)
            else:
                self.error(f"unexpected '{keyword[1]}'")
        if module.name in self.modules:
            fail(f"module {module.name} is defined twice")
        self.modules[module.name] = module

    def parse_declaration(self, module):
        kind = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.identifier()[1]
            if span is not None:
                module.ranges[name] = span
            if kind != "wire":
                module.ports[name] = kind
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def parse_expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.parse_expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "constant":
            self.take()
            size, value = token[1].split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                binary = digits
            elif base == "h":
                binary = "".join(format(int(d, 16), "04b") for d in digits)
            else:
                binary = format(int(digits), "b")
            width = int(size) if size else len(binary)
            binary = binary.rjust(width, "0")[-width:]
            return [f"constant{b}" for b in binary]
        name = self.identifier()[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def parse_assign(self, module):
        self.take("assign")
        left = self.parse_expression(module)
        self.take("=")
        right = self.parse_expression(module)
        self.take(";")
        if len(left) != len(right):
            self.error("assign of unequal widths")
        module.assigns.extend(zip(left, right))

    def parse_instance(self, module):
        cell = self.identifier()[1]
        name_token = self.identifier()
        instance = Instance(cell, name_token[1], (self.path, name_token[2], name_token[3]))
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()[1]
            self.take("(")
            start = self.peek()[2]
            if self.peek()[1] == ")":
                bits = []
            else:
                bits = self.parse_expression(module)
            end = self.peek()[2]
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = (self.path, start, end)
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    # Pins of an instance by bit, each with its direction
    def pin_bits(self, instance):
        result = []
        sub = self.modules.get(instance.cell)
        for pin, bits in instance.pins.items():
            if sub is not None:
                if pin not in sub.ports:
                    fail(f"{instance.name}: {instance.cell} has no port {pin}")
                names = sub.bits(pin)
                if len(names) != len(bits):
                    fail(f"{instance.name}: port {pin} has {len(names)} bits, {len(bits)} connected")
                for sub_bit, net in zip(names, bits):
                    result.append((sub_bit, net, sub.ports[pin] == "output"))
            else:
                output = pin in CELL_OUTPUTS or bool(MACRO_OUTPUT.match(pin))
                if len(bits) == 1:
                    result.append((pin, bits[0], output))
                else:
                    for i, net in enumerate(bits):
                        result.append((f"{pin}[{len(bits) - 1 - i}]", net, output))
        return result

    def connect(self, module_name):
        module = self.modules[module_name]
        if module.drivers is not None:
            return module
        for left, right in module.assigns:
            module.union(left, right)
        module.drivers = {}
        for instance in module.instances:
            instance.bit_nets = {}
            for pin, net, output in self.pin_bits(instance):
                net = module.find(net)
                instance.bit_nets[pin] = net
                if output:
                    if net in module.drivers:
                        fail(f"{module.name}: net {net} has two drivers")
                    module.drivers[net] = (instance, pin)
        return module


# Write a netlist from a database with the project's own Tcl script
def write_from_database(database, netlist, log):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gates_netlist.tcl")
    environment = dict(os.environ, ODB=database, NETLIST=netlist)
    print(f"netlist: writing {netlist} from {database}", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_splash", script],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=600)
    if result.returncode != 0 or not os.path.isfile(netlist):
        fail(f"openroad could not write {netlist}, see {log}")


# Take a netlist as is, or write one from a database
def netlist_path(path, name, work):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    if path.endswith(".odb"):
        netlist = os.path.join(work, f"{name}.v")
        write_from_database(path, netlist, os.path.join(work, f"{name}_netlist.log"))
        return netlist
    return path


# Rewrite a netlist with plain instance names, so that Icarus can annotate
# them from SDF, and apply pin edits given as {(path, start, end): text}
def rewrite(netlist, path, renames, edits, output):
    text = netlist.texts[path]
    changes = []
    for span, value in list(renames.items()) + list(edits.items()):
        if span[0] == path:
            changes.append((span[1], span[2], value))
    changes.sort()
    pieces = []
    position = 0
    for start, end, value in changes:
        if start < position:
            fail("overlapping netlist edits")
        pieces.append(text[position:start])
        pieces.append(value)
        position = end
    pieces.append(text[position:])
    with open(output, "w") as handle:
        handle.write("".join(pieces))


def check_tools(*tools):
    for tool in tools:
        found = any(os.access(os.path.join(d, tool), os.X_OK)
                    for d in os.environ.get("PATH", "").split(os.pathsep))
        if not found:
            fail(f"{tool} is not on PATH")

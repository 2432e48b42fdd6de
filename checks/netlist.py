import os
import re

# TOKENS
# An escaped name keeps its backslash in the key, so \a[3] and bit 3 of bus a stay apart as the
# language has them.
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.VERBOSE | re.DOTALL)



def is_constant(bit):
    return bit[0].isdigit()


def constant_bits(text):
    """The bits of a sized constant, most significant first, each as 1'bV."""
    width, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    count = int(width) if width else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = bin(int(digits))[2:] if digits.isdigit() else "x"
    else:
        bits = ""
        for digit in digits:
            bits += digit * per_digit if digit in "xz" else bin(int(digit, 16))[2:].zfill(per_digit)
    fill = bits[0] if bits[0] in "xz" else "0"
    bits = bits[-count:].rjust(count, fill)
    return [f"1'b{bit}" for bit in bits]


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, line, start):
        self.master = master
        self.name = name
        self.line = line
        self.start = start
        self.end = start
        self.pins = {}


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        with open(path) as source:
            self.text = source.read()
        self._parse()

    # READING
    def _tokens(self):
        position = 0
        line = 1
        text = self.text
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                raise NetlistError(f"{self.path}:{line}: unparsed text {text[position:position + 40]!r}")
            kind = match.lastgroup
            value = match.group()
            if kind not in ("space", "comment"):
                yield kind, value, line, position
            line += value.count("\n")
            position = match.end()

    def _parse(self):
        self.stream = list(self._tokens())
        self.index = 0
        self._expect("module")
        self.module = self._name()
        self._skip_to(";")
        while True:
            kind, value, line, position = self._peek()
            if value == "endmodule":
                self.index += 1
                break
            if value in ("input", "output", "inout", "wire"):
                self._declaration()
            elif value == "assign":
                self._assign()
            elif kind in ("name", "escaped"):
                self._instance()
            else:
                raise NetlistError(f"{self.path}:{line}: unparsed statement at {value!r}")
        if self.index != len(self.stream):
            kind, value, line, position = self.stream[self.index]
            raise NetlistError(f"{self.path}:{line}: text after endmodule, only one module is read")

    def _peek(self):
        if self.index >= len(self.stream):
            raise NetlistError(f"{self.path}: file ends inside module {self.module}")
        return self.stream[self.index]

    def _take(self):
        token = self._peek()
        self.index += 1
        return token

    def _expect(self, wanted):
        kind, value, line, position = self._take()
        if value != wanted:
            raise NetlistError(f"{self.path}:{line}: expected {wanted!r}, found {value!r}")

    def _name(self):
        kind, value, line, position = self._take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: expected a name, found {value!r}")
        return value

    def _number(self):
        kind, value, line, position = self._take()
        if kind != "number":
            raise NetlistError(f"{self.path}:{line}: expected a number, found {value!r}")
        return int(value)

    def _skip_to(self, symbol):
        while self._take()[1] != symbol:
            pass

    def _range(self):
        if self._peek()[1] != "[":
            return None
        self._expect("[")
        high = self._number()
        self._expect(":")
        low = self._number()
        self._expect("]")
        return high, low

    def _declaration(self):
        kind, direction, line, position = self._take()
        bits = self._range()
        while True:
            name = self._name()
            self.widths[name] = bits
            if direction != "wire":
                self.ports[name] = direction
            separator = self._take()[1]
            if separator == ";":
                break
            if separator != ",":
                raise NetlistError(f"{self.path}:{line}: unparsed declaration of {name}")

    def bits_of(self, name, bits=None):
        if bits is None:
            bits = self.widths.get(name)
        if bits is None:
            return [name]
        high, low = bits
        step = -1 if high >= low else 1
        # An escaped bus name needs the space before its index.
        separator = " " if name.startswith("\\") else ""
        return [f"{name}{separator}[{index}]" for index in range(high, low + step, step)]

    def _expression(self):
        kind, value, line, position = self._take()
        if value == "{":
            result = []
            while True:
                result.extend(self._expression())
                separator = self._take()[1]
                if separator == "}":
                    return result
                if separator != ",":
                    raise NetlistError(f"{self.path}:{line}: unparsed concatenation")
        if kind == "constant":
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}:{line}: unparsed connection {value!r}")
        if self._peek()[1] == "[":
            self._expect("[")
            high = self._number()
            if self._peek()[1] == ":":
                self._expect(":")
                low = self._number()
                self._expect("]")
                return self.bits_of(value, (high, low))
            self._expect("]")
            return self.bits_of(value, (high, high))
        return self.bits_of(value)

    def _assign(self):
        kind, value, line, position = self._take()
        target = self._expression()
        self._expect("=")
        source = self._expression()
        self._expect(";")
        if len(target) != len(source):
            raise NetlistError(f"{self.path}:{line}: assign of {len(source)} bits to {len(target)}")
        self.assigns.extend(zip(target, source))

    def _instance(self):
        kind, master, line, start = self._take()
        name = self._name()
        instance = Instance(master, name, line, start)
        if name in self.instances:
            raise NetlistError(f"{self.path}:{line}: instance {name} appears twice")
        self._expect("(")
        if self._peek()[1] != ")":
            while True:
                self._expect(".")
                pin = self._name()
                self._expect("(")
                if self._peek()[1] == ")":
                    instance.pins[pin] = []
                else:
                    instance.pins[pin] = self._expression()
                self._expect(")")
                separator = self._take()[1]
                if separator == ")":
                    break
                if separator != ",":
                    raise NetlistError(f"{self.path}:{line}: unparsed pin list of {name}")
        else:
            self._expect(")")
        kind, value, line, position = self._take()
        if value != ";":
            raise NetlistError(f"{self.path}:{line}: expected ';' after instance {name}")
        instance.end = position + 1
        self.instances[name] = instance

    # CONNECTIVITY
    def connect(self, library):
        """Fills drivers (bit to instance and pin, or port) and loads (bit to a list of them)."""
        self.drivers = {}
        self.loads = {}
        for name, direction in self.ports.items():
            for bit in self.bits_of(name):
                if direction == "input":
                    self._drive(bit, ("port", bit), None)
                else:
                    self.loads.setdefault(bit, []).append(("port", bit))
        for instance in self.instances.values():
            pins = library.pins(instance.master)
            for pin, bits in instance.pins.items():
                if pin not in pins:
                    raise NetlistError(f"{self.path}:{instance.line}: {instance.master} has no pin {pin}")
                direction, pin_bits = pins[pin]
                if len(pin_bits) != len(bits):
                    raise NetlistError(f"{self.path}:{instance.line}: {instance.name}/{pin} takes "
                                       f"{len(pin_bits)} bits, given {len(bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    if is_constant(bit):
                        continue
                    if direction == "OUTPUT":
                        self._drive(bit, (instance.name, pin_bit), instance.line)
                    else:
                        self.loads.setdefault(bit, []).append((instance.name, pin_bit))
        for target, source in self.assigns:
            self._drive(target, ("assign", source), None)
            if not is_constant(source):
                self.loads.setdefault(source, []).append(("assign", target))

    # WRITING
    def instance_text(self, instance):
        """The instance as Verilog, from its pins as they stand now."""
        connections = []
        for pin, bits in instance.pins.items():
            words = [bit + " " if bit.startswith("\\") else bit for bit in bits]
            expression = words[0] if len(words) == 1 else "{" + ", ".join(words) + "}" if words else ""
            connections.append(f".{pin}({expression})")
        name = instance.name + " " if instance.name.startswith("\\") else instance.name
        return f"{instance.master} {name} (" + ",\n    ".join(connections) + ");"

    def write(self, path, changed):
        """Writes the netlist with the changed instances rewritten and the rest as read."""
        pieces = []
        position = 0
        for instance in sorted(changed, key=lambda item: item.start):
            pieces.append(self.text[position:instance.start])
            pieces.append(self.instance_text(instance))
            position = instance.end
        pieces.append(self.text[position:])
        with open(path, "w") as output:
            output.write("".join(pieces))

    def _drive(self, bit, driver, line):
        if bit in self.drivers:
            raise NetlistError(f"{self.path}:{line or 0}: net {bit} has two drivers, {self.drivers[bit]} and {driver}")
        self.drivers[bit] = driver

    def pin_bit(self, instance, pin):
        """The net bit on a scalar pin, or None when it is open or constant."""
        bits = self.instances[instance].pins.get(pin)
        if not bits or len(bits) != 1 or is_constant(bits[0]):
            return None
        return bits[0]


class Library:
    """Pin directions of the cells and macros, from their LEF views."""

    def __init__(self, paths):
        self.masters = {}
        for path in paths:
            if not os.path.exists(path):
                raise NetlistError(f"LEF {path} not found")
            self._read(path)

    def _read(self, path):
        master = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    self.masters[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    self.masters[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None

    def pins(self, master):
        if master not in self.masters:
            raise NetlistError(f"no LEF view of {master}")
        if not hasattr(self, "_buses"):
            self._buses = {}
        if master not in self._buses:
            buses = {}
            for pin, direction in self.masters[master].items():
                match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                if match:
                    bus, index = match.group(1), int(match.group(2))
                    buses.setdefault(bus, [direction, []])[1].append(index)
                else:
                    buses[pin] = [direction, None]
            result = {}
            for bus, (direction, indices) in buses.items():
                if indices is None:
                    result[bus] = (direction, [bus])
                else:
                    result[bus] = (direction, [f"{bus}[{index}]" for index in sorted(indices, reverse=True)])
            self._buses[master] = result
        return self._buses[master]


def kit_library():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    names = [f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("L", "R", "SL")]
    names += ["fakeram_256x64.lef", "fakeram7_64x256.lef"]
    return Library([os.path.join(platform, name) for name in names])

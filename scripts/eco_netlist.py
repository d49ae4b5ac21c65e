"""Flat gate-level netlists of the block, read for the ECO: cells, pins and the fan-in cones."""

import hashlib
import re

BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
TIES = {"TIELO": "0", "TIEHI": "1"}

CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(.*);$", re.S)


def family(master):
    """Function of a cell master, without its drive strength and threshold flavour."""
    match = re.match(r"^(.*?)(x\d.*|xp\d.*)?_ASAP7_75t_(R|L|SL)$", master)
    return match.group(1) if match else master


def is_register(master):
    return re.match(r"^(S?DFF|SDF|DHL|DLL)", master) is not None


def is_clock_gate(master):
    return master.startswith("ICG")


def plain(name):
    """Instance or net name without Verilog escaping."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].rstrip()
    return name


def read_directions(lef_files):
    """Pin directions and block masters from LEF."""
    directions = {}
    blocks = set()
    for path in lef_files:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "CLASS" and master and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
    return directions, blocks


class Netlist:
    """One flat module: ports, instances with their pin connections, and the driver and loads of each net."""

    def __init__(self, path, directions, blocks):
        self.directions = directions
        self.blocks = blocks
        self.inputs = []
        self.outputs = []
        self.masters = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self._read(path)
        self._hashes = {}
        self._values = {}

    def _read(self, path):
        """Reads synthesis's netlists (a pin a line) and the router's (pins run on), alike."""
        with open(path) as source:
            text = source.read()
        body = text[text.index(");", text.index("module")) + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.startswith("//"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                match = PORT.match(statement + ";")
                names = [plain(name) for name in match.group(5).split(",")]
                for name in names:
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if match.group(1) == "input" else self.outputs).extend(bits)
                continue
            if words[0] in ("wire", "endmodule") or len(words) < 2:
                continue
            if words[0] == "assign":
                raise SystemExit(f"eco: {path} has an assign statement, which the ECO does not read")
            master = words[0]
            rest = words[1]
            if rest.startswith("\\"):
                name, rest = rest.split(None, 1)
            else:
                name, rest = rest.split("(", 1)[0], "(" + rest.split("(", 1)[1]
            inst = plain(name)
            self.masters[inst] = master
            self.pins[inst] = {}
            for pin, value in CONNECTION.findall(rest):
                value = value.strip()
                if value.startswith("{"):
                    bits = [plain(bit) for bit in value.strip("{} ").split(",")]
                    for index, net in enumerate(reversed(bits)):
                        self.pins[inst][f"{pin}[{index}]"] = net
                elif value:
                    self.pins[inst][pin] = plain(value)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for inst, pins in self.pins.items():
            master = self.masters[inst]
            for pin, net in pins.items():
                if self.direction(master, pin) == "OUTPUT":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        for port in self.outputs:
            self.loads.setdefault(port, []).append(("port", port))

    def direction(self, master, pin):
        try:
            return self.directions[master][pin]
        except KeyError:
            raise SystemExit(f"eco: no direction for {master} pin {pin} in the LEF files")

    def inputs_of(self, inst):
        master = self.masters[inst]
        return sorted((pin, net) for pin, net in self.pins[inst].items()
                      if self.direction(master, pin) != "OUTPUT")

    def kind(self, inst):
        master = self.masters[inst]
        if master in self.blocks:
            return "macro"
        if is_register(master):
            return "register"
        if is_clock_gate(master):
            return "gate"
        name = family(master)
        if name in TIES:
            return "tie"
        if name in BUFFERS:
            return "buffer"
        return "logic"

    def source(self, net):
        """The net seen through buffers: the first net up the chain that a non-buffer drives."""
        while True:
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port" or self.kind(driver[0]) != "buffer":
                return net
            net = self.inputs_of(driver[0])[0][1]

    def cone_hash(self, net):
        """Structure of the logic that drives a net, down to ports, registers, memories and clock gates.

        Gates are taken by function and pin, so that sizes, thresholds, buffers and inverter pairs
        do not count, and registers by name. Two nets with the same hash compute the same function
        of the same leaves."""
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self._hashes:
                stack.pop()
                continue
            driver = self.driver.get(top)
            if driver is None:
                self._hashes[top] = digest(f"open:{top}")
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                self._hashes[top] = digest(f"port:{pin}")
                stack.pop()
                continue
            kind = self.kind(inst)
            if kind in ("register", "macro"):
                self._hashes[top] = digest(f"{kind}:{inst}:{pin}")
                stack.pop()
                continue
            if kind == "tie":
                self._hashes[top] = digest(f"tie:{TIES[family(self.masters[inst])]}")
                stack.pop()
                continue
            inputs = self.inputs_of(inst)
            waiting = [source for _, source in inputs if source not in self._hashes]
            if waiting:
                stack.extend(waiting)
                continue
            inner = self.driver.get(inputs[0][1]) if family(self.masters[inst]) == "INV" else None
            if kind == "buffer":
                self._hashes[top] = self._hashes[inputs[0][1]]
            elif inner and inner[0] != "port" and family(self.masters[inner[0]]) == "INV":
                # an inverter pair, as repair leaves them, is the net before it
                source = self.inputs_of(inner[0])[0][1]
                if source not in self._hashes:
                    stack.append(source)
                    continue
                self._hashes[top] = self._hashes[source]
            else:
                terms = ",".join(f"{name}={self._hashes[source]}" for name, source in inputs)
                self._hashes[top] = digest(f"{family(self.masters[inst])}.{pin}({terms})")
            stack.pop()
        return self._hashes[net]

    def signature(self, net, functions, width):
        """Values of a net over a set of input patterns, one bit a pattern. Ports, registers and
        memory outputs take the same patterns in every netlist, so that nets with equal values most
        likely compute the same function. Patterns of a quarter each come with 1s at a density of
        1/2, 1/16, 15/16 and 1/4, so that wide decodes and their complements are reached too."""
        mask = (1 << width) - 1
        stack = [net]
        values = self._values
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            driver = self.driver.get(top)
            if driver is None:
                values[top] = leaf_value(f"open:{top}", width)
                stack.pop()
                continue
            inst, pin = driver
            if inst == "port":
                values[top] = leaf_value(f"port:{pin}", width)
                stack.pop()
                continue
            kind = self.kind(inst)
            if kind in ("register", "macro", "gate"):
                values[top] = leaf_value(f"{kind}:{inst}:{pin}", width)
                stack.pop()
                continue
            inputs = self.inputs_of(inst)
            waiting = [source for _, source in inputs if source not in values]
            if waiting:
                stack.extend(waiting)
                continue
            function = compiled(functions, self.masters[inst], pin)
            values[top] = function(**{name: values[source] for name, source in inputs}) & mask
            stack.pop()
        return values[net]

    def endpoints(self):
        """Every pin that ends a cone, keyed by instance and pin, with the net that drives it."""
        points = {}
        for inst, master in self.masters.items():
            kind = self.kind(inst)
            if kind not in ("register", "macro", "gate"):
                continue
            for pin, net in self.inputs_of(inst):
                if pin in ("CLK", "clk", "rclk", "wclk"):
                    continue
                points[(inst, pin)] = net
        for port in self.outputs:
            points[("port", port)] = port
        return points

    def clock_of(self, inst):
        """Clock pin's source: a port, or a clock gate named with its own clock and enable."""
        net = self.source(self.pins[inst]["CLK"])
        driver = self.driver.get(net)
        if driver is None:
            return ("open", net)
        if driver[0] == "port":
            return ("port", driver[1])
        return ("gate", driver[0])


def clock_root(design, inst):
    """Clock port behind a register or clock gate, through buffers and clock gates."""
    net = design.pins[inst]["CLK"]
    for _ in range(64):
        net = design.source(net)
        driver = design.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return driver[1]
        if design.kind(driver[0]) != "gate":
            return None
        net = design.pins[driver[0]]["CLK"]
    return None


def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=16).hexdigest()


def read_functions(liberty_files):
    """Output functions of the library cells, as Python expressions over their input pins."""
    import gzip
    functions = {}
    for path in liberty_files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                line = line.strip()
                match = re.match(r"^cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"^pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


_compiled = {}


def compiled(functions, master, pin):
    key = (master, pin)
    if key not in _compiled:
        try:
            text = functions[master][pin]
        except KeyError:
            raise SystemExit(f"eco: no function for {master} pin {pin} in the Liberty files")
        if text == "0":
            _compiled[key] = lambda **pins: 0
        elif text == "1":
            _compiled[key] = lambda **pins: -1
        else:
            names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
            _compiled[key] = eval(f"lambda {', '.join(names)}: {text}")
    return _compiled[key]


_leaves = {}


def leaf_value(key, width):
    if key not in _leaves:
        quarter = width // 4
        words = [int.from_bytes(hashlib.shake_256(f"{key}/{i}".encode()).digest(quarter // 8), "little")
                 for i in range(8)]
        sparse = words[1] & words[2] & words[3] & words[4]
        dense = words[1] | words[2] | words[3] | words[4]
        quarter_density = words[5] & words[6]
        _leaves[key] = (words[0] | sparse << quarter | dense << 2 * quarter
                        | quarter_density << 3 * quarter)
    return _leaves[key]

# ============================================================================
# gate_netlist.py : structural Verilog reader and scan chain tracer
# ============================================================================

import json
import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=\#])
""", re.VERBOSE)

COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class NetlistError(Exception):
    pass


class Port:
    def __init__(self, name, direction, msb, lsb):
        self.name = name
        self.direction = direction
        self.msb = msb
        self.lsb = lsb

    def bits(self):
        if self.msb is None:
            return [self.name]
        step = -1 if self.msb >= self.lsb else 1
        return [f"{self.name}[{i}]" for i in range(self.msb, self.lsb + step, step)]


class Instance:
    def __init__(self, name, cell, connections):
        self.name = name
        self.cell = cell
        self.connections = connections      # pin -> list of net bits, MSB first


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}                    # declared vectors: name -> (msb, lsb)
        self.instances = {}
        self.assigns = []
        self._alias = None
        self._loads = None
        self._port_bits = None
        self._ports_on = None

    # ------------------------------------------------------------------------
    # Nets
    # ------------------------------------------------------------------------
    def expand(self, tokens):
        """Bits of one connection expression, MSB first."""
        bits = []
        position = 0

        def primary(position):
            kind, text = tokens[position]
            if kind == "symbol" and text == "{":
                inner = []
                position += 1
                while True:
                    part, position = primary(position)
                    inner.extend(part)
                    kind, text = tokens[position]
                    if text == ",":
                        position += 1
                    elif text == "}":
                        return inner, position + 1
                    else:
                        raise NetlistError(f"{self.name}: bad concatenation near '{text}'")
            if kind == "number":
                return self.constant_bits(text), position + 1
            if kind not in ("name", "escaped"):
                raise NetlistError(f"{self.name}: bad connection near '{text}'")
            name = text
            position += 1
            if position < len(tokens) and tokens[position][1] == "[":
                msb = int(tokens[position + 1][1])
                if tokens[position + 2][1] == ":":
                    lsb = int(tokens[position + 3][1])
                    position += 5
                    step = -1 if msb >= lsb else 1
                    return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], position
                return [f"{name}[{msb}]"], position + 3
            if name in self.ranges:
                msb, lsb = self.ranges[name]
                step = -1 if msb >= lsb else 1
                return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], position
            return [name], position

        while position < len(tokens):
            part, position = primary(position)
            bits.extend(part)
        return bits

    @staticmethod
    def constant_bits(text):
        if "'" not in text:
            return ["1'b1" if b == "1" else "1'b0" for b in format(int(text), "032b")]
        width, value = text.split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value[1:] if value[0] not in "sS" else value[2:]
        digits = digits.replace("_", "")
        if base == "b":
            bits = list(digits)
        elif base == "h":
            bits = list("".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits))
        else:
            bits = list(format(int(digits, 8 if base == "o" else 10), "b"))
        width = int(width) if width else len(bits)
        bits = (["0"] * width + bits)[-width:]
        return [f"1'b{b.lower()}" for b in bits]

    def net(self, bit):
        """Canonical name of a net bit, after assign aliases."""
        if self._alias is None:
            self._build_alias()
        root = bit
        while self._alias.get(root, root) != root:
            root = self._alias[root]
        return root

    def _build_alias(self):
        self._alias = {}

        def find(bit):
            while self._alias.get(bit, bit) != bit:
                bit = self._alias[bit]
            return bit

        for left, right in self.assigns:
            a, b = find(left), find(right)
            if a == b:
                continue
            # Constants and ports stay the names of their sets.
            if b.startswith("1'b") or b in self.port_bits():
                a, b = b, a
            self._alias[b] = a

    def port_bits(self):
        if self._port_bits is None:
            self._port_bits = set()
            for port in self.ports.values():
                self._port_bits.update(port.bits())
        return self._port_bits

    def loads(self, net):
        """(instance, pin, bit index) tuples on a canonical net."""
        if self._loads is None:
            self._loads = {}
            for instance in self.instances.values():
                for pin, bits in instance.connections.items():
                    for index, bit in enumerate(bits):
                        self._loads.setdefault(self.net(bit), []).append((instance, pin, index))
        return self._loads.get(net, [])

    def pin_net(self, instance, pin, index=0):
        bits = instance.connections.get(pin)
        if not bits:
            return None
        return self.net(bits[index])

    def ports_on(self, net):
        if self._ports_on is None:
            self._ports_on = {}
            for bit in self.port_bits():
                self._ports_on.setdefault(self.net(bit), []).append(bit)
        return self._ports_on.get(net, [])


# ----------------------------------------------------------------------------
# Reader
# ----------------------------------------------------------------------------
def read(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        try:
            found = parse(COMMENTS.sub(" ", text), path)
        except (IndexError, ValueError):
            raise NetlistError(f"{path}: cannot read, or ends early")
        for module in found:
            modules[module.name] = module
    return modules


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}: cannot read '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group()))
    if position != len(text):
        raise NetlistError(f"{path}: cannot read '{text[position:position + 20]}'")
    return tokens


def parse(text, path):
    tokens = tokenize(text, path)
    modules = []
    position = 0

    def statement(position):
        end = position
        while tokens[end][1] != ";":
            end += 1
        return tokens[position:end], end + 1

    while position < len(tokens):
        kind, token = tokens[position]
        if token != "module":
            raise NetlistError(f"{path}: expected module, found '{token}'")
        header, position = statement(position)
        module = Module(header[1][1])
        module.port_order = [t for k, t in header[2:] if k in ("name", "escaped")]
        while True:
            kind, word = tokens[position]
            if word == "endmodule":
                position += 1
                break
            body, position = statement(position)
            words = [t for _, t in body]
            if word in ("input", "output", "inout", "wire"):
                msb = lsb = None
                names = words[1:]
                if names and names[0] == "[":
                    msb, lsb = int(names[1]), int(names[3])
                    names = names[5:]
                for name in [n for n in names if n != ","]:
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if word != "wire":
                        module.ports[name] = Port(name, word, msb, lsb)
            elif word == "assign":
                split = words.index("=")
                left = module.expand(body[1:split])
                right = module.expand(body[split + 1:])
                if len(left) != len(right):
                    right = (["1'b0"] * len(left) + right)[-len(left):]
                module.assigns.extend(zip(left, right))
            elif kind in ("name", "escaped"):
                cell, name = words[0], words[1]
                if words[2] != "(":
                    raise NetlistError(f"{path}: {module.name}: cannot read instance {name}")
                connections = {}
                inner = body[3:-1]
                index = 0
                while index < len(inner):
                    if inner[index][1] == ",":
                        index += 1
                        continue
                    if inner[index][1] != ".":
                        raise NetlistError(f"{path}: {module.name}: {name}: ordered connections are not read")
                    pin = inner[index + 1][1]
                    depth = 0
                    start = index + 3
                    end = start
                    while True:
                        token = inner[end][1]
                        if token == "(":
                            depth += 1
                        elif token == ")":
                            if depth == 0:
                                break
                            depth -= 1
                        end += 1
                    connections[pin] = module.expand(inner[start:end]) if end > start else []
                    index = end + 1
                module.instances[name] = Instance(name, cell, connections)
            else:
                raise NetlistError(f"{path}: {module.name}: cannot read statement '{' '.join(words[:6])}'")
        modules.append(module)
    return modules


# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------
def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return cell.startswith("BUF") or cell.startswith("HB")


def is_inverter(cell):
    return cell.startswith("INV") or cell.startswith("CKINV")


def is_clock_gate(cell):
    return cell.startswith("ICG")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.clocks = set()
        self.blocks = []
        self.flops = []

    @property
    def inverted(self):
        return self.inversions % 2 == 1


def next_stops(module, net, modules):
    """Scan inputs, block scan inputs and ports reached from a net through
    buffers and inverters, each with the inversions on the way."""
    stops = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        net, inversions = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in module.ports_on(net):
            if port.startswith("scan_out["):
                stops.append(("port", port, inversions))
        for instance, pin, index in module.loads(net):
            if is_scan_flop(instance.cell) and pin == "SI":
                stops.append(("flop", instance, inversions))
            elif (is_buffer(instance.cell) or is_inverter(instance.cell)) and pin == "A":
                out = module.pin_net(instance, "Y")
                if out is not None:
                    todo.append((out, inversions + (1 if is_inverter(instance.cell) else 0)))
            elif instance.cell in modules and pin == "scan_in":
                block = modules[instance.cell]
                stops.append(("block", (instance, block.ports["scan_in"].bits()[index]), inversions))
    return stops


def clock_source(module, net, depth=0):
    """Port that a clock pin's net comes from, through buffers, inverters
    and clock gates."""
    if depth > 64:
        return None
    ports = [p for p in module.ports_on(net) if module.ports[p.split("[")[0]].direction == "input"]
    if ports:
        return ports[0]
    for instance, pin, _ in module.loads(net):
        if (is_buffer(instance.cell) or is_inverter(instance.cell)) and pin == "Y":
            return clock_source(module, module.pin_net(instance, "A"), depth + 1)
        if is_clock_gate(instance.cell) and pin == "GCLK":
            return clock_source(module, module.pin_net(instance, "CLK"), depth + 1)
    return None


def driver(module, net):
    """Instance and output pin that drive a net, among the cells whose pins
    are known here."""
    for instance, pin, _ in module.loads(net):
        if (is_buffer(instance.cell) or is_inverter(instance.cell)) and pin == "Y":
            return instance, pin
        if is_scan_flop(instance.cell) and pin == "QN":
            return instance, pin
        if is_clock_gate(instance.cell) and pin == "GCLK":
            return instance, pin
    return None, None


def trace_chain(modules, module, index, cache=None):
    """Follows chain index of a module from scan_in[index] to scan_out[index]."""
    if cache is None:
        cache = {}
    key = (module.name, index)
    if key in cache:
        return cache[key]
    chain = Chain(index)
    if "scan_in" not in module.ports or "scan_out" not in module.ports:
        raise NetlistError(f"{module.name} has no scan_in or scan_out port")
    net = module.net(f"scan_in[{index}]")
    visited = set()
    while True:
        stops = next_stops(module, net, modules)
        where = f"{module.name} chain {index} after {chain.length} flip-flops"
        if not stops:
            raise NetlistError(f"{where}: the chain is open (no scan input or port follows)")
        if len(stops) > 1:
            names = ", ".join(describe(stop) for stop in stops[:4])
            raise NetlistError(f"{where}: the chain forks to {names}")
        kind, target, inversions = stops[0]
        chain.inversions += inversions
        if kind == "port":
            if target != f"scan_out[{index}]":
                raise NetlistError(f"{where}: the chain ends at {target}")
            break
        if kind == "flop":
            if target.name in visited:
                raise NetlistError(f"{where}: the chain loops at {target.name}")
            visited.add(target.name)
            chain.flops.append(target.name)
            chain.length += 1
            chain.inversions += 1
            clock = clock_source(module, module.pin_net(target, "CLK"))
            chain.clocks.add(clock or "unknown")
            net = module.pin_net(target, "QN")
            if net is None:
                raise NetlistError(f"{where}: {target.name} has no QN net")
        else:
            instance, pin = target
            block = modules[instance.cell]
            inner_index = int(pin.split("[")[1].rstrip("]"))
            inner = trace_chain(modules, block, inner_index, cache)
            chain.length += inner.length
            chain.inversions += inner.inversions
            outer_clocks = set()
            for clock in inner.clocks:
                port_bits = instance.connections.get(clock.split("[")[0], [])
                outer = clock_source(module, module.net(port_bits[0])) if port_bits else None
                outer_clocks.add(outer or "unknown")
            chain.clocks.update(outer_clocks)
            chain.blocks.append(f"{instance.name}.{inner_index}")
            bits = instance.connections.get("scan_out")
            if not bits:
                raise NetlistError(f"{where}: {instance.name} has no scan_out connection")
            position = block.ports["scan_out"].bits().index(f"scan_out[{inner_index}]")
            net = module.net(bits[position])
    cache[key] = chain
    return chain


def describe(stop):
    kind, target, _ = stop
    if kind == "port":
        return f"port {target}"
    if kind == "flop":
        return target.name
    return f"{target[0].name}.{target[1]}"


def chain_count(module):
    port = module.ports.get("scan_in")
    if port is None or port.msb is None:
        raise NetlistError(f"{module.name} has no scan_in bus")
    return abs(port.msb - port.lsb) + 1


# ----------------------------------------------------------------------------
# Testbench helpers
# ----------------------------------------------------------------------------
def declare(port):
    width = "" if port.msb is None else f" [{port.msb}:{port.lsb}]"
    return f"  logic{width} {port.name};"


def case_analysis(sdc_path):
    """Port values that a mode's SDC holds by set_case_analysis."""
    values = {}
    for line in open(sdc_path):
        line = line.split("#")[0].strip()
        if not line.startswith("set_case_analysis"):
            continue
        match = re.fullmatch(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", line)
        if not match:
            raise ValueError(f"{sdc_path}: cannot read '{line}'")
        values[match.group(2)] = int(match.group(1))
    return values


def design_ports(design_path):
    """Clock periods and reset polarities of a design description."""
    design = json.load(open(design_path))
    clocks = {clock["port"]: float(clock["period_ns"]) for clock in design["clocks"]}
    resets = {}
    for reset in [design["reset"]] + design.get("more_resets", []):
        resets[reset["port"]] = {"active": 0 if reset["active"] == "low" else 1, "sync": reset["sync"]}
    return clocks, resets


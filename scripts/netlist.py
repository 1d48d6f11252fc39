import re
from dataclasses import dataclass, field
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=#]")
CONSTANT = re.compile(r"(\d*)'[sS]?([bBhHdDoO])(\w+)")
BASES = {"b": 2, "h": 16, "d": 10, "o": 8}
COMMENTS = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


@dataclass
class Module:
    name: str
    ports: dict = field(default_factory=dict)  # name: (direction, msb, lsb) or (direction, None, None)
    buses: dict = field(default_factory=dict)  # name: (msb, lsb)
    instances: dict = field(default_factory=dict)  # name: (master, {pin bit: net})
    assigns: list = field(default_factory=list)  # (target net, source net)

    def port_bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def direction(self, bit):
        name = bit.split("[")[0]
        return self.ports[name][0] if name in self.ports else None


def read(paths, modules=None, ports_only=False):
    """Modules of structural netlists; with ports_only, the port declarations of any Verilog."""
    modules = {} if modules is None else modules
    for path in paths:
        text = COMMENTS.sub(" ", Path(path).read_text())
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            end = tokens.index("endmodule", position)
            module = _module(tokens[position + 1:end], path, ports_only)
            modules[module.name] = module
            position = end + 1
    return modules


def _statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            yield statement
            statement = []
        else:
            statement.append(token)


def _name(token):
    return token.rstrip() if token.startswith("\\") else token


def _module(tokens, path, ports_only):
    statements = _statements(tokens)
    header = next(statements)
    module = Module(_name(header[0]))
    for statement in statements:
        if not statement:
            continue
        keyword = statement[0]
        if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
            msb = lsb = None
            rest = statement[1:]
            if rest and rest[0] in ("wire", "reg"):
                rest = rest[1:]
            if rest and rest[0] == "[":
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for name in (_name(token) for token in rest if token != ","):
                if keyword in ("input", "output", "inout"):
                    module.ports[name] = (keyword, msb, lsb)
                if msb is not None:
                    module.buses[name] = (msb, lsb)
        elif ports_only:
            continue
        elif keyword == "assign":
            split = statement.index("=")
            targets = _expression(statement[1:split], module)
            sources = _expression(statement[split + 1:], module)
            if len(targets) != len(sources):
                raise NetlistError(f"{path}: assign of {len(sources)} bits to {len(targets)} in {module.name}")
            module.assigns.extend(zip(targets, sources))
        elif keyword in ("specify", "parameter", "localparam", "timescale"):
            raise NetlistError(f"{path}: {keyword} in {module.name} is no structural netlist")
        else:
            master, name = _name(statement[0]), _name(statement[1])
            if name == "#" or statement[2] != "(":
                raise NetlistError(f"{path}: cannot read the statement '{' '.join(statement[:6])} ...' in {module.name}")
            module.instances[name] = (master, _connections(statement[3:-1], module, path))
    return module


def _connections(tokens, module, path):
    connections = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == ",":
            position += 1
            continue
        if tokens[position] != "." or tokens[position + 2] != "(":
            raise NetlistError(f"{path}: positional or unreadable connection in {module.name} near '{' '.join(tokens[position:position + 4])}'")
        pin = _name(tokens[position + 1])
        depth, end = 0, position + 2
        while True:
            depth += tokens[end] == "("
            depth -= tokens[end] == ")"
            if depth == 0:
                break
            end += 1
        connections[pin] = _expression(tokens[position + 3:end], module)
        position = end + 1
    return connections


def _expression(tokens, module):
    """The expression's bits, most significant first; constants become '1'b0' and '1'b1'."""
    if not tokens:
        return []
    if tokens[0] == "{":
        bits, part, depth = [], [], 0
        for token in tokens[1:-1]:
            depth += token == "{"
            depth -= token == "}"
            if token == "," and depth == 0:
                bits += _expression(part, module)
                part = []
            else:
                part.append(token)
        return bits + _expression(part, module)
    if constant := CONSTANT.fullmatch(tokens[0]):
        width, base, digits = constant.groups()
        value = int(re.sub(r"[_xXzZ]", lambda match: "" if match[0] == "_" else "0", digits), BASES[base.lower()])
        return [f"1'b{(value >> index) & 1}" for index in range(int(width or 32) - 1, -1, -1)]
    name = _name(tokens[0])
    if len(tokens) == 1:
        if name in module.buses:
            msb, lsb = module.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]
    if tokens[1] == "[" and tokens[3] == "]":
        return [f"{name}[{tokens[2]}]"]
    if tokens[1] == "[" and tokens[3] == ":":
        msb, lsb = int(tokens[2]), int(tokens[4])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    raise NetlistError(f"cannot read the expression '{' '.join(tokens)}' in {module.name}")


def pin_bits(master, pin, nets):
    """{pin bit: net} for one connection, given the master's declaration."""
    if master is None or pin not in master.ports:
        return {pin: nets[0]} if len(nets) == 1 else {f"{pin}[{index}]": net for index, net in enumerate(reversed(nets))}
    bits = master.port_bits(pin)
    if len(bits) != len(nets) and nets:
        raise NetlistError(f"{pin} of {master.name} has {len(bits)} bits and is given {len(nets)}")
    return dict(zip(bits, nets))

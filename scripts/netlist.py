# Reader for flat gate-level Verilog and DEF component lists
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\n|[ \t\r]+|.",
                   re.S)


KEYWORDS = {"always", "always_ff", "always_comb", "always_latch", "initial", "reg", "logic", "integer",
            "parameter", "localparam", "generate", "function", "task", "begin", "end", "if", "case"}


class NetlistError(Exception):
    pass


def fail(message):
    print(f"ERROR: {message}")
    print("FAIL")
    sys.exit(2)


def read_text(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    if not text.strip():
        raise NetlistError(f"{path} is empty")
    return text


def tokens(text):
    line = 1
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "\n":
            line += 1
        elif token.startswith("/*"):
            line += token.count("\n")
        elif not token.isspace() and not token.startswith("//"):
            yield token, line


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Instance:
    __slots__ = ("cell", "name", "pins", "line")

    def __init__(self, cell, name, pins, line):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.line = line


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.inouts = set()
        self.instances = []
        self.aliases = {}


def read_connection(stream, path):
    # A pin takes a net, a bit, a constant or a concatenation; returns a list of bits
    bits = []
    token, line = next(stream)
    if token == ")":
        return bits, token
    if token == "{":
        while True:
            part, closing = read_connection(stream, path)
            bits.extend(part)
            if closing == "}":
                break
            if closing != ",":
                raise NetlistError(f"{path}:{line}: unexpected '{closing}' in a concatenation")
        token, line = next(stream)
        return bits, token
    if token in ("}", ","):
        return bits, token
    net = name_of(token)
    token, line = next(stream)
    if token == "[":
        index, _ = next(stream)
        closing, line = next(stream)
        if closing == ":":
            raise NetlistError(f"{path}:{line}: part selects are not read")
        if closing != "]":
            raise NetlistError(f"{path}:{line}: cannot parse the bit select of {net}")
        net = f"{net}[{index}]"
        token, line = next(stream)
    bits.append(net)
    return bits, token


def skip_statement(stream):
    for token, line in stream:
        if token == ";":
            return
    raise NetlistError("unexpected end of file")


def read_declaration(stream, netlist, kind):
    width = None
    names = []
    token, line = next(stream)
    while token != ";":
        if token == "[":
            high, _ = next(stream)
            next(stream)
            low, _ = next(stream)
            next(stream)
            width = (int(high), int(low))
        elif token != ",":
            names.append(name_of(token))
        token, line = next(stream)
    if kind in ("input", "output", "inout"):
        target = {"input": netlist.inputs, "output": netlist.outputs, "inout": netlist.inouts}[kind]
        for name in names:
            if width:
                step = 1 if width[1] >= width[0] else -1
                for bit in range(width[0], width[1] + step, step):
                    target.add(f"{name}[{bit}]")
            else:
                target.add(name)


def read_verilog(path):
    text = read_text(path)
    netlist = Netlist()
    stream = tokens(text)
    modules = []
    try:
        for token, line in stream:
            if token == "module":
                name, _ = next(stream)
                modules.append(name_of(name))
                skip_statement(stream)
            elif token == "endmodule":
                continue
            elif token in ("input", "output", "inout", "wire", "supply0", "supply1"):
                read_declaration(stream, netlist, token)
            elif token == "assign":
                left, equals = read_connection(stream, path)
                right, closing = read_connection(stream, path) if equals == "=" else ([], None)
                if closing != ";" or len(left) != len(right):
                    raise NetlistError(f"{path}:{line}: cannot parse the assignment")
                for target, source in zip(left, right):
                    netlist.aliases[target] = source
            elif re.match(r"[A-Za-z_\\]", token) and token not in KEYWORDS:
                netlist.instances.append(read_instance(stream, token, line, path))
            else:
                raise NetlistError(f"{path}:{line}: cannot parse '{token}'")
    except StopIteration:
        raise NetlistError(f"{path}: file ends inside a statement")
    if not modules:
        raise NetlistError(f"{path}: no module")
    if len(modules) > 1:
        raise NetlistError(f"{path}: {len(modules)} modules, a flat netlist is expected")
    defined = set(modules)
    for instance in netlist.instances:
        if instance.cell in defined:
            raise NetlistError(f"{path}:{instance.line}: instance of the netlist's own module")
    netlist.module = modules[0]
    return netlist


def read_instance(stream, cell, line, path):
    token, _ = next(stream)
    if token == "#":
        raise NetlistError(f"{path}:{line}: parameters on cell {cell} are not read")
    name = name_of(token)
    opening, _ = next(stream)
    if not re.match(r"[A-Za-z_\\]", token) or opening != "(":
        raise NetlistError(f"{path}:{line}: cannot parse the instance {name} of {cell}")
    pins = {}
    token, _ = next(stream)
    while token != ")":
        if token == ",":
            token, _ = next(stream)
            continue
        if token != ".":
            raise NetlistError(f"{path}:{line}: instance {name} has a connection by position")
        pin, _ = next(stream)
        opening, _ = next(stream)
        if opening != "(":
            raise NetlistError(f"{path}:{line}: cannot parse pin {pin} of {name}")
        bits, closing = read_connection(stream, path)
        if closing != ")":
            raise NetlistError(f"{path}:{line}: cannot parse pin {pin} of {name}")
        pins[name_of(pin)] = bits
        token, _ = next(stream)
    end, _ = next(stream)
    if end != ";":
        raise NetlistError(f"{path}:{line}: missing ';' after the instance {name}")
    return Instance(cell, name, pins, line)


def read_def_components(path, connections=False):
    # The COMPONENTS section, and with connections the pins of every net from NETS
    text = read_text(path)
    netlist = Netlist()
    section = None
    expected = None
    by_name = {}
    directions = {}
    statement = ""
    reading = False
    ended = set()
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if line.startswith("DESIGN "):
            netlist.module = line.split()[1]
        elif line.startswith("COMPONENTS "):
            section = "components"
            expected = int(line.split()[1])
        elif line.startswith("PINS ") and connections:
            section = "pins"
        elif line.startswith("NETS ") and connections:
            section = "nets"
        elif line.startswith("END "):
            ended.add(line.split()[1])
            section = None
        elif section == "components" and line.startswith("- "):
            fields = line.split()
            if len(fields) < 3:
                raise NetlistError(f"{path}:{number}: cannot parse '{line}'")
            instance = Instance(fields[2], fields[1].replace("\\", ""), {}, number)
            netlist.instances.append(instance)
            by_name[fields[1]] = instance
        elif section == "pins":
            statement = line if line.startswith("- ") else f"{statement} {line}"
            if statement.endswith(";"):
                match = re.match(r"- (\S+) .*\+ DIRECTION (\w+)", statement)
                if match:
                    directions[match.group(1)] = match.group(2)
                statement = ""
        elif section == "nets":
            # Pins come before the first '+' of a net, routing after it
            if line.startswith("- "):
                net = line.split()[1].replace("\\", "")
                reading = True
            if not reading:
                continue
            head = line.split(" + ")[0] if not line.startswith("+") else ""
            if line.startswith("+") or " + " in line or line.endswith(";"):
                reading = False
            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if owner == "PIN":
                    kind = directions.get(pin)
                    if kind is None:
                        raise NetlistError(f"{path}:{number}: net {net} names pin {pin}, which PINS lacks")
                    {"INPUT": netlist.inputs, "OUTPUT": netlist.outputs}.get(kind, netlist.inouts).add(net)
                    continue
                instance = by_name.get(owner)
                if instance is None:
                    raise NetlistError(f"{path}:{number}: net {net} names component {owner}, which COMPONENTS lacks")
                instance.pins.setdefault(pin, []).append(net)
    if expected is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    if expected != len(netlist.instances):
        raise NetlistError(f"{path}: COMPONENTS gives {expected} but {len(netlist.instances)} were read")
    missing = [name for name in ("COMPONENTS",) + (("PINS", "NETS") if connections else ()) if name not in ended]
    if missing:
        raise NetlistError(f"{path} ends before the end of its {', '.join(missing)} section")
    if connections and not any(instance.pins for instance in netlist.instances):
        raise NetlistError(f"{path}: no connection read from a NETS section")
    return netlist


def read_any(path, connections=False):
    if path.endswith(".def"):
        return read_def_components(path, connections)
    return read_verilog(path)

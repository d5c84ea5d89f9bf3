import re

TOKEN = re.compile(r"""
    \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)
  | (?P<constant>\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<mark>[().,;{}=\[\]:])
  | (?P<other>\S)
""", re.VERBOSE)

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}        # bit name: input or output
        self.instances = {}    # name: (master, {pin: net})
        self.aliases = []      # (left net, right net) of each assign

    def nets(self):
        pins = {}
        for name, (master, connections) in self.instances.items():
            for pin, net in connections.items():
                if net is not None:
                    pins.setdefault(net, []).append((name, pin))
        return pins


def tokens(text):
    for match in TOKEN.finditer(COMMENT.sub(" ", text)):
        kind = match.lastgroup
        if kind == "other":
            raise NetlistError(f"unexpected character {match.group()!r} at offset {match.start()}")
        yield kind, match.group(kind)


def statements(text):
    statement = []
    for kind, value in tokens(text):
        if kind == "name" and value == "endmodule":
            if statement:
                raise NetlistError("statement without ';' before endmodule")
            yield [(kind, value)]
        elif kind == "mark" and value == ";":
            yield statement
            statement = []
        else:
            statement.append((kind, value))
    if statement:
        raise NetlistError("text after the last statement")


def net_list(items):
    # A bus pin takes a concatenation, most significant bit first.
    if not items:
        return []
    if items[0] == ("mark", "{"):
        if items[-1] != ("mark", "}"):
            raise NetlistError("unclosed concatenation")
        nets = []
        for kind, value in items[1:-1]:
            if kind == "mark" and value == ",":
                continue
            if kind not in ("escaped", "name", "constant"):
                raise NetlistError(f"unexpected {value!r} in a concatenation")
            nets.append(None if kind == "constant" else value)
        return nets
    if len(items) != 1 or items[0][0] not in ("escaped", "name", "constant"):
        raise NetlistError(f"cannot read connection {' '.join(v for _, v in items)!r}")
    kind, value = items[0]
    return [None if kind == "constant" else value]


def instance(statement):
    kinds = [kind for kind, _ in statement]
    if len(statement) < 4 or kinds[0] not in ("name", "escaped") or kinds[1] not in ("name", "escaped") \
            or statement[2] != ("mark", "(") or statement[-1] != ("mark", ")"):
        raise NetlistError(f"cannot read statement {' '.join(v for _, v in statement[:6])!r}")
    master, name = statement[0][1], statement[1][1]
    connections = {}
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ("mark", ","):
            position += 1
            continue
        if body[position] != ("mark", ".") or body[position + 2] != ("mark", "("):
            raise NetlistError(f"instance {name} has a connection by position")
        pin = body[position + 1][1]
        depth = 0
        end = position + 2
        while True:
            if body[end] == ("mark", "("):
                depth += 1
            elif body[end] == ("mark", ")"):
                depth -= 1
                if depth == 0:
                    break
            end += 1
        nets = net_list(body[position + 3:end])
        if len(nets) == 1 and not (body[position + 3] == ("mark", "{")):
            connections[pin] = nets[0]
        else:
            for index, net in enumerate(nets):
                connections[f"{pin}[{len(nets) - 1 - index}]"] = net
        position = end + 1
    return master, name, connections


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    netlist = Netlist()
    modules = 0
    for statement in statements(text):
        if not statement:
            continue
        head = statement[0][1]
        if head == "module":
            modules += 1
            netlist.module = statement[1][1]
        elif head == "endmodule":
            continue
        elif head in ("input", "output", "inout"):
            rest = statement[1:]
            width = None
            if rest and rest[0] == ("mark", "["):
                if len(rest) < 5 or rest[1][0] != "number" or rest[3][0] != "number":
                    raise NetlistError(f"cannot read port range of {' '.join(v for _, v in statement)!r}")
                msb, lsb = int(rest[1][1]), int(rest[3][1])
                width = (msb, lsb)
                rest = rest[5:]
            for kind, value in rest:
                if kind == "mark":
                    continue
                if width is None:
                    netlist.ports[value] = head
                else:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        netlist.ports[f"{value}[{bit}]"] = head
        elif head in ("wire", "supply0", "supply1"):
            continue
        elif head == "assign":
            if len(statement) != 4 or statement[2] != ("mark", "="):
                raise NetlistError(f"cannot read assign {' '.join(v for _, v in statement)!r}")
            netlist.aliases.append((statement[1][1], None if statement[3][0] == "constant" else statement[3][1]))
        else:
            try:
                master, name, connections = instance(statement)
            except IndexError:
                raise NetlistError(f"cannot read statement {' '.join(v for _, v in statement[:6])!r}") from None
            if name in netlist.instances:
                raise NetlistError(f"instance {name} appears twice")
            netlist.instances[name] = (master, connections)
    if modules != 1:
        raise NetlistError(f"{path} holds {modules} modules, one expected")
    return netlist


def read_def_components(path):
    # Component names keep the DEF's escapes, which are dropped here to match the netlist.
    components = {}
    inside = False
    pending = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                inside = True
                continue
            if not inside:
                continue
            if stripped.startswith("END COMPONENTS"):
                if pending:
                    raise NetlistError("unfinished component at END COMPONENTS")
                return components
            pending = f"{pending} {stripped}".strip()
            if not pending.endswith(";"):
                continue
            fields = pending.split()
            pending = ""
            if len(fields) < 3 or fields[0] != "-":
                raise NetlistError(f"cannot read component line {stripped!r}")
            components[fields[1].replace("\\", "")] = fields[2]
    raise NetlistError(f"{path} has no complete COMPONENTS section")

"""Reading and writing of a flat gate-level Verilog netlist, for the revision scripts.

A netlist holds one module of port and wire declarations and cell instances with named pin
connections, as gatesyn and laypnr's write_verilog write them. The text is kept as it was read:
an edited instance is written again in place, and new declarations and instances go before
endmodule. Names are kept without the escape: the net written '\\u_regs.ack_rdata[2] ' is named
'u_regs.ack_rdata[2]', and the bit 3 of a declared bus 'tst_so' is named 'tst_so[3]'.
"""
import re

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")


class NetlistError(Exception):
    """A netlist, a library or an edit that cannot be read or applied."""


def lexer(text, start, end):
    """Tokens of text[start:end] as (kind, value, offset); kinds: name, number, punct."""
    tokens = []
    i = start
    while i < end:
        char = text[i]
        if char.isspace():
            i += 1
        elif text.startswith("//", i):
            newline = text.find("\n", i)
            i = end if newline < 0 else newline + 1
        elif text.startswith("/*", i):
            close = text.find("*/", i + 2)
            if close < 0:
                raise NetlistError(f"comment left open at offset {i}")
            i = close + 2
        elif char == "\\":
            # Escaped name: up to the next white space
            j = i + 1
            while j < end and not text[j].isspace():
                j += 1
            tokens.append(("name", text[i + 1:j], i))
            i = j
        elif char.isalpha() or char == "_":
            j = i + 1
            while j < end and (text[j].isalnum() or text[j] in "_$"):
                j += 1
            tokens.append(("name", text[i:j], i))
            i = j
        elif char.isdigit() or char == "'":
            j = i + 1
            while j < end and (text[j].isalnum() or text[j] in "'_"):
                j += 1
            tokens.append(("number", text[i:j], i))
            i = j
        else:
            tokens.append(("punct", char, i))
            i += 1
    return tokens


def spell(name):
    """Verilog spelling of a net or instance name."""
    if SIMPLE_NAME.match(name):
        return name
    return "\\" + name + " "


class Raw(str):
    """A connection that is no single net, such as a concatenation, kept as written."""


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins          # list of [pin, net or None], in the written order
        self.span = span          # (start, end) of the statement in the text, end after ';'
        self.changed = False

    def net_of(self, pin):
        for entry in self.pins:
            if entry[0] == pin:
                return entry[1]
        return None

    def has_pin_entry(self, pin):
        return any(entry[0] == pin for entry in self.pins)

    def set_pin(self, pin, net):
        for entry in self.pins:
            if entry[0] == pin:
                entry[1] = net
                self.changed = True
                return
        self.pins.append([pin, net])
        self.changed = True

    def text(self, spell_net):
        parts = []
        for pin, net in self.pins:
            if net is None:
                written = ""
            elif isinstance(net, Raw):
                written = str(net)
            else:
                written = spell_net(net)
            parts.append(f"    .{pin}({written})")
        return f"  {self.master} {spell(self.name)} (\n" + ",\n".join(parts) + "\n  );"


class Netlist:
    """One flat module: ports, nets, instances."""

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.nets = {}            # name -> kind (wire, input, output)
        self.buses = {}           # bus name -> (msb, lsb, kind)
        self.instances = {}       # name -> Instance
        self.order = []           # instance names in text order
        self.new_nets = []
        self.new_instances = []
        self.first_instance = None
        self._parse()

    def _parse(self):
        text = self.text
        header = re.search(r"^\s*module\s+", text, re.M)
        if header is None:
            raise NetlistError(f"{self.path}: no module")
        if len(re.findall(r"^\s*module\s+", text, re.M)) != 1:
            raise NetlistError(f"{self.path}: more than one module; a flat netlist is expected")
        self.end = text.rfind("endmodule")
        if self.end < 0:
            raise NetlistError(f"{self.path}: no endmodule")
        tokens = lexer(text, header.start(), self.end)
        # Split into statements at ';'
        statements = []
        current = []
        for token in tokens:
            current.append(token)
            if token == ("punct", ";", token[2]):
                statements.append(current)
                current = []
        if current:
            raise NetlistError(f"{self.path}: text after the last ';' before endmodule")
        for statement in statements:
            self._statement(statement)

    def _statement(self, tokens):
        first = tokens[0][1]
        if first == "module":
            self.top = tokens[1][1]
            return
        if first in ("input", "output", "inout", "wire"):
            self._declaration(first, tokens[1:-1])
            return
        if first == "assign":
            raise NetlistError(f"{self.path}: assign statements are not read (offset {tokens[0][2]})")
        # Instance: MASTER NAME ( .PIN(NET), ... ) ;
        if len(tokens) < 4 or tokens[0][0] != "name" or tokens[1][0] != "name" or tokens[2][1] != "(":
            raise NetlistError(f"{self.path}: statement at offset {tokens[0][2]} is no instance")
        master, name = tokens[0][1], tokens[1][1]
        pins = []
        i = 3
        while i < len(tokens) and tokens[i][1] != ")":
            if tokens[i][1] == ",":
                i += 1
                continue
            if tokens[i][1] != "." or tokens[i + 1][0] != "name" or tokens[i + 2][1] != "(":
                raise NetlistError(f"{self.path}: instance {name}: connection by order is not read")
            pin = tokens[i + 1][1]
            j = i + 3
            parts = []
            while tokens[j][1] != ")":
                parts.append(tokens[j])
                j += 1
            pins.append([pin, self._net_name(parts, name, pin)])
            i = j + 1
        if name in self.instances:
            raise NetlistError(f"{self.path}: instance {name} twice")
        end = tokens[-1][2] + 1
        if self.first_instance is None:
            self.first_instance = tokens[0][2]
        self.instances[name] = Instance(master, name, pins, (tokens[0][2], end))
        self.order.append(name)

    def _net_name(self, parts, inst, pin):
        if not parts:
            return None
        if len(parts) == 1 and parts[0][0] in ("name", "number"):
            return parts[0][1]
        # bus bit: name [ number ]
        if (len(parts) == 4 and parts[0][0] == "name" and parts[1][1] == "[" and parts[2][0] == "number"
                and parts[3][1] == "]"):
            return f"{parts[0][1]}[{parts[2][1]}]"
        # Anything else (a concatenation on a macro's bus pin) is kept as written and not edited
        return Raw(self.text[parts[0][2]:parts[-1][2] + len(parts[-1][1])])

    def _declaration(self, kind, tokens):
        rng = None
        if tokens and tokens[0][1] == "[":
            if len(tokens) < 5 or tokens[2][1] != ":" or tokens[4][1] != "]":
                raise NetlistError(f"{self.path}: declaration range at offset {tokens[0][2]}")
            rng = (int(tokens[1][1]), int(tokens[3][1]))
            tokens = tokens[5:]
        for token in tokens:
            if token[1] == ",":
                continue
            if token[0] != "name":
                raise NetlistError(f"{self.path}: declaration at offset {token[2]}")
            if rng is None:
                self.nets[token[1]] = kind if token[1] not in self.nets or kind != "wire" else self.nets[token[1]]
            else:
                self.buses[token[1]] = (rng[0], rng[1], kind)
                low, high = min(rng), max(rng)
                for bit in range(low, high + 1):
                    self.nets[f"{token[1]}[{bit}]"] = kind

    def spell_net(self, name):
        """Spelling of a net in a connection: a bit of a declared bus, a constant, a plain or an
        escaped name."""
        match = re.match(r"([A-Za-z_][A-Za-z0-9_$]*)\[(\d+)\]\Z", name)
        if match and match.group(1) in self.buses:
            return name
        if name[0].isdigit() or name[0] == "'":
            return name
        return spell(name)

    def has_net(self, name):
        return name in self.nets

    def add_net(self, name):
        if not SIMPLE_NAME.match(name):
            raise NetlistError(f"new net {name}: a plain name is wanted")
        if name in self.nets or name in self.buses:
            raise NetlistError(f"new net {name} exists")
        self.nets[name] = "wire"
        self.new_nets.append(name)

    def add_instance(self, master, name, pins):
        if name in self.instances:
            raise NetlistError(f"new instance {name} exists")
        inst = Instance(master, name, [list(p) for p in pins], None)
        self.instances[name] = inst
        self.order.append(name)
        self.new_instances.append(name)
        return inst

    def write(self, path):
        """The text as read, with edited instances written again and the new ones added: new nets
        are declared before the first instance, since a name used before its declaration is
        declared twice; new instances go before endmodule."""
        pieces = []
        position = 0
        edited = sorted((inst.span, inst) for inst in self.instances.values()
                        if inst.changed and inst.span is not None)
        declare_at = self.first_instance if self.first_instance is not None else self.end
        declared = False

        def declarations():
            lines = ["// nets added by the revision scripts\n"]
            lines += [f"  wire {spell(net)};\n" for net in self.new_nets]
            return "".join(lines) + "  "

        for (start, end), inst in edited:
            if not declared and declare_at <= start:
                pieces.append(self.text[position:declare_at])
                if self.new_nets:
                    pieces.append(declarations())
                position = declare_at
                declared = True
            pieces.append(self.text[position:start])
            pieces.append(inst.text(self.spell_net).lstrip())
            position = end
        if not declared:
            pieces.append(self.text[position:declare_at])
            if self.new_nets:
                pieces.append(declarations())
            position = declare_at
        pieces.append(self.text[position:self.end])
        if self.new_instances:
            pieces.append("  // instances added by the revision scripts\n")
            for name in self.new_instances:
                pieces.append(self.instances[name].text(self.spell_net) + "\n")
        pieces.append(self.text[self.end:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))


def liberty_pins(path):
    """Pin directions of each cell of a Liberty file: {cell: {pin: direction}}."""
    cells = {}
    cell = None
    pin = None
    depth = 0
    cell_depth = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if match:
                cell = match.group(1)
                cells[cell] = {}
                cell_depth = depth
            match = re.match(r'pin\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if match and cell is not None:
                pin = match.group(1)
            match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
            if match and cell is not None and pin is not None:
                cells[cell][pin] = match.group(1)
            depth += stripped.count("{") - stripped.count("}")
            if cell is not None and depth <= cell_depth:
                cell = None
                pin = None
    if not cells:
        raise NetlistError(f"{path}: no cell read")
    return cells


def drivers(netlist, directions):
    """Number of drivers of each net: output pins of instances and input ports."""
    count = {}
    for name, kind in netlist.nets.items():
        if kind == "input":
            count[name] = count.get(name, 0) + 1
    for inst in netlist.instances.values():
        pins = directions.get(inst.master)
        if pins is None:
            continue
        for pin, net in inst.pins:
            if net is not None and not isinstance(net, Raw) and pins.get(pin) == "output":
                count[net] = count.get(net, 0) + 1
    return count

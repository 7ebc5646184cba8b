import glob
import hashlib
import os
import re
import sys

TOKEN = re.compile(r"\\\S+\s?|[A-Za-z_][\w$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_PINS = {"SE", "SI"}


def pin_directions(lef_files):
    directions = {}
    macro = pin = None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def kit_lefs(lib_dir, flow_home):
    lefs = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += sorted(glob.glob(os.path.join(flow_home, "platforms/asap7/lef/fakeram*.lef")))
    if not lefs:
        sys.exit("no cell LEF under %s" % lib_dir)
    return lefs


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """flat Yosys netlist: cells with their pins, each pin a list of bit nets"""

    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.widths = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.at = 0
        self.parse(directions)
        self.index()

    def next(self):
        token = self.tokens[self.at]
        self.at += 1
        return token

    def peek(self):
        return self.tokens[self.at]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.expression()
                token = self.next()
                if token == "}":
                    return bits
                assert token == ",", token
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(digits, base)
            return ["1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width)))]
        name = clean(token)
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            if self.peek() == ":":
                self.next()
                low = int(self.next())
                self.next()
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            self.next()
            return ["%s[%d]" % (name, high)]
        width = self.widths.get(name)
        if width:
            high, low = width
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.next()
            low = int(self.next())
            self.next()
            width = (high, low)
        names = []
        while True:
            names.append(clean(self.next()))
            token = self.next()
            if token == ";":
                break
        for name in names:
            if width:
                self.widths[name] = width
            if kind in ("input", "output"):
                self.ports[name] = kind
        return names

    def parse(self, directions):
        assert self.next() == "module"
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "wire", "inout"):
                self.declaration(token)
                continue
            if token == "assign":
                left = self.expression()
                assert self.next() == "="
                right = self.expression()
                assert self.next() == ";"
                for target, source in zip(left, right):
                    name = "assign:%s" % target
                    self.cells[name] = {"type": "ASSIGN", "pins": {"A": [source], "Y": [target]},
                                        "out": {"Y"}}
                continue
            cell_type = token
            name = clean(self.next())
            assert self.next() == "(", name
            pins = {}
            while self.peek() != ")":
                assert self.next() == "."
                pin = self.next()
                assert self.next() == "("
                pins[pin] = self.expression() if self.peek() != ")" else []
                assert self.next() == ")"
                if self.peek() == ",":
                    self.next()
            self.next()
            assert self.next() == ";"
            if cell_type not in directions:
                sys.exit("netlist: no LEF view of %s (%s)" % (cell_type, name))
            outputs = {pin for pin in pins if directions[cell_type].get(pin) == "OUTPUT"}
            self.cells[name] = {"type": cell_type, "pins": pins, "out": outputs}

    def index(self):
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for pin, bits in cell["pins"].items():
                for position, bit in enumerate(bits):
                    if pin in cell["out"]:
                        self.driver[bit] = (name, pin, position)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin, position))
        self.flops = sorted(name for name, cell in self.cells.items() if cell["type"].startswith("SDFH"))

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if cell_type.startswith("SDFH"):
            return "flop"
        if cell_type.startswith("ICG"):
            return "gate"
        if cell_type.startswith("fakeram"):
            return "macro"
        return "logic"


def function_of(cell_type):
    """cell function without drive strength or threshold flavour"""
    base = cell_type.split("_ASAP7")[0]
    return re.sub(r"x\d+(p\d+)?$", "", base)


class Cones:
    """structural signature of each net back to flops, ports, macros and gates"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def leaf(self, net):
        if net.startswith("1'b"):
            return "const:" + net
        found = self.netlist.driver.get(net)
        if found is None:
            base = net.split("[")[0]
            if base in self.netlist.ports:
                return "port:" + net
            return "undriven:" + net
        name, pin, position = found
        kind = self.netlist.kind(name)
        if kind == "logic":
            return None
        return "%s:%s/%s[%d]" % (kind, name, pin, position)

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.memo[current] = leaf
                stack.pop()
                continue
            name, pin, _ = self.netlist.driver[current]
            cell = self.netlist.cells[name]
            inputs = [(input_pin, bits[0]) for input_pin, bits in sorted(cell["pins"].items())
                      if input_pin not in cell["out"] and bits]
            missing = [bit for _, bit in inputs if bit not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = function_of(cell["type"]) + "/" + pin + "(" + ",".join(
                "%s=%s" % (input_pin, self.memo[bit]) for input_pin, bit in inputs) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]

    def walk(self, nets):
        """logic cells and leaves behind the given nets"""
        cells = set()
        leaves = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is not None:
                leaves.add(leaf)
                continue
            name = self.netlist.driver[net][0]
            cells.add(name)
            cell = self.netlist.cells[name]
            for pin, bits in cell["pins"].items():
                if pin not in cell["out"]:
                    stack.extend(bits)
        return cells, leaves

    def leaves(self, net):
        return self.walk([net])[1]

    def cone(self, nets):
        return self.walk(nets)[0]


def flop_signature(cones, name):
    cell = cones.netlist.cells[name]
    parts = []
    for pin, bits in sorted(cell["pins"].items()):
        if pin in cell["out"] or pin in SCAN_PINS:
            continue
        parts.append("%s=%s" % (pin, cones.signature(bits[0])))
    return function_of(cell["type"]) + "(" + ",".join(parts) + ")"


def cell_functions(liberty_files):
    """output pin functions of combinational cells, as Python expressions over 64-bit words"""
    functions = {}
    for path in liberty_files:
        opener = __import__("gzip").open if path.endswith(".gz") else open
        cell = pin = None
        for line in opener(path, "rt"):
            found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r"\s*function\s*:\s*\"(.*)\"\s*;", line)
            if found and cell and pin:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                functions.setdefault(cell, {})[pin] = compile(text, cell + "/" + pin, "eval")
    return functions


class Simulator:
    """random words through the combinational logic, leaves keyed by name"""

    MASK = (1 << 64) - 1

    def __init__(self, netlist, cones, functions, seed, rename=None):
        self.netlist = netlist
        self.cones = cones
        self.functions = functions
        self.seed = seed
        self.rename = rename or {}
        self.values = {}

    def leaf_value(self, key):
        for old, new in self.rename.items():
            key = key.replace(":%s/" % new, ":%s/" % old)
        if key == "const:1'b0":
            return 0
        if key == "const:1'b1":
            return self.MASK
        digest = hashlib.sha256(("%d:%s" % (self.seed, key)).encode()).digest()
        return int.from_bytes(digest[:8], "little")

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.cones.leaf(current)
            if leaf is not None:
                self.values[current] = self.leaf_value(leaf)
                stack.pop()
                continue
            name, pin, _ = self.netlist.driver[current]
            cell = self.netlist.cells[name]
            inputs = {input_pin: bits[0] for input_pin, bits in cell["pins"].items()
                      if input_pin not in cell["out"] and bits}
            missing = [bit for bit in inputs.values() if bit not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if cell["type"] == "ASSIGN":
                result = self.values[inputs["A"]]
            else:
                function = self.functions.get(cell["type"], {}).get(pin)
                if function is None:
                    sys.exit("netlist: no function for %s/%s" % (cell["type"], pin))
                result = eval(function, {}, {"v": {p: self.values[b] for p, b in inputs.items()}}) & self.MASK
            self.values[current] = result
            stack.pop()
        return self.values[net]

#!/usr/bin/env python3
import argparse
import collections
import heapq
import random
import re
import sys

import pycosat

DRIVE = re.compile(r"_\d+$")
SYMMETRIC = re.compile(r"^!?\(?\s*([A-Za-z]\w*)(\s*([*&+|^])\s*[A-Za-z]\w*)*\s*\)?$")


def base_type(master):
    return DRIVE.sub("", master)


class Library:
    def __init__(self):
        self.directions = {}
        self.blocks = set()
        self.sequential = set()
        self.clock_pins = collections.defaultdict(set)
        self.functions = {}
        self.compiled = {}
        self.kinds = {}

    def read_lef(self, path):
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    self.directions.setdefault(macro, {})
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    self.blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    self.directions[macro][pin] = words[1].lower()
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def read_liberty(self, path):
        with open(path) as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, match in enumerate(starts):
            name = match.group(1)
            body = text[match.end():starts[index + 1].start() if index + 1 < len(starts) else len(text)]
            if re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(", body) \
                    or "clock_gating_integrated_cell" in body:
                self.sequential.add(name)
            pins = list(re.finditer(r'\bpin\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body))
            for pin_index, pin_match in enumerate(pins):
                end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                pin_body = body[pin_match.end():end]
                pin = pin_match.group(1)
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?', pin_body)
                if direction and direction.group(1) in ("input", "output", "inout"):
                    self.directions.setdefault(name, {}).setdefault(pin, direction.group(1))
                if re.search(r'\bclock\s*:\s*"?true"?', pin_body):
                    self.clock_pins[name].add(pin)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function:
                    self.functions[(name, pin)] = function.group(1).strip()

    def evaluator(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            inputs = self.inputs(master)
            expression = self.functions[key]
            for name in sorted(inputs, key=len, reverse=True):
                expression = re.sub(rf"\b{name}\b", f"v[{inputs.index(name)}]", expression)
            expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
            self.compiled[key] = eval(f"lambda v, mask: ({expression}) & mask")
        return self.compiled[key]

    def is_sequential(self, master):
        return master in self.sequential or master in self.blocks

    def is_clock_pin(self, master, pin):
        if master in self.blocks:
            return re.search(r"CLK$", pin) is not None
        return pin in self.clock_pins.get(master, ())

    def direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            sys.exit(f"compare: no view of cell {master}")
        if pin not in pins:
            sys.exit(f"compare: cell {master} has no pin {pin}")
        return pins[pin]

    def inputs(self, master):
        return sorted(pin for pin, way in self.directions[master].items() if way == "input")

    def outputs(self, master):
        return sorted(pin for pin, way in self.directions[master].items() if way == "output")

    # "buffer", "inverter", "constant", "symmetric" or "" for a combinational cell's output pin
    def output_kind(self, master, pin):
        key = (master, pin)
        if key not in self.kinds:
            self.kinds[key] = self.find_kind(master, pin)
        return self.kinds[key]

    def find_kind(self, master, pin):
        function = self.functions.get((master, pin), "")
        inputs = self.inputs(master)
        if function in ("0", "1"):
            return "constant"
        if len(inputs) == 1 and function == inputs[0]:
            return "buffer"
        if len(inputs) == 1 and function.replace(" ", "") in (f"!{inputs[0]}", f"!({inputs[0]})"):
            return "inverter"
        match = SYMMETRIC.match(function)
        if match and len(inputs) > 1:
            operators = set(re.findall(r"[*&+|^]", function))
            names = re.findall(r"[A-Za-z]\w*", function)
            if len(operators) == 1 and sorted(names) == inputs:
                return "symmetric"
        return ""


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{}.,;:=])")


def odb_name(escaped, plain):
    if escaped is not None:
        return escaped.replace("[", "\\[").replace("]", "\\]")
    return plain


class Netlist:
    def __init__(self, path, top, library):
        self.library = library
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.input_cache = {}
        self.order = []
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [match for match in TOKEN.finditer(text)]
        self.position = 0
        self.parse(top)
        self.connect()

    def token(self, ahead=0):
        if self.position + ahead >= len(self.tokens):
            return None
        return self.tokens[self.position + ahead]

    def text(self, ahead=0):
        token = self.token(ahead)
        return None if token is None else token.group(0)

    def take(self, expected=None):
        token = self.token()
        if token is None:
            sys.exit("compare: netlist ends early")
        if expected is not None and token.group(0) != expected:
            sys.exit(f"compare: '{expected}' expected, '{token.group(0)}' found")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.group(1) is None and token.group(2) is None:
            sys.exit(f"compare: a name expected, '{token.group(0)}' found")
        return token.group(1), token.group(2)

    def parse(self, top):
        while self.text() is not None:
            if self.text() == "module":
                self.take()
                escaped, plain = self.name()
                if (escaped or plain) == top:
                    self.parse_module()
                    return
            self.position += 1
        sys.exit(f"compare: no module {top}")

    def parse_module(self):
        depth = 0
        while True:
            word = self.text()
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif word == ";" and depth == 0:
                self.take()
                break
            self.take()
        while self.text() != "endmodule":
            word = self.text()
            if word in ("input", "output", "wire", "inout"):
                self.parse_declaration(self.take().group(0))
            elif word == "assign":
                sys.exit("compare: assign statements are not read")
            else:
                self.parse_instance()
        self.take()

    def parse_range(self):
        if self.text() != "[":
            return None
        self.take("[")
        high = int(self.take().group(0))
        self.take(":")
        low = int(self.take().group(0))
        self.take("]")
        return high, low

    def parse_declaration(self, kind):
        span = self.parse_range()
        while True:
            escaped, plain = self.name()
            name = odb_name(escaped, plain)
            bits = [name] if span is None else [f"{name}[{bit}]" for bit in self.bit_range(span)]
            if span is not None:
                self.widths[name] = span
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            elif kind == "inout":
                sys.exit("compare: inout ports are not read")
            if self.text() == ",":
                self.take()
                continue
            self.take(";")
            return

    @staticmethod
    def bit_range(span):
        high, low = span
        step = -1 if high >= low else 1
        return list(range(high, low + step, step))

    # the nets of an expression, most significant first
    def parse_expression(self):
        word = self.text()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.parse_expression())
                if self.text() == ",":
                    self.take()
                    continue
                self.take("}")
                return bits
        token = self.take()
        if token.group(3) is not None:
            value = token.group(3)
            width, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"<const{(number >> bit) & 1}>" for bit in reversed(range(int(width)))]
        if token.group(1) is None and token.group(2) is None:
            sys.exit(f"compare: a net expected, '{token.group(0)}' found")
        name = odb_name(token.group(1), token.group(2))
        if self.text() == "[":
            self.take()
            high = int(self.take().group(0))
            if self.text() == ":":
                self.take()
                low = int(self.take().group(0))
                self.take("]")
                return [f"{name}[{bit}]" for bit in self.bit_range((high, low))]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in self.widths:
            return [f"{name}[{bit}]" for bit in self.bit_range(self.widths[name])]
        return [name]

    def parse_instance(self):
        master = self.take().group(0)
        escaped, plain = self.name()
        name = odb_name(escaped, plain)
        self.take("(")
        pins = {}
        while self.text() != ")":
            self.take(".")
            pin = self.take().group(0)
            self.take("(")
            bits = [] if self.text() == ")" else self.parse_expression()
            self.take(")")
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net
            if self.text() == ",":
                self.take()
        self.take(")")
        self.take(";")
        if name in self.cells:
            sys.exit(f"compare: cell {name} appears twice")
        self.cells[name] = (master, pins)

    def connect(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("<port>", port)
        for port in self.outputs:
            self.loads[port].append(("<port>", port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                way = self.library.direction(master, pin)
                if way == "output":
                    if net.startswith("<const"):
                        continue
                    if net in self.driver:
                        sys.exit(f"compare: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, cell):
        return self.cells[cell][0]

    def is_sequential(self, cell):
        return self.library.is_sequential(self.master(cell))

    def input_pins(self, cell):
        found = self.input_cache.get(cell)
        if found is None:
            master, pins = self.cells[cell]
            found = [(pin, net) for pin, net in sorted(pins.items()) if self.library.direction(master, pin) == "input"]
            self.input_cache[cell] = found
        return found


class Shapes:
    """Structural identities of nets, shared by every netlist: two nets get the same number when their cones up to
    registers, ports, macro outputs and constants are built alike, with buffers seen through and drive strengths
    ignored."""

    def __init__(self):
        self.numbers = {}
        self.keys = []

    def number(self, key):
        if key not in self.numbers:
            self.numbers[key] = len(self.keys)
            self.keys.append(key)
        return self.numbers[key]

    # an inverter of an inverter is its input
    def inverse(self, child):
        key = self.keys[child]
        if key[0] == "not":
            return key[1]
        return self.number(("not", child))

    def of_netlist(self, netlist, tag):
        library = netlist.library
        memo = {}
        for start in list(netlist.driver) + list(netlist.loads):
            if start in memo:
                continue
            stack = [start]
            visiting = set()
            while stack:
                net = stack[-1]
                if net in memo:
                    stack.pop()
                    continue
                if net.startswith("<const"):
                    memo[net] = self.number(("const", net[6]))
                    stack.pop()
                    continue
                source = netlist.driver.get(net)
                if source is None:
                    memo[net] = self.number(("undriven", tag, net))
                    stack.pop()
                    continue
                cell, pin = source
                if cell == "<port>":
                    memo[net] = self.number(("port", pin))
                    stack.pop()
                    continue
                master = netlist.master(cell)
                if library.is_sequential(master):
                    memo[net] = self.number(("seq", cell, pin))
                    stack.pop()
                    continue
                kind = library.output_kind(master, pin)
                if kind == "constant":
                    memo[net] = self.number(("const", library.functions[(master, pin)]))
                    stack.pop()
                    continue
                inputs = netlist.input_pins(cell)
                waiting = [input_net for _, input_net in inputs if input_net not in memo]
                if waiting:
                    if net in visiting:
                        sys.exit(f"compare: combinational loop through net {net}")
                    visiting.add(net)
                    stack.extend(waiting)
                    continue
                stack.pop()
                netlist.order.append(net)
                if kind == "buffer":
                    memo[net] = memo[inputs[0][1]]
                    continue
                if kind == "inverter":
                    memo[net] = self.inverse(memo[inputs[0][1]])
                    continue
                children = [memo[input_net] for _, input_net in inputs]
                if kind == "symmetric":
                    children.sort()
                memo[net] = self.number(("gate", base_type(master), pin, tuple(children)))
        return memo


BOUNDARY = ("port", "seq", "undriven")


class TooLarge(Exception):
    pass


class Decisions:
    """Reduced ordered decision diagrams, for cones with too many inputs for a truth table."""

    def __init__(self, limit):
        self.nodes = [(1 << 30, 0, 0), (1 << 30, 1, 1)]
        self.unique = {}
        self.memo = {}
        self.limit = limit

    def node(self, variable, low, high):
        if low == high:
            return low
        key = (variable, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.nodes) >= self.limit:
                raise TooLarge()
            found = len(self.nodes)
            self.nodes.append(key)
            self.unique[key] = found
        return found

    def negate(self, first):
        if first < 2:
            return 1 - first
        key = ("~", first)
        if key not in self.memo:
            variable, low, high = self.nodes[first]
            self.memo[key] = self.node(variable, self.negate(low), self.negate(high))
        return self.memo[key]

    def apply(self, operator, first, second):
        if operator == "&":
            if first == 0 or second == 0:
                return 0
            if first == 1 or first == second:
                return second
            if second == 1:
                return first
        elif operator == "|":
            if first == 1 or second == 1:
                return 1
            if first == 0 or first == second:
                return second
            if second == 0:
                return first
        else:
            if first == 0:
                return second
            if second == 0:
                return first
            if first == second:
                return 0
            if first == 1:
                return self.negate(second)
            if second == 1:
                return self.negate(first)
        if first > second:
            first, second = second, first
        key = (operator, first, second)
        if key not in self.memo:
            first_variable, first_low, first_high = self.nodes[first]
            second_variable, second_low, second_high = self.nodes[second]
            variable = min(first_variable, second_variable)
            if first_variable != variable:
                first_low = first_high = first
            if second_variable != variable:
                second_low = second_high = second
            self.memo[key] = self.node(variable, self.apply(operator, first_low, second_low),
                                       self.apply(operator, first_high, second_high))
        return self.memo[key]


class Bit:
    __slots__ = ("diagram", "node")

    def __init__(self, diagram, node):
        self.diagram = diagram
        self.node = node

    def __and__(self, other):
        return Bit(self.diagram, self.diagram.apply("&", self.node, other.node))

    def __or__(self, other):
        return Bit(self.diagram, self.diagram.apply("|", self.node, other.node))

    def __xor__(self, other):
        return Bit(self.diagram, self.diagram.apply("^", self.node, other.node))

    def __invert__(self):
        return Bit(self.diagram, self.diagram.negate(self.node))

    def __eq__(self, other):
        return self.node == other.node


class Prover:
    """Classes of nets proved equal across the netlists. Nets of one structure start in one class. A net of the new
    netlist whose random-simulation signature equals that of a net of another netlist is then compared with it over
    every value of the nets where their cones meet, and the two classes are joined where the functions agree.
    Endpoints left apart that still agree in simulation get a satisfiability check over their whole cones.
    Whatever is left unproved counts as changed."""

    SIGNATURE_BITS = 16384
    MOST_TABLE_VARIABLES = 14
    MOST_DIAGRAM_VARIABLES = 64
    MOST_DIAGRAM_NODES = 20000
    MOST_SEARCH_NETS = 40000
    MOST_PROPAGATIONS = 20000000
    MOST_CELLS = 400
    MOST_CANDIDATES = 8

    def __init__(self, shapes, netlists):
        self.shapes = shapes
        self.netlists = netlists
        self.parent = list(range(len(shapes.keys)))
        self.owners = [0] * len(shapes.keys)
        for bit, (netlist, shape) in enumerate(netlists):
            for number in shape.values():
                self.owners[number] |= 1 << bit
        self.signatures = [self.simulate(netlist, shape) for netlist, shape in netlists]
        self.proved = 0
        self.tried = 0
        self.searched = 0
        self.outcomes = collections.Counter()
        self.truth = {}

    def find(self, number):
        while self.parent[number] != number:
            self.parent[number] = self.parent[self.parent[number]]
            number = self.parent[number]
        return number

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first
            self.owners[first] |= self.owners[second]

    def boundary_value(self, number, mask):
        key = self.shapes.keys[number]
        if key[0] == "const":
            return mask if key[1] == "1" else 0
        generator = random.Random(repr(key))
        return generator.getrandbits(self.SIGNATURE_BITS)

    def simulate(self, netlist, shape):
        mask = (1 << self.SIGNATURE_BITS) - 1
        values = {}
        library = netlist.library
        for net, number in shape.items():
            if self.shapes.keys[number][0] in BOUNDARY + ("const",):
                values[net] = self.boundary_value(number, mask)
        for net in netlist.order:
            cell, pin = netlist.driver[net]
            master = netlist.master(cell)
            inputs = [values[input_net] for _, input_net in netlist.input_pins(cell)]
            values[net] = library.evaluator(master, pin)(inputs, mask)
        return values

    # the cone of a net down to the nets that the other netlist shares, as variables and cells in order
    def cone(self, index, net, other, expanded=(), most_cells=None):
        most_cells = most_cells or self.MOST_CELLS
        netlist, shape = self.netlists[index]
        variables = {}
        cells = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, ready = stack.pop()
            if ready:
                cells.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            number = shape[current]
            key = self.shapes.keys[number]
            root = self.find(number)
            if key[0] in BOUNDARY + ("const",):
                variables[current] = root if key[0] != "const" else ("const", key[1])
                continue
            cell, pin = netlist.driver[current]
            passing = netlist.library.output_kind(netlist.master(cell), pin) in ("buffer", "inverter")
            if current != net and not passing and other is not None and self.owners[root] & (1 << other) \
                    and root not in expanded:
                variables[current] = root
                continue
            if len(cells) + len(stack) > most_cells:
                return None
            stack.append((current, True))
            for _, input_net in netlist.input_pins(cell):
                if input_net not in seen:
                    stack.append((input_net, False))
        return variables, cells

    def evaluate(self, index, variables, cells, patterns, mask):
        netlist, _ = self.netlists[index]
        values = {}
        for net, variable in variables.items():
            if isinstance(variable, tuple):
                values[net] = mask if variable[1] == "1" else mask ^ mask
            else:
                values[net] = patterns[variable]
        for net in cells:
            cell, pin = netlist.driver[net]
            inputs = [values[input_net] for _, input_net in netlist.input_pins(cell)]
            values[net] = netlist.library.evaluator(netlist.master(cell), pin)(inputs, mask)
        return values[cells[-1]] if cells else values[next(iter(variables))]

    def equal(self, first, first_net, second, second_net):
        self.tried += 1
        return self.equal_at_cuts(first, first_net, second, second_net)

    def equal_by_diagram(self, first, first_cone, second, second_cone, names, limit):
        diagram = Decisions(limit)
        patterns = {name: Bit(diagram, diagram.node(position, 0, 1)) for position, name in enumerate(names)}
        try:
            return self.evaluate(first, *first_cone, patterns, Bit(diagram, 1)) == \
                self.evaluate(second, *second_cone, patterns, Bit(diagram, 1))
        except TooLarge:
            return False

    # clauses of a cell's output against its inputs, one for each row of its truth table
    def rows(self, library, master, pin):
        key = (master, pin)
        if key not in self.truth:
            count = len(library.inputs(master))
            evaluator = library.evaluator(master, pin)
            self.truth[key] = [(index, evaluator([(index >> bit) & 1 for bit in range(count)], 1))
                               for index in range(1 << count)]
        return self.truth[key]

    # Cones compared down to registers and ports by a satisfiability check on their difference. Nets already proved
    # equal share one variable, so the logic that both netlists have in common is written once and the check only
    # has to look at what differs. Shared nets are not taken as free inputs here, so no relation between them is lost.
    def equal_by_search(self, first, first_net, second, second_net):
        self.searched += 1
        variables = {}

        def variable(root):
            if root not in variables:
                variables[root] = len(variables) + 1
            return variables[root]

        clauses = []
        written = set()
        pending = [(first, first_net), (second, second_net)]
        while pending:
            index, net = pending.pop()
            netlist, shape = self.netlists[index]
            number = shape[net]
            root = self.find(number)
            if root in written:
                continue
            written.add(root)
            if len(written) > self.MOST_SEARCH_NETS:
                self.outcomes["too large"] += 1
                return False
            output = variable(root)
            key = self.shapes.keys[number]
            if key[0] == "const":
                clauses.append([output if key[1] == "1" else -output])
                continue
            if key[0] in BOUNDARY:
                continue
            cell, pin = netlist.driver[net]
            inputs = netlist.input_pins(cell)
            literals = [variable(self.find(shape[input_net])) for _, input_net in inputs]
            for row, value in self.rows(netlist.library, netlist.master(cell), pin):
                clause = [-literal if (row >> bit) & 1 else literal for bit, literal in enumerate(literals)]
                clause.append(output if value else -output)
                clauses.append(clause)
            pending.extend((index, input_net) for _, input_net in inputs)
        first_variable = variable(self.find(self.netlists[first][1][first_net]))
        second_variable = variable(self.find(self.netlists[second][1][second_net]))
        if first_variable == second_variable:
            return True
        clauses.append([first_variable, second_variable])
        clauses.append([-first_variable, -second_variable])
        result = pycosat.solve(clauses, prop_limit=self.MOST_PROPAGATIONS)
        self.outcomes["equal" if result == "UNSAT" else "undecided" if result == "UNKNOWN" else "different"] += 1
        return result == "UNSAT"

    def equal_at_cuts(self, first, first_net, second, second_net):
        first_open = set()
        second_open = set()
        for _ in range(4):
            first_cone = self.cone(first, first_net, second, first_open)
            second_cone = self.cone(second, second_net, first, second_open)
            if first_cone is None or second_cone is None:
                return False
            first_names = {variable for variable in first_cone[0].values() if not isinstance(variable, tuple)}
            second_names = {variable for variable in second_cone[0].values() if not isinstance(variable, tuple)}
            first_only = {name for name in first_names - second_names if self.shapes.keys[name][0] not in BOUNDARY}
            second_only = {name for name in second_names - first_names if self.shapes.keys[name][0] not in BOUNDARY}
            if not first_only and not second_only:
                break
            first_open |= first_only
            second_open |= second_only
        names = sorted(first_names | second_names)
        if len(names) > self.MOST_TABLE_VARIABLES:
            if len(names) > self.MOST_DIAGRAM_VARIABLES:
                return False
            return self.equal_by_diagram(first, first_cone, second, second_cone, names, self.MOST_DIAGRAM_NODES)
        size = 1 << len(names)
        mask = (1 << size) - 1
        patterns = {}
        for position, name in enumerate(names):
            block = 1 << position
            unit = ((1 << block) - 1) << block
            pattern = 0
            for start in range(0, size, 2 * block):
                pattern |= unit << start
            patterns[name] = pattern
        return self.evaluate(first, *first_cone, patterns, mask) == self.evaluate(second, *second_cone, patterns, mask)

    def input_classes(self, netlist, shape, net):
        cell = netlist.driver[net][0]
        return {self.find(shape[input_net]) for _, input_net in netlist.input_pins(cell)}

    # joins the new netlist's nets with those of the others that compute the same function
    def sweep(self, new_index, others):
        new_netlist, new_shape = self.netlists[new_index]
        indexes = {}
        for other in others:
            table = collections.defaultdict(list)
            netlist, shape = self.netlists[other]
            for net in netlist.order:
                table[self.signatures[other][net]].append(net)
            indexes[other] = table
        for net in new_netlist.order:
            signature = self.signatures[new_index][net]
            for other in others:
                if self.owners[self.find(new_shape[net])] & (1 << other):
                    continue
                other_netlist, other_shape = self.netlists[other]
                candidates = indexes[other].get(signature, [])
                if len(candidates) > self.MOST_CANDIDATES:
                    near = self.input_classes(new_netlist, new_shape, net)
                    candidates = sorted(candidates, key=lambda candidate: -len(
                        near & self.input_classes(other_netlist, other_shape, candidate)))
                for candidate in candidates[:self.MOST_CANDIDATES]:
                    if self.find(other_shape[candidate]) == self.find(new_shape[net]):
                        break
                    if self.equal(new_index, net, other, candidate):
                        self.join(other_shape[candidate], new_shape[net])
                        self.proved += 1
                        break


def endpoints(netlist, shape):
    found = {}
    for cell, (master, pins) in netlist.cells.items():
        if not netlist.library.is_sequential(master):
            continue
        for pin, net in netlist.input_pins(cell):
            found[(cell, pin)] = shape[net]
    for port in netlist.outputs:
        found[("<port>", port)] = shape.get(port)
    return found


def tcl_words(*words):
    return " ".join("{" + str(word) + "}" for word in words)


def unit_of(cell):
    parts = cell.split(".")
    return ".".join(parts[:2]) if len(parts) > 2 else parts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="synthesized netlist of the release")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed release layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--edit", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    library = Library()
    for path in arguments.lef:
        library.read_lef(path)
    for path in arguments.liberty:
        library.read_liberty(path)

    old = Netlist(arguments.old, arguments.top, library)
    new = Netlist(arguments.new, arguments.top, library)
    layout = Netlist(arguments.layout, arguments.top, library)
    if sorted(old.inputs) != sorted(new.inputs) or sorted(old.outputs) != sorted(new.outputs):
        sys.exit("compare: the ports differ, which a functional ECO on this layout can't take")

    shapes = Shapes()
    old_shape = shapes.of_netlist(old, "old")
    new_shape = shapes.of_netlist(new, "new")
    layout_shape = shapes.of_netlist(layout, "layout")
    prover = Prover(shapes, [(old, old_shape), (new, new_shape), (layout, layout_shape)])
    prover.sweep(1, [0, 2])

    # endpoints that differ in structure but agree in simulation are compared over their whole cones
    different = set()
    for cell, (master, pins) in sorted(new.cells.items()):
        if cell not in old.cells or not library.is_sequential(master):
            continue
        for pin, net in new.input_pins(cell):
            old_net = old.cells[cell][1].get(pin)
            if old_net is None or prover.find(old_shape[old_net]) == prover.find(new_shape[net]) \
                    or prover.signatures[0][old_net] != prover.signatures[1][net]:
                continue
            if prover.equal_by_search(0, old_net, 1, net):
                prover.join(old_shape[old_net], new_shape[net])
            elif prover.outcomes["different"] > len(different):
                different.add((cell, pin))
    print(f"compare: {prover.proved} nets proved equal in {prover.tried} tries; searches over whole cones: "
          + ", ".join(f"{count} {outcome}" for outcome, count in sorted(prover.outcomes.items())))
    for netlist_shape in (old_shape, new_shape, layout_shape):
        for net in netlist_shape:
            netlist_shape[net] = prover.find(netlist_shape[net])
    old_ends = endpoints(old, old_shape)
    new_ends = endpoints(new, new_shape)

    # registers, clock gates and macros by name
    def sequential_cells(netlist):
        return {cell: base_type(master) for cell, (master, _) in netlist.cells.items()
                if library.is_sequential(master)}

    old_sequential = sequential_cells(old)
    new_sequential = sequential_cells(new)
    added = sorted(cell for cell in new_sequential if cell not in old_sequential
                   or old_sequential[cell] != new_sequential[cell])
    removed = sorted(cell for cell in old_sequential if cell not in new_sequential
                     or old_sequential[cell] != new_sequential[cell])
    missing = [cell for cell in old_sequential if cell not in layout.cells]
    if missing:
        sys.exit(f"compare: {len(missing)} registers of the release synthesis are not in the layout, "
                 f"such as {missing[0]}")

    # endpoints whose cone differs; clock pins are compared by the cell that gives them their clock
    changed = []
    clock_changes = []
    for key, number in sorted(new_ends.items()):
        cell, pin = key
        if cell in added or key not in old_ends or old_ends[key] == number:
            continue
        if cell != "<port>" and library.is_clock_pin(new.master(cell), pin):
            clock_changes.append(key)
        else:
            changed.append(key)
    def agrees(key):
        cell, pin = key
        if key in different:
            return False
        if cell == "<port>":
            return prover.signatures[0].get(pin) == prover.signatures[1].get(pin)
        return prover.signatures[0][old.cells[cell][1][pin]] == prover.signatures[1][new.cells[cell][1][pin]]

    # an endpoint that agrees in simulation without a proof is patched as changed
    unproved = [key for key in changed if agrees(key)]
    removed_set = set(removed)

    # layout nets by their structure, for reuse; delay cells and the scan path are passed over
    def pure_scan(net):
        loads = layout.loads.get(net, [])
        return loads and all(pin == "SCD" or (cell == "<port>" and pin.startswith("scan_out")) for cell, pin in loads)

    def depth(net):
        count = 0
        while count < 64:
            source = layout.driver.get(net)
            if source is None or source[0] == "<port>":
                break
            master = layout.master(source[0])
            if library.is_sequential(master) or library.output_kind(master, source[1]) != "buffer":
                break
            net = layout.input_pins(source[0])[0][1]
            count += 1
        return count

    by_shape = collections.defaultdict(list)
    for net, number in layout_shape.items():
        source = layout.driver.get(net)
        if source is None or net.startswith("<"):
            continue
        if source[0] != "<port>":
            master = layout.master(source[0])
            if "dlygate" in master or (not library.is_sequential(master)
                                       and library.output_kind(master, source[1]) == "constant"):
                continue
        if pure_scan(net) or source[0] in removed_set:
            continue
        by_shape[number].append(net)
    # An input port is read through its input buffer, which the layout gives every port, wherever a buffered copy
    # is there: new logic on the port's own net would stand between the pin and that buffer.
    for number in by_shape:
        buffered = [net for net in by_shape[number] if layout.driver[net][0] != "<port>"]
        if buffered:
            by_shape[number] = buffered
        by_shape[number].sort(key=lambda net: (depth(net), net))

    # new cells and nets, from the new netlist's cones
    used_names = set(layout.cells) | set(layout.driver) | set(layout.loads)
    edits = []
    new_cells = collections.Counter()
    resolved = {}
    reused = set()
    reworked = set()
    pinned = set()

    def fresh(name):
        candidate = name if name not in used_names else "eco_" + name.lstrip("_")
        index = 1
        while candidate in used_names:
            candidate = f"eco_{name.lstrip('_')}_{index}"
            index += 1
        used_names.add(candidate)
        return candidate

    new_names = {}

    def new_cell_name(cell):
        if cell not in new_names:
            if cell in new_sequential:
                new_names[cell] = cell
                used_names.add(cell)
            else:
                new_names[cell] = fresh(cell)
        return new_names[cell]

    created = set()

    # ("nets", [candidates]) for an existing signal, ("tie", value) for a constant
    def resolve(net):
        number = new_shape[net]
        if number in resolved:
            return resolved[number]
        pending = [net]
        while pending:
            current = pending[-1]
            number = new_shape[current]
            if number in resolved:
                pending.pop()
                continue
            if current.startswith("<const"):
                resolved[number] = ("tie", current[6])
                pending.pop()
                continue
            candidates = [candidate for candidate in by_shape.get(number, [])
                          if layout.driver.get(candidate, ("",))[0] not in reworked]
            if candidates:
                pinned.update(candidates)
                reused.add(number)
                resolved[number] = ("nets", candidates)
                pending.pop()
                continue
            source = new.driver.get(current)
            if source is None:
                sys.exit(f"compare: net {current} of the new netlist has no driver")
            cell, pin = source
            if cell == "<port>":
                sys.exit(f"compare: port {pin} is missing in the layout")
            master = new.master(cell)
            if not library.is_sequential(master):
                kind = library.output_kind(master, pin)
                if kind == "constant":
                    resolved[number] = ("tie", library.functions[(master, pin)])
                    pending.pop()
                    continue
                if kind == "buffer":
                    pending[-1] = new.input_pins(cell)[0][1]
                    continue
                waiting = [input_net for _, input_net in new.input_pins(cell)
                           if new_shape[input_net] not in resolved]
                if waiting:
                    pending.extend(waiting)
                    continue
            pending.pop()
            name = new_cell_name(cell)
            if cell not in created:
                created.add(cell)
                edits.append(("cell", name, master))
                new_cells[base_type(master)] += 1
            net_name = fresh(current)
            edits.append(("net", net_name))
            edits.append(("connect", name, pin, net_name))
            resolved[number] = ("nets", [net_name])
            if not library.is_sequential(master):
                for input_pin, input_net in new.input_pins(cell):
                    edits.append(connection(name, input_pin, resolve(input_net)))
        return resolved[new_shape[net]]

    def connection(cell, pin, target):
        if target[0] == "tie":
            return ("tie", cell, pin, target[1])
        return ("connect", cell, pin, *target[1])

    # removed and replaced registers go first, so that a replacement can take the name
    for cell in removed:
        edits.append(("remove", cell))

    # the new registers, clock gates and macros with their data pins, then the changed endpoints
    for cell in added:
        name = new_cell_name(cell)
        if cell not in created:
            created.add(cell)
            edits.append(("cell", name, new.master(cell)))
            new_cells[base_type(new.master(cell))] += 1
        for pin, net in new.input_pins(cell):
            if library.is_clock_pin(new.master(cell), pin):
                continue
            edits.append(connection(name, pin, resolve(net)))

    # The changed endpoints' cones are followed down the layout and the new netlist side by side. A layout cell is
    # kept and only its inputs are changed where every pin that it drives wants the same new signal and the new
    # netlist makes that signal with a cell of the same kind on at most one other input signal; buffers and inverters
    # of the layout pass the wish on. (A cell of the same kind with several other inputs is most often other logic,
    # and a wish that only simulation backed, not the structure, gave wrong next states in the sign-off's proof.)
    # Elsewhere the pin is moved to a copy of the new cone, built on the layout's own signals where they are equal.
    def plain(net, inverted=False):
        for _ in range(64):
            source = new.driver.get(net)
            if source is None or source[0] == "<port>" or library.is_sequential(new.master(source[0])):
                break
            kind = library.output_kind(new.master(source[0]), source[1])
            if kind not in ("buffer", "inverter"):
                break
            net = new.input_pins(source[0])[0][1]
            inverted ^= kind == "inverter"
        return net, inverted

    def same(layout_net, wish):
        net, inverted = wish
        if not inverted:
            return layout_shape.get(layout_net) == new_shape[net]
        source = layout.driver.get(layout_net)
        if source is None or source[0] == "<port>" or layout.is_sequential(source[0]):
            return False
        if library.output_kind(layout.master(source[0]), source[1]) != "inverter":
            return False
        return layout_shape.get(layout.input_pins(source[0])[0][1]) == new_shape[net]

    inverted_copies = {}

    def make(wish):
        net, inverted = wish
        target = resolve(net)
        if not inverted:
            return target
        key = new_shape[net]
        if key not in inverted_copies:
            name = fresh("eco_inverter")
            net_name = fresh(f"{name}_out")
            edits.append(("cell", name, "sg13g2_inv_1"))
            new_cells["sg13g2_inv"] += 1
            edits.append(("net", net_name))
            edits.append(("connect", name, "Y", net_name))
            edits.append(connection(name, "A", target))
            inverted_copies[key] = ("nets", [net_name])
        return inverted_copies[key]

    wishes = {}
    for cell, pin in changed:
        net = new.cells[cell][1][pin] if cell != "<port>" else pin
        wishes[(cell, pin)] = plain(net)
    order = {net: index for index, net in enumerate(layout.order)}
    queue = []
    queued = set()

    def enqueue(net):
        if net is not None and net not in queued:
            queued.add(net)
            heapq.heappush(queue, (-order.get(net, -1), net))

    for cell, pin in changed:
        enqueue(layout.cells[cell][1].get(pin) if cell != "<port>" else pin)
    moved = {}
    while queue:
        _, net = heapq.heappop(queue)
        loads = [load for load in layout.loads.get(net, [])
                 if load[0] == "<port>" or library.outputs(layout.master(load[0]))]
        labels = [wishes.get(load) for load in loads]
        wanted = [label for label in labels if label is not None]
        if not wanted:
            continue
        source = layout.driver.get(net)
        whole = len(wanted) == len(labels) and len(set(wanted)) == 1 and net not in pinned
        if whole and not same(net, wanted[0]) and source is not None and source[0] != "<port>" \
                and not layout.is_sequential(source[0]):
            cell, pin = source
            master = layout.master(cell)
            kind = library.output_kind(master, pin)
            wish_net, inverted = wanted[0]
            new_source = new.driver.get(wish_net)
            taken = False
            if kind in ("buffer", "inverter"):
                input_pin, input_net = layout.input_pins(cell)[0]
                wishes[(cell, input_pin)] = (wish_net, inverted ^ (kind == "inverter"))
                taken = True
            elif kind != "constant":
                alike = not inverted and new_source is not None and new_source[0] != "<port>" \
                    and not library.is_sequential(new.master(new_source[0])) \
                    and base_type(new.master(new_source[0])) == base_type(master) and new_source[1] == pin
                if alike:
                    new_pins = dict(new.input_pins(new_source[0]))
                    alike_wishes = {input_pin: plain(new_pins[input_pin]) for input_pin, _ in layout.input_pins(cell)}
                    alike = sum(not same(input_net, alike_wishes[input_pin])
                                for input_pin, input_net in layout.input_pins(cell)) <= 1
                if alike:
                    for input_pin, _ in layout.input_pins(cell):
                        wishes[(cell, input_pin)] = alike_wishes[input_pin]
                    taken = True
            if taken:
                reworked.add(cell)
                for _, input_net in layout.input_pins(cell):
                    enqueue(input_net)
                continue
        for load, label in zip(loads, labels):
            if label is not None and not same(net, label):
                moved[load] = make(label)

    # The layout with these edits is built and simulated with the same values at registers and ports as the other
    # netlists, and every endpoint is compared with its new cone. Where the edited cone still reads a removed register,
    # or differs from the new cone in the simulation, the endpoint's pin is moved to a copy of its whole new cone
    # instead. Simulation finds a fault only where the random values show it; the proof of the routed netlist against
    # the synthesized one is the check that counts.
    def patched_layout():
        patched = Netlist.__new__(Netlist)
        patched.library = library
        patched.inputs = list(layout.inputs)
        patched.outputs = list(layout.outputs)
        patched.widths = layout.widths
        patched.input_cache = {}
        patched.order = []
        patched.cells = {cell: (master, dict(pins)) for cell, (master, pins) in layout.cells.items()}
        ports = {}
        for edit in edits:
            if edit[0] == "remove":
                patched.cells.pop(edit[1], None)
            elif edit[0] == "cell":
                patched.cells[edit[1]] = (edit[2], {})
            elif edit[0] == "connect":
                patched.cells[edit[1]][1][edit[2]] = edit[3]
            elif edit[0] == "tie":
                patched.cells[edit[1]][1][edit[2]] = f"<const{edit[3]}>"
        for (cell, pin), target in moved.items():
            net = target[1][0] if target[0] == "nets" else f"<const{target[1]}>"
            if cell == "<port>":
                ports[pin] = net
            else:
                patched.cells[cell][1][pin] = net
        patched.connect()
        return patched, ports

    patched, patched_ports = patched_layout()
    patched_shape = shapes.of_netlist(patched, "patched")
    prover.signatures.append(prover.simulate(patched, patched_shape))
    # An endpoint is wrong where its edited cone still reads a net that nothing drives any more (the output of a
    # removed register), or, for a changed endpoint, where it differs from the new netlist in the simulation.
    undriven = {}

    def reads_undriven(net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in undriven:
                pending.pop()
                continue
            if current.startswith("<const"):
                undriven[current] = False
                pending.pop()
                continue
            source = patched.driver.get(current)
            if source is None:
                undriven[current] = True
                pending.pop()
                continue
            if source[0] == "<port>" or library.is_sequential(patched.master(source[0])):
                undriven[current] = False
                pending.pop()
                continue
            inputs = [input_net for _, input_net in patched.input_pins(source[0])]
            waiting = [input_net for input_net in inputs if input_net not in undriven]
            if waiting:
                pending.extend(waiting)
                continue
            undriven[current] = any(undriven[input_net] for input_net in inputs)
            pending.pop()
        return undriven[net]

    changed_set = set(changed)
    added_set = set(added)
    wrong = []
    reading_removed = 0
    for key in sorted(new_ends):
        cell, pin = key
        if cell != "<port>" and (cell in added_set or library.is_clock_pin(new.master(cell), pin)):
            continue
        new_net = new.cells[cell][1][pin] if cell != "<port>" else pin
        patched_net = patched_ports.get(pin, pin) if cell == "<port>" else patched.cells[cell][1].get(pin)
        if patched_net is None or reads_undriven(patched_net):
            wrong.append(key)
            reading_removed += 1
        elif key in changed_set and prover.signatures[-1][patched_net] != prover.signatures[1][new_net]:
            wrong.append(key)
    for key in wrong:
        cell, pin = key
        moved[key] = make(plain(new.cells[cell][1][pin] if cell != "<port>" else pin))
    print(f"compare: {len(wrong)} endpoints copied whole after the check of the edited layout, {reading_removed} of them "
          f"for reading a removed register")

    for (cell, pin), target in sorted(moved.items()):
        if cell == "<port>":
            if target[0] == "tie":
                sys.exit(f"compare: output {pin} becomes a constant, which is not handled")
            edits.append(("port", pin, *target[1]))
        else:
            edits.append(connection(cell, pin, target))

    # the clock of each new or changed register, by the cell that gives it: a clock gate, a multiplexer or a port
    def clock_source(net):
        for _ in range(64):
            source = new.driver.get(net)
            if source is None:
                return None
            cell, pin = source
            if cell == "<port>":
                return ("PORT", pin)
            master = new.master(cell)
            if library.is_sequential(master) or library.output_kind(master, pin) != "buffer":
                return (new_names.get(cell, cell), pin)
            net = new.input_pins(cell)[0][1]
        return None

    clock_edits = []
    for cell in added:
        for pin, net in new.input_pins(cell):
            if library.is_clock_pin(new.master(cell), pin):
                source = clock_source(net)
                if source is None:
                    sys.exit(f"compare: the clock of {cell} has no source")
                clock_edits.append(("clock", new_names[cell], pin, *source))
    for cell, pin in clock_changes:
        source = clock_source(new.cells[cell][1][pin])
        clock_edits.append(("clock", cell, pin, *source))
    edits.extend(clock_edits)

    # layout cells left driving nothing but moved pins and other such cells, tie cells last
    gone = set(removed_set)
    ties = [net for net, source in layout.driver.items() if source[0] != "<port>"
            and not layout.is_sequential(source[0]) and library.output_kind(layout.master(source[0]), source[1]) == "constant"]
    for net in list(reversed(layout.order)) + ties:
        cell, pin = layout.driver[net]
        if cell in gone or cell in reworked or net in pinned:
            continue
        master = layout.master(cell)
        outputs = [layout.cells[cell][1][output] for output in library.outputs(master)
                   if output in layout.cells[cell][1]]
        loads = [load for output in outputs for load in layout.loads.get(output, [])]
        if loads and all(load in moved or load[0] in gone or (load[0] != "<port>" and not library.outputs(
                layout.master(load[0]))) for load in loads) and not any(output in pinned for output in outputs):
            gone.add(cell)
    diodes = sorted(cell for cell, (master, pins) in layout.cells.items()
                    if not library.outputs(master) and cell not in gone
                    and all(layout.driver.get(net, ("",))[0] in gone for net in pins.values()))
    removing = sorted(gone)
    removing_cells = [cell for cell in removing if cell not in removed_set] + diodes

    # endpoints whose timing the layout step reports
    report_pins = [key for key in changed] + [
        (new_names[cell], pin) for cell in added for pin, _ in new.input_pins(cell)
        if not library.is_clock_pin(new.master(cell), pin)]

    with open(arguments.edit, "w") as handle:
        handle.write(f"# {arguments.old} to {arguments.new} on {arguments.layout}\n")
        for cell in removing_cells:
            handle.write(tcl_words("remove", cell) + "\n")
        for edit in edits:
            handle.write(tcl_words(*edit) + "\n")
        for cell, pin in report_pins:
            handle.write(tcl_words("endpoint", cell, pin) + "\n")

    removed_types = collections.Counter(base_type(layout.master(cell)) for cell in removing)
    changed_units = collections.Counter(unit_of(cell) if cell != "<port>" else "ports" for cell, _ in changed)
    summary = [
        ("registers, gates and macros added", len(added)),
        ("registers, gates and macros removed", len(removed)),
        ("endpoints with a changed cone", len(changed)),
        ("of them undecided, agreeing in simulation, patched", len(unproved)),
        ("clock pins with a changed source", len(clock_changes)),
        ("layout cells kept with new inputs", len(reworked)),
        ("layout pins moved to new logic", len(moved)),
        ("layout cells removed", len(removing)),
        ("layout signals reused", len(reused)),
        ("cells added", sum(new_cells.values())),
    ]
    with open(arguments.report, "w") as handle:
        for label, value in summary:
            print(f"compare: {label:40s} {value}")
            handle.write(f"{label:40s} {value}\n")
        handle.write("\nchanged endpoints by unit\n")
        for unit, count in changed_units.most_common():
            handle.write(f"  {unit:40s} {count}\n")
        handle.write("\nregisters added\n")
        for cell in added:
            handle.write(f"  {cell}\n")
        handle.write("\nregisters removed\n")
        for cell in removed:
            handle.write(f"  {cell}\n")
        handle.write("\ncells added by type\n")
        for master, count in sorted(new_cells.items()):
            handle.write(f"  {master:40s} {count}\n")
        handle.write("\nlayout cells removed by type\n")
        for master, count in sorted(removed_types.items()):
            handle.write(f"  {master:40s} {count}\n")
        handle.write("\nendpoints with a changed cone\n")
        for cell, pin in changed:
            handle.write(f"  {cell}/{pin}\n")


if __name__ == "__main__":
    main()

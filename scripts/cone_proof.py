#!/usr/bin/env python3
import argparse
import gzip
import itertools
import re
import sys


class ConeError(Exception):
    pass


# ---------------------------------------------------------------- Liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths, wanted):
    """Pin directions, output functions and storage groups of the cells in wanted."""
    cells = {}
    group_line = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute_line = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for path in paths:
        with open_text(path) as handle:
            stack = []
            cell = None
            pin = None
            storage = None
            pending = ""
            for raw in handle:
                line = pending + raw
                if line.rstrip().endswith("\\"):
                    pending = line.rstrip()[:-1]
                    continue
                pending = ""
                match = group_line.match(line)
                if match:
                    kind, argument = match.group(1), match.group(2).strip().strip('"')
                    stack.append(kind)
                    if kind == "cell" and len(stack) == 2:
                        name = argument
                        cell = None
                        if name in wanted and name not in cells:
                            cell = {"pins": {}, "storage": []}
                            cells[name] = cell
                    elif cell is not None and kind in ("pin", "bus") and len(stack) == 3:
                        pin = {"direction": None, "function": None, "kind": kind}
                        cell["pins"][argument] = pin
                    elif cell is not None and kind in ("ff", "latch", "statetable") and len(stack) == 3:
                        storage = {"kind": kind, "variables": [a.strip().strip('"') for a in argument.split(",")]}
                        cell["storage"].append(storage)
                    if line.count("}") >= line.count("{"):
                        closed = line.count("}") - line.count("{") + 1
                        for _ in range(closed):
                            finish = stack.pop()
                            if finish in ("pin", "bus") and len(stack) == 2:
                                pin = None
                            if finish in ("ff", "latch", "statetable") and len(stack) == 2:
                                storage = None
                    continue
                if "}" in line:
                    for _ in range(line.count("}")):
                        finish = stack.pop()
                        if finish in ("pin", "bus") and len(stack) == 2:
                            pin = None
                        if finish in ("ff", "latch", "statetable") and len(stack) == 2:
                            storage = None
                        if finish == "cell":
                            cell = None
                    continue
                if cell is None:
                    continue
                match = attribute_line.match(line)
                if not match:
                    continue
                key, value = match.group(1), match.group(2).strip()
                if pin is not None and len(stack) == 3:
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                elif storage is not None and len(stack) == 3:
                    storage[key] = value
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise ConeError("cells not in the libraries: " + ", ".join(missing[:10]))
    return cells


def tokens_of(expression):
    result = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'()*&+|^]|\S", expression)
    return result


PARSED = {}
LOCAL = {}


def parse_function(expression):
    if expression not in PARSED:
        PARSED[expression] = parse_function_text(expression)
    return PARSED[expression]


def parse_function_text(expression):
    """A Liberty expression as a tree; AND binds before OR, and XOR may not mix with either unbracketed."""
    items = tokens_of(expression)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        token = items[position[0]]
        position[0] += 1
        return token

    def primary():
        token = peek()
        if token is None:
            raise ConeError("expression ends early: " + expression)
        if token == "!":
            take()
            node = ("not", primary())
        elif token == "(":
            take()
            node = sum_of()
            if peek() != ")":
                raise ConeError("unbalanced bracket: " + expression)
            take()
        elif token in ("0", "1"):
            take()
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            take()
            node = ("pin", token)
        else:
            raise ConeError("unread token %r in %s" % (token, expression))
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        kinds = set()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                kinds.add("and")
                node = ("and", node, primary())
            elif token == "^":
                take()
                kinds.add("xor")
                node = ("xor", node, primary())
            elif token is not None and (token in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", token)):
                kinds.add("and")
                node = ("and", node, primary())
            else:
                break
        if len(kinds) > 1:
            raise ConeError("XOR beside AND without brackets: " + expression)
        return node

    def sum_of():
        node = product()
        while peek() in ("+", "|"):
            take()
            if "^" in items:
                raise ConeError("XOR beside OR without brackets: " + expression)
            node = ("or", node, product())
        return node

    tree = sum_of()
    if position[0] != len(items):
        raise ConeError("unread end of expression: " + expression)
    return tree


def evaluate_tree(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        if tree[1] not in values:
            raise ConeError("function reads %s, which is no input here" % tree[1])
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate_tree(tree[1], values)
    left = evaluate_tree(tree[1], values)
    right = evaluate_tree(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def pins_of_tree(tree, found):
    if tree[0] == "pin":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            pins_of_tree(child, found)
    return found


def local_anf(tree):
    if tree not in LOCAL:
        LOCAL[tree] = local_anf_of(tree)
    return LOCAL[tree]


def local_anf_of(tree):
    """Algebraic normal form over the cell's own pins: a list of pin tuples, each a product."""
    pins = sorted(pins_of_tree(tree, set()))
    if len(pins) > 12:
        raise ConeError("a function of %d pins is beyond this check" % len(pins))
    size = len(pins)
    table = []
    for row in range(1 << size):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(pins)}
        table.append(evaluate_tree(tree, values))
    # Moebius transform: truth table to ANF coefficients
    for index in range(size):
        step = 1 << index
        for row in range(1 << size):
            if row & step:
                table[row] ^= table[row ^ step]
    return [tuple(pins[i] for i in range(size) if row >> i & 1) for row in range(1 << size) if table[row]]


# ---------------------------------------------------------------- Verilog netlist

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_statements(text):
    """Statements end at ';' outside escaped names."""
    statements = []
    current = []
    index = 0
    length = len(text)
    while index < length:
        char = text[index]
        if char == "\\":
            end = index
            while end < length and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    tail = "".join(current).strip()
    if tail:
        statements.append(tail)
    return statements


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,:#=]")


def tokenize(statement):
    result = []
    for token in TOKEN.findall(statement):
        if token.startswith("\\"):
            token = token[1:]
        result.append(token)
    return result


def parse_range(tokens, index):
    if index < len(tokens) and tokens[index] == "[":
        high, low = int(tokens[index + 1]), int(tokens[index + 3])
        if tokens[index + 2] != ":" or tokens[index + 4] != "]":
            raise ConeError("unread range in " + " ".join(tokens))
        return (high, low), index + 5
    return None, index


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, range)
        self.widths = {}      # net name -> range
        self.instances = []   # (cell, name, {pin: [bits]})


def expand_expression(tokens, index, module):
    """Bits of a connection, most significant first."""
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = expand_expression(tokens, index, module)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if "'" in token:
        width, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            raise ConeError("x or z constant in a connection: " + token)
        number = int(digits, base)
        count = int(width)
        return [("const", number >> bit & 1) for bit in reversed(range(count))], index + 1
    name = token
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        if tokens[index + 2] == ":":
            high, low = int(tokens[index + 1]), int(tokens[index + 3])
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index + 5
        return ["%s[%s]" % (name, tokens[index + 1])], index + 3
    span = module.widths.get(name)
    if span is None:
        return [name], index
    high, low = span
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)], index


def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = {}
    module = None
    for statement in split_statements(text):
        tokens = tokenize(statement)
        if not tokens:
            continue
        head = tokens[0]
        if head == "endmodule":
            module = None
            tokens = tokens[1:]
            if not tokens:
                continue
            head = tokens[0]
        if head == "module":
            module = Module(tokens[1])
            modules[module.name] = module
            continue
        if module is None:
            raise ConeError("%s: text outside a module: %s" % (path, statement.strip()[:60]))
        if head in ("input", "output", "inout", "wire"):
            span, index = parse_range(tokens, 1)
            names = [t for t in tokens[index:] if t != ","]
            for name in names:
                if span is not None:
                    module.widths[name] = span
                if head != "wire":
                    module.ports[name] = (head, span)
            continue
        if head == "assign":
            raise ConeError("%s: assign statements are not read: %s" % (path, statement.strip()[:60]))
        # an instance: CELL NAME ( .PIN(expr), ... )
        if len(tokens) < 3 or tokens[2] != "(":
            raise ConeError("%s: unread statement: %s" % (path, statement.strip()[:80]))
        cell, name = tokens[0], tokens[1]
        pins = {}
        index = 3
        while index < len(tokens) and tokens[index] != ")":
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != ".":
                raise ConeError("%s: connection by order in %s" % (path, name))
            pin = tokens[index + 1]
            if tokens[index + 2] != "(":
                raise ConeError("%s: unread connection of %s/%s" % (path, name, pin))
            index += 3
            if tokens[index] == ")":
                pins[pin] = []
                index += 1
                continue
            bits, index = expand_expression(tokens, index, module)
            if tokens[index] != ")":
                raise ConeError("%s: unread connection of %s/%s" % (path, name, pin))
            pins[pin] = bits
            index += 1
        module.instances.append((cell, name, pins))
    return modules


# ---------------------------------------------------------------- algebraic normal form

class Algebra:
    """Polynomials over GF(2) as frozensets of monomials; a monomial is a bit mask of variables."""

    def __init__(self, limit):
        self.index = {}
        self.names = []
        self.limit = limit
        self.one = frozenset([0])
        self.zero = frozenset()

    def variable(self, name):
        if name not in self.index:
            self.index[name] = len(self.names)
            self.names.append(name)
        return frozenset([1 << self.index[name]])

    def multiply(self, left, right):
        if not left or not right:
            return self.zero
        if left == self.one:
            return right
        if right == self.one:
            return left
        if len(left) * len(right) > self.limit:
            raise ConeError("a product of %d by %d monomials passes the limit" % (len(left), len(right)))
        result = set()
        for a in left:
            for b in right:
                monomial = a | b
                if monomial in result:
                    result.remove(monomial)
                else:
                    result.add(monomial)
        return frozenset(result)

    def leaves(self, polynomial):
        mask = 0
        for monomial in polynomial:
            mask |= monomial
        return [self.names[i] for i in range(len(self.names)) if mask >> i & 1]


def storage_true_polarity(storage):
    first = storage["variables"][0]
    second = storage["variables"][1] if len(storage["variables"]) > 1 else ""
    # Liberty names the stored node; ASAP7 writes ff (IQN,IQNN) where the node holds the complement
    return not (first.endswith("N") and second == first + "N")


class Design:
    def __init__(self, label, modules, top, cells, algebra, constants):
        self.label = label
        self.algebra = algebra
        self.constants = constants
        self.cells = cells
        if top not in modules:
            raise ConeError("%s: no module %s" % (label, top))
        self.top = modules[top]
        self.modules = modules
        self.driver = {}
        self.registers = {}
        self.memo = {}
        for name, (direction, span) in self.top.ports.items():
            if direction == "input":
                for bit in self.bits_of(name, span):
                    self.add_driver(bit, ("port", bit))
        for cell, name, pins in self.top.instances:
            if not pins:
                continue
            if cell in modules:
                ports = modules[cell].ports
                for pin, bits in pins.items():
                    if pin not in ports:
                        raise ConeError("%s: %s has no port %s" % (label, cell, pin))
                    if ports[pin][0] == "output":
                        for position, bit in enumerate(reversed(bits)):
                            self.add_driver(bit, ("cut", "%s/%s[%d]" % (name, pin, position)))
                continue
            if cell not in cells:
                raise ConeError("%s: cell %s not read" % (label, cell))
            library = cells[cell]
            for pin, bits in pins.items():
                if pin not in library["pins"]:
                    raise ConeError("%s: %s has no pin %s" % (label, cell, pin))
                if library["pins"][pin]["direction"] != "output":
                    continue
                for position, bit in enumerate(reversed(bits)):
                    self.add_driver(bit, ("cell", cell, name, pin, position, pins))
            if any(s["kind"] == "ff" for s in library["storage"]):
                self.registers[name] = (cell, pins)

    def bits_of(self, name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    def add_driver(self, net, driver):
        if isinstance(net, tuple):
            return
        if net in self.driver:
            raise ConeError("%s: net %s has two drivers" % (self.label, net))
        self.driver[net] = driver

    def register_variable(self, instance):
        return self.algebra.variable("register " + instance)

    def net(self, name):
        if isinstance(name, tuple):
            return self.algebra.one if name[1] else self.algebra.zero
        if name in self.memo:
            return self.memo[name]
        stack = [name]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            needed = [n for n in self.inputs_of(current) if not isinstance(n, tuple) and n not in self.memo]
            if needed:
                if len(stack) > 200000:
                    raise ConeError("%s: a loop or a cone too deep at %s" % (self.label, current))
                if current in needed:
                    raise ConeError("%s: a loop through %s" % (self.label, current))
                stack.extend(needed)
                continue
            self.memo[current] = self.compute(current)
            stack.pop()
        return self.memo[name]

    def inputs_of(self, name):
        driver = self.driver.get(name)
        if driver is None:
            raise ConeError("%s: net %s has no driver" % (self.label, name))
        if driver[0] != "cell":
            return []
        _, cell, instance, pin, position, pins = driver
        library = self.cells[cell]
        if library["storage"]:
            return []
        function = library["pins"][pin]["function"]
        if function is None:
            return []
        used = pins_of_tree(parse_function(function), set())
        result = []
        for used_pin in used:
            bits = pins.get(used_pin)
            if not bits:
                raise ConeError("%s: %s/%s is not connected" % (self.label, instance, used_pin))
            result.append(bits[-1 - position] if len(bits) > 1 else bits[0])
        return result

    def substitute(self, anf, connection):
        algebra = self.algebra
        total = set()
        for product in anf:
            term = algebra.one
            for pin in product:
                term = algebra.multiply(term, self.net(connection(pin)))
            total.symmetric_difference_update(term)
            if len(total) > algebra.limit:
                raise ConeError("a sum passes the limit of %d monomials" % algebra.limit)
        return frozenset(total)

    def compute(self, name):
        driver = self.driver[name]
        algebra = self.algebra
        if driver[0] == "port":
            bit = driver[1]
            if bit in self.constants:
                return algebra.one if self.constants[bit] else algebra.zero
            base = bit.split("[")[0]
            if base in self.constants:
                return algebra.one if self.constants[base] else algebra.zero
            return algebra.variable("port " + bit)
        if driver[0] == "cut":
            return algebra.variable("output " + driver[1])
        _, cell, instance, pin, position, pins = driver
        library = self.cells[cell]
        description = library["pins"][pin]
        if library["storage"]:
            storage = library["storage"][0]
            if storage["kind"] == "ff" and description["function"]:
                variables = storage["variables"]
                # the variable is the register's true value; the stored node may be its complement
                true_value = self.register_variable(instance)
                stored = true_value if storage_true_polarity(storage) else true_value ^ algebra.one
                tree = parse_function(description["function"])
                if tree == ("pin", variables[0]):
                    return stored
                if len(variables) > 1 and tree == ("pin", variables[1]):
                    return stored ^ algebra.one
                raise ConeError("%s: %s/%s reads %s" % (self.label, cell, pin, description["function"]))
            return algebra.variable("output %s/%s" % (instance, pin))
        if description["function"] is None:
            return algebra.variable("output %s/%s[%d]" % (instance, pin, position))
        anf = local_anf(parse_function(description["function"]))
        return self.substitute(anf, lambda p: pins[p][-1 - position] if len(pins[p]) > 1 else pins[p][0])

    def next_state(self, instance):
        if instance not in self.registers:
            raise ConeError("%s: no register %s" % (self.label, instance))
        cell, pins = self.registers[instance]
        library = self.cells[cell]
        storage = [s for s in library["storage"] if s["kind"] == "ff"][0]
        algebra = self.algebra
        result = {}
        for key in ("next_state", "clear", "preset"):
            if key not in storage:
                continue
            anf = local_anf(parse_function(storage[key]))
            for product in anf:
                for pin in product:
                    if not pins.get(pin):
                        raise ConeError("%s: %s/%s is not connected" % (self.label, instance, pin))
            value = self.substitute(anf, lambda p: pins[p][0])
            # next_state gives the stored node; the register's variable is its true value
            if key == "next_state" and not storage_true_polarity(storage):
                value = value ^ algebra.one
            result[key] = value
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--golden", required=True, help="reference netlist")
    parser.add_argument("--revised", required=True, help="netlist to prove against it")
    parser.add_argument("--registers", required=True, help="file of register instance names, one a line")
    parser.add_argument("--top", default="materon_pcs")
    parser.add_argument("--constant", action="append", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--limit", type=int, default=4000000, help="largest product or sum, in monomials")
    arguments = parser.parse_args()

    constants = {}
    for item in arguments.constant:
        port, value = item.split("=")
        constants[port] = int(value)

    with open(arguments.registers) as handle:
        names = [line.split("#")[0].strip() for line in handle]
    names = [name for name in names if name]
    if not names:
        print("cone proof: FAIL, no registers listed")
        return 1

    try:
        golden_modules = read_netlist(arguments.golden)
        revised_modules = read_netlist(arguments.revised)
        wanted = set()
        for modules in (golden_modules, revised_modules):
            for module in modules.values():
                for cell, _, pins in module.instances:
                    # cells without connections, such as fill, taps and decaps, carry no logic
                    if pins and cell not in golden_modules and cell not in revised_modules:
                        wanted.add(cell)
        cells = read_liberty(arguments.liberty, wanted)
        algebra = Algebra(arguments.limit)
        golden = Design("golden", golden_modules, arguments.top, cells, algebra, constants)
        revised = Design("revised", revised_modules, arguments.top, cells, algebra, constants)
    except ConeError as error:
        print("cone proof: FAIL, %s" % error)
        return 1

    proved = 0
    failed = 0
    for name in names:
        matches = [r for r in golden.registers if r == name or r.startswith(name + "$")]
        if len(matches) != 1:
            print("register %s: FAIL, %d registers of the golden netlist take this name" % (name, len(matches)))
            failed += 1
            continue
        instance = matches[0]
        try:
            expected = golden.next_state(instance)
            actual = revised.next_state(instance)
        except ConeError as error:
            print("register %s: FAIL, %s" % (name, error))
            failed += 1
            continue
        keys = sorted(set(expected) | set(actual))
        differing = [k for k in keys if expected.get(k) != actual.get(k)]
        leaves = algebra.leaves(expected.get("next_state", frozenset()))
        terms = len(expected.get("next_state", ()))
        if differing:
            detail = []
            for key in differing:
                e, a = expected.get(key), actual.get(key)
                if isinstance(e, frozenset) and isinstance(a, frozenset):
                    only = algebra.leaves(e ^ a)
                    detail.append("%s differs in %d monomials over %s" % (key, len(e ^ a), ", ".join(only[:6])))
                else:
                    detail.append("%s: %s against %s" % (key, e, a))
            print("register %s: FAIL, %s" % (name, "; ".join(detail)))
            failed += 1
        else:
            degree = max((bin(m).count("1") for m in expected["next_state"]), default=0)
            print("register %s: proved, next state of %d monomials of degree %d or less over %d inputs"
                  % (name, terms, degree, len(leaves)))
            proved += 1
    verdict = "PASS" if failed == 0 and proved == len(names) else "FAIL"
    print("cone proof: %s, %d of %d registers proved, %d not" % (verdict, proved, len(names), failed))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

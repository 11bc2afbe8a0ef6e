#!/usr/bin/env python3
import argparse
import collections
import itertools
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SPARE = r"spare_\d+_(inv|nand|nor|xor|mux|ff)"
BLACK_BOX = r"RM_IHPSG13_\w+"
SCAN_OUT_GATE = r"scan_out_gate_\d+"
# Pins that a free spare flop has connected in A0 (clock tree, scan enable, chain, reset tie)
FREE_FLOP_PINS = {"CLK", "SCE", "SCD", "RESET_B"}
INFINITE = math.inf


def fail(message):
    print(f"spare_scoap: FAIL: {message}")
    sys.exit(1)


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        if i + 1 >= len(tokens):
            fail(f"{path}: unparsed end at {token}")
        if tokens[i + 1] == ":":
            j = i + 2
            while j < len(tokens) and tokens[j] != ";":
                j += 1
            stack[-1].attributes[token] = " ".join(unquote(value) for value in tokens[i + 2:j])
            i = j + 1
        elif tokens[i + 1] == "(":
            j = i + 2
            while j < len(tokens) and tokens[j] != ")":
                j += 1
            args = [unquote(value) for value in tokens[i + 2:j] if value != ","]
            if j + 1 < len(tokens) and tokens[j + 1] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                i = j + 2
            else:
                stack[-1].attributes[token] = args
                i = j + 2 if j + 1 < len(tokens) and tokens[j + 1] == ";" else j + 1
        else:
            fail(f"{path}: unparsed token {token!r} in {stack[-1].kind}({', '.join(stack[-1].args)})")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    return root


# BOOLEAN FUNCTIONS
# A function is a truth table over the slots of its cell (input pins, then state nodes). Its prime
# implicants give the SCOAP controllability: CC1 is the cheapest cube of the function, CC0 the cheapest
# cube of its complement. The cubes of its Boolean difference by one slot give that slot's observability.
EXPRESSION = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()])")


def parse_expression(text):
    tokens = []
    position = 0
    while position < len(text.rstrip()):
        match = EXPRESSION.match(text, position)
        if not match:
            raise ValueError(f"unparsed function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
    # juxtaposition is AND
    spaced = []
    for token in tokens:
        if spaced and spaced[-1] not in {"!", "*", "&", "+", "|", "^", "("} and token not in {"'", "*", "&", "+", "|", "^", ")"}:
            spaced.append("*")
        spaced.append(token)
    tokens = spaced
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            node = ("var", token)
        else:
            raise ValueError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&"):
            take()
            node = ("and", node, exclusive())
        return node

    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing tokens in {text!r}")
    return tree


def names_in(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(names_in(child) for child in tree[1:]))


def evaluate(tree, values, full):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full & ~evaluate(tree[1], values, full)
    left = evaluate(tree[1], values, full)
    right = evaluate(tree[2], values, full)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def patterns(count):
    size = 1 << count
    return [sum(1 << a for a in range(size) if a >> k & 1) for k in range(count)], (1 << size) - 1


def prime_cubes(table, count, excluded=()):
    # every cube over the free slots whose minterms all lie in the table, kept when no literal can go
    bits, full = patterns(count)
    free = [k for k in range(count) if k not in excluded]
    implicants = []
    for choice in itertools.product((None, 0, 1), repeat=len(free)):
        cover = full
        cube = []
        for k, value in zip(free, choice):
            if value is not None:
                cover &= bits[k] if value else full & ~bits[k]
                cube.append((k, value))
        if cover & ~table & full == 0:
            implicants.append(tuple(cube))
    found = set(implicants)
    return [cube for cube in implicants
            if not any(tuple(c for c in cube if c != literal) in found for literal in cube)]


class Function:
    def __init__(self, slots, table):
        # slots: the cell slot of each truth-table variable
        count = len(slots)
        _, full = patterns(count)
        self.slots = list(slots)

        def lift(cubes):
            return [tuple((slots[k], value) for k, value in cube) for cube in cubes]

        self.ones = lift(prime_cubes(table, count))
        self.zeros = lift(prime_cubes(full & ~table, count))
        self.sensitive = {}
        for k in range(count):
            shift = 1 << k
            difference = 0
            for a in range(1 << count):
                if (table >> a & 1) != (table >> (a ^ shift) & 1):
                    difference |= 1 << a
            # An input that the output still depends on inside the cube must be set to a known value too, as
            # the reference does for the XOR; it costs its cheaper value.
            found = []
            for cube in prime_cubes(difference, count, excluded=(k,)):
                inside = [a for a in range(1 << count) if all((a >> j & 1) == value for j, value in cube)]
                rest = tuple(slots[j] for j in range(count) if j != k and j not in dict(cube) and
                             any((table >> a & 1) != (table >> (a ^ 1 << j) & 1) for a in inside))
                found.append((tuple((slots[j], value) for j, value in cube), rest))
            self.sensitive[slots[k]] = found

    @staticmethod
    def from_text(text, slot_of):
        tree = parse_expression(text)
        names = sorted(names_in(tree))
        slots = sorted({slot_of(name)[0] for name in names})
        bits, full = patterns(len(slots))
        values = {}
        for name in names:
            slot, inverted = slot_of(name)
            pattern = bits[slots.index(slot)]
            values[name] = full & ~pattern if inverted else pattern
        return Function(slots, evaluate(tree, values, full))

    def bare(self):
        return len(self.slots) == 1 and self.ones in ([((self.slots[0], 1),)], [((self.slots[0], 0),)])


def cube_cost(cube, cc):
    return sum(cc[value][slot] for slot, value in cube)


def cheapest(cubes, cc):
    return min((cube_cost(cube, cc) for cube in cubes), default=INFINITE)


def sensitizing(cubes, cc):
    return min((cube_cost(cube, cc) + sum(min(cc[0][slot], cc[1][slot]) for slot in rest) for cube, rest in cubes),
               default=INFINITE)


# CELL MODELS
class State:
    def __init__(self, kind):
        self.kind = kind                        # ff or latch
        self.data = self.clock = self.clear = self.preset = None


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}                     # output pin -> Function
        self.states = []                        # slot index len(inputs) + k
        self.scan = False
        self.constant = None                    # 0 or 1 for a tie cell


def build_cell(group):
    cell = Cell(group.args[0])
    pins = group.find("pin")
    if group.find("bus") or group.find("bundle"):
        raise ValueError("bus pins")
    cell.scan = bool(group.find("test_cell"))
    for pin in pins:
        direction = pin.attributes.get("direction")
        if direction == "input":
            cell.inputs.append(pin.args[0])
        elif direction == "output":
            if "three_state" in pin.attributes:
                raise ValueError(f"three-state output {pin.args[0]}")
            cell.outputs.append(pin.args[0])
        elif direction == "inout":
            raise ValueError(f"inout pin {pin.args[0]}")
    names = {name: (k, False) for k, name in enumerate(cell.inputs)}

    for kind in ("ff", "latch"):
        for storage in group.find(kind):
            slot = len(cell.inputs) + len(cell.states)
            names[storage.args[0]] = (slot, False)
            if len(storage.args) > 1:
                names[storage.args[1]] = (slot, True)
            state = State(kind)
            state.source = storage
            cell.states.append(state)
    for table in group.find("statetable"):
        slot = len(cell.inputs) + len(cell.states)
        names[table.args[1]] = (slot, False)
        state = State("latch")
        state.source = table
        cell.states.append(state)

    def slot_of(name):
        if name not in names:
            raise ValueError(f"unknown name {name}")
        return names[name]

    def expression(storage, attribute):
        text = storage.attributes.get(attribute)
        return Function.from_text(text, slot_of) if text else None

    for state in cell.states:
        source = state.source
        if source.kind == "ff":
            state.data = expression(source, "next_state")
            state.clock = expression(source, "clocked_on")
        elif source.kind == "latch":
            state.data = expression(source, "data_in")
            state.clock = expression(source, "enable")
        else:
            state.data, state.clock = statetable(source, slot_of)
        if source.kind != "statetable":
            state.clear = expression(source, "clear")
            state.preset = expression(source, "preset")
        if state.data is None or state.clock is None:
            raise ValueError("storage without data or clock")
    for pin in pins:
        if pin.args[0] in cell.outputs:
            text = pin.attributes.get("function") or pin.attributes.get("state_function")
            if text is None:
                raise ValueError(f"output {pin.args[0]} without a function")
            cell.functions[pin.args[0]] = Function.from_text(text, slot_of)
            if text.strip() in ("0", "1"):
                cell.constant = int(text.strip())
    return cell


def statetable(group, slot_of):
    # A clock gate's latch: the rows whose output is N hold, the others load their value.
    inputs = group.args[0].split()
    slots = [slot_of(name)[0] for name in inputs]
    count = len(inputs)
    rows = []
    for row in group.attributes["table"].split(","):
        parts = [part.split() for part in row.split(":")]
        if len(parts) != 3 or len(parts[0]) != count or len(parts[2]) != 1:
            raise ValueError(f"unparsed statetable row {row!r}")
        rows.append((parts[0], parts[2][0]))
    enable = 0
    data = {}
    for a in range(1 << count):
        levels = ["H" if a >> k & 1 else "L" for k in range(count)]
        matched = [out for pattern, out in rows if all(p in ("-", level) for p, level in zip(pattern, levels))]
        if len(matched) != 1 or matched[0] not in ("L", "H", "N"):
            raise ValueError(f"statetable gives {matched} for {levels}")
        if matched[0] != "N":
            enable |= 1 << a
            data[a] = matched[0] == "H"
    support = [k for k in range(count) if any((enable >> a & 1) != (enable >> (a ^ 1 << k) & 1) for a in range(1 << count))]
    table = 0
    for a in range(1 << count):
        if a not in data:
            near = [a ^ sum(1 << k for k, bit in zip(support, flips) if bit)
                    for flips in itertools.product((0, 1), repeat=len(support))]
            loaded = [data[b] for b in near if b in data]
            if not loaded:
                raise ValueError("statetable data undefined")
            data[a] = loaded[0]
        if data[a]:
            table |= 1 << a
    return Function(slots, table), Function(slots, enable)


def read_cells(path):
    cells = {}
    problems = {}
    for library in read_liberty(path).find("library"):
        for group in library.find("cell"):
            try:
                cells[group.args[0]] = build_cell(group)
            except ValueError as error:
                problems[group.args[0]] = str(error)
    if not cells:
        fail(f"{path}: no cells")
    return cells, problems


# NETLIST
NAME = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({NAME})\s*\((.*)\)\s*$", re.S)
PIN = re.compile(rf"\.(\w+)\s*\(\s*(\{{[^{{}}]*\}}|{NAME}|1'b[01]|)\s*\)")
PIN_START = re.compile(r"\.\w+\s*\(")
ASSIGN = re.compile(rf"^\s*assign\s+({NAME})\s*=\s*({NAME}|1'b[01])\s*$", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", re.S)


def clean(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    inputs, outputs, instances, aliases = [], [], {}, []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("module", "endmodule", "wire", "supply0", "supply1"):
            continue
        match = PORT.match(statement)
        if match:
            kind, high, low, names = match.groups()
            if kind == "inout":
                fail(f"{path}: inout port {names}")
            bits = [f"[{k}]" for k in range(min(int(low), int(high)), max(int(low), int(high)) + 1)] \
                if high is not None else [""]
            for name in names.split(","):
                (inputs if kind == "input" else outputs).extend(clean(name) + bit for bit in bits)
            continue
        match = ASSIGN.match(statement)
        if match:
            aliases.append((clean(match.group(1)), clean(match.group(2))))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        master, name, body = match.groups()
        pins = PIN.findall(body)
        if len(pins) != len(PIN_START.findall(body)):
            fail(f"{path}: unparsed pins of {clean(name)}")
        instances[clean(name)] = (master, {pin: net if net.startswith("{") else clean(net) for pin, net in pins if net})
    return inputs, outputs, instances, aliases


class Design:
    def __init__(self, path, cells, problems, black_box, constants):
        inputs, outputs, instances, aliases = read_netlist(path)
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            parent[root(left)] = root(right)
        self.index = {}

        def net_id(name):
            name = root(name)
            if name not in self.index:
                self.index[name] = len(self.index)
            return self.index[name]

        self.instances = []                     # (name, cell, input nets, output nets)
        self.black_boxes = []
        for name, (master, pins) in instances.items():
            if master not in cells:
                if re.fullmatch(black_box, master):
                    self.black_boxes.append(name)
                    continue
                fail(f"{name}: cell {master} has no usable Liberty model"
                     + (f" ({problems[master]})" if master in problems else ""))
            cell = cells[master]
            if not cell.inputs and not cell.outputs:
                continue
            for pin, net in pins.items():
                if net.startswith("{"):
                    fail(f"{name}: pin {pin} of {master} on a concatenation")
                if pin not in cell.inputs and pin not in cell.outputs:
                    fail(f"{name}: {master} has no signal pin {pin}")
            self.instances.append((name, cell,
                                   [net_id(pins[pin]) if pin in pins else None for pin in cell.inputs],
                                   [net_id(pins[pin]) if pin in pins else None for pin in cell.outputs]))
        self.inputs = {net_id(name): constants.get(name) for name in inputs}
        self.outputs = {net_id(name) for name in outputs}
        for name in constants:
            if name not in inputs:
                fail(f"constant {name} is not an input port")
        for net, constant in ((net_id("1'b0"), 0), (net_id("1'b1"), 1)):
            self.inputs[net] = constant
        self.names = {}
        for name, k in self.index.items():
            self.names.setdefault(k, name)
        self.count = len(self.index)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for k, (name, cell, ins, outs) in enumerate(self.instances):
            for position, net in enumerate(ins):
                if net is not None:
                    self.loads[net].append((k, position))
            for position, net in enumerate(outs):
                if net is None:
                    continue
                if net in self.driver or net in self.inputs:
                    fail(f"net {self.names[net]} has two drivers")
                self.driver[net] = (k, position)


# SCOAP
# Controllability runs forward and observability backward, each from a worklist until nothing changes.
# Every value only falls, so both reach a fixed point through the loops of the clock gates' latches.
def node_cc(function, cc):
    if function is None:
        return 0, INFINITE                      # absent clear or preset: never active, free to hold off
    return cheapest(function.zeros, cc), cheapest(function.ones, cc)


def state_cc(state, cc):
    data0, data1 = node_cc(state.data, cc)
    clock0, clock1 = node_cc(state.clock, cc)
    clear_off, clear_on = node_cc(state.clear, cc)
    preset_off, preset_on = node_cc(state.preset, cc)
    load = clock1 + clock0 + clear_off + preset_off
    one = min(data1 + load, preset_on + clock0 + clear_off)
    zero = min(data0 + load, clear_on + clock0 + preset_off)
    return zero, one


def node_co(state, cc, observe, zero, one, scan):
    # The D flip-flop of the reference, with a preset taken like the clear; a scan flop's data node is
    # a pseudo-output.
    data0, data1 = node_cc(state.data, cc)
    clock0, clock1 = node_cc(state.clock, cc)
    clear_off, clear_on = node_cc(state.clear, cc)
    preset_off, preset_on = node_cc(state.preset, cc)
    found = [(state.data, 0 if scan else observe + clock1 + clock0 + clear_off + preset_off),
             (state.clock, min(observe + clear_off + preset_off + clock1 + clock0 + data0 + one,
                               observe + clear_on + clock1 + clock0 + data1,
                               observe + preset_on + clock1 + clock0 + data0))]
    if state.clear is not None:
        found.append((state.clear, observe + one + clock0 + clear_on + preset_off))
    if state.preset is not None:
        found.append((state.preset, observe + zero + clock0 + preset_on + clear_off))
    return found


class Scoap:
    def __init__(self, design):
        self.design = design
        count = design.count
        self.cc0 = [INFINITE] * count
        self.cc1 = [INFINITE] * count
        self.co = [INFINITE] * count
        self.state = {}                         # instance -> [(cc0, cc1)] per state
        for net, constant in design.inputs.items():
            if constant is None:
                self.cc0[net] = self.cc1[net] = 1
            elif constant:
                self.cc1[net] = 1
            else:
                self.cc0[net] = 1
        for net in design.outputs:
            self.co[net] = 0

    def slots(self, k):
        name, cell, ins, outs = self.design.instances[k]
        cc0 = [self.cc0[net] if net is not None else INFINITE for net in ins]
        cc1 = [self.cc1[net] if net is not None else INFINITE for net in ins]
        for zero, one in self.state.get(k, [(INFINITE, INFINITE)] * len(cell.states)):
            cc0.append(zero)
            cc1.append(one)
        return (cc0, cc1)

    def forward(self, k):
        name, cell, ins, outs = self.design.instances[k]
        cc = self.slots(k)
        if cell.states:
            values = [(1, 1) if cell.scan else state_cc(state, cc) for state in cell.states]
            self.state[k] = values
            for offset, (zero, one) in enumerate(values):
                cc[0][len(ins) + offset] = zero
                cc[1][len(ins) + offset] = one
        changed = []
        for position, pin in enumerate(cell.outputs):
            net = outs[position]
            if net is None:
                continue
            function = cell.functions[pin]
            step = 0 if function.bare() and function.slots[0] >= len(ins) else 1
            zero = cheapest(function.zeros, cc) + step
            one = cheapest(function.ones, cc) + step
            if zero < self.cc0[net] or one < self.cc1[net]:
                self.cc0[net] = min(zero, self.cc0[net])
                self.cc1[net] = min(one, self.cc1[net])
                changed.append(net)
        return changed

    def pin_co(self, k, free=None):
        # observability of each input slot of instance k through its cell, with slot free taken as an input
        name, cell, ins, outs = self.design.instances[k]
        cc = self.slots(k)
        if free is not None:
            cc[0][free] = cc[1][free] = 1
        found = [INFINITE] * (len(ins) + len(cell.states))
        for position, pin in enumerate(cell.outputs):
            net = outs[position]
            if net is None or self.co[net] == INFINITE:
                continue
            function = cell.functions[pin]
            step = 0 if function.bare() and function.slots[0] >= len(ins) else 1
            for slot, cubes in function.sensitive.items():
                found[slot] = min(found[slot], self.co[net] + sensitizing(cubes, cc) + step)
        for offset, state in enumerate(cell.states):
            slot = len(ins) + offset
            observe = 0 if cell.scan else found[slot]
            for function, observed in node_co(state, cc, observe, cc[0][slot], cc[1][slot], cell.scan):
                for inner, cubes in function.sensitive.items():
                    found[inner] = min(found[inner], observed + sensitizing(cubes, cc))
        return found[:len(ins)]

    def run(self):
        design = self.design
        queue = collections.deque(range(len(design.instances)))
        waiting = set(queue)
        while queue:
            k = queue.popleft()
            waiting.discard(k)
            for net in self.forward(k):
                for load, _ in design.loads[net]:
                    if load not in waiting:
                        waiting.add(load)
                        queue.append(load)
        queue = collections.deque(range(len(design.instances)))
        waiting = set(queue)
        while queue:
            k = queue.popleft()
            waiting.discard(k)
            ins = design.instances[k][2]
            for position, value in enumerate(self.pin_co(k)):
                net = ins[position]
                if net is not None and value < self.co[net]:
                    self.co[net] = value
                    if net in design.driver:
                        driver = design.driver[net][0]
                        if driver not in waiting:
                            waiting.add(driver)
                            queue.append(driver)

    def pins(self, k):
        name, cell, ins, outs = self.design.instances[k]
        rows = []
        observed = self.pin_co(k)
        for position, pin in enumerate(cell.inputs):
            net = ins[position]
            rows.append((pin, net, self.cc0[net] if net is not None else INFINITE,
                         self.cc1[net] if net is not None else INFINITE, observed[position]))
        for position, pin in enumerate(cell.outputs):
            net = outs[position]
            rows.append((pin, net, *((self.cc0[net], self.cc1[net], self.co[net]) if net is not None
                                     else (INFINITE,) * 3)))
        return rows


# SPARES TO JUDGE
def tie_value(design, net):
    if net is None:
        return None
    if net in design.inputs and design.inputs[net] is not None:
        return design.inputs[net]
    if net in design.driver:
        return design.instances[design.driver[net][0]][1].constant
    return None


def scan_path(design, net, depth=8):
    # The net reaches only scan data inputs and chain-end port gates, through buffers and delay cells.
    if net in design.outputs or depth == 0:
        return False
    for load, position in design.loads[net]:
        name, cell, ins, outs = design.instances[load]
        if cell.scan and cell.inputs[position] == "SCD":
            continue
        if re.fullmatch(SCAN_OUT_GATE, name):
            continue
        if len(cell.inputs) == 1 and len(outs) == 1 and not cell.states and \
                cell.functions[cell.outputs[0]].ones == [((0, 1),)] and scan_path(design, outs[0], depth - 1):
            continue
        return False
    return True


def is_free(design, k):
    # inputs on ties and an output that drives nothing but a scan chain
    name, cell, ins, outs = design.instances[k]
    for pin, net in zip(cell.inputs, ins):
        if cell.scan and pin in FREE_FLOP_PINS:
            continue
        if tie_value(design, net) is None:
            return False
    return all(net is None or scan_path(design, net) for net in outs)


def judged(design, args):
    by_name = {name: k for k, (name, *_) in enumerate(design.instances)}
    spares = [k for k, (name, *_) in enumerate(design.instances) if re.fullmatch(args.spares, name)]
    chosen = {}
    if args.used:
        for k in spares:
            if not is_free(design, k):
                chosen[k] = "connected"
    if args.all_flops:
        for k in spares:
            if design.instances[k][1].states:
                chosen.setdefault(k, "spare flop")
    for path in args.list:
        if not path.is_file():
            fail(f"no instance list {path}")
        for line in path.read_text().splitlines():
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] not in by_name:
                fail(f"{path}: no instance {words[0]} in the netlist")
            chosen[by_name[words[0]]] = f"listed in {path.name}"
    return chosen


def figure(value):
    return "inf" if value == INFINITE else str(value)


def write_netlist(database, netlist, threads):
    if shutil.which("openroad") is None:
        fail("openroad not found")
    if not database.is_file():
        fail(f"no database {database}")
    netlist.parent.mkdir(parents=True, exist_ok=True)
    netlist.unlink(missing_ok=True)
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(script)],
                            capture_output=True, text=True, stdin=subprocess.DEVNULL)
    if result.returncode != 0 or not netlist.is_file():
        print(result.stdout + result.stderr)
        fail(f"openroad wrote no netlist from {database}")


def main():
    parser = argparse.ArgumentParser(
        description="SCOAP controllability and observability of spare-cell pins under full scan.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", type=pathlib.Path, help="database; openroad writes its netlist to --netlist-out")
    source.add_argument("--netlist", type=pathlib.Path, help="structural netlist")
    parser.add_argument("--netlist-out", type=pathlib.Path, help="where the netlist of --db goes")
    parser.add_argument("--liberty", type=pathlib.Path, default=LIBERTY)
    parser.add_argument("--name", help="design label in the report")
    parser.add_argument("--constant", action="append", default=None, metavar="PORT=VALUE",
                        help="input port held at a constant (default scan_mode=1)")
    parser.add_argument("--spares", default=SPARE, help="regular expression of spare instance names")
    parser.add_argument("--used", action="store_true", help="judge every spare that is not free")
    parser.add_argument("--all-flops", action="store_true", help="judge every spare flop")
    parser.add_argument("--list", type=pathlib.Path, action="append", default=[],
                        help="file of instance names to judge, one a line")
    parser.add_argument("--allow-tied", action="store_true",
                        help="a free spare's pin held by a tie may lack the other value; it is observed as a free input")
    parser.add_argument("--report", type=pathlib.Path, help="table of the judged pins")
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    if not (args.used or args.all_flops or args.list):
        fail("nothing selected: give --used, --all-flops or --list")

    if args.db:
        netlist = args.netlist_out or ROOT / "build" / "own_checks" / "spare_scoap" / (args.db.stem + ".v")
        write_netlist(args.db.resolve(), netlist.resolve(), args.threads)
    else:
        netlist = args.netlist
        if not netlist.is_file():
            fail(f"no netlist {netlist}")
    if not args.liberty.is_file():
        fail(f"no Liberty {args.liberty}")
    label = args.name or netlist.stem
    constants = {}
    for item in args.constant if args.constant is not None else ["scan_mode=1"]:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item}: give PORT=0 or PORT=1")
        constants[port] = int(value)

    # MODEL
    cells, problems = read_cells(args.liberty)
    design = Design(netlist, cells, problems, BLACK_BOX, constants)
    scan = sum(1 for _, cell, _, _ in design.instances if cell.scan)
    other = sum(1 for _, cell, _, _ in design.instances if cell.states and not cell.scan)
    print(f"spare_scoap: {label}: {len(design.instances)} cells, {scan} scan flops, {other} other sequential "
          f"cells, {len(design.black_boxes)} macros without a model, {design.count} nets")
    chosen = judged(design, args)
    if not chosen:
        fail(f"{label}: no spare cell selected")

    scoap = Scoap(design)
    scoap.run()

    # TABLE
    lines = [f"{'instance':<28} {'cell':<18} {'pin':<8} {'CC0':>5} {'CC1':>5} {'CO':>5}  net"]
    misses = []
    tied = []
    worst = {"CC0": (-1, ""), "CC1": (-1, ""), "CO": (-1, "")}
    for k in sorted(chosen, key=lambda k: design.instances[k][0]):
        name, cell, _, _ = design.instances[k]
        free_spare = is_free(design, k)
        for pin, net, zero, one, observe in scoap.pins(k):
            where = f"{name}/{pin}"
            net_name = design.names[net] if net is not None else "-"
            lines.append(f"{name:<28} {cell.name:<18} {pin:<8} {figure(zero):>5} {figure(one):>5} "
                         f"{figure(observe):>5}  {net_name}")
            for key, value in (("CC0", zero), ("CC1", one), ("CO", observe)):
                if value != INFINITE and value > worst[key][0]:
                    worst[key] = (value, where)
            tie = tie_value(design, net) if pin in cell.inputs else None
            missing = [key for key, value in (("CC0", zero), ("CC1", one), ("CO", observe)) if value == INFINITE]
            if tie is not None and args.allow_tied and free_spare:
                # A free spare's tied pin gives one value by construction. It is judged as the input that a
                # later metal change will make it: its observability taken with the pin free must be finite.
                free = scoap.pin_co(k, free=cell.inputs.index(pin))[cell.inputs.index(pin)]
                tied.append(f"{where} (tied {tie}, CO {figure(free)} if free)")
                if free == INFINITE:
                    misses.append(f"{where} (CO infinite with the pin free, tied {tie})")
            elif missing:
                misses.append(f"{where} ({', '.join(missing)} infinite{f', tied {tie}' if tie is not None else ''})")
    reasons = collections.Counter(chosen.values())
    lines.append("")
    lines.append(f"{label}: {len(chosen)} spare cells judged ("
                 + ", ".join(f"{count} {reason}" for reason, count in sorted(reasons.items())) + ")")
    for key, (value, where) in worst.items():
        lines.append(f"{label}: worst finite {key} {value if value >= 0 else '-'} at {where or '-'}")
    if tied:
        lines.append(f"{label}: {len(tied)} pins held by ties, judged by their observability as free inputs: "
                     + ", ".join(tied))
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text(report)
    if misses:
        fail(f"{label}: {len(misses)} spare pins cannot be set to both values or observed: " + ", ".join(misses))
    print(f"spare_scoap: {label}: PASS")


if __name__ == "__main__":
    main()

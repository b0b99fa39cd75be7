# ----------------------------------------------------------------------------
# find_cones.py  Changed register cones and the cells that carry them over
# ----------------------------------------------------------------------------
"""Compare the released and patched synthesized netlists register by register,
and write the cells that the routed database needs so that every changed
register gets its patched fan-in cone.

Nets are compared by their function of the registers, ports and macro outputs,
taken from bit-parallel simulation with unevenly weighted random inputs. A net
of the patched cone is taken from the database where the database has a net of
the same function and the same inputs, which is proved by exhaustive
simulation where a cone has 16 inputs or fewer. Everything else is copied from
the patched netlist. The sign-off equivalence check proves the result.
"""

import argparse
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = pin = None
        depth = cell_depth = pin_depth = 0
        for line in open(path):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                cell = {"inputs": [], "outputs": {}, "sequential": False}
                cells[match.group(1)] = cell
                cell_depth = depth
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
            if match and cell is not None:
                pin = match.group(2)
                pin_depth = depth
            if cell is not None and re.match(r'(ff|latch|statetable)\s*\(', text):
                cell["sequential"] = True
            if pin is not None:
                match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r'function\s*:\s*"([^"]*)"', text)
                if match and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = None
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in sorted(inputs, key=len, reverse=True):
        expression = re.sub(r"\b%s\b" % re.escape(name), "v[%r]" % name, expression)
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return expression


# ----------------------------------------------------------------------------
# Gate-level Verilog
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}            # name -> (cell, {pin: [nets]})
        self.inputs = []               # input port bits
        self.outputs = []              # output port bits
        self.widths = {}
        self.read(path)
        self.link()

    def read(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                match = re.match(r"(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                for name in match.group(5).split(","):
                    name = self.clean(name)
                    if match.group(2):
                        high, low = int(match.group(3)), int(match.group(4))
                        bits = ["%s[%d]" % (name, i) for i in range(high, low - 1, -1)]
                        self.widths[name] = bits
                    else:
                        bits = [name]
                    if keyword == "input":
                        self.inputs += bits
                    elif keyword == "output":
                        self.outputs += bits
                continue
            if keyword == "assign":
                raise SystemExit("find_cones: assign statements are not read: %s" % statement[:80])
            cell, rest = words
            name, rest = self.take_name(rest)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", rest):
                pins[pin] = self.expand(expression)
            self.instances[name] = (cell, pins)

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for char in body:
            if escaped:
                statement.append(char)
                escaped = not char.isspace()
                continue
            if char == "\\":
                escaped = True
            if char == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(char)

    @staticmethod
    def clean(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    def take_name(self, text):
        text = text.lstrip()
        if text.startswith("\\"):
            end = re.search(r"\s", text).start()
        else:
            end = re.search(r"[\s(]", text).start()
        return self.clean(text[:end]), text[end:]

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            parts = re.findall(r"\\\S+|[^,\s{}]+", expression[1:-1])
            return [bit for part in parts for bit in self.expand(part)]
        if re.match(r"\d+'[bh]", expression):
            size, value = expression.split("'")
            number = int(value[1:], 2 if value[0] == "b" else 16)
            return ["1'b%d" % ((number >> i) & 1) for i in range(int(size) - 1, -1, -1)]
        name = self.clean(expression)
        if name in self.widths:
            return self.widths[name]
        return [name]

    def link(self):
        self.driver = {}               # net -> (instance, pin) or ("port", name)
        self.loads = defaultdict(list)
        for bit in self.inputs:
            self.driver[bit] = ("port", bit)
        for bit in self.outputs:
            self.loads[bit].append(("port", bit))
        for name, (cell, pins) in self.instances.items():
            info = self.cells.get(cell)
            if info is None:
                raise SystemExit("find_cones: no Liberty cell %s (instance %s)" % (cell, name))
            for pin, nets in pins.items():
                base = pin
                for index, net in enumerate(nets):
                    key = pin if len(nets) == 1 else "%s[%d]" % (pin, len(nets) - 1 - index)
                    if base in info["outputs"]:
                        self.driver[net] = (name, key)
                    elif base in info["inputs"]:
                        self.loads[net].append((name, key))

    def is_leaf(self, source):
        name, pin = source
        if name == "port":
            return True
        cell = self.cells[self.instances[name][0]]
        return cell["sequential"] or cell["outputs"].get(pin.split("[")[0]) is None

    def leaf_key(self, source):
        name, pin = source
        return "port:%s" % pin if name == "port" else "%s/%s" % (name, pin)


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

WORD = 64
ROUNDS = ([("uniform", 1)] * 4 + [("and", k) for k in (2, 3, 4, 5, 6, 8)] +
          [("or", k) for k in (2, 3, 4, 5, 6, 8)] + [("mixed", 0)] * 4)
WIDTH = WORD * len(ROUNDS)
ONES = (1 << WIDTH) - 1


def leaf_value(key, seed):
    generator = random.Random("%d:%s" % (seed, key))
    value = 0
    for kind, count in ROUNDS:
        if kind == "mixed":
            kind, count = generator.choice([("uniform", 1), ("and", 2), ("or", 2), ("and", 4),
                                            ("or", 4), ("and", 8), ("or", 8)])
        word = generator.getrandbits(WORD)
        for _ in range(count - 1):
            other = generator.getrandbits(WORD)
            word = word & other if kind == "and" else word | other
        value = (value << WORD) | word
    return value


class Simulator:
    def __init__(self, netlist, seed=1, leaves=None, width=WIDTH):
        self.netlist = netlist
        self.seed = seed
        self.leaves = leaves
        self.ones = (1 << width) - 1
        self.values = {}
        self.functions = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            info = self.netlist.cells[cell]
            text = compile_function(info["outputs"][pin], info["inputs"])
            self.functions[key] = eval("lambda v, ONES: " + text)
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.values[current] = self.ones if current == "1'b1" else 0
                stack.pop()
                continue
            source = self.netlist.driver.get(current)
            if source is None:
                self.values[current] = 0
                stack.pop()
                continue
            if self.netlist.is_leaf(source):
                key = self.netlist.leaf_key(source)
                if self.leaves is not None:
                    self.values[current] = self.leaves[key]
                else:
                    self.values[current] = leaf_value(key, self.seed)
                stack.pop()
                continue
            name, pin = source
            cell, pins = self.netlist.instances[name]
            missing = [pins[p][0] for p in self.netlist.cells[cell]["inputs"]
                       if p in pins and pins[p][0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            inputs = {p: self.values[pins[p][0]] for p in self.netlist.cells[cell]["inputs"] if p in pins}
            self.values[current] = self.function(cell, pin)(inputs, self.ones) & self.ones
            stack.pop()
        return self.values[net]


def support(netlist, net, memo):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        source = netlist.driver.get(current)
        if source is None:
            memo[current] = frozenset() if current.startswith("1'b") else frozenset(["undriven:" + current])
            stack.pop()
            continue
        if netlist.is_leaf(source):
            memo[current] = frozenset([netlist.leaf_key(source)])
            stack.pop()
            continue
        cell, pins = netlist.instances[source[0]]
        inputs = [pins[p][0] for p in netlist.cells[cell]["inputs"] if p in pins]
        missing = [n for n in inputs if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        result = set()
        for n in inputs:
            result |= memo[n]
        memo[current] = frozenset(result)
        stack.pop()
    return memo[net]


def exhaustive(netlist_a, net_a, netlist_b, net_b, keys):
    count = len(keys)
    width = 1 << count
    leaves = {}
    for index, key in enumerate(sorted(keys)):
        block = 1 << index
        pattern = 0
        for start in range(block, width, 2 * block):
            pattern |= ((1 << block) - 1) << start
        leaves[key] = pattern
    value_a = Simulator(netlist_a, leaves=leaves, width=width).value(net_a)
    value_b = Simulator(netlist_b, leaves=leaves, width=width).value(net_b)
    return value_a == value_b


# ----------------------------------------------------------------------------
# Cone comparison and the carry-over of the patched cones
# ----------------------------------------------------------------------------

DATA_PINS = ("D", "DE", "RESET_B", "SET_B")


def registers(netlist):
    result = {}
    for name, (cell, pins) in netlist.instances.items():
        if netlist.cells[cell]["sequential"] and "Q" in pins:
            result[name] = {p: pins[p][0] for p in DATA_PINS if p in pins}
    return result


def fan_in(netlist, nets):
    gates = set()
    stack = list(nets)
    while stack:
        net = stack.pop()
        source = netlist.driver.get(net)
        if source is None or netlist.is_leaf(source) or source[0] in gates:
            continue
        gates.add(source[0])
        cell, pins = netlist.instances[source[0]]
        stack.extend(pins[p][0] for p in netlist.cells[cell]["inputs"] if p in pins)
    return gates


def private_gates(netlist, nets, changed):
    """Gates of the cones of the changed pins that drive nothing else."""
    cone = fan_in(netlist, nets)
    private = set()
    changed_loads = set(changed)
    changed_gates = set()
    order = sorted(cone)
    progress = True
    while progress:
        progress = False
        for name in order:
            if name in private:
                continue
            cell, pins = netlist.instances[name]
            outputs = [pins[p][0] for p in netlist.cells[cell]["outputs"] if p in pins]
            loads = [load for net in outputs for load in netlist.loads[net]]
            if loads and all(load in changed_loads or load[0] in private for load in loads):
                private.add(name)
                progress = True
    return private


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--released", required=True, help="released synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--layout", required=True, help="netlist of the released routed database")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True, help="cells and connections for the database")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    released = Netlist(arguments.released, cells)
    patched = Netlist(arguments.patched, cells)
    layout = Netlist(arguments.layout, cells)
    report = open(arguments.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    # registers whose next state changed
    released_registers = registers(released)
    patched_registers = registers(patched)
    layout_registers = registers(layout)
    if set(released_registers) != set(patched_registers):
        extra = sorted(set(released_registers) ^ set(patched_registers))
        raise SystemExit("find_cones: the netlists differ in registers: %s" % " ".join(extra[:10]))
    missing = sorted(set(patched_registers) - set(layout_registers))
    if missing:
        raise SystemExit("find_cones: registers missing from the layout: %s" % " ".join(missing[:10]))
    simulate_released = Simulator(released)
    simulate_patched = Simulator(patched)
    simulate_layout = Simulator(layout)
    differ = [name for name in sorted(released_registers) for pin, net in released_registers[name].items()
              if simulate_layout.value(layout_registers[name].get(pin, "1'b1")) != simulate_released.value(net)]
    if differ:
        raise SystemExit("find_cones: the layout differs from the released netlist at %d register pins, such as %s"
                         % (len(differ), differ[0]))
    say("layout and released netlist agree at every register pin")
    changed = []
    for name in sorted(patched_registers):
        for pin, net in sorted(patched_registers[name].items()):
            if pin not in released_registers[name]:
                raise SystemExit("find_cones: %s/%s is new in the patched netlist" % (name, pin))
            if simulate_patched.value(net) != simulate_released.value(released_registers[name][pin]):
                changed.append((name, pin))
    say("registers %d, changed register pins %d" % (len(patched_registers), len(changed)))
    for name, pin in changed:
        report.write("changed %s/%s\n" % (name, pin))

    patched_cone = private_gates(patched, [patched_registers[n][p] for n, p in changed], changed)
    released_cone = private_gates(released, [released_registers[n][p] for n, p in changed], changed)
    layout_cone = private_gates(layout, [layout_registers[n][p] for n, p in changed], changed)
    say("private cone gates: patched netlist %d, released netlist %d, layout %d" %
        (len(patched_cone), len(released_cone), len(layout_cone)))

    # function index of the layout
    index = defaultdict(list)
    for net in layout.driver:
        index[simulate_layout.value(net)].append(net)
    layout_support = {}
    patched_support = {}

    # Of several equal layout nets (a buffered net and its branches), the one
    # that fed the same register's released cone is taken, as it lies nearest.
    released_users = defaultdict(set)
    for name, pin in changed:
        net = layout_registers[name][pin]
        for gate in fan_in(layout, [net]) | {None}:
            if gate is None:
                nets = [net]
            else:
                cell, pins = layout.instances[gate]
                nets = [pins[p][0] for p in cells[cell]["inputs"] if p in pins]
            for used in nets:
                released_users[used].add(name)

    def layout_match(net, register):
        candidates = index.get(simulate_patched.value(net), [])
        keys = support(patched, net, patched_support)
        rank = lambda n: (register not in released_users[n], not released_users[n],
                          layout.driver[n][0] == "port", n)
        for candidate in sorted(candidates, key=rank):
            if support(layout, candidate, layout_support) != keys:
                continue
            if len(keys) <= 16 and not exhaustive(patched, net, layout, candidate, keys):
                continue
            return candidate, len(keys) <= 16
        return None, False

    # carry-over of each changed pin's cone
    created = {}                       # patched gate -> new instance name
    new_nets = {}                      # patched net -> new layout net
    matched = {}
    proved = 0
    cell_list = []

    def realize(net, register):
        nonlocal proved
        if net in new_nets:
            return new_nets[net]
        if net in matched:
            return matched[net]
        candidate, exact = layout_match(net, register)
        if candidate is not None:
            matched[net] = candidate
            proved += exact
            return candidate
        source = patched.driver.get(net)
        if source is None or patched.is_leaf(source):
            raise SystemExit("find_cones: no layout net for %s" % net)
        gate = source[0]
        cell, pins = patched.instances[gate]
        name = "%s%d" % (arguments.prefix, len(created))
        created[gate] = name
        outputs = {}
        for pin in cells[cell]["outputs"]:
            if pin in pins:
                new_nets[pins[pin][0]] = "%snet%d_%s" % (arguments.prefix, len(created) - 1, pin)
                outputs[pin] = new_nets[pins[pin][0]]
        inputs = {pin: realize(pins[pin][0], register) for pin in cells[cell]["inputs"] if pin in pins}
        cell_list.append((name, cell, inputs, outputs))
        return new_nets[net]

    connections = []
    for name, pin in changed:
        net = realize(patched_registers[name][pin], name)
        connections.append((name, pin, net))

    say("cells to add %d, layout nets reused %d (%d of them proved exhaustively)" %
        (len(cell_list), len(matched), proved))
    kept = fan_in(layout, matched.values())
    removed = sorted(layout_cone - kept)
    say("layout cells to remove %d" % len(removed))
    for name in removed:
        report.write("remove %s %s\n" % (name, layout.instances[name][0]))
    usage = defaultdict(int)
    for _, cell, _, _ in cell_list:
        usage[cell] += 1
    for cell in sorted(usage):
        report.write("add %5d %s\n" % (usage[cell], cell))

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by eco/find_cones.py from the released and patched netlists\n")
        out.write("set eco_cells {\n")
        for name, cell, inputs, outputs in cell_list:
            pins = " ".join("{%s {%s}}" % (p, n) for p, n in sorted({**inputs, **outputs}.items()))
            out.write("  {{%s} %s {%s}}\n" % (name, cell, pins))
        out.write("}\n")
        out.write("set eco_removed {\n")
        for name in removed:
            out.write("  {%s}\n" % name)
        out.write("}\n")
        out.write("set eco_connections {\n")
        for name, pin, net in connections:
            out.write("  {{%s} %s {%s}}\n" % (name, pin, net))
        out.write("}\n")


if __name__ == "__main__":
    main()

"""Functional ECO: compare the release and patched synthesized netlists register by register,
and write the edits that copy the changed registers' input cones into the release database."""

import argparse
import gzip
import hashlib
import random
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|ASYNC)")
MACRO = re.compile(r"^fakeram")
TRANSPARENT = re.compile(r"^(BUF|HB)")
SYNTHESIZED_GATE = re.compile(r"(^|\.)_\d+_$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", re.S)
CONSTANT = re.compile(r"^\d+'[bh]([01])$")


class NetlistError(Exception):
    pass


def net_name(expression):
    """A connection's net as one plain string: escapes dropped, bit selects kept."""
    expression = expression.strip()
    if not expression:
        return None
    constant = CONSTANT.match(expression)
    if constant:
        return "const" + constant.group(1)
    if expression.startswith("\\"):
        parts = expression[1:].split(None, 1)
        name = parts[0]
        if len(parts) > 1:
            name += parts[1].replace(" ", "")
        return name
    return expression.replace(" ", "")


def bus_bits(pin, expression, pin_directions):
    """A connection split into single bits where the pin is a bus, most significant first."""
    if pin in pin_directions:
        return [(pin, expression)]
    width = sum(1 for name in pin_directions if name.startswith(pin + "["))
    if not width:
        raise NetlistError(f"pin {pin} is not in the LEF")
    expression = expression.strip()
    if expression.startswith("{"):
        elements = [element.strip() for element in expression.strip("{} ").split(",")]
    else:
        elements = [f"{expression}[{bit}]" for bit in reversed(range(width))]
    if len(elements) != width:
        raise NetlistError(f"pin {pin} has {width} bits and {len(elements)} connections")
    return [(f"{pin}[{width - 1 - index}]", element) for index, element in enumerate(elements)]


def read_directions(lef_paths):
    """Pin directions of every cell, from the LEFs."""
    directions = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.inputs = set()
        self.outputs = set()
        self.driver = {}
        self.loads = defaultdict(list)
        alias = {}
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            statement = statement.strip()
            while statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in ("module", "wire", "reg", "supply0", "supply1"):
                continue
            if first in ("input", "output", "inout"):
                self._ports(first, statement)
                continue
            if first == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                alias[net_name(left)] = net_name(right)
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                raise NetlistError(f"{path}: statement not understood: {statement[:120]}")
            master, name, body = match.groups()
            name = name.lstrip("\\")
            if master not in directions:
                raise NetlistError(f"{path}: no LEF for {master} ({name})")
            pins = {}
            for pin, expression in CONNECTION.findall(body):
                for bit_pin, bit_expression in bus_bits(pin, expression, directions[master]):
                    net = net_name(bit_expression)
                    if net is not None:
                        pins[bit_pin] = net
            self.cells[name] = (master, pins)
        self.alias = alias
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                if directions[master].get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise NetlistError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.directions = directions

    def _ports(self, kind, statement):
        body = statement.split(None, 1)[1]
        width = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", body, re.S)
        if width:
            high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            bits = range(min(high, low), max(high, low) + 1)
        else:
            names, bits = body, None
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            ports = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
            (self.inputs if kind == "input" else self.outputs).update(ports)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def is_register(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master) or MACRO.match(master))

    def is_leaf(self, name):
        return self.is_register(name) or not SYNTHESIZED_GATE.search(name)

    def input_pins(self, name):
        master, pins = self.cells[name]
        return sorted(pin for pin in pins if self.directions[master].get(pin) != "OUTPUT")


def read_functions(liberty_paths):
    """Boolean function of each output pin of every combinational cell, from Liberty."""
    functions = defaultdict(dict)
    for path in liberty_paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                words = line.strip()
                match = re.match(r"^cell\s*\(\s*\"?([\w$]+)\"?\s*\)", words)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"^pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", words)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'^function\s*:\s*"([^"]*)"', words)
                if match and cell and pin:
                    expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    if not re.fullmatch(r"[\w\s()~&|^]+", expression):
                        raise NetlistError(f"{path}: function of {cell}/{pin} not understood: {match.group(1)}")
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    """Values of every net on random patterns, with register outputs, ports and macro outputs
    drawn by name, so that two netlists see the same values at the same leaves. Each third of
    the patterns is biased (ones at 1/2, 7/8 and 1/8) to reach wide AND and OR terms."""

    BITS = 4096

    def __init__(self, netlist, functions, bits=BITS):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}
        self.BITS = bits
        self.mask = (1 << (3 * self.BITS)) - 1

    def leaf(self, key):
        seed = int.from_bytes(hashlib.sha256(repr(key).encode()).digest()[:8], "big")
        generator = random.Random(seed)
        half = generator.getrandbits(self.BITS)
        high = half | generator.getrandbits(self.BITS) | generator.getrandbits(self.BITS)
        low = half & generator.getrandbits(self.BITS) & generator.getrandbits(self.BITS)
        return half | (high << self.BITS) | (low << (2 * self.BITS))

    def value(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            result, pending = self._evaluate(current)
            if pending:
                stack.extend(pending)
                continue
            memo[current] = result
            stack.pop()
        return memo[net]

    def _evaluate(self, net):
        netlist = self.netlist
        if net == "const0":
            return 0, None
        if net == "const1":
            return self.mask, None
        if net in netlist.inputs or net not in netlist.driver:
            return self.leaf(("net", net)), None
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        if netlist.is_register(name):
            state = self.leaf(("register", name))
            if pin == "QN":
                return self.mask ^ state, None
            if pin == "Q":
                return state, None
            return self.leaf(("register", name, pin)), None
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            raise NetlistError(f"no function for {master}/{pin} ({name})")
        inputs = {}
        pending = []
        for input_pin in netlist.input_pins(name):
            input_net = pins.get(input_pin)
            if input_net is None:
                raise NetlistError(f"{name}/{input_pin} is not connected")
            if input_net in self.memo:
                inputs[input_pin] = self.memo[input_net]
            else:
                pending.append(input_net)
        if pending:
            return None, pending
        return eval(function, {}, inputs) & self.mask, None


CLOCK_PINS = {"CLK", "CK", "clk"}


def changed_registers(release, patched, functions, bits):
    """Registers whose inputs, clocks aside, differ between the netlists on the patterns."""
    release_values = Simulation(release, functions, bits)
    patched_values = Simulation(patched, functions, bits)
    release_registers = {name for name in release.cells if release.is_register(name)}
    patched_registers = {name for name in patched.cells if patched.is_register(name)}
    changed = []
    for name in sorted(release_registers & patched_registers):
        if release.input_pins(name) != patched.input_pins(name):
            raise NetlistError(f"register {name} has other pins in the patched netlist")
        for pin in patched.input_pins(name):
            if pin in CLOCK_PINS:
                continue
            before = release_values.value(release.cells[name][1][pin])
            after = patched_values.value(patched.cells[name][1][pin])
            if before != after:
                changed.append(name)
                break
    added = sorted(patched_registers - release_registers)
    removed = sorted(release_registers - patched_registers)
    return changed, added, removed, release_values, patched_values


def database_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Patch:
    """Edits on the database, in the order that the layout script applies them."""

    def __init__(self, patched, database, release, release_values, patched_values, prefix, reuse=None):
        self.patched = patched
        self.reuse, self.database_values, self.database_leaves = reuse or ({}, None, {})
        self.patched_leaves = {}
        self.near = {}
        self.leaf_buffer = False
        self.leaf_buffer_cell = None
        self.leaf_buffers = {}
        self.prefix = prefix
        self.database = database
        self.release = release
        self.release_values = release_values
        self.patched_values = patched_values
        self.nets = {}
        self.instances = []
        self.new_nets = []
        self.connections = []
        self.reconnections = []
        self.count = 0

    def database_net(self, net):
        """The database net that stands for a leaf net of the patched netlist."""
        patched = self.patched
        database = self.database
        if net in self.nets:
            return self.nets[net]
        if net.startswith("const"):
            raise NetlistError(f"a constant feeds the patched cone ({net})")
        if net in patched.inputs:
            loads = database.loads.get(net, [])
            # Past the port's input buffer, so the port keeps one load
            if len(loads) == 1 and TRANSPARENT.match(database.cells[loads[0][0]][0]):
                buffer_name = loads[0][0]
                result = database.cells[buffer_name][1]["Y"]
            else:
                result = net
        else:
            name, pin = patched.driver[net]
            if name not in database.cells:
                raise NetlistError(f"leaf {name} is not in the database")
            result = database.cells[name][1].get(pin)
            if result is None:
                raise NetlistError(f"leaf {name} has no {pin} net in the database")
        self.nets[net] = result
        return result

    def unchanged_named_cell(self, name, pin, net):
        """A cell instantiated by name in the RTL, whose output is the same in both netlists."""
        if SYNTHESIZED_GATE.search(name) or name not in self.release.cells:
            return False
        release_net = self.release.cells[name][1].get(pin)
        if release_net is None:
            return False
        return self.release_values.value(release_net) == self.patched_values.value(net)

    def new_net(self):
        self.count += 1
        name = f"{self.prefix}_net_{self.count}"
        self.new_nets.append(name)
        return name

    def copy_cone(self, net):
        """Database net for a net of the patched netlist, copying gates down to the leaves."""
        patched = self.patched
        if net in self.nets:
            return self.nets[net]
        if net.startswith("const") or net in patched.inputs:
            return self.database_net(net)
        if patched.is_register(patched.driver[net][0]):
            if self.leaf_buffer:
                return self.buffered(self.database_net(net), patched.driver[net][0])
            return self.database_net(net)
        name, output_pin = patched.driver[net]
        if self.unchanged_named_cell(name, output_pin, net):
            return self.database_net(net)
        existing = None
        if self.reuse:
            key = (self.patched_values.value(net), support(patched, net, self.patched_leaves))
            existing = self.reuse.get(key)
        if existing is not None:
            self.nets[net] = existing
            return existing
        master, pins = patched.cells[name]
        self.count += 1
        new_name = f"{self.prefix}_cell_{self.count}"
        output_net = self.new_net()
        self.nets[net] = output_net
        self.instances.append((new_name, master, name))
        self.connections.append((new_name, output_pin, output_net))
        for pin in patched.input_pins(name):
            self.connections.append((new_name, pin, self.copy_cone(pins[pin])))
        return output_net

    def cone_nets(self, net):
        """Nets of the patched cone of a net, nearest first, down to its leaves."""
        patched = self.patched
        order = []
        seen = set()
        work = [net]
        while work:
            current = work.pop(0)
            if current in seen or current.startswith("const"):
                continue
            seen.add(current)
            order.append(current)
            driver = patched.driver.get(current)
            if driver is None or current in patched.inputs or patched.is_register(driver[0]):
                continue
            work.extend(patched.cells[driver[0]][1][pin] for pin in patched.input_pins(driver[0]))
        return order

    def rectify(self, name, gates):
        """Keep a changed register's old input and gate it with the new signal alone, where the
        patterns show the new input as the old one ANDed or ORed with a net that depends on new
        leaves only. The equivalence check of the result decides."""
        if not self.reuse:
            return False
        patched = self.patched
        master, pins = patched.cells[name]
        data_pins = [pin for pin in patched.input_pins(name) if pin not in CLOCK_PINS]
        if len(data_pins) != 1:
            return False
        pin = data_pins[0]
        old = self.database.cells[name][1][pin]
        new = pins[pin]
        old_value = self.database_values.value(old)
        new_value = self.patched_values.value(new)
        mask = self.patched_values.mask
        new_leaves = support(patched, new, self.patched_leaves) - support(self.database, old, self.database_leaves)
        if not new_leaves:
            return False
        for candidate in self.cone_nets(new)[1:]:
            if not support(patched, candidate, self.patched_leaves) <= new_leaves:
                continue
            value = self.patched_values.value(candidate)
            for gate, inverted in (("and", False), ("and", True), ("or", False), ("or", True)):
                term = mask ^ value if inverted else value
                result = old_value & term if gate == "and" else old_value | term
                if result != new_value:
                    continue
                term_net = self.private_copy(candidate, name)
                if inverted:
                    term_net = self.add_gate(gates["inverter"], {"A": term_net}, name)
                output = self.add_gate(gates[gate], {"A": old, "B": term_net}, name)
                self.reconnections.append((name, pin, old, output))
                return True
        return False

    def buffered(self, net, register):
        """One buffer a register output, placed at the register, for the private copies."""
        if net not in self.leaf_buffers:
            self.leaf_buffers[net] = self.add_gate(self.leaf_buffer_cell, {"A": net}, register)
        return self.leaf_buffers[net]

    def private_copy(self, net, near):
        """A copy of a cone for one register alone, placed near it, with no database logic
        reused, so that a signal shared by far registers gets a driver at each. A register
        that the copies start from gets one buffer, so that its own loads see one pin more."""
        saved = self.nets, self.reuse
        first = len(self.instances)
        patched = self.patched
        leaves = {net: mapped for net, mapped in self.nets.items()
                  if net in patched.inputs or (net in patched.driver and patched.is_register(patched.driver[net][0]))}
        self.nets, self.reuse = leaves, {}
        self.leaf_buffer = bool(self.leaf_buffer_cell)
        try:
            result = self.copy_cone(net)
        finally:
            self.nets, self.reuse = saved
            self.leaf_buffer = False
        for instance, _, _ in self.instances[first:]:
            self.near.setdefault(instance, near)
        return result

    def add_gate(self, master, inputs, near):
        self.count += 1
        new_name = f"{self.prefix}_cell_{self.count}"
        output_net = self.new_net()
        self.instances.append((new_name, master, None))
        self.near[new_name] = near
        self.connections.append((new_name, "Y", output_net))
        for pin, net in inputs.items():
            self.connections.append((new_name, pin, net))
        return output_net

    def add_register(self, name, clock_net):
        master, pins = self.patched.cells[name]
        self.instances.append((name, master, name))
        for pin, net in pins.items():
            if self.patched.directions[master].get(pin) == "OUTPUT":
                output_net = self.new_net()
                self.nets[net] = output_net
                self.connections.append((name, pin, output_net))
        for pin in pins:
            if pin in CLOCK_PINS:
                self.connections.append((name, pin, clock_net))

    def connect_register_inputs(self, name, new):
        master, pins = self.patched.cells[name]
        for pin in self.patched.input_pins(name):
            if pin in CLOCK_PINS:
                continue
            net = self.copy_cone(pins[pin])
            if new:
                self.connections.append((name, pin, net))
            else:
                self.reconnections.append((name, pin, self.database.cells[name][1][pin], net))


def support(netlist, net, memo):
    """Leaves in the structural cone of a net: ports, registers and macro outputs by name."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        driver = netlist.driver.get(current)
        if current.startswith("const"):
            memo[current] = frozenset()
        elif current in netlist.inputs or driver is None:
            memo[current] = frozenset([current])
        elif MACRO.match(netlist.cells[driver[0]][0]):
            memo[current] = frozenset([(driver[0], driver[1])])
        elif netlist.is_register(driver[0]):
            memo[current] = frozenset([driver[0]])
        else:
            inputs = [netlist.cells[driver[0]][1][pin] for pin in netlist.input_pins(driver[0])]
            pending = [input_net for input_net in inputs if input_net not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = frozenset().union(*(memo[input_net] for input_net in inputs))
            stack.pop()
    return memo[net]


def database_cone_values(database, registers, functions, bits):
    """Database nets in the old input cones of the changed registers, by their values on the
    patterns and the leaves they depend on, so that a copied cone can stop at logic that the
    database already has. The leaves keep a net that the patterns cannot tell apart, but that
    takes a new signal, from matching. Where several nets match, the one nearest the register
    is kept."""
    values = Simulation(database, functions, bits)
    leaves = {}
    found = {}
    seen = set()
    work = []
    for name in registers:
        for pin in database.input_pins(name):
            if pin not in CLOCK_PINS:
                work.append(database.cells[name][1][pin])
    while work:
        net = work.pop(0)
        if net in seen or net.startswith("const"):
            continue
        seen.add(net)
        found.setdefault((values.value(net), support(database, net, leaves)), net)
        driver = database.driver.get(net)
        if driver is None or database.is_register(driver[0]) or net in database.inputs:
            continue
        for pin in database.input_pins(driver[0]):
            work.append(database.cells[driver[0]][1][pin])
    return found, values, leaves


def clock_neighbour(name, patched, database):
    """The database register that shares the new register's clock and most of its name."""
    clock = next(net for pin, net in patched.cells[name][1].items() if pin in CLOCK_PINS)
    best = None
    for other, (master, pins) in patched.cells.items():
        if other == name or other not in database.cells or not database.is_register(other):
            continue
        if not any(pin in CLOCK_PINS and net == clock for pin, net in pins.items()):
            continue
        shared = 0
        while shared < min(len(name), len(other)) and name[shared] == other[shared]:
            shared += 1
        if best is None or shared > best[0]:
            best = (shared, other)
    if best is None:
        raise NetlistError(f"no database register shares the clock of {name}")
    neighbour = best[1]
    clock_pin = next(pin for pin in database.cells[neighbour][1] if pin in CLOCK_PINS)
    return neighbour, database.cells[neighbour][1][clock_pin]


def dead_cells(database, disconnected, removable=None, kept=()):
    """Gates of the database that drive nothing once the changed inputs are disconnected.
    Cells named by the RTL or by layout stages stay, but for those that match removable, and
    so do the drivers of kept nets, which the edits connect to."""
    loads = {net: list(cells) for net, cells in database.loads.items()}
    for name, pin, net in disconnected:
        loads[net].remove((name, pin))
    removed = []
    removed_set = set()
    work = [net for _, _, net in disconnected]
    while work:
        net = work.pop()
        if loads.get(net) or net in kept or net in database.outputs or net not in database.driver:
            continue
        name, _ = database.driver[net]
        if name in removed_set or database.is_register(name):
            continue
        if database.is_leaf(name) and not (removable and removable.search(name)):
            continue
        master, pins = database.cells[name]
        outputs = [pin_net for pin, pin_net in pins.items() if database.directions[master].get(pin) == "OUTPUT"]
        if any(loads.get(output) for output in outputs):
            continue
        removed.append(name)
        removed_set.add(name)
        for pin in database.input_pins(name):
            input_net = pins[pin]
            loads[input_net].remove((name, pin))
            work.append(input_net)
    dead_nets = set()
    for name in removed:
        for net in database.cells[name][1].values():
            driver = database.driver.get(net)
            driven = driver is not None and driver[0] not in removed_set
            if not loads.get(net) and not driven and net not in database.inputs and net not in database.outputs:
                dead_nets.add(net)
    return removed, sorted(dead_nets)


def tcl_word(text):
    if re.search(r"[{}\s]", text):
        raise NetlistError(f"name not writable in Tcl braces: {text}")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="release synthesized netlist")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist")
    parser.add_argument("--database", required=True, help="netlist of the release database")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="for the cells' functions")
    parser.add_argument("--tcl", required=True, help="edits for the layout script")
    parser.add_argument("--json", required=True, help="summary of the edits")
    parser.add_argument("--removable", type=re.compile,
                        help="names of non-synthesized gates that may go when they drive nothing, such as an "
                             "earlier ECO's cells")
    parser.add_argument("--patterns", type=int, default=3 * Simulation.BITS,
                        help="random and biased patterns, a multiple of three; a change behind a wide AND term "
                             "needs many")
    parser.add_argument("--changed", action="append", default=[], metavar="REGEX",
                        help="registers taken as changed even where the patterns show no difference, for a "
                             "change that they reach only rarely; the equivalence check of the result decides")
    parser.add_argument("--reuse", action="store_true",
                        help="end a copied cone at a database net, in the old cones of the changed registers, "
                             "that carries the same values on the patterns; the equivalence check of the result "
                             "decides")
    parser.add_argument("--and-cell", default="AND2x2_ASAP7_75t_R", help="two-input AND for --reuse")
    parser.add_argument("--or-cell", default="OR2x2_ASAP7_75t_R", help="two-input OR for --reuse")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R", help="inverter for --reuse")
    parser.add_argument("--leaf-buffer", help="buffer at a register that the --reuse copies start from")
    parser.add_argument("--prefix", default="eco",
                        help="of new cell and net names, other than an earlier ECO's on the same database")
    args = parser.parse_args()

    try:
        directions = read_directions(args.lef)
        functions = read_functions(args.liberty)
        release = Netlist(args.release, directions)
        patched = Netlist(args.patched, directions)
        database = Netlist(args.database, directions)
        changed, added, removed_registers, release_values, patched_values = \
            changed_registers(release, patched, functions, args.patterns // 3)
        for name in sorted(release.cells):
            if any(re.fullmatch(pattern, name) for pattern in args.changed) and name not in changed:
                if not release.is_register(name) or name not in patched.cells:
                    raise NetlistError(f"--changed {name} is no register of both netlists")
                changed.append(name)
        if removed_registers:
            raise NetlistError(f"the patch removes registers: {removed_registers}")
        if not changed and not added:
            raise NetlistError("the patched netlist has no changed or added register")

        reuse = None
        if args.reuse:
            reuse = database_cone_values(database, [name for name in changed if name in database.cells], functions,
                                         args.patterns // 3)
        patch = Patch(patched, database, release, release_values, patched_values, args.prefix, reuse)
        patch.leaf_buffer_cell = args.leaf_buffer
        neighbours = {}
        for name in added:
            neighbour, clock_net = clock_neighbour(name, patched, database)
            neighbours[name] = neighbour
            patch.add_register(name, clock_net)
        for name in added:
            patch.connect_register_inputs(name, new=True)
        gates = {"and": args.and_cell, "or": args.or_cell, "inverter": args.inverter}
        for name in changed:
            if not patch.rectify(name, gates):
                patch.connect_register_inputs(name, new=False)
        disconnected = [(name, pin, old) for name, pin, old, new in patch.reconnections if old != new]
        reused = {net for _, _, net in patch.connections} | {new for _, _, _, new in patch.reconnections}
        dead, dead_nets = dead_cells(database, disconnected, args.removable, reused)
        dead_nets = [net for net in dead_nets if net not in reused]
    except (NetlistError, KeyError, OSError) as error:
        print(f"eco_patch: {error}", file=sys.stderr)
        return 1

    lines = ["# Generated by scripts/eco_patch.py: edits of the functional ECO", ""]
    lines.append("# Registers whose inputs change, and registers added")
    changed_pins = [f"{database_name(name)}/{pin}" for name, pin, _, _ in patch.reconnections]
    lines.append("set eco_changed_pins {" + " ".join(tcl_word(pin) for pin in changed_pins) + "}")
    lines.append("set eco_added_registers {" + " ".join(tcl_word(database_name(name)) for name in added) + "}")
    lines.append("")
    lines.append("proc eco_apply {} {")
    lines.append("  # New nets")
    for net in patch.new_nets:
        lines.append(f"  eco_net {tcl_word(net)}")
    lines.append("")
    lines.append("  # New cells: name, master, placed near")
    for name, master, source in patch.instances:
        near = neighbours.get(name, "") or patch.near.get(name, "")
        lines.append(f"  eco_cell {tcl_word(database_name(name))} {master} "
                     f"{tcl_word(database_name(near)) if near else '{}'}")
    lines.append("")
    lines.append("  # Connections of the new cells")
    for name, pin, net in patch.connections:
        lines.append(f"  eco_connect {tcl_word(database_name(name))} {pin} {tcl_word(database_name(net))}")
    lines.append("")
    lines.append("  # Changed register inputs")
    for name, pin, old, new in patch.reconnections:
        lines.append(f"  eco_reconnect {tcl_word(database_name(name))} {pin} {tcl_word(database_name(new))}")
    lines.append("")
    lines.append("  # Gates that drive nothing after the change")
    for name in dead:
        lines.append(f"  eco_remove_cell {tcl_word(database_name(name))}")
    for net in dead_nets:
        lines.append(f"  eco_remove_net {tcl_word(database_name(net))}")
    lines.append("}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    summary = {
        "changed_registers": changed,
        "added_registers": added,
        "cells_added": [name for name, _, _ in patch.instances],
        "cells_removed": dead,
        "nets_added": patch.new_nets,
        "nets_removed": dead_nets,
        "reconnected_pins": [f"{name}/{pin}" for name, pin, old, new in patch.reconnections],
    }
    Path(args.json).write_text(json.dumps(summary, indent=2) + "\n")
    for label, names in (("changed", changed), ("added", added)):
        shown = " ".join(names[:20]) + (" ..." if len(names) > 20 else "")
        print(f"{label} registers {len(names)}: {shown}")
    print(f"cells added {len(patch.instances)}, removed {len(dead)}; nets added {len(patch.new_nets)}, "
          f"removed {len(dead_nets)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

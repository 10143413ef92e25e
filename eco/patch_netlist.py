#!/usr/bin/env python3
"""Functional ECO patch: the logic of a resynthesized netlist that the routed block lacks."""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

PATTERN_BITS = 65536
MASK = (1 << PATTERN_BITS) - 1
CHECK_SEED = "check"

# Ports held as in functional mode, and outputs that only the layout drives
HELD_PORTS = {"scan_en": 0, "test_mode": 0}
INSERTED_OUTPUTS = "scan_out"


# The Liberty fanout limit of the kit's cells
MAX_FANOUT = 8



class PatchError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty functions

class FunctionParser:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()*+^&|'])")

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise PatchError(f"function '{text}' not understood at {position}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def parse(self):
        tree = self.or_expr()
        if self.peek() is not None:
            raise PatchError(f"trailing '{self.peek()}' in function")
        return tree

    def operation(self, kind, operators, operand):
        terms = [operand()]
        while self.peek() in operators:
            self.take()
            terms.append(operand())
        return terms[0] if len(terms) == 1 else (kind, terms)

    # Liberty's precedence: OR below AND below XOR below NOT
    def or_expr(self):
        return self.operation("or", ("+", "|"), self.and_expr)

    def and_expr(self):
        return self.operation("and", ("*", "&"), self.xor_expr)

    def xor_expr(self):
        return self.operation("xor", ("^",), self.unary)

    def unary(self):
        if self.peek() == "!":
            self.take()
            return ("not", [self.unary()])
        node = self.atom()
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def atom(self):
        token = self.take()
        if token == "(":
            node = self.or_expr()
            if self.take() != ")":
                raise PatchError("unbalanced parentheses in function")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise PatchError(f"unexpected '{token}' in function")
        return ("pin", token)


def evaluate(tree, values):
    kind, argument = tree
    if kind == "pin":
        return values[argument]
    if kind == "const":
        return MASK if argument else 0
    results = [evaluate(node, values) for node in argument]
    if kind == "not":
        return MASK ^ results[0]
    result = results[0]
    for value in results[1:]:
        if kind == "and":
            result &= value
        elif kind == "or":
            result |= value
        else:
            result ^= value
    return result


def tree_pins(tree):
    kind, argument = tree
    if kind == "pin":
        return {argument}
    if kind == "const":
        return set()
    return set().union(*(tree_pins(node) for node in argument))


def read_liberty(paths):
    """Cells by name: pin directions, output functions, and whether the cell holds state."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            body, _ = block_body(text, match.end())
            pins = {}
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                pin_body, _ = block_body(body, pin.end())
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                pins[pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if function:
                    functions[pin.group(1)] = FunctionParser(function.group(1)).parse()
            for bus in re.finditer(r"\bbus\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", body):
                bus_body, _ = block_body(body, bus.end())
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", bus_body)
                pins[bus.group(1)] = direction.group(1) if direction else "input"
            inputs = {pin for pin, direction in pins.items() if direction == "input"}
            stateful = bool(re.search(r"\b(ff|latch|statetable|memory)\s*\(", body))
            for function in functions.values():
                if not tree_pins(function) <= inputs:
                    stateful = True
            cells[name] = {"pins": pins, "functions": functions, "stateful": stateful}
    return cells


def pin_direction(library, master, pin):
    return library[master]["pins"].get(re.sub(r"\[\d+\]$", "", pin), "input")


def block_body(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find("{", position)
        next_close = text.find("}", position)
        if next_close < 0:
            raise PatchError("unbalanced braces in Liberty")
        if 0 <= next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return text[start:position - 1], position


# ---------------------------------------------------------------------------
# Netlists from Yosys JSON

class Netlist:
    def __init__(self, path, top, library):
        module = json.loads(Path(path).read_text())["modules"][top]
        self.library = library
        self.ports = {}
        self.bit_names = {}
        self.port_bits = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                bit_name = self.member(name, index, len(port["bits"]), port)
                self.port_bits[bit_name] = (port["direction"], bit)
                if isinstance(bit, int):
                    self.bit_names.setdefault(bit, bit_name)
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.bit_names and not name.startswith("$"):
                    self.bit_names[bit] = self.member(name, index, len(net["bits"]), net)
        self.cells = {}
        self.driver = {}
        self.loads = {}
        for name, cell in module["cells"].items():
            master = cell["type"]
            if master not in library:
                raise PatchError(f"{path}: cell {name} of unknown type {master}")
            connections = {}
            for pin, bits in cell["connections"].items():
                if len(bits) == 1:
                    connections[pin] = bits[0]
                    continue
                if not library[master]["stateful"]:
                    raise PatchError(f"{path}: pin {name}/{pin} of a logic cell is {len(bits)} bits wide")
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{index}]"] = bit
            self.cells[name] = (master, connections)
            pins = library[master]["pins"]
            for pin, bit in connections.items():
                if not isinstance(bit, int):
                    continue
                if pins.get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                    if bit in self.driver:
                        raise PatchError(f"{path}: bit {bit} has two drivers")
                    self.driver[bit] = (name, pin)
                else:
                    self.loads.setdefault(bit, []).append((name, pin))
        for bit_name, (direction, bit) in self.port_bits.items():
            if direction == "input" and isinstance(bit, int):
                self.driver[bit] = ("port", bit_name)

    @staticmethod
    def member(name, index, width, entry):
        """The database's name of a net bit: brackets are escaped, but for a bus index."""
        if width == 1 and "offset" not in entry:
            return escape(name)
        offset = entry.get("offset", 0)
        number = offset + (width - 1 - index if entry.get("upto") else index)
        return f"{escape(name)}[{number}]"

    def name(self, bit):
        if bit not in self.bit_names:
            raise PatchError(f"net bit {bit} has no name")
        return self.bit_names[bit]

    def stateful(self, cell):
        return self.library[self.cells[cell][0]]["stateful"]


def source_pattern(key, seed):
    """Pseudo-random pattern of a source, the same in both netlists."""
    pieces = []
    counter = 0
    while len(pieces) * 64 < PATTERN_BITS // 8:
        digest = hashlib.blake2b(f"{seed}/{key}/{counter}".encode(), digest_size=64).digest()
        pieces.append(digest)
        counter += 1
    return int.from_bytes(b"".join(pieces)[:PATTERN_BITS // 8], "little")


def simulate(netlist, seed, extra_cells=None):
    """Patterns of every net bit. Sources are input ports and the outputs of cells
    that hold state, named so that both netlists give a source the same pattern."""
    cells = dict(netlist.cells)
    if extra_cells:
        cells.update(extra_cells)
    values = {"0": 0, "1": MASK, "x": 0, "z": 0}
    for bit_name, (direction, bit) in netlist.port_bits.items():
        if direction == "input" and isinstance(bit, int):
            base = re.sub(r"\[\d+\]$", "", bit_name)
            if base in HELD_PORTS:
                values[bit] = MASK if HELD_PORTS[base] else 0
            else:
                values[bit] = source_pattern(f"port/{bit_name}", seed)
    missing_count = {}
    waiting = {}
    for name, (master, connections) in cells.items():
        if netlist.library[master]["stateful"]:
            for pin, bit in connections.items():
                if isinstance(bit, int) and pin_direction(netlist.library, master, pin) == "output":
                    values[bit] = source_pattern(f"state/{name}/{pin}", seed)
    for name, (master, connections) in cells.items():
        cell = netlist.library[master]
        if cell["stateful"]:
            continue
        inputs = [connections.get(pin) for pin in cell["pins"] if cell["pins"][pin] == "input"]
        missing = {bit for bit in inputs if isinstance(bit, int) and bit not in values}
        missing_count[name] = len(missing)
        for bit in missing:
            waiting.setdefault(bit, []).append(name)
    ready = [name for name, count in missing_count.items() if count == 0]
    done = set()
    while ready:
        name = ready.pop()
        done.add(name)
        master, connections = cells[name]
        cell = netlist.library[master]
        inputs = {}
        for pin, direction in cell["pins"].items():
            if direction == "input":
                bit = connections.get(pin)
                inputs[pin] = values[bit] if bit is not None else 0
        for pin, function in cell["functions"].items():
            bit = connections.get(pin)
            if isinstance(bit, int):
                values[bit] = evaluate(function, inputs)
                for waiter in waiting.get(bit, []):
                    missing_count[waiter] -= 1
                    if missing_count[waiter] == 0:
                        ready.append(waiter)
    stuck = [name for name in missing_count if name not in done]
    if stuck:
        raise PatchError(f"{len(stuck)} cells never evaluated (a loop or an undriven net), e.g. {stuck[:5]}")
    return values


# ---------------------------------------------------------------------------
# Placement of the routed block

def read_def_locations(path):
    locations = {}
    text = Path(path).read_text()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    for statement in text[start:end].split(";"):
        name = re.match(r"\s*-\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if name and place:
            locations[name.group(1).replace("\\", "")] = (int(place.group(1)), int(place.group(2)))
    return locations


def read_chains(path):
    chains = {}
    pattern = re.compile(r"^chain (\d+) length (\d+) first (\S+) last (\S+)$")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line.strip())
        if not match:
            raise PatchError(f"{path}: line not understood: {line}")
        chains[int(match.group(1))] = (int(match.group(2)), match.group(3).replace("\\", ""),
                                       match.group(4).replace("\\", ""))
    return chains


# ---------------------------------------------------------------------------
# The patch

class Patch:
    def __init__(self, old, new, locations, args):
        self.old = old
        self.new = new
        self.locations = locations
        self.args = args
        self.added_cells = {}
        self.new_nets = {}
        self.connections = []
        self.leaf_choice = {}
        self.planned = {}
        self.buffers = {}
        self.buffers_made = []
        self.report = []

    def run(self):
        sys.setrecursionlimit(100000)
        self.keys = {}
        self.key_names = []
        self.old_memo = {}
        self.new_memo = {}
        self.copies = self.old_copies()

        changed = self.compare_registers()
        self.report.append(f"registers compared: {self.compared}")
        for name, pins in changed:
            self.report.append(f"changed register {name}: {', '.join(pins)}")
        if not changed:
            raise PatchError("no register differs: nothing to patch")

        for name, pins in changed:
            if name in self.old.cells:
                for pin in pins:
                    self.patch_pin(name, pin)
            else:
                self.add_register(name)
        self.place_new_cells()
        self.choose_leaves()
        self.stitch_scan()
        self.sweep()
        self.check()

    # Registers and ports whose inputs differ

    def compare_registers(self):
        """Inputs of registers and macros that differ in any of the seeds' patterns.
        A change that shows only under a rare condition (a write to one address while
        playing, say) needs many patterns to be seen, hence several seeds."""
        differing = set()
        self.compared = 0
        for seed in range(self.args.seeds):
            old_values = simulate(self.old, f"patch{seed}")
            new_values = simulate(self.new, f"patch{seed}")
            for name, (master, connections) in self.new.cells.items():
                if not self.new.stateful(name):
                    continue
                if name not in self.old.cells:
                    differing.add((name, "new"))
                    continue
                old_connections = self.old.cells[name][1]
                for pin in connections:
                    if pin_direction(self.new.library, master, pin) != "input":
                        continue
                    if pin not in old_connections:
                        raise PatchError(f"register {name}: pin {pin} missing in the routed block")
                    if new_values[connections[pin]] != old_values[old_connections[pin]]:
                        differing.add((name, pin))
            for bit_name, (direction, bit) in self.new.port_bits.items():
                if direction != "output" or bit_name.startswith(INSERTED_OUTPUTS + "["):
                    continue
                if new_values[bit] != old_values[self.old.port_bits[bit_name][1]]:
                    raise PatchError(f"output {bit_name} differs other than through a register")
        self.compared = len([name for name in self.new.cells if self.new.stateful(name)])
        changed = {}
        for name, pin in sorted(differing):
            changed.setdefault(name, []).append(pin)
        return sorted(changed.items())

    # Sources (input ports and outputs of cells that hold state) and the old
    # nets that carry them through buffers

    def is_buffer(self, netlist, cell):
        master, connections = netlist.cells[cell]
        library = netlist.library[master]
        if library["stateful"] or len(library["functions"]) != 1:
            return None
        inputs = [pin for pin, direction in library["pins"].items() if direction == "input"]
        function = next(iter(library["functions"].values()))
        if len(inputs) == 1 and function == ("pin", inputs[0]):
            return connections.get(inputs[0])
        return None

    def structure(self, netlist, bit, memo):
        """Key of what a net carries: a source (input port or output of a cell that
        holds state), or a gate's function of the keys of its inputs. Buffers are
        looked through. Two nets with one key carry the same signal by
        construction, so nothing rests on two different gates happening to
        compute the same function. Keys are numbered, and shared by both netlists."""
        if not isinstance(bit, int):
            return self.intern(("const", bit))
        if bit in memo:
            return memo[bit]
        driver = netlist.driver.get(bit)
        if driver is None:
            raise PatchError(f"net bit {bit} has no driver")
        cell, pin = driver
        if cell == "port":
            key = self.intern(("port", pin))
        elif netlist.stateful(cell):
            key = self.intern(("state", cell, pin))
        else:
            upstream = self.is_buffer(netlist, cell)
            if upstream is not None:
                key = self.structure(netlist, upstream, memo)
            else:
                master, connections = netlist.cells[cell]
                library = netlist.library[master]
                inputs = tuple((name, self.structure(netlist, connections.get(name), memo))
                               for name in sorted(library["pins"]) if library["pins"][name] == "input")
                key = self.intern(("gate", repr(library["functions"][pin]), inputs))
        memo[bit] = key
        return key

    def intern(self, key):
        if key not in self.keys:
            self.keys[key] = len(self.keys)
            self.key_names.append(key)
        return self.keys[key]

    def old_copies(self):
        """Old nets by key. A port's own net is left out: only its buffer drives logic."""
        copies = {}
        port_nets = {bit for _, bit in self.old.port_bits.values() if isinstance(bit, int)}
        for bit in self.old.driver:
            if not isinstance(bit, int) or bit in port_nets:
                continue
            copies.setdefault(self.structure(self.old, bit, self.old_memo), []).append(bit)
        return copies

    def describe(self, key):
        kind, *rest = self.key_names[key]
        return f"{kind} {rest[0]}" if kind in ("port", "state") else f"gate {key}"

    # Cones

    def cone(self, bit, load):
        """Returns a handle of the routed block's net that carries the new netlist's
        bit: an old net of the same structure (chosen later by distance), or the
        output of a copied gate. Cones are copied back to where they meet
        release 1.0's logic, at its sources at the latest."""
        if not isinstance(bit, int):
            return ("const", bit)
        if bit in self.new_nets:
            return ("new", bit)
        key = self.structure(self.new, bit, self.new_memo)
        kind, *rest = self.key_names[key]
        if kind == "state" and rest[0] in self.new_registers:
            return ("new", self.new.cells[rest[0]][1][rest[1]])
        if key in self.copies:
            if self.take_room(key):
                return ("old", key)
            return ("new", self.source_buffer(key))
        if kind in ("port", "state"):
            raise PatchError(f"source {rest[0]} has no net in the routed block")
        driver = self.new.driver.get(bit)
        if driver is None:
            raise PatchError(f"new netlist bit {bit} has no driver")
        cell, pin = driver
        upstream = self.is_buffer(self.new, cell)
        if upstream is not None:
            return self.cone(upstream, load)
        self.copy_cell(cell)
        return ("new", bit)

    def take_room(self, source, spare=1):
        """Claims a load on the source's nets, leaving one for a buffer of its own."""
        room = sum(max(0, MAX_FANOUT - len(self.old.loads.get(bit, []))) for bit in self.copies[source])
        if self.planned.get(source, 0) + spare >= room:
            return False
        self.planned[source] = self.planned.get(source, 0) + 1
        return True

    def source_buffer(self, source):
        """A new buffer on a source whose nets are all at the fanout limit."""
        entry = self.buffers.get(source)
        if entry and entry[1] < MAX_FANOUT:
            entry[1] += 1
            return entry[0]
        if not self.take_room(source, spare=0):
            raise PatchError(f"source {source}: no net has room even for a buffer")
        bit = -1 - len(self.buffers_made)
        name = f"{self.args.prefix}_{len(self.added_cells)}"
        self.new_nets[bit] = f"{self.args.prefix}_net_{len(self.new_nets)}"
        self.added_cells[name] = {"master": self.args.buffer, "from": f"buffer of {self.describe(source)}",
                                  "pins": {"A": ("old", source), "X": ("new", bit)}}
        self.buffers[source] = [bit, 1]
        self.buffers_made.append(name)
        return bit

    def copy_cell(self, cell):
        master, connections = self.new.cells[cell]
        name = f"{self.args.prefix}_{len(self.added_cells)}"
        pins = self.new.library[master]["pins"]
        self.added_cells[name] = {"master": master, "from": cell, "pins": {}}
        for pin, bit in connections.items():
            if pins[pin] == "output":
                self.new_nets[bit] = self.net_name(bit)
                self.added_cells[name]["pins"][pin] = ("new", bit)
        for pin, bit in connections.items():
            if pins[pin] != "output":
                self.added_cells[name]["pins"][pin] = self.cone(bit, name)

    def net_name(self, bit):
        name = self.new.bit_names.get(bit, "")
        if name and not name.startswith("_") and name not in self.old_net_names():
            return name
        return f"{self.args.prefix}_net_{len(self.new_nets)}"

    def old_net_names(self):
        if not hasattr(self, "_old_names"):
            self._old_names = set(self.old.bit_names.values())
        return self._old_names

    def patch_pin(self, register, pin):
        master, connections = self.new.cells[register]
        handle = self.cone(connections[pin], register)
        self.connections.append((register, pin, handle, self.old.cells[register][1][pin]))

    def add_register(self, name):
        master, connections = self.new.cells[name]
        scan_master = re.sub(r"^sg13g2_df", "sg13g2_sdf", master)
        if scan_master not in self.old.library:
            raise PatchError(f"no scan twin for {master}")
        pins = self.new.library[master]["pins"]
        self.added_cells[name] = {"master": scan_master, "from": name, "pins": {}, "register": True}
        for pin, bit in connections.items():
            if pins[pin] == "output":
                self.new_nets[bit] = self.net_name(bit)
                self.added_cells[name]["pins"][pin] = ("new", bit)
        for pin, bit in connections.items():
            if pins[pin] != "output":
                self.added_cells[name]["pins"][pin] = self.cone(bit, name)

    # Placement targets: each new cell goes to the mean of the pins it joins,
    # high-fanout nets aside

    def handle_points(self, handle, own):
        kind, key = handle
        if kind == "old":
            bits = self.copies[key]
            bit = min(bits, key=lambda b: len(self.old.loads.get(b, [])))
            return self.old_net_points(bit)
        if kind == "new":
            points = []
            for name, cell in self.added_cells.items():
                if name == own:
                    continue
                if any(h == handle for h in cell["pins"].values()):
                    points.append(("cell", name))
            for register, pin, target, _ in self.connections:
                if target == handle:
                    points.append(("fixed", self.locations[register]))
            return points
        return []

    def old_net_points(self, bit):
        members = list(self.old.loads.get(bit, []))
        driver = self.old.driver.get(bit)
        if driver and driver[0] != "port":
            members.append(driver)
        if len(members) > 12:
            return []
        return [("fixed", self.locations[cell]) for cell, _ in members if cell in self.locations]

    def place_new_cells(self):
        """Each new cell goes to the mean position of the cells it shares nets with.
        A net with n other pins weighs 1/n on each, so a cell sits on its short
        connections and a wide net (the new flop's output) stretches instead."""
        positions = {}
        anchors = {}
        for name, cell in self.added_cells.items():
            points = []
            for pin, handle in cell["pins"].items():
                if cell.get("register") and pin not in ("D", "Q"):
                    continue
                neighbours = self.handle_points(handle, name)
                points.extend((kind, point, 1.0 / len(neighbours)) for kind, point in neighbours)
            anchors[name] = points
            fixed = [(point, weight) for kind, point, weight in points if kind == "fixed"]
            positions[name] = weighted_mean(fixed) if fixed else None
        for _ in range(50):
            for name, points in anchors.items():
                coordinates = []
                for kind, point, weight in points:
                    if kind == "fixed":
                        coordinates.append((point, weight))
                    elif positions.get(point) is not None:
                        coordinates.append((positions[point], weight))
                if coordinates:
                    positions[name] = weighted_mean(coordinates)
        for name, position in positions.items():
            if position is None:
                raise PatchError(f"new cell {name} has no placed neighbour")
            self.added_cells[name]["location"] = (int(position[0]), int(position[1]))

    # Old nets that carry a needed function: the nearest one with room for
    # another load

    def choose_leaves(self):
        fanout_added = {}
        requests = []
        for name, cell in self.added_cells.items():
            for pin, handle in cell["pins"].items():
                if handle[0] in ("old", "const"):
                    requests.append((name, pin, handle, cell["location"]))
        for register, pin, handle, _ in self.connections:
            if handle[0] in ("old", "const"):
                requests.append((register, pin, handle, self.locations[register]))
        for name, pin, handle, location in requests:
            kind, key = handle
            if kind == "const":
                raise PatchError(f"{name}/{pin} needs a constant, which the patch does not make")
            best = None
            for bit in self.copies[key]:
                loads = len(self.old.loads.get(bit, [])) + fanout_added.get(bit, 0)
                if loads >= MAX_FANOUT:
                    continue
                if pin == "CLK" and not self.is_clock_leaf(bit):
                    continue
                driver = self.old.driver[bit][0]
                distance = manhattan(self.locations[driver], location)
                if best is None or distance < best[0]:
                    best = (distance, bit)
            if best is None:
                raise PatchError(f"{name}/{pin}: every net that carries its function is at the fanout limit")
            fanout_added[best[1]] = fanout_added.get(best[1], 0) + 1
            self.leaf_choice[(name, pin)] = best[1]

    def is_clock_leaf(self, bit):
        return any(pin == "CLK" and self.old.stateful(cell) for cell, pin in self.old.loads.get(bit, []))

    def resolve(self, name, pin, handle):
        kind, key = handle
        if kind == "old":
            return ("old", self.leaf_choice[(name, pin)])
        if kind == "net":
            return ("old", key)
        return ("new", key)

    # Each new register joins the clk_smp chain where it adds the least wire

    def scan_predecessor(self, cell):
        bit = self.old.cells[cell][1][self.args.scan_data_pin]
        while True:
            driver = self.old.driver.get(bit)
            if driver is None:
                raise PatchError(f"scan input of {cell} has no driver")
            name, pin = driver
            if name == "port" or self.old.stateful(name):
                return name if name != "port" else pin
            master, connections = self.old.cells[name]
            inputs = [b for p, b in connections.items() if self.old.library[master]["pins"][p] == "input"]
            if len(inputs) != 1:
                raise PatchError(f"scan path into {cell} passes {name} ({master})")
            bit = inputs[0]

    def stitch_scan(self):
        chains = read_chains(self.args.chains)
        self.chains = chains
        self.scan_edits = []
        for name, cell in self.added_cells.items():
            if not cell.get("register"):
                continue
            location = cell["location"]
            best = None
            for number, (length, first, last) in sorted(chains.items()):
                if number not in self.args.scan_chains or length + 1 > self.args.scan_max_length:
                    continue
                flop = last
                while not flop.startswith("scan_in"):
                    before = self.scan_predecessor(flop)
                    if not before.startswith("scan_in"):
                        cost = (manhattan(self.locations[before], location) + manhattan(location, self.locations[flop])
                                - manhattan(self.locations[before], self.locations[flop]))
                        if best is None or cost < best[0]:
                            best = (cost, number, before, flop)
                    flop = before
            if best is None:
                raise PatchError(f"no scan chain can take {name}")
            cost, number, before, after = best
            scan_in = self.old.cells[after][1][self.args.scan_data_pin]
            output = next(handle for pin, handle in cell["pins"].items()
                          if self.new.library[self.new.cells[name][0]]["pins"][pin] == "output")
            enable = self.nearest_free([bit for cell_name, (master, connections) in self.old.cells.items()
                                        for pin, bit in connections.items() if pin == self.args.scan_enable_pin
                                        and self.old.stateful(cell_name)], location)
            cell["pins"][self.args.scan_data_pin] = ("net", scan_in)
            cell["pins"][self.args.scan_enable_pin] = ("net", enable)
            self.scan_edits.append((after, self.args.scan_data_pin, output))
            length, first, last = chains[number]
            chains[number] = (length + 1, first, last)
            self.report.append(f"scan: {name} joins chain {number} between {before} and {after}, "
                               f"{cost / 1000:.1f} um more wire")

    def nearest_free(self, bits, location):
        best = None
        for bit in set(bits):
            if len(self.old.loads.get(bit, [])) >= MAX_FANOUT:
                continue
            driver = self.old.driver[bit][0]
            if driver == "port":
                continue
            distance = manhattan(self.locations[driver], location)
            if best is None or distance < best[0]:
                best = (distance, bit)
        if best is None:
            raise PatchError("no scan enable net has room for another load")
        return best[1]

    # Cells of the old cones that drive nothing once the registers are moved

    def sweep(self):
        loads = {bit: list(cells) for bit, cells in self.old.loads.items()}
        for register, pin, handle, old_bit in self.connections:
            loads[old_bit].remove((register, pin))
        for (name, pin), bit in self.leaf_choice.items():
            loads.setdefault(bit, []).append((name, pin))
        for after, pin, _ in self.scan_edits:
            old_bit = self.old.cells[after][1][pin]
            loads[old_bit].remove((after, pin))
        for name, cell in self.added_cells.items():
            for pin, (kind, key) in cell["pins"].items():
                if kind == "net":
                    loads.setdefault(key, []).append((name, pin))
        removed = set()
        dead_nets = []
        work = [old_bit for _, _, _, old_bit in self.connections]
        while work:
            bit = work.pop()
            if not isinstance(bit, int) or bit in dead_nets:
                continue
            real = [load for load in loads.get(bit, []) if load[0] not in removed
                    and self.old.cells.get(load[0], ("", {}))[0] != self.args.diode]
            if real:
                continue
            driver = self.old.driver.get(bit)
            if driver is None or driver[0] == "port":
                continue
            cell = driver[0]
            if self.old.stateful(cell) or cell in removed:
                continue
            master, connections = self.old.cells[cell]
            if any(b in {bit2 for _, bit2 in self.old.port_bits.values()} for b in connections.values()):
                continue
            removed.add(cell)
            dead_nets.append(bit)
            for load in loads.get(bit, []):
                if self.old.cells.get(load[0], ("", {}))[0] == self.args.diode:
                    removed.add(load[0])
            for pin, input_bit in connections.items():
                if self.old.library[master]["pins"][pin] == "input" and isinstance(input_bit, int):
                    loads[input_bit] = [load for load in loads.get(input_bit, []) if load[0] != cell]
                    work.append(input_bit)
        self.removed = sorted(removed)
        self.dead_nets = dead_nets

    # The patched block, simulated from another start, must match the new netlist

    def check(self):
        cells = {name: (master, dict(connections)) for name, (master, connections) in self.old.cells.items()
                 if name not in self.removed}
        next_bit = max(b for b in self.old.driver if isinstance(b, int)) + 1
        new_bits = {}

        def bit_of(name, pin, handle):
            nonlocal next_bit
            kind, key = self.resolve(name, pin, handle)
            if kind == "old":
                return key
            if key not in new_bits:
                new_bits[key] = next_bit
                next_bit += 1
            return new_bits[key]

        for name, cell in self.added_cells.items():
            connections = {pin: bit_of(name, pin, handle) for pin, handle in cell["pins"].items()}
            cells[name] = (cell["master"], connections)
        for after, pin, handle in self.scan_edits:
            cells[after][1][pin] = bit_of(after, pin, handle)
        for register, pin, handle, _ in self.connections:
            cells[register][1][pin] = bit_of(register, pin, handle)
        patched = object.__new__(Netlist)
        patched.library = self.old.library
        patched.port_bits = self.old.port_bits
        patched.cells = cells
        old_values = simulate(patched, CHECK_SEED)
        new_values = simulate(self.new, CHECK_SEED)
        mismatches = []
        for name, (master, connections) in self.new.cells.items():
            if not self.new.stateful(name):
                continue
            for pin, bit in connections.items():
                if pin_direction(self.new.library, master, pin) != "input":
                    continue
                if new_values[bit] != old_values[cells[name][1][pin]]:
                    mismatches.append(f"{name}/{pin}")
        for bit_name, (direction, bit) in self.new.port_bits.items():
            if bit_name.startswith(INSERTED_OUTPUTS + "["):
                continue
            if direction == "output" and new_values[bit] != old_values[self.old.port_bits[bit_name][1]]:
                mismatches.append(bit_name)
        if mismatches:
            raise PatchError(f"patched block differs from the new netlist at {mismatches[:10]}")

        # Copied gates keep the fanout they have in the new netlist, which is
        # not buffered yet, and the timing ECO does not repair fanout
        fanout = {}
        for master, connections in cells.values():
            for pin, bit in connections.items():
                if pin_direction(self.old.library, master, pin) == "input":
                    fanout[bit] = fanout.get(bit, 0) + 1
        changed_bits = set(new_bits.values()) | set(self.leaf_choice.values())
        over = [bit for bit in changed_bits if fanout.get(bit, 0) > MAX_FANOUT]
        if over:
            raise PatchError(f"{len(over)} nets of the patch drive more than {MAX_FANOUT} loads")
        self.report.append(f"check from a second start: {self.compared} registers and every output equal")

    # Output

    def write(self, edits, report):
        lines = ["# Generated by eco/patch_netlist.py: edits of the functional ECO", ""]
        lines.append("# New cells at their target locations")
        for name, cell in self.added_cells.items():
            x, y = cell["location"]
            lines.append(f"eco_cell {{{escape(name)}}} {cell['master']} {x} {y}")
        lines.append("")
        lines.append("# New nets")
        for bit, net in self.new_nets.items():
            lines.append(f"eco_net {{{net}}}")
        lines.append("")
        lines.append("# Changed register pins")
        for register, pin, handle, old_bit in self.connections:
            kind, key = self.resolve(register, pin, handle)
            net = self.old.name(key) if kind == "old" else self.new_nets[key]
            lines.append(f"eco_connect {{{escape(register)}}} {pin} {{{net}}}")
        lines.append("")
        lines.append("# Pins of the new cells")
        for name, cell in self.added_cells.items():
            for pin, handle in cell["pins"].items():
                kind, key = self.resolve(name, pin, handle)
                net = self.old.name(key) if kind == "old" else self.new_nets[key]
                lines.append(f"eco_connect {{{escape(name)}}} {pin} {{{net}}}")
        lines.append("")
        lines.append("# Scan chain stitching")
        for after, pin, handle in self.scan_edits:
            lines.append(f"eco_connect {{{escape(after)}}} {pin} {{{self.new_nets[handle[1]]}}}")
        lines.append("")
        lines.append("# Dead logic of the old cones")
        for name in self.removed:
            lines.append(f"eco_remove {{{escape(name)}}}")
        for bit in self.dead_nets:
            lines.append(f"eco_remove_net {{{self.old.name(bit)}}}")
        lines.append("")
        Path(edits).write_text("\n".join(lines) + "\n")

        summary = list(self.report)
        summary.append(f"cells added: {len(self.added_cells)}")
        for name, cell in self.added_cells.items():
            summary.append(f"  {name} {cell['master']} (new netlist {cell['from']}) at "
                           f"{cell['location'][0] / 1000:.2f} {cell['location'][1] / 1000:.2f} um")
        summary.append(f"cells removed: {len(self.removed)}")
        for name in self.removed:
            summary.append(f"  {name} {self.old.cells[name][0]}")
        summary.append(f"old nets reused: {len(set(self.leaf_choice.values()))}")
        Path(report).write_text("\n".join(summary) + "\n")

    def write_chains(self, path):
        lines = []
        for number, (length, first, last) in sorted(self.chains.items()):
            lines.append(f"chain {number} length {length} first {escape(first)} last {escape(last)}")
        Path(path).write_text("\n".join(lines) + "\n")


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def weighted_mean(points):
    total = sum(weight for _, weight in points)
    return (sum(point[0] * weight for point, weight in points) / total,
            sum(point[1] * weight for point, weight in points) / total)


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed block's netlist, Yosys JSON")
    parser.add_argument("--new", required=True, help="resynthesized netlist, Yosys JSON")
    parser.add_argument("--def", dest="def_file", required=True, help="routed block's DEF")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--seeds", type=int, default=8, help="pattern sets that look for changed registers")
    parser.add_argument("--diode", default="sg13g2_antennanp")
    parser.add_argument("--buffer", default="sg13g2_buf_2")
    parser.add_argument("--chains", required=True, help="scan chain report of the routed block")
    parser.add_argument("--chains-out", required=True, help="scan chain report after the patch")
    parser.add_argument("--scan-chains", type=int, nargs="+", default=list(range(7)),
                        help="chains that may take a new register")
    parser.add_argument("--scan-max-length", type=int, default=800)
    parser.add_argument("--scan-data-pin", default="SCD")
    parser.add_argument("--scan-enable-pin", default="SCE")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        library = read_liberty(args.liberty)
        old = Netlist(args.old, args.top, library)
        new = Netlist(args.new, args.top, library)
        patch = Patch(old, new, read_def_locations(args.def_file), args)
        patch.new_registers = {name for name in new.cells if new.stateful(name) and name not in old.cells}
        patch.run()
        patch.write(args.edits, args.report)
        patch.write_chains(args.chains_out)
    except PatchError as error:
        print(f"patch_netlist: {error}", file=sys.stderr)
        return 1
    print(Path(args.report).read_text(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Functional ECO patch: the cones of the new netlist whose endpoints changed, for the layout's ECO script.

The routed netlist (the start of the ECO) and the synthesized netlist of the changed RTL are simulated with the same
random values on every register, SRAM output and input port, which pair by name. An endpoint (a register's next
state, a clock gate's enable, an SRAM input or an output port) whose values differ has changed, and one that only
the new netlist has is new. The new netlist's fan-in cone of each such endpoint is written out, down to registers,
ports and SRAM outputs, or to a net that some net of the routed netlist equals. Such a net is taken over only when
both have the same support of at most SHARE_SUPPORT leaves and agree on every value of it. Random runs only choose
the endpoints; the equivalence of the patched layout with the new netlist is the sign-off's to prove.
"""

import argparse
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_cell_models import cell_groups, to_verilog  # noqa: E402

WIDTH = 1 << 14
ROUNDS = 4
SHARE_SUPPORT = 16
HELD_PORTS = {"scan_en": 0}


# Flat gate-level netlist
class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        self.inputs, self.outputs = [], []
        self.cells = {}
        self.assigns = []
        identifier = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                match = re.fullmatch(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
                kind, high, low, names = match.groups()
                if kind == "wire":
                    continue
                for name in names.split(","):
                    name = self.clean(name)
                    bits = [name] if high is None else [
                        f"{name}[{index}]" for index in self.span(int(high), int(low))]
                    (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            if words[0] == "assign":
                match = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, flags=re.S)
                self.assigns.append((self.net(match.group(1)), self.net(match.group(2))))
                continue
            match = re.fullmatch(rf"({identifier})\s+({identifier})\s*\((.*)\)", statement, flags=re.S)
            if not match:
                raise ValueError(f"unread statement: {statement[:120]}")
            master, name, pins = match.groups()
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()])*)\)", pins):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    parts = [self.net(part) for part in net.strip("{}").split(",")]
                    for index, part in enumerate(reversed(parts)):
                        connections[f"{pin}[{index}]"] = part
                else:
                    connections[pin] = self.net(net)
            self.cells[self.clean(name)] = (master, connections)

    @staticmethod
    def statements(body):
        position = 0
        while True:
            end = body.find(";", position)
            if end < 0:
                return
            # An escaped name may hold a semicolon only before its closing space, which netlists here never do
            yield body[position:end].strip()
            position = end + 1

    @staticmethod
    def span(high, low):
        step = -1 if high >= low else 1
        return range(high, low + step, step)

    @staticmethod
    def clean(name):
        name = name.strip()
        return name[1:].rstrip() if name.startswith("\\") else name

    def net(self, text):
        text = text.strip()
        if text in ("1'b0", "1'b1"):
            return text
        if text.startswith("\\"):
            match = re.fullmatch(r"\\(\S+)\s*(\[\d+\])?", text)
            return match.group(1) + (match.group(2) or "")
        return re.sub(r"\s+", "", text)


# Cell functions from the Liberty files
class Library:
    def __init__(self, paths, masters):
        self.cells = {}
        wanted = set(masters)
        for path in paths:
            for name, group in cell_groups(path, wanted - set(self.cells)):
                self.cells[name] = self.read(name, group)
        missing = wanted - set(self.cells)
        if missing:
            raise ValueError(f"no Liberty cell for {sorted(missing)}")

    @staticmethod
    def python(expression):
        text = to_verilog(expression).replace("1'b0", "0").replace("1'b1", "-1")
        return compile(text, expression, "eval")

    def read(self, name, group):
        _, _, attributes, children = group
        cell = {"inputs": [], "outputs": {}, "state": None, "next": None, "gate": None, "macro": False}
        buses = [child for child in children if child[0] == "bus"]
        pins = [child for child in children if child[0] == "pin"]
        if buses:
            cell["macro"] = True
        for bus in buses:
            if bus[2].get("direction") == "input":
                cell["inputs"].append(bus[1][0])
            elif bus[2].get("direction") == "output":
                cell["outputs"][bus[1][0]] = None
        for pin in pins:
            direction = pin[2].get("direction")
            if direction == "input":
                cell["inputs"].append(pin[1][0])
            elif direction == "output":
                function = pin[2].get("function")
                cell["outputs"][pin[1][0]] = self.python(function) if function else None
        for child in children:
            if child[0] == "ff":
                cell["state"] = tuple(child[1][:2])
                cell["next"] = self.python(child[2]["next_state"])
                # Stored value against D, with every other input low
                scope = {pin[1][0]: 0 for pin in pins}
                scope["D"] = -1
                cell["inverted"] = eval(cell["next"], {}, scope) == 0
            elif child[0] == "statetable":
                enable = [pin[1][0] for pin in pins if pin[2].get("clock_gate_enable_pin") == "true"]
                test = [pin[1][0] for pin in pins if pin[2].get("clock_gate_test_pin") == "true"]
                cell["gate"] = self.python(" + ".join(enable + test))
        if attributes.get("is_macro_cell") == "true" or (not cell["state"] and not cell["gate"]
                                                          and any(f is None for f in cell["outputs"].values())):
            cell["macro"] = True
        return cell


# Values of every net under one set of leaf values
class Simulation:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        for name, (master, connections) in netlist.cells.items():
            cell = library.cells[master]
            for pin, net in connections.items():
                if pin.split("[")[0] in cell["outputs"] or (cell["macro"] and pin.split("[")[0] not in cell["inputs"]):
                    self.driver[net] = (name, pin)
        for target, source in netlist.assigns:
            self.driver[target] = ("=", source)
        self.order = self.topological()

    def kind(self, name):
        master = self.netlist.cells[name][0]
        cell = self.library.cells[master]
        if cell["state"]:
            return "register"
        if cell["gate"]:
            return "gate"
        if cell["macro"]:
            return "macro"
        return "logic"

    def topological(self):
        order, seen = [], set()
        for name in self.netlist.cells:
            if self.kind(name) != "logic" or name in seen:
                continue
            stack = [(name, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    order.append(current)
                    continue
                if current in seen:
                    continue
                seen.add(current)
                stack.append((current, True))
                master, connections = self.netlist.cells[current]
                for pin in self.library.cells[master]["inputs"]:
                    source = self.driver.get(connections.get(pin))
                    while source and source[0] == "=":
                        source = self.driver.get(source[1])
                    if source and source[0] not in seen and self.kind(source[0]) == "logic":
                        stack.append((source[0], False))
        return order

    def leaf_key(self, net):
        """Name of the leaf that drives a net, or None for logic"""
        if net in HELD_PORTS or net in self.netlist.inputs:
            return ("port", net)
        source = self.driver.get(net)
        if source is None:
            return ("undriven", net)
        name, pin = source
        if name == "=":
            return self.leaf_key(pin)
        kind = self.kind(name)
        if kind == "register":
            return ("register", name, pin)
        if kind == "macro":
            return ("macro", name, pin)
        if kind == "gate":
            return ("clock", name, pin)
        return None

    def run(self, leaf_value):
        values = {"1'b0": 0, "1'b1": -1}
        for name, (master, connections) in self.netlist.cells.items():
            cell = self.library.cells[master]
            kind = self.kind(name)
            if kind == "logic":
                continue
            for pin, net in connections.items():
                if pin.split("[")[0] in cell["inputs"]:
                    continue
                if kind == "register":
                    values[net] = register_output(cell, pin, leaf_value(("state", name)))
                else:
                    values[net] = leaf_value(self.leaf_key(net))
        for port in self.netlist.inputs:
            values[port] = HELD_PORTS[port] if port in HELD_PORTS else leaf_value(("port", port))
        for target, source in self.netlist.assigns:
            if source in values:
                values[target] = values[source]
        for name in self.order:
            master, connections = self.netlist.cells[name]
            cell = self.library.cells[master]
            scope = {pin: values.get(connections.get(pin), 0) for pin in cell["inputs"]}
            for pin, function in cell["outputs"].items():
                if pin in connections:
                    values[connections[pin]] = eval(function, {}, scope)
        return values

    def endpoints(self, values):
        """Next state of each register, enable of each clock gate, SRAM inputs and output ports"""
        found = {}
        for name, (master, connections) in self.netlist.cells.items():
            cell = self.library.cells[master]
            kind = self.kind(name)
            scope = {pin: values.get(connections.get(pin), 0) for pin in cell["inputs"]}
            if kind == "register":
                stored = eval(cell["next"], {}, scope)
                found[("register", name)] = ~stored if cell["inverted"] else stored
            elif kind == "gate":
                found[("gate", name)] = eval(cell["gate"], {}, scope)
            elif kind == "macro":
                for pin, net in connections.items():
                    if pin.split("[")[0] in cell["inputs"]:
                        found[("macro", name, pin)] = values.get(net, 0)
        for port in self.netlist.outputs:
            if not port.startswith("scan_out"):
                found[("port", port)] = values.get(port, 0)
        return found


def register_output(cell, pin, value):
    """A register output for the value that its D took"""
    stored = ~value if cell["inverted"] else value
    return eval(cell["outputs"][pin], {}, {cell["state"][0]: stored, cell["state"][1]: ~stored})


def random_leaves(seed):
    cache = {}

    def value(key):
        if key not in cache:
            cache[key] = random.Random(f"{seed}:{key}").getrandbits(WIDTH)
        return cache[key]
    return value


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="netlist of the routed design")
    parser.add_argument("new", help="synthesized netlist of the changed RTL")
    parser.add_argument("patch", help="patch for the layout's ECO script")
    parser.add_argument("liberty", nargs="+")
    arguments = parser.parse_args()

    start = Netlist(arguments.start)
    new = Netlist(arguments.new)
    masters = {master for netlist in (start, new) for master, _ in netlist.cells.values()}
    library = Library(arguments.liberty, masters)
    start_sim = Simulation(start, library)
    new_sim = Simulation(new, library)
    print(f"eco_cones: start {len(start.cells)} cells, new {len(new.cells)} cells")

    # Endpoints that differ in any round
    changed, added, removed = set(), set(), set()
    start_values = new_values = None
    for round_index in range(ROUNDS):
        leaves = random_leaves(round_index)
        values_a = start_sim.run(leaves)
        values_b = new_sim.run(leaves)
        ends_a = start_sim.endpoints(values_a)
        ends_b = new_sim.endpoints(values_b)
        mask = (1 << WIDTH) - 1
        for key, value in ends_b.items():
            if key not in ends_a:
                added.add(key)
            elif (value ^ ends_a[key]) & mask:
                changed.add(key)
        removed |= set(ends_a) - set(ends_b)
        if round_index == 0:
            start_values, new_values = values_a, values_b
        print(f"eco_cones: round {round_index + 1}, {len(changed)} changed, {len(added)} new, {len(removed)} gone")
    if removed:
        raise SystemExit(f"eco_cones: endpoints gone from the new netlist: {sorted(removed)[:10]}")

    # Nets of the routed netlist by value, for the shared nets
    mask = (1 << WIDTH) - 1
    by_value = {}
    for net, value in start_values.items():
        if net in start_sim.driver and start_sim.leaf_key(net) is None:
            by_value.setdefault(value & mask, []).append(net)

    def support(sim, net, limit):
        leaves, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            key = sim.leaf_key(current)
            if key is not None:
                leaves.add(key)
                if len(leaves) > limit:
                    return None
                continue
            name, _ = sim.driver[current]
            master, connections = sim.netlist.cells[name]
            stack.extend(connections[pin] for pin in sim.library.cells[master]["inputs"] if pin in connections)
        return leaves

    def cone_value(sim, net, assignment, memo):
        if net in memo:
            return memo[net]
        key = sim.leaf_key(net)
        if key is not None:
            if key[0] == "register":
                cell = sim.library.cells[sim.netlist.cells[key[1]][0]]
                value = register_output(cell, key[2], assignment[key])
            else:
                value = assignment[key]
        else:
            name, pin = sim.driver[net]
            master, connections = sim.netlist.cells[name]
            cell = sim.library.cells[master]
            scope = {p: cone_value(sim, connections[p], assignment, memo) for p in cell["inputs"] if p in connections}
            value = eval(cell["outputs"][pin], {}, scope)
        memo[net] = value
        return value

    def leaf_id(key):
        # A register's QN and Q share one state, so a register leaf is keyed by the register alone
        return ("register", key[1]) if key[0] == "register" else key

    def shared_net(net):
        value = new_values.get(net, 0) & mask
        if value in (0, mask):
            return None
        candidates = by_value.get(value, [])
        if not candidates:
            return None
        mine = support(new_sim, net, SHARE_SUPPORT)
        if mine is None:
            return None
        for candidate in sorted(candidates):
            theirs = support(start_sim, candidate, SHARE_SUPPORT)
            if theirs is None or {leaf_id(k) for k in theirs} != {leaf_id(k) for k in mine}:
                continue
            ids = sorted({leaf_id(k) for k in mine}, key=str)
            size = 1 << len(ids)
            full = (1 << size) - 1
            patterns = {}
            for index, leaf in enumerate(ids):
                block = (1 << (1 << index)) - 1
                word = 0
                for start_bit in range(1 << index, size, 2 << index):
                    word |= block << start_bit
                patterns[leaf] = word
            assignment_new = {k: patterns[leaf_id(k)] for k in mine}
            assignment_start = {k: patterns[leaf_id(k)] for k in theirs}
            if (cone_value(new_sim, net, assignment_new, {}) ^ cone_value(start_sim, candidate, assignment_start, {})) & full:
                continue
            return candidate
        return None

    # The cones, each net once
    cells, net_refs, shared = {}, {}, {}
    serial = [0]

    def reference(sim_net):
        if sim_net in net_refs:
            return net_refs[sim_net]
        key = new_sim.leaf_key(sim_net)
        if key is not None:
            if key[0] == "port":
                ref = f"port {{{key[1]}}}"
            elif key[0] in ("register", "macro"):
                if key[1] not in start.cells:
                    ref = None
                else:
                    ref = f"pin {{{key[1]}}} {key[2]}"
            else:
                raise SystemExit(f"eco_cones: a cone reaches {key}")
            if ref is not None:
                net_refs[sim_net] = ref
                return ref
        if key is None:
            candidate = shared_net(sim_net)
            if candidate is not None:
                name, pin = start_sim.driver[candidate]
                ref = f"pin {{{name}}} {pin}"
                shared[sim_net] = candidate
                net_refs[sim_net] = ref
                return ref
        serial[0] += 1
        ref = f"net eco_flat_irq_net_{serial[0]}"
        net_refs[sim_net] = ref
        if key is None:
            name, _ = new_sim.driver[sim_net]
            master, connections = new.cells[name]
            cells[name] = None
            pins = {}
            for pin, net in sorted(connections.items()):
                pins[pin] = reference(net)
            cells[name] = (master, pins)
        return ref

    lines = [f"# Generated by scripts/eco_cones.py from {arguments.start} and {arguments.new}; do not edit"]
    endpoints = []
    for key in sorted(changed | added, key=str):
        if key[0] == "register":
            master, connections = new.cells[key[1]]
            ref = reference(connections["D"])
            endpoints.append((key, ref))
        elif key[0] == "port":
            endpoints.append((key, reference(key[1])))
        else:
            raise SystemExit(f"eco_cones: endpoint {key} changed, which this script does not patch")
    for key, ref in endpoints:
        kind = "new" if key in added else "changed"
        if key[0] == "register":
            master, connections = new.cells[key[1]]
            clock = new_sim.leaf_key(connections["CLK"])
            clock_ref = f"port {{{clock[1]}}}" if clock[0] == "port" else f"pin {{{clock[1]}}} {clock[2]}"
            outputs = ""
            if kind == "new":
                outputs = " {" + " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(connections.items())
                                          if pin not in ("D", "CLK")) + "}"
            lines.append(f"register {kind} {{{key[1]}}} {master} {{{clock_ref}}} {{{ref}}}{outputs}")
        else:
            lines.append(f"output {kind} {{{key[1]}}} {{{ref}}}")
    for name, (master, pins) in cells.items():
        lines.append(f"cell {{{name}}} {master} {{" + " ".join(f"{pin} {{{ref}}}" for pin, ref in pins.items()) + "}")
    for net, candidate in shared.items():
        lines.append(f"# shared: {net} = {candidate}")
    Path(arguments.patch).write_text("\n".join(lines) + "\n")
    print(f"eco_cones: {len(changed)} changed and {len(added)} new endpoints, {len(cells)} cells, "
          f"{len(shared)} nets shared")
    for key in sorted(changed | added, key=str):
        print(f"eco_cones: {'new' if key in added else 'changed'} {key}")


if __name__ == "__main__":
    main()

"""Cells of one solver context by function, from its netlist synthesized alone.

Flip-flops take the function of their register. Every other cell takes the function of the registers and outputs that
its fan-out reaches before the next register; a cell that reaches several is split evenly among them, and the table
also gives the cells that reach exactly one. Write-side cells (those that reach the register sets) are split by what
they read: the load values alone, or the unit results and write enables.

Usage: context_breakdown.py NETLIST LIBERTY..
"""

import gzip
import re
import sys
from collections import defaultdict

TOP = "glm_solver_ctx"

# Register name patterns, first match wins
REGISTER_RULES = [
    (r"^g_set\[\d+\]\.g_register\[\d+\]\.stored", "register sets"),
    (r"^fused_[abcde]\[", "operand registers"),
    (r"^recip_x\[", "operand registers"),
    (r"^(fused_in_tag|recip_in_tag|fused_in_valid|recip_in_valid)", "unit tags"),
    (r"^(fused_select|recip_select)", "select stage"),
    (r"^(fused_wake|recip_wake|fused_pc|fused_count|recip_pc|recip_count|older)", "scoreboard"),
    (r"^(floor_magnitude|flat|set_finished)", "flat rule and completion"),
]
REGISTER_PATTERNS = [(re.compile(pattern), name) for pattern, name in REGISTER_RULES]

# Operand registers by port, for the read networks
PORT_RULES = [
    (r"^fused_a\[", "port a read"),
    (r"^fused_b\[", "port b read"),
    (r"^fused_c\[", "port c read"),
    (r"^fused_d\[", "port d read"),
    (r"^fused_e\[", "port e read"),
    (r"^recip_x\[", "reciprocal operand read"),
]
PORT_PATTERNS = [(re.compile(pattern), name) for pattern, name in PORT_RULES]

OUTPUT_GROUPS = [
    (re.compile(r"^read_(data|flat)"), "beat read"),
    (re.compile(r"^set_finished"), "flat rule and completion"),
    (re.compile(r"^recip_request"), "select stage logic"),
]

LOAD_INPUTS = re.compile(r"^(load_values|load_enable|load_floor)")
SUBMODULES = {"u_fused": "fused unit", "u_recip": "reciprocal unit", "u_clock_gate": "clock gate"}
WORD_GATE = re.compile(r"\.u_word_gate$")


def read_liberty(paths):
    """Area and output pins of every cell."""
    area = {}
    outputs = defaultdict(set)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            following = text.find("\n  cell (", start)
            body = text[start:following if following > 0 else len(text)]
            area_match = re.search(r"\barea\s*:\s*([\d.]+)", body)
            if area_match:
                area[name] = float(area_match.group(1))
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
                    outputs[name].add(pin.group(1))
    return area, outputs


def read_modules(path):
    """Instances of every module: (master, instance, {pin: net}), and each module's port directions."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    directions = {}
    for match in re.finditer(r"\nmodule\s+(\S+?)\s*\((.*?)\nendmodule", text, re.S):
        name, body = match.group(1), match.group(2)
        ports = {}
        for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[[^\]]+\]\s*)?([^;]+);", body, re.M):
            for port in declaration.group(2).split(","):
                ports[port.strip()] = declaration.group(1)
        directions[name] = ports
        instances = []
        for cell in re.finditer(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\((.*?)\n\s*\);", body, re.M | re.S):
            master, instance, pins = cell.group(1), cell.group(2), cell.group(3)
            if master in ("input", "output", "wire", "inout", "assign"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", pins):
                connections[pin.group(1)] = pin.group(2).strip()
            instances.append((master, instance.lstrip("\\"), connections))
        modules[name] = (instances, body)
    return modules, directions


def bits(net):
    """Single-bit net names of a connection (a bus slice, a concatenation or a net)."""
    net = net.strip()
    if net.startswith("{"):
        return [bit for part in net[1:-1].split(",") for bit in bits(part)]
    return [net] if net else []


def register_group(name):
    for pattern, group in REGISTER_PATTERNS:
        if pattern.search(name):
            return group
    return "other registers"


def port_group(name):
    for pattern, group in PORT_PATTERNS:
        if pattern.search(name):
            return group
    return None


def main():
    netlist, libraries = sys.argv[1], sys.argv[2:]
    area, lib_outputs = read_liberty(libraries)
    modules, directions = read_modules(netlist)
    if TOP not in modules:
        sys.exit(f"context_breakdown: no module {TOP} in {netlist}")
    instances, body = modules[TOP]

    # Assignments join nets
    alias = {}
    for assign in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*([^;]+);", body, re.M):
        alias[assign.group(1).lstrip("\\")] = assign.group(2).strip().lstrip("\\")

    def canonical(net):
        seen = set()
        while net in alias and net not in seen:
            seen.add(net)
            net = alias[net]
        return net

    # Drivers and loads
    drivers = {}
    loads = defaultdict(list)
    cells = {}
    unknown = set()
    for master, instance, connections in instances:
        cells[instance] = master
        if master in directions:
            output_pins = {pin for pin, direction in directions[master].items() if direction == "output"}
        elif master in lib_outputs:
            output_pins = lib_outputs[master]
        else:
            unknown.add(master)
            output_pins = set()
        for pin, net in connections.items():
            for bit in bits(net):
                bit = canonical(bit.lstrip("\\"))
                if pin in output_pins:
                    drivers[bit] = instance
                else:
                    loads[bit].append((instance, pin))
    if unknown:
        sys.exit(f"context_breakdown: cells without a view: {', '.join(sorted(unknown))}")

    outputs_of = defaultdict(list)
    for master, instance, connections in instances:
        for pin, net in connections.items():
            for bit in bits(net):
                bit = canonical(bit.lstrip("\\"))
                if drivers.get(bit) == instance:
                    outputs_of[instance].append(bit)

    def is_register(instance):
        return cells[instance].startswith(("DFF", "SDF", "ASYNC", "DHL", "DLL"))

    # Endpoint groups reached by each combinational cell, through combinational cells
    def endpoint_of_load(instance, pin):
        master = cells[instance]
        if instance in SUBMODULES:
            return SUBMODULES[instance] + " inputs"
        if WORD_GATE.search(instance):
            return "register writes"
        if is_register(instance):
            if pin not in ("D",):
                return register_group(instance) + " control"
            port = port_group(instance)
            if port and pin != "D":
                return port + " control"
            if port:
                return port
            group = register_group(instance)
            if group == "register sets":
                return "register writes"
            return group + " logic"
        return None

    # Output ports that assignments take from internal nets
    named_by = defaultdict(list)
    for target in alias:
        named_by[canonical(target)].append(target)

    reach = {}

    def reached(instance, stack):
        if instance in reach:
            return reach[instance]
        if instance in stack:
            return frozenset()
        stack.add(instance)
        groups = set()
        for net in outputs_of[instance]:
            for load, pin in loads.get(net, []):
                endpoint = endpoint_of_load(load, pin)
                if endpoint:
                    groups.add(endpoint)
                elif not is_register(load):
                    groups |= reached(load, stack)
            for pattern, group in OUTPUT_GROUPS:
                if pattern.search(net) or any(pattern.search(name) for name in named_by.get(net, ())):
                    groups.add(group)
        stack.discard(instance)
        reach[instance] = frozenset(groups)
        return reach[instance]

    sys.setrecursionlimit(100000)
    for instance in cells:
        if instance not in SUBMODULES and not is_register(instance):
            reached(instance, set())

    # Load-only cells among the write cone: their fan-in holds only load inputs and load-only cells
    load_only = {}

    def only_load(instance, stack):
        if instance in load_only:
            return load_only[instance]
        if instance in stack:
            return False
        stack.add(instance)
        result = True
        master = cells[instance]
        for connection_pin, net in connection_map[instance].items():
            if connection_pin in lib_outputs.get(master, set()):
                continue
            for bit in bits(net):
                bit = canonical(bit.lstrip("\\"))
                driver = drivers.get(bit)
                if driver is None:
                    if not LOAD_INPUTS.search(bit) and not bit.startswith("1'b"):
                        result = False
                elif is_register(driver) or driver in SUBMODULES:
                    result = False
                elif not only_load(driver, stack):
                    result = False
                if not result:
                    break
            if not result:
                break
        stack.discard(instance)
        load_only[instance] = result
        return result

    connection_map = {instance: connections for master, instance, connections in instances}

    totals = defaultdict(lambda: [0.0, 0.0, 0, 0])  # cells, area, flops, cells that reach one group only
    for instance, master in cells.items():
        if instance in SUBMODULES:
            continue
        if WORD_GATE.search(instance):
            sub_instances, _ = modules[master]
            totals["word clock gates"][0] += len(sub_instances)
            totals["word clock gates"][1] += sum(area.get(sub_master, 0.0) for sub_master, _, _ in sub_instances)
            totals["word clock gates"][3] += len(sub_instances)
            continue
        cell_area = area.get(master, 0.0)
        if is_register(instance):
            group = register_group(instance)
            if group == "operand registers":
                group = port_group(instance).replace(" operand read", "").replace(" read", "") + " operand register"
            totals[group][0] += 1
            totals[group][1] += cell_area
            totals[group][2] += 1
            totals[group][3] += 1
            continue
        groups = set(reach.get(instance, frozenset()))
        if "register writes" in groups:
            groups.discard("register writes")
            groups.add("load path" if only_load(instance, set()) else "write-back and write enables")
        if not groups:
            groups = {"unloaded"}
        share = 1.0 / len(groups)
        for group in groups:
            totals[group][0] += share
            totals[group][1] += cell_area * share
            if len(groups) == 1:
                totals[group][3] += 1

    # Submodules as wholes
    for instance, label in SUBMODULES.items():
        if instance not in cells:
            continue
        master = cells[instance]
        sub_instances, _ = modules[master]
        count = len(sub_instances)
        sub_area = sum(area.get(sub_master, 0.0) for sub_master, _, _ in sub_instances)
        flops = sum(1 for sub_master, _, _ in sub_instances if sub_master.startswith(("DFF", "SDF")))
        totals[label] = [count, sub_area, flops, count]

    # Every cell counted once
    expected = len(cells) - sum(1 for instance in SUBMODULES if instance in cells) \
        + sum(len(modules[cells[instance]][0]) for instance in SUBMODULES if instance in cells)
    all_cells = sum(value[0] for value in totals.values())
    if abs(all_cells - expected) > 0.5:
        sys.exit(f"context_breakdown: {all_cells:.1f} cells counted of {expected}")
    all_area = sum(value[1] for value in totals.values())
    print(f"{'Function':40s} {'Cells':>9s} {'Share':>7s} {'Area um2':>10s} {'Flops':>7s} {'Alone':>7s}")
    for group, (count, group_area, flops, alone) in sorted(totals.items(), key=lambda item: -item[1][0]):
        print(f"{group:40s} {count:9.0f} {100.0 * count / all_cells:6.1f}% {group_area:10.1f} {flops:7d} {alone:7d}")
    print(f"{'total':40s} {all_cells:9.0f} {100.0:6.1f}% {all_area:10.1f}")


if __name__ == "__main__":
    main()

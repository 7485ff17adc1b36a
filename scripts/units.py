"""Unit of every instance of a flat netlist, for the cell table and the placement picture."""

import gzip
import re
from collections import namedtuple

Unit = namedtuple("Unit", "key label colour")

# Table order, west to east along the data flow, then the flow's own cells
UNITS = [
    Unit("pixel_input", "Pixel input", "#1f5fbf"),
    Unit("product", "Product generator", "#3fa9f5"),
    Unit("line_acc", "Line accumulators", "#14b8a6"),
    Unit("banks", "Block-sum bank logic", "#8b5cf6"),
    Unit("sram", "Block-sum SRAMs", "#d0d0d0"),
    Unit("combiner", "Window combiner", "#22a34a"),
    Unit("solver_queue", "Solver queue and result", "#a3e635"),
    Unit("context0", "Solver context 0", "#f59e0b"),
    Unit("context1", "Solver context 1", "#ef4444"),
    Unit("context2", "Solver context 2", "#ec4899"),
    Unit("coef_out", "Coefficient output", "#92400e"),
    Unit("registers", "Registers and crossings", "#facc15"),
    Unit("version", "Version pairs", "#00ffff"),
    Unit("spares", "Spare groups", "#ff00ff"),
    Unit("other", "Other logic", "#a0a0a0"),
    Unit("clock", "Clock tree", "#000000"),
    Unit("repair", "Repair buffers", "#595959"),
    Unit("port", "Port buffers", "#00bcd4"),
    Unit("taps", "Taps and end caps", "#c8c8c8"),
    Unit("fill", "Fill and decap", "#eeeeee"),
]
UNIT_INDEX = {unit.key: index for index, unit in enumerate(UNITS)}

# Instance name prefixes, first match wins
NAME_RULES = [
    (r"u_pixel_in\.", "pixel_input"),
    (r"u_product_gen\.", "product"),
    (r"u_line_acc\.", "line_acc"),
    (r"u_block_bank\.", "banks"),
    (r"u_window_comb\.", "combiner"),
    (r"u_solver\.g_context\[0\]\.", "context0"),
    (r"u_solver\.g_context\[1\]\.", "context1"),
    (r"u_solver\.g_context\[2\]\.", "context2"),
    (r"u_solver\.", "solver_queue"),
    (r"u_coef_out\.", "coef_out"),
    (r"u_ahb_regs\.g_version\[", "version"),
    (r"u_ahb_regs\.", "registers"),
    (r"spare_g\d+_", "spares"),
    (r"u_reset_sync\.", "other"),
    (r"(clkbuf_|sram_clock|sram_tap|clock_eco|gate_test_enable_buffer)", "clock"),
    (r"(rebuffer|hold|load_slew)\d", "repair"),
    (r"(input|output)\d", "port"),
    (r"(TAP_|PHY_EDGE_)", "taps"),
    (r"FILLER_", "fill"),
]
NAME_PATTERN = [(re.compile(pattern), key) for pattern, key in NAME_RULES]

# Unnamed cells of synthesis, and the copies that repair makes of them (_123_, _123__4)
SYNTHESIS_NAME = re.compile(r"_\d+_(_\d+)?$")

# Flow cells that only pass a signal on: the unit behind them is looked through
PASS_THROUGH = {"repair", "port"}

# Ports by name, for logic whose only load or source is a port
PORT_RULES = [
    (r"pix_", "pixel_input"),
    (r"coef_", "coef_out"),
    (r"(h[a-z]+|irq)(\[|$)", "registers"),
]
PORT_PATTERN = [(re.compile(pattern), key) for pattern, key in PORT_RULES]

# The SRAMs are the bank's loads, so the logic in front of them counts as bank logic
ANCHOR_ALIAS = {"sram": "banks"}

# Scan pins join units along the chains, so they take no part in the inference
SCAN_PINS = {"SI", "SE"}


def unit_of_name(name, master=""):
    """Unit given by the instance name alone, or None for logic that synthesis left unnamed."""
    name = name.lstrip("\\")
    if master.startswith("fakeram"):
        return "sram"
    for pattern, key in NAME_PATTERN:
        if pattern.match(name):
            return key
    return None


def unknown_names(names):
    """Name patterns that no rule knows and that are not synthesis's own numbered names, with their counts.

    Cells so named are counted by their connections, which is wrong for a buffer that a new flow step adds.
    """
    counts = {}
    for name in names:
        if unit_of_name(name) is None and not SYNTHESIS_NAME.match(name):
            pattern = re.sub(r"\d+", "N", name)
            counts[pattern] = counts.get(pattern, 0) + 1
    return counts


def unit_of_port(bit):
    for pattern, key in PORT_PATTERN:
        if pattern.match(bit):
            return key
    return None


LibraryCell = namedtuple("LibraryCell", "area outputs flop size", defaults=(None,))


def read_liberty(paths):
    """Area, output pins and flip-flop flag of every cell of the given Liberty files (plain or gzipped)."""
    cells = {}
    cell_pattern = re.compile(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    area_pattern = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)")
    pin_pattern = re.compile(r"^\s*(pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)")
    direction_pattern = re.compile(r"^\s*direction\s*:\s*\"?(\w+)")
    flop_pattern = re.compile(r"^\s*ff\s*\(")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    cells[cell] = LibraryCell(None, set(), False)
                    pin = None
                    continue
                if cell is None:
                    continue
                match = area_pattern.match(line)
                if match and cells[cell].area is None:
                    cells[cell] = cells[cell]._replace(area=float(match.group(1)))
                    continue
                if flop_pattern.match(line):
                    cells[cell] = cells[cell]._replace(flop=True)
                    continue
                match = pin_pattern.match(line)
                if match:
                    pin = match.group(2)
                    continue
                match = direction_pattern.match(line)
                if match and pin is not None and match.group(1) == "output":
                    cells[cell].outputs.add(pin)
    missing = [name for name, cell in cells.items() if cell.area is None]
    if missing:
        raise ValueError(f"Liberty cells without an area: {', '.join(missing[:5])}")
    return cells


def read_lef(paths):
    """Outline size and area and the output pins of every macro of the given LEF files."""
    cells = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                    cells[macro] = LibraryCell(None, set(), False)
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    width, height = float(words[1]), float(words[3])
                    cells[macro] = cells[macro]._replace(area=width * height, size=(width, height))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif words[0] == "DIRECTION" and pin is not None and words[1] == "OUTPUT":
                    cells[macro].outputs.add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
                    pin = None
    return cells


Component = namedtuple("Component", "name master x y orient")
Stripe = namedtuple("Stripe", "net layer width x1 y1 x2 y2")
Design = namedtuple("Design", "units_per_micron die components stripes")


def read_def(path, stripe_layers=("M8", "M9")):
    """Die area, placed components and the power stripes on the given layers of a DEF."""
    units_per_micron = None
    die = None
    components = []
    stripes = []
    section = None
    statement = ""
    net = None
    stripe_pattern = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)")
    place_pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units_per_micron = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("COMPONENTS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "NETS" and components:
                    break
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += line
                if ";" not in line:
                    continue
                match = place_pattern.search(statement)
                if match:
                    components.append(Component(match.group(1).replace("\\", ""), match.group(2),
                                                int(match.group(3)), int(match.group(4)), match.group(5)))
                statement = ""
            else:
                if words[0] == "-":
                    net = words[1]
                match = stripe_pattern.search(line)
                if match and match.group(1) in stripe_layers and int(match.group(2)) > 0:
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    stripes.append(Stripe(net, match.group(1), int(match.group(2)), x1, y1, x2, y2))
    if units_per_micron is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA")
    return Design(units_per_micron, die, components, stripes)


Netlist = namedtuple("Netlist", "instances connections output_bits input_bits")


def _nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:expression.rindex("}")]
    return [net.strip() for net in expression.split(",") if net.strip()]


def _port_bits(declaration):
    match = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", declaration, re.S)
    if match is None:
        return None, []
    names = [name.strip() for name in match.group(5).split(",") if name.strip()]
    if match.group(2) is None:
        return match.group(1), names
    high, low = int(match.group(3)), int(match.group(4))
    step = 1 if high >= low else -1
    return match.group(1), [f"{name}[{index}]" for name in names for index in range(low, high + step, step)]


def read_netlist(path):
    """Instances (name to master) and pin connections of a flat structural Verilog netlist."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

    instances = {}
    connections = {}
    output_bits = set()
    input_bits = set()
    pin_pattern = re.compile(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)")
    header_pattern = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            direction, bits = _port_bits(statement)
            (output_bits if direction == "output" else input_bits).update(bits)
            continue
        if keyword in ("wire", "reg", "supply0", "supply1"):
            continue
        if keyword == "assign":
            raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
        match = header_pattern.match(statement)
        if match is None:
            raise ValueError(f"{path}: statement not understood: {statement[:80]}")
        master, name = match.group(1), match.group(2).lstrip("\\")
        instances[name] = master
        connections[name] = [(pin, _nets(nets)) for pin, nets in pin_pattern.findall(match.group(3))]
    return Netlist(instances, connections, output_bits, input_bits)


def assign_units(netlist, library):
    """Unit of every instance.

    Named instances keep the unit of their module path. Synthesis names only registers, clock gates and
    macros, so each unnamed cell takes the unit of the registers, macros and ports that its outputs reach
    through other unnamed cells and buffers. Where these belong to several units, the units of its sources
    decide, and a cell that is still undecided goes to the unit that most of its direct loads belong to.
    """
    instances = netlist.instances
    units = {name: unit_of_name(name, master) for name, master in instances.items()}

    drivers = {}
    loads = {}
    for name, pins in netlist.connections.items():
        master = instances[name]
        if master not in library:
            raise ValueError(f"cell {master} of {name} is in no Liberty file")
        outputs = library[master].outputs
        for pin, nets in pins:
            for net in nets:
                if pin in outputs:
                    drivers[net] = name
                elif pin not in SCAN_PINS:
                    loads.setdefault(net, []).append(name)

    output_nets = {name: [net for pin, nets in netlist.connections[name]
                          if pin in library[instances[name]].outputs for net in nets]
                   for name in instances}
    input_nets = {name: [net for pin, nets in netlist.connections[name]
                         if pin not in library[instances[name]].outputs and pin not in SCAN_PINS for net in nets]
                  for name in instances}

    def open_cell(name):
        return units[name] is None or units[name] in PASS_THROUGH

    def bit(key):
        return 1 << UNIT_INDEX[ANCHOR_ALIAS.get(key, key)]

    def propagate(neighbour_cells, port_mask):
        # Memoized walk over unnamed cells and buffers, iterative to keep off the recursion limit
        masks = {}
        for start in instances:
            if not open_cell(start) or start in masks:
                continue
            masks[start] = port_mask(start)
            stack = [(start, iter(neighbour_cells(start)))]
            while stack:
                name, pending = stack[-1]
                for other in pending:
                    if not open_cell(other):
                        masks[name] |= bit(units[other])
                    elif other in masks:
                        masks[name] |= masks[other]
                    else:
                        masks[other] = port_mask(other)
                        stack.append((other, iter(neighbour_cells(other))))
                        break
                else:
                    stack.pop()
                    if stack:
                        masks[stack[-1][0]] |= masks[name]
        return masks

    def load_cells(name):
        return (other for net in output_nets[name] for other in loads.get(net, ()))

    def driver_cells(name):
        return (drivers[net] for net in input_nets[name] if net in drivers)

    def output_port_mask(name):
        keys = {unit_of_port(net) for net in output_nets[name] if net in netlist.output_bits}
        return sum(bit(key) for key in keys if key)

    def input_port_mask(name):
        keys = {unit_of_port(net) for net in input_nets[name] if net in netlist.input_bits}
        return sum(bit(key) for key in keys if key)

    reach = propagate(load_cells, output_port_mask)
    source = propagate(driver_cells, input_port_mask)

    def single(mask):
        return UNITS[mask.bit_length() - 1].key if mask and mask & (mask - 1) == 0 else None

    shared = []
    for name in instances:
        if units[name] is not None:
            continue
        key = single(reach.get(name, 0)) or single(reach.get(name, 0) & source.get(name, 0))
        if key is None and not reach.get(name, 0):
            key = single(source.get(name, 0))
        if key is None:
            shared.append(name)
        units[name] = key

    # Cells whose cone spans units: the majority of their direct loads, then of their sources
    for name in shared:
        votes = {}
        for net in output_nets[name]:
            for other in loads.get(net, ()):
                if units.get(other) and units[other] not in PASS_THROUGH:
                    key = ANCHOR_ALIAS.get(units[other], units[other])
                    votes[key] = votes.get(key, 0) + 1
        if not votes:
            for net in input_nets[name]:
                other = drivers.get(net)
                if other and units.get(other) and units[other] not in PASS_THROUGH:
                    key = ANCHOR_ALIAS.get(units[other], units[other])
                    votes[key] = votes.get(key, 0) + 1
        units[name] = max(votes, key=lambda key: (votes[key], -UNIT_INDEX[key])) if votes else "other"
    return units, len(shared)

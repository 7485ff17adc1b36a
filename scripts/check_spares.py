#!/usr/bin/env python3
"""Spare cell groups and version pairs of a layout database, held to their record, the ECO's record of used spares
and the spare cell targets."""

import argparse
import math
import re
import sys
from collections import Counter, namedtuple

import units

KINDS = {
    "inv0": "INVx2", "inv1": "INVx2", "nand0": "NAND2x1", "nand1": "NAND2x1", "nor0": "NOR2x1", "nor1": "NOR2x1",
    "aoi22": "AOI22x1", "oai22": "OAI22x1", "xor2": "XOR2x1", "buf": "BUFx2", "dff0": "SDFHx1", "dff1": "SDFHx1",
    "icg": "ICGx2", "tiehi": "TIEHIx1", "tielo": "TIELOx1",
}
KIND_SUFFIX = "_ASAP7_75t_R"
GROUP_KINDS = ("grid", "dense", "registers")
TIE_OUTPUTS = {"tielo": ("L", "low"), "tiehi": ("H", "high")}
FLOP_KINDS = ("dff0", "dff1")
# Inputs that must sit on the low net whatever the gate's choice
LOW_INPUTS = {"dff0": {"CLK", "D", "SE", "SI"}, "dff1": {"CLK", "D", "SE", "SI"}, "icg": {"CLK", "ENA", "SE"}}
EXCLUDED_MASTERS = re.compile(r"(FILLER|DECAP|TAPCELL)")
SPARE_NAME = re.compile(r"spare_(g\d{3})_(\w+)$")
VERSION_BITS = 8
VERSION_CELL = "u_ahb_regs.g_version[{bit}].u_pair.u_tie_{side}"

# The placement step locks every spare and version cell.
PLACED_STATUS = "LOCKED"
UNPLACED_STATUSES = ("NONE", "UNPLACED")
ORIENTS = ("R0", "R90", "R180", "R270", "MY", "MX", "MXR90", "MYR90")
TURNED = ("R90", "R270", "MXR90", "MYR90")

# dont_touch of an unused spare by kind: gates and tie cells carry it; flops and the clock gate are only locked,
# since a dont_touch flop stops the tree builder
DONT_TOUCH = {kind: kind not in FLOP_KINDS + ("icg",) for kind in KINDS}

# Cells that a clock, scan enable or scan path may pass through
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_ENABLE = "scan_en"
SCAN_IN = re.compile(r"scan_in\[\d+\]$")
SCAN_OUT = re.compile(r"scan_out\[\d+\]$")

Macro = namedtuple("Macro", "cls width height inputs outputs")
Component = namedtuple("Component", "master status x y orient dont_touch")
State = namedtuple("State", "dbu components ports nets net_flags unplaced")
Source = namedtuple("Source", "inst pin text")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        fields = {}
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    fields = {"cls": "", "size": None, "inputs": set(), "outputs": set()}
                    pin = None
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    fields["cls"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    fields["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    direction = None
                    use = "SIGNAL"
                elif words[0] == "DIRECTION" and pin is not None:
                    direction = words[1]
                elif words[0] == "USE" and pin is not None:
                    use = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == name:
                        if fields["size"] is None:
                            raise Failure(f"{path}: macro {name} has no SIZE")
                        macros[name] = Macro(fields["cls"], *fields["size"], fields["inputs"], fields["outputs"])
                        name = None
                    elif words[1] == pin:
                        if use not in ("POWER", "GROUND") and direction in ("INPUT", "OUTPUT"):
                            fields["inputs" if direction == "INPUT" else "outputs"].add(pin)
                        pin = None
    return macros


def read_state(path):
    """Instances, ports and signal nets of the table that scripts/spare_state.tcl writes from a database."""
    dbu = None
    components = {}
    ports = {}
    nets = {}
    net_flags = {}
    pins = 0
    totals = None
    errors = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if totals is not None:
                    raise ValueError
                if fields[0] == "dbu" and len(fields) == 2:
                    dbu = int(fields[1])
                elif fields[0] == "design" and len(fields) == 2:
                    pass
                elif fields[0] == "port" and len(fields) == 4:
                    name = plain(fields[1])
                    if name in ports:
                        raise ValueError
                    ports[name] = (plain(fields[3]), fields[2])
                    if fields[3]:
                        nets.setdefault(plain(fields[3]), []).append(("PIN", name))
                elif fields[0] == "inst" and len(fields) == 8:
                    name = plain(fields[1])
                    if name in components or fields[5] not in ORIENTS or fields[7] not in ("0", "1"):
                        raise ValueError
                    components[name] = Component(fields[2], fields[6], int(fields[3]), int(fields[4]), fields[5],
                                                 fields[7] == "1")
                elif fields[0] == "net" and len(fields) == 4:
                    name = plain(fields[1])
                    if name in net_flags or fields[2] not in ("0", "1"):
                        raise ValueError
                    net_flags[name] = fields[2] == "1"
                    nets.setdefault(name, [])
                elif fields[0] == "pin" and len(fields) == 4:
                    nets.setdefault(plain(fields[3]), []).append((plain(fields[1]), fields[2]))
                    pins += 1
                elif fields[0] == "end" and len(fields) == 5:
                    totals = tuple(int(field) for field in fields[1:])
                else:
                    raise ValueError
            except ValueError:
                errors.append(f"line {number}: {line.strip()[:80]}")
    if errors:
        raise Failure(f"{path}: {len(errors)} lines unread, {'; '.join(errors[:3])}")
    if dbu is None:
        raise Failure(f"{path}: no dbu line")
    if totals is None:
        raise Failure(f"{path}: cut short, no end line")
    read = (len(ports), len(components), len(net_flags), pins)
    if read != totals:
        raise Failure(f"{path}: read {read[0]} ports, {read[1]} instances, {read[2]} nets and {read[3]} pins, "
                      f"the end line gives {' '.join(map(str, totals))}")
    unknown = [net for net in nets if net not in net_flags and not any(inst == "PIN" for inst, _ in nets[net])]
    if unknown:
        raise Failure(f"{path}: pins on nets without a net line: {', '.join(unknown[:3])}")
    unplaced = sorted(name for name, component in components.items() if component.status in UNPLACED_STATUSES)
    return State(dbu, components, ports, nets, net_flags, unplaced)


Record = namedtuple("Record", "dbu groups cells versions errors")


def read_record(path):
    dbu = None
    groups = {}
    cells = {}
    versions = {}
    errors = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields == [""]:
                continue
            try:
                if fields[0] == "dbu" and len(fields) == 2:
                    dbu = int(fields[1])
                elif fields[0] == "group" and len(fields) == 5:
                    if not re.fullmatch(r"g\d{3}", fields[1]) or fields[2] not in GROUP_KINDS:
                        raise ValueError
                    groups[fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
                elif fields[0] in ("cell", "version") and len(fields) == 7:
                    name = plain(fields[1])
                    if fields[6] not in ORIENTS:
                        raise ValueError
                    entry = (fields[2], fields[3], int(fields[4]), int(fields[5]), fields[6])
                    if name in cells or name in versions:
                        raise ValueError
                    if fields[0] == "cell":
                        match = SPARE_NAME.match(name)
                        if match is None or match.group(1) != fields[3]:
                            raise ValueError
                        cells[name] = entry
                    else:
                        if not re.fullmatch(r"version[0-7]", fields[3]):
                            raise ValueError
                        versions[name] = entry
                else:
                    raise ValueError
            except ValueError:
                errors.append(f"line {number}: {line.strip()[:80]}")
    return Record(dbu, groups, cells, versions, errors)


def read_used(path):
    """The ECO's record of used spares: instance and function text of each 'used' line."""
    used = {}
    errors = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = text.split("\t")
            name = plain(fields[1]) if len(fields) > 1 else ""
            function = "\t".join(fields[2:]).strip()
            if fields[0] != "used" or len(fields) < 3 or not name or not function or name in used:
                errors.append(f"line {number}: {text.strip()[:80]}")
                continue
            used[name] = function
    return used, errors


def faults_text(faults):
    if not faults:
        return ""
    return f"; {len(faults)} fault{'s' if len(faults) > 1 else ''}: {'; '.join(faults[:4])}"


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, ok, item, text):
        print(f"{'ok' if ok else 'FAIL':<4} {item:<22} {text}")
        self.failures += not ok

    @staticmethod
    def figure(text):
        print(f"     {text}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--state", required=True, help="table of the database from scripts/spare_state.tcl")
    parser.add_argument("--record", required=True, help="spares.tsv of the placement step")
    parser.add_argument("--used", help="the ECO's record of used spares, 'used <instance> <function>' a line")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, for the flip-flops")
    parser.add_argument("--version", default="0x01", help="version byte that the pairs must give")
    parser.add_argument("--used-clock", default="hclk", help="clock port that a used spare flop must be clocked from")
    parser.add_argument("--cell-reach", type=float, default=20.0, help="um from any cell to a group centre")
    parser.add_argument("--flop-reach", type=float, default=30.0, help="um from any register to a spare flop")
    parser.add_argument("--area-share", type=float, default=2.0, help="spare area in percent of the cell area")
    args = parser.parse_args()

    report = Report()
    try:
        expected = int(args.version, 0)
        macros = read_lef(args.lef)
        # Flip-flops are the cells with an ff group in the Liberty files.
        flops = {name for name, cell in units.read_liberty(args.lib).items() if cell.flop}
        state = read_state(args.state)
        record = read_record(args.record)
        used, used_errors = read_used(args.used) if args.used else ({}, [])
    except (OSError, ValueError, EOFError, Failure) as error:
        report.item(False, "inputs", str(error))
        print("CHECK FAIL: 1 items")
        return 1
    try:
        check(report, args, expected, macros, flops, state, record, used, used_errors)
    except Exception as error:
        report.item(False, "internal", f"the check stopped: {type(error).__name__}: {error}")
    print(f"CHECK FAIL: {report.failures} items" if report.failures else "CHECK PASS")
    return 1 if report.failures else 0


def check(report, args, expected, macros, flops, state, record, used, used_errors):
    dbu, components, ports, nets = state.dbu, state.components, state.ports, state.nets

    # Inputs
    unknown = sorted({component.master for component in components.values() if component.master not in macros})
    report.item(not state.unplaced and not unknown, "inputs",
                f"{len(components):,} instances, {len(state.net_flags):,} signal nets, {len(macros):,} LEF macros, "
                f"{len(flops):,} flop masters; {len(state.unplaced)} instances unplaced"
                + (f" ({', '.join(state.unplaced[:3])})" if state.unplaced else "")
                + (f"; masters without LEF: {', '.join(unknown[:5])}" if unknown else ""))
    report.item(not record.errors and record.dbu == dbu and bool(record.groups), "record",
                f"{len(record.groups)} groups, {len(record.cells)} cells, {len(record.versions)} version cells; "
                f"dbu {record.dbu} against the database's {dbu}"
                + (f"; unread: {'; '.join(record.errors[:3])}" if record.errors else ""))

    pins_of = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst != "PIN":
                pins_of.setdefault(inst, {})[pin] = net

    def outline(name):
        component = components[name]
        macro = macros[component.master]
        width, height = round(macro.width * dbu), round(macro.height * dbu)
        if component.orient in TURNED:
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height

    def centre(name):
        x1, y1, x2, y2 = outline(name)
        return (x1 + x2) / 2 / dbu, (y1 + y2) / 2 / dbu

    def loads(net, own):
        return [pin for pin in nets.get(net, ()) if pin != own]

    def is_output(inst, pin):
        if inst == "PIN":
            return ports.get(pin, ("", ""))[1] == "INPUT"
        return inst in components and pin in macros[components[inst].master].outputs

    def drivers(net):
        return [(inst, pin) for inst, pin in nets.get(net, ()) if is_output(inst, pin)]

    def receivers(net):
        return [(inst, pin) for inst, pin in nets.get(net, ()) if not is_output(inst, pin)]

    spares = {name for name in components if SPARE_NAME.match(name)}
    spare_group = {name: SPARE_NAME.match(name).group(1) for name in spares}
    spare_kind = {name: SPARE_NAME.match(name).group(2) for name in spares}
    version_cells = {VERSION_CELL.format(bit=bit, side=side) for bit in range(VERSION_BITS) for side in ("high", "low")}
    known = [name for name in components if components[name].master in macros]
    standard = [name for name in known if macros[components[name].master].cls.startswith("CORE")
                and not EXCLUDED_MASTERS.match(components[name].master)]

    # Used spares named in the ECO's record
    used_faults = [f"unread {error}" for error in used_errors]
    for name in used:
        if name not in components:
            used_faults.append(f"{name} does not exist")
        elif name not in spares or name not in record.cells:
            used_faults.append(f"{name} is no recorded spare")
        elif spare_kind[name] in TIE_OUTPUTS:
            used_faults.append(f"{name} is a tie cell")
    used_spares = {name for name in used if name in spares and spare_kind[name] not in TIE_OUTPUTS}
    unused = spares - used_spares
    design = [name for name in standard if name not in unused]
    if args.used:
        report.item(not used_faults, "used_record",
                    f"{len(used)} used spares named, {len(used_spares)} of them spare gates, flops or clock gates"
                    + faults_text(used_faults))

    # Counts
    groups = sorted(set(spare_group.values()) | set(record.groups))
    report.figure(f"spare cells {len(spares)}, groups {len(groups)}: "
                  + ", ".join(f"{kind} {sum(1 for group in groups if record.groups.get(group, ('',))[0] == kind)}"
                              for kind in GROUP_KINDS))
    report.figure("by kind: " + ", ".join(f"{kind} {count}"
                                          for kind, count in sorted(Counter(spare_kind.values()).items())))
    report.figure("by master: " + ", ".join(f"{master} {count}" for master, count in
                                            sorted(Counter(components[name].master for name in spares).items())))
    report.figure(f"unused {len(unused)} by kind: " + ", ".join(
        f"{kind} {count}" for kind, count in sorted(Counter(spare_kind[name] for name in unused).items())))
    wrong = []
    for group in groups:
        present = {spare_kind[name]: components[name].master for name in spares if spare_group[name] == group}
        for kind, master in KINDS.items():
            if present.get(kind) != master + KIND_SUFFIX:
                wrong.append(f"{group} {kind} {present.get(kind, 'missing')}")
        wrong += [f"{group} {kind} not a spare kind" for kind in present if kind not in KINDS]
    report.item(not wrong and bool(groups), "group_contents",
                f"{len(groups)} groups of {len(KINDS)} cells each" + (f"; {len(wrong)} off: {', '.join(wrong[:4])}"
                                                                        if wrong else ""))

    # Area
    def area(names):
        return sum(macros[components[name].master].width * macros[components[name].master].height for name in names)
    spare_area = area(spares)
    cell_area = area(standard)
    version_area = area(name for name in version_cells if name in components)
    share = 100 * spare_area / cell_area if cell_area else math.inf
    report.item(share <= args.area_share, "area_share",
                f"spares {spare_area:.2f} um2 of {cell_area:.2f} um2 standard cells = {share:.3f}% "
                f"(at most {args.area_share:g}%)")
    report.figure(f"version pairs {version_area:.2f} um2, counted as design cells")

    # Placement against the record
    faults = []
    for name, (master, group, x, y, orient) in sorted(record.cells.items()) + sorted(record.versions.items()):
        component = components.get(name)
        if component is None:
            faults.append(f"{name} missing")
            continue
        found = (component.x, component.y)
        if component.master != master:
            faults.append(f"{name} is {component.master}, recorded {master}")
        if found != (x, y) or component.orient != orient:
            faults.append(f"{name} at {found[0]} {found[1]} {component.orient}, recorded {x} {y} {orient}")
        if component.status != PLACED_STATUS:
            faults.append(f"{name} is {component.status}")
    faults += [f"{name} not in the record" for name in sorted(spares - set(record.cells))]
    faults += [f"{name} is no spare name" for name in sorted(components)
               if name.startswith("spare_") and name not in spares]
    report.item(not faults and bool(record.cells), "placement",
                f"{len(record.cells)} spare and {len(record.versions)} version cells against the record "
                f"(master, location, orientation, {PLACED_STATUS})" + faults_text(faults))
    missing_versions = sorted(version_cells - set(record.versions))
    report.item(not missing_versions, "version_record",
                f"{len(version_cells) - len(missing_versions)} of {len(version_cells)} version cells recorded"
                + (f"; missing {', '.join(missing_versions[:3])}" if missing_versions else ""))

    # dont_touch
    faults = []
    for name in sorted(unused):
        wanted = DONT_TOUCH.get(spare_kind[name])
        if wanted is not None and components[name].dont_touch != wanted:
            faults.append(f"{name} {'lacks' if wanted else 'carries'} dont_touch")
    tie_nets = [f"spare_{group}_{side}" for group in groups for side in ("low", "high")]
    faults += [f"net {net} lacks dont_touch" for net in tie_nets if net in state.net_flags
               and not state.net_flags[net]]
    version_nets = set()
    for name in sorted(version_cells & set(components)):
        if not components[name].dont_touch:
            faults.append(f"{name} lacks dont_touch")
        version_nets.update(pins_of.get(name, {}).values())
    faults += [f"net {net} lacks dont_touch" for net in sorted(version_nets) if not state.net_flags.get(net)]
    gates = [name for name in unused if DONT_TOUCH.get(spare_kind[name])]
    report.item(not faults, "dont_touch",
                f"{len(gates)} unused gates and tie cells with dont_touch, "
                f"{sum(1 for name in unused if spare_kind[name] in FLOP_KINDS)} unused flops and "
                f"{sum(1 for name in unused if spare_kind[name] == 'icg')} unused clock gates without, "
                f"{len(tie_nets)} tie nets and {len(version_cells)} version cells with {len(version_nets)} nets "
                f"with it" + faults_text(faults))

    # Ties and pins of the unused spares
    tie_faults = []
    input_faults = []
    output_faults = []
    flop_faults = []
    for group in groups:
        for kind, (pin, side) in TIE_OUTPUTS.items():
            net = f"spare_{group}_{side}"
            tie = f"spare_{group}_{kind}"
            if net not in nets:
                tie_faults.append(f"{net} missing")
                continue
            sources = [(inst, name) for inst, name in nets[net]
                       if inst == "PIN" or (inst in components and name in macros[components[inst].master].outputs)]
            if sources != [(tie, pin)]:
                tie_faults.append(f"{net} driven by {' '.join(map('/'.join, sources)) or 'nothing'}")
            strays = [inst for inst, _ in nets[net] if spare_group.get(inst) != group]
            if strays:
                tie_faults.append(f"{net} reaches {', '.join(strays[:3])}")
    for name in sorted(unused):
        group, kind = spare_group[name], spare_kind[name]
        macro = macros[components[name].master]
        connected = pins_of.get(name, {})
        own = {f"spare_{group}_low", f"spare_{group}_high"}
        for pin in sorted(macro.inputs):
            net = connected.get(pin)
            if net not in own:
                input_faults.append(f"{name}/{pin} on {net or 'no net'}")
            if pin in LOW_INPUTS.get(kind, ()) and net != f"spare_{group}_low":
                fault = f"{name}/{pin} on {net or 'no net'}"
                if components[name].master in flops:
                    flop_faults.append(fault)
                elif net in own:
                    input_faults.append(fault)
        if kind in TIE_OUTPUTS:
            continue
        for pin in sorted(macro.outputs):
            net = connected.get(pin)
            if net is not None and loads(net, (name, pin)):
                count = len(loads(net, (name, pin)))
                fault = f"{name}/{pin} drives {net} ({count} pin{'s' if count > 1 else ''})"
                (flop_faults if components[name].master in flops else output_faults).append(fault)
    report.item(not tie_faults and bool(groups), "tie_nets",
                f"{2 * len(groups)} nets driven by their own group's tie cell alone and reaching its spares only"
                + faults_text(tie_faults))
    report.item(not input_faults, "spare_inputs",
                "every unused spare input on its group's low or high net, the clock gate's on the low net"
                + faults_text(input_faults))
    report.item(not output_faults, "spare_outputs",
                "no unused gate or clock gate output with a load"
                + faults_text(output_faults))
    unused_flops = [name for name in unused if components[name].master in flops]
    report.item(not flop_faults and (bool(unused_flops) or bool(used_spares)), "spare_flops",
                f"{len(unused_flops)} unused flops with CLK, D, SE and SI on the low net and no load on their outputs"
                + faults_text(flop_faults))

    # Used spares
    def tie_net(net):
        match = re.fullmatch(r"spare_(g\d{3})_(low|high)", net or "")
        return match.group(1) if match else None

    def design_loads(name):
        """Pins of design cells and output ports that a used spare's outputs reach, through other used spares."""
        found = []
        seen = {name}
        todo = [name]
        while todo:
            inst = todo.pop(0)
            for pin in macros[components[inst].master].outputs:
                net = pins_of.get(inst, {}).get(pin)
                for load, load_pin in receivers(net) if net else ():
                    if load == "PIN" or load not in spares:
                        found.append(f"{load}/{load_pin}")
                    elif load in used_spares and load not in seen:
                        seen.add(load)
                        todo.append(load)
        return found

    def trace_back(net, through_gates):
        """Source of a net through buffers and inverters (and clock gates), with the count of inversions."""
        seen = set()
        inversions = 0
        while net and net not in seen:
            seen.add(net)
            sources = drivers(net)
            if len(sources) != 1:
                return Source(None, None, f"{net} with {len(sources)} drivers"), inversions
            inst, pin = sources[0]
            if inst == "PIN":
                return Source(inst, pin, f"port {pin}"), inversions
            master = components[inst].master
            if BUFFER.match(master):
                inversions += bool(INVERTER.match(master))
                net = pins_of.get(inst, {}).get("A")
            elif through_gates and CLOCK_GATE.match(master):
                net = pins_of.get(inst, {}).get("CLK")
            else:
                return Source(inst, pin, f"{inst}/{pin} ({master})"), inversions
        return Source(None, None, f"a loop or an open input at {net or 'no net'}"), inversions

    def scan_successors(net):
        """Scan inputs of flops and scan output ports that a net reaches through buffers and inverters."""
        found = []
        seen = set()
        todo = [net]
        while todo:
            net = todo.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            for inst, pin in receivers(net):
                if inst == "PIN":
                    if SCAN_OUT.match(pin):
                        found.append(f"port {pin}")
                elif pin == "SI" and components[inst].master in flops:
                    found.append(f"{inst}/SI")
                elif BUFFER.match(components[inst].master) and pin == "A":
                    todo.extend(pins_of.get(inst, {}).get(out) for out in macros[components[inst].master].outputs)
        return found

    gate_faults = []
    used_flop_faults = []
    for name in sorted(used_spares):
        group, kind = spare_group[name], spare_kind[name]
        macro = macros[components[name].master]
        connected = pins_of.get(name, {})
        faults = used_flop_faults if kind in FLOP_KINDS else gate_faults
        notes = []
        tied = []
        for pin in sorted(macro.inputs):
            net = connected.get(pin)
            if net is None:
                faults.append(f"{name}/{pin} on no net")
            elif tie_net(net) == group:
                tied.append(pin)
            elif tie_net(net):
                faults.append(f"{name}/{pin} on another group's tie net {net}")
            elif not drivers(net):
                faults.append(f"{name}/{pin} on {net}, which has no driver")
        if len(tied) == len(macro.inputs):
            faults.append(f"{name} still fully tied")
            continue
        reached = design_loads(name)
        for pin in sorted(macro.outputs):
            net = connected.get(pin)
            if net and len(drivers(net)) != 1:
                faults.append(f"{name}/{pin} on {net} with {len(drivers(net))} drivers")
        if not reached:
            faults.append(f"{name} output reaches no design logic")
        if kind in FLOP_KINDS:
            if tied:
                faults.append(f"{name}/{','.join(tied)} on its tie net")
            source, _ = trace_back(connected.get("CLK"), True)
            if source[:2] != ("PIN", args.used_clock):
                faults.append(f"{name}/CLK traced to {source.text}, not port {args.used_clock}")
            source, inversions = trace_back(connected.get("SE"), False)
            if source[:2] != ("PIN", SCAN_ENABLE) or inversions % 2:
                faults.append(f"{name}/SE traced to {source.text} through {inversions} inversions")
            source, _ = trace_back(connected.get("SI"), False)
            feeds = scan_successors(connected.get("QN"))
            if source.inst == "PIN":
                on_chain = bool(SCAN_IN.match(source.pin))
            else:
                on_chain = source.inst is not None and components[source.inst].master in flops and source.pin == "QN"
            if not on_chain:
                faults.append(f"{name}/SI traced to {source.text}, not a flop's QN or a scan_in port")
            if not feeds:
                faults.append(f"{name}/QN feeds no scan input or scan_out port")
            notes.append(f"SI from {source.text}, QN to {', '.join(feeds[:2]) or 'no scan input'}")
        else:
            if len(tied) > 1:
                faults.append(f"{name}/{','.join(tied)} on its tie nets, more than one input")
            elif tied:
                notes.append(f"{tied[0]} kept on {connected[tied[0]]}")
            if kind == "icg":
                source, _ = trace_back(connected.get("CLK"), True)
                if source[:2] != ("PIN", args.used_clock):
                    faults.append(f"{name}/CLK traced to {source.text}, not port {args.used_clock}")
        if kind in FLOP_KINDS or kind == "icg":
            notes.append(f"CLK on {connected.get('CLK')}")
        if DONT_TOUCH.get(kind):
            notes.append(f"dont_touch {'kept' if components[name].dont_touch else 'lifted'}")
        else:
            notes.append("with dont_touch" if components[name].dont_touch else "without dont_touch")
        report.figure(f"used {name} ({used[name]}): reaches {len(reached)} design pins "
                      f"({', '.join(reached[:2])}{', ...' if len(reached) > 2 else ''}); " + "; ".join(notes))
    if args.used:
        used_gates = [name for name in used_spares if spare_kind[name] not in FLOP_KINDS]
        report.item(not gate_faults, "used_gates",
                    f"{len(used_gates)} used gates and clock gates with every input on a net (one may stay on its "
                    f"tie net) and a load in the design" + faults_text(gate_faults))
        report.item(not used_flop_faults, "used_flops",
                    f"{len(used_spares) - len(used_gates)} used flops clocked from {args.used_clock}, on a scan "
                    f"path and with a load in the design" + faults_text(used_flop_faults))

    # Units of the design's cells, inferred through the nets as for the cell table
    port_nets = {net: port for port, (net, direction) in ports.items()}
    instances = {name: components[name].master for name in design}
    instances.update({name: component.master for name, component in components.items()
                      if component.master in macros and macros[component.master].cls.startswith("BLOCK")})
    library = {master: units.LibraryCell(macro.width * macro.height,
                                         {re.sub(r"\[\d+\]$", "", pin) for pin in macro.outputs},
                                         master in flops)
               for master, macro in macros.items()}
    connections = {name: [(re.sub(r"\[\d+\]$", "", pin), [port_nets.get(net, net)])
                          for pin, net in pins_of.get(name, {}).items()] for name in instances}
    output_bits = {port for port, (net, direction) in ports.items() if direction == "OUTPUT"}
    input_bits = {port for port, (net, direction) in ports.items() if direction == "INPUT"}
    unit_of, _ = units.assign_units(units.Netlist(instances, connections, output_bits, input_bits), library)

    # Distances, to the groups that keep an unused gate or flop and to the unused flops
    group_cells = {}
    for name in spares:
        group_cells.setdefault(spare_group[name], []).append(outline(name))
    centres = {}
    for group, boxes in group_cells.items():
        centres[group] = ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2 / dbu,
                          (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2 / dbu)
    offsets = [math.hypot(point[0] - record.groups[group][1], point[1] - record.groups[group][2])
               for group, point in centres.items() if group in record.groups]
    report.figure(f"recorded group centres within {max(offsets, default=0):.3f} um of their cells' bounding boxes")
    open_groups = {spare_group[name] for name in unused if spare_kind[name] not in TIE_OUTPUTS}
    centres = {group: point for group, point in centres.items() if group in open_groups}
    report.figure(f"groups with an unused gate or flop {len(centres)} of {len(groups)}")
    flop_centres = {name: centre(name) for name in unused_flops}
    register_centres = {group: point for group, point in centres.items()
                        if record.groups.get(group, ("",))[0] == "registers"}

    def reach(item, names, noun, targets, limit):
        points = list(targets.items())
        if not points or not names:
            report.item(False, item, f"nothing to measure: {len(names)} {noun}, {len(points)} targets")
            return
        measured = []
        for name in names:
            x, y = centre(name)
            distance, target = min((math.hypot(x - tx, y - ty), target) for target, (tx, ty) in points)
            measured.append((distance, name, x, y, target))
        measured.sort(reverse=True)
        beyond = sum(1 for entry in measured if entry[0] > limit) if limit else 0
        report.item(beyond == 0 if limit else True, item,
                    f"worst {measured[0][0]:.2f} um over {len(measured):,} {noun}"
                    + (f", {beyond} beyond {limit:g} um" if limit else ""))
        for distance, name, x, y, target in measured[:5]:
            report.figure(f"{distance:7.2f} um  {name}  {unit_of.get(name) or units.unit_of_name(name)}  "
                          f"({x:.2f}, {y:.2f})  to {target}")
        by_unit = {}
        for distance, name, x, y, target in measured:
            key = unit_of.get(name) or units.unit_of_name(name) or "other"
            worst, count, over = by_unit.get(key, (0.0, 0, 0))
            by_unit[key] = (max(worst, distance), count + 1, over + (limit is not None and distance > limit))
        for unit in units.UNITS:
            if unit.key in by_unit:
                worst, count, over = by_unit[unit.key]
                report.figure(f"  {unit.label:<26} {count:7,} cells  worst {worst:6.2f} um"
                              + (f"  {over} beyond" if limit else ""))

    reach("cell_reach", design, "cells", centres, args.cell_reach)
    registers = [name for name in design if components[name].master in flops]
    reach("flop_reach", registers, "registers", flop_centres, args.flop_reach)
    block = [name for name in design if (unit_of.get(name) or units.unit_of_name(name)) == "registers"]
    reach("registers_group", block, "cells of the register block", register_centres, None)

    # Version pairs
    pair_faults = []
    byte = 0
    for bit in range(VERSION_BITS):
        high, low = (VERSION_CELL.format(bit=bit, side=side) for side in ("high", "low"))
        if high not in components or low not in components:
            pair_faults.append(f"bit {bit} lacks a cell")
            continue
        left, right = sorted((high, low), key=lambda name: components[name].x)
        if (components[high].y != components[low].y or components[high].orient != components[low].orient
                or outline(left)[2] != components[right].x):
            pair_faults.append(f"bit {bit} not abutting in one row")
        loaded = [pin for name, pin in ((high, "H"), (low, "L"))
                  if pins_of.get(name, {}).get(pin) and loads(pins_of[name][pin], (name, pin))]
        if len(loaded) != 1:
            pair_faults.append(f"bit {bit} has loads on {len(loaded)} outputs")
            continue
        byte |= (loaded[0] == "H") << bit
    report.item(not pair_faults, "version_pairs",
                f"{VERSION_BITS} pairs abutting in one row, each bit's net on one output"
                + faults_text(pair_faults))
    report.item(not pair_faults and byte == expected, "version_byte",
                f"0x{byte:02x} from the wiring, 0x{expected:02x} expected")


if __name__ == "__main__":
    sys.exit(main())

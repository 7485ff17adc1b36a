#!/usr/bin/env python3
"""Spare cell groups and version pairs of a placed or routed DEF, held to their record and the spare cell targets."""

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
# Inputs that must sit on the low net whatever the gate's choice
LOW_INPUTS = {"dff0": {"CLK", "D", "SE", "SI"}, "dff1": {"CLK", "D", "SE", "SI"}, "icg": {"CLK", "ENA", "SE"}}
EXCLUDED_MASTERS = re.compile(r"(FILLER|DECAP|TAPCELL)")
SPARE_NAME = re.compile(r"spare_(g\d{3})_(\w+)$")
VERSION_BITS = 8
VERSION_CELL = "u_ahb_regs.g_version[{bit}].u_pair.u_tie_{side}"

# The record gives odb's orientations, the DEF its own
ODB_ORIENT = {"R0": "N", "R180": "S", "R90": "W", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}

Macro = namedtuple("Macro", "cls width height inputs outputs")
Component = namedtuple("Component", "master status x y orient")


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


def read_def(path):
    """Units, components, port directions and the pins of every net."""
    dbu = None
    components = {}
    ports = {}
    nets = {}
    unparsed = []
    place_pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER|FIRM)\s+"
                               r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", re.S)
    name_pattern = re.compile(r"-\s+(\S+)\s+(\S+)")
    pin_pattern = re.compile(r"-\s+(\S+).*?\+\s+NET\s+(\S+)(?:.*?\+\s+DIRECTION\s+(\w+))?", re.S)
    connection_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    section = None
    declared = {}
    ended = set()
    statement = ""
    net_text = None
    with open(path) as stream:
        for line in stream:
            if section == "NETS":
                text = line.lstrip()
                if net_text is None:
                    if text.startswith("- "):
                        net_text = text
                    elif text.startswith("END NETS"):
                        section = None
                        ended.add("NETS")
                        continue
                    else:
                        continue
                else:
                    net_text += text
                cut = re.search(r"(^|\s)[+;]", net_text)
                if cut is None:
                    continue
                words = net_text.split(None, 2)
                net = plain(words[1])
                nets[net] = [(plain(inst), plain(pin))
                             for inst, pin in connection_pattern.findall(net_text[:cut.start()])]
                net_text = None
                continue
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    dbu = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) > 1:
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[:2] == ["END", "DESIGN"]:
                    ended.add("DESIGN")
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                ended.add(section)
                section = None
                continue
            statement += line
            if ";" not in line:
                continue
            if section == "COMPONENTS":
                match = place_pattern.search(statement)
                if match:
                    components[plain(match.group(1))] = Component(match.group(2), match.group(3), int(match.group(4)),
                                                                  int(match.group(5)), match.group(6))
                else:
                    match = name_pattern.search(statement)
                    unparsed.append(plain(match.group(1)) if match else statement.strip()[:60])
            elif section == "PINS":
                match = pin_pattern.search(statement)
                if match:
                    ports[plain(match.group(1))] = (plain(match.group(2)), match.group(3) or "")
            statement = ""
    if dbu is None:
        raise Failure(f"{path}: no UNITS line")
    missing = {"COMPONENTS", "PINS", "NETS", "DESIGN"} - ended
    if missing:
        raise Failure(f"{path}: cut short, no END of {', '.join(sorted(missing))}")
    read = {"COMPONENTS": len(components) + len(unparsed), "PINS": len(ports), "NETS": len(nets)}
    short = [f"{section} {read[section]} of {count}" for section, count in declared.items() if read[section] != count]
    if short:
        raise Failure(f"{path}: read {', '.join(short)}")
    return dbu, components, ports, nets, unparsed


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
                    orient = ODB_ORIENT[fields[6]] if fields[6] in ODB_ORIENT else fields[6]
                    if orient not in ODB_ORIENT.values():
                        raise ValueError
                    entry = (fields[2], fields[3], int(fields[4]), int(fields[5]), orient)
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
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF")
    parser.add_argument("--record", required=True, help="spares.tsv of the placement step")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF files")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files, for the flip-flops")
    parser.add_argument("--version", default="0x01", help="version byte that the pairs must give")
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
        dbu, components, ports, nets, unparsed = read_def(args.def_file)
        record = read_record(args.record)
    except (OSError, ValueError, EOFError, Failure) as error:
        report.item(False, "inputs", str(error))
        print("CHECK FAIL: 1 items")
        return 1
    try:
        check(report, args, expected, macros, flops, dbu, components, ports, nets, unparsed, record)
    except Exception as error:
        report.item(False, "internal", f"the check stopped: {type(error).__name__}: {error}")
    print(f"CHECK FAIL: {report.failures} items" if report.failures else "CHECK PASS")
    return 1 if report.failures else 0


def check(report, args, expected, macros, flops, dbu, components, ports, nets, unparsed, record):
    # Inputs
    unknown = sorted({component.master for component in components.values() if component.master not in macros})
    report.item(not unparsed and not unknown, "inputs",
                f"{len(components):,} components, {len(nets):,} nets, {len(macros):,} LEF macros, "
                f"{len(flops):,} flop masters; {len(unparsed)} components unplaced or unread"
                + (f" ({', '.join(unparsed[:3])})" if unparsed else "")
                + (f"; masters without LEF: {', '.join(unknown[:5])}" if unknown else ""))
    report.item(not record.errors and record.dbu == dbu and bool(record.groups), "record",
                f"{len(record.groups)} groups, {len(record.cells)} cells, {len(record.versions)} version cells; "
                f"dbu {record.dbu} against the DEF's {dbu}"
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
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return component.x, component.y, component.x + width, component.y + height

    def centre(name):
        x1, y1, x2, y2 = outline(name)
        return (x1 + x2) / 2 / dbu, (y1 + y2) / 2 / dbu

    def loads(net, own):
        return [pin for pin in nets.get(net, ()) if pin != own]

    spares = {name for name in components if SPARE_NAME.match(name)}
    spare_group = {name: SPARE_NAME.match(name).group(1) for name in spares}
    spare_kind = {name: SPARE_NAME.match(name).group(2) for name in spares}
    version_cells = {VERSION_CELL.format(bit=bit, side=side) for bit in range(VERSION_BITS) for side in ("high", "low")}
    known = [name for name in components if components[name].master in macros]
    standard = [name for name in known if macros[components[name].master].cls.startswith("CORE")
                and not EXCLUDED_MASTERS.match(components[name].master)]
    design = [name for name in standard if name not in spares]

    # Counts
    groups = sorted(set(spare_group.values()) | set(record.groups))
    report.figure(f"spare cells {len(spares)}, groups {len(groups)}: "
                  + ", ".join(f"{kind} {sum(1 for group in groups if record.groups.get(group, ('',))[0] == kind)}"
                              for kind in GROUP_KINDS))
    report.figure("by kind: " + ", ".join(f"{kind} {count}"
                                          for kind, count in sorted(Counter(spare_kind.values()).items())))
    report.figure("by master: " + ", ".join(f"{master} {count}" for master, count in
                                            sorted(Counter(components[name].master for name in spares).items())))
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
        if component.status != "FIXED":
            faults.append(f"{name} is {component.status}")
    faults += [f"{name} not in the record" for name in sorted(spares - set(record.cells))]
    faults += [f"{name} is no spare name" for name in sorted(components)
               if name.startswith("spare_") and name not in spares]
    # DEF writes the LOCKED and FIRM states of odb both as FIXED.
    report.item(not faults and bool(record.cells), "placement",
                f"{len(record.cells)} spare and {len(record.versions)} version cells against the record "
                f"(master, location, orientation, FIXED)" + faults_text(faults))
    missing_versions = sorted(version_cells - set(record.versions))
    report.item(not missing_versions, "version_record",
                f"{len(version_cells) - len(missing_versions)} of {len(version_cells)} version cells recorded"
                + (f"; missing {', '.join(missing_versions[:3])}" if missing_versions else ""))

    # Ties and pins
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
            drivers = [(inst, name) for inst, name in nets[net]
                       if inst == "PIN" or (inst in components and name in macros[components[inst].master].outputs)]
            if drivers != [(tie, pin)]:
                tie_faults.append(f"{net} driven by {' '.join(map('/'.join, drivers)) or 'nothing'}")
            strays = [inst for inst, _ in nets[net] if spare_group.get(inst) != group]
            if strays:
                tie_faults.append(f"{net} reaches {', '.join(strays[:3])}")
    for name in sorted(spares):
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
                "every spare input on its group's low or high net, the clock gate's on the low net"
                + faults_text(input_faults))
    report.item(not output_faults, "spare_outputs",
                "no gate or clock gate output with a load"
                + faults_text(output_faults))
    spare_flops = [name for name in spares if components[name].master in flops]
    report.item(not flop_faults and bool(spare_flops), "spare_flops",
                f"{len(spare_flops)} flops with CLK, D, SE and SI on the low net and no load on their outputs"
                + faults_text(flop_faults))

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

    # Distances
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
    flop_centres = {name: centre(name) for name in spare_flops}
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

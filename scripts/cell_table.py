#!/usr/bin/env python3
"""Cells, flip-flops and area per unit of a netlist, or of a placed DEF with its netlist, as an RST table."""

import argparse
import sys
from collections import Counter

import units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the cells and macros")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files, for cells that have no Liberty view")
    parser.add_argument("--def", dest="def_file", help="placed DEF whose components are counted")
    parser.add_argument("netlist", help="flat Verilog netlist")
    args = parser.parse_args()

    library = units.read_liberty(args.lib)
    outlines = units.read_lef(args.lef)
    netlist = units.read_netlist(args.netlist)
    unit_of, shared = units.assign_units(netlist, library)

    # Instances to count: the netlist's, or every placed component of the DEF
    if args.def_file:
        design = units.read_def(args.def_file)
        counted = {}
        for component in design.components:
            key = unit_of.get(component.name) or units.unit_of_name(component.name, component.master)
            if key is None:
                sys.exit(f"cell_table: {component.name} ({component.master}) is in no unit")
            counted[component.name] = (component.master, key)
        missing = set(netlist.instances) - set(counted)
        if missing:
            sys.exit(f"cell_table: {len(missing)} netlist instances are not placed, such as {sorted(missing)[0]}")
    else:
        counted = {name: (master, unit_of[name]) for name, master in netlist.instances.items()}

    cells = Counter()
    flops = Counter()
    area = Counter()
    for name, (master, key) in counted.items():
        if master in library:
            cell_area = library[master].area
            flops[key] += library[master].flop
        elif master in outlines:
            cell_area = outlines[master].area
        else:
            sys.exit(f"cell_table: no Liberty or LEF view of {master}")
        cells[key] += 1
        area[key] += cell_area

    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 40 20 20 20")
    print()
    for heading in ("Unit", "Cells", "Flip-flops", "Area (um2)"):
        print(f"   {'*' if heading == 'Unit' else ' '} - {heading}")
    # Taps and fill after a subtotal of the rest, where the DEF has them
    physical = [key for key in ("taps", "fill") if cells[key]]
    logic = [unit.key for unit in units.UNITS if cells[unit.key] and unit.key not in physical]
    rows = [(units.UNITS[units.UNIT_INDEX[key]].label, [key]) for key in logic]
    if physical:
        rows.append(("Total without taps and fill", logic))
        rows += [(units.UNITS[units.UNIT_INDEX[key]].label, [key]) for key in physical]
    rows.append(("Total placed" if physical else "Total", logic + physical))
    for label, keys in rows:
        print(f"   * - {label}")
        print(f"     - {sum(cells[key] for key in keys):,}")
        print(f"     - {sum(flops[key] for key in keys):,}")
        print(f"     - {sum(area[key] for key in keys):,.1f}")
    print()
    inferred = sum(1 for name in counted if units.unit_of_name(name, counted[name][0]) is None)
    print(f"units taken from the connections: {inferred:,} cells, {shared:,} of them by a vote of their loads")
    for pattern, count in sorted(units.unknown_names(counted).items()):
        print(f"named by no rule, counted by connections: {pattern} ({count})")


if __name__ == "__main__":
    main()

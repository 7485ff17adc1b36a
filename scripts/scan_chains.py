#!/usr/bin/env python3
"""Scan chains of a placed netlist, traced from scan_in to scan_out, with each chain's length and inversion."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
OTHER_STATE = re.compile(r"^(DFF|DHL|DLL|SDF|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^ICG")
SPARE_FLOP = re.compile(r"^spare_.*_dff")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    masters = {}
    pins = {}
    loads = defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.strip()
        masters[name] = master
        pins[name] = {}
        for pin, net in CONNECTION.findall(body):
            net = net.strip()
            pins[name][pin] = net
            loads[net].append((name, pin))
    return masters, pins, loads


def clock_root(net, masters, pins, drivers):
    while net in drivers:
        name = drivers[net]
        net = pins[name]["CLK" if GATE.match(masters[name]) else "A"]
    return net


def next_stop(net, masters, pins, loads):
    """Scan inputs and scan_out ports that a net reaches through buffers and inverters, each with its inversions"""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), inversions))
        for name, pin in loads[net]:
            master = masters[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inversions))
            elif BUFFER.match(master) and pin == "A":
                pending.append((pins[name]["Y"], inversions))
            elif INVERTER.match(master) and pin == "A":
                pending.append((pins[name]["Y"], inversions + 1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("include", help="SystemVerilog include with the chain table")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--used", help="an ECO's record of the spares that it took into the design")
    options = parser.parse_args()

    used = set()
    if options.used:
        for line in open(options.used):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "used" and len(fields) >= 2:
                used.add(fields[1])
            elif line.strip() and not line.startswith("#"):
                raise SystemExit(f"scan_chains: unread line in {options.used}: {line.strip()}")
        if not used:
            raise SystemExit(f"scan_chains: {options.used} names no used spare")

    masters, pins, loads = read_netlist(options.netlist)
    drivers = {}
    for name, master in masters.items():
        if BUFFER.match(master) or INVERTER.match(master):
            drivers[pins[name].get("Y")] = name
        elif GATE.match(master):
            drivers[pins[name].get("GCLK")] = name

    # Unused spare flops stay off the chains by design, so they are counted apart
    spare_flops = {name for name, master in masters.items()
                   if SPARE_FLOP.match(name) and OTHER_STATE.match(master) and name not in used}
    scan_flops = {name for name, master in masters.items()
                  if SCAN_FLOP.match(master) and name not in spare_flops}
    other_state = sorted(name for name, master in masters.items()
                         if OTHER_STATE.match(master) and name not in scan_flops and name not in spare_flops)

    # Trace each chain
    lengths = []
    inverted = []
    chained = set()
    spares_chained = set()
    problems = 0
    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'scan_out':>9}  clock")
    for chain in range(options.chains):
        net = f"scan_in[{chain}]"
        flops = []
        inverters = 0
        clocks = set()
        status = ""
        while True:
            stops = next_stop(net, masters, pins, loads)
            if len(stops) != 1:
                where = flops[-1] if flops else net
                status = f"{'ends' if not stops else 'forks'} after {where}"
                break
            kind, target, inversions = stops[0]
            inverters += inversions
            if kind == "port":
                if target != chain:
                    status = f"reaches scan_out[{target}]"
                break
            if target in chained:
                status = f"meets {target} a second time"
                break
            if target in spare_flops:
                spares_chained.add(target)
                status = f"passes spare flop {target}"
                break
            chained.add(target)
            flops.append(target)
            clocks.add(clock_root(pins[target]["CLK"], masters, pins, drivers))
            net = pins[target]["QN"] if "QN" in pins[target] else ""
        parity = (len(flops) + inverters) % 2
        if status:
            problems += 1
            print(f"{chain:>5} broken: {status}")
            lengths.append(0)
            inverted.append(0)
        else:
            polarity = "inverted" if parity else "true"
            print(f"{chain:>5} {len(flops):>6} {inverters:>9} {polarity:>9}  {' '.join(sorted(clocks))}")
            lengths.append(len(flops))
            inverted.append(parity)

    unchained = sorted(scan_flops - chained) + other_state
    for name in unchained[:10]:
        print(f"not on a chain: {name} ({masters[name]})")
    print(f"{len(chained)} of {len(scan_flops) + len(other_state)} flip-flops on {options.chains} chains, "
          f"{len(unchained)} not on a chain, {problems} chains broken")
    print(f"{len(spare_flops)} spare flops left out of the count above, {len(spares_chained)} of them on a chain")

    with open(options.include, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from {options.netlist}; do not edit\n")
        handle.write(f"localparam int CHAINS = {options.chains};\n")
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{', '.join(map(str, inverted))}}};\n")
        handle.write(f"localparam int UNCHAINED_FLOPS = {len(unchained)};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

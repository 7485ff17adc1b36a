#!/usr/bin/env python3
"""Slack per clock and the worst paths of a sign-off run, as reStructuredText tables."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
ROWS = ("pix_clk", "hclk", "max delay")
WORST_COUNT = 10

# Slacks of the sign-off report and of the stage session may differ by rounding only.
MATCH_TOLERANCE_NS = 0.0005

# Limiting class of a path, tried in this order:
#   SRAM arc     a pin of the SRAM macro is on the data path
#   clock        the clock skew against the check is more than a third of the slack that ideal clocks would give
#   wire         the wire delays are more than half of the data path delay
#   logic depth  otherwise
SRAM_CELL = re.compile(r"^fakeram")
CLOCK_SHARE = 1 / 3
WIRE_SHARE = 1 / 2


class ReportError(Exception):
    pass


def fail(message):
    raise ReportError(message)


# Sign-off report: sta.tsv

def read_facts(path):
    if not path.is_file():
        fail(f"{path}: missing")
    facts = {"slack": [], "sink": {}, "worst": {}}
    ended = False
    with path.open() as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            where = f"{path}:{number}"
            if ended:
                fail(f"{where}: a line after the end mark")
            if kind == "slack":
                if len(fields) != 7 or fields[1] not in ("max", "min"):
                    fail(f"{where}: slack line with {len(fields)} fields")
                facts["slack"].append({
                    "side": fields[1],
                    "port": fields[3] == "1",
                    "slack": number_of(fields[4], where),
                    "end": fields[5],
                    "start": fields[6],
                })
            elif kind == "sink":
                if len(fields) != 4:
                    fail(f"{where}: sink line with {len(fields)} fields")
                facts["sink"][instance_of(fields[2])] = fields[1]
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    fail(f"{where}: worst line with {len(fields)} fields")
                facts["worst"][fields[1]] = number_of(fields[2], where)
            elif kind == "end":
                ended = True
    if not ended:
        fail(f"{path}: no end mark, the file is cut short")
    for side in ("max", "min"):
        if side not in facts["worst"]:
            fail(f"{path}: no worst {side} slack")
        if not any(row["side"] == side for row in facts["slack"]):
            fail(f"{path}: no {side} slack of any endpoint")
    return facts


def number_of(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


# Sign-off report: effective.sdc

def sdc_commands(path):
    if not path.is_file():
        fail(f"{path}: missing")
    text = path.read_text().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def objects(command, option, kind):
    match = re.search(rf"{option} \[get_{kind} \{{([^}}]*)\}}\]", command)
    return match.group(1).split() if match else []


def read_constraints(path):
    constraints = {"port_clock": {}, "max_delay_ports": set(), "max_delay_pairs": set()}
    for command in sdc_commands(path):
        if command.startswith(("set_input_delay", "set_output_delay")):
            clocks = objects(command, "-clock", "clocks")
            ports = re.findall(r"\[get_ports \{([^}]*)\}\]\s*$", command)
            if len(clocks) != 1 or len(ports) != 1:
                fail(f"{path}: port delay without one clock and one port: {command}")
            for port in ports[0].split():
                constraints["port_clock"][port] = clocks[0]
        elif command.startswith("set_max_delay"):
            sources = objects(command, "-from", "clocks")
            targets = objects(command, "-to", "clocks")
            ports = objects(command, "-from", "ports")
            if sources and targets:
                constraints["max_delay_pairs"].update((a, b) for a in sources for b in targets)
            elif ports and not targets:
                constraints["max_delay_ports"].update(ports)
            else:
                fail(f"{path}: a max delay of a form that the tables do not group: {command}")
    return constraints


# Stage session: clocks at SRAM and clock-gate pins

def read_gate_clocks(path):
    if not path.is_file():
        fail(f"{path}: missing")
    clocks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2:
            fail(f"{path}:{number}: expected a pin and a clock")
        clocks.setdefault(instance_of(fields[0]), set()).add(fields[1])
    for instance, names in clocks.items():
        if len(names) != 1:
            fail(f"{path}: {instance} is reached by {sorted(names)}")
    return {instance: names.pop() for instance, names in clocks.items()}


# Clock of a pin, and the table row of an endpoint

def pin_clock(pin, is_port, facts, constraints, gate_clocks):
    if is_port:
        return constraints["port_clock"].get(pin)
    instance = instance_of(pin)
    return facts["sink"].get(instance) or gate_clocks.get(instance)


def row_of(entry, facts, constraints, gate_clocks):
    start_is_port = "/" not in entry["start"]
    capture = pin_clock(entry["end"], entry["port"], facts, constraints, gate_clocks)
    launch = pin_clock(entry["start"], start_is_port, facts, constraints, gate_clocks)
    if capture is None:
        fail(f"no capture clock for endpoint {entry['end']}")
    if launch is None:
        fail(f"no launch clock for startpoint {entry['start']}")
    if start_is_port and entry["start"] in constraints["max_delay_ports"]:
        return "max delay"
    if (launch, capture) in constraints["max_delay_pairs"]:
        return "max delay"
    if launch != capture:
        fail(f"{entry['start']} ({launch}) to {entry['end']} ({capture}) crosses clocks without a max delay")
    return capture


def clock_slacks(folder, gate_clocks):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"{report}: missing")
    figures = json.loads(report.read_text()).get("figures", {})
    table = []
    for mode in MODES:
        for corner in CORNERS:
            timing = folder / "timing" / mode / corner
            facts = read_facts(timing / "sta.tsv")
            constraints = read_constraints(timing / "effective.sdc")
            groups = {(row, side): [] for row in ROWS for side in ("max", "min")}
            for entry in facts["slack"]:
                groups[(row_of(entry, facts, constraints, gate_clocks), entry["side"])].append(entry["slack"])

            # The groups must hold the report's own worst slacks.
            for side, word in (("max", "setup"), ("min", "hold")):
                worst = min(min(groups[(row, side)], default=math.inf) for row in ROWS)
                stated = figures.get(f"{word}_slack_{mode}_{corner}_ns")
                if stated is None:
                    fail(f"{report}: no {word}_slack_{mode}_{corner}_ns")
                for name, value in (("sta.tsv", facts["worst"][side]), ("report.json", stated)):
                    if abs(worst - value) > 1e-6:
                        fail(f"{mode} {corner} {word}: worst endpoint {worst:.6f} ns, {name} gives {value:.6f} ns")

            for row in ROWS:
                cells = [mode, corner, row]
                for side in ("max", "min"):
                    slacks = groups[(row, side)]
                    if not slacks:
                        cells += ["none", "none", "0"]
                        continue
                    total = round(sum(s for s in slacks if s < 0) * 1000, 1) + 0.0
                    cells += [ps(min(slacks)), f"{total:,.1f}", f"{len(slacks):,}"]
                table.append(cells)
    return table


def ps(ns):
    value = round(ns * 1000, 1)
    return f"{value + 0.0:+,.1f}"


# Stage session: full path reports

PATH_LINE = re.compile(
    r"^\s*(?:(?P<fanout>\d+)\s+(?P<cap>[-\d.]+)\s+)?(?P<slew>[-\d.]+)\s+(?P<delay>[-\d.]+)\s+(?P<time>[-\d.]+)\s+"
    r"(?P<edge>[v^])\s+(?P<pin>\S+)\s+\((?P<cell>[^)]+)\)\s*$")
TIME_LINE = re.compile(r"^\s*(?P<delay>[-\d.]+)\s+(?P<time>[-\d.]+)\s+(?:[v^]\s+)?(?P<label>[a-z].*)$")


def read_paths(path):
    if not path.is_file():
        fail(f"{path}: missing")
    blocks = re.split(r"\n(?=Startpoint: )", path.read_text())
    paths = [parse_path(block, path) for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        fail(f"{path}: no path")
    return paths


def parse_path(block, path):
    header = re.search(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^Path Group: (.+?)$", block, re.S | re.M)
    slack = re.search(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    if not header or not slack:
        fail(f"{path}: a path without start, end, group or slack")
    start, end, group = header.groups()
    arrival_text, _, required_text = block.partition("data arrival time")
    if not required_text:
        fail(f"{path}: path to {end} has no data arrival time")
    arrival = [line for line in map(path_line, arrival_text.splitlines()) if line]
    required = [line for line in map(path_line, required_text.splitlines()) if line]

    start_port = re.search(r"^Startpoint: \S+ \(input port", block, re.M) is not None
    end_port = re.search(r"^Endpoint: \S+ \(output port", block, re.M) is not None

    # Launch point: the register's clock pin, or the edge that the input delay counts from
    first = next((i for i, line in enumerate(arrival) if line.get("pin") and
                  (line["pin"] == start if start_port else instance_of(line["pin"]) == start)), None)
    if first is None:
        fail(f"{path}: the path to {end} never reaches its startpoint {start}")
    if start_port:
        external = [i for i, line in enumerate(arrival[:first]) if line.get("label") == "input external delay"]
        if not external:
            fail(f"{path}: the path from port {start} has no input external delay")
        launch_time = arrival[external[-1]]["time"]
        launch_latency = launch_time - arrival[external[-1]]["delay"] - edge_time(arrival)
        data = arrival[first:]
    else:
        launch_time = arrival[first]["time"]
        launch_latency = launch_time - edge_time(arrival)
        data = arrival[first + 1:]
    pins = [line for line in data if line.get("pin")]
    last = pins[-1]["pin"] if pins else ""
    if (last if end_port else instance_of(last)) != end:
        fail(f"{path}: the data path of {end} ends elsewhere")

    # Capture point: the endpoint register's clock pin, or the edge that the output delay counts from
    crpr = sum(line["delay"] for line in required if line.get("label") == "clock reconvergence pessimism")
    if end_port:
        external = [i for i, line in enumerate(required) if line.get("label") == "output external delay"]
        if not external:
            fail(f"{path}: the path to port {end} has no output external delay")
        capture_latency = required[external[0]]["time"] - required[external[0]]["delay"] - edge_time(required)
    else:
        marks = [i for i, line in enumerate(required) if line.get("pin") and instance_of(line["pin"]) == end]
        capture_latency = required[marks[0]]["time"] - edge_time(required) if marks else None
    if "path delay" in group:
        launch_latency = capture_latency = crpr = 0.0
    if capture_latency is None:
        fail(f"{path}: the path to {end} has no capture clock pin")

    data_delay = pins[-1]["time"] - launch_time
    wire = sum(line["delay"] for line in pins if line.get("fanout") is None)
    stages = sum(1 for line in pins if line.get("fanout") is not None)
    sram = any(SRAM_CELL.match(line["cell"]) for line in [arrival[first]] + pins if line.get("cell"))
    return {
        "start": start, "end": end, "group": group, "slack": float(slack.group(1)),
        "data": data_delay, "wire": wire, "stages": stages, "sram": sram,
        "launch": launch_latency, "capture": capture_latency, "crpr": crpr,
    }


def path_line(text):
    match = PATH_LINE.match(text)
    if match:
        line = match.groupdict()
        return {
            "fanout": line["fanout"], "delay": float(line["delay"]), "time": float(line["time"]),
            "pin": line["pin"], "cell": line["cell"],
        }
    match = TIME_LINE.match(text)
    if match:
        return {"delay": float(match["delay"]), "time": float(match["time"]), "label": match["label"].strip()}
    return None


def edge_time(lines):
    for line in lines:
        if re.match(r"clock \S+ \((rise|fall) edge\)", line.get("label", "")):
            return line["time"]
    return 0.0


def classify(path, side):
    # Skew against the check: a late launch hurts setup, a late capture hurts hold.
    toward = path["capture"] + path["crpr"] - path["launch"]
    against = -toward if side == "max" else toward
    ideal = path["slack"] + against
    if path["sram"]:
        verdict = "SRAM arc"
    elif against > 0 and against > CLOCK_SHARE * ideal:
        verdict = "clock"
    elif path["wire"] > WIRE_SHARE * path["data"]:
        verdict = "wire"
    else:
        verdict = "logic depth"
    return verdict, against


def worst_paths(folder, mode, corner, side, stage_report):
    facts = read_facts(folder / "timing" / mode / corner / "sta.tsv")
    entries = sorted((e for e in facts["slack"] if e["side"] == side), key=lambda e: (e["slack"], e["end"]))
    detail = {}
    for path in read_paths(stage_report):
        detail.setdefault((path["start"], path["end"]), path)
    table = []
    for rank, entry in enumerate(entries[:WORST_COUNT], 1):
        start = entry["start"] if "/" not in entry["start"] else instance_of(entry["start"])
        end = entry["end"] if entry["port"] else instance_of(entry["end"])
        path = detail.get((start, end))
        if path is None:
            fail(f"{stage_report}: no path from {start} to {end}, which sta.tsv ranks {rank}")
        if abs(path["slack"] - entry["slack"]) > MATCH_TOLERANCE_NS:
            fail(f"{stage_report}: {start} to {end} has slack {path['slack']:.4f} ns, sta.tsv {entry['slack']:.4f} ns")
        verdict, against = classify(path, side)
        table.append([
            str(rank), entry["start"], entry["end"], ps(entry["slack"]), str(path["stages"]),
            ps(path["data"]).lstrip("+"), f"{ps(path['wire']).lstrip('+')} ({100 * path['wire'] / path['data']:.0f}%)",
            ps(against), verdict,
        ])
    return table


# Output

def list_table(title, header, rows):
    for row in rows:
        if len(row) != len(header) or not all(row):
            fail(f"{title}: a row with an empty or missing cell: {row}")
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = cell.replace("*", r"\*").replace("_", r"\_") if index else cell
            lines.append(("   * - " if index == 0 else "     - ") + text)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="output folder of a sign-off run")
    parser.add_argument("paths", type=Path, help="folder of the stage session (scripts/worst_paths.tcl)")
    args = parser.parse_args()
    try:
        clocks = read_gate_clocks(args.paths / "clocks_SS.tsv")
        if read_gate_clocks(args.paths / "clocks_FF.tsv") != clocks:
            fail("the stage sessions at SS and FF put the SRAMs and clock gates on different clocks")
        slacks = clock_slacks(args.signoff, clocks)
        setup = worst_paths(args.signoff, "func", "SS", "max", args.paths / "max_SS.rpt")
        hold = worst_paths(args.signoff, "func", "FF", "min", args.paths / "min_FF.rpt")
    except ReportError as error:
        print(f"timing_tables: {error}", file=sys.stderr)
        return 1

    path_header = ["#", "Startpoint", "Endpoint", "Slack (ps)", "Stages", "Data path (ps)", "Wire (ps)",
                   "Skew against (ps)", "Limit"]
    print(list_table(
        "Worst slack and total negative slack by capture clock (ps)",
        ["Mode", "Corner", "Paths", "Setup WNS", "Setup TNS", "Setup endpoints", "Hold WNS", "Hold TNS",
         "Hold endpoints"], slacks))
    print(list_table("Ten worst setup paths, func at SS", path_header, setup))
    print(list_table("Ten worst hold paths, func at FF", path_header, hold))
    print(f"Sources: slacks and endpoints from timing/<mode>/<corner>/sta.tsv of {args.signoff}, checked against "
          "report.json; clocks of register pins from the same sta.tsv, of ports from effective.sdc, of SRAM and "
          f"clock-gate pins from {args.paths}/clocks_SS.tsv; stages, data path, wire and skew from "
          f"{args.paths}/max_SS.rpt and min_FF.rpt.")
    return 0


if __name__ == "__main__":
    sys.exit(main())

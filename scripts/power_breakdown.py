#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from collections import defaultdict


class Failure(Exception):
    pass


# CELL CLASSES

CLASSES = [
    "flip-flops",
    "clock gates",
    "clock tree",
    "hold buffers",
    "repair buffers",
    "memories",
    "other logic",
    "fill/tap/antenna/tie",
]

FILL_PATTERN = re.compile(r"^sg13g2_(fill|decap|antenna|tie)")
LATCH_PATTERN = re.compile(r"^sg13g2_dl[hl]")
BUFFER_PATTERN = re.compile(r"^sg13g2_(buf|inv)_")
HOLD_PATTERN = re.compile(r"^sg13g2_dlygate")
OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
MEMORY_CLOCK_PINS = {"A_CLK", "B_CLK"}


def base_class(cell, partitions):
    if cell in partitions:
        return "partitions"
    if FILL_PATTERN.match(cell):
        return "fill/tap/antenna/tie"
    if cell.startswith("RM_IHPSG13_"):
        return "memories"
    if cell.startswith("sg13g2_") and "lgcp" in cell:
        return "clock gates"
    if cell.startswith("sg13g2_") and ("df" in cell or LATCH_PATTERN.match(cell)):
        return "flip-flops"
    if HOLD_PATTERN.match(cell):
        return "hold buffers"
    if BUFFER_PATTERN.match(cell):
        return "buffer"
    if cell.startswith("sg13g2_"):
        return "other logic"
    return None


def unit_of(instance):
    if "." in instance:
        return instance.split(".", 1)[0]
    if instance.startswith("spare_"):
        return "spares"
    return "level"


def name_origin(instance):
    if "." in instance:
        return "RTL hierarchy"
    if instance.startswith("spare_"):
        return "spare"
    if instance.startswith("_"):
        return "synthesis (_N_)"
    return re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", instance).group(0) + "*"


def register_group(instance):
    name = instance.split("$", 1)[0]
    path, dot, leaf = name.rpartition(".")
    leaf = re.sub(r"(\[\d+\])+$", "", leaf)
    return path + dot + leaf


# INPUT FILES

def require(path):
    if not os.path.isfile(path):
        raise Failure(f"missing file {path}")
    return path


def read_report(path):
    with open(require(path)) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure(f"{path}: not JSON ({error})")
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path}: no figures table")
    needed = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
              "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [key for key in needed if not isinstance(figures.get(key), (int, float))]
    if missing:
        raise Failure(f"{path}: figures lack {', '.join(missing)}")
    power_check = report.get("checks", {}).get("power")
    if not isinstance(power_check, dict):
        raise Failure(f"{path}: no checks.power section")
    return report


def read_instances(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    with open(require(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in columns if column not in header]
        if missing:
            raise Failure(f"{path}: header lacks column {', '.join(missing)}")
        index = {column: header.index(column) for column in columns}
        for number, line in enumerate(handle, start=2):
            if not line.endswith("\n"):
                raise Failure(f"{path}:{number}: last line is cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
            try:
                power = {column: float(fields[index[column]]) for column in columns[2:]}
            except ValueError:
                raise Failure(f"{path}:{number}: power field is not a number")
            name = fields[index["instance"]]
            if name in rows:
                raise Failure(f"{path}:{number}: instance {name} listed twice")
            rows[name] = {"cell": fields[index["cell"]], **power}
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


ACTIVITY_LINE = re.compile(
    r'^set "::so::activity\((?P<pin>.+)\)" \{(?P<rate>[-+0-9.eE]+) (?P<duty>[-+0-9.eE]+)\}$')


def read_activity(path):
    activity = {}
    with open(require(path)) as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            if "::so::activity(" not in line or not line.lstrip().startswith("set "):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Failure(f"{path}:{number}: cannot parse activity line: {line[:120]}")
            try:
                rate, duty = float(match["rate"]), float(match["duty"])
            except ValueError:
                raise Failure(f"{path}:{number}: activity value is not a number")
            activity[re.sub(r"\\(.)", r"\1", match["pin"])] = (rate, duty)
    if not activity:
        raise Failure(f"{path}: no activity lines")
    return activity


# NETLIST

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    with open(require(path)) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    if not re.search(r"^\s*module\s", text, re.M):
        raise Failure(f"{path}: no module")
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        raise Failure(f"{path}: expected one flat module")

    inputs = set()
    outputs = set()
    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = re.sub(r"^endmodule\b", "", statement.strip()).strip()
        if not statement or statement.startswith(("module", "wire", "inout")):
            continue
        if statement.startswith(("input", "output")):
            declaration = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
            ports = inputs if declaration.group(1) == "input" else outputs
            for port in declaration.group(5).split(","):
                port = net_name(port)
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{port}[{bit}]")
                else:
                    ports.add(port)
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                raise Failure(f"{path}: cannot parse {statement[:120]}")
            aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: cannot parse statement {statement[:120]}")
        cell, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)", body):
            pins[pin] = connection.strip()
        if name in instances:
            raise Failure(f"{path}: instance {name} declared twice")
        instances[name] = {"cell": cell, "pins": pins}
    if not instances:
        raise Failure(f"{path}: no instances")

    drivers = {}
    uses = defaultdict(int)
    for name, instance in instances.items():
        for pin, connection in instance["pins"].items():
            if not connection:
                continue
            if connection.startswith("{"):
                for part in connection.strip("{}").split(","):
                    uses[net_name(part)] += 1
                continue
            uses[net_name(connection)] += 1
            if instance["cell"].startswith("sg13g2_") and pin in OUTPUT_PINS:
                drivers[net_name(connection)] = (name, pin)
    for port in outputs:
        uses[port] += 1
    for target, source in aliases.items():
        uses[target] += 1
        uses[source] += 1
    return inputs, instances, drivers, aliases, uses


# CLOCK TRACE

class ClockTrace:
    """Walks a clock net back through buffers and gates to the port that drives it."""

    def __init__(self, inputs, instances, drivers, aliases):
        self.inputs = inputs
        self.instances = instances
        self.drivers = drivers
        self.aliases = aliases
        self.memo = {}
        self.clock_nets = set()

    def peek(self, net):
        # Root port of a net through buffers alone, without marking it as a clock net
        seen = set()
        while net not in seen:
            seen.add(net)
            net = self.aliases.get(net, net)
            if net in self.inputs:
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell = self.instances[driver[0]]["cell"]
            if not BUFFER_PATTERN.match(cell) or "A" not in self.instances[driver[0]]["pins"]:
                return None
            net = net_name(self.instances[driver[0]]["pins"]["A"])
        return None

    def trace(self, net):
        # Result is (root port or None, buffers on the way, nearest clock gate, cell that stopped the walk)
        if net in self.memo:
            return self.memo[net]
        seen = set()
        path = []
        gate = None
        current = net
        result = None
        while result is None:
            if current in seen:
                raise Failure(f"clock net {net} loops at {current}")
            seen.add(current)
            if current in self.aliases:
                current = self.aliases[current]
                continue
            if current in self.inputs:
                result = (current, path, gate, None)
                break
            driver = self.drivers.get(current)
            if driver is None:
                result = (None, path, gate, f"net {current} has no driver")
                break
            name, pin = driver
            cell = self.instances[name]["cell"]
            pins = self.instances[name]["pins"]
            if "lgcp" in cell and pin == "GCLK":
                if gate is None:
                    gate = name
                current = net_name(pins.get("CLK", ""))
            elif (BUFFER_PATTERN.match(cell) or HOLD_PATTERN.match(cell)) and "A" in pins:
                path.append(name)
                current = net_name(pins["A"])
            else:
                result = (None, path, gate, f"{cell} {name}")
        self.memo[net] = result
        if result[0] is not None:
            self.clock_nets |= seen
        return result


# TABLES

def mw(watts):
    return watts * 1e3


def format_mw(value):
    return f"{value:.3f}"


def rst_table(headers, rows, align=None):
    cells = [[str(value) for value in row] for row in rows]
    for row in cells:
        if not row[0]:
            row[0] = ".."
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) if cells else len(headers[column])
              for column in range(len(headers))]
    align = align or ["<"] + [">"] * (len(headers) - 1)
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(f"{value:{align[column]}{widths[column]}}" for column, value in enumerate(values)).rstrip()

    out = [rule, line(headers), rule]
    out += [line(row) for row in cells]
    out.append(rule)
    return "\n".join(out)


def heading(text, mark):
    return f"{text}\n{mark * len(text)}\n"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "n/a"


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, cell class, clock gate and register group.")
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--title", required=True)
    parser.add_argument("--top-units", type=int, default=20, help="register groups in the largest contributors")
    arguments = parser.parse_args()

    report = read_report(os.path.join(arguments.run, "report.json"))
    rows = read_instances(os.path.join(arguments.run, "power", "instances.tsv"))
    activity = read_activity(os.path.join(arguments.run, "activity", "activity.tcl"))
    inputs, instances, drivers, aliases, uses = read_netlist(arguments.netlist)
    figures = report["figures"]
    notes = report["checks"]["power"].get("notes", [])

    # Partitions from the note
    partitions = {}
    for note in notes:
        match = re.match(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            partitions[match.group(1)] = float(match.group(2))

    # Netlist against instances.tsv
    only_netlist = sorted(set(instances) - set(rows))
    only_table = sorted(set(rows) - set(instances))
    if only_netlist or only_table:
        raise Failure(f"instances.tsv and the netlist differ: {len(only_netlist)} instances only in the netlist "
                      f"(e.g. {only_netlist[:3]}), {len(only_table)} only in instances.tsv (e.g. {only_table[:3]})")
    for name, row in rows.items():
        if instances[name]["cell"] != row["cell"]:
            raise Failure(f"{name} is {instances[name]['cell']} in the netlist and {row['cell']} in instances.tsv")

    base = {}
    unclassed = []
    for name, row in rows.items():
        base[name] = base_class(row["cell"], partitions)
        if base[name] is None:
            unclassed.append(f"{name} ({row['cell']})")
    if unclassed:
        raise Failure(f"{len(unclassed)} instances have no cell class, e.g. {unclassed[:5]}")

    # Clock sinks
    trace = ClockTrace(inputs, instances, drivers, aliases)
    sinks = []
    for name, instance in instances.items():
        kind = base[name]
        pins = instance["pins"]
        if kind in ("flip-flops", "clock gates"):
            names = ("GATE", "GATE_N") if LATCH_PATTERN.match(instance["cell"]) else ("CLK",)
            clock_pins = [pin for pin in names if pin in pins]
            if len(clock_pins) != 1 or not pins[clock_pins[0]]:
                raise Failure(f"{name} ({instance['cell']}) has no connected clock pin")
            sinks.append((name, clock_pins[0]))
        elif kind == "memories":
            sinks += [(name, pin) for pin in MEMORY_CLOCK_PINS if pins.get(pin)]

    # A partition pin is a clock pin when it is fed from a port that clocks this level's own sinks.
    clock_roots = {trace.trace(net_name(instances[name]["pins"][pin]))[0] for name, pin in sinks} - {None}
    for name, instance in instances.items():
        if base[name] != "partitions":
            continue
        for pin, connection in instance["pins"].items():
            if connection and not connection.startswith("{") and "'" not in connection:
                if trace.peek(net_name(connection)) in clock_roots:
                    sinks.append((name, pin))

    clock_tree = set()
    hold_on_clock = set()
    sink_trace = {}
    broken = []
    for name, pin in sinks:
        result = trace.trace(net_name(instances[name]["pins"][pin]))
        root, path, gate, stop = result
        if root is None:
            broken.append(f"{name}.{pin} stops at {stop}")
            continue
        sink_trace[name] = result
        for buffer in path:
            if HOLD_PATTERN.match(instances[buffer]["cell"]):
                hold_on_clock.add(buffer)
            else:
                clock_tree.add(buffer)
    if broken:
        raise Failure(f"{len(broken)} clock pins do not reach a clock port, e.g. {broken[:3]}")

    # A buffer on a clock net whose output goes nowhere is a dummy load of the tree.
    dummy_loads = set()
    clock_taps = []
    for name, kind in base.items():
        if kind != "buffer" or name in clock_tree:
            continue
        pins = instances[name]["pins"]
        if net_name(pins.get("A", "")) in trace.clock_nets:
            output = next((pins[pin] for pin in ("X", "Y") if pins.get(pin)), "")
            if not output or uses[net_name(output)] == 1:
                dummy_loads.add(name)
            else:
                clock_taps.append(name)

    cell_class = {}
    for name, kind in base.items():
        if kind == "buffer":
            kind = "clock tree" if name in clock_tree or name in dummy_loads else "repair buffers"
        cell_class[name] = kind
    classes = CLASSES + (["partitions"] if partitions else [])

    def pin_activity(pin):
        if pin not in activity:
            raise Failure(f"no activity for pin {pin}")
        return activity[pin]

    out = [heading(arguments.title, "="), "",
           ".. Generated by scripts/power_breakdown.py (make power-breakdown) from a sign-off run.", ""]
    power_item = next((item["text"] for item in report["checks"]["power"].get("items", [])
                       if item.get("name") == "total"), None)
    if power_item is None:
        raise Failure("report.json: checks.power has no total item")
    out.append(f"Figures are read from the sign-off run ``{arguments.run}`` "
               f"(``{report.get('name', '?')}``, top ``{report.get('top', '?')}``, verdict ``{report.get('verdict', '?')}``) "
               f"and the netlist ``{arguments.netlist}``. "
               f"Sign-off reports {power_item}.\n")
    for note in notes:
        out.append(f"* Sign-off note: {note}.")
    out.append("")

    # 1. Totals and groups
    out.append(heading("Totals and groups", "-"))
    table_sum = {column: sum(row[column] for row in rows.values())
                 for column in ("internal_w", "switching_w", "leakage_w", "total_w")}
    total_rows = [
        ("total", format_mw(figures["power_mw"]), "report.json"),
        ("internal", format_mw(figures["internal_power_mw"]), "report.json"),
        ("switching", format_mw(figures["switching_power_mw"]), "report.json"),
        ("leakage", format_mw(figures["leakage_power_mw"]), "report.json"),
        ("clock group", format_mw(figures["clock_power_mw"]), "report.json"),
        ("sequential group", format_mw(figures["sequential_power_mw"]), "report.json"),
        ("combinational group", format_mw(figures["combinational_power_mw"]), "report.json"),
        ("macro group", format_mw(figures["macro_power_mw"]), "report.json"),
    ]
    group_sum = sum(figures[key] for key in ("clock_power_mw", "sequential_power_mw",
                                              "combinational_power_mw", "macro_power_mw"))
    total_rows.append(("sum of the four groups", format_mw(group_sum), "derived"))
    if partitions:
        for cell, each in sorted(partitions.items()):
            count = sum(1 for row in rows.values() if row["cell"] == cell)
            if count == 0:
                raise Failure(f"the note names {cell}, but instances.tsv holds no {cell}")
            partition_mw = count * each
            total_rows.append((f"partitions ({count} x {cell} at {each} mW)", format_mw(partition_mw), "note"))
        own = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
        total_rows.append(("top's own part (internal, switching and leakage)", format_mw(own), "derived"))
        total_rows.append(("partitions' part (total less the top's own part)",
                           format_mw(figures["power_mw"] - own), "derived"))
        total_rows.append(("top's own macro part (macro group less partitions' part)",
                           format_mw(figures["macro_power_mw"] - (figures["power_mw"] - own)), "derived"))
    total_rows.append(("instances.tsv, internal", format_mw(mw(table_sum["internal_w"])), "instances.tsv"))
    total_rows.append(("instances.tsv, switching", format_mw(mw(table_sum["switching_w"])), "instances.tsv"))
    total_rows.append(("instances.tsv, leakage", format_mw(mw(table_sum["leakage_w"])), "instances.tsv"))
    total_rows.append(("instances.tsv, total", format_mw(mw(table_sum["total_w"])), "instances.tsv"))
    out.append(rst_table(["Figure", "mW", "Source"], total_rows, ["<", ">", "<"]))
    out.append("")

    # 2. Units by class
    units = sorted({unit_of(name) for name in rows}, key=lambda unit: (unit in ("level", "spares"), unit))
    counts = defaultdict(int)
    power = defaultdict(float)
    for name, row in rows.items():
        key = (unit_of(name), cell_class[name])
        counts[key] += 1
        power[key] += row["total_w"]
    out.append(heading("Units by cell class", "-"))
    out.append("Cells of each class in each unit. The clock tree class holds every buffer and inverter "
               "that drives a net reaching the clock pin of a flip-flop, latch, clock gate, memory"
               + (" or partition" if partitions else "") + ", and any dummy load on the tree.\n")
    header = ["Unit"] + classes + ["Total"]
    count_rows = []
    for unit in units:
        values = [counts[(unit, kind)] for kind in classes]
        count_rows.append([unit] + values + [sum(values)])
    totals = [sum(counts[(unit, kind)] for unit in units) for kind in classes]
    count_rows.append(["total"] + totals + [sum(totals)])
    out.append(rst_table(header, count_rows))
    out.append("")
    out.append("Power of each class in each unit, in mW."
               + (" The partition rows of instances.tsv carry no power, because each partition counts"
                  " with its own run (see the totals)." if partitions else "") + "\n")
    power_rows = []
    for unit in units:
        values = [mw(power[(unit, kind)]) for kind in classes]
        power_rows.append([unit] + [format_mw(value) for value in values] + [format_mw(sum(values))])
    totals = [mw(sum(power[(unit, kind)] for unit in units)) for kind in classes]
    power_rows.append(["total"] + [format_mw(value) for value in totals] + [format_mw(sum(totals))])
    out.append(rst_table(header, power_rows))
    out.append("")
    if hold_on_clock:
        out.append(f"Note that {len(hold_on_clock)} hold buffers sit on clock nets. They are counted as hold buffers.\n")
    if clock_taps:
        out.append(f"Note that {len(clock_taps)} buffers take a clock net into logic (e.g. {clock_taps[0]}). "
                   "They are counted as repair buffers.\n")

    # Buffer origin
    origin_count = defaultdict(int)
    origin_power = defaultdict(float)
    for name, kind in cell_class.items():
        if kind in ("clock tree", "hold buffers", "repair buffers"):
            key = (kind, instances[name]["cell"].split("_")[1], name_origin(name))
            origin_count[key] += 1
            origin_power[key] += rows[name]["total_w"]
    out.append("Buffers and inverters by the instance name that synthesis or the layout flow gave them, "
               "to show where the classes by cell and by name differ.\n")
    origin_rows = [[kind, cell, origin, origin_count[(kind, cell, origin)],
                    format_mw(mw(origin_power[(kind, cell, origin)]))]
                   for kind, cell, origin in sorted(origin_count, key=lambda key: (CLASSES.index(key[0]), key[1:]))]
    out.append(rst_table(["Class", "Cell", "Name", "Cells", "mW"], origin_rows, ["<", "<", "<", ">", ">"]))
    out.append("")

    # 3. Flops by clock
    flops = [name for name in rows if cell_class[name] == "flip-flops"]
    clock_rate = {}
    for name in flops:
        root = sink_trace[name][0]
        if root not in clock_rate:
            clock_rate[root] = pin_activity(root)[0]
            if clock_rate[root] <= 0:
                raise Failure(f"clock {root} does not toggle in activity.tcl")
    out.append(heading("Flip-flops by clock", "-"))
    out.append("A flip-flop is gated when a clock gate sits between it and the clock port. Clock frequency is "
               "half the toggle rate of the port in activity.tcl: "
               + ", ".join(f"``{root}`` {rate:.4g}/s ({rate / 2e6:.2f} MHz)" for root, rate in sorted(clock_rate.items()))
               + ".\n")
    by_clock = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in flops:
        root, path, gate, stop = sink_trace[name]
        entry = by_clock[(unit_of(name), root)]
        if gate is None:
            entry[0] += 1
            entry[1] += rows[name]["total_w"]
        else:
            entry[2] += 1
            entry[3] += rows[name]["total_w"]
    clock_rows = []
    grand = [0, 0.0, 0, 0.0]
    for unit in units:
        for root in sorted(clock_rate):
            if (unit, root) not in by_clock:
                continue
            direct, direct_w, gated, gated_w = by_clock[(unit, root)]
            grand = [grand[0] + direct, grand[1] + direct_w, grand[2] + gated, grand[3] + gated_w]
            clock_rows.append([unit, root, direct, format_mw(mw(direct_w)), gated, format_mw(mw(gated_w)),
                               percent(gated, direct + gated), percent(gated_w, direct_w + gated_w)])
    clock_rows.append(["total", "", grand[0], format_mw(mw(grand[1])), grand[2], format_mw(mw(grand[3])),
                       percent(grand[2], grand[0] + grand[2]), percent(grand[3], grand[1] + grand[3])])
    out.append(rst_table(["Unit", "Clock", "Direct", "Direct mW", "Gated", "Gated mW",
                          "Gated % of flops", "Gated % of mW"], clock_rows,
                         ["<", "<", ">", ">", ">", ">", ">", ">"]))
    out.append("")

    # 4. Clock gates
    gates = [name for name in rows if cell_class[name] == "clock gates"]
    behind = defaultdict(list)
    for name in flops:
        gate = sink_trace[name][2]
        if gate is not None:
            behind[gate].append(name)
    out.append(heading("Clock gates", "-"))
    out.append("Open is the duty of the GATE pin. GCLK rate is the toggle rate of GCLK as a share of the "
               "clock port's toggle rate, which is the share of cycles in which the gate passes a pulse.\n")
    gate_rows = []
    for gate in sorted(gates, key=lambda gate: (-len(behind[gate]), gate)):
        root = sink_trace[gate][0]
        root_rate = pin_activity(root)[0]
        enable = pin_activity(f"{gate}.GATE")
        gated_clock = pin_activity(f"{gate}.GCLK")
        gate_rows.append([gate, root, len(behind[gate]), f"{100 * enable[1]:.3f}",
                          f"{100 * gated_clock[0] / root_rate:.3f}",
                          f"{mw(rows[gate]['total_w']):.4f}",
                          f"{mw(sum(rows[flop]['total_w'] for flop in behind[gate])):.4f}"])
    out.append(rst_table(["Gate", "Clock", "Flops", "Open %", "GCLK rate %", "Gate mW", "Flops mW"], gate_rows,
                         ["<", "<", ">", ">", ">", ">", ">"]))
    out.append("")

    # 5. Largest contributors
    groups = defaultdict(list)
    for name in flops:
        groups[register_group(name)].append(name)
    ranked = sorted(groups, key=lambda group: -sum(rows[flop]["total_w"] for flop in groups[group]))
    out.append(heading("Largest register groups", "-"))
    out.append(f"The {min(arguments.top_units, len(ranked))} register groups with the most power, out of "
               f"{len(ranked)}. A group is the flip-flop name without its bit indices and cell suffix. "
               "D rate is the mean toggle rate of the D pins as a share of clock cycles, and Q duty is the mean "
               "duty of the Q pins.\n")
    group_rows = []
    for group in ranked[:arguments.top_units]:
        members = groups[group]
        gated = sum(1 for flop in members if sink_trace[flop][2] is not None)
        gated_text = "yes" if gated == len(members) else "no" if gated == 0 else f"{gated} of {len(members)}"
        d_share = []
        q_duty = []
        for flop in members:
            rate = clock_rate[sink_trace[flop][0]] / 2
            d_share.append(pin_activity(f"{flop}.D")[0] / rate)
            q_duty.append(pin_activity(f"{flop}.Q")[1])
        group_rows.append([group, len(members), format_mw(mw(sum(rows[flop]["total_w"] for flop in members))),
                           gated_text, f"{100 * sum(d_share) / len(d_share):.3f}",
                           f"{sum(q_duty) / len(q_duty):.4f}"])
    out.append(rst_table(["Register group", "Flops", "mW", "Gated", "D rate %", "Q duty"], group_rows,
                         ["<", ">", ">", ">", ">", ">"]))
    out.append("")

    sys.stdout.write("\n".join(out))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        sys.exit(1)

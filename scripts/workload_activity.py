#!/usr/bin/env python3
"""Turn an RTL value-change dump into set_power_activity commands for one level's netlist."""

import argparse
import re
import sys

FLOP_CELL = re.compile(r"sg13g2_(sdfrbpq|sdfrbp|dfrbp|dfrbpq)_\d+$")
GATE_CELL = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MEMORY_PIN = re.compile(r"\.(\w+)\s*\(")
# Memory outputs take the timer's own figure, and the clock comes from the constraints.
MEMORY_SKIPPED = re.compile(r"(DOUT|CLK)$")
INPUT = re.compile(r"^\s*input\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
MATCH_LIMIT = 0.95
# RTL registers go unknown where the design does not care (a popped queue entry), and the
# netlist holds 0 there, so an unknown bit counts as low, for toggles as for duty.
UNKNOWN_AS_LOW = str.maketrans("xXzZ", "0000")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the level")
    parser.add_argument("--scope", required=True, help="the level's instance in the dump, e.g. tga_tb.dut.u_port0")
    parser.add_argument("--clock", default="clk", help="the level's clock port")
    parser.add_argument("--from-ns", type=float, default=0.0, help="start of the counted window")
    parser.add_argument("--output", required=True)
    return parser.parse_args()


# NETLIST
def read_netlist(path):
    text = open(path).read()
    flops, gates, memories = [], [], {}
    for found in INSTANCE.finditer(text):
        cell, name = found.groups()
        name = name[1:] if name.startswith("\\") else name
        if FLOP_CELL.match(cell):
            flops.append(name)
        elif cell == GATE_CELL:
            gates.append(name)
        elif cell.startswith("RM_"):
            connections = text[found.end(): text.find(";", found.end())]
            memories[name] = [pin for pin in MEMORY_PIN.findall(connections) if not MEMORY_SKIPPED.search(pin)]
    header = text[: text.find(");") + 2]
    body = text[len(header):]
    inputs = []
    for msb, lsb, names in INPUT.findall(body[: body.find("wire ")] if "wire " in body else body):
        for port in (word.strip() for word in names.split(",")):
            if msb == "":
                inputs.append(port)
            else:
                step = 1 if int(msb) >= int(lsb) else -1
                inputs.extend(f"{port}[{index}]" for index in range(int(lsb), int(msb) + step, step))
    return flops, gates, memories, inputs


# DUMP
class Signal:
    """One dumped variable: its bits' toggles and high time."""

    def __init__(self, width):
        self.width = width
        self.value = 0
        self.known = 0
        self.toggles = [0] * width
        self.high = [0] * width
        self.rise = [0] * width


def read_dump(path, scope, from_ps_of):
    names = {}
    signals = {}
    stack = []
    timescale_ps = None
    prefix = scope.split(".")
    lines = open(path, "r", errors="replace")

    for line in lines:
        words = line.split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "$timescale":
            text = " ".join(words[1:])
            while "$end" not in text:
                text += " " + next(lines).strip()
            amount = re.match(r"\s*(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            units = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}
            timescale_ps = int(amount.group(1)) * units[amount.group(2)]
        elif keyword == "$scope":
            stack.append(words[2])
        elif keyword == "$upscope":
            stack.pop()
        elif keyword == "$var":
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            if kind == "real" or stack[: len(prefix)] != prefix:
                continue
            path_name = ".".join(stack[len(prefix):] + [name])
            signals.setdefault(code, Signal(width))
            ranged = re.match(r"\[(-?\d+)(?::(-?\d+))?\]$", words[5]) if len(words) > 6 else None
            if ranged and (width > 1 or ranged.group(2) is not None):
                msb = int(ranged.group(1))
                lsb = int(ranged.group(2)) if ranged.group(2) is not None else msb
                step = -1 if msb >= lsb else 1
                for position in range(width):
                    names[f"{path_name}[{lsb - step * position}]"] = (code, position)
            else:
                names[path_name] = (code, 0)
        elif keyword == "$enddefinitions":
            break

    if timescale_ps is None:
        sys.exit("workload_activity: the dump has no timescale")
    from_tick = from_ps_of / timescale_ps

    def commit(signal, value, known, time):
        time = max(time, from_tick)
        old_high = signal.value & signal.known
        new_high = value & known
        changed = old_high ^ new_high
        while changed:
            low = changed & -changed
            bit = low.bit_length() - 1
            if new_high & low:
                signal.rise[bit] = time
            else:
                signal.high[bit] += time - signal.rise[bit]
            changed ^= low
        if time > from_tick:
            flipped = (signal.value ^ value) & signal.known & known
            while flipped:
                low = flipped & -flipped
                signal.toggles[low.bit_length() - 1] += 1
                flipped ^= low
        signal.value, signal.known = value, known

    # A value counts once time moves on, so that steps within one instant make no toggle.
    pending = {}
    now = 0

    def settle(time):
        for code, (value, known) in pending.items():
            commit(signals[code], value, known, time)
        pending.clear()

    for line in lines:
        if not line or line[0] in "$ \n":
            continue
        first = line[0]
        if first == "#":
            time = int(line[1:])
            if time != now:
                settle(now)
                now = time
            continue
        if first in "01xXzZ":
            code = line[1:].strip()
            if code in signals:
                pending[code] = (1 if first == "1" else 0, 1)
            continue
        if first in "bB":
            text, code = line[1:].split()
            if code not in signals:
                continue
            width = signals[code].width
            if len(text) < width:
                fill = text[0] if text[0] in "xXzZ" else "0"
                text = fill * (width - len(text)) + text
            text = text[-width:]
            value = int(text.translate(UNKNOWN_AS_LOW), 2)
            pending[code] = (value, (1 << width) - 1)
    settle(now)
    end = now
    for signal in signals.values():
        high = signal.value & signal.known
        while high:
            low = high & -high
            bit = low.bit_length() - 1
            signal.high[bit] += end - max(signal.rise[bit], from_tick)
            high ^= low
    return names, signals, end - from_tick, timescale_ps / 1000.0


# OUTPUT
def tcl_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    arguments = parse_arguments()
    flops, gates, memories, inputs = read_netlist(arguments.netlist)
    names, signals, window_ticks, tick_ns = read_dump(arguments.vcd, arguments.scope, arguments.from_ns * 1000.0)
    window_ns = window_ticks * tick_ns
    if not flops:
        sys.exit(f"workload_activity: no flops found in {arguments.netlist}")
    if window_ns <= 0:
        sys.exit("workload_activity: the dump holds no time after the window's start")

    def activity(name):
        if name not in names:
            return None
        code, position = names[name]
        signal = signals[code]
        return signal.toggles[position] / window_ns, signal.high[position] / window_ticks

    clock = activity(arguments.clock)
    if clock is None or clock[0] == 0:
        sys.exit(f"workload_activity: the dump has no toggling clock {arguments.clock} under {arguments.scope}")
    clock_period = 2.0 / clock[0]

    lines = [f"# window {window_ns:.3f} ns, clock {arguments.clock} period {clock_period:.4f} ns",
             "set_cmd_units -time ns"]
    matched_flops = 0
    unmatched = []
    lines.append("# FLOPS")
    for instance in flops:
        register = instance.split("$")[0]
        found = activity(register)
        if found is None:
            unmatched.append(instance)
            continue
        matched_flops += 1
        lines.append(f"set_power_activity -pins [get_pins {{{tcl_name(instance)}/Q}}] -density {found[0]:.6g} -duty {min(found[1], 1.0):.6g}")

    matched_gates = 0
    lines.append("# CLOCK GATES")
    for instance in gates:
        wrapper = instance.rsplit(".", 1)[0]
        enable, gated = activity(f"{wrapper}.enable"), activity(f"{wrapper}.gated_clk")
        if enable is None or gated is None:
            unmatched.append(instance)
            continue
        matched_gates += 1
        lines.append(f"set_power_activity -pins [get_pins {{{tcl_name(instance)}/GATE}}] -density {enable[0]:.6g} -duty {min(enable[1], 1.0):.6g}")
        lines.append(f"set_power_activity -pins [get_pins {{{tcl_name(instance)}/GCLK}}] -density {gated[0]:.6g} -duty {min(gated[1], 1.0):.6g}")

    # Memory enables are priced by their duty, which propagation through the logic misses.
    matched_memories = 0
    lines.append("# MEMORY INPUTS")
    for instance, pins in memories.items():
        bits = [name for pin in pins for name in names if name == f"{instance}.{pin}" or name.startswith(f"{instance}.{pin}[")]
        if not bits:
            unmatched.append(instance)
            continue
        matched_memories += 1
        for name in bits:
            found = activity(name)
            pin = instance + "/" + name[len(instance) + 1:]
            lines.append(f"set_power_activity -pins [get_pins {{{tcl_name(pin)}}}] -density {found[0]:.6g} -duty {min(found[1], 1.0):.6g}")

    matched_ports = 0
    lines.append("# INPUT PORTS")
    for port in inputs:
        if port == arguments.clock:
            continue
        found = activity(port)
        if found is None:
            unmatched.append(port)
            continue
        matched_ports += 1
        lines.append(f"set_power_activity -input_ports [get_ports {{{tcl_name(port)}}}] -density {found[0]:.6g} -duty {min(found[1], 1.0):.6g}")

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    share = matched_flops / len(flops)
    print(f"workload_activity: window {window_ns:.1f} ns, clock {arguments.clock} period {clock_period:.4f} ns")
    print(f"workload_activity: flops {matched_flops} of {len(flops)} matched ({100 * share:.1f}%), "
          f"clock gates {matched_gates} of {len(gates)}, memories {matched_memories} of {len(memories)}, input ports {matched_ports} of {len([p for p in inputs if p != arguments.clock])}")
    for name in unmatched[:10]:
        print(f"workload_activity: unmatched {name}")
    if len(unmatched) > 10:
        print(f"workload_activity: {len(unmatched) - 10} more unmatched")
    if share < MATCH_LIMIT:
        sys.exit(f"workload_activity: FAIL: under {100 * MATCH_LIMIT:.0f}% of the flops match the dump")
    if gates and matched_gates < len(gates):
        sys.exit("workload_activity: FAIL: a clock gate has no enable or gated clock in the dump")


if __name__ == "__main__":
    main()

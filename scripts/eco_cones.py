#!/usr/bin/env python3
import argparse
import concurrent.futures
import random
import re
import subprocess
import sys

sys.setrecursionlimit(100000)

WIDTH = 1024
MASK = (1 << WIDTH) - 1


def evaluate(function, values):
    """A Liberty function on bit vectors held as integers."""
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", lambda match: f"values['{match.group(1)}']", expression)
    return eval(expression, {}, {"values": values}) & MASK


def smt_expression(function, operands):
    """A Liberty function as an SMT-LIB term over the operands' symbols."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(not {unary()})"
        if token == "(":
            term = either()
            take()
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return operands[token]

    def both():
        terms = [unary()]
        while peek() == "*":
            take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else "(and " + " ".join(terms) + ")"

    def differ():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        term = terms[0]
        for other in terms[1:]:
            term = f"(xor {term} {other})"
        return term

    def either():
        terms = [differ()]
        while peek() == "+":
            take()
            terms.append(differ())
        return terms[0] if len(terms) == 1 else "(or " + " ".join(terms) + ")"

    return either()


# LIBERTY


def read_liberty(paths):
    """Pin directions of every cell, and which cells are sequential."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"pins": {}, "sequential": False, "buffer": False}
                    cell_depth = depth
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                if cell and re.match(r'\s*(ff|latch|ff_bank|latch_bank)\s*\(', line):
                    cells[cell]["sequential"] = True
                if cell and re.match(r'\s*clock_gating_integrated_cell\s*:', line):
                    cells[cell]["sequential"] = True
                match = re.match(r'\s*function\s*:\s*"([^"]*)"\s*;', line)
                if match and cell and pin:
                    cells[cell].setdefault("functions", {})[pin] = match.group(1)
                    if match.group(1) in ("A", "(A)"):
                        cells[cell]["buffer"] = True
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    cells[cell]["pins"][pin] = match.group(1)
                depth += line.count("{") - line.count("}")
                if cell and cell_depth is not None and depth <= cell_depth:
                    cell = None
                    pin = None

    # Cells with an output that no function gives (clock gates) are cut like registers.
    for cell in cells.values():
        functions = cell.get("functions", {})
        if any(direction == "output" and pin not in functions for pin, direction in cell["pins"].items()):
            cell["sequential"] = True
    return cells


# NETLIST


def read_netlist(path):
    """Instances (master and pin to net) and port directions of a flat netlist."""
    text = open(path).read()
    ports = {}
    for direction, body in re.findall(r"^\s*(input|output|inout)\s+(.*?);", text, re.M):
        body = re.sub(r"\[[^\]]*\]", "", body)
        for name in body.split(","):
            ports[name.strip()] = direction
    buses = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(\S+?)\s*;", text, re.M):
        buses[name] = (direction, int(msb), int(lsb))
    for name, (direction, msb, lsb) in buses.items():
        for bit in range(min(msb, lsb), max(msb, lsb) + 1):
            ports[f"{name}[{bit}]"] = direction
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            net = net.strip()
            if net.startswith("\\"):
                net = net[1:].strip()
            pins[pin] = net
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


class Design:
    def __init__(self, path, cells, ignore=()):
        self.ports, self.instances = read_netlist(path)
        # Spare cells stand apart from the logic: their outputs drive nothing, and a tied
        # spare would otherwise offer its constant output as an equal net.
        self.instances = {name: cell for name, cell in self.instances.items()
                          if not any(name.startswith(prefix) for prefix in ignore)}
        self.cells = cells
        self.driver = {}
        self.unknown = set()
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
        self.memo = {}

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            self.unknown.add(master)
            return None
        return cell["pins"].get(pin)

    def is_leaf(self, master):
        cell = self.cells.get(master)
        return cell is None or cell["sequential"] or master.startswith("RM_IHPSG13")

    def resolve(self, net):
        """The net behind any chain of buffers."""
        while net in self.driver:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if not self.cells.get(master, {}).get("buffer"):
                break
            net = pins["A"]
        return net

    def source(self, net):
        """What drives a net: ('const', v), ('port', name), ('leaf', inst, pin) or ('cell', inst)."""
        net = self.resolve(net)
        if re.fullmatch(r"1'b[01]", net):
            return ("const", net[-1])
        if net in self.driver:
            name, pin = self.driver[net]
            master = self.instances[name][0]
            if self.is_leaf(master):
                return ("leaf", name, pin)
            return ("cell", name)
        if net in self.ports:
            return ("port", net)
        return ("undriven", net)

    def signature(self, net):
        """The net's value on random leaf values, the same for both netlists: a register's
        next state is unchanged where its inputs give the same vector in both."""
        net = self.resolve(net)
        if net in self.memo:
            return self.memo[net]
        source = self.source(net)
        if source[0] == "cell":
            master, pins = self.instances[source[1]]
            output = self.driver[net][1]
            function = self.cells[master]["functions"][output]
            values = {pin: self.signature(pins[pin]) for pin in pins if self.direction(master, pin) == "input"}
            result = evaluate(function, values)
        elif source[0] == "const":
            result = MASK if source[1] == "1" else 0
        else:
            result = random.Random(repr(source)).getrandbits(WIDTH)
        self.memo[net] = result
        return result

    def smt(self, net, prefix, query):
        """Defines the net's cone in the query, down to leaves shared by both netlists."""
        net = self.resolve(net)
        key = (prefix, net)
        if key in query["names"]:
            return query["names"][key]
        source = self.source(net)
        if source[0] == "const":
            return "true" if source[1] == "1" else "false"
        if source[0] != "cell":
            leaf = repr(source)
            if leaf not in query["leaves"]:
                query["leaves"][leaf] = f"l{len(query['leaves'])}"
            return query["leaves"][leaf]
        master, pins = self.instances[source[1]]
        output = self.driver[net][1]
        operands = {
            pin: self.smt(pins[pin], prefix, query) for pin in pins if self.direction(master, pin) == "input"
        }
        symbol = f"{prefix}{len(query['names'])}"
        query["names"][key] = symbol
        query["lines"].append(f"(define-fun {symbol} () Bool {smt_expression(self.cells[master]['functions'][output], operands)})")
        return symbol

    def registers(self):
        return {
            name: (master, pins)
            for name, (master, pins) in self.instances.items()
            if master in self.cells and self.cells[master]["sequential"] and "df" in master
        }


def proven_equal(new, new_net, old, old_net):
    """Whether z3 proves the two nets equal for every value of the shared leaves."""
    query = {"names": {}, "leaves": {}, "lines": []}
    left = new.smt(new_net, "n", query)
    right = old.smt(old_net, "o", query)
    script = [f"(declare-const {symbol} Bool)" for symbol in query["leaves"].values()]
    script += query["lines"]
    script += [f"(assert (not (= {left} {right})))", "(check-sat)"]
    result = subprocess.run(["z3", "-in", "-T:60"], input="\n".join(script), capture_output=True, text=True)
    verdict = result.stdout.strip()
    if verdict == "unsat":
        return True
    if verdict == "sat":
        return False
    raise SystemExit(f"eco-cones: FAIL: no proof for {new_net} against {old_net}: {verdict or result.stderr.strip()}")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-changed", type=int, default=200)
    parser.add_argument("--ignore", action="append", default=[], help="prefix of instances to leave out of the old netlist")
    parser.add_argument("--prefix", default="eco1", help="prefix of the names of new nets")
    parser.add_argument("--prove-unchanged", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.lib)
    old = Design(arguments.old, cells, arguments.ignore)
    new = Design(arguments.new, cells)
    unknown = (old.unknown | new.unknown) - {"tga_port"}
    if unknown:
        print("eco-cones: FAIL: cells without a Liberty view: " + " ".join(sorted(unknown)))
        return 1

    # CHANGED REGISTERS
    old_registers = old.registers()
    new_registers = new.registers()
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers))
    changed = {}
    for name in sorted(set(new_registers) & set(old_registers)):
        new_master, new_pins = new_registers[name]
        old_master, old_pins = old_registers[name]
        pins = [
            pin
            for pin in sorted(new_pins)
            if new.direction(new_master, pin) == "input"
            and (pin not in old_pins or new.signature(new_pins[pin]) != old.signature(old_pins[pin]))
        ]
        if pins:
            changed[name] = pins
    # Random values rarely reach a deep decode, so a change there can leave the signature
    # equal. With --prove-unchanged every other input of a kept register must be proved
    # equal by z3, and one that is not counts as changed.
    if arguments.prove_unchanged:
        pairs = []
        for name in sorted(set(new_registers) & set(old_registers)):
            new_master, new_pins = new_registers[name]
            old_pins = old_registers[name][1]
            for pin in sorted(new_pins):
                if new.direction(new_master, pin) == "input" and pin in old_pins and pin not in changed.get(name, []):
                    pairs.append((name, pin, new_pins[pin], old_pins[pin]))
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            verdicts = list(pool.map(lambda pair: proven_equal(new, pair[2], old, pair[3]), pairs))
        for (name, pin, _, _), equal in zip(pairs, verdicts):
            if not equal:
                changed.setdefault(name, []).append(pin)
        print(f"eco-cones: {len(pairs)} register inputs with equal random values, {verdicts.count(False)} of them proved different")
    if removed:
        print("eco-cones: FAIL: registers removed by the change: " + " ".join(removed[:10]))
        return 1
    if len(added) + len(changed) > arguments.max_changed:
        print(f"eco-cones: FAIL: {len(added)} new and {len(changed)} changed registers, above {arguments.max_changed}")
        return 1

    # CONES
    roots = []
    for name in added:
        master, pins = new_registers[name]
        roots += [net for pin, net in pins.items() if new.direction(master, pin) == "input"]
    for name, pins in changed.items():
        roots += [new_registers[name][1][pin] for pin in pins]
    # Nets whose value some net of the old netlist already has are taken from there, so
    # only logic that the old design lacks is copied.
    known = {}
    for net in old.driver:
        source = old.source(net)
        if source[0] in ("cell", "leaf"):
            driver = old.driver[old.resolve(net)]
            known.setdefault(old.signature(net), [])
            if driver not in known[old.signature(net)]:
                known[old.signature(net)].append(driver)
    cut = {}
    proofs = {"tried": 0, "proved": 0}
    cone = set()
    stack = list(roots)
    while stack:
        net = new.resolve(stack.pop())
        source = new.source(net)
        if source[0] != "cell" or source[1] in cone:
            continue
        # Equal values on random leaves only nominate an old net; z3 must prove it.
        if new.signature(net) in known:
            proven = [
                (name, pin)
                for name, pin in known[new.signature(net)][:4]
                if proven_equal(new, net, old, old.instances[name][1][pin])
            ]
            proofs["tried"] += 1
            if proven:
                proofs["proved"] += 1
                cut[net] = proven
                continue
        cone.add(source[1])
        master, pins = new.instances[source[1]]
        for pin, input_net in pins.items():
            if new.direction(master, pin) == "input":
                stack.append(input_net)

    # LEAVES
    # Nets of the cone get ECO names; every other net is named by what drives it in the
    # old design, which has the same registers, memories and partitions.
    local = {}

    def net_of(net):
        net = new.resolve(net)
        source = new.source(net)
        if net in cut:
            return ["old"] + [f"{name} {pin}" for name, pin in cut[net]]
        if source[0] == "cell":
            if net not in local:
                local[net] = f"{arguments.prefix}_net_{len(local)}"
            return ["net", local[net]]
        if source[0] == "leaf":
            if source[1] in added:
                return ["net", f"{arguments.prefix}_q_" + str(added.index(source[1]))]
            return ["pin", source[1], source[2]]
        if source[0] == "port":
            return ["port", source[1]]
        if source[0] == "const":
            return ["const", source[1]]
        raise SystemExit(f"eco-cones: FAIL: net {net} has no driver")

    def connection(master, pins, skip=()):
        words = []
        for pin in sorted(pins):
            if pin in skip:
                continue
            direction = new.direction(master, pin)
            if direction == "input":
                words.append(pin + " {" + " ".join(tcl_word(item) for item in net_of(pins[pin])) + "}")
            elif direction == "output":
                if pins[pin] in local or new.source(pins[pin])[0] == "cell":
                    words.append(pin + " {" + " ".join(tcl_word(item) for item in net_of(pins[pin])) + "}")
        return " ".join(words)

    with open(arguments.out, "w") as out:
        out.write("# Written by scripts/eco_cones.py from the release and the changed synthesis.\n")
        out.write("set eco_cells {\n")
        for name in sorted(cone):
            master, pins = new.instances[name]
            out.write(f"    {{{tcl_word(name)} {master} {{{connection(master, pins)}}}}}\n")
        out.write("}\n")
        out.write("set eco_added_registers {\n")
        for index, name in enumerate(added):
            master, pins = new_registers[name]
            words = connection(master, pins, skip=("CLK",))
            out.write(f"    {{{tcl_word(name)} {master} {arguments.prefix}_q_{index} {{{words}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for name, pins in changed.items():
            master, all_pins = new_registers[name]
            words = connection(master, {pin: all_pins[pin] for pin in pins})
            out.write(f"    {{{tcl_word(name)} {{{words}}}}}\n")
        out.write("}\n")

    print(f"eco-cones: {len(added)} new registers, {len(changed)} changed, {len(cone)} cells in their cones")
    print(f"eco-cones: {proofs['proved']} of {proofs['tried']} nets with a matching simulation proved equal to a released net")
    for name in added:
        print(f"  new {name}")
    for name, pins in changed.items():
        print(f"  changed {name} ({' '.join(pins)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

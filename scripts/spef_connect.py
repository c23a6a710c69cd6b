#!/usr/bin/env python3
import argparse
import os
import re
import sys

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
NET_SECTIONS = {"*D_NET", "*CONN", "*CAP", "*RES"}

NAME_MAP_LINE = re.compile(r"\*\d+\s+\S+$")
PORT_LINE = re.compile(r"\S+\s+[IOB](\s.*)?$")
CONN_LINE = re.compile(r"\*([IP])\s+(\S+)\s+([IOB])(\s.*)?$")
CAP_LINE = re.compile(r"\d+\s+\S+(\s+\S+)?\s+[-+.0-9eE]+$")
RES_LINE = re.compile(r"\d+\s+(\S+)\s+(\S+)\s+[-+.0-9eE]+$")


class Faults(list):
    def add(self, text):
        self.append(text)
        print(f"spef-connect: FAIL: {text}")


def plain(name):
    return name.replace("\\", "")


def usable(path, faults):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        faults.add(f"{path} is missing or empty")
        return False
    return True


# DEF NETS
def read_statements(path, section):
    inside = False
    statement = []
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not inside:
                inside = bool(words) and words[0] == section
                continue
            if words[:2] == ["END", section]:
                return
            statement += words
            if words and words[-1] == ";":
                yield statement
                statement = []


def read_nets(path):
    special = {words[1] for words in read_statements(path, "SPECIALNETS")}
    nets = {}
    for words in read_statements(path, "NETS"):
        name = words[1]
        pins = set()
        index = 2
        while words[index] == "(":
            end = words.index(")", index)
            instance, pin = words[index + 1], words[index + 2]
            pins.add(plain(pin) if instance == "PIN" else f"{plain(instance)}:{plain(pin)}")
            index = end + 1

        segments, segment, wiring, use = [], [], False, "SIGNAL"
        for position in range(index, len(words)):
            word = words[position]
            if word in ("+", ";") or (word == "NEW" and wiring):
                if segment:
                    segments.append(" ".join(segment))
                segment = []
            if word == "+":
                wiring = words[position + 1] in WIRING
                if words[position + 1] == "USE":
                    use = words[position + 2]
            elif wiring and word not in WIRING and word != "NEW":
                segment.append(word)

        if name not in special and use not in ("POWER", "GROUND"):
            nets[name] = (frozenset(pins), tuple(sorted(segments)))
    return nets


def changed_nets(eco, base):
    return sorted(name for name, view in eco.items() if base.get(name) != view)


# SPEF
def read_spef(path, wanted, faults):
    delimiter = ":"
    names = {}
    nets = {}
    section = "HEADER"
    bad_lines = 0
    net_count = 0
    net = None

    def expand(token):
        if not token.startswith("*"):
            return plain(token)
        head, separator, tail = token.partition(delimiter)
        return plain(names[head] + separator + tail)

    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            keyword = text.split()[0]
            try:
                if keyword in ("*NAME_MAP", "*PORTS", "*CONN", "*CAP", "*RES"):
                    section = keyword
                    continue
                if keyword == "*DELIMITER":
                    delimiter = text.split()[1]
                    continue
                if keyword == "*D_NET":
                    if section in NET_SECTIONS:
                        faults.add(f"{path}:{number}: the *D_NET before this one has no *END")
                    section = "*D_NET"
                    net_count += 1
                    name = expand(text.split()[1])
                    net = nets.setdefault(name, {"pins": {}, "edges": []}) if name in wanted else None
                    continue
                if keyword == "*END":
                    section = "BETWEEN"
                    continue

                if section == "*NAME_MAP" and NAME_MAP_LINE.match(text):
                    index, name = text.split()
                    names[index] = name
                elif section == "*PORTS" and PORT_LINE.match(text):
                    pass
                elif section == "*CONN" and CONN_LINE.match(text):
                    kind, pin, direction = CONN_LINE.match(text).group(1, 2, 3)
                    if net is not None:
                        net["pins"][expand(pin)] = (kind, direction)
                elif section == "*CAP" and CAP_LINE.match(text):
                    pass
                elif section == "*RES" and RES_LINE.match(text):
                    if net is not None:
                        net["edges"].append(tuple(map(expand, RES_LINE.match(text).group(1, 2))))
                elif section == "HEADER" and keyword.startswith("*"):
                    pass
                else:
                    raise ValueError
            except (ValueError, KeyError, IndexError):
                bad_lines += 1
                if bad_lines <= 5:
                    faults.add(f"{path}:{number}: cannot read this line of {section}: {text[:80]}")

    if bad_lines > 5:
        faults.add(f"{path}: {bad_lines} lines not read in all")
    if section in NET_SECTIONS:
        faults.add(f"{path}: ends inside a *D_NET")
    if net_count == 0:
        faults.add(f"{path}: no *D_NET found")
    return nets


# CONNECTIVITY
def components(edges):
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in edges:
        parent[root(first)] = root(second)
    return root


def check_spef(path, expected, present_only, faults):
    nets = read_spef(path, set(map(plain, expected)), faults)
    counts = dict.fromkeys(("checked", "joined", "open", "one pin", "one node", "absent"), 0)

    for name, pins in expected.items():
        net = nets.get(plain(name))
        if len(pins) < 2:
            counts["one pin"] += 1
            continue
        if net is None:
            counts["absent"] += 1
            if not present_only:
                faults.add(f"{path}: changed net {name} has no *D_NET")
            continue
        counts["checked"] += 1

        listed = net["pins"]
        for pin in sorted(pins - listed.keys()):
            faults.add(f"{path}: net {name}: pin {pin} missing from *CONN")
        for pin in sorted(listed.keys() - pins):
            faults.add(f"{path}: net {name}: *CONN lists {pin}, which the DEF does not connect")

        # A top-level input port drives its net, as an instance output does.
        drivers = [pin for pin, (kind, direction) in listed.items() if (kind, direction) in (("I", "O"), ("P", "I"))]
        loads = sorted(set(listed) - set(drivers))
        if len(drivers) != 1:
            faults.add(f"{path}: net {name} has {len(drivers)} drivers in *CONN")
            continue
        # Pins with no resistor between them cannot be shown joined.
        if not net["edges"]:
            counts["one node"] += 1
            faults.add(f"{path}: net {name} has {len(listed)} pins and no *RES")
            continue

        root = components(net["edges"])
        cut = [load for load in loads if root(load) != root(drivers[0])]
        if cut:
            counts["open"] += 1
            faults.add(f"{path}: open {name}: {drivers[0]} does not reach {', '.join(cut)}")
        else:
            counts["joined"] += 1

    summary = ", ".join(f"{count} {label}" for label, count in counts.items())
    print(f"spef-connect: {path}: {len(expected)} changed nets, {summary}")


def main():
    parser = argparse.ArgumentParser(description="Check that each net changed between two DEFs is joined in each SPEF.")
    parser.add_argument("eco_def")
    parser.add_argument("base_def")
    parser.add_argument("spefs", nargs="+")
    parser.add_argument("--present-only", action="store_true",
                        help="count changed nets that a SPEF lacks as absent instead of failing")
    arguments = parser.parse_args()

    faults = Faults()
    if all([usable(path, faults) for path in [arguments.eco_def, arguments.base_def] + arguments.spefs]):
        eco = read_nets(arguments.eco_def)
        base = read_nets(arguments.base_def)
        for path, nets in ((arguments.eco_def, eco), (arguments.base_def, base)):
            if not nets:
                faults.add(f"{path} has no regular nets")
        changed = changed_nets(eco, base) if eco and base else []
        if eco and base and not changed:
            faults.add("the two DEFs have no regular net that differs")
        only_eco = sum(name not in base for name in changed)
        print(f"spef-connect: {len(changed)} changed nets, {only_eco} of them only in {arguments.eco_def}")
        expected = {name: eco[name][0] for name in changed}
        for name, pins in expected.items():
            if len(pins) < 2:
                print(f"spef-connect:   one pin in the DEF, not checked: {name} ({', '.join(sorted(pins)) or 'no pin'})")
        for path in arguments.spefs:
            check_spef(path, expected, arguments.present_only, faults)

    print(f"spef-connect: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

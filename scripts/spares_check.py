#!/usr/bin/env python3
"""Count a level's spare cells in its netlist against the spare lists.

Usage: spares_check.py CLUSTER_LIST LEVEL_LIST NETLIST MODULE [LEF]

Every spare of every cluster must be there with its master, its output must drive no
net, and each input must sit on a tie cell of its own cluster, the flop's clock on a net
that no tie drives. A tie cell must drive only its cluster's spares, 8 inputs at most.
Prints one PASS or FAIL line and exits 1 on FAIL.
"""
import collections
import re
import sys

DEFAULT_LEF = '/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef'
TIE_PINS = {'sg13g2_tielo': 'L_LO', 'sg13g2_tiehi': 'L_HI'}


def read_list(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip() and not line.lstrip().startswith('#')]


def read_pins(path, masters):
    pins = {}
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                if macro in masters:
                    pins[macro] = {}
            elif macro in pins and words[0] == 'PIN':
                pin = words[1]
            elif macro in pins and pin and words[0] == 'DIRECTION':
                pins[macro][pin] = words[1]
            elif macro in pins and pin and words[0] == 'USE' and words[1] in ('POWER', 'GROUND'):
                del pins[macro][pin]
                pin = None
    missing = [master for master in masters if not pins.get(master)]
    if missing:
        raise ValueError(f'no pins for {", ".join(missing)} in {path}')
    return pins


def read_module(path, module):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    match = re.search(r'\bmodule\s+' + re.escape(module) + r'\b(.*?)\bendmodule\b', text, re.S)
    if not match:
        raise ValueError(f'no module {module} in {path}')
    ports = set()
    instances = {}
    for statement in match.group(1).split(';'):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ('input', 'output', 'inout'):
            for name in re.findall(r'(\\\S+|[A-Za-z_][\w$]*)\s*(?:,|$)', statement.split(None, 1)[1]):
                ports.add(name)
            continue
        if head in ('wire', 'assign', 'supply0', 'supply1', 'reg', 'tri'):
            continue
        found = re.match(r'(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$', statement, re.S)
        if not found:
            if statement.startswith('(') or head.startswith('('):
                continue
            raise ValueError(f'unparsed statement in {path}: {statement[:80]}')
        master, name, body = found.groups()
        connections = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', body):
            if net:
                connections[pin] = net
        instances[name] = (master, connections)
    return ports, instances


def main():
    if len(sys.argv) not in (5, 6):
        print(__doc__, file=sys.stderr)
        return 2
    cluster_list, level_list, netlist, module = sys.argv[1:5]
    lef = sys.argv[5] if len(sys.argv) == 6 else DEFAULT_LEF
    faults = []
    try:
        cells = []
        for master, count in read_list(cluster_list):
            cells += [master] * int(count)
        groups = [(words[0], int(words[1])) for words in read_list(level_list)]
        pins = read_pins(lef, set(cells) | set(TIE_PINS))
        ports, instances = read_module(netlist, module)
    except (OSError, ValueError) as error:
        print(f'spares: FAIL: {error}')
        return 1

    loads = collections.defaultdict(list)
    for name, (master, connections) in instances.items():
        for pin, net in connections.items():
            loads[net].append((name, pin))

    low_inputs = sum(1 for master in cells for pin, direction in pins[master].items()
                     if direction == 'INPUT' and pin not in ('CLK', 'RESET_B'))
    tie_count = (low_inputs + 7) // 8
    expected = set()
    spare_count = 0
    tie_total = 0
    for group, clusters in groups:
        for index in range(1, clusters + 1):
            cluster = f'{group}{index}'
            ties = {f'spare_{cluster}_lo{tie}': 'sg13g2_tielo' for tie in range(tie_count)}
            ties[f'spare_{cluster}_hi'] = 'sg13g2_tiehi'
            tie_nets = {}
            for name, master in ties.items():
                expected.add(name)
                tie_total += 1
                if name not in instances:
                    faults.append(f'{name} is missing')
                    continue
                if instances[name][0] != master:
                    faults.append(f'{name} is {instances[name][0]}, not {master}')
                    continue
                net = instances[name][1].get(TIE_PINS[master])
                if not net:
                    faults.append(f'{name} drives nothing')
                    continue
                tie_nets[net] = (name, master)
                sinks = [load for load in loads[net] if load[0] != name]
                if len(sinks) > 8:
                    faults.append(f'{name} drives {len(sinks)} inputs, more than 8')
                for sink, _ in sinks:
                    if not sink.startswith(f'spare_{cluster}_'):
                        faults.append(f'{name} drives {sink}, outside its cluster')
            for number, master in enumerate(cells):
                name = f'spare_{cluster}_{number}'
                expected.add(name)
                spare_count += 1
                if name not in instances:
                    faults.append(f'{name} is missing')
                    continue
                if instances[name][0] != master:
                    faults.append(f'{name} is {instances[name][0]}, not {master}')
                    continue
                connections = instances[name][1]
                for pin, direction in pins[master].items():
                    net = connections.get(pin)
                    if direction == 'OUTPUT':
                        if net and (net in ports or any(load[0] != name for load in loads[net])):
                            faults.append(f'{name} drives {net} from {pin}')
                        continue
                    if not net:
                        faults.append(f'{name} has {pin} open')
                    elif pin == 'CLK':
                        if net in tie_nets:
                            faults.append(f'{name} has its clock on a tie')
                    elif net not in tie_nets:
                        faults.append(f'{name} has {pin} on {net}, not on a tie of its cluster')
                    elif tie_nets[net][1] != ('sg13g2_tiehi' if pin == 'RESET_B' else 'sg13g2_tielo'):
                        faults.append(f'{name} has {pin} on {tie_nets[net][0]}')
    extra = sorted(name for name in instances if name.startswith('spare_') and name not in expected)
    faults += [f'{name} is not in the lists' for name in extra]

    clusters = sum(count for _, count in groups)
    if faults:
        for fault in faults[:40]:
            print(f'spares: {module}: {fault}')
        print(f'spares: FAIL: {module}: {len(faults)} faults in {clusters} clusters')
        return 1
    print(f'spares: PASS: {module}: {clusters} clusters, {spare_count} spares and {tie_total} tie cells, '
          f'outputs open, inputs on their cluster\'s ties')
    return 0


if __name__ == '__main__':
    sys.exit(main())

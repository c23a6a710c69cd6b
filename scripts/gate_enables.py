#!/usr/bin/env python3
"""Summarize the enable slacks of a level's clock gates, new gates against a release's."""

import re
import sys

GATE = re.compile(r"^\s*sg13g2_slgcp_1\s+(\S+)\s*\(", re.M)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gate_enables.py SLACKS.tsv RELEASE_NETLIST.v LEVEL")
    slacks_path, release_path, level = sys.argv[1:]
    with open(release_path) as handle:
        released = {name.replace("\\", "") for name in GATE.findall(handle.read())}
    if not released:
        sys.exit(f"gate-enables: FAIL: no clock gate in {release_path}")
    rows = []
    with open(slacks_path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"gate-enables: FAIL: {slacks_path}:{number}: unparsed line")
            try:
                slack = float(fields[1])
            except ValueError:
                sys.exit(f"gate-enables: FAIL: {slacks_path}:{number}: no slack")
            rows.append((slack, fields[0].replace("\\", ""), fields[0].replace("\\", "") not in released))
    new = [row for row in rows if row[2]]
    if not new:
        sys.exit(f"gate-enables: FAIL: {level} has no gate that the release lacks")
    rows.sort()
    worst_new = min(new)
    print(f"gate-enables: {level}: {len(rows)} gates, {len(new)} new; worst enable slack {rows[0][0]:.3f} ns at {rows[0][1]}, "
          f"worst of the new gates {worst_new[0]:.3f} ns at {worst_new[1]}")
    for slack, name, is_new in rows[:8]:
        print(f"    {slack:7.3f}  {name}{'  (new)' if is_new else ''}")
    if rows[0][0] < 0:
        print(f"gate-enables: FAIL: {level} has an enable that misses setup")
        sys.exit(1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import sys

spef, net, out = sys.argv[1:]
names = {}
lines = open(spef).readlines()
for line in lines:
    words = line.split()
    if len(words) == 2 and words[0][1:].isdigit() and line.startswith("*"):
        names[words[0]] = words[1].replace("\\", "")
    if line.startswith("*D_NET"):
        break

# FIND THE NET AND ITS LAST LOAD
start = next(index for index, line in enumerate(lines)
             if line.startswith("*D_NET") and names.get(line.split()[1], line.split()[1]) == net)
end = next(index for index in range(start, len(lines)) if lines[index].startswith("*END"))
load = [line.split()[1] for line in lines[start:end] if line.startswith("*I ") and line.split()[2] == "I"][-1]

# DROP ITS RESISTORS
section = None
kept = lines[:start]
for line in lines[start:end]:
    if line.startswith("*"):
        section = line.split()[0]
    if not (section == "*RES" and load in line.split()[1:3]):
        kept.append(line)
kept += lines[end:]
print(f"cut {net} at {load}: {len(lines) - len(kept)} resistors removed")
if len(kept) == len(lines):
    sys.exit(1)
open(out, "w").writelines(kept)

#!/usr/bin/env python3
"""Copy of the ECO wiring script with the first Metal2 path of the first new net's wire left out."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
call = re.search(r"^eco2_wire \{(\S+)\} \{\} \{\n(.*?)^\}", text, re.M | re.S)
if not call:
    sys.exit("eco2_wires_cut: no wire call to cut")
path = re.search(r"^    \{path Metal2 [^}]*\}\n", call.group(2), re.M)
if not path:
    sys.exit(f"eco2_wires_cut: {call.group(1)} has no Metal2 path")
start = call.start(2) + path.start()
open(target, "w").write(text[:start] + text[start + len(path.group(0)):])
print(f"eco2_wires_cut: {call.group(1)} without {path.group(0).strip()}")

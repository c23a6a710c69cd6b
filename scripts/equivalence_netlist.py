import argparse
import re
import sys


def fail(text):
    print(f"equivalence-netlist: FAIL: {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--reconnect", action="append", default=[], metavar="INSTANCE.PIN=NET")
arguments = parser.parse_args()

try:
    with open(arguments.source) as handle:
        text = handle.read()
except OSError as error:
    fail(f"{arguments.source} cannot be read ({error.strerror})")

# SCAN OUTPUTS
# The reference is written without them, so they become plain wires here.
header = re.match(r"\s*module \S+ \((.*?)\);", text, re.S)
if not header:
    fail(f"{arguments.source} does not begin with a module header")
for port in arguments.remove_port:
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        fail(f"{port} is not a port of the module")
    kept = ",\n    ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output (\[\d+:\d+\] )?{re.escape(port)};", rf"\1wire \2{port};", text, count=1, flags=re.M)
    if count != 1:
        fail(f"{port} has no output declaration")
    header = re.match(r"\s*module \S+ \((.*?)\);", text, re.S)

# PARTITION SCAN INPUTS
# At the top each partition is a box compared at its pins. The chain feeds the first
# partition's scan inputs from the top's own segment, where the RTL takes them from the
# scan pins, so the RTL's connection is put back. The partition leaves these pins unread
# with scan_en at 0, which its own proof holds.
for item in arguments.reconnect:
    target = re.fullmatch(r"([^.=]+)\.([^.=]+)=(\S+)", item)
    if not target:
        fail(f"{item} is not INSTANCE.PIN=NET")
    instance, pin, net = target.groups()
    block = re.search(rf"^\s*\S+ {re.escape(instance)} \((.*?)\);", text, re.S | re.M)
    if not block:
        fail(f"no instance {instance}")
    body, count = re.subn(rf"\.{re.escape(pin)}\((\{{[^}}]*\}}|[^()]*)\)", f".{pin}({net})", block.group(1), count=1)
    if count != 1:
        fail(f"{instance} has no pin {pin}")
    text = text[:block.start(1)] + body + text[block.end(1):]

with open(arguments.target, "w") as handle:
    handle.write(text)
print(f"equivalence-netlist: {arguments.target} written without {' '.join(arguments.remove_port) or 'no port'}"
      f"{'' if not arguments.reconnect else ', with ' + ' '.join(arguments.reconnect)}")

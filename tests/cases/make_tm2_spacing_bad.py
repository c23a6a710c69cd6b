# Writes tm2_spacing_bad.def beside this file. Only the first pair breaks the rule: two 6 um
# lines 4 um apart over 100 um. The others stay legal: narrow lines close together, and wide
# lines close together over only 40 um.
from pathlib import Path

stripes = [
    ("VDD", 6000, 20000, 120000, 10000),
    ("VSS", 6000, 20000, 120000, 20000),
    ("VDD", 4500, 20000, 120000, 60000),
    ("VSS", 4500, 20000, 120000, 67500),
    ("VDD", 6000, 150000, 190000, 110000),
    ("VSS", 6000, 150000, 190000, 120000),
]

lines = [
    "# Written by make_tm2_spacing_bad.py in this folder.",
    "VERSION 5.8 ;",
    "DIVIDERCHAR \"/\" ;",
    "BUSBITCHARS \"[]\" ;",
    "DESIGN tm2_spacing_bad ;",
    "UNITS DISTANCE MICRONS 1000 ;",
    "DIEAREA ( 0 0 ) ( 200000 140000 ) ;",
    "SPECIALNETS 2 ;",
]
for net in ("VDD", "VSS"):
    wires = [stripe for stripe in stripes if stripe[0] == net]
    lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
    for index, (_, width, x_start, x_end, y) in enumerate(wires):
        keyword = "+ ROUTED" if index == 0 else "  NEW"
        lines.append(f"      {keyword} TopMetal2 {width} + SHAPE STRIPE ( {x_start} {y} ) ( {x_end} * )")
    lines[-1] += " ;"
lines += ["END SPECIALNETS", "END DESIGN", ""]
Path(__file__).with_name("tm2_spacing_bad.def").write_text("\n".join(lines))

#!/usr/bin/env python3
"""Writes base.def and over.def, the bad case of eco/touched.py.

The base holds 20 logic cells, 2 registers and 3 fillers. The revision
resizes one cell, changes another's threshold voltage and moves a
register: 3 of 22 instances, 13.64% against 4%, and a frozen register
moved. Usage: make_case.py FOLDER, which receives the two DEFs.
"""

import os
import sys


def write(path, changes):
    lines = ["VERSION 5.8 ;", "DESIGN case ;", "UNITS DISTANCE MICRONS 1000 ;", "COMPONENTS 25 ;"]
    for index in range(20):
        name, cell, x = f"g{index}", "NAND2x1_ASAP7_75t_R", 540 * index
        cell, x = changes.get(name, (cell, x))
        lines.append(f"    - {name} {cell} + PLACED ( {x} 0 ) N ;")
    for index in range(2):
        name, cell, x = f"r{index}", "DFFHQNx1_ASAP7_75t_R", 1080 * index
        cell, x = changes.get(name, (cell, x))
        lines.append(f"    - {name} {cell}\n      + PLACED ( {x} 1080 ) N ;")
    for index in range(3):
        lines.append(f"    - FILLER_{index} FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( {216 * index} 2160 ) N ;")
    lines += ["END COMPONENTS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


folder = sys.argv[1]
write(os.path.join(folder, "base.def"), {})
write(os.path.join(folder, "over.def"), {
    "g3": ("NAND2x2_ASAP7_75t_R", 1620),
    "g7": ("NAND2x1_ASAP7_75t_SL", 3780),
    "r1": ("DFFHQNx1_ASAP7_75t_R", 2160),
})

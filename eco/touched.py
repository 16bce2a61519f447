#!/usr/bin/env python3
"""Touched share of a timing ECO: base DEF against the revision's DEF.

Usage: touched.py LEVEL BASE.def ECO.def [LIMIT_PCT]

Counts the instances that the ECO touched, each once, over the base's
instance count: added, removed, resized (another cell family or drive),
changed in threshold voltage alone (the same cell in another of the R, L
and SL flavours) and moved (another location or orientation). Cells with
no logic (tap, filler and decap cells) are left out of both counts, since
the ECO lays fillers again around every change. A register or macro that
moved, or a register whose cell changed in more than its threshold, is a
fault of the frozen placement, whatever the share.

Exit 0 when the share is at most the limit (4% by default) and nothing
frozen changed, 1 when not, 2 when an input can't be read.
"""

import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
FLAVOUR = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")
COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(.*?)(?:\+\s*(PLACED|FIXED|COVER|LOCKED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?\s*;$"
)


def read_components(path):
    """Instances of a DEF's COMPONENTS section: name -> (cell, x, y, orient)."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"touched: can't read {path}: {error}") from None
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print(f"touched: no COMPONENTS section in {path}")
        sys.exit(2)
    declared = int(section.group(1))
    # A component may span lines: join each statement up to its ';'
    statements = " ".join(section.group(2).split()).split(";")
    found = {}
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement + " ;")
        if not match:
            print(f"touched: unparsed component in {path}: {statement[:120]}")
            sys.exit(2)
        name, cell = match.group(1), match.group(2)
        if match.group(4) is None:
            print(f"touched: component {name} in {path} is not placed")
            sys.exit(2)
        found[name] = (cell, int(match.group(5)), int(match.group(6)), match.group(7))
    if len(found) != declared:
        print(f"touched: {path} declares {declared} components and holds {len(found)}")
        sys.exit(2)
    return found


def flavourless(cell):
    match = FLAVOUR.match(cell)
    return match.group(1) if match else cell


def main(argv):
    if len(argv) not in (4, 5):
        print(__doc__)
        return 2
    level, base_path, eco_path = argv[1:4]
    limit = float(argv[4]) if len(argv) == 5 else 4.0
    base = {n: c for n, c in read_components(base_path).items() if not PHYSICAL.match(c[0])}
    eco = {n: c for n, c in read_components(eco_path).items() if not PHYSICAL.match(c[0])}
    if not base:
        print(f"touched: {base_path} holds no instance with logic")
        return 2

    kinds = {"added": [], "removed": [], "resized": [], "threshold": [], "moved": []}
    faults = []
    for name in sorted(set(base) | set(eco)):
        if name not in base:
            kinds["added"].append(name)
            continue
        if name not in eco:
            kinds["removed"].append(name)
            if REGISTER.match(base[name][0]):
                faults.append(f"register {name} removed")
            continue
        (cell0, x0, y0, o0), (cell1, x1, y1, o1) = base[name], eco[name]
        frozen = REGISTER.match(cell0) or not FLAVOUR.match(cell0)
        if cell0 != cell1:
            if flavourless(cell0) == flavourless(cell1):
                kinds["threshold"].append(name)
            else:
                kinds["resized"].append(name)
                if frozen:
                    faults.append(f"register or macro {name} changed from {cell0} to {cell1}")
        elif (x0, y0, o0) != (x1, y1, o1):
            kinds["moved"].append(name)
        if (x0, y0, o0) != (x1, y1, o1) and frozen:
            faults.append(f"register or macro {name} moved from ({x0} {y0}) {o0} to ({x1} {y1}) {o1}")

    touched = sum(len(names) for names in kinds.values())
    share = 100.0 * touched / len(base)
    print(f"touched {level}: base {len(base)} instances, revision {len(eco)}")
    for kind, names in kinds.items():
        print(f"touched {level}: {kind:<9} {len(names):6d}  {100.0 * len(names) / len(base):5.2f}%")
    print(f"touched {level}: all       {touched:6d}  {share:5.2f}% against {limit:g}%")
    for fault in faults[:20]:
        print(f"touched {level}: frozen: {fault}")
    if len(faults) > 20:
        print(f"touched {level}: frozen: {len(faults) - 20} more")
    failed = share > limit or faults
    if share > limit:
        print(f"touched {level}: share {share:.2f}% over {limit:g}%")
    print(f"touched {level}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

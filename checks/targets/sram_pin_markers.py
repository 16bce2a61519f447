#!/usr/bin/env python3
# ============================================================================
# sram_pin_markers.py : the top's M4.W.3 markers lie inside SRAM supply pins
# ============================================================================
"""Usage: sram_pin_markers.py VIOLATIONS TOP_DEF PARTITION_DEF... -- MACRO_LEF...

Stands in for the sign-off drc item's rule M4.W.3 at the top, where the
kit's SRAMs stand only inside the partitions. Each partition's own run
takes those SRAMs as black boxes with their LEF pins; the top's run reads
them as empty cells. Every M4.W.3 marker of the top's run (a vertical edge,
in um, from drc/violations.txt) must then lie strictly inside one M4
supply pin (USE POWER or GROUND) of a kit SRAM, as the partitions and the
top place them: merged with that pin, the edge is no edge, and the piece
is as long as the pin. A marker at a pin's end or outside every pin is a
fault. Other rules' markers are counted and left to the sign-off item.
"""

import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0])
from design_files import CheckError, open_text, read_def, require  # noqa: E402

RULE = "M4.W.3"
# Half a database unit of 1 nm, in um
EPS = 0.0005


def read_supply_pins(paths):
    """Kit SRAMs by name: size and M4 supply pin rectangles, in um."""
    macros = {}
    for path in paths:
        macro = pin = None
        use = layer = None
        definitions = False
        with open_text(path) as file:
            for line in file:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    definitions = False
                elif definitions:
                    continue
                elif words[0] == "MACRO":
                    macro = macros.setdefault(words[1], {"size": None, "rects": []})
                elif macro is None:
                    continue
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin, use, layer = words[1], None, None
                elif words[0] == "USE" and pin is not None:
                    use = words[1]
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None and use in ("POWER", "GROUND") and layer == "M4":
                    macro["rects"].append(tuple(float(value) for value in words[1:5]))
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for name, macro in macros.items():
        if macro["size"] is None or not macro["rects"]:
            raise CheckError(f"{name} has no SIZE or no M4 supply pin in its LEF")
    if not macros:
        raise CheckError("no MACRO in " + " ".join(paths))
    return macros


def design_name(path):
    with open_text(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                return words[1]
    raise CheckError(f"{path} has no DESIGN line")


def orient(rect, size, orientation):
    """A rectangle inside a cell of SIZE, after the DEF orientation, with
    the cell's lower left corner kept at the origin."""
    x1, y1, x2, y2 = rect
    width, height = size
    if orientation == "N":
        return x1, y1, x2, y2
    if orientation == "S":
        return width - x2, height - y2, width - x1, height - y1
    if orientation == "FN":
        return width - x2, y1, width - x1, y2
    if orientation == "FS":
        return x1, height - y2, x2, height - y1
    raise CheckError(f"orientation {orientation}, which this check does not read")


def main():
    if "--" not in sys.argv:
        raise CheckError(__doc__.splitlines()[0])
    split = sys.argv.index("--")
    designs, lefs = sys.argv[1:split], sys.argv[split + 1:]
    if len(designs) < 3 or not lefs:
        raise CheckError(__doc__.splitlines()[0])
    violations, top_path, partition_paths = designs[0], designs[1], designs[2:]
    require(designs + lefs)
    macros = read_supply_pins(lefs)

    top = read_def(top_path)
    partitions = {}
    for path in partition_paths:
        partitions[design_name(path)] = read_def(path)

    # Each kit SRAM's supply pins in the top's coordinates, with the SRAM's
    # box for a first sort
    srams = []
    for place in top["components"]:
        if place["master"] not in partitions:
            continue
        block = partitions[place["master"]]
        units = block["units"]
        block_size = ((block["die"][2] - block["die"][0]) / units, (block["die"][3] - block["die"][1]) / units)
        origin = (place["x"] / top["units"], place["y"] / top["units"])
        for inner in block["components"]:
            if inner["master"] not in macros:
                continue
            macro = macros[inner["master"]]
            at = (inner["x"] / units, inner["y"] / units)
            rects = []
            for rect in macro["rects"]:
                x1, y1, x2, y2 = orient(rect, macro["size"], inner["orient"])
                x1, y1, x2, y2 = orient((at[0] + x1, at[1] + y1, at[0] + x2, at[1] + y2), block_size,
                                        place["orient"])
                rects.append((origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2))
            box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects),
                   max(r[3] for r in rects))
            srams.append((f"{place['name']}/{inner['name']}", box, rects))
    if not srams:
        raise CheckError(f"no kit SRAM is placed in {' '.join(partition_paths)} under {top_path}")

    markers = other = 0
    faults = []
    with open_text(violations) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            try:
                values = [float(word) for word in words[1:]]
            except ValueError:
                values = []
            if len(words) != 5 or len(values) != 4:
                raise CheckError(f"{violations}:{number}: unparsed line: {line.strip()}")
            if words[0] != RULE:
                other += 1
                continue
            markers += 1
            x1, y1, x2, y2 = values
            if abs(x1 - x2) > EPS:
                faults.append(f"marker {number} at ({x1}, {y1}) is not a vertical edge")
                continue
            low, high = min(y1, y2), max(y1, y2)
            inside = None
            for name, box, rects in srams:
                if not (box[0] - EPS <= x1 <= box[2] + EPS and box[1] - EPS <= low and high <= box[3] + EPS):
                    continue
                for rect in rects:
                    if rect[0] + EPS < x1 < rect[2] - EPS and rect[1] - EPS <= low and high <= rect[3] + EPS:
                        inside = name
                        break
                if inside:
                    break
            if inside is None:
                faults.append(f"marker {number} at ({x1:.3f}, {low:.3f}) to ({x2:.3f}, {high:.3f}) "
                              "is not inside any kit SRAM's M4 supply pin")

    print(f"srams: {len(srams)} kit SRAMs placed in the partitions, "
          f"{sum(len(rects) for _, _, rects in srams)} M4 supply pin shapes")
    print(f"markers: {markers} of {RULE}, {other} of other rules, left to the sign-off item")
    for fault in faults[:20]:
        print("fault: " + fault)
    if len(faults) > 20:
        print(f"fault: and {len(faults) - 20} more")
    verdict = "PASS" if not faults else "FAIL"
    print(f"sram pin markers cfe_top: {verdict}, {len(faults)} of {markers} {RULE} markers outside "
          f"the kit SRAMs' M4 supply pins ({violations})")
    return 0 if not faults else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"sram pin markers cfe_top: FAIL, {error}")
        sys.exit(1)

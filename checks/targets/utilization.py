#!/usr/bin/env python3
# ============================================================================
# utilization.py : a partition's starting utilization
# ============================================================================
"""Usage: utilization.py LEVEL START_DEF LATEST_DEF LEF...

Utilization is the area of cells, taps and macros over the core that the
rows span. It is judged on START_DEF, the scan-swapped netlist that
placement starts from, against 56% for the log and 62% for the reader.
LATEST_DEF, the level's last layout, is reported alongside and not judged,
because repair and the clock tree add cells by design.
"""

import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0])
from design_files import CheckError, read_def, read_lef, read_sites, require, row_box  # noqa: E402

TARGET_PCT = {"cfe_log": 56.0, "cfe_reader": 62.0}


def utilization(path, masters):
    design = read_def(path)
    left, bottom, right, top = row_box(design, masters)
    core = (right - left) * (top - bottom)
    cells = macros = 0.0
    for component in design["components"]:
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {component['master']} ({component['name']})")
        if master["class"].startswith("CORE SPACER"):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            macros += area
        else:
            cells += area
    return core, cells, macros


def main():
    level, start_path, latest_path = sys.argv[1:4]
    if level not in TARGET_PCT:
        raise CheckError(f"{level} is not a partition")
    require(sys.argv[2:])
    masters = read_lef(sys.argv[4:])
    masters.update(read_sites(sys.argv[4:]))

    print(f"{'stage':<8}{'core um2':>11}{'cells um2':>11}{'macros um2':>12}{'utilization':>13}")
    shares = {}
    for stage, path in (("start", start_path), ("latest", latest_path)):
        core, cells, macros = utilization(path, masters)
        shares[stage] = 100.0 * (cells + macros) / core
        print(f"{stage:<8}{core:>11,.1f}{cells:>11,.1f}{macros:>12,.1f}{shares[stage]:>12.1f}%")

    target = TARGET_PCT[level]
    verdict = "PASS" if shares["start"] <= target else "FAIL"
    print(f"utilization {level}: {verdict}, {shares['start']:.1f}% at the start against {target:.0f}%"
          f" ({shares['latest']:.1f}% in {latest_path}, not judged)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"utilization {sys.argv[1]}: FAIL, {error}")
        sys.exit(1)

#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of a level's standard cells
# ============================================================================
"""Usage: slvt_share.py LEVEL DEF CELL_LEF...

Counts the components whose master carries a threshold suffix
(_ASAP7_75t_R, _L or _SL), less the taps, fill and decap cells (masters
named TAPCELL, FILLER or DECAP, the kit's WELLTAP and SPACER classes).
That is the count of the flow's SLVT cap in repair and of its threshold
reports. Tie cells are counted, and the SRAMs and partitions, which carry
no suffix, are not. The check fails when more than 28% of the counted
cells are SLVT, and says whether the share is within the base revision's
plan of 24%. The SLVT share of the cell area is printed and not judged.
"""

import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0])
from design_files import CheckError, read_def, read_lef, require  # noqa: E402

LIMIT_PCT = 28.0
PLAN_PCT = 24.0
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    level, def_path = sys.argv[1:3]
    require([def_path] + sys.argv[3:])
    masters = read_lef(sys.argv[3:])
    design = read_def(def_path)

    count = collections.Counter()
    area = collections.Counter()
    for component in design["components"]:
        master = component["master"]
        flavour = FLAVOUR.search(master)
        if flavour is None or PHYSICAL.match(master):
            continue
        size = masters.get(master, {}).get("size")
        if size is None:
            raise CheckError(f"no LEF size for {master} ({component['name']})")
        count[flavour.group(1)] += 1
        area[flavour.group(1)] += size[0] * size[1]
    cells = sum(count.values())
    total = sum(area.values())
    if cells == 0:
        raise CheckError(f"{def_path} holds no standard cell")

    print(f"{'flavour':<9}{'cells':>9}{'cell share':>12}{'area um2':>13}{'area share':>12}")
    for flavour in ("R", "L", "SL"):
        print(f"{NAMES[flavour]:<9}{count[flavour]:>9,}{100.0 * count[flavour] / cells:>11.2f}%"
              f"{area[flavour]:>13,.2f}{100.0 * area[flavour] / total:>11.2f}%")
    print(f"{'total':<9}{cells:>9,}{'':>12}{total:>13,.2f}")

    share = 100.0 * count["SL"] / cells
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    plan = "within" if share < PLAN_PCT else "over"
    print(f"slvt {level}: {verdict}, {share:.2f}% of the cells ({count['SL']:,} of {cells:,}) against the limit "
          f"of {LIMIT_PCT:.0f}%, {plan} the base revision's plan of {PLAN_PCT:.0f}%, "
          f"{100.0 * area['SL'] / total:.2f}% of the cell area ({def_path})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"slvt {sys.argv[1]}: FAIL, {error}")
        sys.exit(1)

#!/usr/bin/env python3
# ============================================================================
# channels.py : channel widths between the top's partitions
# ============================================================================
"""Usage: channels.py DEF LEF...

Every pair of partitions that face each other across a channel, with no
third partition between them, must be at most 12 um apart and must not
overlap.
"""

import itertools
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0])
from design_files import CheckError, read_def, read_lef, require  # noqa: E402

LIMIT_UM = 12.0
PARTITIONS = ("cfe_log", "cfe_reader")
EXPECTED = 5


def main():
    def_path = sys.argv[1]
    require(sys.argv[1:])
    masters = read_lef(sys.argv[2:])
    design = read_def(def_path)
    units = design["units"]

    boxes = {}
    for component in design["components"]:
        if component["master"] not in PARTITIONS:
            continue
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {component['master']}")
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = component["x"] / units, component["y"] / units
        boxes[component["name"]] = (left, bottom, left + width, bottom + height)
    if len(boxes) != EXPECTED:
        raise CheckError(f"{def_path} places {len(boxes)} partitions, not {EXPECTED}")

    def between(first, second, axis):
        """A third box lying in the channel of two facing boxes."""
        low = min(first[axis + 2], second[axis + 2])
        high = max(first[axis], second[axis])
        other = 1 - axis
        span = (max(first[other], second[other]), min(first[other + 2], second[other + 2]))
        for box in boxes.values():
            if box in (first, second):
                continue
            if box[axis] < high and box[axis + 2] > low and box[other] < span[1] and box[other + 2] > span[0]:
                return True
        return False

    faults = []
    pairs = 0
    widest = 0.0
    print(f"{'partitions':<24}{'side':<12}{'width um':>9}")
    for (name_a, a), (name_b, b) in itertools.combinations(sorted(boxes.items()), 2):
        overlap_x = min(a[2], b[2]) - max(a[0], b[0])
        overlap_y = min(a[3], b[3]) - max(a[1], b[1])
        if overlap_x > 0 and overlap_y > 0:
            faults.append(f"{name_a} and {name_b} overlap")
            continue
        if overlap_y > 0:
            axis, side = 0, "east-west"
        elif overlap_x > 0:
            axis, side = 1, "north-south"
        else:
            continue
        if between(a, b, axis):
            continue
        width = max(a[axis], b[axis]) - min(a[axis + 2], b[axis + 2])
        pairs += 1
        widest = max(widest, width)
        print(f"{name_a + ' ' + name_b:<24}{side:<12}{width:>9.2f}")
        if width > LIMIT_UM + 1e-6:
            faults.append(f"channel between {name_a} and {name_b} is {width:.2f} um, over {LIMIT_UM:.0f} um")
    if pairs == 0:
        raise CheckError("no two partitions face each other")

    for fault in faults:
        print(f"channels: {fault}")
    print(f"channels cfe_top: {'FAIL' if faults else 'PASS'}, widest {widest:.2f} um of {pairs} channels "
          f"against {LIMIT_UM:.0f} um, {len(faults)} {'fault' if len(faults) == 1 else 'faults'} ({def_path})")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"channels cfe_top: FAIL, {error}")
        sys.exit(1)

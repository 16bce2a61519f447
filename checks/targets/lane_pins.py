#!/usr/bin/env python3
# ============================================================================
# lane_pins.py : the log's lane pins face their readers' pins
# ============================================================================
"""Usage: lane_pins.py TOP_DEF LOG_DEF READER_DEF

Each lane pin of the log (requests in, returns out) and the pin of the
reader lane that it serves must stand on one layer and at one height in
the top, as the top places the partitions, and on facing edges across one
channel, so that the top joins them by a straight wire. Reads the
partitions' places from the top's DEF and their pins from their own.
"""

import re
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0])
from design_files import CheckError, read_def, read_pins, require  # noqa: E402

# Bits of each lane bus for one lane
LANE_WIDTHS = {"req_valid": 1, "req_hold": 1, "ret_valid": 1, "ret_entry_valid": 1,
               "ret_lapped": 1, "req_pos": 15, "ret_type": 4, "ret_key": 12,
               "ret_seq": 32, "ret_record": 512}
READERS = 4
GAP_UM = 12.0 + 2 * 0.4


def main():
    top_path, log_path, reader_path = sys.argv[1:4]
    require(sys.argv[1:4])
    top = read_def(top_path)
    log = read_pins(log_path)
    reader = read_pins(reader_path)
    for design in (log, reader):
        if design["units"] != top["units"]:
            raise CheckError("the DEFs differ in units")
    units = top["units"]

    places = {c["name"]: c for c in top["components"] if c["master"] in ("cfe_log", "cfe_reader")}
    names = ["u_log"] + [f"u_reader{index}" for index in range(READERS)]
    for name in names:
        if name not in places:
            raise CheckError(f"{top_path} does not place {name}")
        if places[name]["orient"] not in ("N", "FN"):
            raise CheckError(f"{name} is {places[name]['orient']}, which this check does not read")

    def absolute(design, name, pin):
        """Layer and top coordinates of a partition's pin."""
        layer, x, y = design["pins"][pin]
        place = places[name]
        width = design["die"][2] - design["die"][0]
        if place["orient"] == "FN":
            x = width - x
        return layer, place["x"] + x, place["y"] + y

    lanes = sum(1 for pin in reader["pins"] if re.fullmatch(r"ret_valid\[\d+\]", pin))
    if lanes == 0:
        raise CheckError(f"{reader_path} has no ret_valid pin")

    faults = []
    checked = 0
    widest = 0.0
    for pin in sorted(log["pins"]):
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        if not match or match.group(1) not in LANE_WIDTHS:
            continue
        bus, bit = match.group(1), int(match.group(2))
        per_reader = LANE_WIDTHS[bus] * lanes
        index = bit // per_reader
        if index >= READERS:
            faults.append(f"{pin} serves reader {index}, which the top does not have")
            continue
        reader_pin = f"{bus}[{bit % per_reader}]"
        if reader_pin not in reader["pins"]:
            faults.append(f"{pin}: the reader has no pin {reader_pin}")
            continue
        checked += 1
        log_layer, log_x, log_y = absolute(log, "u_log", pin)
        reader_layer, reader_x, reader_y = absolute(reader, f"u_reader{index}", reader_pin)
        gap = abs(log_x - reader_x) / units
        widest = max(widest, gap)
        if log_layer != reader_layer:
            faults.append(f"{pin} on {log_layer}, u_reader{index}/{reader_pin} on {reader_layer}")
        if log_y != reader_y:
            faults.append(f"{pin} stands {(log_y - reader_y) / units:+.3f} um from u_reader{index}/{reader_pin}")
        if gap > GAP_UM:
            faults.append(f"{pin} is {gap:.2f} um from u_reader{index}/{reader_pin}, over one channel")
    if checked == 0:
        raise CheckError(f"{log_path} has no lane pin")

    for fault in faults[:200]:
        print(f"lane pins: {fault}")
    print(f"lane pins cfe_top: {'FAIL' if faults else 'PASS'}, {checked} log lane pins against their readers' "
          f"pins, widest gap {widest:.2f} um, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"lane pins cfe_top: FAIL, {error}")
        sys.exit(1)

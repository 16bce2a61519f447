#!/usr/bin/env python3
# ============================================================================
# drop_result.py : verdict of the top's static drop check
# ============================================================================
"""Usage: drop_result.py LOG MODE

Reads the drop of VDD and VSS from the analysis log and holds each to the
top's share in the specification's limits.
"""

import re
import sys
import tomllib

sys.path.insert(0, __file__.rsplit("/", 2)[0])
from design_files import CheckError, require  # noqa: E402

LIMITS = "signoff/cfe_top.limits.toml"
NETS = ("VDD", "VSS")


def main():
    log, mode = sys.argv[1], sys.argv[2]
    require([log, LIMITS])
    with open(LIMITS, "rb") as file:
        limit = tomllib.load(file).get("limits", {}).get("ir_drop_pct")
    if limit is None:
        raise CheckError(f"no ir_drop_pct in {LIMITS}")
    text = open(log).read()
    if "Error" in text:
        raise CheckError(f"the analysis stopped: {text[text.index('Error'):].splitlines()[0]}")
    drops = {}
    for net, percent in re.findall(r"Net\s*:\s*(\S+).*?Percentage drop\s*:\s*([\d.eE+-]+)\s*%", text, re.S):
        drops[net] = float(percent)
    missing = [net for net in NETS if net not in drops]
    if missing:
        raise CheckError(f"no drop of {', '.join(missing)} in {log}")
    for line in re.findall(r"^load .*$", text, re.M):
        print(line)
    faults = [net for net in NETS if drops[net] > limit]
    for net in NETS:
        print(f"top-ir: {net} {drops[net]:.2f}% against {limit}%")
    figures = ", ".join(f"{net} {drops[net]:.2f}%" for net in NETS)
    print(f"top-ir cfe_top: {'FAIL' if faults else 'PASS'}, {figures} against {limit}% "
          f"with the partitions drawn {'at one point each' if mode == 'point' else 'over their area'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"top-ir cfe_top: FAIL, {error}")
        sys.exit(1)

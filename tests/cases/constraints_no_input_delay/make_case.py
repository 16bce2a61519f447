#!/usr/bin/env python3
# ============================================================================
# make_case.py : reader port constraints without the head's input delay
# ============================================================================
"""Usage: make_case.py PORTS_SDC OUT_SDC

Writes a copy of the reader's port constraints with the head broadcast's
input budget left out. Stops when that statement is not found exactly
once, so that the case never runs on the full constraints.
"""

import sys

DROPPED = "input_budget 0.70 [get_ports {head[*]}]"

source, target = sys.argv[1:3]
with open(source) as file:
    lines = file.readlines()

kept = [line for line in lines if " ".join(line.split()) != DROPPED]
if len(lines) - len(kept) != 1:
    sys.exit(f"make_case.py: \"{DROPPED}\" stands {len(lines) - len(kept)} times in {source}, not once")

with open(target, "w") as file:
    file.write(f"# Written by tests/cases/constraints_no_input_delay/make_case.py from {source},\n")
    file.write("# with the head broadcast's input budget left out\n")
    file.writelines(kept)

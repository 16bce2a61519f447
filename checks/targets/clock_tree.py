#!/usr/bin/env python3
# ============================================================================
# clock_tree.py : whether a level's netlist has its clock tree
# ============================================================================
"""Usage: clock_tree.py LEVEL NETLIST

Without a tree the clk port drives the flip-flops, macros and partitions
itself. More than ten such loads on the port's net mean that no tree was
built. Prints one line and exits 0 with a tree, 2 without.
"""

import re
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0])
from design_files import CheckError, read_netlist  # noqa: E402

REPEATER = re.compile(r"(BUFx\w+|HB\d\w*|INVx\w+|ICGx\w+)_ASAP7_75t_(R|L|SL)$")
DIRECT_LIMIT = 10


def main():
    level, path = sys.argv[1:3]
    modules = read_netlist(path)
    if level not in modules:
        raise CheckError(f"{path} has no module {level}")
    module = modules[level]

    nets = {"clk"}
    for target, source in module.assigns:
        if source in nets:
            nets.add(target)
    direct = []
    for master, name, pins in module.instances:
        if REPEATER.match(master):
            continue
        if any(bit in nets for bits in pins.values() for bit in bits):
            direct.append(name)
    if len(direct) > DIRECT_LIMIT:
        print(f"clock tree {level}: none, port clk drives {len(direct)} loads directly ({path})")
        return 2
    print(f"clock tree {level}: built, port clk drives {len(direct)} loads directly ({path})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"clock tree: FAIL, {error}")
        sys.exit(1)

#!/usr/bin/env python3
# ============================================================================
# edit_netlist.py : a bad netlist from a case description
# ============================================================================
"""Usage: edit_netlist.py CASE NETLIST OUTPUT

Ties one pin of one flip-flop to a constant. The case names the level,
the chain and the flop's place in it (from 1). The chain is traced in the
netlist itself, from its scan_in bit through repeaters to each SI pin,
so that the edit holds whatever stitch record the flow wrote last.
"""

import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0])
from design_files import CheckError, read_netlist  # noqa: E402

REPEATER = re.compile(r"(BUFx\w+|HB\d\w*|INVx\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_(R|L|SL)$")


def read_case(path):
    case = {}
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            key, _, value = line.partition(" ")
            case.setdefault(key, value.strip())
    return case


def chain_flops(module, chain, count):
    """Names of the first count flops of a chain, in shift order."""
    loads = collections.defaultdict(list)
    for master, name, pins in module.instances:
        for pin, bits in pins.items():
            if pin in ("A", "SI"):
                loads[bits[0]].append((master, name, pins))

    def next_flop(net):
        found, queue, seen = [], [net], {net}
        while queue:
            for master, name, pins in loads[queue.pop()]:
                if SCAN_FLOP.match(master) and pins.get("SI", [None])[0] in seen:
                    found.append((name, pins))
                elif REPEATER.match(master) and pins["A"][0] in seen and pins["Y"][0] not in seen:
                    seen.add(pins["Y"][0])
                    queue.append(pins["Y"][0])
        if len(found) != 1:
            raise CheckError(f"chain {chain}: net {net} reaches {len(found)} SI pins, not one")
        return found[0]

    flops, net = [], f"scan_in[{chain}]"
    while len(flops) < count:
        name, pins = next_flop(net)
        flops.append(name)
        net = pins["QN"][0]
    return flops


def main():
    case_path, netlist_path, output_path = sys.argv[1:4]
    case = read_case(case_path)
    chain, flop = int(case["chain"]), int(case["flop"])
    modules = read_netlist(netlist_path)
    if case["level"] not in modules:
        raise CheckError(f"{netlist_path} has no module {case['level']}")
    name = chain_flops(modules[case["level"]], chain, flop)[-1]

    text = open(netlist_path).read()
    start = re.search(r"\s\\?" + re.escape(name) + r"\s*\(", text)
    if start is None:
        raise CheckError(f"{name} is not in {netlist_path}")
    end = text.index(";", start.end())
    statement = text[start.start():end]
    edited, count = re.subn(r"\." + case["pin"] + r"\([^)]*\)", f".{case['pin']}({case['tie']})", statement)
    if count != 1:
        raise CheckError(f"{name} has no pin {case['pin']}")
    open(output_path, "w").write(text[:start.start()] + edited + text[end:])
    print(f"edit: flop {flop} of chain {chain} is {name}, {case['pin']} tied to {case['tie']}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"edit: FAIL, {error}")
        sys.exit(1)

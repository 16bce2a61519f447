#!/usr/bin/env python3
# ============================================================================
# scan_structure.py : scan enable and scan input fan-out of a netlist
# ============================================================================
"""Usage: scan_structure.py LEVEL NETLIST LEF...

Every SDFH's SE pin, and at the top every partition's scan_en pin, must be
reached from the scan_en port through repeaters alone (buffers, and
inverters in even numbers). Every scan_in bit must reach exactly one load
through repeaters alone, an SDFH's SI pin or, at the top, a partition's
scan_in pin, also with an even number of inversions.
"""

import collections
import re
import sys

sys.path.insert(0, __file__.rsplit("/", 2)[0])
from design_files import CheckError, read_lef, read_netlist, require  # noqa: E402

BUFFER = re.compile(r"(BUFx\w+|HB\d\w*)_ASAP7_75t_(R|L|SL)$")
# The repair also drives long nets with the kit's large clock inverters
# (CKINVDCx20 on the log's scan enable tree, run 96)
INVERTER = re.compile(r"(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"SDFH\w*_ASAP7_75t_(R|L|SL)$")
PARTITIONS = ("cfe_log", "cfe_reader")


def direction(masters, master, pin):
    pins = masters.get(master, {}).get("pins", {})
    # A one-bit bus connected as a whole names no index in the netlist
    found = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin)) or pins.get(f"{pin}[0]")
    if found is None:
        raise CheckError(f"no direction for pin {pin} of {master}")
    return found


def main():
    level, netlist_path = sys.argv[1:3]
    require(sys.argv[2:])
    masters = read_lef(sys.argv[3:])
    modules = read_netlist(netlist_path)
    if level not in modules:
        raise CheckError(f"{netlist_path} has no module {level}")
    module = modules[level]

    # Loads and drivers of every net bit
    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for master, name, pins in module.instances:
        if master not in masters:
            raise CheckError(f"no LEF for {master} ({name})")
        for pin, bits in pins.items():
            bit_names = [pin] if len(bits) == 1 else [f"{pin}[{len(bits) - 1 - i}]" for i in range(len(bits))]
            for pin_bit, net in zip(bit_names, bits):
                way = direction(masters, master, pin_bit)
                (drivers if way == "OUTPUT" else loads)[net].append((master, name, pin_bit))
    for target, source in module.assigns:
        loads[source].append(("assign", target, "A"))
        drivers[target].append(("assign", source, "Y"))
    for port, way in module.ports.items():
        for bit in module.bits(port):
            (drivers if way == "input" else loads)[bit].append(("port", bit, "-"))
    output_of = {}
    for master, name, pins in module.instances:
        if BUFFER.match(master) or INVERTER.match(master):
            output_of[name] = pins["Y"][0]

    def through_repeaters(root):
        """Nets reached from root through repeaters, each with its inversion,
        and the loads where the repeaters end."""
        reached, ends, queue = {(root, 0)}, [], [(root, 0)]
        inverters = set()
        while queue:
            net, inverted = queue.pop()
            for master, name, pin in loads[net]:
                if master == "assign":
                    following = (name, inverted)
                elif BUFFER.match(master) and pin == "A":
                    following = (output_of[name], inverted)
                elif INVERTER.match(master) and pin == "A":
                    following = (output_of[name], 1 - inverted)
                    inverters.add(name)
                else:
                    ends.append((master, name, pin, inverted))
                    continue
                if following not in reached:
                    reached.add(following)
                    queue.append(following)
        return reached, ends, inverters

    faults = []

    # Scan enable
    if "scan_en" not in module.ports:
        raise CheckError(f"{level} has no scan_en port")
    reached, _, inverters = through_repeaters("scan_en")
    for net, _ in reached:
        if len(drivers[net]) != 1:
            faults.append(f"scan_en net {net} has {len(drivers[net])} drivers")
    true_nets = {net for net, inverted in reached if not inverted}
    enables = 0
    for master, name, pins in module.instances:
        pin = "SE" if SCAN_FLOP.match(master) else "scan_en" if master in PARTITIONS else None
        if pin is None:
            continue
        enables += 1
        net = pins.get(pin, [None])[0]
        if net not in true_nets:
            faults.append(f"{name} ({master}) {pin} is on {net}, not reached from scan_en through repeaters")
    repeaters = len({net for net, _ in reached}) - 1
    print(f"{level}: {enables} scan enable pins, scan_en tree of {repeaters} repeaters, {len(inverters)} of them inverters")

    # Scan inputs
    scan_in = module.bits("scan_in") if "scan_in" in module.ports else []
    if not scan_in:
        raise CheckError(f"{level} has no scan_in port")
    for bit in scan_in:
        _, ends, _ = through_repeaters(bit)
        good = [end for end in ends if not end[3] and (end[2] == "SI" and SCAN_FLOP.match(end[0])
                or end[0] in PARTITIONS and end[2].startswith("scan_in["))]
        if len(ends) != 1 or len(good) != 1:
            described = ", ".join(f"{name}/{pin}" for _, name, pin, _ in ends[:4]) or "nothing"
            faults.append(f"{bit} reaches {len(ends)} loads ({described}), not one scan input")
    print(f"{level}: {len(scan_in)} scan inputs traced")

    for fault in faults[:20]:
        print(f"{level}: {fault}")
    if len(faults) > 20:
        print(f"{level}: {len(faults) - 20} more faults")
    print(f"scan structure {level}: {'FAIL' if faults else 'PASS'}, {len(faults)} {'fault' if len(faults) == 1 else 'faults'}")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan structure {sys.argv[1]}: FAIL, {error}")
        sys.exit(1)

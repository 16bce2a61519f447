#!/usr/bin/env python3
# ============================================================================
# clock_skew.py : port register skew and partition insertion delay, flat
# ============================================================================
"""Usage: clock_skew.py PERIOD_PS ARRIVALS...

Each ARRIVALS file holds one corner's clock arrivals from the flat timing
session, a line each:

    corner SS
    insertion u_log 212.4
    register u_log/u_control.head[3]$_SDFF_PP0_/CLK 301.2 port
    register u_reader0/cred_valid_q$_SDFF_PP0_/CLK 296.8

Every register marked port must lie within 5% of the period of the mean
arrival over all registers of the engine at that corner, the bar that
sign-off holds each level's own port registers to. Insertion delays at
the partitions' clk pins are reported.
"""

import statistics
import sys

SHARE = 0.05


class CheckError(Exception):
    pass


def read_arrivals(path):
    corner, insertion, registers = None, {}, []
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        raise CheckError(f"missing {path}")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "corner" and len(words) == 2:
            corner = words[1]
        elif words[0] == "insertion" and len(words) == 3:
            insertion[words[1]] = float(words[2])
        elif words[0] == "register" and len(words) in (3, 4):
            registers.append((words[1], float(words[2]), words[3:] == ["port"]))
        else:
            raise CheckError(f"unparsed line in {path}: {line[:60]}")
    if corner is None or not registers or not insertion:
        raise CheckError(f"{path} lacks its corner, registers or insertion delays")
    if not any(port for _, _, port in registers):
        raise CheckError(f"{path} marks no port register")
    return corner, insertion, registers


def main():
    period = float(sys.argv[1])
    bar = SHARE * period
    faults = []
    worst_all = 0.0
    for path in sys.argv[2:]:
        corner, insertion, registers = read_arrivals(path)
        mean = statistics.mean(arrival for _, arrival, _ in registers)
        ports = [(abs(arrival - mean), name, arrival) for name, arrival, port in registers if port]
        worst, worst_name, worst_arrival = max(ports)
        worst_all = max(worst_all, worst)
        over = [entry for entry in ports if entry[0] > bar]
        print(f"{corner}: {len(registers)} registers, mean arrival {mean:.1f} ps, "
              f"{len(ports)} port registers, worst {worst_name} at {worst_arrival:.1f} ps ({worst:.1f} ps off)")
        for name in sorted(insertion):
            print(f"{corner}: insertion delay at {name}/clk {insertion[name]:.1f} ps")
        if over:
            noun = "port register" if len(over) == 1 else "port registers"
            faults.append(f"{corner}: {len(over)} {noun} more than {bar:.1f} ps from the mean, "
                          f"worst {worst_name} {worst:.1f} ps off")
    for fault in faults:
        print(f"clock skew: {fault}")
    print(f"clock skew: {'FAIL' if faults else 'PASS'}, worst port register {worst_all:.1f} ps from the mean "
          f"against {bar:.1f} ps")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"clock skew: FAIL, {error}")
        sys.exit(1)

#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================
"""Usage: check_floorplan.py LEVEL DEF CHAINS SETTINGS [LEF ...]

Holds a placed DEF, its scan chain record and the level's flow settings to
the floorplan: utilization, keep-outs around macros, pin sides, macro
orientation, chain count and length, and routing layers. Prints one line
for each fault and exits 1 if there is any.
"""

import re
import sys

PIN_SIDE = {
    "cfe_log": [
        (r"upd_record\[(\d+)\]", "top"),
        (r"upd_(valid|ready|key|seq).*|head\[.*|clk|rst_n|scan_.*", "top"),
        (r"(req|ret)_\w+\[(\d+)\]", "lane"),
    ],
    "cfe_reader": [
        (r"(req|ret)_\w+\[.*|head\[.*|cfg_.*|ready|clk|rst_n|scan_.*", "right"),
        (r"rec_.*|cred_.*", "bottom"),
    ],
    "cfe_top": [
        (r"in_.*", "top"),
        (r"rec\d_.*|cred\d_.*", "bottom"),
        (r"clk|rst_n|scan_.*", "left"),
    ],
}
LANE_WIDTHS = {"req_valid": 1, "req_hold": 1, "ret_valid": 1, "ret_entry_valid": 1,
               "ret_lapped": 1, "req_pos": 15, "ret_type": 4, "ret_key": 12,
               "ret_seq": 32, "ret_record": 512}
TOP_LAYER = {"cfe_log": "M6", "cfe_reader": "M6", "cfe_top": "M7"}
UTILIZATION = {"cfe_log": (0.45, 0.70), "cfe_reader": (0.55, 0.75), "cfe_top": (0.0, 1.0)}


def settings(path):
    found = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if match:
            found[match.group(1)] = match.group(2).strip("{}")
    return found


def lef_sizes(paths):
    sizes, name = {}, None
    for path in paths:
        for line in open(path):
            match = re.match(r"MACRO (\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    design = {"components": [], "pins": {}, "layers": set()}
    section = None
    pin = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            design["units"] = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[2], numbers[3]
        elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) ", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "COMPONENTS":
            match = re.match(r"\s*- (\S+) (\S+) \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                design["components"].append((match.group(1), match.group(2), int(match.group(4)),
                                             int(match.group(5)), match.group(6)))
        elif section == "PINS":
            match = re.match(r"\s*- (\S+) \+ NET", line)
            if match:
                pin = None if "USE POWER" in line or "USE GROUND" in line else match.group(1)
            match = re.search(r"LAYER (\S+)", line)
            if match and pin:
                design["pins"].setdefault(pin, {})["layer"] = match.group(1)
            match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                design["pins"][pin]["at"] = int(match.group(2)), int(match.group(3))
        elif section == "NETS":
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", line):
                design["layers"].add(layer)
    return design


def main():
    level, def_path, chains_path, settings_path = sys.argv[1:5]
    sizes = lef_sizes(sys.argv[5:])
    config = settings(settings_path)
    design = read_def(def_path)
    units = design["units"]
    die_width, die_height = (value / units for value in design["die"])
    faults = []

    # Utilization of cells and macros over the core
    margin = float(config.get("core_margin", 0))
    core = (die_width - 2 * margin) * (die_height - 2 * margin)
    used = sum(sizes.get(master, (0, 0))[0] * sizes.get(master, (0, 0))[1]
               for _, master, *_ in design["components"])
    low, high = UTILIZATION[level]
    if not low <= used / core <= high:
        faults.append(f"utilization {100 * used / core:.1f}% outside {100 * low:.0f} to {100 * high:.0f}%")

    # Macros: inside the die, orientation by row, and keep-outs
    halo_x, halo_y = (float(value) for value in config.get("macro_halo", "{1.0 1.0}").strip("{}").split())
    blocks = []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes or not (master.startswith("fakeram") or master.startswith("cfe_")):
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = x / units, y / units
        blocks.append((name, master, left, bottom, left + width, bottom + height, orient))
        if left < 0 or bottom < 0 or left + width > die_width + 1e-6 or bottom + height > die_height + 1e-6:
            faults.append(f"macro {name} lies outside the die")
        # A FinFET SRAM keeps the cells' fin and poly direction
        if master.startswith("fakeram") and orient not in ("N", "FN", "S", "FS"):
            faults.append(f"macro {name} is {orient}, turned against the rows")
        if level == "cfe_top" and master == "cfe_reader":
            east = left > die_width / 2
            if orient != ("FN" if east else "N"):
                faults.append(f"reader {name} is {orient}, not facing the log")
    for index, first in enumerate(blocks):
        for second in blocks[index + 1:]:
            if first[2] < second[4] and second[2] < first[4] and first[3] < second[5] and second[3] < first[5]:
                faults.append(f"macros {first[0]} and {second[0]} overlap")
    for name, master, x, y, orient in design["components"]:
        if master.startswith("fakeram") or master.startswith("cfe_") or master not in sizes:
            continue
        if master.startswith("TAPCELL"):
            continue
        left, bottom = x / units, y / units
        right, top = left + sizes[master][0], bottom + sizes[master][1]
        for block in blocks:
            if (left < block[4] + halo_x - 1e-6 and block[2] - halo_x + 1e-6 < right
                    and bottom < block[5] + halo_y - 1e-6 and block[3] - halo_y + 1e-6 < top):
                faults.append(f"cell {name} lies in the keep-out of {block[0]}")
                break

    # Pin sides; the west readers own the first half of the log's lanes
    lanes = sum(1 for pin in design["pins"] if re.fullmatch(r"ret_valid\[\d+\]", pin))
    for pin, shape in design["pins"].items():
        if "at" not in shape:
            continue
        x, y = (value / units for value in shape["at"])
        side = min((x, "left"), (die_width - x, "right"), (y, "bottom"), (die_height - y, "top"))[1]
        for pattern, wanted in PIN_SIDE[level]:
            match = re.fullmatch(pattern, pin)
            if not match:
                continue
            if wanted == "lane":
                bus = re.match(r"(\w+)\[(\d+)\]", pin)
                lane = int(bus.group(2)) // LANE_WIDTHS[bus.group(1)]
                wanted = "left" if lane < lanes // 2 else "right"
            if side != wanted:
                faults.append(f"pin {pin} on the {side} edge, not the {wanted}")
            break
        if shape.get("layer") and int(shape["layer"][1:]) > int(TOP_LAYER[level][1:]):
            faults.append(f"pin {pin} on {shape['layer']}, above {TOP_LAYER[level]}")

    # Routing layers
    top = config.get("routing_layers", "").split("-")[-1]
    if top != TOP_LAYER[level]:
        faults.append(f"routing layers end at {top}, not {TOP_LAYER[level]}")
    for layer in design["layers"]:
        if int(layer[1:]) > int(TOP_LAYER[level][1:]):
            faults.append(f"signal wires on {layer}")

    # Scan chains
    limit = int(config.get("chain_limit", 1000))
    count = int(config.get("scan_chains", 0))
    chains = [line.split() for line in open(chains_path) if line.startswith("chain ")]
    if len(chains) != count:
        faults.append(f"{len(chains)} scan chains, not {count}")
    stitched = set()
    for fields in chains:
        if int(fields[2]) > limit:
            faults.append(f"scan chain {fields[1]} holds {fields[2]} flops, over {limit}")
        stitched.update(fields[3:])
    flops = {name for name, master, *_ in design["components"] if master.startswith("SDFH")}
    if flops - stitched:
        faults.append(f"{len(flops - stitched)} scan flops on no chain")

    for fault in faults[:200]:
        print(f"{level}: {fault}")
    print(f"{level}: {len(faults)} faults, utilization {100 * used / core:.1f}%, "
          f"{len(blocks)} macros, {len(chains)} chains")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()

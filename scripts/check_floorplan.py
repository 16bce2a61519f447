#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================
"""Usage: check_floorplan.py LEVEL DEF CHAINS SETTINGS [LEF ...]

Holds a placed DEF, its scan chain record and the level's flow settings to
the floorplan: utilization, keep-outs around macros, pin sides, macro
orientation, chain count and length, and routing layers. The supply pins
and the special wires of the supply nets, vias included, must stay at or
below routing.top_supply_layer of signoff/LEVEL.limits.toml. A via counts
by its metal layers, taken from the DEF's VIAS and the LEFs' VIA
definitions, so the technology LEF goes among the LEFs. Prints one line
for each fault and exits 1 if there is any, or 2 on an input that it
can't read.
"""

import os
import re
import sys
import tomllib

LIMITS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "signoff", "{}.limits.toml")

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


class InputError(Exception):
    pass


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
            match = re.match(r"END (\S+)", line)
            if match and match.group(1) == name:
                name = None
    return sizes


def lef_vias(paths):
    vias, name = {}, None
    for path in paths:
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA" and not line[0].isspace():
                name = words[1]
                vias[name] = set()
            elif name and words[:1] == ["LAYER"] and not re.fullmatch(r"V\d+;?", words[1]):
                vias[name].add(words[1].rstrip(";"))
            elif name and words == ["END", name]:
                name = None
    return vias


def supply_limit(level):
    path = LIMITS.format(level)
    try:
        with open(path, "rb") as file:
            layer = tomllib.load(file).get("routing", {}).get("top_supply_layer")
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not isinstance(layer, str) or not re.fullmatch(r"M\d+", layer):
        raise InputError(f"no metal routing.top_supply_layer in {path}")
    return layer


def above(layer, top):
    """Whether a metal or cut layer lies above the metal layer top."""
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if not match:
        return True
    index = int(match.group(2))
    return index > int(top[1:]) or (match.group(1) == "V" and index >= int(top[1:]))


def statements(lines):
    """Statements of a DEF section, each as its words, ended by a semicolon."""
    words = []
    for line in lines:
        if line.startswith("END "):
            if words:
                raise InputError(f"statement cut off by {line.strip()}")
            return
        for word in line.replace(";", " ; ").split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


def def_vias(words):
    """Metal layers of one via of the DEF's VIAS section."""
    layers = set()
    for index, word in enumerate(words):
        if word == "LAYERS":
            layers.update(words[index + 1:index + 4])
        elif word in ("RECT", "POLYGON"):
            layers.add(words[index + 1])
    return {layer for layer in layers if not re.fullmatch(r"V\d+", layer)}


def pin_statement(words, design, vias):
    """A pin: supply pins keep every layer, signal pins a layer and a place."""
    name = words[1]
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    layers = [words[index + 1] for index, word in enumerate(words) if word == "LAYER"]
    for index, word in enumerate(words):
        if word == "VIA":
            if words[index + 1] not in vias:
                raise InputError(f"pin {name} holds via {words[index + 1]}, defined in no VIAS or LEF")
            layers += sorted(vias[words[index + 1]])
    if use in ("POWER", "GROUND"):
        design["supply_pins"][name] = set(layers)
        return
    shape = {}
    if layers:
        shape["layer"] = layers[-1]
    for index, word in enumerate(words[:-3]):
        if word in ("PLACED", "FIXED") and words[index + 1] == "(":
            shape["at"] = int(words[index + 2]), int(words[index + 3])
    if shape:
        design["pins"][name] = shape


ROUTE_WORDS = {"(", ")", "*", "+", "NEW", "MASK", "SHAPE", "STYLE", "DO", "BY", "STEP", "ROUTED", "FIXED",
               "COVER", "SHIELD", "RECT", "POLYGON", "VIA", "USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN",
               "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY"}


def special_net(words, vias):
    """Name, use and every layer that a special net's wires and vias take."""
    name, use, layers = words[1], "SIGNAL", set()
    for index, word in enumerate(words):
        following = words[index + 1] if index + 1 < len(words) else None
        if word == "USE":
            use = following
        elif word in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON") and following not in (None, "("):
            layers.add(following)
        elif word == "SHIELD":
            layers.add(words[index + 2])
        elif word == "VIA" and following in vias:
            layers.update(vias[following])
        elif word == "VIA":
            raise InputError(f"special net {name} holds via {following}, defined in no VIAS or LEF")
        elif word == ")" and following is not None and following not in ROUTE_WORDS and \
                not re.fullmatch(r"-?\d+", following):
            if following not in vias:
                raise InputError(f"special net {name} holds via {following}, defined in no VIAS or LEF")
            layers.update(vias[following])
    return name, use, layers


def read_def(path, vias):
    design = {"components": [], "pins": {}, "supply_pins": {}, "layers": set(), "special": []}
    vias = dict(vias)
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[2], numbers[3]
            elif re.match(r"(VIAS|PINS|SPECIALNETS) ", line):
                for words in statements(file):
                    if words[0] != "-":
                        raise InputError(f"{line.split()[0]} statement that is not read: {' '.join(words[:6])}")
                    if line.startswith("VIAS"):
                        vias[words[1]] = def_vias(words)
                    elif line.startswith("PINS"):
                        pin_statement(words, design, vias)
                    else:
                        design["special"].append(special_net(words, vias))
            elif re.match(r"(COMPONENTS|NETS) ", line):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) \+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    design["components"].append((match.group(1), match.group(2), int(match.group(4)),
                                                 int(match.group(5)), match.group(6)))
            elif section == "NETS":
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", line):
                    design["layers"].add(layer)
    return design


def main():
    level, def_path, chains_path, settings_path = sys.argv[1:5]
    sizes = lef_sizes(sys.argv[5:])
    config = settings(settings_path)
    supply_top = supply_limit(level)
    design = read_def(def_path, lef_vias(sys.argv[5:]))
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

    # Supply grid and pins, and any other special wiring
    for pin, layers in sorted(design["supply_pins"].items()):
        if not layers:
            faults.append(f"supply pin {pin} has no layer")
        for layer in sorted(layers):
            if above(layer, supply_top):
                faults.append(f"supply pin {pin} on {layer}, above {supply_top}")
    for net, use, layers in design["special"]:
        kind, top = ("supply", supply_top) if use in ("POWER", "GROUND") else ("special", TOP_LAYER[level])
        for layer in sorted(layers):
            if above(layer, top):
                faults.append(f"{kind} wires of {net} on {layer}, above {top}")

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
    supply_layers = set().union(*design["supply_pins"].values(),
                                *(layers for _, use, layers in design["special"] if use in ("POWER", "GROUND")))
    print(f"{level}: {len(faults)} faults, utilization {100 * used / core:.1f}%, "
          f"{len(blocks)} macros, {len(chains)} chains, supply on {' '.join(sorted(supply_layers)) or 'no layer'} "
          f"against {supply_top}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    # A crash would exit 1, the status of a layout with faults
    try:
        main()
    except (InputError, OSError) as error:
        print(f"{sys.argv[1]}: not checked, {error}")
        sys.exit(2)
    except Exception as error:
        print(f"{sys.argv[1]}: not checked, {type(error).__name__}: {error}")
        sys.exit(2)

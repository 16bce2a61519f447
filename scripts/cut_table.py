#!/usr/bin/env python3
# ============================================================================
# cut_table.py : nets and tracks at each vertical cut of the log
# ============================================================================
"""Usage: cut_table.py DEF GUIDES REPORT PICTURE"""

import os
import re
import sys
import time

import numpy as np

from route_budget import write_png


class InputError(Exception):
    """Inputs that are missing or that could not be read in full."""

    def __init__(self, errors):
        super().__init__(errors[0])
        self.errors = errors


# ----------------------------------------------------------------------------
# Layers, macros and groups
# ----------------------------------------------------------------------------

ROUTING = ("M1", "M2", "M3", "M4", "M5", "M6")
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5")
MACRO_BLOCKS = ("M1", "M2", "M3", "M4")
MACRO_SIZES = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0),
               "fakeram7_256x32": (8.36, 42.0)}
GROUPS = ((r"g_slice\[(\d+)\]\.u_slice\.", "S{}"), (r"u_header\.", "H"), (r"u_table\.", "T"))

CORE_MARGIN = 1.08
STEP = 5.4

# Rails take two of every seven M2 tracks
M2_RAILS = 5 / 7
# Long wires are given a quarter of the free M2 tracks at a cut. M2 is the
# cells' pin access layer and carries their short hops, which the router
# serves first, so the table does not count on more than that.
M2_SHARE = 0.25
# A track is lost when its centre lies within three quarters of a pitch of
# a blockage: half a wire and one spacing, as the kit's wires on these
# layers are half a pitch wide.
CLEARANCE = 0.75
# Picture tiles are whole gcells, so that no guide is split between tiles
TILE_GCELLS = 10

# ----------------------------------------------------------------------------
# Netlist terms
# ----------------------------------------------------------------------------

# The kit's clock inverter CKINVDC is followed as well, since repair also
# puts it on data nets.
REPEATER = re.compile(r"(BUF|INV|HB|CKINVDC)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
LANE_REGISTER = re.compile(r"g_lane\[\d+\]\.(lane_q|return_q)\[")
QUEUE_REGISTER = re.compile(r"g_queue\[\d+\]\.u_queue\.(?!entry\[)")

REACH_CLOCK, REACH_RETURN, REACH_WRITE, REACH_ADDRESS = 1, 2, 4, 8

RULES = (
    ("clock", "reaches a clock pin (CLK of a flip-flop or clock gate, clk of a macro),\n"
              "           or starts at the clk port or a clock gate's GCLK"),
    ("return", "reaches a ret_* port, or starts at a lane register (g_lane[..].lane_q\n"
               "           or g_lane[..].return_q, in a record group or the header)"),
    ("request", "starts at a req_* port, or at a request queue register other than\n"
                "           its entries (g_queue[..].u_queue: front_request, filled, hold)"),
    ("read", "starts at a macro's rd_out pin, counted by the macro's group (rd_S0\n"
             "           to rd_T): the read data up to its first register or multiplexer"),
    ("write", "reaches a macro's wd_in pin"),
    ("address", "reaches a macro's addr_in, ce_in or we_in pin"),
    ("other", "every other net: control, the update path before the write ports,\n"
              "           scan and reset"),
)


def clean(name):
    return name.replace("\\", "")


def group_of(instance):
    for pattern, label in GROUPS:
        match = re.match(pattern, instance)
        if match:
            return label.format(*match.groups())
    return None


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SKIPPED_SECTIONS = {"VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS",
                    "PROPERTYDEFINITIONS", "STYLES", "SLOTS", "SCANCHAINS"}
READ_SECTIONS = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS"}
PLACEMENT = ("PLACED", "FIXED", "FIRM", "COVER")


def read_def(path):
    design = {"name": None, "units": None, "die": None, "tracks": {}, "gcells": {"X": [], "Y": []},
              "masters": {}, "macros": [], "ports": {}, "stripes": [], "nets": {}}
    errors = []
    section = None
    statement = []
    start = 0

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue

            if section in SKIPPED_SECTIONS:
                if text.startswith("END " + section):
                    section = None
                continue

            if section in READ_SECTIONS:
                if text.startswith("END " + section):
                    if statement:
                        errors.append(f"{path}:{start}: statement without its ';'")
                    section, statement = None, []
                    continue
                if not statement:
                    start = number
                    if not text.startswith("-"):
                        errors.append(f"{path}:{number}: not a {section} statement: {text[:60]}")
                        continue
                statement.append(text)
                if text.endswith(";"):
                    words = " ".join(statement).split()
                    statement = []
                    try:
                        read_statement(section, words, design)
                    except (IndexError, ValueError) as error:
                        errors.append(f"{path}:{start}: {section} statement not read ({error})")
                continue

            words = text.split()
            keyword = words[0]
            if keyword == "END" and words[1:2] == ["DESIGN"]:
                break
            if keyword in SKIPPED_SECTIONS:
                section = keyword
            elif keyword in READ_SECTIONS:
                section = keyword
            elif keyword not in HEADER_STATEMENTS:
                errors.append(f"{path}:{number}: unknown statement {keyword}")
            elif keyword == "DESIGN":
                design["name"] = words[1]
            elif keyword == "UNITS":
                design["units"] = int(words[3])
            elif keyword == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", text)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif keyword == "TRACKS":
                match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) (?:MASK \d+ (?:SAMEMASK )?)?"
                                 r"LAYER (\S+) ;", text)
                if not match:
                    errors.append(f"{path}:{number}: TRACKS not read: {text}")
                    continue
                axis, first, count, step, layer = match.groups()
                positions = int(first) + int(step) * np.arange(int(count))
                design["tracks"].setdefault((layer, axis), []).append(positions)
            elif keyword == "GCELLGRID":
                match = re.match(r"GCELLGRID ([XY]) (-?\d+) DO (\d+) STEP (\d+) ;", text)
                if not match:
                    errors.append(f"{path}:{number}: GCELLGRID not read: {text}")
                    continue
                axis, first, count, step = match.groups()
                design["gcells"][axis].extend(int(first) + int(step) * i for i in range(int(count)))

    if section is not None:
        errors.append(f"{path}: ends inside {section}")
    for key in ("name", "units", "die"):
        if design[key] is None:
            errors.append(f"{path}: no {key.upper() if key != 'name' else 'DESIGN'} statement")
    for axis in "XY":
        if not design["gcells"][axis]:
            errors.append(f"{path}: no GCELLGRID {axis}")
    if not design["nets"]:
        errors.append(f"{path}: no NETS")
    if errors:
        raise InputError(errors)

    for key, parts in design["tracks"].items():
        design["tracks"][key] = np.unique(np.concatenate(parts))
    check_connections(path, design)
    return design


def read_statement(section, words, design):
    name = clean(words[1])

    if section == "COMPONENTS":
        master = words[2]
        design["masters"][name] = master
        if master.startswith("fakeram"):
            if master not in MACRO_SIZES:
                raise ValueError(f"macro {name} of unknown master {master}")
            index = next((i for i, word in enumerate(words) if word in PLACEMENT), None)
            if index is None:
                raise ValueError(f"macro {name} is not placed")
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            if orient not in ("N", "S", "FN", "FS"):
                raise ValueError(f"macro {name} in orientation {orient}, which is not read")
            design["macros"].append((name, master, x, y))

    elif section == "PINS":
        if "DIRECTION" not in words:
            raise ValueError(f"pin {name} has no DIRECTION")
        design["ports"][name] = words[words.index("DIRECTION") + 1]

    elif section == "SPECIALNETS":
        read_special_wiring(words, design)

    elif section == "NETS":
        connections = []
        index = 2
        while words[index] == "(":
            if words[index + 3] != ")":
                raise ValueError(f"net {name}: connection not read at '{' '.join(words[index:index + 4])}'")
            connections.append((clean(words[index + 1]), words[index + 2]))
            index += 4
        if words[index] not in ("+", ";"):
            raise ValueError(f"net {name}: unexpected '{words[index]}'")
        design["nets"][name] = connections


def read_special_wiring(words, design):
    """Wide straps and rectangles of the supply nets, as blockages."""
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and words[index + 1] in ROUTING:
            layer, width = words[index + 1], int(words[index + 2])
            index += 3
            shape = None
            while words[index] == "+":
                if words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                index += 3
            points = []
            while index < len(words) and words[index] == "(":
                end = words.index(")", index)
                coordinates = words[index + 1:end]
                x = points[-1][0] if coordinates[0] == "*" else int(coordinates[0])
                y = points[-1][1] if coordinates[1] == "*" else int(coordinates[1])
                points.append((x, y))
                index = end + 1
            if width > 0 and shape != "FOLLOWPIN" and len(points) == 2:
                (x1, y1), (x2, y2) = points
                half = width // 2
                if y1 == y2:
                    design["stripes"].append((layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
                elif x1 == x2:
                    design["stripes"].append((layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
            continue
        if word == "RECT" and index + 9 < len(words) and words[index + 1] in ROUTING:
            x1, y1, x2, y2 = (int(words[index + k]) for k in (3, 4, 7, 8))
            design["stripes"].append((words[index + 1], min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 10
            continue
        index += 1


def check_connections(path, design):
    errors = []
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                if pin not in design["ports"]:
                    errors.append(f"{path}: net {net} names port {pin}, which PINS lacks")
            elif instance not in design["masters"]:
                errors.append(f"{path}: net {net} names instance {instance}, which COMPONENTS lacks")
    if errors:
        raise InputError(errors)


# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

def read_guides(path, nets):
    """Boxes as arrays of net index, layer index and corners."""
    errors = []
    names, boxes = [], []
    net = None
    state = "name"
    seen = set()

    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if state == "name":
                if len(words) == 1 and words[0] not in "()":
                    net = words[0]
                    if net in seen:
                        errors.append(f"{path}:{number}: net {net} given twice")
                    seen.add(net)
                    if net not in nets:
                        errors.append(f"{path}:{number}: net {net} is not in the DEF")
                    names.append(net)
                    state = "open"
                else:
                    errors.append(f"{path}:{number}: expected a net name, read '{line.strip()}'")
            elif state == "open":
                if words == ["("]:
                    state = "box"
                    count = 0
                else:
                    errors.append(f"{path}:{number}: expected '(' after net {net}")
                    state = "name"
            elif words == [")"]:
                if count == 0:
                    errors.append(f"{path}:{number}: net {net} has no guide")
                state = "name"
            elif len(words) == 5 and all(re.fullmatch(r"-?\d+", word) for word in words[:4]):
                count += 1
                if words[4] not in ROUTING:
                    errors.append(f"{path}:{number}: layer {words[4]} is not a routing layer of the log "
                                  f"({ROUTING[0]} to {ROUTING[-1]})")
                    continue
                x1, y1, x2, y2 = (int(word) for word in words[:4])
                if x2 <= x1 or y2 <= y1:
                    errors.append(f"{path}:{number}: empty box")
                    continue
                boxes.append((len(names) - 1, ROUTING.index(words[4]), x1, y1, x2, y2))
            else:
                errors.append(f"{path}:{number}: not a guide box: '{line.strip()}'")

    if state != "name":
        errors.append(f"{path}: ends inside the guide of net {net}")
    if not names:
        errors.append(f"{path}: no nets")
    if errors:
        raise InputError(errors)
    columns = np.array(boxes, dtype=np.int64).T
    return names, columns


# ----------------------------------------------------------------------------
# Functions of the nets
# ----------------------------------------------------------------------------

def net_functions(design, groups):
    """Function index of every net, the column names, and notes on the
    nets that two rules claim and on the sources of the other nets."""
    masters, ports, nets = design["masters"], design["ports"], design["nets"]
    index = {name: i for i, name in enumerate(nets)}
    count = len(index)
    parent = np.full(count, -1)
    reach = np.zeros(count, dtype=np.int64)
    driver = [None] * count
    repeater_input = {}
    repeater_output = {}
    errors = []

    # Drivers and loads
    for net, connections in nets.items():
        i = index[net]
        for instance, pin in connections:
            if instance == "PIN":
                direction = ports[pin]
                if direction == "INPUT":
                    source = ("port", pin)
                else:
                    if pin.startswith("ret_"):
                        reach[i] |= REACH_RETURN
                    continue
            else:
                master = masters[instance]
                macro = master.startswith("fakeram")
                output = pin.startswith("rd_out") if macro else pin in OUTPUT_PINS
                if REPEATER.match(master):
                    if pin == "A":
                        repeater_input[instance] = i
                    elif pin == "Y":
                        repeater_output[instance] = i
                    else:
                        errors.append(f"repeater {instance} ({master}) has pin {pin}")
                if not output:
                    if pin == "CLK" or (macro and pin == "clk"):
                        reach[i] |= REACH_CLOCK
                    elif macro and pin.startswith("wd_in"):
                        reach[i] |= REACH_WRITE
                    elif macro and re.match(r"(addr_in|ce_in|we_in)", pin):
                        reach[i] |= REACH_ADDRESS
                    continue
                source = (instance, pin)
            if driver[i] is not None:
                errors.append(f"net {net} has two drivers, {driver[i]} and {source}")
            driver[i] = source
    if errors:
        raise InputError(errors)

    # Repeater trees: every net takes the root of the tree it splits
    for instance, output in repeater_output.items():
        if instance in repeater_input:
            parent[output] = repeater_input[instance]
    root = np.arange(count)
    for i in range(count):
        node, steps = i, 0
        while parent[node] >= 0:
            node = parent[node]
            steps += 1
            if steps > count:
                raise InputError([f"repeater loop through net {list(nets)[i]}"])
        root[i] = node
    tree_reach = np.zeros(count, dtype=np.int64)
    np.bitwise_or.at(tree_reach, root, reach)

    # Columns
    read_columns = [f"rd_{group}" for group in groups]
    columns = ["clock", "return", "request"] + read_columns + ["write", "address", "other"]
    column = {name: i for i, name in enumerate(columns)}

    function = np.zeros(count, dtype=np.int64)
    doubles = {}
    sources = {}
    for i in range(count):
        if root[i] != i:
            continue
        source = driver[i]
        kind, pin = source if source else (None, None)
        master = masters.get(kind, "")
        holds = []
        if tree_reach[i] & REACH_CLOCK or source == ("port", "clk") or (master.startswith("ICG") and pin == "GCLK"):
            holds.append("clock")
        if tree_reach[i] & REACH_RETURN or (kind not in (None, "port") and LANE_REGISTER.search(kind)):
            holds.append("return")
        if (kind == "port" and pin.startswith("req_")) or (kind not in (None, "port") and QUEUE_REGISTER.match(kind)):
            holds.append("request")
        if master.startswith("fakeram") and pin.startswith("rd_out"):
            holds.append(f"rd_{group_of(kind)}")
        if tree_reach[i] & REACH_WRITE:
            holds.append("write")
        if tree_reach[i] & REACH_ADDRESS:
            holds.append("address")
        if not holds:
            holds.append("other")
            label = source_label(source)
            sources[label] = sources.get(label, 0) + 1
        if len(holds) > 1:
            key = " and ".join(holds[:2])
            doubles[key] = doubles.get(key, 0) + 1
        function[i] = column[holds[0]]
    function = function[root]
    undriven = sum(1 for source in driver if source is None)
    return index, function, columns, doubles, sources, undriven


def source_label(source):
    """Where an other net's tree starts, by block."""
    if source is None:
        return "no driver"
    kind, pin = source
    if kind == "port":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    group = group_of(kind)
    if group:
        return "group " + group
    match = re.match(r"(g_queue|u_\w+)", kind)
    if match:
        return match.group(1)
    return "unnamed logic"


# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

def blockages(design, layer, units):
    rectangles = [rect[1:] for rect in design["stripes"] if rect[0] == layer]
    if layer in MACRO_BLOCKS:
        for name, master, x, y in design["macros"]:
            width, height = MACRO_SIZES[master]
            rectangles.append((x, y, x + round(width * units), y + round(height * units)))
    return rectangles


def free_tracks(tracks, rectangles, at, clearance, vertical=False):
    """Tracks that no blockage takes on the line across them at 'at'."""
    free = np.ones(len(tracks), dtype=bool)
    for x1, y1, x2, y2 in rectangles:
        if vertical:
            x1, y1, x2, y2 = y1, x1, y2, x2
        if x1 <= at <= x2:
            low = np.searchsorted(tracks, y1 - clearance, "right")
            high = np.searchsorted(tracks, y2 + clearance, "left")
            free[low:high] = False
    return free


def layer_tracks(design, layer, bounds, pitch_axis):
    """Track positions of a layer inside bounds, and its pitch."""
    key = (layer, pitch_axis)
    if key not in design["tracks"]:
        raise InputError([f"the DEF has no TRACKS {pitch_axis} for {layer}"])
    tracks = design["tracks"][key]
    low, high = (bounds[1], bounds[3]) if pitch_axis == "Y" else (bounds[0], bounds[2])
    tracks = tracks[(tracks >= low) & (tracks <= high)]
    if len(tracks) < 2:
        raise InputError([f"the DEF gives fewer than two {layer} tracks"])
    return tracks, int(np.median(np.diff(tracks)))


def corridors(design, core, units):
    """Y bands of the core that no macro covers anywhere along the log."""
    covered = []
    for name, master, x, y in design["macros"]:
        covered.append((y, y + round(MACRO_SIZES[master][1] * units)))
    bands = []
    bottom = core[1]
    for low, high in sorted(covered):
        if low > bottom:
            bands.append((bottom, min(low, core[3])))
        bottom = max(bottom, high)
    if bottom < core[3]:
        bands.append((bottom, core[3]))
    return [(low, high) for low, high in bands if high > low]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    started = time.time()
    if len(sys.argv) != 5:
        print(__doc__)
        return 2
    def_path, guide_path, report_path, picture_path = sys.argv[1:5]
    for path in (report_path, picture_path):
        if os.path.exists(path):
            os.remove(path)
    missing = [path for path in (def_path, guide_path) if not os.path.isfile(path)]
    if missing:
        raise InputError([f"missing {path}" for path in missing])

    design = read_def(def_path)
    units = design["units"]
    die = design["die"]
    margin = round(CORE_MARGIN * units)
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    names, (net_of, layer_of, box_x1, box_y1, box_x2, box_y2) = read_guides(guide_path, design["nets"])

    # Groups and cuts
    extents = {}
    for name, master, x, y in design["macros"]:
        group = group_of(name)
        if group is None:
            raise InputError([f"macro {name} belongs to no group (S0 to S3, H or T)"])
        width = round(MACRO_SIZES[master][0] * units)
        low, high = extents.get(group, (x, x + width))
        extents[group] = (min(low, x), max(high, x + width))
    groups = sorted(extents, key=lambda group: extents[group][0])

    lines = np.array(sorted(set(design["gcells"]["X"])))
    lines = lines[(lines > die[0]) & (lines < die[2])]
    marks = {}
    step = round(STEP * units)
    for x in range(die[0] + step, die[2], step):
        marks.setdefault(int(lines[np.argmin(np.abs(lines - x))]), [])
    for group in groups:
        west, east = extents[group]
        for label, x in (("west", west), ("middle", (west + east) // 2), ("east", east)):
            marks.setdefault(int(lines[np.argmin(np.abs(lines - x))]), []).append(f"{group} {label}")
    cuts = sorted(marks)

    # Functions
    net_index, function, columns, doubles, sources, undriven = net_functions(design, groups)
    guide_function = function[np.array([net_index[name] for name in names])]

    # Tracks at each cut
    tracks, pitch, rectangles = {}, {}, {}
    for layer in HORIZONTAL:
        tracks[layer], pitch[layer] = layer_tracks(design, layer, core, "Y")
        rectangles[layer] = blockages(design, layer, units)
    bands = corridors(design, core, units)
    corridor_height = sum(high - low for low, high in bands) / units
    in_corridor = np.zeros(len(tracks["M4"]), dtype=bool)
    for low, high in bands:
        clearance = CLEARANCE * pitch["M4"]
        in_corridor |= (tracks["M4"] >= low + clearance) & (tracks["M4"] <= high - clearance)

    def capacity(layer, x):
        free = free_tracks(tracks[layer], rectangles[layer], x, CLEARANCE * pitch[layer])
        if layer == "M4":
            return float((free & in_corridor).sum())
        if layer == "M2":
            return free.sum() * M2_RAILS * M2_SHARE
        return float(free.sum())

    # Nets across each cut
    horizontal = np.isin(layer_of, [ROUTING.index(layer) for layer in HORIZONTAL])
    h_net, h_layer = net_of[horizontal], layer_of[horizontal]
    h_x1, h_x2 = box_x1[horizontal], box_x2[horizontal]
    rows = []
    for x in cuts:
        across = (h_x1 < x) & (h_x2 > x)
        row = {"x": x, "marks": marks[x]}
        for layer in HORIZONTAL:
            on_layer = np.unique(h_net[across & (h_layer == ROUTING.index(layer))])
            row[layer] = (len(on_layer), capacity(layer, x))
        every = np.unique(h_net[across])
        row["all"] = (len(every), sum(row[layer][1] for layer in HORIZONTAL))
        row["functions"] = np.bincount(guide_function[every], minlength=len(columns))
        rows.append(row)

    def fill(pair):
        nets, capacity = pair
        return 100.0 * nets / capacity if capacity else float("inf")

    busiest = {key: max(rows, key=lambda row: fill(row[key])) for key in ("all",) + HORIZONTAL}

    # Report
    design_name = design["name"]
    lanes = sum(1 for port in design["ports"] if re.fullmatch(r"ret_valid\[\d+\]", port))
    return_bits = sum(1 for port in design["ports"] if port.startswith("ret_"))
    head = []
    head.append(f"Cut table of {design_name}")
    head.append("")
    head.append(f"DEF               {def_path}")
    head.append(f"Guides            {guide_path} ({len(names)} nets, {len(net_of)} boxes)")
    head.append(f"Core              {(core[2] - core[0]) / units:.2f} x {(core[3] - core[1]) / units:.2f} um, "
                f"gcells of {(lines[1] - lines[0]) / units:.2f} um")
    head.append(f"Lanes             {lanes}, with {return_bits} ret_* port bits")
    head.append("Groups            " + ", ".join(
        f"{group} {extents[group][0] / units:.2f}-{extents[group][1] / units:.2f}" for group in groups) + " um")
    head.append("")
    head.append(f"A cut is a gcell line, the one nearest each {STEP} um step and each group's west edge,")
    head.append("middle and east edge. A net crosses it when a guide box on M2, M4 or M6 lies on both")
    head.append("sides. Nets are counted once a layer and once in all. Tracks at a cut:")
    head.append(f"  M6   the core height less the tracks that the M6 straps take "
                f"({len(rectangles['M6'])} straps read)")
    head.append(f"  M4   only in corridors that no macro covers along the whole width: "
                + ", ".join(f"{low / units:.2f}-{high / units:.2f}" for low, high in bands)
                + f" um, {corridor_height:.2f} um high, {int(in_corridor.sum())} tracks")
    head.append(f"  M2   {M2_SHARE:.0%} of the tracks free of macros at the cut, after the rails "
                f"(5 of 7 tracks)")
    head.append(f"A track is lost within {CLEARANCE} of its pitch of a blockage. "
                "Fill is nets over tracks.")
    head.append("")
    head.append("Functions. Each net is taken with its repeater tree, the nets joined through")
    head.append("BUF*, INV*, HB* and CKINVDC* cells, and the first rule that holds for the tree gives")
    head.append("its function:")
    for name, rule in RULES:
        head.append(f"  {name:8s} {rule}")
    head.append("Trees that two rules claim, given to the first: " + (", ".join(
        f"{key} {value}" for key, value in sorted(doubles.items())) or "none"))
    head.append(f"Nets without a driver: {undriven}")
    head.append("Trees of the other nets by where they start: " + (", ".join(
        f"{key} {value}" for key, value in sorted(sources.items(), key=lambda item: -item[1])) or "none"))
    head.append("")

    def describe(label, row, key):
        nets, capacity = row[key]
        where = f" ({', '.join(row['marks'])})" if row["marks"] else ""
        return (f"{label:20s} x = {row['x'] / units:7.2f} um{where}: {nets} nets on {capacity:.0f} tracks, "
                f"{fill(row[key]):.1f}%")

    summary = ["Busiest cuts, by fill:"]
    summary.append(describe("  all layers", busiest["all"], "all")
                   + f", M6 {fill(busiest['all']['M6']):.1f}%")
    for layer in HORIZONTAL:
        summary.append(describe(f"  {layer}", busiest[layer], layer))
    summary.append("Busiest cut inside each group, by nets:")
    for group in groups:
        west, east = extents[group]
        inside = [row for row in rows if west <= row["x"] <= east]
        if inside:
            row = max(inside, key=lambda row: row["all"][0])
            summary.append(describe(f"  {group}", row, "all")
                           + f", M6 {row['M6'][0]} nets, {fill(row['M6']):.1f}%")

    table = []
    heading = ["x_um"] + [f"{key}_{part}" for key in HORIZONTAL + ("all",) for part in ("nets", "tracks", "fill")]
    heading += columns + ["mark"]
    table.append(" ".join(f"{name:>8s}" for name in heading[:-1]) + "  mark")
    for row in rows:
        cells = [f"{row['x'] / units:8.2f}"]
        for key in HORIZONTAL + ("all",):
            cells += [f"{row[key][0]:8d}", f"{row[key][1]:8.0f}", f"{fill(row[key]):8.1f}"]
        cells += [f"{value:8d}" for value in row["functions"]]
        table.append(" ".join(cells) + ("  " + ", ".join(row["marks"]) if row["marks"] else ""))

    draw(design, picture_path, units, lines, net_of, layer_of, box_x1, box_y1, box_x2, box_y2,
         busiest["all"]["x"])

    last = busiest["all"]
    closing = (f"cut table {design_name}: busiest cut at x = {last['x'] / units:.2f} um, {last['all'][0]} nets on "
               f"{last['all'][1]:.0f} tracks ({fill(last['all']):.1f}%), M6 {fill(last['M6']):.1f}%, "
               f"{time.time() - started:.0f} s")
    with open(report_path, "w") as report:
        report.write("\n".join(head + summary + [""] + table + ["", closing]) + "\n")

    print("\n".join(summary))
    print(f"cut table {design_name}: {report_path} and {picture_path}")
    print(closing)
    return 0


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def draw(design, path, units, x_lines, net_of, layer_of, x1, y1, x2, y2, marked):
    die = design["die"]
    x_edges = np.concatenate(([die[0]], x_lines, [die[2]]))
    y_lines = np.array(sorted(set(design["gcells"]["Y"])))
    y_edges = np.concatenate(([die[1]], y_lines[(y_lines > die[1]) & (y_lines < die[3])], [die[3]]))
    columns, rows = len(x_edges) - 1, len(y_edges) - 1

    # Demand: gcells that each net uses on each layer
    first_column = np.searchsorted(x_edges, x1, "right") - 1
    last_column = np.searchsorted(x_edges, x2, "left") - 1
    first_row = np.searchsorted(y_edges, y1, "right") - 1
    last_row = np.searchsorted(y_edges, y2, "left") - 1
    demand = {}
    for direction, layers in (("h", HORIZONTAL), ("v", VERTICAL)):
        chosen = np.isin(layer_of, [ROUTING.index(layer) for layer in layers])
        width = (last_column - first_column + 1)[chosen]
        height = (last_row - first_row + 1)[chosen]
        cells = width * height
        box = np.repeat(np.arange(len(cells)), cells)
        offset = np.arange(cells.sum()) - np.repeat(np.cumsum(cells) - cells, cells)
        column = first_column[chosen][box] + offset % width[box]
        row = first_row[chosen][box] + offset // width[box]
        key = ((net_of[chosen][box] * len(ROUTING) + layer_of[chosen][box]) * rows + row) * columns + column
        used = np.unique(key) % (rows * columns)
        demand[direction] = np.bincount(used, minlength=rows * columns).reshape(rows, columns).astype(float)

    # Capacity: free tracks in each gcell, at its centre
    x_centres = (x_edges[:-1] + x_edges[1:]) // 2
    y_centres = (y_edges[:-1] + y_edges[1:]) // 2
    capacity = {"h": np.zeros((rows, columns)), "v": np.zeros((rows, columns))}
    for layer in HORIZONTAL + VERTICAL:
        vertical = layer in VERTICAL
        tracks, pitch = layer_tracks(design, layer, die, "X" if vertical else "Y")
        rectangles = blockages(design, layer, units)
        share = M2_RAILS if layer == "M2" else 1.0
        if vertical:
            slot = np.searchsorted(x_edges, tracks, "right") - 1
            for row, y in enumerate(y_centres):
                free = free_tracks(tracks, rectangles, y, CLEARANCE * pitch, vertical=True)
                capacity["v"][row] += share * np.bincount(slot, weights=free, minlength=columns)[:columns]
        else:
            slot = np.searchsorted(y_edges, tracks, "right") - 1
            for column, x in enumerate(x_centres):
                free = free_tracks(tracks, rectangles, x, CLEARANCE * pitch)
                capacity["h"][:, column] += share * np.bincount(slot, weights=free, minlength=rows)[:rows]

    # Macro cover of each gcell
    covered = np.zeros((rows, columns))
    for name, master, x, y in design["macros"]:
        width, height = (round(size * units) for size in MACRO_SIZES[master])
        inside_x = (x_centres >= x) & (x_centres <= x + width)
        inside_y = (y_centres >= y) & (y_centres <= y + height)
        covered[np.ix_(inside_y, inside_x)] = 1.0

    # Tiles of whole gcells
    def tiles(values):
        tile_rows = -(-rows // TILE_GCELLS)
        tile_columns = -(-columns // TILE_GCELLS)
        padded = np.zeros((tile_rows * TILE_GCELLS, tile_columns * TILE_GCELLS))
        padded[:rows, :columns] = values
        return padded.reshape(tile_rows, TILE_GCELLS, tile_columns, TILE_GCELLS).sum(axis=(1, 3))

    with np.errstate(divide="ignore", invalid="ignore"):
        load_h = np.nan_to_num(tiles(demand["h"]) / tiles(capacity["h"]), nan=0.0, posinf=2.0)
        load_v = np.nan_to_num(tiles(demand["v"]) / tiles(capacity["v"]), nan=0.0, posinf=2.0)
    load = np.maximum(load_h, load_v)
    cover = tiles(covered) / tiles(np.ones((rows, columns)))

    # Blue under half, green to yellow to red at and over 100%, macros darker
    scale = 8
    share = np.clip(load, 0, 1.2) / 1.2
    image = np.zeros(load.shape + (3,), dtype=np.uint8)
    image[..., 0] = np.clip(510 * share - 128, 0, 255)
    image[..., 1] = np.clip(255 - 400 * np.abs(share - 0.55), 0, 255)
    image[..., 2] = np.clip(255 - 510 * share, 0, 255)
    image[cover > 0.5] //= 2
    image = image[::-1].repeat(scale, axis=0).repeat(scale, axis=1)

    # The busiest cut as a white line
    column = int(np.searchsorted(x_edges, marked, "right") - 1)
    pixel = min(image.shape[1] - 1, int(round(column / TILE_GCELLS * scale)))
    image[:, pixel] = 255
    write_png(path, np.ascontiguousarray(image))


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        for line in error.errors[:50]:
            print(f"cut table: {line}")
        if len(error.errors) > 50:
            print(f"cut table: {len(error.errors) - 50} more input errors")
        print(f"cut table: FAIL, {len(error.errors)} input "
              f"{'error' if len(error.errors) == 1 else 'errors'}, no table written (exit 2)")
        sys.exit(2)
    except OSError as error:
        print(f"cut table: FAIL, {error}, no table written (exit 2)")
        sys.exit(2)

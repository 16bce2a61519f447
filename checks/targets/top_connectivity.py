#!/usr/bin/env python3
# ============================================================================
# top_connectivity.py : the top's own interconnect against its DEF netlist
# ============================================================================

import os
import re
import resource
import sys
import time

import klayout.db as db

sys.path.insert(0, __file__.rsplit("/", 2)[0])
from design_files import CheckError, open_text  # noqa: E402

USAGE = "usage: top_connectivity.py [--case CASE] [--threads N] LYT GDS DEF -- LEF..."
NAME = "top connectivity"
METALS = [f"M{index}" for index in range(1, 8)]
CUTS = [f"V{index}" for index in range(0, 7)]
# Layers above, read only to find that the top draws nothing there
ABOVE = ["V7", "M8", "V8", "M9", "V9"]
# Each cut and the metals below and above it
CUT_METALS = {"V0": (None, "M1"), **{f"V{index}": (f"M{index}", f"M{index + 1}") for index in range(1, 7)}}
# DEF orientation to KLayout rotation and mirror (mirror at the x axis
# before rotation), as KLayout's DEF reader places them
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FS": (0, True), "FW": (1, True), "FN": (2, True), "FE": (3, True)}
SHOWN = 10


def count(number, word):
    return f"{number:,} {word}{'' if number == 1 else 's'}"


def um(value, dbu):
    return f"{value * dbu:.3f}"


def at(point, dbu):
    if isinstance(point, db.Point):
        point = (point.x, point.y)
    return f"({um(point[0], dbu)}, {um(point[1], dbu)})"


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_layer_map(path):
    """GDS layer and datatype of each drawn and pin layer, from the lefdef
    layer map of the technology file."""
    technology = db.Technology()
    try:
        technology.load(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    options = technology.load_layout_options
    config = options.lefdef_config
    layer_map = config.layer_map
    found = {}
    for name in METALS + CUTS + ABOVE + [f"{metal}.PIN" for metal in METALS]:
        index = layer_map.logical(db.LayerInfo(name))
        if index < 0:
            raise CheckError(f"{path} maps no GDS layer to {name}")
        target = layer_map.mapping(index)
        found[name] = (target.layer, target.datatype)
    if len(set(found.values())) != len(found):
        raise CheckError(f"{path} maps two of the layers {', '.join(found)} to one GDS layer")
    return found


def read_lef_pins(paths, dbu):
    """Masters by name: size and each pin's rectangles by layer, in database
    units of the GDS, with the macro's origin applied."""
    masters = {}
    for path in paths:
        master = pin = layer = None
        in_port = in_obs = definitions = False
        with open_text(path) as file:
            for number, line in enumerate(file, 1):
                words = line.split("#", 1)[0].replace(";", " ").split()
                if not words:
                    continue
                where = f"{path}:{number}"
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    definitions = False
                elif definitions:
                    continue
                elif words[0] == "MACRO" and master is None:
                    master = {"name": words[1], "size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
                    if words[1] in masters:
                        raise CheckError(f"{where}: macro {words[1]} is defined twice")
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif in_obs:
                    if words == ["END"]:
                        in_obs = False
                    elif words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT" and layer in METALS + CUTS:
                        values = words[1:]
                        if values[:1] == ["MASK"]:
                            values = values[2:]
                        try:
                            x1, y1, x2, y2 = (float(value) for value in values[:4])
                        except ValueError:
                            raise CheckError(f"{where}: unread RECT: {line.strip()}")
                        ox, oy = master["origin"]
                        box = [round((value + offset) / dbu) for value, offset in
                               ((x1, ox), (y1, oy), (x2, ox), (y2, oy))]
                        master["obs"].append((layer, db.Box(*box)))
                    elif words[0] in ("POLYGON", "PATH", "VIA") and layer in METALS + CUTS:
                        raise CheckError(f"{where}: obstruction {words[0]}, which this check does not read")
                elif in_port:
                    if words == ["END"]:
                        in_port = False
                    elif words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        values = words[1:]
                        if values[:1] == ["MASK"]:
                            values = values[2:]
                        try:
                            x1, y1, x2, y2 = (float(value) for value in values[:4])
                        except ValueError:
                            raise CheckError(f"{where}: unread RECT: {line.strip()}")
                        if layer is None:
                            raise CheckError(f"{where}: RECT before any LAYER")
                        ox, oy = master["origin"]
                        box = [round((value + offset) / dbu) for value, offset in
                               ((x1, ox), (y1, oy), (x2, ox), (y2, oy))]
                        master["pins"][pin]["shapes"].append((layer, db.Box(*box)))
                    elif words[0] in ("POLYGON", "VIA", "PATH"):
                        raise CheckError(f"{where}: pin shape {words[0]}, which this check does not read")
                elif pin is not None:
                    if words[0] == "PORT":
                        in_port, layer = True, None
                    elif words[0] == "USE":
                        master["pins"][pin]["use"] = words[1]
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = {"use": "SIGNAL", "shapes": []}
                elif words[0] == "OBS":
                    in_obs, layer = True, None
                elif words[0] == "SIZE":
                    master["size"] = (round(float(words[1]) / dbu), round(float(words[3]) / dbu))
                elif words[0] == "ORIGIN":
                    master["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                    master = None
    if not masters:
        raise CheckError("no MACRO in " + " ".join(paths))
    for name, master in masters.items():
        if master["size"] is None:
            raise CheckError(f"macro {name} has no SIZE")
    return masters


def plain(name):
    """A DEF name without its escapes, as the GDS's instance names are."""
    return re.sub(r"\\(.)", r"\1", name) if "\\" in name else name


def def_statements(file, first_line):
    """Statements of a DEF section up to its END, as lists of words."""
    pending = []
    for line in file:
        if not pending and line.startswith("END "):
            return
        pending.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(pending).split()
            pending = []
    raise CheckError(f"the section from {first_line.strip()} has no END")


def read_def(path):
    """Units, components, ports and the connections of every net and
    special net of a DEF. Routing is not read: the drawn shapes come from
    the GDS."""
    design = {"name": None, "units": None, "components": {}, "ports": {}, "nets": {}, "special": set()}
    with open_text(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design["name"] = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "COMPONENTS":
                for statement in def_statements(file, line):
                    name, master = plain(statement[1]), statement[2]
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER", "FIRM") and statement[index + 1] == "(":
                            place = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
                    if name in design["components"]:
                        raise CheckError(f"{path}: component {name} is placed twice")
                    design["components"][name] = (master, place)
            elif words[0] == "PINS":
                for statement in def_statements(file, line):
                    design["ports"][plain(statement[1])] = read_port(path, statement)
            elif words[0] in ("NETS", "SPECIALNETS"):
                special = words[0] == "SPECIALNETS"
                for statement in def_statements(file, line):
                    name = plain(statement[1])
                    connections = []
                    index = 2
                    while index < len(statement) and statement[index] == "(":
                        try:
                            close = statement.index(")", index)
                        except ValueError:
                            raise CheckError(f"{path}: net {name} has an unclosed connection")
                        if close - index < 3:
                            raise CheckError(f"{path}: net {name} has a connection that can't be read: "
                                             + " ".join(statement[index:close + 1]))
                        connections.append((plain(statement[index + 1]), plain(statement[index + 2])))
                        index = close + 1
                    if index < len(statement) and statement[index] not in ("+", ";"):
                        raise CheckError(f"{path}: net {name}: unread word {statement[index]} in its connections")
                    if name in design["nets"]:
                        # A net that is both special and regular: its connections together
                        design["nets"][name] += connections
                    else:
                        design["nets"][name] = connections
                    if special:
                        design["special"].add(name)
    if design["units"] is None or design["name"] is None:
        raise CheckError(f"{path} has no DESIGN or UNITS")
    if not design["components"] or not design["nets"]:
        raise CheckError(f"{path} has no components or no nets")
    return design


def read_port(path, statement):
    """A DEF pin: its net and each port's rectangles by layer, relative to
    the port's place, with the place and orientation."""
    name = statement[1]
    port = {"net": None, "ports": []}
    current = None
    index = 2
    while index < len(statement):
        word = statement[index]
        if word == "NET":
            port["net"] = plain(statement[index + 1])
            index += 2
        elif word == "PORT":
            current = {"shapes": [], "place": None}
            port["ports"].append(current)
            index += 1
        elif word == "LAYER":
            if current is None:
                current = {"shapes": [], "place": None}
                port["ports"].append(current)
            layer = statement[index + 1]
            index += 2
            while statement[index] != "(":
                # MASK, SPACING or DESIGNRULEWIDTH and their value
                index += 2
            x1, y1 = int(statement[index + 1]), int(statement[index + 2])
            x2, y2 = int(statement[index + 5]), int(statement[index + 6])
            current["shapes"].append((layer, (x1, y1, x2, y2)))
            index += 8
        elif word in ("PLACED", "FIXED", "COVER"):
            if current is None:
                raise CheckError(f"{path}: pin {name} is placed before any shape")
            current["place"] = (int(statement[index + 2]), int(statement[index + 3]), statement[index + 5])
            index += 6
        elif word in ("POLYGON", "VIA"):
            raise CheckError(f"{path}: pin {name} has a {word}, which this check does not read")
        else:
            index += 1
    for item in port["ports"]:
        if item["place"] is None or not item["shapes"]:
            raise CheckError(f"{path}: pin {name} has a port with no place or no shape")
    if port["net"] is None or not port["ports"]:
        raise CheckError(f"{path}: pin {name} has no net or no port")
    return port


def read_case(path, dbu):
    """The bad case's changes: rectangles to add and vias to remove."""
    adds, removes = [], []
    with open_text(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if not words or words[0].startswith("#") or words[0] == "expect":
                continue
            try:
                values = [round(float(value) / dbu) for value in words[2:]]
            except ValueError:
                values = []
            if words[0] == "add" and len(values) == 4 and words[1] in METALS + CUTS:
                x1, y1, x2, y2 = values
                adds.append((words[1], db.Box(min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif words[0] == "remove" and len(values) == 2 and words[1] in CUTS:
                removes.append((words[1], db.Point(*values)))
            else:
                raise CheckError(f"{path}:{number}: unread line: {line.strip()}")
    if not adds and not removes:
        raise CheckError(f"{path} changes nothing")
    return adds, removes


def placement(orientation, x, y, size):
    """Transformation of a master of SIZE placed at X Y in ORIENTATION,
    whose box's lower left corner lands on X Y."""
    if orientation not in ORIENTATIONS:
        raise CheckError(f"orientation {orientation}, which this check does not read")
    rotation, mirror = ORIENTATIONS[orientation]
    turned = db.Trans(rotation, mirror, 0, 0)
    box = turned * db.Box(0, 0, size[0], size[1])
    return db.Trans(rotation, mirror, x - box.left, y - box.bottom)


class Joins:
    """Union-find over integers."""

    def __init__(self):
        self.parent = {}

    def find(self, item):
        parent = self.parent
        root = item
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(item, item) != root:
            parent[item], item = root, parent[item]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    started = time.time()
    args = sys.argv[1:]
    case = None
    threads = 2
    while args and args[0].startswith("--"):
        if args[0] == "--case" and len(args) > 1:
            case, args = args[1], args[2:]
        elif args[0] == "--threads" and len(args) > 1:
            threads, args = int(args[1]), args[2:]
        else:
            break
    if "--" not in args or args.index("--") != 3 or len(args) < 5:
        raise CheckError(USAGE)
    lyt, gds_path, def_path = args[:3]
    lefs = args[4:]
    missing = [path for path in [lyt, gds_path, def_path] + lefs + ([case] if case else [])
               if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"missing {path}")
        raise CheckError(f"{len(missing)} input{'s' if len(missing) > 1 else ''} missing")

    numbers = read_layer_map(lyt)
    print("layers: " + ", ".join(f"{name} {numbers[name][0]}/{numbers[name][1]}" for name in METALS + CUTS)
          + f", from the lefdef layer map of {lyt}")

    # The drawn layers alone are read from the GDS
    options = db.LoadLayoutOptions()
    options.create_other_layers = False
    read_map = db.LayerMap()
    for index, name in enumerate(METALS + CUTS + ABOVE):
        read_map.map(db.LayerInfo(*numbers[name]), index)
    options.layer_map = read_map
    source = db.Layout()
    try:
        source.read(gds_path, options)
    except RuntimeError as error:
        raise CheckError(f"cannot read {gds_path}: {error}")
    dbu = source.dbu
    top = source.top_cell()
    tops = [cell.name for cell in source.top_cells()]
    if len(tops) != 1:
        raise CheckError(f"{gds_path} has {len(tops)} top cells: {', '.join(tops[:5])}")
    source_layers = {}
    for name in METALS + CUTS + ABOVE:
        index = source.find_layer(*numbers[name])
        source_layers[name] = index if index is not None else source.layer(*numbers[name])

    design = read_def(def_path)
    if design["name"] != top.name:
        raise CheckError(f"{def_path} is of {design['name']}, {gds_path} of {top.name}")
    scale = 1.0 / (design["units"] * dbu)
    if abs(scale - round(scale)) > 1e-9:
        raise CheckError(f"DEF units of {design['units']} per um are not a whole number of GDS units of {dbu} um")
    scale = round(scale)
    masters = read_lef_pins(lefs, dbu)

    # ------------------------------------------------------------------
    # The drawn interconnect of the top: its own shapes and its own vias
    # ------------------------------------------------------------------
    conn = db.Layout()
    conn.dbu = dbu
    top_cell = conn.create_cell(top.name)
    drawn = {name: conn.layer(*numbers[name]) for name in METALS + CUTS}
    # Pin shapes on layers of their own, on the GDS's pin layers where the
    # map gives one (the metals) and by name for the cuts
    pin_layers = {name: conn.layer(*numbers[f"{name}.PIN"]) for name in METALS}
    pin_layers.update({name: conn.layer(db.LayerInfo(f"{name}.PIN")) for name in CUTS})
    counts = {}
    for name in METALS + CUTS:
        region = db.Region(top.shapes(source_layers[name]))
        region.remove_properties()
        top_cell.shapes(drawn[name]).insert(region)
        counts[name] = region.count()

    via_prefix = f"{top.name}_"
    via_cells = {}
    gds_instances = {}
    via_instances = 0
    bad_children = []
    for instance in top.each_inst():
        child = instance.cell
        if child.name.startswith(via_prefix):
            if child.cell_index() not in via_cells:
                if child.child_cells():
                    raise CheckError(f"the top's via cell {child.name} holds other cells")
                target = conn.create_cell(child.name)
                for name in METALS + CUTS:
                    region = db.Region(child.shapes(source_layers[name]))
                    region.remove_properties()
                    target.shapes(drawn[name]).insert(region)
                via_cells[child.cell_index()] = target
            array = instance.cell_inst.dup()
            array.cell_index = via_cells[child.cell_index()].cell_index()
            top_cell.insert(array)
            via_instances += instance.size() if instance.is_regular_array() else 1
        else:
            name = instance.property(1)
            if instance.is_regular_array() or name is None:
                bad_children.append(f"{child.name} at {instance.trans} with no instance name or as an array")
                continue
            if str(name) in gds_instances:
                bad_children.append(f"two instances are named {name}")
            gds_instances[str(name)] = (child.name, instance.trans)
    print(f"drawn: {sum(counts.values()):,} shapes in the top cell ("
          + ", ".join(f"{name} {number:,}" for name, number in counts.items() if number)
          + f"), {via_instances:,} instances of {len(via_cells)} via cells {via_prefix}*")
    above = [f"{name} {top.shapes(source_layers[name]).size()}" for name in ABOVE
             if not top.shapes(source_layers[name]).is_empty()]
    above += [f"{name} in {cell.name}" for cell in via_cells.values() for name in ABOVE
              if not source.cell(cell.name).shapes(source_layers[name]).is_empty()]
    if above:
        raise CheckError(f"the top draws on layers that this check does not judge: {', '.join(above)}")

    # ------------------------------------------------------------------
    # Pins: one cell for each polygon of each master's pin, placed at the
    # DEF's places, and one for each polygon of each port
    # ------------------------------------------------------------------
    faults = {"open": [], "short": [], "obstruction": [], "unfound": []}
    pin_cells = {}   # (master, pin) -> [cell index]
    cell_pin = {}    # cell name -> (master, pin) or (None, port)
    elsewhere = {}   # master -> pins with shapes outside M1 to M7 and V0 to V6
    closed = {}      # master -> layer -> obstructions outside the pins
    keepout = {}     # layer -> the closed regions of every instance
    keepout_boxes = []
    for master_name, master in masters.items():
        for pin_name, pin in master["pins"].items():
            cells = []
            by_layer = {}
            for layer, box in pin["shapes"]:
                if layer in METALS + CUTS:
                    by_layer.setdefault(layer, db.Region()).insert(box)
                else:
                    elsewhere.setdefault(master_name, set()).add(f"{pin_name} on {layer}")
            for layer in sorted(by_layer):
                for polygon in by_layer[layer].merged().each():
                    cell = conn.create_cell(f"PIN {master_name} {pin_name} {len(cells)}")
                    cell.shapes(pin_layers[layer]).insert(polygon)
                    cells.append(cell.cell_index())
                    cell_pin[cell.name] = (master_name, pin_name)
            pin_cells[(master_name, pin_name)] = cells
        # Where the master's obstructions leave its pins out: the top's
        # shapes must not reach there
        if master["obs"]:
            pins_region, obs_region = {}, {}
            for pin in master["pins"].values():
                for layer, box in pin["shapes"]:
                    pins_region.setdefault(layer, db.Region()).insert(box)
            for layer, box in master["obs"]:
                obs_region.setdefault(layer, db.Region()).insert(box)
            closed[master_name] = {layer: region - pins_region.get(layer, db.Region())
                                   for layer, region in obs_region.items()}

    # The GDS's instances are the DEF's, where the DEF places them
    mismatches = []
    placed = {}      # (x, y, rotation code) of an instance -> name, for each master
    instance_pins = 0
    for name, (master_name, place) in design["components"].items():
        if master_name not in masters:
            faults["unfound"].append(f"instance {name}: master {master_name} is in no LEF")
            continue
        if place is None:
            faults["unfound"].append(f"instance {name} is not placed")
            continue
        trans = placement(place[2], place[0] * scale, place[1] * scale, masters[master_name]["size"])
        gds = gds_instances.pop(name, None)
        if gds is None:
            mismatches.append(f"{name} is not in the GDS")
        elif gds[0] != master_name or gds[1] != trans:
            mismatches.append(f"{name} is {gds[0]} at {gds[1]} in the GDS, {master_name} at {trans} by the DEF")
        if (master_name, trans.disp.x, trans.disp.y, trans.rot) in placed:
            mismatches.append(f"{name} and {placed[(master_name, trans.disp.x, trans.disp.y, trans.rot)]} "
                              "are one master at one place")
        placed[(master_name, trans.disp.x, trans.disp.y, trans.rot)] = name
        if master_name in elsewhere:
            faults["unfound"].append(f"instance {name}: {master_name} has pin shapes outside M1 to M7 and "
                                     f"V0 to V6 ({', '.join(sorted(elsewhere.pop(master_name)))})")
        if master_name in closed:
            for layer, region in closed[master_name].items():
                keepout.setdefault(layer, db.Region()).insert(region.transformed(trans))
            keepout_boxes.append((trans * db.Box(0, 0, *masters[master_name]["size"]), name, master_name))
        for pin_name in masters[master_name]["pins"]:
            for cell in pin_cells[(master_name, pin_name)]:
                top_cell.insert(db.CellInstArray(cell, trans))
                instance_pins += 1
    mismatches += [f"{name} ({cell}) is in the GDS but not in the DEF"
                   for name, (cell, _) in gds_instances.items()]
    mismatches += bad_children
    if mismatches:
        for line in mismatches[:SHOWN]:
            print("input: " + line)
        raise CheckError(f"{len(mismatches)} instances of {gds_path} differ from {def_path}")

    port_cells = {}
    for port_name, port in design["ports"].items():
        cells = []
        by_layer = {}
        for item in port["ports"]:
            x, y, orientation = item["place"]
            if orientation not in ORIENTATIONS:
                raise CheckError(f"pin {port_name}: orientation {orientation}, which this check does not read")
            rotation, mirror = ORIENTATIONS[orientation]
            trans = db.Trans(rotation, mirror, x * scale, y * scale)
            for layer, (x1, y1, x2, y2) in item["shapes"]:
                if layer not in METALS + CUTS:
                    raise CheckError(f"pin {port_name} is on {layer}, outside M1 to M7 and V0 to V6")
                box = db.Box(x1 * scale, y1 * scale, x2 * scale, y2 * scale)
                by_layer.setdefault(layer, db.Region()).insert(trans * box)
        for layer in sorted(by_layer):
            for polygon in by_layer[layer].merged().each():
                cell = conn.create_cell(f"PORT {port_name} {len(cells)}")
                cell.shapes(pin_layers[layer]).insert(polygon)
                top_cell.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
                cell_pin[cell.name] = (None, port_name)
                cells.append(cell.cell_index())
        port_cells[port_name] = cells
    print(f"pins: {instance_pins:,} pin polygons of {len(design['components']):,} instances from "
          f"{len(lefs)} LEFs, {sum(len(cells) for cells in port_cells.values()):,} polygons of "
          f"{len(port_cells):,} ports")

    # ------------------------------------------------------------------
    # The netlist of the DEF: each pin's net
    # ------------------------------------------------------------------
    net_of = {}      # (instance or None, pin) -> net
    net_pins = {}
    supply_masters = {}
    for net, connections in design["nets"].items():
        pins = []
        for instance, pin in connections:
            if instance == "*":
                if pin not in supply_masters:
                    supply_masters[pin] = {name for name, master in masters.items() if pin in master["pins"]}
                found = [(name, pin) for name, (master_name, _) in design["components"].items()
                         if master_name in supply_masters[pin]]
                if not found:
                    faults["unfound"].append(f"net {net}: no instance has a pin {pin}")
                pins += found
            elif instance == "PIN":
                if pin not in design["ports"]:
                    faults["unfound"].append(f"net {net}: no pin {pin} in PINS")
                    continue
                if design["ports"][pin]["net"] != net:
                    faults["unfound"].append(f"net {net}: pin {pin} is of net {design['ports'][pin]['net']}")
                pins.append((None, pin))
            elif instance not in design["components"]:
                faults["unfound"].append(f"net {net}: no instance {instance}")
            elif pin not in masters.get(design["components"][instance][0], {"pins": {}})["pins"]:
                faults["unfound"].append(f"net {net}: {design['components'][instance][0]} has no pin {pin} "
                                         f"({instance})")
            else:
                pins.append((instance, pin))
        for key in pins:
            if key in net_of and net_of[key] != net:
                faults["unfound"].append(f"pin {key[0] or 'PIN'}/{key[1]} is on nets {net_of[key]} and {net}")
            net_of[key] = net
        net_pins[net] = sorted(set(pins), key=lambda key: (key[0] or "", key[1]))
    for port_name, port in design["ports"].items():
        if (None, port_name) not in net_of:
            faults["unfound"].append(f"pin {port_name} of net {port['net']} is in no net's connections")
    for key in net_of:
        instance, pin = key
        cells = port_cells.get(pin) if instance is None else \
            pin_cells.get((design["components"][instance][0], pin))
        if not cells:
            faults["unfound"].append(f"pin {instance or 'PIN'}/{pin} of net {net_of[key]} has no shape "
                                     "on M1 to M7 or V0 to V6")
    print(f"netlist: {len(design['nets']):,} nets ({len(design['special'])} special), "
          f"{len(net_of):,} pins on nets")

    # ------------------------------------------------------------------
    # The bad case
    # ------------------------------------------------------------------
    case_shapes = []
    if case:
        adds, removes = read_case(case, dbu)
        for layer, point in removes:
            search = db.Box(point, point).enlarged(1, 1)
            hits = []
            via_indexes = {cell.cell_index() for cell in via_cells.values()}
            for instance in top_cell.each_overlapping_inst(search):
                if instance.cell_index not in via_indexes:
                    continue
                for shape in instance.cell.shapes(drawn[layer]).each():
                    if (instance.cplx_trans * shape.polygon).inside(point):
                        hits.append(instance)
                        break
            if len(hits) != 1 or hits[0].is_regular_array():
                raise CheckError(f"case: {len(hits)} via instances hold a {layer} cut at {at(point, dbu)}, "
                                 "not one single via")
            print(f"case: removed the via {hits[0].cell.name} at {at(hits[0].trans.disp.to_p(), dbu)}")
            top_cell.erase(hits[0])
        for layer, box in adds:
            top_cell.shapes(drawn[layer]).insert(box)
            case_shapes.append((layer, box))
            print(f"case: added {layer} {at((box.left, box.bottom), dbu)} to {at((box.right, box.top), dbu)}")

    # ------------------------------------------------------------------
    # The top's shapes inside the obstructions of cells and partitions,
    # outside their pins: the LEF views leave their own metal there
    # ------------------------------------------------------------------
    for layer in sorted(keepout):
        flat = db.Region(top_cell.begin_shapes_rec(drawn[layer]))
        for polygon in (flat & keepout[layer]).each():
            box = polygon.bbox()
            owners = [f"{name} ({master_name})" for outline, name, master_name in keepout_boxes
                      if outline.overlaps(box)] if len(faults["obstruction"]) < SHOWN else []
            faults["obstruction"].append(f"{layer} {at((box.left, box.bottom), dbu)} to "
                                         f"{at((box.right, box.top), dbu)} of the top lies in the obstruction of "
                                         f"{', '.join(owners[:2]) or 'an instance'} outside its pins")
    print(f"obstructions: the top's shapes against those of {len(keepout_boxes):,} instances on "
          f"{', '.join(sorted(keepout)) or 'no layer'}")

    # ------------------------------------------------------------------
    # Pieces
    # ------------------------------------------------------------------
    l2n = db.LayoutToNetlist(db.RecursiveShapeIterator(conn, top_cell, []))
    l2n.threads = threads
    l2n.include_floating_subcircuits = True
    regions = {name: l2n.make_layer(drawn[name], name) for name in METALS + CUTS}
    pin_regions = {name: l2n.make_layer(pin_layers[name], f"{name}.PIN") for name in METALS + CUTS}
    for name in METALS + CUTS:
        l2n.connect(regions[name])
    for cut, (below, above) in CUT_METALS.items():
        for metal in (below, above):
            if metal:
                l2n.connect(regions[cut], regions[metal])
    for name in METALS + CUTS:
        # A pin joins the drawn shapes of its own layer and never another pin
        l2n.connect(pin_regions[name], regions[name])
    extraction = time.time()
    l2n.extract_netlist()
    extraction = time.time() - extraction
    netlist = l2n.netlist()
    circuit = netlist.circuit_by_name(top_cell.name)
    via_circuits = {cell.name for cell in via_cells.values()}

    # Each pin polygon's piece, and the pieces with drawn shapes
    pin_pieces = {}   # pin key -> set of net ids
    drawn_nets = set()
    lonely = []       # nets with one pin polygon and no via
    nets = {}
    for net in circuit.each_net():
        identity = net.cluster_id
        nets[identity] = net
        pins_here = 0
        vias_here = False
        for reference in net.each_subcircuit_pin():
            subcircuit = reference.subcircuit()
            index = subcircuit.circuit_ref().name
            if index in via_circuits:
                vias_here = True
                continue
            if index not in cell_pin:
                raise CheckError(f"the extraction gives a cell {index} of neither a via nor a pin")
            master_name, pin_name = cell_pin[index]
            if master_name is None:
                key = (None, pin_name)
            else:
                trans = subcircuit.trans.to_itrans(dbu).s_trans()
                instance = placed.get((master_name, trans.disp.x, trans.disp.y, trans.rot))
                if instance is None:
                    raise CheckError(f"no instance of {master_name} at {trans}, which the extraction gives")
                key = (instance, pin_name)
            pin_pieces.setdefault(key, set()).add(identity)
            pins_here += 1
        if vias_here or pins_here > 1:
            drawn_nets.add(identity)
        elif pins_here == 1:
            lonely.append(identity)
        else:
            drawn_nets.add(identity)
    # A net of one pin polygon and no via is drawn where the top's own
    # shapes are part of it
    for identity in lonely:
        net = nets[identity]
        if any(not l2n.shapes_of_net(net, regions[name], False).is_empty() for name in METALS + CUTS):
            drawn_nets.add(identity)

    joins = Joins()
    touching = {}
    for key, identities in pin_pieces.items():
        pieces = [identity for identity in identities if identity in drawn_nets]
        if not pieces:
            continue
        touching[key] = pieces
        for identity in pieces[1:]:
            joins.join(pieces[0], identity)
    on_nets = sum(1 for key in net_of if key in touching)
    spare_touching = sum(1 for key in touching if key not in net_of)
    print(f"attached: {on_nets:,} of {len(net_of):,} pins on nets touch drawn shapes, "
          f"and {spare_touching:,} pins of no net")
    raw_pieces = len(drawn_nets)
    groups = {}
    for identity in drawn_nets:
        groups.setdefault(joins.find(identity), []).append(identity)
    print(f"pieces: {raw_pieces:,} of drawn shapes and the pin polygons that they touch, "
          f"{len(groups):,} with each pin's polygons taken as one")

    # Nets in each piece
    piece_nets = {}
    for key, pieces in touching.items():
        root = joins.find(pieces[0])
        piece_nets.setdefault(root, {}).setdefault(net_of.get(key), []).append(key)

    def pin_name(key):
        return f"{key[0] or 'PIN'}/{key[1]}"

    def pin_place(key):
        instance, pin = key
        if instance is None:
            cells = port_cells[pin]
            trans = db.Trans()
        else:
            master_name, place = design["components"][instance]
            cells = pin_cells[(master_name, pin)]
            trans = placement(place[2], place[0] * scale, place[1] * scale, masters[master_name]["size"])
        box = db.Box()
        for cell in cells:
            box += trans * conn.cell(cell).bbox()
        return at((box.center().x, box.center().y), dbu)

    def piece_box(root):
        box = db.Box()
        for identity in groups[root]:
            for name in METALS + CUTS:
                box += l2n.shapes_of_net(nets[identity], regions[name], True).bbox()
        return box

    def meeting(root, names):
        """Where a wire of the top cell that the GDS names after one of NAMES
        touches a shape of the piece that it names otherwise or not at
        all: a hint at the short's place, not part of the judgement."""
        for layer in METALS:
            whole = db.Region()
            for identity in groups[root]:
                whole += l2n.shapes_of_net(nets[identity], regions[layer], False)
            if whole.is_empty():
                continue
            for name in names:
                own = db.Region()
                for shape in top.shapes(source_layers[layer]).each_overlapping(whole.bbox()):
                    if shape.property(1) == name:
                        own.insert(shape.polygon)
                if own.is_empty():
                    continue
                contact = own.sized(1) & (whole - own)
                if not contact.is_empty():
                    return (f", where {layer} of {name} meets another shape at "
                            f"{at(contact.bbox().center(), dbu)}")
        return ""

    # Shorts: a piece with pins of two nets, or with a pin of no net
    spare_only = 0
    for root, by_net in piece_nets.items():
        named = sorted(net for net in by_net if net is not None)
        spare = by_net.get(None, [])
        if len(named) > 1:
            examples = ", ".join(f"{pin_name(by_net[net][0])} of {net} at {pin_place(by_net[net][0])}"
                                 for net in named[:4])
            where = meeting(root, named[:4]) if len(faults["short"]) < SHOWN else ""
            more = " and more" if len(named) > 4 else ""
            faults["short"].append((len(named), f"{' and '.join(named[:4])}{more} in one piece "
                                                f"({len(named)} nets){where}: {examples}"))
        if spare and not named:
            spare_only += 1
        if spare and named:
            faults["short"].append((1, f"{named[0]} and {count(len(spare), 'pin')} of no net in one piece: "
                                       f"{pin_name(spare[0])} at {pin_place(spare[0])}"))

    # Opens: a net's pins in several pieces, or a pin that touches nothing
    for net, pins in net_pins.items():
        roots = {}
        alone = []
        for key in pins:
            if key in touching:
                roots.setdefault(joins.find(touching[key][0]), []).append(key)
            else:
                alone.append(key)
        if len(pins) < 2 and not roots:
            continue
        if len(roots) > 1:
            parts = sorted(roots.values(), key=len, reverse=True)
            examples = "; ".join(f"{count(len(part), 'pin')} with {pin_name(part[0])} at {pin_place(part[0])}"
                                 for part in parts[:3])
            faults["open"].append((len(roots), f"{net} in {len(roots)} pieces: {examples}"))
        if alone:
            examples = ", ".join(f"{pin_name(key)} at {pin_place(key)}" for key in alone[:3])
            faults["open"].append((len(alone), f"{net}: {len(alone)} of {len(pins)} pins touch no drawn shape: "
                                               f"{examples}"))
    single = [net for net, pins in net_pins.items() if len(pins) < 2]

    # Floating metal: pieces that touch no pin
    floating = [root for root in groups if root not in piece_nets]
    shown = []
    for root in floating[:SHOWN]:
        box = piece_box(root)
        shown.append(f"{at((box.left, box.bottom), dbu)} to {at((box.right, box.top), dbu)}")

    for layer, box in case_shapes:
        net = l2n.probe_net(regions[layer], box.center().to_dtype(dbu))
        names = []
        if net is not None:
            root = joins.find(net.cluster_id) if net.cluster_id in drawn_nets else None
            names = sorted(str(name) for name in piece_nets.get(root, {}))
        print(f"case: the added {layer} rectangle lies on a piece with pins of "
              f"{', '.join(names) or 'no net'}")

    # ------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------
    for kind in ("unfound", "short", "open", "obstruction"):
        items = faults[kind]
        if kind in ("short", "open"):
            items = [text for _, text in sorted(items, key=lambda item: (-item[0], item[1]))]
        for text in items[:SHOWN]:
            print(f"{kind}: {text}")
        if len(items) > SHOWN:
            print(f"{kind}: and {len(items) - SHOWN} more")
    print(f"floating: {count(len(floating), 'drawn piece')} touching no pin"
          + (": " + "; ".join(shown) if shown else ""))
    if spare_only:
        print(f"floating: {count(spare_only, 'drawn piece')} touching only pins of no net")
    if single:
        print(f"netlist: {len(single)} nets with fewer than two pins, not judged: "
              f"{', '.join(sorted(single)[:SHOWN])}{' and more' if len(single) > SHOWN else ''}")
    usage = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0 ** 2
    print(f"run: {time.time() - started:.0f} s, of which the extraction {extraction:.0f} s, "
          f"peak memory {usage:.2f} GB, {count(threads, 'thread')}")
    opens, shorts, obstructed, unfound = (len(faults[kind])
                                          for kind in ("open", "short", "obstruction", "unfound"))
    verdict = "PASS" if not (opens or shorts or obstructed or unfound) else "FAIL"
    print(f"{NAME}: {verdict}, {count(opens, 'open')}, {count(shorts, 'short')}, {obstructed:,} in obstructions, "
          f"{unfound:,} unfound; "
          f"{count(len(net_pins) - len(single), 'net')} of two pins or more in {count(len(groups), 'piece')}, "
          f"{len(floating):,} floating ({def_path})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"{NAME}: FAIL, {error}")
        sys.exit(1)

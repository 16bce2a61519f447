# ============================================================================
# design_files.py : LEF, DEF and netlist readers for the checks
# ============================================================================

import gzip
import os
import re


class CheckError(Exception):
    """A file that is missing or can't be read."""


def require(paths):
    """Every input present, or an error naming the missing ones."""
    missing = [str(path) for path in paths if not os.path.isfile(path)]
    if missing:
        raise CheckError("missing " + ", ".join(missing))


def open_text(path):
    try:
        if str(path).endswith(".gz"):
            return gzip.open(path, "rt")
        return open(path)
    except FileNotFoundError:
        raise CheckError(f"missing {path}")
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    """Masters by name: size, class and pin directions."""
    masters = {}
    for path in paths:
        master = pin = None
        with open_text(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = masters.setdefault(words[1], {"size": None, "class": "", "pins": {}})
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INOUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif master is not None and words[1] in masters and masters[words[1]] is master:
                        master = None
    if not masters:
        raise CheckError("no MACRO in " + " ".join(str(path) for path in paths))
    return masters


def physical_only(master, lef_class):
    """Tap, fill and decap cells, which carry no logic."""
    return (lef_class.startswith("CORE WELLTAP") or lef_class.startswith("CORE SPACER")
            or re.match(r"(TAPCELL|FILLER|DECAP)", master) is not None)


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

PLACEMENT = ("PLACED", "FIXED", "FIRM", "COVER")


def read_def(path):
    """Units, die, rows and components of a DEF, which come before its nets."""
    design = {"units": None, "die": None, "rows": [], "components": []}
    section = None
    pending = ""
    with open_text(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("ROW "):
                design["rows"].append(line.split())
            elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|BLOCKAGES|VIAS) ", line):
                section = line.split()[0]
            elif line.startswith("END COMPONENTS"):
                break
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                pending += " " + line
                if not line.rstrip().endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                component = {"name": words[1], "master": words[2], "status": "UNPLACED", "x": 0, "y": 0, "orient": "N"}
                for index, word in enumerate(words):
                    if word in PLACEMENT and words[index + 1] == "(":
                        component.update(status=word, x=int(words[index + 2]), y=int(words[index + 3]),
                                         orient=words[index + 5])
                        break
                design["components"].append(component)
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    return design


def read_pins(path):
    """Units, die and placed pins of a DEF: name to (layer, x, y), each
    pin's first shape and its place."""
    design = {"units": None, "die": None, "pins": {}}
    section = None
    pending = ""
    with open_text(path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("PINS "):
                section = "PINS"
            elif line.startswith("END PINS"):
                break
            elif section == "PINS":
                pending += " " + line
                if not line.rstrip().endswith(";"):
                    continue
                words = pending.split()
                pending = ""
                layer = place = None
                for index, word in enumerate(words):
                    if word == "LAYER" and layer is None:
                        layer = words[index + 1]
                    if word in PLACEMENT and words[index + 1] == "(" and place is None:
                        place = (int(words[index + 2]), int(words[index + 3]))
                if layer is None or place is None:
                    raise CheckError(f"{path}: pin {words[1]} has no layer or place")
                design["pins"][words[1]] = (layer, *place)
    if design["units"] is None or design["die"] is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    if not design["pins"]:
        raise CheckError(f"{path} has no placed pins")
    return design


def row_box(design, masters):
    """Core box, in microns, spanned by the rows."""
    units = design["units"]
    boxes = []
    for row in design["rows"]:
        site_width = masters.get(row[2], {}).get("size")
        x, y = int(row[3]), int(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x = int(row[11])
        if site_width is None:
            raise CheckError(f"no size for site {row[2]}")
        width = (count_x - 1) * step_x + site_width[0] * units
        height = site_width[1] * units * count_y
        boxes.append((x, y, x + width, y + height))
    if not boxes:
        raise CheckError("the DEF has no rows")
    return tuple(value / units for value in (min(b[0] for b in boxes), min(b[1] for b in boxes),
                                             max(b[2] for b in boxes), max(b[3] for b in boxes)))


def read_sites(paths):
    """Site sizes from a technology or cell LEF."""
    sites, name = {}, None
    for path in paths:
        with open_text(path) as file:
            for line in file:
                words = line.split()
                if len(words) == 2 and words[0] == "SITE":
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sites[name] = {"size": (float(words[1]), float(words[3]))}
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
                    name = None
    return sites


# ----------------------------------------------------------------------------
# Verilog netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bits of a whole signal, most significant first."""
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path):
    """Modules of a structural netlist, with each pin's bits."""
    with open_text(path) as file:
        stream = list(tokens(file.read()))
    modules = {}
    position = 0

    def expression(module):
        nonlocal position
        token = stream[position]
        if token == "{":
            position += 1
            found = []
            while stream[position] != "}":
                if stream[position] == ",":
                    position += 1
                    continue
                found += expression(module)
            position += 1
            return found
        if token == ")":
            return []
        position += 1
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB":
                return [f"1'b{digit}" for digit in digits.rjust(int(width), "0")]
            number = int(digits, 16 if value[0] in "hH" else 8 if value[0] in "oO" else 10)
            return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]
        if position < len(stream) and stream[position] == "[":
            msb = int(stream[position + 1])
            if stream[position + 2] == ":":
                lsb = int(stream[position + 3])
                position += 5
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            position += 3
            return [f"{token}[{msb}]"]
        return module.bits(token)

    module = None
    while position < len(stream):
        token = stream[position]
        if token == "module":
            module = Module(stream[position + 1])
            modules[module.name] = module
            while stream[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg", "tri"):
            position += 1
            width = None
            if stream[position] == "[":
                width = (int(stream[position + 1]), int(stream[position + 3]))
                position += 5
            while stream[position] != ";":
                name = stream[position]
                if name != ",":
                    if width:
                        module.widths[name] = width
                    if token in ("input", "output", "inout"):
                        module.ports[name] = token
                position += 1
            position += 1
        elif token == "assign":
            position += 1
            left = expression(module)
            position += 1
            right = expression(module)
            module.assigns += list(zip(left, right))
            position += 1
        else:
            master, name = token, stream[position + 1]
            position += 2
            if stream[position] == "#":
                depth = 0
                while True:
                    depth += stream[position] == "("
                    depth -= stream[position] == ")"
                    position += 1
                    if depth == 0 and stream[position - 1] == ")":
                        break
                name = stream[position]
                position += 1
            position += 1
            pins = {}
            while stream[position] != ")":
                if stream[position] == ".":
                    pin = stream[position + 1]
                    position += 3
                    pins[pin] = expression(module)
                    position += 1
                else:
                    position += 1
            position += 2
            module.instances.append((master, name, pins))
    if not modules:
        raise CheckError(f"no module in {path}")
    return modules


def pin_bits(pin, bits):
    """Names of a bus pin's bits, most significant first, taking the LSB as 0."""
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]

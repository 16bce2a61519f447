# ============================================================================
# drc_layout.py : the top's GDS prepared for the kit's DRC deck
# ============================================================================

import re
import sys

import klayout.db as db

usage = ("drc_layout.py LAYER_MAP_LYT IN.gds OUT.gds [--case FILE] [--layers NAME,...] [--without CELL,...] "
         "[--window X1,Y1,X2,Y2] -- MACRO.lef ...")
if "--" not in sys.argv or len(sys.argv) < 5:
    sys.exit(f"usage: {usage}")
split = sys.argv.index("--")
arguments, lef_paths = sys.argv[1:split], sys.argv[split + 1:]
case_path = None
if "--case" in arguments:
    index = arguments.index("--case")
    case_path = arguments[index + 1]
    del arguments[index:index + 2]
kept_layers = None
if "--layers" in arguments:
    index = arguments.index("--layers")
    kept_layers = arguments[index + 1].split(",")
    del arguments[index:index + 2]
removed_cells = []
if "--without" in arguments:
    index = arguments.index("--without")
    removed_cells = arguments[index + 1].split(",")
    del arguments[index:index + 2]
strip = None
if "--window" in arguments:
    index = arguments.index("--window")
    strip = [float(value) for value in arguments[index + 1].split(",")]
    del arguments[index:index + 2]
if len(arguments) != 3 or not lef_paths:
    sys.exit(f"usage: {usage}")
lyt_path, in_path, out_path = arguments

# Drawing layers of the kit's map
with open(lyt_path) as file:
    text = file.read()
layer_map = {name: (int(number), int(datatype))
             for name, number, datatype in re.findall(r"'(\w+) : (\d+)/(\d+)'", text)}
if "M4" not in layer_map:
    sys.exit(f"drc layout: no layer map in {lyt_path}")

layout = db.Layout()
layout.read(in_path)
top = layout.top_cell()
dbu = layout.dbu

# Black-box macros as their LEF pins and obstructions
# The kit's SRAMs have no layout, so their cells are empty in the GDS. A
# black box is its pins and its metal: drawn alone, the pins stand 24 nm
# from the supply stripes (M4.S.2) and the grid's via landings on those
# stripes stand alone (M4.W.3).
def lef_shapes(path):
    macros = {}
    name = None
    layer = None
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT":
                macros[name].append((layer, [float(value) for value in words[1:5]]))
    return macros

filled = []
for path in lef_paths:
    for name, shapes in lef_shapes(path).items():
        cell = layout.cell(name)
        if cell is None or not cell.is_empty():
            continue
        for layer, (x0, y0, x1, y1) in shapes:
            if layer not in layer_map:
                sys.exit(f"drc layout: layer {layer} of {name} is not in the kit's map")
            index = layout.layer(*layer_map[layer])
            cell.shapes(index).insert(db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
        filled.append(f"{name} ({len(shapes)} shapes)")
print(f"drc layout: macros drawn from their LEF: {', '.join(filled) or 'none'}")

# The top's own cells alone, with the partitions' instances taken out
for name in removed_cells:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"drc layout: no cell {name} in {in_path}")
    instances = [instance for instance in top.each_inst() if instance.cell_index == cell.cell_index()]
    for instance in instances:
        instance.delete()
    print(f"drc layout: {len(instances)} instances of {name} taken out of {top.name}")

# A bad case clips the die to one window and adds its shapes, and a run
# in strips clips it to one strip
window = db.Box(*[round(value / dbu) for value in strip]) if strip else None
if case_path:
    added = 0
    with open(case_path) as file:
        for line in file:
            words = line.split()
            if not words or words[0] in ("#", "expect"):
                continue
            if words[0] == "window" and len(words) == 5:
                window = db.Box(*[round(float(value) / dbu) for value in words[1:5]])
            elif words[0] == "shape" and len(words) == 6 and words[1] in layer_map:
                box = db.Box(*[round(float(value) / dbu) for value in words[2:6]])
                top.shapes(layout.layer(*layer_map[words[1]])).insert(box)
                added += 1
            else:
                sys.exit(f"drc layout: unread line in {case_path}: {line.strip()}")
    if window is None:
        sys.exit(f"drc layout: {case_path} gives no window")
    print(f"drc layout: {added} shapes added")
if window is not None:
    clipped = layout.cell(layout.clip(top.cell_index(), window))
    name = top.name
    top.name = f"{name}_whole"
    clipped.name = name
    top = clipped
    print(f"drc layout: clipped to {window.to_dtype(dbu)}")

# Only the named layers, when the deck is run on the wiring alone
if kept_layers:
    unknown = [name for name in kept_layers if name not in layer_map]
    if unknown:
        sys.exit(f"drc layout: layers {', '.join(unknown)} are not in the kit's map")
    kept = {layer_map[name] for name in kept_layers}
    dropped = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in kept:
            layout.delete_layer(index)
            dropped += 1
    print(f"drc layout: kept {', '.join(kept_layers)}, dropped {dropped} other layers")

options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
options.select_cell(top.cell_index())
layout.write(out_path, options)
print(f"drc layout: wrote {out_path}")

# ============================================================================
# drc_markers.py : the top's DRC markers by rule and owner
# ============================================================================

import collections
import json
import os
import sys

import klayout.db  # noqa: F401, binds the shape types of the markers
import klayout.rdb as rdb

usage = "drc_markers.py REPORT.lyrdb TOP_CELL READER_SIGNOFF_DIR EXTRA_STOCK_RULES LAYERS"
if len(sys.argv) != 6:
    sys.exit(f"usage: {usage}")
report_path, top_name, reader_dir, extra_rules, layer_list = sys.argv[1:]
layers = set(layer_list.split(","))

missing = [path for path in (report_path, f"{reader_dir}/report.json", f"{reader_dir}/drc/violations.txt")
           if not os.path.isfile(path)]
for path in missing:
    print(f"missing {path}")
if missing:
    print("top drc: FAIL, inputs missing")
    sys.exit(2)

# Rules that stock blocks break
# The reader's own sign-off run passed drc, so every marker that it lists
# lies in such a rule.
with open(f"{reader_dir}/report.json") as file:
    reader_drc = json.load(file)["checks"].get("drc", {})
if reader_drc.get("status") != "pass":
    print(f"top drc: FAIL, the reader's sign-off run in {reader_dir} did not pass drc")
    sys.exit(2)
stock = set()
with open(f"{reader_dir}/drc/violations.txt") as file:
    for line in file:
        if line.strip():
            stock.add(line.split()[0])
stock.update(rule for rule in extra_rules.split(",") if rule)
print(f"top drc: rules taken as stock: {', '.join(sorted(stock))}")

# Markers
database = rdb.ReportDatabase("")
database.load(report_path)
cells = {cell.rdb_id(): cell for cell in database.each_cell()}
top_ids = [cell_id for cell_id, cell in cells.items() if cell.name() == top_name]
if len(top_ids) != 1:
    print(f"top drc: FAIL, {report_path} has {len(top_ids)} cells named {top_name}")
    sys.exit(2)

# Each place of a cell in the top, with the partition it lies in
partitions = ("cfe_log", "cfe_reader")
places_of = {}

def places(cell_id):
    if cell_id in places_of:
        return places_of[cell_id]
    cell = cells[cell_id]
    base = cell.name().split("$")[0]
    if cell_id == top_ids[0]:
        result = [("top", None)]
    else:
        result = []
        for reference in cell.each_reference():
            for owner, transform in places(reference.parent_cell_id):
                if owner == "top" and base in partitions:
                    owner = base
                combined = reference.trans if transform is None else transform * reference.trans
                result.append((owner, combined))
        if not result:
            sys.exit(f"top drc: cell {cell.name()} is not placed under {top_name}")
    places_of[cell_id] = result
    return result

def marker_box(value):
    for test, getter in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                         ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            shape = getattr(value, getter)()
            return shape if getter == "box" else shape.bbox()
    return None

# A rule is judged only on the layers that the layout carries. Its name
# gives its layers, such as V1 and M1 in V1.M1.EN.1.
def rule_layers(rule):
    return {word for word in rule.split(".")
            if word.isalnum() and word.isupper() and len(word) > 1 and word not in ("EN", "EX", "AUX")}

counts = collections.defaultdict(collections.Counter)
examples = {}
for item in database.each_item():
    rule = database.category_by_id(item.category_id()).name().strip("'")
    if not rule_layers(rule) or not rule_layers(rule) <= layers:
        counts["left out"][rule] += 1
        continue
    if rule in stock:
        counts["stock"][rule] += 1
        continue
    values = list(item.each_value())
    if not values:
        print(f"top drc: FAIL, a marker of {rule} has no shape")
        sys.exit(2)
    box = marker_box(values[0])
    for owner, transform in places(item.cell_id()):
        counts[owner][rule] += 1
        if (owner, rule) not in examples:
            where = box if transform is None or box is None else transform * box
            examples[(owner, rule)] = f"{where}"

# Verdict
# Markers inside the log's own cells are the log's, which its own run
# judges. Anything else outside the stock rules is a miss of the top.
print(f"top drc: {sum(counts['stock'].values())} markers in {len(counts['stock'])} stock rules")
print(f"top drc: {sum(counts['left out'].values())} markers in {len(counts['left out'])} rules on layers "
      f"that the layout does not carry, left out: {', '.join(sorted(counts['left out']))}")
for owner in ("top", "cfe_reader", "cfe_log"):
    for rule, count in sorted(counts[owner].items()):
        print(f"top drc: {owner:10s} {rule:20s} {count:8d}  first at {examples[(owner, rule)]}")
misses = sum(counts["top"].values()) + sum(counts["cfe_reader"].values())
log_markers = sum(counts["cfe_log"].values())
if misses:
    print(f"top drc: FAIL, {misses} markers outside the stock rules at the top and in the readers, "
          f"{log_markers} in the log's own cells")
    sys.exit(1)
print(f"top drc: PASS, no marker outside the stock rules at the top or in the readers, "
      f"{log_markers} in the log's own cells")

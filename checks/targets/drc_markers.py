# ============================================================================
# drc_markers.py : the top's DRC markers by rule and owner
# ============================================================================

import collections
import json
import os
import sys

import klayout.db  # noqa: F401, binds the shape types of the markers
import klayout.rdb as rdb

usage = "drc_markers.py TOP_CELL READER_SIGNOFF_DIR EXTRA_STOCK_RULES REPORT.lyrdb=LAYER,...[@X1:X2] ..."
if len(sys.argv) < 5 or not all("=" in argument for argument in sys.argv[4:]):
    sys.exit(f"usage: {usage}")
top_name, reader_dir, extra_rules = sys.argv[1:4]

# A report of a strip keeps only the markers whose centre lies in its own
# share of the die, X1 to X2 um
reports = []
for argument in sys.argv[4:]:
    path, layers = argument.split("=", 1)
    share = None
    if "@" in layers:
        layers, bounds = layers.split("@")
        share = [float(value) for value in bounds.split(":")]
    reports.append((path, set(layers.split(",")), share))

missing = [path for path in [report[0] for report in reports] + [f"{reader_dir}/report.json", f"{reader_dir}/drc/violations.txt"]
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

# A rule is judged only on the layers that a report's layout carries. Its
# name gives its layers, such as V1 and M1 in V1.M1.EN.1.
def rule_layers(rule):
    return {word for word in rule.split(".")
            if word.isalnum() and word.isupper() and len(word) > 1 and word not in ("EN", "EX", "AUX")}

def marker_box(value):
    for test, getter in (("is_box", "box"), ("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"),
                         ("is_edge", "edge"), ("is_path", "path")):
        if getattr(value, test)():
            shape = getattr(value, getter)()
            return shape if getter == "box" else shape.bbox()
    return None

# Outlines of the black-box macros, from the layout beside each report.
# A marker on the macros' own layers, M1 to M4, that lies within 5 nm of
# one is the macro's own, since its obstruction is drawn there as one
# piece of metal: M4.W.2 on the whole macro, and M4.AUX.3 where a wire
# meets a pin at its edge.
MACRO_LAYERS = {"M1", "M2", "M3", "M4", "V1", "V2", "V3"}
MACRO_MARGIN_UM = 0.005

def macro_outlines(gds_path):
    layout = klayout.db.Layout()
    layout.read(gds_path)
    outlines = klayout.db.Region()
    iterator = layout.top_cell().begin_instances_rec()
    while not iterator.at_end():
        cell = layout.cell(iterator.inst_cell().cell_index())
        if cell.name.split("$")[0].startswith("fakeram"):
            outlines.insert((iterator.trans() * iterator.inst_trans()) * cell.bbox())
        iterator.next()
    return outlines.merged().sized(round(MACRO_MARGIN_UM / layout.dbu)), layout.dbu

counts = collections.defaultdict(collections.Counter)
examples = {}
seen = set()
outside_share = 0
for report_path, layers, share in reports:
    layout_path = report_path[:-len(".lyrdb")] + ".gds"
    if not report_path.endswith(".lyrdb") or not os.path.isfile(layout_path):
        print(f"top drc: FAIL, no layout {layout_path} beside {report_path}")
        sys.exit(2)
    outlines, dbu = macro_outlines(layout_path)
    database = rdb.ReportDatabase("")
    database.load(report_path)
    cells = {cell.rdb_id(): cell for cell in database.each_cell()}
    top_ids = [cell_id for cell_id, cell in cells.items() if cell.name() == top_name]
    if len(top_ids) != 1:
        print(f"top drc: FAIL, {report_path} has {len(top_ids)} cells named {top_name}")
        sys.exit(2)

    # Each place of a cell in the top, with the partition it lies in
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
                    if owner == "top" and base in ("cfe_log", "cfe_reader"):
                        owner = base
                    combined = reference.trans if transform is None else transform * reference.trans
                    result.append((owner, combined))
            if not result:
                print(f"top drc: FAIL, cell {cell.name()} of {report_path} is not placed under {top_name}")
                sys.exit(2)
        places_of[cell_id] = result
        return result

    for item in database.each_item():
        # One output of the deck has a blank name, and its description
        # gives the rule (M1.S.2).
        category = database.category_by_id(item.category_id())
        rule = category.name().strip("' ") or category.description.split(" : ")[0].strip()
        if not rule_layers(rule) or not rule_layers(rule) <= layers:
            counts["left out"][rule] += 1
            continue
        values = list(item.each_value())
        if not values:
            print(f"top drc: FAIL, a marker of {rule} in {report_path} has no shape")
            sys.exit(2)
        box = marker_box(values[0])

        # A rule that two reports judge gives the same marker twice
        for owner, transform in places(item.cell_id()):
            where = box if transform is None or box is None else transform * box
            if share and not share[0] <= where.center().x <= share[1]:
                outside_share += 1
                continue
            marker = klayout.db.Region(klayout.db.Box(round(where.left / dbu), round(where.bottom / dbu),
                                                      round(where.right / dbu), round(where.top / dbu)))
            if rule_layers(rule) <= MACRO_LAYERS and not outlines.is_empty() and (marker - outlines).is_empty():
                counts["in macros"][rule] += 1
                continue
            key = (rule, owner, f"{where}")
            if key in seen:
                continue
            seen.add(key)
            if rule in stock:
                counts["stock"][rule] += 1
                continue
            counts[owner][rule] += 1
            examples.setdefault((owner, rule), f"{where}")

# Verdict
# Markers inside the log's own cells are the log's, which its own run
# judges. Anything else outside the stock rules is a miss of the top.
print(f"top drc: {len(reports)} reports, {outside_share} markers outside their strip's share left to its neighbour")
print(f"top drc: {sum(counts['in macros'].values())} markers on M1 to M4 inside the SRAMs' outlines, the black boxes' own: "
      f"{', '.join(f'{rule} {count}' for rule, count in sorted(counts['in macros'].items())) or 'none'}")
print(f"top drc: {sum(counts['stock'].values())} markers in {len(counts['stock'])} stock rules")
print(f"top drc: {sum(counts['left out'].values())} markers in {len(counts['left out'])} rules on layers "
      f"that a report's layout does not carry, left out: {', '.join(sorted(counts['left out'])) or 'none'}")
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

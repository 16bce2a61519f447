#!/usr/bin/env python3
# ============================================================================
# drop_inputs.py : loads of the top's static drop check
# ============================================================================
"""Usage: drop_inputs.py OUT TOP_DEF TOP_POWER PART_DEF PART_POWER ... -- LEF...

Writes, into OUT, the power of the top's own cells under their DEF names
(top_cells.txt), and for each partition its power binned over its own
outline (MASTER.loads, x and y in um and watts), with the LEF and Liberty
of the load taps (taps.lef, taps.lib). Partitions are given as pairs of
their routed DEF and sign-off power report. Each SRAM carries the
specification's macro power on top of its own, spread over its outline.
"""

import csv
import os
import sys
import tomllib
from collections import Counter

sys.path.insert(0, __file__.rsplit("/", 2)[0])
from design_files import CheckError, read_def, read_lef, require  # noqa: E402

BIN_UM = 2.7
LIMITS = ("signoff/cfe_log.limits.toml", "signoff/cfe_reader.limits.toml")


def macro_power():
    """The specification's power per SRAM, in watts."""
    power = {}
    for path in LIMITS:
        require([path])
        with open(path, "rb") as file:
            for name, milliwatts in tomllib.load(file).get("power", {}).get("macro_mw", {}).items():
                power[name] = milliwatts * 1e-3
    if not power:
        raise CheckError("no macro power in " + ", ".join(LIMITS))
    return power


def report(path):
    """Instance power from a sign-off power report, by plain name."""
    require([path])
    power = {}
    with open(path) as file:
        rows = csv.DictReader(file, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            raise CheckError(f"{path} has no instance, cell and total_w columns")
        for row in rows:
            try:
                power[row["instance"]] = (float(row["total_w"]), row["cell"])
            except ValueError:
                raise CheckError(f"{path}: unreadable power for {row['instance']}")
    if not power:
        raise CheckError(f"{path} lists no instance")
    return power


def plain(name):
    return name.replace("\\", "")


def partition_loads(def_path, power_path, masters, sram_power):
    """Binned power of one partition, and its master's name."""
    design = read_def(def_path)
    power = report(power_path)
    units = design["units"]
    bins = Counter()
    placed = set()
    for component in design["components"]:
        name = plain(component["name"])
        if name not in power:
            continue
        placed.add(name)
        watts = power[name][0] + sram_power.get(component["master"], 0.0)
        x, y = component["x"] / units, component["y"] / units
        if component["master"] in sram_power:
            width, height = masters[component["master"]]["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            columns, rows = max(1, round(width / BIN_UM)), max(1, round(height / BIN_UM))
            for column in range(columns):
                for row in range(rows):
                    point = (x + (column + 0.5) * width / columns, y + (row + 0.5) * height / rows)
                    bins[tuple(int(value / BIN_UM) for value in point)] += watts / (columns * rows)
        elif watts > 0:
            bins[(int(x / BIN_UM), int(y / BIN_UM))] += watts
    missing = [name for name, (watts, cell) in power.items() if watts > 0 and name not in placed]
    if missing:
        raise CheckError(f"{len(missing)} instances of {power_path} with power are not in {def_path}, "
                         f"such as {missing[0]}")
    return bins


def main():
    if "--" not in sys.argv:
        raise CheckError("no -- before the LEF files")
    split = sys.argv.index("--")
    out, top_def, top_power, *parts = sys.argv[1:split]
    lefs = sys.argv[split + 1:]
    if len(parts) % 2 or not parts:
        raise CheckError("partitions come as pairs of DEF and power report")
    require([top_def] + parts + lefs)
    masters = read_lef(lefs)
    sram_power = macro_power()
    os.makedirs(out, exist_ok=True)

    # Partitions, each by its master's name in the top
    blocks = {}
    for def_path, power_path in zip(parts[0::2], parts[1::2]):
        design_name = open(def_path).read(4096).split("DESIGN ", 1)[1].split()[0]
        bins = partition_loads(def_path, power_path, masters, sram_power)
        blocks[design_name] = sum(bins.values())
        with open(os.path.join(out, f"{design_name}.loads"), "w") as file:
            for (column, row), watts in sorted(bins.items()):
                file.write(f"{(column + 0.5) * BIN_UM:.3f} {(row + 0.5) * BIN_UM:.3f} {watts:.6e}\n")
        print(f"drop inputs: {design_name} {blocks[design_name] * 1e3:.1f} mW in {len(bins)} bins")

    # The top's own cells under their DEF names
    design = read_def(top_def)
    power = report(top_power)
    count = 0
    with open(os.path.join(out, "top_cells.txt"), "w") as file:
        for component in design["components"]:
            if component["master"] in blocks:
                continue
            watts = power.get(plain(component["name"]), (0.0, ""))[0] + sram_power.get(component["master"], 0.0)
            if watts > 0:
                file.write(f"{component['name']} {watts:.6e}\n")
                count += 1
    named = {plain(component["name"]) for component in design["components"]}
    missing = [name for name, (watts, cell) in power.items() if watts > 0 and name not in named]
    if missing:
        raise CheckError(f"{len(missing)} instances of {top_power} with power are not in {top_def}, "
                         f"such as {missing[0]}")
    print(f"drop inputs: {count} cells of the top with power")

    # Load taps, one for each supply, with a pin on M6 where a V6 cut lands
    with open(os.path.join(out, "taps.lef"), "w") as file:
        file.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n')
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            file.write(f"MACRO LOAD_{net}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 0.064 BY 0.064 ;\n"
                       f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M6 ;\n"
                       f"        RECT 0 0 0.064 0.064 ;\n    END\n  END {net}\nEND LOAD_{net}\n")
        file.write("END LIBRARY\n")
    with open(os.path.join(out, "taps.lib"), "w") as file:
        file.write("library (load_taps) {\n  delay_model : table_lookup ;\n  time_unit : \"1ps\" ;\n"
                   "  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;\n  leakage_power_unit : \"1nW\" ;\n"
                   "  capacitive_load_unit (1, ff) ;\n  pulling_resistance_unit : \"1kohm\" ;\n"
                   "  nom_process : 1 ;\n  nom_voltage : 0.7 ;\n  nom_temperature : 25 ;\n"
                   "  voltage_map (VDD, 0.7) ;\n  voltage_map (VSS, 0.0) ;\n")
        for net, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
            file.write(f"  cell (LOAD_{net}) {{\n    area : 0 ;\n"
                       f"    pg_pin ({net}) {{ voltage_name : {net} ; pg_type : {kind} ; }}\n  }}\n")
        file.write("}\n")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"top-ir cfe_top: FAIL, {error}")
        sys.exit(1)

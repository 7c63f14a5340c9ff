#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys

LEVELS = ("qm_port", "qm_central", "qm_tile")
CORNERS = ("SS", "TT", "FF")
MODES = {"func": ("1023", "0"), "shift": ("10000", "1")}
NOMINAL_VOLTAGE = {"SS": 0.63, "TT": 0.70, "FF": 0.77}
SPARE_COLUMNS = ["cluster", "instance", "master", "x_um", "y_um", "orient"]


def expected_files(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    names += [f"{level}_{corner}.lib" for corner in CORNERS]
    names += [f"{level}_{corner}.spef" for corner in CORNERS]
    names += [f"{level}_{mode}.sdc" for mode in MODES]
    names.append(f"{level}_spares.csv")
    if level != "qm_tile":
        names.append(f"{level}_budget.sdc")
    else:
        names += ["qm_tile_htree.txt", "qm_tile_tap_report.txt"]
    return names


def first_clock_to_output(path):
    """Pin name and first cell_rise value of the first rising_edge arc."""
    pin = None
    lines = open(path).read().splitlines()
    for index, line in enumerate(lines):
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
        if "timing_type : rising_edge" in line:
            for following in lines[index:index + 40]:
                values = re.search(r'values\("([-\d.]+)', following)
                if "cell_rise" in following or values:
                    if values:
                        return pin, float(values.group(1))
    return None, None


def check_liberty(directory, level, failures):
    arcs = {}
    for corner in CORNERS:
        path = os.path.join(directory, f"{level}_{corner}.lib")
        if not os.path.isfile(path):
            continue
        head = open(path).read(4000)
        if not re.search(rf"library \({level}_{corner}\)", head):
            failures.append(f"{path}: library is not named {level}_{corner}")
        voltage = re.search(r"nom_voltage : ([\d.]+)", head)
        if not voltage or abs(float(voltage.group(1)) - NOMINAL_VOLTAGE[corner]) > 1e-3:
            failures.append(f"{path}: nominal voltage is not that of {corner}")
        arcs[corner] = first_clock_to_output(path)
    if len(arcs) == len(CORNERS):
        pins = {pin for pin, value in arcs.values()}
        values = [arcs[corner][1] for corner in ("FF", "TT", "SS")]
        if len(pins) != 1 or None in values:
            failures.append(f"{level}: no common clock-to-output arc in the Liberty views")
        elif not values[0] < values[1] < values[2]:
            failures.append(f"{level}: clock-to-output of {pins.pop()} is not faster at FF than TT than SS "
                            f"({values[0]}, {values[1]}, {values[2]} ps), so a view holds another corner's figures")
        else:
            print(f"{level}: clock-to-output of {pins.pop()} {values[0]:.1f} / {values[1]:.1f} / {values[2]:.1f} ps (FF / TT / SS)")


def check_spares(path, failures):
    with open(path, newline="") as handle:
        rows = list(csv.reader(handle))
    if not rows or rows[0] != SPARE_COLUMNS:
        failures.append(f"{path}: header is not {','.join(SPARE_COLUMNS)}")
        return
    spares = rows[1:]
    if not spares:
        failures.append(f"{path}: no spare cells")
    for row in spares:
        if len(row) != len(SPARE_COLUMNS) or not row[1].startswith("spare_") or "_ASAP7_75t_" not in row[2]:
            failures.append(f"{path}: unreadable row {row}")
            return
    clusters = len({row[0] for row in spares})
    print(f"{os.path.basename(path)}: {len(spares)} spare cells in {clusters} clusters")


def check_lef(path, level, failures):
    text = open(path).read()
    size = re.search(rf"MACRO {level}\b.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S)
    if not size:
        failures.append(f"{path}: no macro {level} with a size")
        return
    width, height = map(float, size.groups())
    outside = 0
    for block in re.findall(r"\n\s*OBS\b(.*?)\n\s*END\b", text, re.S):
        for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", block):
            x0, y0, x1, y1 = map(float, rect)
            if x0 < -1e-6 or y0 < -1e-6 or x1 > width + 1e-6 or y1 > height + 1e-6:
                outside += 1
    if outside:
        failures.append(f"{path}: {outside} obstructions reach past the outline")
    if len(re.findall(r"^\s*PIN ", text, re.M)) == 0:
        failures.append(f"{path}: no pins")


def check_sdc(path, mode, failures):
    text = open(path).read()
    period, scan_value = MODES[mode]
    if not re.search(rf"create_clock -name core_clk -period {period}(\.0+)? ", text):
        failures.append(f"{path}: core_clk is not {period} ps")
    if not re.search(rf"set_case_analysis {scan_value} \[get_ports \{{scan_en\}}\]", text):
        failures.append(f"{path}: scan_en is not held at {scan_value}")
    if re.search(r"^\s*source\b", text, re.M):
        failures.append(f"{path}: sources another script")


def check_gds(directory, failures, cell_gds):
    try:
        import klayout.db as db
    except ImportError:
        failures.append("GDS: the klayout module is missing")
        return
    path = os.path.join(directory, "qm_tile", "qm_tile.gds")
    layout = db.Layout()
    layout.read(path)
    tops = sorted(cell.name for cell in layout.top_cells())
    if tops != ["qm_tile"]:
        failures.append(f"{path}: top cells {tops[:5]}, qm_tile alone expected")
    top = layout.cell("qm_tile")
    if top is None:
        return

    counts = {}

    def count(cell, multiple):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            number = multiple * instance.size()
            counts[child.name] = counts.get(child.name, 0) + number
            if not child.name.startswith("fakeram"):
                count(child, number)

    count(top, 1)
    rams = sum(number for name, number in counts.items() if name.startswith("fakeram"))
    for name, wanted in (("qm_port", 4), ("qm_central", 1)):
        if counts.get(name, 0) != wanted:
            failures.append(f"{path}: {counts.get(name, 0)} instances of {name}, {wanted} expected")
        else:
            cell = layout.cell(name)
            if all(cell.begin_shapes_rec(index).at_end() for index in layout.layer_indexes()):
                failures.append(f"{path}: {name} is empty, so its layout was not merged")
    if rams != 24:
        failures.append(f"{path}: {rams} SRAM macros, 24 expected")

    # Map the DEF's shapes with the platform's layers and take the rest from the kit's cell layouts.
    mapped = set()
    technology = open(os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyt")).read()
    for layer, datatype in re.findall(r"'[\w.]+ : (\d+)/(\d+)'", technology):
        mapped.add((int(layer), int(datatype)))
    known = set(mapped)
    for library in cell_gds:
        reference = db.Layout()
        reference.read(library)
        known |= {(reference.get_info(index).layer, reference.get_info(index).datatype) for index in reference.layer_indexes()}
    used = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    stray = sorted(used - known)
    if stray:
        failures.append(f"{path}: layers outside the platform's map and the cell layouts: {stray}")
    missing = sorted(layer for layer in mapped if layer[0] in (60, 70) and layer[1] == 0 and layer not in used)
    if missing:
        failures.append(f"{path}: no shapes on the mapped layers {missing}")
    print(f"qm_tile.gds: {counts.get('qm_port', 0)} qm_port, {counts.get('qm_central', 0)} qm_central, "
          f"{rams} SRAM macros (empty cells), shapes on {len(used)} layers, {len(stray)} of them unknown")


def check_timing(directory, failures):
    for corner in ("slow", "fast"):
        for mode in MODES:
            tag = corner if mode == "func" else f"{corner}_{mode}"
            path = os.path.join(directory, "timing", f"flat_timing_{tag}.txt")
            if not os.path.isfile(path):
                failures.append(f"flat timing: no summary at {path}")
                continue
            text = open(path).read()
            for check in ("setup", "hold"):
                if not re.search(rf"^FLAT {corner} {check} wns .* mode {mode}$", text, re.M):
                    failures.append(f"{path}: no {check} line")
                if not re.search(rf"^GROUP {corner} {mode} {check} ", text, re.M):
                    failures.append(f"{path}: no {check} path group")
    tap_report = os.path.join(directory, "qm_tile", "qm_tile_tap_report.txt")
    if os.path.isfile(tap_report):
        text = open(tap_report).read()
        for corner in ("slow", "fast"):
            section = text.split(f"corner {corner}")[-1] if f"corner {corner}" in text else ""
            if not re.search(r"spread\s+[\d.]+ ps, budget \d+ ps: met", section):
                failures.append(f"{tap_report}: no met tap spread at the {corner} corner")
    htree = os.path.join(directory, "qm_tile", "qm_tile_htree.txt")
    if os.path.isfile(htree) and not re.search(r", 0 failures$", open(htree).read().strip()):
        failures.append(f"{htree}: the H-tree check failed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--cell-gds", action="append", default=[])
    arguments = parser.parse_args()

    failures = []
    for level in LEVELS:
        directory = os.path.join(arguments.views, level)
        for name in expected_files(level):
            path = os.path.join(directory, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                failures.append(f"missing view: {path}")
        check_liberty(directory, level, failures)
        lef = os.path.join(directory, f"{level}.lef")
        if os.path.isfile(lef):
            check_lef(lef, level, failures)
        for mode in MODES:
            sdc = os.path.join(directory, f"{level}_{mode}.sdc")
            if os.path.isfile(sdc):
                check_sdc(sdc, mode, failures)
        spares = os.path.join(directory, f"{level}_spares.csv")
        if os.path.isfile(spares):
            check_spares(spares, failures)
        netlist = os.path.join(directory, f"{level}.v")
        if os.path.isfile(netlist) and not re.search(rf"^module {level}\b", open(netlist).read(), re.M):
            failures.append(f"{netlist}: no module {level}")
        for corner in CORNERS:
            spef = os.path.join(directory, f"{level}_{corner}.spef")
            if os.path.isfile(spef) and f'*DESIGN "{level}"' not in open(spef).read(2000):
                failures.append(f"{spef}: not the parasitics of {level}")
    check_gds(arguments.views, failures, arguments.cell_gds)
    check_timing(arguments.views, failures)

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"{len(failures)} view checks failed")
    print(f"every view of {', '.join(LEVELS)} present and checked")


if __name__ == "__main__":
    main()

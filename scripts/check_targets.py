#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

# TARGETS
# The specification's targets that the sign-off command does not measure.
SLVT_SHARE = 0.25
HOLD_BUFFER_SHARE = 0.10
INSERTION_PS = 595.0
SKEW_PS = 100.0
TAP_SPREAD_PS = 25.0

LEVELS = ("qm_port", "qm_central", "qm_tile")


def lef_areas():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    areas = {}
    classes = {}
    for path in glob.glob(os.path.join(flow, "platforms", "asap7", "lef", "*.lef")):
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "CLASS":
                classes[macro] = words[1]
            elif macro and words[0] == "SIZE":
                areas[macro] = float(words[1]) * float(words[3])
    return areas, classes


def netlist_cells(path):
    cells = []
    text = open(path).read()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\?\S+)\s*\(", text, re.M):
        master, name = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        cells.append((master, name.lstrip("\\")))
    return cells


def check_level(level, netlist, areas, classes, failures, rows):
    if not os.path.isfile(netlist):
        failures.append(f"{level}: no final netlist at {netlist}")
        return
    cells = [(master, name) for master, name in netlist_cells(netlist)
             if master in areas and classes.get(master) == "CORE"
             and not re.match(r"(TAPCELL|FILLER|DECAP)", master)]
    unknown = {master for master, _name in netlist_cells(netlist)
               if master not in areas and not master.startswith("qm_")}
    if unknown:
        failures.append(f"{level}: cells with no LEF: {sorted(unknown)[:5]}")
    if not cells:
        failures.append(f"{level}: no standard cell found in {netlist}")
        return
    slvt = sum(1 for master, _name in cells if master.endswith("_SL"))
    share = slvt / len(cells)
    rows.append((level, "SLVT share of cells", f"{100 * share:.1f}%", f"{100 * SLVT_SHARE:.0f}%"))
    if share > SLVT_SHARE:
        failures.append(f"{level}: SLVT share {100 * share:.1f}% over {100 * SLVT_SHARE:.0f}%")
    total = sum(areas[master] for master, _name in cells)
    hold = sum(areas[master] for master, name in cells if re.match(r"hold(_message_|_output_)?\d+", name.split("/")[-1]))
    rows.append((level, "hold buffer share of cell area", f"{100 * hold / total:.1f}%",
                 f"{100 * HOLD_BUFFER_SHARE:.0f}%"))
    if hold / total > HOLD_BUFFER_SHARE:
        failures.append(f"{level}: hold buffers {100 * hold / total:.1f}% of cell area")


def check_clock(report, failures, rows):
    if not os.path.isfile(report):
        failures.append(f"clock: no tap report at {report}")
        return
    text = open(report).read()
    found = re.findall(r"insertion ([\d.]+) ps, skew across both levels ([\d.]+) ps, tap spread ([\d.]+) ps", text)
    if not found:
        failures.append(f"clock: no summary line in {report}")
        return
    insertion = max(float(item[0]) for item in found)
    skew = max(float(item[1]) for item in found)
    spread = max(float(item[2]) for item in found)
    for figure, value, limit in (("insertion", insertion, INSERTION_PS), ("skew", skew, SKEW_PS),
                                 ("tap spread", spread, TAP_SPREAD_PS)):
        rows.append(("qm_tile", f"core clock {figure}", f"{value:.1f} ps", f"{limit:.0f} ps"))
        if value > limit:
            failures.append(f"clock: {figure} {value:.1f} ps over {limit:.0f} ps")


def check_flat(logs, failures, rows):
    if not logs:
        failures.append("flat timing: no log given")
    for path in logs:
        if not os.path.isfile(path):
            failures.append(f"flat timing: no log at {path}")
            continue
        found = re.findall(r"^FLAT (\w+) (setup|hold) wns (-?[\d.]+) tns (-?[\d.]+) port_to_central (-?[\d.]+) \S+ "
                           r"central_to_port (-?[\d.]+)", open(path).read(), re.M)
        if len(found) != 2:
            failures.append(f"flat timing: expected a setup and a hold line in {path}, found {len(found)}")
            continue
        for corner, kind, wns, tns, port_to_central, central_to_port in found:
            worst = min(float(wns), float(port_to_central), float(central_to_port))
            rows.append(("qm_tile", f"flat {kind} WNS, {corner} corner", f"{float(wns):.1f} ps", "0 ps"))
            rows.append(("qm_tile", f"flat {kind}, partitions, {corner}",
                         f"{min(float(port_to_central), float(central_to_port)):.1f} ps", "0 ps"))
            if worst < 0.0:
                failures.append(f"flat timing: {kind} at the {corner} corner misses by {-worst:.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH")
    parser.add_argument("--tap-report", required=True)
    parser.add_argument("--flat-log", action="append", default=[])
    arguments = parser.parse_args()
    netlists = dict(item.split("=", 1) for item in arguments.netlist)
    failures = []
    rows = []
    areas, classes = lef_areas()
    if not areas:
        print("FAIL no cell LEF found under FLOW_HOME")
        return 1
    for level in LEVELS:
        if level not in netlists:
            failures.append(f"{level}: no netlist given")
            continue
        check_level(level, netlists[level], areas, classes, failures, rows)
    check_clock(arguments.tap_report, failures, rows)
    check_flat(arguments.flat_log, failures, rows)
    for level, figure, value, limit in rows:
        print(f"{level:<11} {figure:<32} {value:>9}  limit {limit}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"targets: {len(rows) - len(failures) if len(failures) <= len(rows) else 0} met, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

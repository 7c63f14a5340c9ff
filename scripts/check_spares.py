#!/usr/bin/env python3

import argparse
import csv
import glob
import math
import os
import re
import sys

from check_floorplan import parse_def, parse_lef

# PLAN BY LEVEL
# Clusters as the trial build on branch spares placed them. The partitions' rows and the top's
# own logic must each lie within the reach of a cluster.
CLUSTER = {
    "flop_a": "DFFHQNx1", "flop_b": "DFFHQNx1", "nand": "NAND2x1", "nor": "NOR2x1",
    "inv_a": "INVx1", "inv_b": "INVx1", "buf": "BUFx2", "aoi": "AOI22x1", "oai": "OAI22x1",
    "ao": "AO22x1", "xor": "XOR2x2", "tiehi": "TIEHIx1", "tielo": "TIELOx1", "tie": "TIELOx1",
}
TIED = {"flop_a", "flop_b", "nand", "nor", "inv_a", "inv_b", "buf", "aoi", "oai", "ao", "xor"}
LEVELS = {
    "qm_port": {"clusters": 24, "vt": "R", "targets": None},
    "qm_central": {"clusters": 24, "vt": "R", "targets": None},
    "qm_tile": {"clusters": 17, "vt": "R",
                "targets": ("u_station", "u_register_port", "u_config_bus", "u_core_reset_sync", "u_reg_reset_sync")},
}
REACH_UM = 25.0
LEAST_SHARE = 0.005
NAME = re.compile(r"spare_(\d+)_(\w+)$")
NOT_LOGIC = re.compile(r"(TAPCELL|FILLER|DECAP)")


def parse_pins(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions.setdefault(macro, {})[pin] = words[1].rstrip(";")
            elif words[0] == "USE" and macro and pin and words[1].rstrip(";") in ("POWER", "GROUND"):
                directions.get(macro, {}).pop(pin, None)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


# Connections only, because a routed net's wiring also holds points in parentheses.
def parse_connections(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    nets = {}
    if not section:
        return nets
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            connections = re.split(r"\s\+\s", entry, maxsplit=1)[0]
            nets[name.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin.replace("\\", ""))
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return nets


def row_points(rows, step=1.0):
    for x0, y, x1 in rows:
        count = max(1, int((x1 - x0) / step))
        for index in range(count + 1):
            yield min(x0 + index * step, x1), y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--csv", help="write every spare with its master and place")
    arguments = parser.parse_args()
    plan = LEVELS[arguments.level]
    failures = []

    for path in [arguments.def_file] + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = arguments.lef + sorted(glob.glob(os.path.join(platform, "*.lef")))
    sizes, _classes = parse_lef(lefs)
    directions = parse_pins(lefs)
    if not sizes:
        print(f"FAIL no cell LEF under {platform}")
        return 1
    _die, rows, components, _pins, _nets, _blockages = parse_def(arguments.def_file)
    nets = parse_connections(arguments.def_file)

    # CLUSTERS
    clusters = {}
    for name, (master, x, y, orient) in components.items():
        match = NAME.match(name)
        if name.startswith("spare_") and not match:
            failures.append(f"{name}: not a cluster's name")
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = (name, master, x, y, orient)
    spare_area = 0.0
    for index, cells in sorted(clusters.items()):
        for role, cell in CLUSTER.items():
            wanted = f"{cell}_ASAP7_75t_{plan['vt']}"
            if role not in cells:
                failures.append(f"cluster {index}: no {role} ({wanted})")
            elif cells[role][1] != wanted:
                failures.append(f"cluster {index}: {cells[role][0]} is {cells[role][1]}, planned {wanted}")
        for role in cells:
            if role not in CLUSTER:
                failures.append(f"cluster {index}: {cells[role][0]} is no planned role")
        for name, master, *_place in cells.values():
            width, height = sizes.get(master, (0.0, 0.0))
            spare_area += width * height
    if len(clusters) < plan["clusters"]:
        failures.append(f"{len(clusters)} clusters, {plan['clusters']} planned")

    # TIES AND OPEN OUTPUTS
    # Every input of a tied role sits on its own cluster's tie net, and nothing else does; every
    # other output stays open.
    pin_net = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
    for index, cells in sorted(clusters.items()):
        tie = cells.get("tie")
        tie_net = pin_net.get((tie[0], "L")) if tie else None
        if tie and tie_net is None:
            failures.append(f"cluster {index}: its tie drives no net")
        if tie_net is not None:
            members = {cell[0] for cell in cells.values()}
            strangers = sorted({inst for inst, _pin in nets[tie_net] if inst not in members})
            if strangers:
                failures.append(f"cluster {index}: tie net {tie_net} also reaches {strangers[:3]}")
        for role, (name, master, *_place) in cells.items():
            if role == "tie":
                continue
            for pin, direction in directions.get(master, {}).items():
                net = pin_net.get((name, pin))
                if direction == "INPUT" and role in TIED and (net is None or net != tie_net):
                    failures.append(f"{name}/{pin} is on {net}, not on its cluster's tie")
                if direction == "OUTPUT" and net is not None:
                    failures.append(f"{name}/{pin} drives {net}")

    # REACH
    centres = []
    for cells in clusters.values():
        xs = [cell[2] for cell in cells.values()]
        ys = [cell[3] for cell in cells.values()]
        centres.append((sum(xs) / len(xs), sum(ys) / len(ys)))
    if plan["targets"]:
        points = [(x + sizes.get(master, (0, 0))[0] / 2, y) for name, (master, x, y, _o) in components.items()
                  if name.startswith(plan["targets"])]
        what = "top logic cells"
    else:
        points = list(row_points(rows))
        what = "row points"
    if not points:
        failures.append(f"no {what} found")
    if points and not centres:
        failures.append(f"no cluster within {REACH_UM:.0f} um of any of the {len(points)} {what}")
    farthest = 0.0
    far_point = None
    if centres:
        for px, py in points:
            distance = min(math.hypot(px - cx, py - cy) for cx, cy in centres)
            if distance > farthest:
                farthest, far_point = distance, (px, py)
    if points and centres and farthest > REACH_UM:
        failures.append(f"{what} at ({far_point[0]:.1f}, {far_point[1]:.1f}) lie {farthest:.1f} um from the "
                        f"nearest cluster, above {REACH_UM:.0f} um")

    # SHARE OF THE CELL AREA
    cell_area = 0.0
    for name, (master, *_place) in components.items():
        if master in sizes and not NOT_LOGIC.match(master) and master.endswith(("_R", "_L", "_SL")):
            width, height = sizes[master]
            cell_area += width * height
    share = spare_area / cell_area if cell_area else 0.0
    if share < LEAST_SHARE:
        failures.append(f"spares are {100 * share:.2f}% of the standard-cell area, under {100 * LEAST_SHARE:.1f}%")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["cluster", "instance", "master", "x_um", "y_um", "orient"])
            for index, cells in sorted(clusters.items()):
                for name, master, x, y, orient in sorted(cells.values()):
                    writer.writerow([index, name, master, f"{x:.3f}", f"{y:.3f}", orient])

    print(f"note: {len(clusters)} clusters, {sum(len(cells) for cells in clusters.values())} cells, "
          f"{spare_area:.1f} um2, {100 * share:.2f}% of {cell_area:.1f} um2 of standard cells; "
          f"{len(points)} {what}, the farthest {farthest:.1f} um from a cluster")
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    if failures:
        print(f"spare check of {arguments.level}: {len(failures)} failed")
        return 1
    print(f"spare check of {arguments.level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

# TARGETS BY LEVEL
# Pin sides name the edge that each port prefix must lie on. Port macros stand
# in facing pairs, and the partitions are mirrored at the top.
LEVELS = {
    "qm_port": {
        "utilization": 0.52,
        "top_layer": "M5",
        "pin_layers": {"M4", "M5"},
        "sides": [("rx_", "W"), ("xq_", "E")],
        "corner_pins": [("clk_core", "NE")],
        "macros": {"fakeram_256x128": 4, "fakeram7_256x32": 2},
        "macro_row": "S",
        "macro_orients": ["MY", "R0"],
        "chains": 2,
    },
    "qm_central": {
        "utilization": 0.52,
        "top_layer": "M5",
        "pin_layers": {"M4", "M5"},
        "sides": [("xq0_", "W"), ("xq1_", "W"), ("xq2_", "E"), ("xq3_", "E"), ("tx", "N"),
                  ("cfg_", "S"), ("scan_", "S")],
        "corner_pins": [],
        "macros": {},
        "chains": 2,
    },
    "qm_tile": {
        "utilization": None,
        "top_layer": "M7",
        "pin_layers": {"M4", "M5", "M6", "M7"},
        "sides": [("rx0_", "W"), ("rx1_", "W"), ("rx2_", "E"), ("rx3_", "E"), ("tx", "N"),
                  ("reg_", "S"), ("scan_", "S"), ("rst_", "S"), ("clk_reg", "S")],
        "corner_pins": [("clk_core", "SW")],
        "partitions": {"u_port0": "N", "u_port1": "FS", "u_port2": "FN", "u_port3": "S"},
        "channel_um": 12.0,
        "chains": 2,
    },
}

# cells that the layout flow adds
INSERTED = re.compile(r"(rebuffer|input|output|hold|split|wire|clone|place|PHY_|TAP_|clkbuf|clkload|cts|"
                      r"delay|ANTENNA|FILLER|DECAP|.*_\d+$)")

DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def parse_lef(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        x, y, count_x, count_y, step_x = (int(match.group(i)) for i in (2, 3, 4, 5, 6))
        rows.append((x / units, y / units, (x + count_x * step_x) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orient)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            if name and place and layer:
                pins[name.group(1).replace("\\", "")] = (int(place.group(1)) / units,
                                                        int(place.group(2)) / units, layer.group(1))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if name:
                nets[name.group(1).replace("\\", "")] = [
                    (inst.replace("\\", ""), pin.replace("\\", ""))
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    blockages = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"PLACEMENT.*?RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                blockages.append(tuple(int(v) / units for v in match.groups()))
    return die, rows, components, pins, nets, blockages


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


# Judge utilization on the synthesized netlist, because the outline is sized
# from synthesis, before flops become scan flops and the flow adds buffers. The
# spare cells, which the layout adds, count too.
def netlist_area(path, sizes, failures):
    area = 0.0
    unknown = set()
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", open(path).read(), re.M):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        if master in sizes:
            width, height = sizes[master]
            area += width * height
        else:
            unknown.add(master)
    if unknown:
        failures.append(f"utilization: no LEF for {sorted(unknown)[:5]} in the synthesized netlist")
    return area


def edge_of(x, y, die, tolerance):
    x0, y0, x1, y1 = die
    distances = {"W": x - x0, "E": x1 - x, "S": y - y0, "N": y1 - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] <= tolerance else None


def trace_chains(nets, pins, components):
    sinks = {}
    net_of_pin = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            sinks.setdefault(net, []).append((inst, pin))
            net_of_pin[(inst, pin)] = net

    # next scan pin behind buffers and inverters, the clock-style ones (CKINVDC) included;
    # a link from the reset synchronizer's flop runs through the reset net's buffer tree,
    # 10 levels deep in the port, so the search goes 16 levels down
    def next_stops(net, depth=0):
        stops = []
        for inst, pin in sinks.get(net, []):
            master = components.get(inst, ("",))[0]
            if inst == "PIN" and pin.startswith("scan_out"):
                stops.append(("PIN", pin))
            elif pin == "SI" and master.startswith("SDF"):
                stops.append((inst, "SI"))
            elif pin == "A" and re.match(r"(BUF|INV|HB|CKINV)", master) and depth < 16:
                stops.extend(next_stops(net_of_pin.get((inst, "Y")), depth + 1))
        return stops

    chains = []
    scan_ins = sorted(p for p in pins if re.fullmatch(r"scan_in\[\d+\]", p))
    for scan_in in scan_ins:
        net = net_of_pin.get(("PIN", scan_in))
        length = 0
        end = None
        visited = set()
        while net is not None and end is None:
            stops = next_stops(net)
            if len(stops) != 1 or stops[0] in visited:
                break
            inst, pin = stops[0]
            visited.add(stops[0])
            if inst == "PIN":
                end = pin
                break
            length += 1
            output = "QN" if (inst, "QN") in net_of_pin else "Q"
            net = net_of_pin.get((inst, output))
        chains.append((scan_in, end, length))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--stage", choices=["floorplan", "placed"], default="placed")
    parser.add_argument("--synth-netlist")
    parser.add_argument("--utilization-only", action="store_true",
                        help="judge only the utilization, as on a routed database whose pins and chains the "
                             "layout checks judge")
    arguments = parser.parse_args()
    target = LEVELS[arguments.level]
    failures = []
    notes = []

    for path in [arguments.def_file, arguments.config] + arguments.lef:
        if not os.path.isfile(path):
            print(f"FAIL missing input {path}")
            return 1
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = arguments.lef + sorted(glob.glob(os.path.join(platform, "*.lef")))
    sizes, classes = parse_lef(lefs)
    die, rows, components, pins, nets, blockages = parse_def(arguments.def_file)
    settings = read_config(arguments.config)
    common = os.path.join(os.path.dirname(arguments.config), "..", "common.mk")
    if os.path.isfile(common):
        settings = {**read_config(common), **settings}

    # ROUTING LAYERS
    top_layer = settings.get("MAX_ROUTING_LAYER")
    if top_layer != target["top_layer"]:
        failures.append(f"routing layers: MAX_ROUTING_LAYER is {top_layer}, target {target['top_layer']}")
    for name, (x, y, layer) in pins.items():
        if arguments.utilization_only:
            break
        if layer not in target["pin_layers"] and name not in ("VDD", "VSS"):
            failures.append(f"pin {name} on {layer}, outside {sorted(target['pin_layers'])}")

    # UTILIZATION
    if not rows:
        failures.append("utilization: the database has no rows")
    else:
        core_x0 = min(r[0] for r in rows)
        core_x1 = max(r[2] for r in rows)
        core_y0 = min(r[1] for r in rows)
        core_y1 = max(r[1] for r in rows) + 0.270
        core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
        used = 0.0
        inserted = 0.0
        spares = 0.0
        unknown = set()
        for name, (master, *_rest) in components.items():
            if master not in sizes:
                unknown.add(master)
                continue
            if re.match(r"(TAPCELL|FILLER|DECAP)", master):
                continue
            width, height = sizes[master]
            if name.startswith("spare_"):
                spares += width * height
                used += width * height
                continue
            if INSERTED.match(name):
                inserted += width * height
                continue
            used += width * height
        if unknown:
            failures.append(f"utilization: no LEF for {sorted(unknown)[:5]}")
        placed = used
        if arguments.synth_netlist:
            if not os.path.isfile(arguments.synth_netlist):
                failures.append(f"utilization: no synthesized netlist at {arguments.synth_netlist}")
            else:
                used = netlist_area(arguments.synth_netlist, sizes, failures) + spares
        utilization = used / core_area
        bound = target["utilization"]
        notes.append(f"utilization {utilization:.4f} of a {core_x1 - core_x0:.2f} x {core_y1 - core_y0:.2f} um core "
                     f"by the synthesized netlist, the spare cells ({spares:.1f} um2) and macros "
                     f"({used:.1f} um2); the placed design is at "
                     f"{placed / core_area:.3f} with scan flops, {(placed + inserted) / core_area:.3f} with the "
                     f"flow's own cells too")
        # Every partition is held to the specification's 52% at the floorplan, in its outline, with no
        # exemption. The top's core holds the partitions and is not a partition.
        if bound is not None:
            setting = settings.get("PARTITION_UTILIZATION")
            if setting is None or abs(float(setting) - bound) > 1e-6:
                failures.append(f"utilization: PARTITION_UTILIZATION is {setting}, target {bound}")
            if utilization > bound:
                failures.append(f"utilization {100 * utilization:.2f}% above {100 * bound:.1f}%: "
                                f"{used - bound * core_area:.1f} um2 too much for the outline")

    if arguments.utilization_only:
        return report(arguments.level, notes, failures)

    # PIN SIDES
    tolerance = 1.0
    for prefix, side in target["sides"]:
        matched = [name for name in pins if name.startswith(prefix)]
        if not matched:
            failures.append(f"pin sides: no pin starts with {prefix}")
        for name in matched:
            x, y, _layer = pins[name]
            edge = edge_of(x, y, die, tolerance)
            if edge != side:
                failures.append(f"pin {name} on edge {edge}, target {side}")
    for name, corner in target["corner_pins"]:
        if name not in pins:
            failures.append(f"pin {name} missing")
            continue
        x, y, _layer = pins[name]
        x0, y0, x1, y1 = die
        reach = 0.15 * max(x1 - x0, y1 - y0)
        near_x = (x - x0 <= reach) if "W" in corner else (x1 - x <= reach)
        near_y = (y - y0 <= reach) if "S" in corner else (y1 - y <= reach)
        if not (near_x and near_y):
            failures.append(f"pin {name} at ({x:.1f}, {y:.1f}) is not at the {corner} corner")

    # MACROS AND KEEP-OUTS
    macros = {name: value for name, value in components.items()
              if classes.get(value[0], "").startswith("BLOCK")}
    for master, count in target.get("macros", {}).items():
        found = [name for name, value in macros.items() if value[0] == master]
        if len(found) != count:
            failures.append(f"macros: {len(found)} of {master}, target {count}")
    if target.get("macro_row"):
        row = sorted(macros.items(), key=lambda item: item[1][1])
        bottoms = {round(value[2], 3) for _name, value in row}
        if len(bottoms) != 1 or abs(min(bottoms) - (min(r[1] for r in rows) if rows else die[1])) > 2.0:
            failures.append(f"macros are not in one row on the south edge: bottoms {sorted(bottoms)}")
        orients = [DEF_ORIENT.get(value[3], value[3]) for _name, value in row]
        expected = (target["macro_orients"] * len(orients))[:len(orients)]
        if orients != expected:
            failures.append(f"macro orientations {orients}, target {expected}")
        halo = float(settings.get("MACRO_PLACE_HALO", "0").split()[0])
        if halo <= 0.0:
            failures.append("keep-outs: MACRO_PLACE_HALO is not set")
        for macro_name, (macro_master, mx, my, morient) in macros.items():
            width, height = sizes[macro_master]
            if DEF_ORIENT.get(morient, morient) in ("R90", "R270", "MX90", "MY90"):
                width, height = height, width
            covered = any(bx0 <= mx - halo + 0.01 and by0 <= max(my - halo, die[1]) + 0.01
                          and bx1 >= mx + width + halo - 0.01 and by1 >= my + height + halo - 0.01
                          for bx0, by0, bx1, by1 in blockages)
            if not covered:
                failures.append(f"keep-out: no placement blockage of {halo} um around {macro_name}")
    for name, orient in target.get("partitions", {}).items():
        if name not in components:
            failures.append(f"partition {name} missing")
        elif components[name][3] != orient:
            failures.append(f"partition {name} orientation {components[name][3]}, target {orient}")
    if target.get("channel_um") and target.get("partitions"):
        boxes = {}
        for name in list(target["partitions"]) + ["u_central"]:
            if name in components and components[name][0] in sizes:
                master, x, y, orient = components[name]
                width, height = sizes[master]
                boxes[name] = (x, y, x + width, y + height)
        for first in boxes:
            for second in boxes:
                if first >= second:
                    continue
                a, b = boxes[first], boxes[second]
                overlap_y = min(a[3], b[3]) - max(a[1], b[1])
                overlap_x = min(a[2], b[2]) - max(a[0], b[0])
                gap_x = max(b[0] - a[2], a[0] - b[2])
                gap_y = max(b[1] - a[3], a[1] - b[3])
                if overlap_y > 0 and 0 < gap_x > target["channel_um"] + 0.01 and gap_x < 40:
                    failures.append(f"channel {first}-{second} is {gap_x:.2f} um wide")
                if overlap_x > 0 and 0 < gap_y > target["channel_um"] + 0.01 and gap_y < 40:
                    failures.append(f"channel {first}-{second} is {gap_y:.2f} um wide")

    # SCAN CHAINS
    if arguments.stage == "placed":
        chains = trace_chains(nets, pins, components)
        if len(chains) != target["chains"]:
            failures.append(f"scan: {len(chains)} chains, target {target['chains']}")
        for scan_in, end, length in chains:
            notes.append(f"chain {scan_in} -> {end}: {length} flops")
            if end is None or length == 0:
                failures.append(f"scan: chain from {scan_in} does not reach a scan_out")
        on_chain = sum(length for _start, _end, length in chains)
        flops = sum(1 for name, value in components.items()
                    if re.match(r"(DFF|SDF)", value[0]) and not name.startswith("spare_"))
        if on_chain != flops:
            failures.append(f"scan: {on_chain} flops on chains, {flops} flops placed")

    return report(arguments.level, notes, failures)


def report(level, notes, failures):
    for note in notes:
        print(f"note: {note}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"floorplan check of {level}: {len(failures)} failed")
        return 1
    print(f"floorplan check of {level}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

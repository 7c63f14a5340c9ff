#!/usr/bin/env python3

import argparse
import collections
import re
import sys

STAGES = [
    ("1_synth", "synthesis"),
    ("2_1_floorplan", "floorplan"),
    ("2_3_floorplan_tapcell", "taps"),
    ("3_1_place_gp_skip_io", "scan stitch"),
    ("3_3_place_gp", "global placement"),
    ("3_4_place_resized", "design repair"),
    ("4_1_cts", "clock tree"),
    ("5_1_grt", "global route"),
    ("5_2_route", "detailed route"),
]
CAUSES = [
    "synthesized", "tie", "boundary buffers", "scan enable tree", "design repair",
    "timing repair", "hold boundary", "hold scan shift", "hold scan enable", "hold internal",
    "clock tree", "taps", "macros",
]
# Sign-off counts placed cells without tap and end cap cells and macros.
NOT_PLACED = ("taps", "macros")


def read_stage(path):
    instances, pins, holds = {}, [], []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "INST":
                instances[fields[1]] = (fields[2], float(fields[3]))
            elif fields[0] == "PIN":
                pins.append(fields[1:])
            elif fields[0] == "HOLD":
                holds.append(fields[1:])
    return instances, pins, holds


def hold_cause(origin, loads, behind):
    if origin == "port:scan_en":
        return "hold scan enable"
    if origin.startswith("flop:") and any(load.startswith("SI:") for load in loads):
        return "hold scan shift"
    outside = [item for item in [origin] + loads + behind if item.startswith("port:") and item != "port:scan_en"]
    if outside:
        return "hold boundary"
    return "hold internal"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", help="folder with one STAGE.tsv for each stage")
    arguments = parser.parse_args()

    stages = []
    for stage, label in STAGES:
        try:
            stages.append((label, read_stage(f"{arguments.directory}/{stage}.tsv")))
        except OSError as error:
            sys.exit(f"cell growth: {error}")
    final_instances, pins, holds = stages[-1][1]
    if not pins or not holds:
        sys.exit("cell growth: the last stage was written without GROWTH_TRACE")

    boundary, scan_tree = set(), set()
    for name, _, buffers in (pin + [""] * (3 - len(pin)) for pin in pins):
        (scan_tree if name == "scan_en" else boundary).update(buffers.split())
    hold_kind = {}
    for name, origin, loads, behind in (hold + [""] * (4 - len(hold)) for hold in holds):
        hold_kind[name] = hold_cause(origin, loads.split(), behind.split())

    first = {}
    for label, (instances, _, _) in stages:
        for name in instances:
            first.setdefault(name, label)

    def cause(name, master):
        if master.startswith("TAPCELL"):
            return "taps"
        if master.startswith("fakeram"):
            return "macros"
        if master.startswith("TIE"):
            return "tie"
        if name.startswith("hold"):
            return hold_kind.get(name, "hold internal")
        if re.match(r"(clkbuf|clkload|clock_delay|sram_clock)", name):
            return "clock tree"
        if name in scan_tree:
            return "scan enable tree"
        if re.match(r"(input|output)\d", name) or (name in boundary and not name.startswith("_")):
            return "boundary buffers"
        if name.startswith("load_slew") or (name.startswith("rebuffer") and first[name] == "global placement"):
            return "design repair"
        if re.match(r"(rebuffer|remap|split|clone)", name):
            return "timing repair"
        return "synthesized"

    print("\t".join(["stage"] + CAUSES + ["placed"]))
    before = {}
    for label, (instances, _, _) in stages:
        change = collections.Counter()
        for name, (master, _) in instances.items():
            if name not in before:
                change[cause(name, master)] += 1
        for name, (master, _) in before.items():
            if name not in instances:
                change[cause(name, master)] -= 1
        placed = sum(count for kind, count in change.items() if kind not in NOT_PLACED)
        print("\t".join([label] + [str(change[kind]) for kind in CAUSES] + [str(placed)]))
        before = instances

    count, area = collections.Counter(), collections.Counter()
    for name, (master, size) in final_instances.items():
        kind = cause(name, master)
        count[kind] += 1
        area[kind] += size
    print("\nrouted\tcells\tarea_um2")
    for kind in CAUSES:
        print(f"{kind}\t{count[kind]}\t{area[kind]:.1f}")
    print(f"placed\t{sum(n for kind, n in count.items() if kind not in NOT_PLACED)}\t"
          f"{sum(a for kind, a in area.items() if kind not in NOT_PLACED):.1f}")


if __name__ == "__main__":
    main()

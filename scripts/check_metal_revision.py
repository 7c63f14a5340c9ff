#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

BITS = 8
TIES = {"TIELOx1_ASAP7_75t_R": ("L", 0), "TIEHIx1_ASAP7_75t_R": ("H", 1)}
REGISTER = re.compile(r"u_config_bus\.held_rdata\[(\d+)\]")


def read_lef():
    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    paths = glob.glob(os.path.join(flow, "platforms", "asap7", "lef", "asap7sc7p5t_28_*_1x_*.lef"))
    if not paths:
        raise SystemExit(f"metal revision: no cell LEF under {flow}")
    sizes = {}
    outputs = {}
    clocked = set()
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
                outputs.setdefault(macro, set())
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
                if pin == "CLK":
                    clocked.add(macro)
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs[macro].add(pin)
    return sizes, outputs, clocked


def read_def(path):
    units = None
    components = {}
    nets = {}
    pin_net = {}
    section = None
    statement = ""
    for line in open(path, errors="replace"):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] in ("COMPONENTS", "NETS"):
            section, statement = words[0], ""
            continue
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        if words[0] == "-":
            statement = line.replace("\\", "")
        elif statement:
            statement += line.replace("\\", "")
        else:
            continue
        if section == "COMPONENTS" and ";" in line:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             statement, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                components[name] = (master, status, int(x), int(y), orient)
            else:
                name, master = statement.split()[1:3]
                components[name] = (master, "UNPLACED", None, None, None)
            statement = ""
        elif section == "NETS" and (";" in line or "+" in words):
            head = statement.split(" + ")[0].split(";")[0]
            words = head.split()
            name = words[1]
            terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            nets[name] = [(inst, pin) for inst, pin in terminals if inst != "PIN"]
            for inst, pin in nets[name]:
                pin_net[(inst, pin)] = name
            statement = ""
    if units is None or not components or not nets:
        raise SystemExit(f"metal revision: {path} holds no units, components or nets")
    return units, components, nets, pin_net


def registers_behind(net, components, nets, pin_net, outputs, clocked):
    reached = set()
    seen = set()
    frontier = [net]
    while frontier:
        for inst, pin in nets.get(frontier.pop(), []):
            master = components.get(inst, ("?",))[0]
            if pin in outputs.get(master, ()) or inst in seen:
                continue
            seen.add(inst)
            if master in clocked or master not in outputs:
                reached.add(inst)
                continue
            for output in outputs[master]:
                if (inst, output) in pin_net:
                    frontier.append(pin_net[(inst, output)])
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--revision", type=lambda text: int(text, 0))
    args = parser.parse_args()
    if not os.path.isfile(args.def_path):
        print(f"metal revision: no layout at {args.def_path}")
        return 1
    sizes, outputs, clocked = read_lef()
    units, components, nets, pin_net = read_def(args.def_path)

    failures = []
    revision = 0
    for bit in range(BITS):
        pair = [f"metal_revision_{bit}", f"metal_revision_{bit}_opposite"]
        missing = [name for name in pair if name not in components]
        if missing:
            failures.append(f"bit {bit}: no cell {' or '.join(missing)}")
            continue
        cells = {name: components[name] for name in pair}
        masters = sorted(cells[name][0] for name in pair)
        if masters != sorted(TIES) or any(cells[name][2] is None for name in pair):
            failures.append(f"bit {bit}: {pair[0]} and {pair[1]} are {masters}, not a placed TIEHI and TIELO pair")
            continue

        # The tie that drives a net with loads sets the bit, and the other one stays open.
        drivers = []
        for name in pair:
            net = pin_net.get((name, TIES[cells[name][0]][0]))
            if net and len(nets[net]) > 1:
                drivers.append((name, net))
        if len(drivers) != 1:
            failures.append(f"bit {bit}: {len(drivers)} of its two ties drive a net")
            continue
        name, net = drivers[0]
        master = cells[name][0]
        revision |= TIES[master][1] << bit
        reached = registers_behind(net, components, nets, pin_net, outputs, clocked)
        bits = {match.group(1) for match in map(REGISTER.match, reached) if match}
        if bits != {str(bit)} or len(reached) != 1:
            failures.append(f"bit {bit}: {name} reaches {sorted(reached) or 'nothing'}, not held_rdata[{bit}] alone")

        (left, y, orient), (right, right_y, right_orient) = sorted(
            (cells[name][2:5] for name in pair), key=lambda place: place[0])
        left_master = min(pair, key=lambda name: cells[name][2])
        left_width = round(sizes[cells[left_master][0]][0] * units)
        if right_y != y or right_orient != orient or right != left + left_width:
            failures.append(f"bit {bit}: {pair[1]} at ({cells[pair[1]][2]}, {cells[pair[1]][3]}) {cells[pair[1]][4]} "
                            f"does not abut {pair[0]} at ({cells[pair[0]][2]}, {cells[pair[0]][3]}) {cells[pair[0]][4]}")
            continue
        print(f"metal revision: bit {bit} = {TIES[master][1]}, {name} ({master}) at "
              f"({cells[name][2] / units:.3f}, {cells[name][3] / units:.3f}) um drives held_rdata[{bit}], "
              f"the other tie of the pair is open and beside it")

    if args.revision is not None and not failures and revision != args.revision:
        failures.append(f"the layout sets 0x{revision:02x}, 0x{args.revision:02x} expected")
    for failure in failures:
        print(f"metal revision: {failure}")
    if failures:
        print(f"metal revision: FAILED, {len(failures)} faults in {args.def_path}")
        return 1
    print(f"metal revision: 0x{revision:02x}, {BITS} bits with their opposite ties in {args.def_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

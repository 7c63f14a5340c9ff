#!/usr/bin/env python3

import argparse
import re
import sys

BITS = 8
PINS = {"TIELO": "L", "TIEHI": "H"}


def main():
    parser = argparse.ArgumentParser(
        description="Write a copy of the tile's netlist with the metal revision moved to another value, "
                    "by swapping each changed bit's net between its two tie cells.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--revision", required=True, type=lambda text: int(text, 0))
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    if not 0 <= args.revision < 1 << BITS:
        print(f"metal revision: 0x{args.revision:x} does not fit in {BITS} bits")
        return 1

    text = open(args.netlist).read()
    changed = []
    for bit in range(BITS):
        tie = f"metal_revision_{bit}"
        net = f"{tie}_net"
        cells = {}
        for name in (tie, f"{tie}_opposite"):
            match = re.search(rf"^\s*(TIE(?:LO|HI))(x1_ASAP7_75t_\w+)\s+{name}\s*\(([^;]*)\);", text, re.M)
            if not match:
                print(f"metal revision: no tie cell {name} in {args.netlist}")
                return 1
            cells[name] = match
        driver = [name for name, match in cells.items() if f"({net})" in match.group(3).replace(" ", "")]
        if len(driver) != 1:
            print(f"metal revision: {net} is driven by {len(driver)} of its two tie cells")
            return 1
        current = 1 if cells[driver[0]].group(1) == "TIEHI" else 0
        wanted = (args.revision >> bit) & 1
        if current == wanted:
            continue
        for name, match in cells.items():
            kind, suffix = match.group(1), match.group(2)
            pins = f".{PINS[kind]}({net})" if name != driver[0] else ""
            text = text.replace(match.group(0), f" {kind}{suffix} {name} ({pins});")
        changed.append(bit)

    with open(args.output, "w") as output:
        output.write(text)
    print(f"metal revision: 0x{args.revision:02x} written to {args.output}, bits {changed or 'none'} moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())

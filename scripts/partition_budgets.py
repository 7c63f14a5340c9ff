#!/usr/bin/env python3

import argparse
import os
import re
import sys

LEVELS = {"qm_port": r"u_port\d+", "qm_central": r"u_central"}
DELAY = re.compile(r"^set_(input|output)_delay (-?[\d.]+) .*-(min|max) .*\[get_ports \{(.+?)\}\]\s*$")


def read_figures(paths):
    corners = []
    references = {}
    figures = {}
    untimed = {}
    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"budgets: no boundary figures at {path}")
        header = None
        for line in open(path):
            fields = line.split()
            if line.startswith("# corner"):
                header = dict(zip(fields[1::2], fields[2::2]))
                corners.append(header["corner"])
            elif fields and fields[0] == "reference":
                references.setdefault(fields[1], fields[3])
            elif fields and fields[0] == "pin":
                instance, port, direction, max_delay, min_delay = fields[1:6]
                entry = figures.setdefault((level_of(instance), port), [direction, [], []])
                entry[1].append(float(max_delay))
                entry[2].append(float(min_delay))
            elif fields and fields[0] == "untimed":
                untimed.setdefault((level_of(fields[1]), fields[2]), fields[3])
        if header is None or header.get("mode") != "func":
            sys.exit(f"budgets: {path} has no header of a func-mode run")
    return corners, references, figures, untimed


def level_of(instance):
    for level, pattern in LEVELS.items():
        if re.fullmatch(pattern, instance):
            return level
    sys.exit(f"budgets: {instance} is no partition instance")


def read_committed(path):
    if not os.path.isfile(path):
        sys.exit(f"budgets: no constraints at {path}")
    committed = {}
    for line in open(path):
        match = DELAY.match(line)
        if match:
            direction, value, side, port = match.groups()
            committed.setdefault(port, {})[side] = float(value)
    if not committed:
        sys.exit(f"budgets: no port delays in {path}")
    return committed


def group_of(port, direction):
    return f"{re.match(r'[a-z]+', port).group(0)}_* {direction}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", action="append", default=[], required=True)
    parser.add_argument("--committed", action="append", default=[], required=True, metavar="LEVEL=SDC")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    corners, references, figures, untimed = read_figures(arguments.figures)
    if sorted(corners) != ["fast", "slow"]:
        sys.exit(f"budgets: figures of the slow and the fast corner needed, got {corners}")
    committed = dict(entry.split("=", 1) for entry in arguments.committed)

    table = []
    for level, pattern in LEVELS.items():
        ports = {port: entry for (owner, port), entry in figures.items() if owner == level}
        if not ports:
            sys.exit(f"budgets: no timed pins of {level}")
        limits = read_committed(committed[level])
        instance = sorted(name for name in references if re.fullmatch(pattern, name))[0]
        reference = references[instance].split("/", 1)[1]

        # BUDGET SDC
        # worst over instances and corners
        os.makedirs(os.path.join(arguments.out, level), exist_ok=True)
        sdc_path = os.path.join(arguments.out, level, f"{level}_budget.sdc")
        groups = {}
        with open(sdc_path, "w") as sdc:
            target = f"-clock [get_clocks {{core_clk}}] -reference_pin [get_pins {{{reference}}}]"
            for port in sorted(ports):
                direction, max_delays, min_delays = ports[port]
                worst_max, worst_min = max(max_delays), min(min_delays)
                command = f"set_{direction}_delay"
                sdc.write(f"{command} {worst_max:.1f} {target} -max [get_ports {{{port}}}]\n")
                sdc.write(f"{command} {worst_min:.1f} {target} -min [get_ports {{{port}}}]\n")
                group = groups.setdefault(group_of(port, direction), {"max": [], "min": [], "limit_max": [], "limit_min": []})
                group["max"].append(worst_max)
                group["min"].append(worst_min)
                if port in limits:
                    group["limit_max"].append(limits[port].get("max", float("nan")))
                    group["limit_min"].append(limits[port].get("min", float("nan")))
            left_out = sorted(port for (owner, port) in untimed if owner == level and port not in ports)
            if left_out:
                sdc.write(f"# untimed in the flat run, so no budget: {' '.join(left_out)}\n")

        # COMPARISON
        for name in sorted(groups):
            group = groups[name]
            limit_max = max(group["limit_max"]) if group["limit_max"] else float("nan")
            limit_min = min(group["limit_min"]) if group["limit_min"] else float("nan")
            table.append((level, name, len(group["max"]), limit_max, max(group["max"]),
                          limit_max - max(group["max"]), limit_min, min(group["min"]),
                          min(group["min"]) - limit_min))
        print(f"{level}: {len(ports)} ports budgeted, {len(left_out)} untimed, reference {reference}, written to {sdc_path}")

    header = (f"{'level':<11} {'ports':<14} {'pins':>5} {'max':>7} {'flat':>7} {'margin':>7} "
              f"{'min':>7} {'flat':>7} {'margin':>7}")
    lines = [header]
    for row in table:
        lines.append(f"{row[0]:<11} {row[1]:<14} {row[2]:>5} " + " ".join(f"{value:>7.1f}" for value in row[3:]))
    report = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "budgets.txt"), "w") as handle:
        handle.write(report)
    print(report, end="")


if __name__ == "__main__":
    main()

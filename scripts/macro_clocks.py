#!/usr/bin/env python3
"""Access shares and clock-pin power of the macros, by group, from a sign-off power run."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path


def clock_energy(liberty):
    """Energy of one edge at each clock pin of a macro's Liberty (pJ), rise and fall alike."""
    text = Path(liberty).read_text()
    cell = re.search(r"cell\s*\(\s*(\w+)\s*\)", text).group(1)
    energies = {}
    for match in re.finditer(r"pin\s*\(\s*(\w+)\s*\)\s*\{(.*?)\n    \}", text, re.S):
        name, body = match.groups()
        if not re.search(r"clock\s*:\s*true", body):
            continue
        values = [float(value) for value in re.findall(r"values\s*\(\s*\"([0-9.]+)", body)]
        if not values or len(set(values)) != 1:
            raise SystemExit(f"macro_clocks: {liberty}: clock pin {name} has no single edge energy")
        energies[name] = values[0]
    if not energies:
        raise SystemExit(f"macro_clocks: {liberty}: no clock pin")
    return cell, energies


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise SystemExit(f"macro_clocks: {path}: no activity lines")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="the sign-off's activity.tcl")
    parser.add_argument("--power", required=True, help="the sign-off's instances.tsv")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--group", nargs=2, action="append", metavar=("NAME", "PATTERN"), required=True)
    parser.add_argument("--enable", nargs=2, action="append", metavar=("CLOCK_PIN", "ENABLE_PIN"), required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    arguments = parser.parse_args()

    energies = dict(clock_energy(path) for path in arguments.liberty)
    enables = dict(arguments.enable)
    activity = read_activity(arguments.activity)
    cycles_per_s = 1e9 / arguments.period_ns

    macros = []
    for line in Path(arguments.power).read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) >= 6 and fields[1] in energies:
            macros.append((fields[0], fields[1], float(fields[2])))
    if not macros:
        raise SystemExit(f"macro_clocks: {arguments.power}: no macro rows")

    rows = []
    for name, pattern in arguments.group:
        members = [macro for macro in macros if fnmatch.fnmatchcase(macro[0], pattern)]
        if not members:
            raise SystemExit(f"macro_clocks: group {name} ({pattern}) matches no macro")
        shares, edges, clock_w, idle_w, internal_w, pins = [], [], 0.0, 0.0, 0.0, 0
        for instance, cell, internal in members:
            internal_w += internal
            key = instance.replace("/", ".")
            for clock_pin, energy in energies[cell].items():
                try:
                    toggles, _ = activity[f"{key}.{clock_pin}"]
                    _, duty = activity[f"{key}.{enables[clock_pin]}"]
                except KeyError as missing:
                    raise SystemExit(f"macro_clocks: no activity for {missing}")
                pins += 1
                shares.append(duty)
                edges.append(toggles / (2 * cycles_per_s))
                clock_w += toggles * energy * 1e-12
                # edges at the pin in cycles whose enable is low
                idle_w += max(toggles - 2 * cycles_per_s * duty, 0.0) * energy * 1e-12
        rows.append((name, len(members), pins, sum(shares) / len(shares), sum(edges) / len(edges),
                     clock_w * 1e3, idle_w * 1e3, internal_w * 1e3))
        members_left = [macro for macro in macros if macro not in members]
        macros = members_left
    if macros:
        raise SystemExit(f"macro_clocks: macros in no group: {' '.join(macro[0] for macro in macros)}")

    print(f"{'group':<18} {'macros':>6} {'pins':>5} {'enabled':>8} {'clocked':>8} {'clock mW':>9} "
          f"{'idle mW':>8} {'internal mW':>12}")
    for name, count, pins, share, clocked, clock_mw, idle_mw, internal_mw in rows:
        print(f"{name:<18} {count:>6} {pins:>5} {share:>8.2%} {clocked:>8.2%} {clock_mw:>9.2f} {idle_mw:>8.2f} "
              f"{internal_mw:>12.2f}")
    total = [sum(row[index] for row in rows) for index in (5, 6, 7)]
    print(f"{'all':<18} {sum(row[1] for row in rows):>6} {sum(row[2] for row in rows):>5} {'':>8} {'':>8} "
          f"{total[0]:>9.2f} {total[1]:>8.2f} {total[2]:>12.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Workload power and routed cells of a layout, by cell class, unit and clock."""

import argparse
import collections
import re
import sys
import tomllib

CELL_COLUMNS = ["instance", "master", "class", "unit", "hold_class", "hold_start",
                "clock", "gate", "clock_net", "level"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')

GROUPS = [
    ("clock network (buffers, inverters, gates)", {"clock_buffer", "clock_gate"}),
    ("registers", {"register"}),
    ("combinational logic and ties", {"logic", "tie"}),
    ("hold buffers", {"hold_buffer"}),
    ("other buffers (repair, port, scan enable)", {"repair_buffer", "port_buffer", "scan_enable_buffer"}),
    ("macros", {"macro"}),
    ("taps and fill", {"fill"}),
]

CLASS_NAMES = {
    "logic": "combinational logic",
    "register": "registers",
    "repair_buffer": "setup and repair buffers",
    "hold_buffer": "hold buffers",
    "clock_buffer": "clock buffers and inverters",
    "scan_enable_buffer": "scan enable buffers",
    "tie": "tie cells",
    "clock_gate": "clock gates",
    "port_buffer": "port buffers",
    "macro": "macros",
}

HOLD_NAMES = [
    ("scan_between_leaves", "scan input, launch on another clock leaf"),
    ("scan_same_leaf", "scan input, launch on the same clock leaf"),
    ("scan_from_port", "scan input, fed by a scan-in port"),
    ("scan_other", "scan input, launched through logic"),
    ("functional_d", "functional D pin"),
    ("macro_input", "macro input"),
    ("port_path", "port path (chain reaches an output port)"),
    ("logic", "other logic"),
    ("synchronizer", "synchronizer first stage"),
]


class InputError(Exception):
    pass


def read_tsv(path, columns):
    rows = []
    try:
        with open(path) as table:
            header = table.readline().rstrip("\n").split("\t")
            if header != columns:
                raise InputError(f"{path}: header {header} is not {columns}")
            for number, line in enumerate(table, start=2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(columns):
                    raise InputError(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
                rows.append(fields)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def read_power(path):
    power = {}
    for number, fields in enumerate(read_tsv(path, POWER_COLUMNS), start=2):
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            raise InputError(f"{path}:{number}: a power figure is not a number")
        if fields[0] in power:
            raise InputError(f"{path}:{number}: {fields[0]} appears twice")
        power[fields[0]] = (fields[1], values)
    return power


def read_cells(path):
    cells = {}
    for number, fields in enumerate(read_tsv(path, CELL_COLUMNS), start=2):
        row = dict(zip(CELL_COLUMNS, fields))
        if row["instance"] in cells:
            raise InputError(f"{path}:{number}: {row['instance']} appears twice")
        if row["class"] not in CLASS_NAMES and row["class"] != "fill":
            raise InputError(f"{path}:{number}: unknown class {row['class']}")
        if row["class"] == "hold_buffer" and row["hold_class"] not in dict(HOLD_NAMES):
            raise InputError(f"{path}:{number}: unknown hold class {row['hold_class']}")
        cells[row["instance"]] = row
    return cells


def read_activity(path):
    """Activity lines, up to the loop at the end of the file that applies them."""
    activity = {}
    try:
        with open(path) as source:
            for number, line in enumerate(source, start=1):
                line = line.rstrip("\n")
                if line.startswith("foreach "):
                    break
                match = ACTIVITY_LINE.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: not an activity line")
                pin = re.sub(r"\\(.)", r"\1", match.group(1))
                try:
                    activity[pin] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{path}:{number}: activity is not a number")
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def read_macro_power(path):
    try:
        with open(path, "rb") as source:
            settings = tomllib.load(source)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    stated = settings.get("power", {}).get("macro_mw")
    if not isinstance(stated, dict) or not stated:
        raise InputError(f"{path}: no power.macro_mw")
    return stated


def table(title, header, rows, align=None):
    """An RST simple table under a title line."""
    align = align or ["<"] + [">"] * (len(header) - 1)
    text = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(f"{value:{side}{width}}" for value, side, width in zip(row, align, widths)).rstrip()

    lines = [title, "-" * len(title), "", rule, line(text[0]), rule]
    lines += [line(row) for row in text[1:]]
    lines += [rule, ""]
    return "\n".join(lines)


def mw(watts):
    return f"{watts * 1e3:.2f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}" if whole else "n/a"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--macro-power", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    cells = read_cells(args.cells)
    power = read_power(args.power)
    activity = read_activity(args.activity)
    stated = read_macro_power(args.macro_power)

    # Both tables must hold the same instances, so that no cell goes uncounted.
    only_cells = sorted(set(cells) - set(power))
    only_power = sorted(set(power) - set(cells))
    if only_cells or only_power:
        raise InputError(f"instance sets differ: {len(only_cells)} only in {args.cells} "
                         f"(first {only_cells[:3]}), {len(only_power)} only in {args.power} "
                         f"(first {only_power[:3]})")
    for name, row in cells.items():
        if power[name][0] != row["master"]:
            raise InputError(f"{name}: master {row['master']} in {args.cells}, {power[name][0]} in {args.power}")

    # The sign-off adds the macro power stated in its settings to each macro's Liberty figure.
    extra = {}
    for master, milliwatts in stated.items():
        copies = [name for name, row in cells.items() if row["class"] == "macro" and row["master"] == master]
        if not copies:
            raise InputError(f"{args.macro_power}: {master} is not a macro of the layout")
        extra |= {name: milliwatts / 1e3 for name in copies}

    def figures(name):
        internal, switching, leakage, total = power[name][1]
        return [internal, switching, leakage, extra.get(name, 0.0), total + extra.get(name, 0.0)]

    sections = []
    grand = [0.0] * 5
    for name in cells:
        grand = [total + value for total, value in zip(grand, figures(name))]

    # power by group
    rows = []
    for label, classes in GROUPS:
        sums = [0.0] * 5
        count = 0
        for name, row in cells.items():
            if row["class"] in classes:
                count += 1
                sums = [total + value for total, value in zip(sums, figures(name))]
        rows.append([label, count] + [mw(value) for value in sums] + [share(sums[4], grand[4])])
    rows.append(["total", len(cells)] + [mw(value) for value in grand] + ["100.0"])
    sections.append(table("Workload power by group (mW)",
                          ["group", "cells", "internal", "switching", "leakage", "stated", "total", "%"], rows))

    # power by unit
    units = collections.defaultdict(lambda: [0] + [0.0] * 6)
    for name, row in cells.items():
        if row["class"] == "fill":
            continue
        entry = units[row["unit"]]
        entry[0] += 1
        for index, value in enumerate(figures(name)):
            entry[index + 1] += value
        if row["class"] in ("clock_buffer", "clock_gate"):
            entry[6] += power[name][1][3]
    rows = [[unit, entry[0]] + [mw(value) for value in entry[1:7]] + [share(entry[5], grand[4])]
            for unit, entry in sorted(units.items(), key=lambda item: -item[1][5])]
    sections.append(table("Workload power by unit (mW)",
                          ["unit", "cells", "internal", "switching", "leakage", "stated", "total", "clock tree", "%"],
                          rows))

    # routed cells by class
    counts = collections.Counter(row["class"] for row in cells.values() if row["class"] != "fill")
    routed = sum(counts.values())
    rows = [[CLASS_NAMES[name], count, share(count, routed)] for name, count in counts.most_common()]
    rows.append(["routed cells (taps and fill left out)", routed, "100.0"])
    sections.append(table("Routed cells by class", ["class", "cells", "%"], rows))

    holds = collections.Counter(row["hold_class"] for row in cells.values() if row["class"] == "hold_buffer")
    fed = collections.Counter(row["hold_class"] for row in cells.values()
                              if row["class"] == "hold_buffer" and row["hold_start"] == "input_port")
    hold_power = collections.Counter()
    for name, row in cells.items():
        if row["class"] == "hold_buffer":
            hold_power[row["hold_class"]] += power[name][1][3]
    rows = [[label, holds[key], fed[key], mw(hold_power[key])] for key, label in HOLD_NAMES]
    rows.append(["total", sum(holds.values()), sum(fed.values()), mw(sum(hold_power.values()))])
    sections.append(table("Hold buffers by the first pin after the chain",
                          ["first pin", "buffers", "fed by an input port", "mW"], rows))

    # clock gating
    registers = [row for row in cells.values() if row["class"] == "register"]
    gates = {name: row for name, row in cells.items() if row["class"] == "clock_gate"}
    for row in registers:
        if row["clock"] == "-":
            raise InputError(f"register {row['instance']} has no clock from the clock ports")
        if row["gate"] != "-" and row["gate"] not in gates:
            raise InputError(f"register {row['instance']} is behind {row['gate']}, which is not a clock gate")
    clocks = sorted({row["clock"] for row in registers})
    rows = []
    for clock in clocks:
        members = [row for row in registers if row["clock"] == clock]
        gated = sum(1 for row in members if row["gate"] != "-")
        clock_gates = sum(1 for row in gates.values() if row["clock"] == clock)
        rows.append([clock, len(members), gated, share(gated, len(members)), clock_gates])
    gated = sum(1 for row in registers if row["gate"] != "-")
    rows.append(["total", len(registers), gated, share(gated, len(registers)), len(gates)])
    sections.append(table("Registers behind clock gates",
                          ["clock", "registers", "gated", "%", "gates"], rows))

    behind = collections.Counter(row["gate"] for row in registers if row["gate"] != "-")
    enables = {}
    for name in gates:
        pin = name.replace("/", ".") + ".ENA"
        if pin not in activity:
            raise InputError(f"{args.activity}: no activity for {pin}")
        enables[name] = activity[pin]
    weighted = sum(count * enables[name][1] for name, count in behind.items())
    mean_enable = weighted / sum(behind.values()) if behind else float("nan")
    plain_mean = sum(probability for _, probability in enables.values()) / len(enables) if enables else float("nan")
    empty = sorted(name for name in gates if behind[name] == 0)
    rows = []
    for name, count in sorted(behind.items(), key=lambda item: (-item[1], item[0]))[:10]:
        toggles, probability = enables[name]
        rows.append([name, gates[name]["clock"], count, f"{probability:.5f}", f"{toggles:.3g}",
                     f"{power[name][1][3] * 1e6:.2f}"])
    sections.append(table("Largest clock gates by registers behind them",
                          ["gate", "clock", "registers", "ENA probability", "ENA toggles", "gate uW"], rows))
    summary = [
        f"Mean enable probability weighted by registers: {100 * mean_enable:.3f} %",
        f"Mean enable probability over gates: {100 * plain_mean:.3f} %",
        f"Gates with no register behind them: {len(empty)}"
        + (f" ({', '.join(empty[:5])}{', ...' if len(empty) > 5 else ''})" if empty else ""),
        "",
    ]
    sections.append("\n".join(summary))

    # clock tree
    sinks = [row for row in cells.values() if row["class"] in ("register", "macro", "clock_gate")]
    buffers = [row for row in cells.values() if row["class"] == "clock_buffer"]
    for row in buffers:
        if row["clock"] == "-":
            raise InputError(f"clock buffer {row['instance']} is not reached from a clock port")
    rows = []
    for clock in clocks:
        own = [row for row in buffers if row["clock"] == clock]
        sizes = collections.Counter(row["master"].split("_ASAP7")[0] for row in own)
        ends = [row for row in sinks if row["clock"] == clock and row["class"] != "clock_gate"]
        leaves = collections.Counter(row["clock_net"] for row in ends)
        depth = max(int(row["level"]) for row in ends)
        tree_power = sum(power[row["instance"]][1][3] for row in own)
        gate_power = sum(power[name][1][3] for name, row in gates.items() if row["clock"] == clock)
        rows.append([clock, len(own), ", ".join(f"{master} {count}" for master, count in sorted(sizes.items())),
                     depth, len(leaves), f"{len(ends) / len(leaves):.1f}", mw(tree_power), mw(gate_power)])
    sections.append(table("Clock tree", ["clock", "buffers", "by size", "levels", "leaf nets",
                                         "sinks per leaf", "buffers mW", "gates mW"], rows))

    notes = [
        "Registers and macros carry their own clock pin power, so the clock network row holds only the",
        "tree's buffers and inverters and the clock gates. Levels count the cells (buffers, inverters and",
        "gates) between the clock port and a register or macro clock pin. The clock tree column of the",
        "unit table is the part of the unit's total in clock buffers and gates. The stated column is the",
        "macro power that the sign-off settings add to each macro (power.macro_mw), beyond its Liberty.",
        "",
    ]
    with open(args.output, "w") as output:
        output.write("\n".join(sections + notes))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"power_split: {error}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
"""Shift a pattern through every scan chain of the placed netlist and compare with the chain report."""

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

IDENTIFIER = r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?"
INSTANCE = re.compile(rf"^\s*(\w+)\s+({IDENTIFIER})\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(rf"\.(\w+)\(\s*({IDENTIFIER})\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER})\s*;", re.M)
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}


def plain(name):
    return name.replace("\\", "").strip()


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 10 and fields[0] == "chain":
            chains[int(fields[1])] = {"clock": fields[3], "length": int(fields[5]),
                                      "ends": [plain(fields[7]), plain(fields[9])]}
    return chains


def read_drivers(text):
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell == "module":
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name.strip(), pins)
    for target, source in ASSIGN.findall(text):
        drivers[target.strip()] = ("assign", target.strip(), {"A": source.strip()})
    return drivers


def trace(drivers, chain):
    """Walk back from the scan output to the scan input, counting flops and inversions."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            return flops, inversions, f"the chain loops back to {net}"
        seen.add(net)
        if net not in drivers:
            return flops, inversions, f"{net} has no driver"
        cell, name, pins = drivers[net]
        if cell.startswith("SDFH"):
            flops.insert(0, plain(name))
            inversions += 1
            net = pins.get("SI")
        elif cell == "assign" or cell.startswith(("BUF", "HB")):
            net = pins.get("A")
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins.get("A")
        else:
            return flops, inversions, f"{net} is driven by {cell} {name}"
        if net is None:
            return flops, inversions, f"{name} has no scan input"
    return flops, inversions, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitching stage")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    chains = read_report(arguments.chains)
    text = Path(arguments.netlist).read_text()
    drivers = read_drivers(text)

    # The cell models come in one threshold flavour only, and the flavours share their function.
    simulated = work / "netlist.v"
    simulated.write_text(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text))

    # shift run
    cycles = max(chain["length"] for chain in chains.values()) + 64
    fab_chains = sum(1 << index for index, chain in chains.items() if chain["clock"] == "fab_clk")
    command = shlex.split(os.environ["SIM_NETLIST"]) + ["scan_shift_tb"]
    command += arguments.cell_models + arguments.macro_models + [str(simulated), arguments.bench]
    command += [f"+cycles={cycles}", f"+fab_chains={fab_chains:x}"]
    start = time.time()
    log = work / "simulation.log"
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=900).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    print(f"scan shift: {cycles} cycles simulated in {time.time() - start:.0f} s, log {log}")

    measured = {}
    for line in log.read_text().splitlines():
        match = re.match(r"chain (\d+) length (\w+) polarity (\w+) mismatches (\d+)", line)
        if match:
            index, length, polarity, mismatches = match.groups()
            measured[int(index)] = (length, polarity, int(mismatches))

    passed = 0
    failed = 0
    if code != 0 or not measured:
        failed += 1
        print(f"FAIL  simulation ended with code {code}")
        print("".join(log.read_text().splitlines(keepends=True)[-20:]), end="")

    for index in sorted(chains):
        length = chains[index]["length"]

        # netlist path
        flops, inversions, broken = trace(drivers, index)
        problem = broken
        if problem is None and len(flops) != length:
            problem = f"{len(flops)} flops against {length} reported"
        elif problem is None and [flops[0], flops[-1]] != chains[index]["ends"]:
            problem = f"ends at {flops[0]} and {flops[-1]}, not as reported"
        if problem is None:
            passed += 1
            print(f"pass  chain {index} netlist: {len(flops)} flops, {inversions} inversions")
        else:
            failed += 1
            print(f"FAIL  chain {index} netlist: {problem}")

        # shift
        expected = "unknown" if broken else "inverted" if inversions % 2 else "true"
        measured_length, polarity, mismatches = measured.get(index, ("none", "none", cycles))
        summary = f"length {measured_length} ({length} reported), polarity {polarity} ({expected} expected), " \
                  f"{mismatches} bits wrong"
        if measured_length == str(length) and polarity == expected and mismatches == 0:
            passed += 1
            print(f"pass  chain {index} shift: {summary}")
        else:
            failed += 1
            print(f"FAIL  chain {index} shift: {summary}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

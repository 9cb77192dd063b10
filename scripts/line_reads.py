#!/usr/bin/env python3
"""Bench runs of designs/cuc.json with the delay-line read check bound into the register files."""

import argparse
import json
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/cuc.json")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL and macro models")
    parser.add_argument("--check", required=True, help="the bound check, added after the bench files")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    period_ns = design["clocks"][0]["period_ns"]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    simulator = shlex.split(os.environ["SIM_RTL"]) + [bench["top"]]
    sources = arguments.sources + bench["files"] + [arguments.check]

    failed = 0
    for plusargs in bench["plusargs"]:
        name = plusargs.replace("+", "").replace(" ", ",")
        log = work / f"{name}.log"
        command = simulator + sources + shlex.split(plusargs) + [f"+period_ns={period_ns}"]
        start = time.time()
        with open(log, "w") as output:
            try:
                code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=300).returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        lines = log.read_text().splitlines()

        # a run passes with exit 0, a BENCH PASS line and no BENCH FAIL
        passed = code == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        print(f"{'pass' if passed else 'FAIL'}  {name} in {time.time() - start:.0f} s, log {log}")
        if not passed:
            failed += 1
            for line in [line for line in lines if line.startswith("BENCH FAIL")][:3]:
                print(f"      {line}")
            if code != 0:
                print(f"      simulation ended with code {code}")

    print(f"{len(bench['plusargs']) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

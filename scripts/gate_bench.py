#!/usr/bin/env python3
"""Every bench run of a design on a gate-level netlist, with the kit's cell models and our macro models."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description with the bench and its runs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="+", required=True)
    parser.add_argument("--extra", nargs="*", default=[], help="bench modules found by name in a search path")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    bench = design["bench"]
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    # The cell models come in one threshold flavour only, and the flavours share their function.
    simulated = work / "netlist.v"
    simulated.write_text(re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", Path(arguments.netlist).read_text()))

    command = shlex.split(os.environ["SIM_NETLIST"]) + [bench["top"]]
    command += arguments.cell_models + arguments.macro_models + [str(simulated)] + bench["files"] + arguments.extra

    def run(index, plusargs):
        log = work / f"run{index}.log"
        with open(log, "w") as output:
            try:
                code = subprocess.run(command + plusargs.split(), stdout=output, stderr=subprocess.STDOUT,
                                      timeout=1800).returncode
            except subprocess.TimeoutExpired:
                return plusargs, "timed out", log
        text = log.read_text()
        if code != 0:
            return plusargs, f"exit {code}", log
        if "BENCH PASS" not in text:
            return plusargs, "no BENCH PASS line", log
        return plusargs, None, log

    with ThreadPoolExecutor(arguments.jobs) as pool:
        results = list(pool.map(lambda item: run(*item), enumerate(bench["plusargs"])))
    failed = 0
    for plusargs, problem, log in results:
        if problem:
            failed += 1
            print(f"FAIL  {plusargs}: {problem} ({log})")
        else:
            print(f"pass  {plusargs}")
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Four-state reset run of the RTL: no control output of the top may be unknown."""

import argparse
import os
import shlex
import subprocess
import sys
import time
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", nargs="+", required=True, help="RTL and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cycles", type=int, default=2000, help="core cycles run after the release")
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    command = shlex.split(os.environ["SIM_RTL"]) + ["reset_xcheck_tb"]
    command += arguments.sources + [arguments.bench, f"+cycles={arguments.cycles}"]
    start = time.time()
    log = work / "simulation.log"
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    print(f"reset check: simulated in {time.time() - start:.0f} s, log {log}")

    passed = 0
    failed = 0
    for line in log.read_text().splitlines():
        if line.startswith("pass "):
            passed += 1
        elif line.startswith("FAIL "):
            failed += 1
        elif not line.startswith(("resets low", "at the end")):
            continue
        print(line)

    # A run that stopped early has no results, so it counts as one failure.
    if code != 0 or passed + failed == 0:
        failed += 1
        print(f"FAIL  simulation ended with code {code}")
        print("".join(log.read_text().splitlines(keepends=True)[-20:]), end="")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cycle-by-cycle comparison of two revisions of cuc_top over every bench run."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass, field
from pathlib import Path

CORE_FIELDS = ["cp_tready", "up_tready", "sm_valid", "sm_init", "sm_bank", "sm_row", "sm_beam", "sm_re_beam",
               "scan_out", "sm_data"]
FABRIC_FIELDS = ["ahb_hreadyout", "ahb_hresp", "ahb_irq", "ahb_hrdata"]
RUN_SECONDS = 600


@dataclass
class Revision:
    name: str
    root: Path
    sources: list
    plusargs: list = field(default_factory=list)
    binary: Path = None


@dataclass
class Trace:
    core: list = field(default_factory=list)
    fabric: list = field(default_factory=list)
    address: list = field(default_factory=list)
    core_edges: int = 0
    fabric_edges: int = 0
    complete: bool = False
    passed: bool = False
    failures: list = field(default_factory=list)


@dataclass
class Segment:
    domain: str
    start: int
    stop: int
    fields: list
    first: dict
    second: dict


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def file_name(name):
    return re.sub(r"[^A-Za-z0-9_.=-]", "_", name.replace(",", "_"))


# Sources of a revision

def revision_sources(root, design, project):
    sources = []
    for name in design["files"]:
        sources.append(root / name)
    models = root / "tb" / "models"
    if not models.is_dir():
        models = project / "tb" / "models"
    sources += sorted(models.glob("*.v"))
    for name in design["bench"]["files"]:
        sources.append(root / name)
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise SystemExit(f"compare: missing sources: {' '.join(missing)}")
    return sources


# The fault copy inverts sm_data bit 0 in the first idle cycle after the first
# write, which the bench does not look at, so only the comparison can see it.
FAULT_LOGIC = """
    wire [255:0] east_data;
    reg fault_armed;
    reg fault_done;

    always @(posedge core_clk) begin
        if (!core_reset_n) begin
            fault_armed <= 1'b0;
            fault_done <= 1'b0;
        end else begin
            if (east_valid)
                fault_armed <= 1'b1;
            if (fault_armed && !east_valid)
                fault_done <= 1'b1;
        end
    end

    assign sm_data = east_data ^ {255'd0, fault_armed & ~east_valid & ~fault_done};
"""


def make_fault_copy(source_root, design, work):
    copy = work / "fault_source"
    if copy.exists():
        shutil.rmtree(copy)
    for folder in ("rtl", "model", "tb"):
        shutil.copytree(source_root / folder, copy / folder)
    top = copy / "rtl" / "cuc_top.v"
    text = top.read_text()
    anchor = "    assign scan_out = 8'd0;\n"
    port = "        .sm_data     (sm_data),\n"
    if text.count(anchor) != 1 or text.count(port) != 1:
        raise SystemExit("compare: the fault copy found no single place for its edit in cuc_top.v")
    text = text.replace(anchor, anchor + FAULT_LOGIC).replace(port, "        .sm_data     (east_data),\n")
    top.write_text(text)
    return copy


# Simulation

def simulator_command(revision, top, plusargs, simulator):
    if simulator == "verilator":
        return [str(revision.binary)] + plusargs
    return shlex.split(os.environ["SIM_BENCH"]) + [top] + [str(path) for path in revision.sources] + plusargs


def build_verilator(revision, top, work, jobs):
    folder = work / revision.name / "obj"
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--build-jobs",
               str(jobs), "--top-module", top, "-Mdir", str(folder)] + [str(path) for path in revision.sources]
    log = work / revision.name / "build.log"
    with open(log, "w") as output:
        code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if code != 0:
        raise SystemExit(f"compare: Verilator build of {revision.name} failed, see {log}")
    revision.binary = folder / f"V{top}"


def simulate(job):
    revision, top, plusargs, log, simulator = job
    command = simulator_command(revision, top, plusargs, simulator)
    start = time.time()
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - start


# Traces

def read_trace(log):
    trace = Trace()
    seen_header = False
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("TRACE "):
            words = line.split()
            kind = words[1]
            if kind == "V":
                seen_header = True
            elif kind == "C":
                trace.core.append((int(words[2]), tuple(words[3]) + tuple(words[4:])))
            elif kind == "F":
                trace.fabric.append((int(words[2]), tuple(words[3]) + tuple(words[4:])))
            elif kind == "A":
                trace.address.append((int(words[2]), int(words[3]), words[4], int(words[5], 16)))
            elif kind == "E":
                trace.core_edges = int(words[2])
                trace.fabric_edges = int(words[3])
                trace.complete = seen_header
        elif line.startswith("BENCH FAIL"):
            trace.failures.append(line)
        elif line.strip() == "BENCH PASS":
            trace.passed = True
    trace.passed = trace.passed and not trace.failures
    return trace


def domain_differences(domain, names, first, second, end):
    points = sorted({edge for edge, _ in first} | {edge for edge, _ in second})
    points = [point for point in points if point < end]
    segments = []
    i = j = 0
    value_first = value_second = None
    for k, point in enumerate(points):
        while i < len(first) and first[i][0] <= point:
            value_first = first[i][1]
            i += 1
        while j < len(second) and second[j][0] <= point:
            value_second = second[j][1]
            j += 1
        if value_first == value_second:
            continue
        stop = points[k + 1] if k + 1 < len(points) else end
        first_values = dict(zip(names, value_first or ()))
        second_values = dict(zip(names, value_second or ()))
        fields = [name for name in names if first_values.get(name) != second_values.get(name)]
        segments.append(Segment(domain, point, stop, fields, first_values, second_values))
    return segments


@dataclass
class Comparison:
    core_cycles: int
    fabric_cycles: int
    segments: list
    length_differs: bool
    address_differs: int

    def differing_cycles(self, domain):
        return sum(segment.stop - segment.start for segment in self.segments if segment.domain == domain)

    def total(self):
        return (self.differing_cycles("core") + self.differing_cycles("fabric") + int(self.length_differs)
                + self.address_differs)


def compare_traces(first, second):
    core_end = min(first.core_edges, second.core_edges)
    fabric_end = min(first.fabric_edges, second.fabric_edges)
    segments = domain_differences("core", CORE_FIELDS, first.core, second.core, core_end)
    segments += domain_differences("fabric", FABRIC_FIELDS, first.fabric, second.fabric, fabric_end)
    length_differs = (first.core_edges, first.fabric_edges) != (second.core_edges, second.fabric_edges)
    first_phases = [(edge, kind, address) for edge, _, kind, address in first.address]
    second_phases = [(edge, kind, address) for edge, _, kind, address in second.address]
    address_differs = sum(1 for a, b in zip(first_phases, second_phases) if a != b)
    address_differs += abs(len(first_phases) - len(second_phases))
    return Comparison(core_end, fabric_end, segments, length_differs, address_differs)


def describe(segment):
    span = f"{segment.start}" if segment.stop == segment.start + 1 else f"{segment.start}-{segment.stop - 1}"
    parts = [f"{name} ref={segment.first.get(name)} rev={segment.second.get(name)}" for name in segment.fields]
    return f"{segment.domain} {span}: " + ", ".join(parts)


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/cuc.json")
    parser.add_argument("--reference", default=".", help="root of the frozen revision (rtl/, model/, tb/)")
    parser.add_argument("--revised", default=".", help="root of the revised one")
    parser.add_argument("--work", default="build/compare")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--simulator", choices=["sim", "verilator"], default="sim")
    parser.add_argument("--fault", action="store_true", help="revised with one output bit inverted once")
    parser.add_argument("--runs", nargs="*", help="run names to compare, default all")
    parser.add_argument("--show", type=int, default=5, help="differences printed for each run")
    arguments = parser.parse_args()

    # The simulator starts helper threads of its own, so the whole comparison
    # is held to as many CPUs as it runs jobs.
    cpus = sorted(os.sched_getaffinity(0))[:arguments.jobs]
    os.sched_setaffinity(0, cpus)

    project = Path(".").resolve()
    design = json.loads(Path(arguments.design).read_text())
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    top = design["bench"]["top"]
    period = design["clocks"][0]["period_ns"]
    runs = [plusargs for plusargs in design["bench"]["plusargs"]
            if not arguments.runs or run_name(plusargs) in arguments.runs]
    if not runs:
        raise SystemExit("compare: no bench run selected")

    if arguments.simulator == "sim" and not os.environ.get("SIM_BENCH"):
        raise SystemExit("compare: SIM_BENCH is not set, run through make compare")

    revised_root = Path(arguments.revised).resolve()
    if arguments.fault:
        revised_root = make_fault_copy(revised_root, design, work)
    reference = Revision("reference", Path(arguments.reference).resolve(), [])
    revised = Revision("revised", revised_root, [])
    for revision in (reference, revised):
        revision.sources = revision_sources(revision.root, design, project)
        (work / revision.name).mkdir(parents=True, exist_ok=True)

    start = time.time()
    if arguments.simulator == "verilator":
        with ThreadPoolExecutor(max_workers=2) as pool:
            list(pool.map(lambda revision: build_verilator(revision, top, work, max(1, arguments.jobs // 2)),
                          (reference, revised)))

    jobs = []
    for plusargs in runs:
        words = plusargs.split() + ["+trace", f"+period_ns={period}"]
        for revision in (reference, revised):
            log = work / revision.name / f"{file_name(run_name(plusargs))}.log"
            jobs.append((revision, top, words, log, arguments.simulator))
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(simulate, jobs))
    simulated = time.time() - start

    failed = 0
    summary = []
    print(f"compare: {len(jobs)} bench runs simulated in {simulated:.0f} s on {arguments.jobs} jobs "
          f"({arguments.simulator})")
    print(f"{'run':<28} {'core cycles':>12} {'fabric cycles':>14} {'core diff':>10} {'fabric diff':>12}  result")
    for index, plusargs in enumerate(runs):
        name = run_name(plusargs)
        reference_job, revised_job = jobs[2 * index], jobs[2 * index + 1]
        first = read_trace(reference_job[3])
        second = read_trace(revised_job[3])
        problems = []
        for label, trace, outcome, job in (("reference", first, outcomes[2 * index], reference_job),
                                           ("revised", second, outcomes[2 * index + 1], revised_job)):
            if not trace.complete:
                problems.append(f"{label} trace incomplete (exit {outcome[0]}), see {job[3]}")
            elif not trace.passed:
                problems.append(f"{label} bench did not pass, see {job[3]}")
        comparison = compare_traces(first, second)
        core_diff = comparison.differing_cycles("core")
        fabric_diff = comparison.differing_cycles("fabric")
        if comparison.length_differs:
            problems.append(f"run lengths differ: {first.core_edges}/{first.fabric_edges} against "
                            f"{second.core_edges}/{second.fabric_edges} edges")
        if comparison.address_differs:
            problems.append(f"{comparison.address_differs} AHB address phases differ")
        result = "equal" if comparison.total() == 0 and not problems else "DIFFERENT"
        if result != "equal":
            failed += 1
        print(f"{name:<28} {comparison.core_cycles:>12} {comparison.fabric_cycles:>14} {core_diff:>10} "
              f"{fabric_diff:>12}  {result}")
        for problem in problems:
            print(f"    {problem}")
        for segment in comparison.segments[:arguments.show]:
            print(f"    {describe(segment)}")
        if len(comparison.segments) > arguments.show:
            print(f"    ... {len(comparison.segments) - arguments.show} more")
        summary.append({"run": name, "core_cycles": comparison.core_cycles,
                        "fabric_cycles": comparison.fabric_cycles, "core_differences": core_diff,
                        "fabric_differences": fabric_diff, "problems": problems,
                        "seconds": [round(outcomes[2 * index][1], 1), round(outcomes[2 * index + 1][1], 1)]})

    (work / "summary.json").write_text(json.dumps({"simulator": arguments.simulator, "fault": arguments.fault,
                                                   "seconds": round(time.time() - start), "runs": summary},
                                                  indent=1) + "\n")
    print(f"compare: {len(runs) - failed} runs equal, {failed} different, in {time.time() - start:.0f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cycle-by-cycle comparison of two revisions of cuc_top over every bench run."""

import argparse
import copy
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
EAST_DATA = {"sm_data", "sm_bank", "sm_row", "sm_beam", "sm_re_beam"}
REPLAY_TOP = "cuc_replay_tb"
REPLAY_FILES = ["tb/cuc_trace.sv", "tb/cuc_replay_tb.sv"]
RUN_SECONDS = 600

# Registers and counters that the beam override bit may change
ADDRESS_IRQ_STATUS = 0x008
ADDRESS_IRQ_ENABLE = 0x00C
ADDRESS_ERR0 = 0x010
ADDRESS_ERR1 = 0x014
ADDRESS_COUNT = 0x040
PRB_WRITTEN = 0
UP_DUPLICATE = 9
UP_UNCOVERED = 11
UP_OVERLAP = 12
UP_MISSING = 14
OUTCOME_REASON = {"written": None, "UP_DUPLICATE": UP_DUPLICATE, "UP_UNCOVERED": UP_UNCOVERED}
OVERRIDE_BIT = 1 << 16
GRID_PRBS = 273

# A kept PRB reaches its counter within this many core cycles of its beat,
# unless it waits behind PRBs without credit, and a read takes at most 12
# fabric cycles.
SETTLE_CYCLES = 2000
READ_CYCLES = 40

# The fabric clock of both benches: first rising edge at 1.62 ns, then every 2.5 ns
FABRIC_FIRST_PS = 1620
FABRIC_PERIOD_PS = 2500


@dataclass
class Revision:
    name: str
    root: Path
    sources: list
    binaries: dict = field(default_factory=dict)


@dataclass
class Kept:
    certain: bool
    stream: int
    slot: int
    symbol: int
    prb: int
    outcome: str
    beams: list
    edge: int
    shown: str = ""


@dataclass
class Trace:
    core: list = field(default_factory=list)
    fabric: list = field(default_factory=list)
    address: list = field(default_factory=list)
    inputs: list = field(default_factory=list)
    kept: list = field(default_factory=list)
    core_edges: int = 0
    fabric_edges: int = 0
    end_ps: int = 0
    complete: bool = False
    passed: bool = False
    failures: list = field(default_factory=list)
    accepts: list = field(default_factory=list)
    replay_notes: list = field(default_factory=list)


@dataclass
class Segment:
    domain: str
    start: int
    stop: int
    fields: list
    first: dict
    second: dict
    reason: str = ""


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def file_name(name):
    return re.sub(r"[^A-Za-z0-9_.=-]", "_", name.replace(",", "_"))


# Sources of a revision

def revision_sources(root, design, project):
    sources = [root / name for name in design["files"]]
    models = root / "tb" / "models"
    if not models.is_dir():
        models = project / "tb" / "models"
    sources += sorted(models.glob("*.v"))
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        raise SystemExit(f"compare: missing sources: {' '.join(missing)}")
    return sources


def bench_sources(revision, files):
    paths = [revision.root / name for name in files]
    missing = [str(path) for path in paths if not path.is_file()]
    if missing:
        raise SystemExit(f"compare: missing bench files: {' '.join(missing)}")
    return revision.sources + paths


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


def make_fault_copy(source_root, work):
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

@dataclass
class Job:
    revision: Revision
    top: str
    sources: list
    plusargs: list
    log: Path
    code: object = None
    seconds: float = 0.0


def build_verilator(revision, top, sources, work, jobs):
    folder = work / revision.name / f"obj_{top}"
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--build-jobs",
               str(jobs), "--top-module", top, "-Mdir", str(folder)] + [str(path) for path in sources]
    log = work / revision.name / f"build_{top}.log"
    with open(log, "w") as output:
        code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    if code != 0:
        raise SystemExit(f"compare: Verilator build of {revision.name} {top} failed, see {log}")
    revision.binaries[top] = folder / f"V{top}"


def simulate(job, simulator):
    if simulator == "verilator":
        command = [str(job.revision.binaries[job.top])] + job.plusargs
    else:
        command = shlex.split(os.environ["SIM_BENCH"]) + [job.top] + [str(path) for path in job.sources] + job.plusargs
    start = time.time()
    with open(job.log, "w") as output:
        try:
            job.code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                      timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            job.code = "timeout"
    job.seconds = time.time() - start


def run_jobs(jobs, simulator, workers, work):
    if simulator == "verilator":
        builds = {}
        for job in jobs:
            if job.top not in job.revision.binaries:
                builds[(job.revision.name, job.top)] = job
        with ThreadPoolExecutor(max_workers=max(1, min(len(builds), workers))) as pool:
            list(pool.map(lambda job: build_verilator(job.revision, job.top, job.sources, work,
                                                      max(1, workers // max(1, len(builds)))), builds.values()))
    with ThreadPoolExecutor(max_workers=workers) as pool:
        list(pool.map(lambda job: simulate(job, simulator), jobs))


# Traces

def read_trace(log):
    trace = Trace()
    seen_header = False
    core_edge = 0
    for line in Path(log).read_text(errors="replace").splitlines():
        if line.startswith("TRACE "):
            words = line.split()
            kind = words[1]
            if kind == "V":
                seen_header = True
            elif kind == "C":
                core_edge = int(words[2])
                trace.core.append((core_edge, tuple(words[3]) + tuple(words[4:])))
            elif kind == "F":
                trace.fabric.append((int(words[2]), tuple(words[3]) + tuple(words[4:])))
            elif kind == "A":
                core_edge = max(core_edge, int(words[3]))
                trace.address.append((int(words[2]), int(words[3]), words[4], int(words[5], 16)))
            elif kind == "I":
                trace.inputs.append(" ".join(words[2:]))
            elif kind == "B":
                trace.accepts.append((int(words[2]), int(words[3]), int(words[4])))
            elif kind == "E":
                trace.core_edges = int(words[2])
                trace.fabric_edges = int(words[3])
                trace.end_ps = int(words[4]) if len(words) > 4 else 0
                trace.complete = seen_header
        elif line.lstrip().startswith(("KEPT ", "KEPT? ")):
            words = line.split()
            trace.kept.append(Kept(words[0] == "KEPT", int(words[1]), int(words[2]), int(words[3]), int(words[4]),
                                   words[5], words[6:18], core_edge))
        elif line.startswith("BENCH FAIL"):
            trace.failures.append(line)
        elif line.startswith(("REPLAY ACCEPTED", "REPLAY TAKEN-WITHDRAWN", "REPLAY FAIL")):
            trace.replay_notes.append(line.strip())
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

    def differing_cycles(self, domain, unexplained=False):
        return sum(segment.stop - segment.start for segment in self.segments
                   if segment.domain == domain and not (unexplained and segment.reason))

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


def describe(segment, width=64):
    span = f"{segment.start}" if segment.stop == segment.start + 1 else f"{segment.start}-{segment.stop - 1}"
    parts = [f"{name} A={str(segment.first.get(name))[-width:]} B={str(segment.second.get(name))[-width:]}"
             for name in segment.fields]
    text = f"{segment.domain} {span}: " + ", ".join(parts)
    return text + (f"  [{segment.reason}]" if segment.reason else "  [UNEXPLAINED]")


# Differences with the bit set, each traced to a kept PRB

def hex_value(text):
    try:
        return int(text, 16)
    except (TypeError, ValueError):
        return None


def signed_difference(revised, reference):
    difference = (revised - reference) & 0xFFFFFFFF
    return difference - (1 << 32) if difference & 0x80000000 else difference


def write_matches(kept, values):
    bank = hex_value(values.get("sm_bank"))
    row = hex_value(values.get("sm_row"))
    beam = hex_value(values.get("sm_beam"))
    re_beam = hex_value(values.get("sm_re_beam"))
    if None in (bank, row, beam, re_beam) or kept.outcome != "written":
        return False
    symbol_index, prb = divmod(row, GRID_PRBS)
    slot_low, symbol = divmod(symbol_index, 14)
    if bank != kept.stream or prb != kept.prb or symbol != kept.symbol:
        return False
    if not any(kept.slot % (2 << mu) == slot_low for mu in range(3)):
        return False
    for re in range(12):
        interval = (re_beam >> (2 * re)) & 3
        if kept.beams[re] == "-" or int(kept.beams[re]) != (beam >> (15 * interval)) & 0x7FFF:
            return False
    return True


class Explainer:
    def __init__(self, revised):
        self.revised = revised
        self.kept = revised.kept
        self.resets = []
        previous = "0"
        for edge, values in revised.core:
            init = values[3]
            if init == "1" and previous != "1":
                self.resets.append(edge)
            previous = init
        self.ratio = revised.core_edges / max(1, revised.fabric_edges)
        self.err0_explained = set()

    def epoch(self, edge):
        return sum(1 for reset in self.resets if reset <= edge)

    def kept_in_epoch(self, edge, certain_only):
        epoch = self.epoch(edge)
        return [kept for kept in self.kept if self.epoch(kept.edge) == epoch and (kept.certain or not certain_only)]

    def core(self, segment, previous):
        first, second = segment.first, segment.second
        others = set(segment.fields) - EAST_DATA - {"sm_valid"}
        if others:
            return ""
        if first.get("sm_valid") == "0" and second.get("sm_valid") == "1" and segment.stop == segment.start + 1:
            for kept in self.kept:
                if not kept.shown and write_matches(kept, second):
                    kept.shown = f"east write at core cycle {segment.start}"
                    return f"kept PRB {kept.stream}/{kept.slot}/{kept.symbol}/{kept.prb} written"
            return ""
        held = (previous is not None and previous.reason and previous.domain == "core"
                and previous.stop == segment.start and "sm_valid" not in segment.fields
                and first.get("sm_valid") == "0")
        return "east port holds the kept PRB" if held else ""

    def counter(self, index, difference, edge):
        kinds = {PRB_WRITTEN: ("written",), UP_DUPLICATE: ("UP_DUPLICATE",), UP_UNCOVERED: ("UP_UNCOVERED",),
                 UP_OVERLAP: ("written", "UP_DUPLICATE", "UP_UNCOVERED"), UP_MISSING: ("written",)}
        if index not in kinds:
            return ""
        sign = -1 if index in (UP_OVERLAP, UP_MISSING) else 1
        settled = [kept for kept in self.kept_in_epoch(edge, True)
                   if kept.outcome in kinds[index] and kept.edge + SETTLE_CYCLES <= edge]
        possible = [kept for kept in self.kept_in_epoch(edge, False)
                    if kept.outcome in kinds[index] and kept.edge <= edge + READ_CYCLES]
        low = 0 if index == UP_MISSING else len(settled)
        if not low <= sign * difference <= len(possible) or difference == 0:
            return ""
        if index == UP_OVERLAP:
            ordered = [kept for kept in self.kept_in_epoch(edge, True) if kept.edge <= edge + READ_CYCLES]
            for kept in ordered[:sign * difference]:
                if not kept.shown and kept.outcome != "written":
                    kept.shown = f"UP_OVERLAP read at core cycle {edge}"
        return f"COUNT[{index}] {difference:+d} from {len(possible)} kept PRBs"

    def error_capture(self, reference, revised, edge):
        if reference is None or not reference >> 31:
            return ""
        reason = (reference >> 22) & 0xF
        stream, slot = reference & 0x1F, (reference >> 5) & 0xF
        symbol, prb = (reference >> 9) & 0xF, (reference >> 13) & 0x1FF
        if reason != UP_OVERLAP:
            return ""
        for kept in self.kept_in_epoch(edge, False):
            if (kept.stream, kept.slot, kept.symbol, kept.prb) != (stream, slot, symbol, prb):
                continue
            if kept.edge > edge + READ_CYCLES:
                continue
            new_reason = OUTCOME_REASON[kept.outcome]
            if new_reason is not None and revised != (reference & ~(0xF << 22)) | (new_reason << 22):
                return ""
            return f"ERR0 of kept PRB {stream}/{slot}/{symbol}/{prb}"
        return ""

    def fabric(self, segment, phases):
        first, second = segment.first, segment.second
        if segment.fields == ["ahb_irq"]:
            edge = int(segment.start * self.ratio)
            return "interrupt of a changed event" if any(kept.edge <= edge for kept in self.kept) else ""
        if segment.fields != ["ahb_hrdata"]:
            return ""
        reads = [phase for phase in phases if phase[0] < segment.start and phase[2] == "r"]
        if not reads:
            return ""
        _, edge, _, address = reads[-1]
        reference, revised = hex_value(first.get("ahb_hrdata")), hex_value(second.get("ahb_hrdata"))
        if reference is None or revised is None:
            return ""
        if address == ADDRESS_IRQ_ENABLE:
            return "IRQ_ENABLE bit 16 read back" if revised == reference | OVERRIDE_BIT and not reference & OVERRIDE_BIT else ""
        if address == ADDRESS_ERR0:
            reason = self.error_capture(reference, revised, edge)
            if reason:
                self.err0_explained.add(reads[-1][0])
            return reason
        if address == ADDRESS_ERR1:
            err0 = [phase for phase in reads if phase[3] == ADDRESS_ERR0]
            return "ERR1 of the changed ERR0" if err0 and err0[-1][0] in self.err0_explained else ""
        if address == ADDRESS_IRQ_STATUS:
            changed = reference ^ revised
            cleared = reference & ~revised
            if changed & ~((1 << UP_DUPLICATE) | (1 << UP_UNCOVERED) | (1 << UP_OVERLAP)) or cleared & ~(1 << UP_OVERLAP):
                return ""
            return "IRQ_STATUS event bit" if any(kept.edge <= edge for kept in self.kept) else ""
        if ADDRESS_COUNT <= address < ADDRESS_COUNT + 64:
            return self.counter((address - ADDRESS_COUNT) // 4, signed_difference(revised, reference), edge)
        return ""

    def run(self, comparison):
        self.explain_core(comparison)
        self.explain_fabric(comparison)
        return self.missing()

    def explain_core(self, comparison, until=None):
        previous = None
        for segment in comparison.segments:
            if segment.domain == "core" and (until is None or segment.start < until):
                segment.reason = self.core(segment, previous)
                previous = segment

    def explain_fabric(self, comparison):
        phases = self.revised.address
        # hrdata holds the last read, so a difference may run on past later address phases
        previous = None
        for segment in (s for s in comparison.segments if s.domain == "fabric"):
            held = (previous is not None and previous.reason and previous.stop == segment.start
                    and segment.fields == previous.fields
                    and all(segment.first.get(name) == previous.first.get(name)
                            and segment.second.get(name) == previous.second.get(name) for name in segment.fields))
            segment.reason = previous.reason if held else self.fabric(segment, phases)
            previous = segment

    def missing(self):
        for kept in self.kept:
            if kept.shown or not kept.certain:
                continue
            after = [reset for reset in self.resets if kept.edge <= reset <= kept.edge + SETTLE_CYCLES]
            if after and kept.outcome == "written":
                kept.shown = "lost in the core reset that followed"
        return [kept for kept in self.kept if kept.certain and not kept.shown]


# Credits held at each core edge, counted at the port as the interface
# specification defines them, for the report on a difference left unexplained.
# The testbench clock toggles every half period rounded to 1 ps.

def port_credits(trace, inputs, period_ns):
    half_ps = round(period_ns * 500)
    changes = [(int(words[0]), words[2] == "1") for words in (line.split() for line in inputs) if words[1] == "K"]
    credits = []
    held = 0
    change = 0
    value = None
    credit = False
    for edge in range(trace.core_edges):
        while change < len(changes) and changes[change][0] < half_ps * (2 * edge + 1):
            credit = changes[change][1]
            change += 1
        while value is None or (value[0] < len(trace.core) and trace.core[value[0]][0] <= edge):
            index = 0 if value is None else value[0]
            value = (index + 1, trace.core[index][1])
        credits.append(held)
        if value[1][3] == "1":
            held = 0
            continue
        held -= value[1][2] == "1"
        if credit and held != 64:
            held += 1
    return credits


def first_unexplained(comparison, reference, revised, period_ns):
    core = [segment for segment in comparison.segments if segment.domain == "core" and not segment.reason]
    if not core:
        return ""
    segment = core[0]
    reference_credits = port_credits(reference, revised.inputs, period_ns)
    revised_credits = port_credits(revised, revised.inputs, period_ns)
    ready = [other.start for other in comparison.segments if other.domain == "core" and "up_tready" in other.fields]
    kept = sum(1 for item in revised.kept if item.outcome == "written" and item.edge <= segment.start)
    text = (f"first unexplained core cycle {segment.start} ({', '.join(segment.fields)}): credits held at the port "
            f"A {reference_credits[segment.start]}, B {revised_credits[segment.start]}, {kept} kept PRBs written "
            f"before it")
    if ready:
        text += f", up_tready differs from cycle {ready[0]} on, after which A's replayed stimulus no longer fits A"
    return text


def override_seen(trace):
    reads = [phase for phase in trace.address if phase[2] == "r" and phase[3] == ADDRESS_IRQ_ENABLE]
    for edge, _, _, _ in reads:
        values = [value for fabric_edge, value in trace.fabric if fabric_edge > edge]
        if values and (hex_value(values[0][3]) or 0) & OVERRIDE_BIT:
            return True
    return False


# A lag for want of a credit (Machakos-CUC late change, Credits of kept PRBs)
#
# A kept PRB that B writes spends a credit that A, which drops it, keeps. Where credits are
# short, B can then write later PRBs later than A and hold off up_tready earlier, and the
# stimulus recorded with B's handshakes no longer fits A. From the first cycle in which A
# writes and B does not while B holds fewer credits at the port than A, the run is compared
# by transactions: A is replayed again with each stream beat offered until A accepts it, and
# every beat and every east write must then be the same in both, in the same order, with B
# never earlier than A and only later where B holds fewer credits than A at A's cycle, and
# B's only extra writes are kept PRBs of its model.

STREAM_CHANNELS = ("C", "U")


@dataclass
class Beat:
    channel: int
    offer: int
    data: str
    user: str
    last: str
    withdraw: int = -1
    accept: int = -1


def core_values_at(trace):
    """The core output values in force at each edge, as an iterator over the edges."""
    entries = trace.core
    index = 0
    values = None
    for edge in range(trace.core_edges):
        while index < len(entries) and entries[index][0] <= edge:
            values = entries[index][1]
            index += 1
        yield edge, values


def stream_beats(trace, period_ns):
    """The beats that B's run offered on cp and up, each with the edge at which it was first
    offered and the edge at which it was accepted or, if the run took it back, withdrawn."""
    half_ps = round(period_ns * 500)
    changes = []
    for line in trace.inputs:
        words = line.split()
        if words[1] == "S":
            changes.append((int(words[0]), (words[2], words[3], "0", "0"), (words[4], words[5], words[6], words[7])))
    beats = ([], [])
    open_beats = [None, None]
    change = 0
    sampled = (("0", "0", "0", "0"), ("0", "0", "0", "0"))
    for edge, values in core_values_at(trace):
        while change < len(changes) and changes[change][0] < half_ps * (2 * edge + 1):
            sampled = changes[change][1:]
            change += 1
        for channel in (0, 1):
            valid, data, user, last = sampled[channel]
            ready = values is not None and values[channel] == "1"
            beat = open_beats[channel]
            if beat is not None and (valid != "1" or (data, user, last) != (beat.data, beat.user, beat.last)):
                beat.withdraw = edge
                beats[channel].append(beat)
                beat = None
            if valid == "1":
                if beat is None:
                    beat = Beat(channel, edge, data, user, last)
                if ready:
                    beat.accept = edge
                    beats[channel].append(beat)
                    beat = None
            open_beats[channel] = beat
    for channel in (0, 1):
        if open_beats[channel] is not None:
            open_beats[channel].withdraw = trace.core_edges
            beats[channel].append(open_beats[channel])
    return beats


def beats_file(beats, path):
    lines = []
    for channel in (0, 1):
        for beat in beats[channel]:
            withdraw = beat.withdraw if beat.accept < 0 else -1
            lines.append(f"{STREAM_CHANNELS[channel]} {beat.offer} {withdraw} {beat.data} {beat.user} {beat.last}")
    path.write_text("\n".join(lines) + "\n")


def east_writes(trace, start):
    """Every east write at or after the edge start: (edge, bank, row, beam, re_beam, data)."""
    writes = []
    entries = trace.core
    for index, (edge, values) in enumerate(entries):
        stop = entries[index + 1][0] if index + 1 < len(entries) else trace.core_edges
        if values[2] == "1" and values[3] == "0":
            for write_edge in range(max(edge, start), stop):
                writes.append((write_edge, values[4], values[5], values[6], values[7], values[9]))
    return writes


def east_not_held(trace, start):
    """Cycles from start in which the east port shows neither a write nor the values of its
    last write (or of its reset), which its registers hold in both revisions."""
    cycles = []
    last = None
    entries = trace.core
    for index, (edge, values) in enumerate(entries):
        east = (values[4], values[5], values[6], values[7], values[9])
        stop = entries[index + 1][0] if index + 1 < len(entries) else trace.core_edges
        if values[2] == "1" or values[3] == "1":
            last = east
        elif last is not None and east != last and stop > start:
            cycles.append(max(edge, start))
    return cycles


def write_values(write):
    return dict(zip(("sm_bank", "sm_row", "sm_beam", "sm_re_beam", "sm_data"), write[1:]))


def describe_write(write):
    return f"core cycle {write[0]} bank {write[1]} row {write[2]}"


def lag_start(comparison, reference_credits, revised_credits):
    """The edge of the first unexplained core difference if it is a write of A that B does not
    make in that cycle while B holds fewer credits at the port than A, else None."""
    core = [segment for segment in comparison.segments if segment.domain == "core" and not segment.reason]
    if not core:
        return None
    segment = core[0]
    if set(segment.fields) - EAST_DATA - {"sm_valid"}:
        return None
    if segment.first.get("sm_valid") != "1" or segment.second.get("sm_valid") != "0":
        return None
    if revised_credits[segment.start] >= reference_credits[segment.start]:
        return None
    return segment.start


@dataclass
class LagResult:
    start: int
    problems: list = field(default_factory=list)
    matched: int = 0
    extra: int = 0
    later_writes: int = 0
    later_beats: int = 0
    beats: int = 0
    most_behind: int = 0


def lag_check(start, reference, revised, beats, kept, reference_credits, revised_credits):
    """The transaction-level comparison of a run from the edge start, where B fell behind."""
    result = LagResult(start)
    problems = result.problems

    # every beat that B took, A took too, in the same order, never later, and where earlier
    # only while B held fewer credits than A
    taken = {}
    for edge, channel, index in reference.accepts:
        taken[(channel, index)] = edge
    for note in reference.replay_notes:
        if not note.startswith("REPLAY ACCEPTED"):
            problems.append(f"A's valid/ready replay: {note}")
    for channel in (0, 1):
        for index, beat in enumerate(beats[channel]):
            edge = taken.get((channel, index))
            if beat.accept < 0:
                if edge is not None:
                    problems.append(f"A took beat {index} of {STREAM_CHANNELS[channel]} at core cycle {edge}, "
                                    f"which B's run withdrew")
                continue
            if beat.accept < start:
                if edge != beat.accept:
                    problems.append(f"beat {index} of {STREAM_CHANNELS[channel]} taken at core cycle {edge} by A "
                                    f"and {beat.accept} by B, before the lag")
                continue
            result.beats += 1
            if edge is None:
                problems.append(f"A never took beat {index} of {STREAM_CHANNELS[channel]}, which B took at core "
                                f"cycle {beat.accept}")
            elif edge > beat.accept:
                problems.append(f"A took beat {index} of {STREAM_CHANNELS[channel]} at core cycle {edge}, after B "
                                f"at {beat.accept}")
            elif edge < beat.accept:
                result.later_beats += 1
                result.most_behind = max(result.most_behind, beat.accept - edge)
                if revised_credits[edge] >= reference_credits[edge]:
                    problems.append(f"B took beat {index} of {STREAM_CHANNELS[channel]} at core cycle "
                                    f"{beat.accept}, later than A at {edge}, while holding "
                                    f"{revised_credits[edge]} credits against A's {reference_credits[edge]}")

    # in a cycle without a write, each east port holds its last write, as before the lag
    for label, trace in (("A", reference), ("B", revised)):
        cycles = east_not_held(trace, start)
        if cycles:
            problems.append(f"{label}'s east port changes without a write at core cycle {cycles[0]}"
                            f"{f' and {len(cycles) - 1} more' if len(cycles) > 1 else ''}")

    # A's east writes are B's without its extra ones, each extra a kept PRB
    ours = east_writes(reference, start)
    theirs = east_writes(revised, start)
    position = 0
    for write in theirs:
        if position < len(ours) and ours[position][1:] == write[1:]:
            first = ours[position]
            position += 1
            result.matched += 1
            if write[0] < first[0]:
                problems.append(f"B writes earlier than A: {describe_write(write)}, A at core cycle {first[0]}")
            elif write[0] > first[0]:
                result.later_writes += 1
                result.most_behind = max(result.most_behind, write[0] - first[0])
                if revised_credits[first[0]] >= reference_credits[first[0]]:
                    problems.append(f"B writes later than A without fewer credits: {describe_write(write)}, A at "
                                    f"core cycle {first[0]}, credits there A {reference_credits[first[0]]}, "
                                    f"B {revised_credits[first[0]]}")
            continue
        values = write_values(write)
        match = next((item for item in kept if item.certain and not item.shown and write_matches(item, values)), None)
        if match is not None:
            match.shown = f"east write at core cycle {write[0]}, after the lag"
            result.extra += 1
            continue
        if position < len(ours):
            fields = [name for name, a, b in zip(("bank", "row", "beam", "re_beam", "data"), ours[position][1:],
                                                  write[1:]) if a != b]
            expected = f"A's next write, at {describe_write(ours[position])}, differs in {', '.join(fields)}"
        else:
            expected = "A has no write left"
        problems.append(f"B's east write at {describe_write(write)} is not a kept PRB and {expected}")
        break
    else:
        if position < len(ours):
            problems.append(f"A's east write at {describe_write(ours[position])} and {len(ours) - position - 1} "
                            f"more have no counterpart in B")
    return result


def lag_reasons(comparison, start, lag):
    """Reasons of the core differences from the lag on: only the handshakes and the east port
    may differ there, and only if the transaction-level comparison found nothing."""
    for segment in comparison.segments:
        if segment.domain != "core" or segment.start < start:
            continue
        if set(segment.fields) - EAST_DATA - {"sm_valid", "cp_tready", "up_tready"} or lag.problems:
            segment.reason = ""
        else:
            segment.reason = "B behind A for want of a credit, same transactions"


def same_before(first, second, edge, period_ns):
    """The two traces are equal in every core cycle before edge and every fabric cycle that
    ends before it."""
    comparison = compare_traces(first, second)
    limit_ps = round(period_ns * 500) * (2 * edge + 1)
    for segment in comparison.segments:
        if segment.domain == "core" and segment.start < edge:
            return False
        if segment.domain == "fabric" and FABRIC_FIRST_PS + FABRIC_PERIOD_PS * segment.start < limit_ps:
            return False
    first_phases = [phase for phase in first.address if phase[1] < edge]
    second_phases = [phase for phase in second.address if phase[1] < edge]
    return first_phases == second_phases


def split_core(entries, edge):
    """The core trace with an entry starting at edge, for a change from there."""
    index = max((i for i, (entry_edge, _) in enumerate(entries) if entry_edge <= edge), default=None)
    if index is None or entries[index][0] == edge:
        return list(entries)
    return entries[:index + 1] + [(edge, entries[index][1])] + entries[index + 1:]


def alter_write(trace, revised, start, kind):
    """A bad input for the lag check, in A's valid/ready replay in the lagging part: one east
    write made in a cycle in which B makes none dropped (drop) or with sm_data bit 0 inverted
    (alter), or sm_data bit 0 inverted in a cycle without a write (idle, the fault of
    compare_fault). Returns the write or the cycle's values that were changed."""
    if kind == "idle":
        writes = [(edge,) + (values[4], values[5]) for edge, values in core_values_at(trace)
                  if edge >= start and values[2] == "0" and values[3] == "0"]
    else:
        idle = {edge for edge, values in core_values_at(revised) if edge >= start and values[2] == "0"}
        writes = [write for write in east_writes(trace, start) if write[0] in idle]
    if not writes:
        return None
    target = writes[len(writes) // 2]
    edge = target[0]
    entries = split_core(split_core(trace.core, edge), edge + 1)
    index = next(i for i, (entry_edge, _) in enumerate(entries) if entry_edge == edge)
    values = list(entries[index][1])
    if kind == "drop":
        # no write: the port shows the write before it
        held = entries[index - 1][1] if index else values
        values[2] = "0"
        for position in (4, 5, 6, 7, 9):
            values[position] = held[position]
    else:
        values[9] = values[9][:-1] + format(int(values[9][-1], 16) ^ 1, "x")
    entries[index] = (edge, tuple(values))
    # a changed write is held by the port up to the next write, as its registers would hold it
    for later in range(index + 1, len(entries)) if kind != "idle" else ():
        following = list(entries[later][1])
        if following[2] == "1" or following[3] == "1":
            break
        for position in (4, 5, 6, 7, 9):
            following[position] = values[position]
        entries[later] = (entries[later][0], tuple(following))
    trace.core = entries
    return target


# Main

def stimulus_file(trace, path):
    lines = list(trace.inputs) + [f"{trace.end_ps} E"]
    path.write_text("\n".join(lines) + "\n")


def check_trace(label, trace, job):
    if not trace.complete:
        return [f"{label} trace incomplete (exit {job.code}), see {job.log}"]
    if job.top == REPLAY_TOP:
        return [f"{label}: {note}, see {job.log}" for note in trace.replay_notes if note.startswith("REPLAY FAIL")]
    if not trace.passed:
        return [f"{label} bench did not pass, see {job.log}"]
    return []


def print_segments(segments, show, only_unexplained=False):
    listed = [segment for segment in segments if not (only_unexplained and segment.reason)]
    for segment in listed[:show]:
        print(f"    {describe(segment)}")
    if len(listed) > show:
        print(f"    ... {len(listed) - show} more")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/cuc.json")
    parser.add_argument("--reference", default=".", help="root of the frozen revision (rtl/, model/, tb/)")
    parser.add_argument("--revised", default=".", help="root of the revised one")
    parser.add_argument("--work", default="build/compare")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--simulator", choices=["sim", "verilator"], default="sim")
    parser.add_argument("--fault", action="store_true", help="revised with one output bit inverted once")
    parser.add_argument("--override", action="store_true", help="also compare with the beam override bit set")
    parser.add_argument("--runs", nargs="*", help="run names to compare, default all")
    parser.add_argument("--plusargs", nargs="*", default=[], help="plusargs added to every run")
    parser.add_argument("--show", type=int, default=5, help="differences printed for each run")
    parser.add_argument("--lag-fault", choices=["drop", "alter", "idle", "unlisted"],
                        help="bad input for the lag check: in each run compared by transactions, drop one east write "
                             "of A's valid/ready replay in the lagging part, invert its sm_data bit 0, invert "
                             "sm_data bit 0 in one cycle without a write, or take one kept PRB that B writes there "
                             "off B's kept list")
    arguments = parser.parse_args()

    # The simulator starts threads of its own beside each run, so the whole comparison
    # is held to as many CPUs as it runs jobs.
    cpus = sorted(os.sched_getaffinity(0))[:arguments.jobs]
    os.sched_setaffinity(0, cpus)

    project = Path(".").resolve()
    design = json.loads(Path(arguments.design).read_text())
    work = Path(arguments.work)
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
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
        revised_root = make_fault_copy(revised_root, work)
    reference = Revision("reference", Path(arguments.reference).resolve(), [])
    revised = Revision("revised", revised_root, [])
    for revision in (reference, revised):
        revision.sources = revision_sources(revision.root, design, project)
        (work / revision.name).mkdir(parents=True, exist_ok=True)

    # bench runs of both revisions, and of the revised one with the bit set
    start = time.time()
    clear_jobs = []
    set_jobs = []
    for plusargs in runs:
        words = plusargs.split() + arguments.plusargs + ["+trace"]
        name = file_name(run_name(plusargs))
        for revision in (reference, revised):
            clear_jobs.append(Job(revision, top, bench_sources(revision, design["bench"]["files"]),
                                  words + [f"+period_ns={period}"], work / revision.name / f"{name}.log"))
        if arguments.override:
            set_jobs.append(Job(revised, top, bench_sources(revised, design["bench"]["files"]),
                                words + ["+trace_inputs", "+beam_override=1", "+kept_log", f"+period_ns={period}"],
                                work / revised.name / f"{name}.override.log"))
    run_jobs(clear_jobs + set_jobs, arguments.simulator, arguments.jobs, work)

    # both revisions driven with the stimulus of each run with the bit set, once by time and
    # once with the stream beats offered by valid/ready
    replay_jobs = []
    handshake_jobs = []
    set_traces = []
    set_beats = []
    for job in set_jobs:
        trace = read_trace(job.log)
        set_traces.append(trace)
        stimulus = job.log.with_suffix(".stimulus")
        stimulus_file(trace, stimulus)
        beats = stream_beats(trace, period)
        set_beats.append(beats)
        beat_path = job.log.with_suffix(".beats")
        beats_file(beats, beat_path)
        for revision in (reference, revised):
            replay_jobs.append(Job(revision, REPLAY_TOP, bench_sources(revision, REPLAY_FILES),
                                   [f"+stimulus={stimulus}", "+trace", f"+period_ns={period}"],
                                   work / revision.name / job.log.name.replace(".override.log", ".replay.log")))
            handshake_jobs.append(Job(revision, REPLAY_TOP, bench_sources(revision, REPLAY_FILES),
                                      [f"+stimulus={stimulus}", f"+beats={beat_path}", "+trace",
                                       f"+period_ns={period}"],
                                      work / revision.name / job.log.name.replace(".override.log", ".handshake.log")))
    if replay_jobs:
        run_jobs(replay_jobs + handshake_jobs, arguments.simulator, arguments.jobs, work)
    simulated = time.time() - start
    count = len(clear_jobs) + len(set_jobs) + len(replay_jobs) + len(handshake_jobs)
    print(f"compare: {count} simulations in {simulated:.0f} s, {arguments.jobs} side by side ({arguments.simulator})")

    failed = 0
    summary = []
    print("\nBit clear: each revision with its own testbench")
    print(f"{'run':<22} {'core cycles':>12} {'fabric cycles':>14} {'core diff':>10} {'fabric diff':>12}  result")
    for index, plusargs in enumerate(runs):
        name = run_name(plusargs)
        reference_job, revised_job = clear_jobs[2 * index], clear_jobs[2 * index + 1]
        first, second = read_trace(reference_job.log), read_trace(revised_job.log)
        problems = check_trace("A", first, reference_job) + check_trace("B", second, revised_job)
        comparison = compare_traces(first, second)
        if comparison.length_differs:
            problems.append(f"run lengths differ: {first.core_edges}/{first.fabric_edges} against "
                            f"{second.core_edges}/{second.fabric_edges} edges")
        if comparison.address_differs:
            problems.append(f"{comparison.address_differs} AHB address phases differ")
        result = "equal" if comparison.total() == 0 and not problems else "DIFFERENT"
        failed += result != "equal"
        print(f"{name:<22} {comparison.core_cycles:>12} {comparison.fabric_cycles:>14} "
              f"{comparison.differing_cycles('core'):>10} {comparison.differing_cycles('fabric'):>12}  {result}")
        for problem in problems:
            print(f"    {problem}")
        print_segments(comparison.segments, arguments.show)
        summary.append({"run": name, "bit": 0, "core_cycles": comparison.core_cycles,
                        "fabric_cycles": comparison.fabric_cycles,
                        "core_differences": comparison.differing_cycles("core"),
                        "fabric_differences": comparison.differing_cycles("fabric"), "problems": problems,
                        "result": result})

    if arguments.override:
        print("\nBit set: both revisions driven with the stimulus of the revised testbench run with +beam_override=1")
        print(f"{'run':<22} {'core cycles':>12} {'fabric cycles':>14} {'core diff':>10} {'fabric diff':>12} "
              f"{'kept':>6} {'written':>8} {'unexplained':>12}  result")
        for index, plusargs in enumerate(runs):
            name = run_name(plusargs)
            set_job = set_jobs[index]
            reference_job, revised_job = replay_jobs[2 * index], replay_jobs[2 * index + 1]
            recorded = set_traces[index]
            first, second = read_trace(reference_job.log), read_trace(revised_job.log)
            problems = (check_trace("B with the bit set", recorded, set_job) + check_trace("A replay", first, reference_job)
                        + check_trace("B replay", second, revised_job))

            # The replay must give the recorded run back exactly, or it proves nothing.
            fidelity = compare_traces(second, recorded)
            if fidelity.total():
                problems.append(f"replay of B differs from its recorded run in {fidelity.total()} cycles")

            if recorded.complete and not override_seen(recorded):
                problems.append("B never read back IRQ_ENABLE with bit 16 set, so the bit was not set")

            # So must the valid/ready replay, where B takes every beat as it did in its run.
            beats = set_beats[index]
            first_handshake = read_trace(handshake_jobs[2 * index].log)
            second_handshake = read_trace(handshake_jobs[2 * index + 1].log)
            problems += (check_trace("A valid/ready replay", first_handshake, handshake_jobs[2 * index])
                         + check_trace("B valid/ready replay", second_handshake, handshake_jobs[2 * index + 1]))
            fidelity = compare_traces(second_handshake, recorded)
            if fidelity.total():
                problems.append(f"valid/ready replay of B differs from its recorded run in {fidelity.total()} cycles")
            taken = sorted((edge, channel, position) for channel in (0, 1)
                           for position, beat in enumerate(beats[channel]) if beat.accept >= 0
                           for edge in (beat.accept,))
            if sorted(second_handshake.accepts) != taken:
                problems.append("valid/ready replay of B took other beats than its recorded run")

            comparison = compare_traces(first, recorded)
            if comparison.length_differs or comparison.address_differs:
                problems.append("replay of A differs in length or AHB address phases")
            recorded.kept.sort(key=lambda kept: kept.edge)
            missing = Explainer(recorded).run(comparison)
            unexplained = [segment for segment in comparison.segments if not segment.reason]
            diagnosis = first_unexplained(comparison, first, recorded, period)

            # B behind A for want of a credit: compared by transactions from there on
            revised_credits = port_credits(recorded, recorded.inputs, period)
            lag_edge = lag_start(comparison, port_credits(first, recorded.inputs, period), revised_credits)
            lag = None
            changed = None
            if lag_edge is None:
                if compare_traces(first_handshake, first).total():
                    problems.append("valid/ready replay of A differs from its timed replay, with no lag")
            else:
                if not same_before(first_handshake, first, lag_edge, period):
                    problems.append(f"valid/ready replay of A differs from its timed replay before the lag at "
                                    f"core cycle {lag_edge}")
                reference_credits = port_credits(first_handshake, recorded.inputs, period)
                for kept in recorded.kept:
                    kept.shown = ""
                if arguments.lag_fault == "unlisted":
                    probe = copy.deepcopy(recorded.kept)
                    lag_check(lag_edge, first_handshake, recorded, beats, probe, reference_credits, revised_credits)
                    extras = [kept for kept in probe if kept.shown.endswith("after the lag")]
                    if extras:
                        victim = extras[len(extras) // 2]
                        recorded.kept = [kept for kept in recorded.kept
                                         if (kept.stream, kept.slot, kept.symbol, kept.prb, kept.edge)
                                         != (victim.stream, victim.slot, victim.symbol, victim.prb, victim.edge)]
                        cycle = int(victim.shown.split()[5].rstrip(","))
                        changed = (cycle, victim.stream, f"kept PRB {victim.stream}/{victim.slot}/{victim.symbol}/"
                                                         f"{victim.prb} taken off the kept list")
                elif arguments.lag_fault:
                    changed = alter_write(first_handshake, recorded, lag_edge, arguments.lag_fault)
                comparison = compare_traces(first_handshake, recorded)
                if comparison.length_differs or comparison.address_differs:
                    problems.append("valid/ready replay of A differs in length or AHB address phases")
                explainer = Explainer(recorded)
                explainer.explain_core(comparison, until=lag_edge)
                lag = lag_check(lag_edge, first_handshake, recorded, beats, recorded.kept, reference_credits,
                                revised_credits)
                lag_reasons(comparison, lag_edge, lag)
                explainer.explain_fabric(comparison)
                missing = explainer.missing()
                unexplained = [segment for segment in comparison.segments if not segment.reason]
                diagnosis = ""
                text = (f"lag from core cycle {lag_edge}, credits at the port A {reference_credits[lag_edge]}, "
                        f"B {revised_credits[lag_edge]}: compared by transactions from there, {lag.beats} beats "
                        f"({lag.later_beats} taken later by B), {lag.matched} east writes of both "
                        f"({lag.later_writes} later in B), {lag.extra} kept PRBs written by B alone, B at most "
                        f"{lag.most_behind} cycles behind")
                if arguments.lag_fault == "unlisted" and changed:
                    text += f"; bad input (unlisted): {changed[2]}, written at core cycle {changed[0]}"
                elif arguments.lag_fault:
                    text += (f"; bad input ({arguments.lag_fault}): A's east port at {describe_write(changed)}"
                             if changed else f"; no place found for the bad input ({arguments.lag_fault})")
                problems.append(text)
                problems += [f"lag check: {problem}" for problem in lag.problems[:arguments.show]]
                if len(lag.problems) > arguments.show:
                    problems.append(f"lag check: ... {len(lag.problems) - arguments.show} more")
            for kept in missing[:arguments.show]:
                problems.append(f"kept PRB {kept.stream}/{kept.slot}/{kept.symbol}/{kept.prb} ({kept.outcome}) "
                                f"shows no difference")
            if len(missing) > arguments.show:
                problems.append(f"... {len(missing) - arguments.show} more kept PRBs show no difference")
            certain = [kept for kept in recorded.kept if kept.certain]
            written = [kept for kept in certain if kept.outcome == "written"]
            result = ("explained" if not unexplained and not missing and (lag is None or not lag.problems)
                      and not [problem for problem in problems if not problem.startswith("lag from")]
                      else "FAILED")
            failed += result != "explained"
            print(f"{name:<22} {comparison.core_cycles:>12} {comparison.fabric_cycles:>14} "
                  f"{comparison.differing_cycles('core'):>10} {comparison.differing_cycles('fabric'):>12} "
                  f"{len(certain):>6} {len(written):>8} {len(unexplained):>12}  {result}")
            if diagnosis:
                problems.append(diagnosis)
            for problem in problems:
                print(f"    {problem}")
            print_segments(comparison.segments, arguments.show, only_unexplained=True)
            (work / f"{file_name(name)}.differences.txt").write_text(
                "".join(describe(segment, 256) + "\n" for segment in comparison.segments)
                + "".join(f"kept {kept.stream}/{kept.slot}/{kept.symbol}/{kept.prb} {kept.outcome}"
                          f"{'' if kept.certain else ' (in flight)'}: {kept.shown or 'not shown'}\n"
                          for kept in recorded.kept))
            reasons = {}
            for segment in comparison.segments:
                key = re.sub(r" [0-9]+/[0-9]+/[0-9]+/[0-9]+| [+-][0-9]+ from .*", "", segment.reason) or "unexplained"
                reasons[key] = reasons.get(key, 0) + segment.stop - segment.start
            summary.append({"run": name, "bit": 1, "core_cycles": comparison.core_cycles,
                            "fabric_cycles": comparison.fabric_cycles,
                            "core_differences": comparison.differing_cycles("core"),
                            "fabric_differences": comparison.differing_cycles("fabric"),
                            "kept": len(certain), "kept_in_flight": len(recorded.kept) - len(certain),
                            "kept_written": len(written),
                            "kept_lost_in_reset": sum(1 for kept in certain if kept.shown.startswith("lost")),
                            "kept_not_shown": len(missing),
                            "unexplained": len(unexplained), "reasons": reasons, "problems": problems,
                            "lag": None if lag is None else {
                                "start": lag.start, "beats": lag.beats, "later_beats": lag.later_beats,
                                "writes": lag.matched, "later_writes": lag.later_writes, "extra": lag.extra,
                                "most_behind": lag.most_behind, "problems": lag.problems,
                                "bad_input": None if changed is None else list(changed[:3])},
                            "result": result})

    (work / "summary.json").write_text(json.dumps({"simulator": arguments.simulator, "fault": arguments.fault,
                                                   "override": arguments.override,
                                                   "seconds": round(time.time() - start), "runs": summary},
                                                  indent=1) + "\n")
    print(f"\ncompare: {len(summary) - failed} of {len(summary)} comparisons passed in {time.time() - start:.0f} s")
    if arguments.lag_fault:
        # The bad input must be placed in a lagging part and rejected there by the lag check.
        placed = [run for run in summary if run.get("lag") and run["lag"]["bad_input"]]
        rejected = [run for run in placed if run["lag"]["problems"] and run["result"] != "explained"]
        print(f"compare: bad input ({arguments.lag_fault}) placed in {len(placed)} runs with a lag, rejected by the "
              f"lag check in {len(rejected)}")
        return 0 if placed and len(rejected) == len(placed) else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

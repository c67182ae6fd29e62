#!/usr/bin/env python3
# Workload activity of the routed router

import argparse
import glob
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

BENCH_ERROR = re.compile(r"^ERROR (?P<time>[\d.]+) ns cycle (?P<cycle>\d+): (?P<message>.*)$")
PERIOD_ERROR = re.compile(r"^core clock period (?P<low>[\d.]+) to (?P<high>[\d.]+) ns, expected (?P<expected>[\d.]+) ns$")
PROGRESS = re.compile(r"^(?P<time>[\d.]+) ns cycle (?P<cycle>\d+): (?P<message>[^,]+), (?P<packets>\d+) packets delivered, (?P<errors>\d+) errors$")
WINDOW = re.compile(r"^power_window: (?P<event>open|closed) at (?P<time>[\d.]+) ns$")
RUN_ERRORS = re.compile(r"^run (?P<test>\w+): (?P<count>\d+) errors$")
FAILURE_WORD = re.compile(r"\b(error|fatal)\b", re.I)

# The bench holds the core clock to 850 MHz wherever it checks the period, whatever the
# reference period, so this is the only failure that a faster grade may show. The bench then
# raises its own $error, which the simulator reports in a line of its own with the bench's text.
BENCH_CORE_PERIOD_NS = 1.1765
BENCH_STOP = "1 check failures in run workload"

# The window opens where the bench's workload has run its 600 warm-up cycles and closes when it
# stops the traffic, on the bench's own variables. The times are checked against the bench's
# "workload warm" and "workload window done" lines, so that a change of the bench cannot move
# the window unnoticed. Only the nets of the listed scopes are dumped, not the cells' insides.
WINDOW_MODULE = """// Workload window of the power run
`timescale 1ns/1ps

module power_window;
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int WARM_CYCLES = 600;

  initial begin
    wait (torus_router_tb.traffic_mode == TRAFFIC_WORKLOAD);
    repeat (WARM_CYCLES) @(negedge torus_router_tb.clk_core_host);
    $dumpfile("{dump}");
{scopes}
    $display("power_window: open at %0.3f ns", $realtime);
    wait (torus_router_tb.traffic_mode == TRAFFIC_NONE);
    $display("power_window: closed at %0.3f ns", $realtime);
    $dumpoff;
  end
endmodule

bind torus_router_tb power_window power_window ();
"""


class RunError(Exception):
    pass


def say(message):
    print(f"power_activity: {message}", flush=True)


def expand(patterns):
    return [path for pattern in patterns for path in (sorted(glob.glob(pattern)) or [pattern])]


def write_cell_models(work, cell_dir):
    """The kit's RVT models, and copies of them named for the LVT and SLVT cells."""
    sources = sorted(glob.glob(os.path.join(cell_dir, "asap7sc7p5t_*_RVT_*.v")))
    if len(sources) < 5:
        raise RunError(f"the kit's cell models are incomplete in {cell_dir}")
    written = list(sources)
    for flavor in ("L", "SL"):
        target = os.path.join(work, f"cells_{flavor}.v")
        with open(target, "w") as stream:
            for path in sources:
                stream.write(re.sub(r"\b(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavor}", open(path).read()))
        written.append(target)
    return written


def copy_netlist(source, target):
    """Copy a routed netlist without its filler, decap and tap cells, which have no pins; the
    digest of the netlist as read and the count of cells left out."""
    data = open(source, "rb").read()
    lines = data.decode().splitlines(keepends=True)
    if [line.strip() for line in lines if line.strip()][-1:] != ["endmodule"]:
        raise RunError(f"{source} does not end with endmodule, and may be in the middle of a write")
    physical = re.compile(r"^\s*(?:FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_\w+\s+\S+\s*\(\s*\)\s*;\s*$")
    kept = [line for line in lines if not physical.match(line)]
    with open(target, "w") as writer:
        writer.writelines(kept)
    return hashlib.sha256(data).hexdigest(), len(lines) - len(kept)


def bench_sources(design):
    """The packages of the design's RTL that the bench imports, the bench's files and its top."""
    description = json.load(open(design))
    packages = [path for path in expand(description["files"])
                if re.search(r"^\s*package\s+\w+", open(path).read(), re.M)]
    return packages, expand(description["bench"]["files"]), description["bench"]["top"]


def simulate(command, log, timeout):
    """Run a command into a log and echo the bench's progress lines; the exit status."""
    start = time.monotonic()
    pending = ""
    with open(log, "w") as stream, open(log) as reader:
        process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT)
        while True:
            try:
                status = process.wait(timeout=2)
            except subprocess.TimeoutExpired:
                status = None
            lines = (pending + reader.read()).split("\n")
            pending = lines.pop()
            for line in lines:
                if PROGRESS.match(line) or WINDOW.match(line):
                    say(f"{line} ({time.monotonic() - start:.0f} s)")
            if status is not None:
                return status
            if time.monotonic() - start > timeout:
                process.kill()
                process.wait()
                raise RunError(f"the run was stopped after {timeout} s, see {log}")


def judge_run(log, status, core_period):
    """The window's times from the run's log, once every other line of it has been accounted for."""
    progress = {}
    window = {}
    bench_errors = []
    stops = []
    error_total = None
    verdict = None
    for line in (line.rstrip("\n") for line in open(log)):
        match = PROGRESS.match(line)
        if match:
            progress[match["message"]] = match
        match = WINDOW.match(line)
        if match:
            window[match["event"]] = float(match["time"])
        match = RUN_ERRORS.match(line)
        if match:
            error_total = int(match["count"])
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdict = line
        if BENCH_ERROR.match(line):
            bench_errors.append(BENCH_ERROR.match(line))
        elif FAILURE_WORD.search(line):
            if not line.rstrip().endswith(BENCH_STOP):
                raise RunError(f"unexpected line in the run: {line.strip()}")
            stops.append(line)

    if verdict is None:
        raise RunError(f"the run ended without the bench's verdict (exit {status}), see {log}")
    if verdict == "BENCH PASS":
        if bench_errors or stops or error_total is not None or status != 0:
            raise RunError(f"BENCH PASS with {len(bench_errors)} error lines and exit {status}, see {log}")
        say("the bench passed with no error")
    else:
        # Recognise the grade's one expected failure exactly, and nothing beside it
        if error_total != 1 or len(bench_errors) != 1:
            raise RunError(f"the bench reports {error_total} errors in {len(bench_errors)} lines, "
                           f"where only the core period may fail, see {log}")
        match = PERIOD_ERROR.match(bench_errors[0]["message"])
        if not match:
            raise RunError(f"the bench failed on another check: {bench_errors[0].group(0)}")
        low, high, expected = float(match["low"]), float(match["high"]), float(match["expected"])
        if abs(expected - BENCH_CORE_PERIOD_NS) > 1e-4:
            raise RunError(f"the bench expects a core period of {expected} ns, not the {BENCH_CORE_PERIOD_NS} ns known here")
        if abs(low - core_period) > 0.01 * core_period or abs(high - core_period) > 0.01 * core_period:
            raise RunError(f"the core clock ran at {low} to {high} ns, not at the grade's {core_period} ns")
        if len(stops) != 1 or status == 0:
            raise RunError(f"the run ended otherwise than the bench's check failure does (exit {status}), see {log}")
        say(f"the bench failed on its 850 MHz period check alone, as expected: {bench_errors[0].group(0)}")

    # Hold the dump to the bench's own window
    if "workload warm" not in progress or "workload window done" not in progress:
        raise RunError(f"the run printed no workload window, see {log}")
    warm = float(progress["workload warm"]["time"])
    done = float(progress["workload window done"]["time"])
    if set(window) != {"open", "closed"}:
        raise RunError(f"the dump window did not open and close, see {log}")
    if abs(window["open"] - warm) > 1e-3 or abs(window["closed"] - done) > 1e-3:
        raise RunError(f"the dump ran from {window['open']} to {window['closed']} ns, "
                       f"the bench's window from {warm} to {done} ns")
    cycles = int(progress["workload window done"]["cycle"]) - int(progress["workload warm"]["cycle"])
    return warm, done, cycles


def main():
    parser = argparse.ArgumentParser(description="Run the bench's workload on the routed netlists and dump its nets over the measured window.")
    parser.add_argument("--design", required=True, help="design description with the bench's files")
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--partition", required=True, help="routed netlist of the partition")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro (repeatable)")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--plusargs", required=True, help="the workload run's plusargs")
    parser.add_argument("--core-period", type=float, required=True, help="the grade's core period in ns")
    parser.add_argument("--scope", action="append", required=True, help="instance whose nets are dumped (repeatable)")
    parser.add_argument("--work", required=True, help="folder for the sources, the log and the dump")
    parser.add_argument("--simulator", required=True, help="four-state simulator command: FILE_LIST TOP PLUSARGS follow it")
    parser.add_argument("--timeout", type=int, default=3600, help="limit of the run in seconds")
    arguments = parser.parse_args()

    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    dump = os.path.join(work, "workload.vcd")
    window_path = os.path.join(work, "window.txt")
    digests_path = os.path.join(work, "netlists.sha256")
    for stale in (dump, window_path, digests_path):
        if os.path.exists(stale):
            os.remove(stale)

    try:
        # Collect the sources, with copies of the netlists as they stand now
        packages, bench, bench_top = bench_sources(arguments.design)
        for path in [arguments.netlist, arguments.partition] + arguments.model + packages + bench:
            if not os.path.isfile(path):
                raise RunError(f"{path} is missing")
        digests = []
        netlists = []
        for path, copy in ((arguments.netlist, "top.v"), (arguments.partition, "partition.v")):
            target = os.path.join(work, copy)
            digest, removed = copy_netlist(path, target)
            digests.append((digest, os.path.abspath(path)))
            say(f"{path}: {removed} filler, decap and tap cells left out")
            netlists.append(target)
        cells = write_cell_models(work, arguments.cells)
        window_file = os.path.join(work, "power_window.sv")
        scopes = "\n".join(f"    $dumpvars(1, {scope});" for scope in arguments.scope)
        with open(window_file, "w") as stream:
            stream.write(WINDOW_MODULE.replace("{dump}", dump).replace("{scopes}", scopes))

        # Run the workload, with the window bound into the bench
        file_list = os.path.join(work, "files.f")
        with open(file_list, "w") as stream:
            stream.writelines(f"{os.path.abspath(path)}\n" for path in cells + arguments.model + netlists + packages + bench)
            stream.write(f"{window_file}\n")
        run_log = os.path.join(work, "run.log")
        command = shlex.split(arguments.simulator) + [file_list, bench_top] + shlex.split(arguments.plusargs)
        with open(os.path.join(work, "run.cmd"), "w") as stream:
            stream.write(shlex.join(command) + "\n")
        say(f"running {arguments.plusargs} on the routed netlists, log {run_log}")
        start = time.monotonic()
        status = simulate(command, run_log, arguments.timeout)
        warm, done, cycles = judge_run(run_log, status, arguments.core_period)
        if not os.path.isfile(dump) or os.path.getsize(dump) == 0:
            raise RunError(f"the run wrote no dump to {dump}")
    except (OSError, ValueError, KeyError, IndexError, RunError) as error:
        say(f"FAIL {error}")
        return 1

    with open(digests_path, "w") as stream:
        stream.writelines(f"{digest} {path}\n" for digest, path in digests)
    with open(window_path, "w") as stream:
        stream.write(f"begin_ns {warm:.3f}\nend_ns {done:.3f}\ncycles {cycles}\nperiod_ns {(done - warm) / cycles:.4f}\n")
    say(f"window {warm:.3f} to {done:.3f} ns, {cycles} core cycles of {(done - warm) / cycles:.4f} ns, "
        f"{os.path.getsize(dump) / 1e6:.0f} MB of nets in {dump}, run {time.monotonic() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

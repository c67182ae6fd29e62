#!/usr/bin/env python3
# Control outputs after reset, in four states

import argparse
import glob
import json
import os
import re
import subprocess
import sys

BENCH = "tests/four_state/reset_outputs_tb.sv"
BENCH_TOP = "reset_outputs_tb"


def modules_in(path):
    return set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))


def main():
    parser = argparse.ArgumentParser(description="Run the top in four states and fail on a control output unknown after reset.")
    parser.add_argument("--design", default="designs/torus_router.json", help="design description that lists the RTL")
    parser.add_argument("--model", action="append", default=[], help="model that stands in for a black box of the RTL (repeatable)")
    parser.add_argument("--extra", action="append", default=[], help="further source for the run (repeatable)")
    parser.add_argument("--plusarg", action="append", default=[], help="plusarg for the bench, such as +status_lock_lost (repeatable)")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulator", required=True, help="four-state simulator command: FILE_LIST TOP follow it")
    arguments = parser.parse_args()

    # Collect the RTL, with each black box replaced by its model
    try:
        description = json.load(open(arguments.design))
        files = [path for pattern in description["files"] for path in (sorted(glob.glob(pattern)) or [pattern])]
        for path in files + arguments.model + arguments.extra + [BENCH]:
            if not os.path.isfile(path):
                raise OSError(f"{path} is missing")
        modelled = set().union(*(modules_in(path) for path in arguments.model))
    except (OSError, ValueError, KeyError) as error:
        print(f"check_reset_outputs: FAIL cannot collect the sources: {error}")
        return 1
    replaced = [path for path in files if modules_in(path) & modelled]
    files = [path for path in files if path not in replaced]
    for path in replaced:
        print(f"check_reset_outputs: {path} gives way to its model")

    os.makedirs(arguments.work, exist_ok=True)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(os.path.abspath(path) for path in arguments.model + files + arguments.extra + [BENCH]) + "\n")
    log = os.path.join(arguments.work, "reset_outputs.log")
    print(f"check_reset_outputs: simulating {BENCH_TOP} with {len(files)} RTL files, log {log}", flush=True)
    with open(log, "w") as stream:
        status = subprocess.run(arguments.simulator.split() + [file_list, BENCH_TOP] + arguments.plusarg,
                                stdout=stream, stderr=subprocess.STDOUT).returncode

    # Pass on the bench's own verdicts
    verdicts = []
    for line in open(log):
        match = re.search(r"reset_outputs: (.*)", line)
        if match:
            print(f"check_reset_outputs: {match.group(1)}")
            verdicts.append(match.group(1))
    passed = status == 0 and verdicts and verdicts[-1].startswith("PASS") and not any(v.startswith("FAIL") for v in verdicts)
    if not passed:
        print(f"check_reset_outputs: FAIL the run ended with status {status}; see {log}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

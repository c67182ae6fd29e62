#!/usr/bin/env python3
# Power and static drop of the routed router, judged

import argparse
import hashlib
import os
import sys
import tomllib

# The PLL's analog supply has a limit of its own (specification, Power).
VDDA_LIMIT_PCT = 1.0
# Sign-off's power needs the activity of 95% of the pins.
MIN_ANNOTATED_PCT = 95.0


class ReadError(Exception):
    pass


def read_records(path):
    """The records of one level's run, by kind and name."""
    if not os.path.isfile(path):
        raise ReadError(f"{path} is missing")
    records = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words:
            continue
        if len(words) < 3 or len(words) % 2:
            raise ReadError(f"{path}:{number}: cannot read '{line.strip()}'")
        kind, name = words[0], words[1]
        fields = dict(zip(words[2::2], words[3::2]))
        records[(kind, name)] = fields
    return records


def figure(records, path, kind, name, key):
    try:
        return float(records[(kind, name)][key])
    except (KeyError, ValueError):
        raise ReadError(f"{path} has no {kind} {name} {key}")


def drop_limit(limits_path):
    try:
        return float(tomllib.load(open(limits_path, "rb"))["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise ReadError(f"no ir_drop_pct in {limits_path}: {error}")


def check_activity(activity_dir):
    """The window of the run, once its netlists are found unchanged."""
    window_path = os.path.join(activity_dir, "window.txt")
    if not os.path.isfile(window_path):
        raise ReadError(f"{window_path} is missing")
    window = {}
    for line in open(window_path):
        key, value = line.split()
        window[key] = value
    for key in ("begin_ns", "end_ns", "cycles", "period_ns"):
        if key not in window:
            raise ReadError(f"{window_path} has no {key}")
    hashes_path = os.path.join(activity_dir, "netlists.sha256")
    if not os.path.isfile(hashes_path):
        raise ReadError(f"{hashes_path} is missing")
    for line in open(hashes_path):
        digest, path = line.split()
        if not os.path.isfile(path) or hashlib.sha256(open(path, "rb").read()).hexdigest() != digest:
            raise ReadError(f"{path} changed after its activity was recorded: run the activity again")
    return window


def main():
    parser = argparse.ArgumentParser(description="Sum the routed levels' power and judge their static drop.")
    parser.add_argument("--label", required=True, help="name of the grade in the printed lines, such as 950")
    parser.add_argument("--activity", required=True, help="folder of the workload's activity")
    parser.add_argument("--partition", action="append", default=[], help="results of a partition instance (repeatable)")
    parser.add_argument("--top", help="results of the top")
    parser.add_argument("--partition-limits", required=True, help="the partition's locked limits")
    parser.add_argument("--top-limits", required=True, help="the top's locked limits")
    parser.add_argument("--pll-mw", type=float, default=None, help="the PLL's power estimate in mW")
    arguments = parser.parse_args()
    power = f"power_{arguments.label}"
    drop = f"ir_{arguments.label}"

    failures = []
    try:
        window = check_activity(arguments.activity)
        print(f"{power}: activity {window['cycles']} core cycles of {window['period_ns']} ns, "
              f"{window['begin_ns']} to {window['end_ns']} ns")
        if not arguments.partition:
            raise ReadError("no partition results are given")
        limits = {"link_port": drop_limit(arguments.partition_limits), "torus_router": drop_limit(arguments.top_limits)}

        # Read every figure before judging any
        levels = []
        for path in arguments.partition:
            levels.append(("link_port", os.path.splitext(os.path.basename(path))[0], path, read_records(path)))
        if arguments.top:
            levels.append(("torus_router", "torus_router", arguments.top, read_records(arguments.top)))
        rows = []
        for level, name, path, records in levels:
            annotated = figure(records, path, "activity", "pins", "pct")
            kinds = {kind: {key: figure(records, path, "power", kind, key)
                            for key in ("internal_mw", "switching_mw", "leakage_mw", "total_mw")}
                     for kind in ("cells", "macros", "estimates", "RVT", "LVT", "SLVT")}
            kinds["level"] = {"total_mw": figure(records, path, "power", "level", "total_mw")}
            nets = ["VDD", "VSS"] + (["VDDA"] if level == "torus_router" else [])
            drops = {net: (figure(records, path, "drop", net, "pct"), figure(records, path, "drop", net, "mv")) for net in nets}
            rows.append((level, name, annotated, kinds, drops))
    except ReadError as error:
        print(f"{power}: FAIL cannot read the results: {error}")
        return 1

    # Power of each level
    partitions_mw = 0.0
    leakage = {"RVT": 0.0, "LVT": 0.0, "SLVT": 0.0}
    for level, name, annotated, kinds, drops in rows:
        if annotated < MIN_ANNOTATED_PCT:
            failures.append(f"{name} has the activity of {annotated:.1f}% of its pins, under {MIN_ANNOTATED_PCT:.0f}%")
        cells = kinds["cells"]
        for vt in leakage:
            leakage[vt] += kinds[vt]["leakage_mw"]
        if level == "link_port":
            total = kinds["level"]["total_mw"]
            partitions_mw += total
            print(f"{power}: partition {name} {total:.3f} mW logic {cells['total_mw']:.3f} mW "
                  f"sram_liberty {kinds['macros']['total_mw']:.3f} mW sram_estimates {kinds['estimates']['total_mw']:.3f} mW "
                  f"internal {cells['internal_mw']:.3f} mW switching {cells['switching_mw']:.3f} mW "
                  f"leakage {cells['leakage_mw']:.4f} mW annotated {annotated:.1f}%")
        else:
            # The nets that the partitions and the PLL drive are the top's wires.
            top_logic = cells["total_mw"] + kinds["macros"]["total_mw"]
            print(f"{power}: top_logic {top_logic:.3f} mW cells {cells['total_mw']:.3f} mW "
                  f"macro_nets {kinds['macros']['total_mw']:.3f} mW internal {cells['internal_mw']:.3f} mW "
                  f"switching {cells['switching_mw']:.3f} mW leakage {cells['leakage_mw']:.4f} mW annotated {annotated:.1f}%")

    # The whole router: the top's own logic, every partition and the PLL
    if arguments.top:
        if len(arguments.partition) != 6:
            failures.append(f"{len(arguments.partition)} partitions are given, not 6")
        if arguments.pll_mw is None:
            print(f"{power}: FAIL no PLL estimate is given")
            return 1
        total = top_logic + partitions_mw + arguments.pll_mw
        # The top's session drew its macros' current from the same figures.
        top_total = rows[-1][3]["level"]["total_mw"]
        if abs(top_total - total) > 0.01:
            failures.append(f"the top's session took {top_total:.3f} mW in all, where its parts add up to {total:.3f} mW")
        print(f"{power}: total {total:.2f} mW top_logic {top_logic:.2f} mW partitions {partitions_mw:.2f} mW pll {arguments.pll_mw:.2f} mW")
        print(f"{power}: leakage RVT {leakage['RVT']:.4f} mW LVT {leakage['LVT']:.4f} mW SLVT {leakage['SLVT']:.4f} mW")

    # Static drop against each rail's share
    for level, name, annotated, kinds, drops in rows:
        for net, (pct, mv) in drops.items():
            limit = VDDA_LIMIT_PCT if net == "VDDA" else limits[level]
            verdict = "PASS" if pct <= limit else "FAIL"
            print(f"{drop}: {level} {name} {net} {pct:.3f}% {mv:.2f} mV limit {limit:g}% {verdict}")
            if verdict == "FAIL":
                failures.append(f"{name} {net} drops {pct:.3f}%, over {limit:g}%")

    for failure in failures:
        print(f"{power}: FAIL {failure}")
    print(f"{power}: {'FAIL' if failures else 'PASS'} ({len(failures)} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Power by level and threshold

import argparse
import csv
import json
import os
import sys
import tomllib

# Cell masters end in their threshold's suffix.
THRESHOLDS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


# The parts must add up to sign-off's total within this share.
SUM_TOLERANCE = 0.005


class ReadError(Exception):
    pass


def read_estimates(path):
    """Power that sign-off adds to each instance of a macro, in mW."""
    try:
        return dict(tomllib.load(open(path, "rb")).get("power", {}).get("macro_mw", {}))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ReadError(f"cannot read {path}: {error}")


def read_run(folder):
    """Power figures and instance rows of one sign-off run."""
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            raise ReadError(f"{path} is missing")
    try:
        report = json.load(open(report_path))
        power_mw = float(report["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise ReadError(f"{report_path} gives no power_mw: {error}")
    rows = []
    with open(table_path, newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if tuple(header or ()) != COLUMNS:
            raise ReadError(f"{table_path}: unexpected columns {header}")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                raise ReadError(f"{table_path}:{number}: cannot read {row}")
            try:
                rows.append((row[0], row[1], *[float(value) * 1e3 for value in row[2:]]))
            except ValueError:
                raise ReadError(f"{table_path}:{number}: cannot read {row}")
    if not rows:
        raise ReadError(f"{table_path} holds no instance")
    return power_mw, rows


def threshold(cell):
    for suffix, name in THRESHOLDS:
        if cell.endswith(suffix):
            return name
    return "macro"


def breakdown(rows):
    """Total and leakage in mW by threshold, macros by master."""
    groups = {}
    for _, cell, _, _, leakage, total in rows:
        key = threshold(cell)
        if key == "macro":
            key = cell
        entry = groups.setdefault(key, [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += total
        entry[2] += leakage
    return groups


def level_parts(groups, estimates, hardened):
    """Rows of one level: threshold, count, mW, leakage mW, with macros' estimates and hardened blocks' runs added."""
    parts = []
    for key in ("RVT", "LVT", "SLVT") + tuple(sorted(k for k in groups if k not in ("RVT", "LVT", "SLVT"))):
        count, total, leakage = groups.get(key, (0, 0.0, 0.0))
        if key in hardened:
            total = count * hardened[key]
        else:
            total += count * float(estimates.get(key, 0.0))
        parts.append((key, count, total, leakage))
    return parts


def print_level(label, level, power_mw, parts):
    summed = sum(part[2] for part in parts)
    print(f"power_report: {label} {level} {power_mw:.3f} mW in sign-off, {summed:.3f} mW over its parts")
    for key, count, total, leakage in parts:
        print(f"power_report: {label} {level} {key:20s} {count:7d} instances {total:9.3f} mW, leakage {leakage:.4f} mW")
    if abs(summed - power_mw) > SUM_TOLERANCE * power_mw:
        raise ReadError(f"{level}: its parts add up to {summed:.3f} mW against sign-off's {power_mw:.3f} mW")


def main():
    parser = argparse.ArgumentParser(description="power by level and threshold from sign-off's own runs")
    parser.add_argument("--label", required=True)
    parser.add_argument("--partition", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--partition-master", default="link_port")
    parser.add_argument("--partition-limits", required=True, help="the partition's limits, for its macros' estimates")
    parser.add_argument("--top-limits", required=True, help="the top's limits, for its macros' estimates")
    arguments = parser.parse_args()

    try:
        partition_mw, partition_rows = read_run(arguments.partition)
        top_mw, top_rows = read_run(arguments.top)
        partition_estimates = read_estimates(arguments.partition_limits)
        top_estimates = read_estimates(arguments.top_limits)
        partition_groups = breakdown(partition_rows)
        top_groups = breakdown(top_rows)
        copies = top_groups.get(arguments.partition_master, (0, 0.0, 0.0))[0]
        if copies == 0:
            raise ReadError(f"the top holds no {arguments.partition_master}")
        print_level(arguments.label, "partition", partition_mw,
                    level_parts(partition_groups, partition_estimates, {}))
        print_level(arguments.label, "top", top_mw,
                    level_parts(top_groups, top_estimates, {arguments.partition_master: partition_mw}))
    except ReadError as error:
        print(f"power_report: FAIL {error}")
        return 1

    # Leakage of every level's cells, the partitions counted in each copy
    for key in ("RVT", "LVT", "SLVT"):
        leakage = top_groups.get(key, (0, 0.0, 0.0))[2] + copies * partition_groups.get(key, (0, 0.0, 0.0))[2]
        print(f"power_report: {arguments.label} all levels {key} leakage {leakage:.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())

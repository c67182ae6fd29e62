#!/usr/bin/env python3
# Power by level and threshold

import argparse
import csv
import json
import os
import sys

# Cell masters end in their threshold's suffix.
THRESHOLDS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


class ReadError(Exception):
    pass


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


def print_level(label, level, power_mw, groups):
    print(f"power_report: {label} {level} {power_mw:.3f} mW in sign-off")
    for key in ("RVT", "LVT", "SLVT") + tuple(sorted(k for k in groups if k not in ("RVT", "LVT", "SLVT"))):
        count, total, leakage = groups.get(key, (0, 0.0, 0.0))
        print(f"power_report: {label} {level} {key:20s} {count:7d} instances {total:9.3f} mW, leakage {leakage:.4f} mW")


def main():
    parser = argparse.ArgumentParser(description="power by level and threshold from sign-off's own runs")
    parser.add_argument("--label", required=True)
    parser.add_argument("--partition", required=True, help="the partition's sign-off folder")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--partition-master", default="link_port")
    arguments = parser.parse_args()

    try:
        partition_mw, partition_rows = read_run(arguments.partition)
        top_mw, top_rows = read_run(arguments.top)
    except ReadError as error:
        print(f"power_report: FAIL {error}")
        return 1

    partition_groups = breakdown(partition_rows)
    top_groups = breakdown(top_rows)
    copies = top_groups.get(arguments.partition_master, (0, 0.0, 0.0))[0]
    if copies == 0:
        print(f"power_report: FAIL the top holds no {arguments.partition_master}")
        return 1

    # The top's own cells and macros, without the partitions' share
    own_mw = sum(total for _, cell, _, _, _, total in top_rows if cell != arguments.partition_master)
    partition_in_top = top_groups[arguments.partition_master][1]
    print_level(arguments.label, "partition", partition_mw, partition_groups)
    print_level(arguments.label, "top", top_mw, top_groups)
    print(f"power_report: {arguments.label} top own cells and macros {own_mw:.3f} mW, "
          f"{copies} partitions {partition_in_top:.3f} mW ({partition_in_top / copies:.3f} mW each)")
    for key in ("RVT", "LVT", "SLVT"):
        leakage = top_groups.get(key, (0, 0.0, 0.0))[2] + copies * partition_groups.get(key, (0, 0.0, 0.0))[2]
        print(f"power_report: {arguments.label} all levels {key} leakage {leakage:.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())

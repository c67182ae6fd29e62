#!/usr/bin/env python3
# PLL supply drop

import argparse
import csv
import math
import sys

SUPPLY_V = 0.7
LIMIT_PCT = 1.0
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


def main():
    parser = argparse.ArgumentParser(description="Hold the static drop on the PLL's analog supply to its limit.")
    parser.add_argument("voltage_file", help="the sign-off run's voltage file of the net (ir/VDDA.voltage.csv)")
    parser.add_argument("--supply", type=float, default=SUPPLY_V, help="nominal voltage of the net")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest drop in percent of the supply")
    parser.add_argument("--instance", default="u_pll", help="the PLL instance, whose pins must be in the file")
    arguments = parser.parse_args()

    print(f"check_vdda: reading {arguments.voltage_file}", flush=True)
    try:
        with open(arguments.voltage_file, newline="") as stream:
            reader = csv.DictReader(stream)
            missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                print(f"check_vdda: FAIL {arguments.voltage_file} lacks the columns {', '.join(missing)}")
                return 1
            rows = list(reader)
    except OSError as error:
        print(f"check_vdda: FAIL cannot read {arguments.voltage_file}: {error.strerror}; run the sign-off with its ir check first")
        return 1

    # Read each node's voltage, refusing a file with no value or an unreadable one.
    nodes = []
    for row in rows:
        try:
            volts = float(row["Voltage"])
        except (TypeError, ValueError):
            volts = math.nan
        if not math.isfinite(volts):
            print(f"check_vdda: FAIL no voltage at {row.get('Instance')} {row.get('Terminal')}: {row.get('Voltage')!r}")
            return 1
        nodes.append((arguments.supply - volts, row))
    if not nodes:
        print(f"check_vdda: FAIL {arguments.voltage_file} holds no node")
        return 1

    failures = 0
    limit_mv = arguments.supply * arguments.limit * 10
    worst, row = max(nodes, key=lambda node: node[0])
    pll = [node for node in nodes if node[1]["Instance"].replace("\\", "") == arguments.instance]
    print(f"check_vdda: {len(nodes)} nodes, {len(pll)} at {arguments.instance}, supply {arguments.supply:g} V")
    if not pll:
        print(f"check_vdda: FAIL no node of {arguments.instance} in the file, so its supply was not analysed")
        failures += 1
    else:
        pll_worst, pll_row = max(pll, key=lambda node: node[0])
        print(f"check_vdda: {arguments.instance} pins: worst {pll_worst * 1e3:.3f} mV at {pll_row['Terminal']} "
              f"({pll_row['X location']}, {pll_row['Y location']}) on {pll_row['Layer']}")
    verdict = "PASS" if worst * 1e3 <= limit_mv else "FAIL"
    failures += verdict == "FAIL"
    print(f"check_vdda: {verdict} drop: {worst * 1e3:.3f} mV ({100 * worst / arguments.supply:.3f}%) at {row['Instance']} "
          f"{row['Terminal']} ({row['X location']}, {row['Y location']}), at most {limit_mv:.1f} mV ({arguments.limit:g}%)")
    print(f"check_vdda: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

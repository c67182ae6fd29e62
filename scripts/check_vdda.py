#!/usr/bin/env python3
# PLL supply drop

import argparse
import csv
import math
import sys

from layout_reader import Design, LayoutError, Library, pin_boxes

SUPPLY_V = 0.7
LIMIT_PCT = 1.0
PLL_MA = 4.0
MIN_SHARE_PCT = 90.0
COLUMNS = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")
SEGMENT_COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                   "Node1 Y location", "Current")


def pin_current(arguments):
    """The current that the sign-off's analysis carries into the PLL's supply pin, in A."""
    library = Library()
    library.read(arguments.lef)
    print(f"check_vdda: reading {arguments.def_file}", flush=True)
    design = Design(arguments.def_file)
    plls = [component for component in design.components if component.name.replace("\\", "") == arguments.instance]
    if len(plls) != 1:
        raise LayoutError(f"the DEF holds {len(plls)} instances named {arguments.instance}")
    if plls[0].master not in library.macros:
        raise LayoutError(f"{arguments.lef} has no macro {plls[0].master}")
    pins = pin_boxes(plls[0], arguments.pin, library, design.units)
    if not pins:
        raise LayoutError(f"{plls[0].master} has no pin {arguments.pin}")

    # Sum the segment currents at each node
    print(f"check_vdda: reading {arguments.current_file}", flush=True)
    try:
        with open(arguments.current_file, newline="") as stream:
            reader = csv.DictReader(stream)
            missing = [column for column in SEGMENT_COLUMNS if column not in (reader.fieldnames or [])]
            if missing:
                raise LayoutError(f"{arguments.current_file} lacks the columns {', '.join(missing)}")
            nodes = {}
            for row in reader:
                amps = float(row["Current"])
                if not math.isfinite(amps):
                    raise ValueError(row["Current"])
                for end in ("Node0", "Node1"):
                    node = (row[f"{end} Layer"], float(row[f"{end} X location"]), float(row[f"{end} Y location"]))
                    nodes[node] = nodes.get(node, 0.0) + abs(amps)
    except OSError as error:
        raise LayoutError(f"cannot read {arguments.current_file}: {error.strerror}")
    except (TypeError, ValueError) as error:
        raise LayoutError(f"{arguments.current_file} holds an unreadable value: {error}")

    # The solver ties a macro pin to the grid at the middle of each of its shapes, so the
    # segments at those nodes carry all of the pin's current.
    total = 0.0
    for layer, shape in pins:
        x, y = (shape.x0 + shape.x1) / 2 / design.units, (shape.y0 + shape.y1) / 2 / design.units
        near = [(math.hypot(node[1] - x, node[2] - y), node) for node in nodes if node[0] == layer]
        if not near or min(near)[0] > 0.01:
            raise LayoutError(f"the current file has no node at the middle of {arguments.instance}/{arguments.pin} "
                              f"on {layer} at ({x:.3f}, {y:.3f}), so the pin was not analysed")
        node = min(near)[1]
        print(f"check_vdda: {arguments.instance}/{arguments.pin} at ({x:.3f}, {y:.3f}) on {layer}: {nodes[node] * 1e3:.3f} mA")
        total += nodes[node]
    return total


def main():
    parser = argparse.ArgumentParser(description="Hold the static drop on the PLL's analog supply to its limit.")
    parser.add_argument("voltage_file", help="the sign-off run's voltage file of the net (ir/VDDA.voltage.csv)")
    parser.add_argument("--supply", type=float, default=SUPPLY_V, help="nominal voltage of the net")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest drop in percent of the supply")
    parser.add_argument("--instance", default="u_pll", help="the PLL instance, whose pins must be in the file")
    parser.add_argument("--pin", default="VDDA", help="the PLL's pin on the net")
    parser.add_argument("--current-file", help="the run's current file of the net (default: beside the voltage file)")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the sign-off read")
    parser.add_argument("--lef", required=True, help="the PLL's LEF")
    parser.add_argument("--current", type=float, default=PLL_MA, help="the PLL's current from the net in mA")
    parser.add_argument("--min-share", type=float, default=MIN_SHARE_PCT,
                        help="least share of that current, in percent, that the analysis must carry into the pin")
    arguments = parser.parse_args()
    if arguments.current_file is None:
        arguments.current_file = arguments.voltage_file.replace("voltage.csv", "current.csv")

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

    # A drop means nothing unless the analysis drew the PLL's current
    least_ma = arguments.current * arguments.min_share / 100
    try:
        carried_ma = pin_current(arguments) * 1e3
        verdict = "PASS" if carried_ma >= least_ma else "FAIL"
        print(f"check_vdda: {verdict} current: {carried_ma:.3f} mA into {arguments.instance}/{arguments.pin} in the analysis, "
              f"at least {least_ma:.3f} mA ({arguments.min_share:g}% of {arguments.current:g} mA)")
    except LayoutError as error:
        verdict = "FAIL"
        print(f"check_vdda: FAIL current: {error}")
    failures += verdict == "FAIL"
    print(f"check_vdda: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# SLVT share of placed cells

import argparse
import collections
import re
import sys

from layout_reader import Design, LayoutError

LIMIT_PCT = 28.0
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count_cells(path):
    """Logic cells of one level by threshold, and the hardened blocks that it places."""
    design = Design(path)
    thresholds = collections.Counter()
    blocks = collections.Counter()
    unplaced = 0
    for component in design.components:
        match = CELL_NAME.search(component.master)
        if not match:
            blocks[component.master] += 1
            continue
        if PHYSICAL_ONLY.match(component.master):
            continue
        if component.status == "UNPLACED":
            unplaced += 1
            continue
        thresholds[match.group(1)] += 1
    return design.name, thresholds, blocks, unplaced


def share(thresholds):
    total = sum(thresholds.values())
    return 100.0 * thresholds["SL"] / total if total else None


def main():
    parser = argparse.ArgumentParser(description="Hold the SLVT share of each level's placed logic cells to its limit.")
    parser.add_argument("defs", nargs="+", help="placed or routed DEF of each level")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    failures = 0
    levels = {}
    for path in arguments.defs:
        print(f"check_slvt: reading {path}", flush=True)
        try:
            name, thresholds, blocks, unplaced = count_cells(path)
        except LayoutError as error:
            print(f"check_slvt: FAIL {path}: {error}")
            failures += 1
            continue
        levels[name] = (thresholds, blocks)
        percent = share(thresholds)
        counts = ", ".join(f"{thresholds[vt]} {label}" for vt, label in (("R", "RVT"), ("L", "LVT"), ("SL", "SLVT")))
        if percent is None:
            print(f"check_slvt: FAIL {name}: no placed logic cell in {path}")
            failures += 1
        elif unplaced:
            print(f"check_slvt: FAIL {name}: {unplaced} logic cells are not placed")
            failures += 1
        else:
            verdict = "PASS" if percent <= arguments.limit else "FAIL"
            failures += verdict == "FAIL"
            print(f"check_slvt: {verdict} {name}: SLVT {percent:.1f}% of {sum(thresholds.values())} placed cells "
                  f"({counts}), at most {arguments.limit:g}%")

    # the whole router, each partition counted once for every instance of it at the top
    for name, (thresholds, blocks) in levels.items():
        inner = [block for block in blocks if block in levels]
        if not inner:
            continue
        total = collections.Counter(thresholds)
        for block in inner:
            for vt, count in levels[block][0].items():
                total[vt] += count * blocks[block]
        percent = share(total)
        verdict = "PASS" if percent <= arguments.limit else "FAIL"
        failures += verdict == "FAIL"
        parts = " and ".join(f"{blocks[block]} x {block}" for block in inner)
        print(f"check_slvt: {verdict} {name} with {parts}: SLVT {percent:.1f}% of {sum(total.values())} placed cells, "
              f"at most {arguments.limit:g}%")

    print(f"check_slvt: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Channels between partitions

import argparse
import itertools
import sys

from layout_reader import Design, LayoutError, Library, Rectangle, box_of

LIMIT_UM = 12.0


def channel_between(first, second):
    """The empty strip between two outlines that face each other, as (direction, rectangle), or None."""
    if first.y0 < second.y1 and second.y0 < first.y1:
        left, right = sorted((first, second), key=lambda box: box.x0)
        return "east-west", Rectangle(left.x1, max(first.y0, second.y0), right.x0, min(first.y1, second.y1))
    if first.x0 < second.x1 and second.x0 < first.x1:
        lower, upper = sorted((first, second), key=lambda box: box.y0)
        return "north-south", Rectangle(max(first.x0, second.x0), lower.y1, min(first.x1, second.x1), upper.y0)
    return None


def main():
    parser = argparse.ArgumentParser(description="Hold the channels between neighbouring partitions to their width.")
    parser.add_argument("def_file", metavar="DEF", help="the top's placed or routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the partition (repeatable)")
    parser.add_argument("--partition", default="link_port", help="master name of the partitions")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="widest channel in um")
    arguments = parser.parse_args()

    try:
        library = Library()
        for path in arguments.lef:
            library.read(path)
        print(f"check_channels: reading {arguments.def_file}", flush=True)
        design = Design(arguments.def_file)
        units = design.units
        partitions = {component.name: box_of(component, library, units)
                      for component in design.components if component.master == arguments.partition}
        unplaced = [component.name for component in design.components
                    if component.master == arguments.partition and component.status == "UNPLACED"]
    except LayoutError as error:
        print(f"check_channels: FAIL {error}")
        return 1

    failures = 0
    if len(partitions) < 2 or unplaced:
        print(f"check_channels: FAIL {len(partitions)} instances of {arguments.partition}, {len(unplaced)} unplaced, "
              f"so there is no channel to measure")
        return 1
    for name, box in sorted(partitions.items(), key=lambda item: (item[1].x0, item[1].y0)):
        print(f"check_channels: {name} at {box.scaled(1 / units)} um")

    # Pair the outlines that face each other with no third partition in the strip between them.
    neighbours = {name: 0 for name in partitions}
    widths = []
    ordered = sorted(partitions.items(), key=lambda item: (item[1].x0, item[1].y0))
    for (first_name, first), (second_name, second) in itertools.combinations(ordered, 2):
        found = channel_between(first, second)
        if found is None:
            continue
        direction, strip = found
        width = (strip.x1 - strip.x0 if direction == "east-west" else strip.y1 - strip.y0) / units
        if width > 0 and any(strip.overlaps(other) for name, other in partitions.items() if name not in (first_name, second_name)):
            continue
        neighbours[first_name] += 1
        neighbours[second_name] += 1
        widths.append(width)
        if width < 0:
            verdict, note = "FAIL", "the outlines overlap"
        elif width > arguments.limit:
            verdict, note = "FAIL", f"wider than {arguments.limit:g} um"
        else:
            verdict, note = "PASS", f"at most {arguments.limit:g} um"
        failures += verdict == "FAIL"
        print(f"check_channels: {verdict} channel {first_name} / {second_name}: {width:.3f} um {direction}, {note}")

    alone = [name for name, count in neighbours.items() if count == 0]
    if alone:
        print(f"check_channels: FAIL no neighbouring partition faces {', '.join(sorted(alone))}")
        failures += 1
    print(f"check_channels: {'FAIL' if failures else 'PASS'} {len(widths)} channels, widest {max(widths, default=0):.3f} um "
          f"({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

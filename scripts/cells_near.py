#!/usr/bin/env python3
# Cells near a macro

import argparse
import sys

from layout_reader import Design, LayoutError, Library, box_of

FILL_PREFIXES = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser(description="List the placed cells whose origin lies within a distance of a macro's outline.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", required=True, help="LEF of the macro")
    parser.add_argument("--instance", required=True, help="instance name of the macro")
    parser.add_argument("--distance", type=float, required=True, help="distance from the outline in um")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        library = Library()
        library.read(arguments.lef)
        print(f"cells_near: reading {arguments.def_file}", flush=True)
        design = Design(arguments.def_file)
        macros = [component for component in design.components if component.name == arguments.instance]
        if len(macros) != 1 or macros[0].status == "UNPLACED":
            raise LayoutError(f"the DEF places {len(macros)} instances named {arguments.instance}")
        outline = box_of(macros[0], library, design.units)
    except LayoutError as error:
        print(f"cells_near: FAIL {error}")
        return 1

    # Keep the cells whose origin falls in the grown outline
    reach = outline.grown(arguments.distance * design.units)
    names = []
    for component in design.components:
        if component is macros[0] or component.status == "UNPLACED" or component.master.startswith(FILL_PREFIXES):
            continue
        if reach.x0 <= component.x <= reach.x1 and reach.y0 <= component.y <= reach.y1:
            names.append(component.name.replace("\\", ""))
    if not names:
        print(f"cells_near: FAIL no cell within {arguments.distance:g} um of {arguments.instance}")
        return 1

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(sorted(names)) + "\n")
    print(f"cells_near: {len(names)} cells within {arguments.distance:g} um of {arguments.instance}, in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

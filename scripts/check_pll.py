#!/usr/bin/env python3
# PLL halo and keep-out

import argparse
import sys

from layout_reader import Design, LayoutError, Library, box_of, connections, is_routed, pin_boxes, wire_shapes

HALO_UM = 5.0


def report(verdict, item, detail):
    print(f"check_pll: {verdict} {item}: {detail}")
    return verdict == "FAIL"


def main():
    parser = argparse.ArgumentParser(description="Keep the PLL's halo free of cells and its outline free of signal wires and core straps.")
    parser.add_argument("def_file", metavar="DEF", help="the top's routed DEF, or its placed DEF with --placed")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEFs (repeatable)")
    parser.add_argument("--pll", default="core_pll", help="master name of the PLL")
    parser.add_argument("--halo", type=float, default=HALO_UM, help="cell-free halo around the PLL in um")
    parser.add_argument("--placed", action="store_true",
                        help="the layout is not routed yet: check the halo and the straps, and leave the signal wires out")
    arguments = parser.parse_args()

    try:
        library = Library()
        for path in arguments.lef:
            library.read(path)
        print(f"check_pll: reading {arguments.def_file}", flush=True)
        design = Design(arguments.def_file, ("COMPONENTS", "NETS", "SPECIALNETS"), ("VIAS",))
    except LayoutError as error:
        print(f"check_pll: FAIL {error}")
        return 1
    units = design.units

    plls = [component for component in design.components if component.master == arguments.pll]
    if len(plls) != 1 or plls[0].status == "UNPLACED":
        print(f"check_pll: FAIL the DEF places {len(plls)} instances of {arguments.pll}, and one is wanted")
        return 1
    pll = plls[0]
    failures = 0
    try:
        pll_box = box_of(pll, library, units)
        print(f"check_pll: {pll.name} at {pll_box.scaled(1 / units)} um, {pll.orient}")

        # halo: no cell within the grown outline
        keepout = pll_box.grown(arguments.halo * units)
        intruders = []
        for component in design.components:
            if component is pll or component.status == "UNPLACED":
                continue
            if box_of(component, library, units).overlaps(keepout):
                intruders.append(component.name)
        failures += report("FAIL" if intruders else "PASS", "halo",
                           f"{len(intruders)} cells within {arguments.halo:g} um of {pll.name}"
                           + (f": {', '.join(intruders[:5])}" if intruders else ""))

        # straps: only the PLL's own supplies may cross it
        own_supplies = set()
        crossing = {}
        for name, words in design.special_nets.items():
            if any(component in (pll.name, "*") and pin in library.macros[pll.master].pins for component, pin in connections(words)):
                own_supplies.add(name)
                continue
            over = sorted({layer for layer, shape in wire_shapes(words, True, design, library) if shape.overlaps(pll_box)})
            if over:
                crossing[name] = over
        if not own_supplies:
            failures += report("FAIL", "supplies", f"no special net reaches the supply pins of {pll.name}")
        failures += report("FAIL" if crossing else "PASS", "straps",
                           f"{len(crossing)} core supply nets over {pll.name}"
                           + "".join(f", {name} on {' '.join(layers)}" for name, layers in crossing.items())
                           + f" (its own {', '.join(sorted(own_supplies))} may cross)")

        # signal wires: none over the outline, except a PLL net ending on its own pin
        routed = [name for name, words in design.nets.items() if is_routed(words)]
        if not routed:
            if arguments.placed:
                print("check_pll: NOTE signal wires: the layout is not routed yet, so they are not checked here")
            else:
                failures += report("FAIL", "signal wires", f"{arguments.def_file} holds no routed signal net")
        else:
            over_pll = {}
            for name in routed:
                words = design.nets[name]
                own_pins = [pin for component, pin in connections(words) if component == pll.name]
                allowed = [(layer, shape.grown(library.layer_widths.get(layer, 0.0) * units))
                           for pin in own_pins for layer, shape in pin_boxes(pll, pin, library, units)]
                for layer, shape in wire_shapes(words, False, design, library):
                    inside = shape.intersection(pll_box)
                    if inside is None:
                        continue
                    if any(layer == pin_layer and pin_shape.contains(inside) for pin_layer, pin_shape in allowed):
                        continue
                    over_pll.setdefault(name, set()).add(layer)
            failures += report("FAIL" if over_pll else "PASS", "signal wires",
                               f"{len(over_pll)} of {len(routed)} routed nets over {pll.name}"
                               + "".join(f", {name} on {' '.join(sorted(layers))}" for name, layers in list(over_pll.items())[:5]))
    except LayoutError as error:
        failures += report("FAIL", "layout", str(error))

    print(f"check_pll: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

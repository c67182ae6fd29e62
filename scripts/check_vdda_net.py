#!/usr/bin/env python3
# PLL supply drop on the routed net

import argparse
import bisect
import math
import sys

from layout_reader import Design, LayoutError, Library, block_pin_shapes, pin_boxes, wire_shapes

SUPPLY_V = 0.7
LIMIT_PCT = 1.0
PLL_MA = 4.0
MIN_SHARE_PCT = 90.0
STEP_UM = 0.5

# Sheet resistance in ohms per square and cut resistance in ohms per cut, as the sign-off's ir
# analysis sets them for the kit, so that both figures compare.
OHMS = {
    "M1": 1.268, "V1": 17.2, "M2": 0.832, "V2": 17.2, "M3": 0.654, "V3": 17.2, "M4": 0.487, "V4": 11.8,
    "M5": 0.463, "V5": 11.8, "M6": 0.38, "V6": 8.2, "M7": 0.401, "V7": 8.2, "M8": 0.401, "V8": 6.3,
    "M9": 0.401, "V9": 6.3, "Pad": 0.401,
}


class LayerMesh:
    """Cells of one metal layer on a grid through every shape edge, at most one step apart."""

    def __init__(self, name, shapes, step):
        self.name = name
        self.xs = self._lines([edge for shape in shapes for edge in (shape.x0, shape.x1)], step)
        self.ys = self._lines([edge for shape in shapes for edge in (shape.y0, shape.y1)], step)
        self.cells = set()
        for shape in shapes:
            self.cells.update(self.cells_in(shape))

    @staticmethod
    def _lines(edges, step):
        edges = sorted(set(edges))
        lines = [edges[0]]
        for edge in edges[1:]:
            pieces = max(1, math.ceil((edge - lines[-1]) / step))
            start = lines[-1]
            lines.extend(start + (edge - start) * piece / pieces for piece in range(1, pieces + 1))
        return lines

    def cells_in(self, shape):
        columns = range(bisect.bisect_left(self.xs, shape.x0), bisect.bisect_left(self.xs, shape.x1))
        rows = range(bisect.bisect_left(self.ys, shape.y0), bisect.bisect_left(self.ys, shape.y1))
        return [(column, row) for column in columns for row in rows]

    def cell_at(self, x, y):
        cell = (bisect.bisect_right(self.xs, x) - 1, bisect.bisect_right(self.ys, y) - 1)
        return cell if cell in self.cells else None

    def area(self, cell):
        column, row = cell
        return (self.xs[column + 1] - self.xs[column]) * (self.ys[row + 1] - self.ys[row])

    def centre(self, cell):
        column, row = cell
        return (self.xs[column] + self.xs[column + 1]) / 2, (self.ys[row] + self.ys[row + 1]) / 2

    def resistors(self, sheet):
        for column, row in self.cells:
            width = self.xs[column + 1] - self.xs[column]
            height = self.ys[row + 1] - self.ys[row]
            if (column + 1, row) in self.cells:
                next_width = self.xs[column + 2] - self.xs[column + 1]
                yield (column, row), (column + 1, row), sheet * (width + next_width) / 2 / height
            if (column, row + 1) in self.cells:
                next_height = self.ys[row + 2] - self.ys[row + 1]
                yield (column, row), (column, row + 1), sheet * (height + next_height) / 2 / width


def solve(size, conductances, loads, tolerance=1e-12):
    """Solve G d = loads by conjugate gradients with a diagonal preconditioner; d is the drop at each node."""
    diagonal = [0.0] * size
    neighbours = [[] for _ in range(size)]
    for first, second, conductance in conductances:
        if first is not None:
            diagonal[first] += conductance
        if second is not None:
            diagonal[second] += conductance
        if first is not None and second is not None:
            neighbours[first].append((second, conductance))
            neighbours[second].append((first, conductance))

    def product(vector):
        return [diagonal[node] * vector[node] - sum(conductance * vector[other] for other, conductance in neighbours[node])
                for node in range(size)]

    drops = [0.0] * size
    residual = list(loads)
    norm = math.sqrt(sum(value * value for value in loads))
    if norm == 0:
        return drops
    preconditioned = [residual[node] / diagonal[node] for node in range(size)]
    direction = list(preconditioned)
    rho = sum(a * b for a, b in zip(residual, preconditioned))
    for _ in range(20 * size + 100):
        applied = product(direction)
        alpha = rho / sum(a * b for a, b in zip(direction, applied))
        drops = [drop + alpha * step for drop, step in zip(drops, direction)]
        residual = [value - alpha * change for value, change in zip(residual, applied)]
        if math.sqrt(sum(value * value for value in residual)) <= tolerance * norm:
            return drops
        preconditioned = [residual[node] / diagonal[node] for node in range(size)]
        rho_next = sum(a * b for a, b in zip(residual, preconditioned))
        direction = [value + rho_next / rho * old for value, old in zip(preconditioned, direction)]
        rho = rho_next
    raise LayoutError(f"the solver did not converge on {size} nodes")


def main():
    parser = argparse.ArgumentParser(description="Compute the static drop on the PLL's analog supply from its routed net.")
    parser.add_argument("def_file", metavar="DEF", help="the top's routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF and the PLL's LEF (repeatable)")
    parser.add_argument("--net", default="VDDA", help="the supply net")
    parser.add_argument("--pll", default="core_pll", help="master name of the PLL")
    parser.add_argument("--supply", type=float, default=SUPPLY_V, help="nominal voltage of the net")
    parser.add_argument("--current", type=float, default=PLL_MA, help="the PLL's current from the net in mA")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest drop in percent of the supply")
    parser.add_argument("--min-share", type=float, default=MIN_SHARE_PCT,
                        help="least share of the current, in percent, that must reach the PLL's pins through the net's metal")
    parser.add_argument("--step", type=float, default=STEP_UM, help="largest mesh step in um")
    arguments = parser.parse_args()

    try:
        library = Library()
        for path in arguments.lef:
            library.read(path)
        print(f"check_vdda_net: reading {arguments.def_file}", flush=True)
        design = Design(arguments.def_file, ("COMPONENTS", "SPECIALNETS", "PINS"), ("VIAS",))
        return check(arguments, library, design)
    except LayoutError as error:
        print(f"check_vdda_net: FAIL {error}")
        return 1


def check(arguments, library, design):
    units = design.units
    net = arguments.net

    # Find the PLL and its supply pin shapes
    plls = [component for component in design.components if component.master == arguments.pll]
    if len(plls) != 1 or plls[0].status == "UNPLACED":
        raise LayoutError(f"the DEF places {len(plls)} instances of {arguments.pll}, and one is wanted")
    pll = plls[0]
    if arguments.pll not in library.macros or net not in library.macros[arguments.pll].pins:
        raise LayoutError(f"no LEF gives pin {net} of {arguments.pll}")
    loads = pin_boxes(pll, net, library, units)
    if not loads:
        raise LayoutError(f"pin {net} of {arguments.pll} has no shape")

    # Collect the net's wires, vias and bump pins
    if net not in design.special_nets:
        raise LayoutError(f"the DEF has no special net {net}")
    shapes = wire_shapes(design.special_nets[net], True, design, library, each_cut=True)
    bumps = []
    for words in design.pins.values():
        if "NET" in words and words[words.index("NET") + 1] == net:
            pin_shapes = [(layer, shape) for layer, shape in block_pin_shapes(words) if layer in library.layers]
            top = max((library.layers.index(layer) for layer, _ in pin_shapes), default=None)
            bumps.extend((layer, shape) for layer, shape in pin_shapes if library.layers.index(layer) == top)
    if not bumps:
        raise LayoutError(f"net {net} has no block pin to feed it from")
    print(f"check_vdda_net: {net}: {len(shapes)} wire and via shapes, {len(bumps)} bump pin shapes, "
          f"{len(loads)} pin shapes of {pll.name}")

    unknown = sorted({layer for layer, _ in shapes + bumps + loads} - set(OHMS) - library.cut_layers)
    if unknown:
        raise LayoutError(f"no resistance for {', '.join(unknown)}")
    cuts = [(layer, shape) for layer, shape in shapes if layer in library.cut_layers]
    metal = {}
    for layer, shape in shapes + bumps + loads:
        if layer not in library.cut_layers:
            metal.setdefault(layer, []).append(shape)

    # Mesh each layer and number its cells
    step = arguments.step * units
    meshes = {layer: LayerMesh(layer, layer_shapes, step) for layer, layer_shapes in metal.items()}
    index = {}
    for layer, mesh in meshes.items():
        for cell in sorted(mesh.cells):
            index[layer, cell] = len(index)
    resistors = [(index[layer, first], index[layer, second], ohms)
                 for layer, mesh in meshes.items() for first, second, ohms in mesh.resistors(OHMS[layer])]

    # Join the layers at each cut
    for layer, shape in cuts:
        if layer not in OHMS:
            raise LayoutError(f"no resistance for {layer}")
        position = library.layers.index(layer)
        below, above = library.layers[position - 1], library.layers[position + 1]
        x, y = (shape.x0 + shape.x1) / 2, (shape.y0 + shape.y1) / 2
        ends = [meshes[side].cell_at(x, y) if side in meshes else None for side in (below, above)]
        if None in ends:
            raise LayoutError(f"a {layer} cut at ({x / units:.3f}, {y / units:.3f}) um has no {net} metal on both sides")
        resistors.append((index[below, ends[0]], index[above, ends[1]], OHMS[layer]))

    # Hold the bump pins at the supply and draw the PLL's current evenly over its pin shapes
    fed = {index[layer, cell] for layer, shape in bumps for cell in meshes[layer].cells_in(shape)}
    drawn = {}
    for layer, shape in loads:
        for cell in meshes[layer].cells_in(shape):
            drawn[index[layer, cell]] = meshes[layer].area(cell)
    total_area = sum(drawn.values())
    amps = arguments.current * 1e-3
    currents = {node: amps * area / total_area for node, area in drawn.items()}

    # Keep the part of the net that reaches a bump
    links = {}
    for first, second, _ in resistors:
        links.setdefault(first, []).append(second)
        links.setdefault(second, []).append(first)
    reached = set(fed)
    frontier = list(fed)
    while frontier:
        node = frontier.pop()
        for other in links.get(node, []):
            if other not in reached:
                reached.add(other)
                frontier.append(other)
    stranded = [node for node in currents if node not in reached]
    if stranded:
        raise LayoutError(f"{len(stranded)} of {len(currents)} mesh cells of {pll.name}'s {net} pins reach no bump")

    # Solve for the drop at every cell that the bumps do not hold
    free = sorted(reached - fed)
    position = {node: number for number, node in enumerate(free)}
    conductances = []
    for first, second, ohms in resistors:
        if first in reached and (first in position or second in position):
            conductances.append((position.get(first), position.get(second), 1.0 / ohms))
    load_vector = [currents.get(node, 0.0) for node in free]
    drops = solve(len(free), conductances, load_vector)
    print(f"check_vdda_net: {len(index)} mesh cells, {len(resistors)} resistors, {len(free)} solved", flush=True)

    failures = 0
    through_metal = sum(current for node, current in currents.items() if node not in fed)
    share = 100 * through_metal / amps
    verdict = "PASS" if share >= arguments.min_share else "FAIL"
    failures += verdict == "FAIL"
    print(f"check_vdda_net: {verdict} current: {through_metal * 1e3:.3f} mA of {arguments.current:.3f} mA "
          f"({share:.1f}%) reaches {pll.name}'s {net} pins through the net's metal, at least {arguments.min_share:g}%"
          + ("" if verdict == "PASS" else "; the rest is drawn where a bump pin lies on them, so its drop is not measured"))

    pin_drops = {node: drops[position[node]] if node in position else 0.0 for node in currents}
    worst = max(pin_drops, key=pin_drops.get)
    worst_v = pin_drops[worst]
    mean_v = sum(pin_drops[node] * current for node, current in currents.items()) / amps
    layer, cell = next(key for key, number in index.items() if number == worst)
    x, y = meshes[layer].centre(cell)
    limit_mv = arguments.supply * arguments.limit * 10
    verdict = "PASS" if worst_v * 1e3 <= limit_mv else "FAIL"
    failures += verdict == "FAIL"
    print(f"check_vdda_net: {pll.name} {net} pins: mean drop {mean_v * 1e3:.3f} mV, weighted by their current")
    print(f"check_vdda_net: {verdict} drop: {worst_v * 1e3:.3f} mV ({100 * worst_v / arguments.supply:.3f}%) at "
          f"({x / units:.3f}, {y / units:.3f}) um on {layer}, at most {limit_mv:.1f} mV ({arguments.limit:g}%)")
    print(f"check_vdda_net: {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

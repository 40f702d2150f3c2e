#!/usr/bin/env python3
# Hand-off abstract obstruction

import argparse
import collections
import csv
import os
import re
import sys
from bisect import bisect_left

# Layers above M7, which no view may name
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
ROUTING_LAYERS = [f"M{number}" for number in range(1, 8)]
EDGES = ("north", "south", "east", "west")

Abstract = collections.namedtuple(
    "Abstract", "text macro size pins obstruction obstruction_span layers off_grid unsupported")
DatabasePin = collections.namedtuple("DatabasePin", "name edges layer rectangle")


def microns(value):
    text = f"{value / 1000:.3f}".rstrip("0").rstrip(".")
    return text or "0"


def span(rectangle):
    return " ".join(microns(value) for value in rectangle)


def database_units(text, off_grid):
    value = float(text) * 1000
    units = round(value)
    if abs(value - units) > 1e-6:
        off_grid.append(text)
    return units


def read_technology(path):
    """Return the layer names of the technology LEF, its routing layers and each layer's minimum
    spacing in database units (nm)."""
    with open(path) as handle:
        text = handle.read()
    names = set(re.findall(r"^\s*LAYER\s+(\S+)\s*$", text, re.M))
    routing = set()
    spacing = {}
    for match in re.finditer(r"^[ \t]*LAYER\s+(\S+)[ \t]*$(.*?)^[ \t]*END\s+\1[ \t]*$", text, re.M | re.S):
        # Drop property strings and comments, which hold the end-of-line and corner rules
        body = re.sub(r'"[^"]*"|#[^\n]*', " ", match.group(2))
        statements = [statement.split() for statement in body.split(";")]
        if ["TYPE", "ROUTING"] in statements:
            routing.add(match.group(1))
        values = [round(float(words[1]) * 1000) for words in statements
                  if len(words) == 2 and words[0] == "SPACING"]
        if values:
            spacing[match.group(1)] = min(values)
    return names, routing, spacing


def geometry(body, off_grid, unsupported):
    """Return the (layer, rectangle) pairs of a PORT or OBS body and the layers it names."""
    shapes = []
    layers = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            layers.append(layer)
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";":
            x0, y0, x1, y1 = (database_units(word, off_grid) for word in words[1:5])
            shapes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif words[0] in ("RECT", "POLYGON", "PATH", "VIA"):
            unsupported.append(line.strip())
    return shapes, layers


def read_abstract(path):
    """Read the abstract: macro, size, pin shapes, obstruction by layer, layers named, coordinates off
    the database grid and geometry other than plain rectangles."""
    with open(path) as handle:
        text = handle.read()
    off_grid = []
    unsupported = []
    macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if size:
        size = tuple(database_units(value, off_grid) for value in size.groups())

    # Collect pin shapes
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes, _ = geometry(match.group(2), off_grid, unsupported)
        pins.setdefault(match.group(1), set()).update((layer,) + rectangle for layer, rectangle in shapes)

    # Collect the obstruction, keeping a named layer even without rectangles
    obstruction = {}
    found = re.search(r"^[ \t]*OBS[ \t]*$(.*?)^[ \t]*END[ \t]*$", text, re.M | re.S)
    if found:
        shapes, layers = geometry(found.group(1), off_grid, unsupported)
        for layer in layers:
            obstruction.setdefault(layer, [])
        for layer, rectangle in shapes:
            obstruction[layer].append(rectangle)
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M))
    return Abstract(text, macro.group(1) if macro else None, size, pins, obstruction,
                    found.span() if found else None, layers, off_grid, unsupported)


def read_pins(path):
    """Read the routed database's pin shapes, one a row, in database units."""
    pins = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            edges = row["edge"].split("+")
            if any(edge not in EDGES for edge in edges):
                raise ValueError(f"{path}: pin {row['pin']} names edge {row['edge']}")
            rectangle = tuple(round(float(row[key]) * 1000) for key in ("x_min", "y_min", "x_max", "y_max"))
            pins.append(DatabasePin(row["pin"], edges, row["layer"], rectangle))
    return pins


def clearings(shapes, spacing, width, height):
    """Grow each pin shape by its layer's minimum spacing and clip it to the outline."""
    cleared = {layer: [] for layer in ROUTING_LAYERS}
    for layer, (x0, y0, x1, y1) in shapes:
        if layer not in cleared:
            continue
        grow = spacing[layer]
        cleared[layer].append((max(x0 - grow, 0), max(y0 - grow, 0),
                               min(x1 + grow, width), min(y1 + grow, height)))
    return cleared


def free_intervals(length, covered):
    free = []
    position = 0
    for low, high in sorted(covered):
        if low > position:
            free.append((position, low))
        position = max(position, high)
    if position < length:
        free.append((position, length))
    return free


def sweep(width, height, holes):
    """Cover 0..width by 0..height less the holes with rectangles, one slab per run of x."""
    edges = sorted({0, width} | {x for hole in holes for x in (hole[0], hole[2])})
    slabs = []
    for low, high in zip(edges, edges[1:]):
        free = free_intervals(height, [(hole[1], hole[3]) for hole in holes
                                       if hole[0] <= low and hole[2] >= high])

        # Merge a slab into its western neighbour when both leave the same gaps
        if slabs and slabs[-1][2] == free:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, free])
    return [(low, bottom, high, top) for low, high, free in slabs for bottom, top in free]


def decompose(width, height, holes):
    """Return the outline less the holes as rectangles, from whichever sweep gives fewer."""
    across = sweep(width, height, holes)
    transposed = sweep(height, width, [(y0, x0, y1, x1) for x0, y0, x1, y1 in holes])
    along = [(x0, y0, x1, y1) for y0, x0, y1, x1 in transposed]
    if len(along) < len(across):
        return along, "y"
    return across, "x"


def obstruct(raw_path, pins_path, tech_path, out_path):
    names, routing, spacing = read_technology(tech_path)
    abstract = read_abstract(raw_path)
    if abstract.size is None or abstract.macro is None:
        raise SystemExit(f"abstract_lef: {raw_path} has no MACRO or SIZE")
    for layer in ROUTING_LAYERS:
        if layer not in routing or layer not in spacing:
            raise SystemExit(f"abstract_lef: {tech_path} has no routing layer {layer} with a SPACING")
    width, height = abstract.size
    outline = f"0 0 {microns(width)} {microns(height)}"
    print(f"abstract_lef: {abstract.macro} outline {microns(width)} x {microns(height)} um, "
          f"raw obstruction on {' '.join(abstract.obstruction)}", flush=True)

    # Clear the database's pins and any other pin shape of the raw abstract
    shapes = {(pin.layer, pin.rectangle) for pin in read_pins(pins_path)}
    shapes |= {(shape[0], shape[1:]) for pin in abstract.pins.values() for shape in pin}
    holes = clearings(sorted(shapes), spacing, width, height)

    # Keep the raw non-routing layers, over the whole outline
    lines = ["  OBS"]
    for layer in abstract.obstruction:
        if layer in ROUTING_LAYERS:
            continue
        if layer in REMOVED_LAYERS or layer not in names:
            raise SystemExit(f"abstract_lef: the raw obstruction names {layer}, which the cut stack lacks")
        lines += [f"    LAYER {layer} ;", f"     RECT  {outline} ;"]
        print(f"abstract_lef: {layer}: 1 rectangle", flush=True)

    # Obstruct each routing layer less its pin clearings
    total = 0
    for layer in ROUTING_LAYERS:
        rectangles, direction = decompose(width, height, holes[layer])
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {span(rectangle)} ;" for rectangle in rectangles]
        total += len(rectangles)
        print(f"abstract_lef: {layer}: {len(rectangles)} rectangle(s) around {len(holes[layer])} pin "
              f"clearings ({microns(spacing[layer])} um), {direction} sweep", flush=True)
    lines.append("  END")

    # Replace the raw obstruction, or add one ahead of the macro's end
    section = "\n".join(lines)
    text = abstract.text
    if abstract.obstruction_span:
        start, end = abstract.obstruction_span
        text = text[:start] + section + text[end:]
    else:
        end = re.search(rf"^[ \t]*END[ \t]+{re.escape(abstract.macro)}[ \t]*$", text, re.M).start()
        text = text[:end] + section + "\n" + text[end:]
    with open(out_path, "w") as handle:
        handle.write(text)
    print(f"abstract_lef: {total} routing rectangles written to {out_path}", flush=True)


def overlaps(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and \
        min(first[3], second[3]) > max(first[1], second[1])


def on_edges(rectangle, edges, width, height):
    x0, y0, x1, y1 = rectangle
    if x0 < 0 or y0 < 0 or x1 > width or y1 > height:
        return False
    touches = {"north": y1 == height, "south": y0 == 0, "east": x1 == width, "west": x0 == 0}
    return all(touches[edge] for edge in edges)


def coverage(width, height, obstruction, clearing):
    """Return the obstructed and the cleared area of the outline, and the area and bounds of what is
    neither, on a grid of every rectangle edge."""
    def clip(rectangle):
        return (max(rectangle[0], 0), max(rectangle[1], 0), min(rectangle[2], width), min(rectangle[3], height))

    rectangles = [clip(rectangle) for rectangle in obstruction + clearing]
    xs = sorted({0, width} | {x for rectangle in rectangles for x in (rectangle[0], rectangle[2])})
    ys = sorted({0, height} | {y for rectangle in rectangles for y in (rectangle[1], rectangle[3])})

    # Mark the grid cells under each rectangle
    def mark(cells, rectangle):
        x0, y0, x1, y1 = rectangle
        if x0 >= x1 or y0 >= y1:
            return
        first, last = bisect_left(xs, x0), bisect_left(xs, x1)
        for row in range(bisect_left(ys, y0), bisect_left(ys, y1)):
            cells[row][first:last] = b"\x01" * (last - first)

    obstructed = [bytearray(len(xs) - 1) for _ in range(len(ys) - 1)]
    cleared = [bytearray(len(xs) - 1) for _ in range(len(ys) - 1)]
    for rectangle in obstruction:
        mark(obstructed, clip(rectangle))
    for rectangle in clearing:
        mark(cleared, clip(rectangle))

    # Sum the areas
    obstructed_area = 0
    cleared_area = 0
    open_area = 0
    bounds = None
    for row in range(len(ys) - 1):
        for column in range(len(xs) - 1):
            area = (xs[column + 1] - xs[column]) * (ys[row + 1] - ys[row])
            if cleared[row][column]:
                cleared_area += area
            if obstructed[row][column]:
                obstructed_area += area
            elif not cleared[row][column]:
                open_area += area
                cell = (xs[column], ys[row], xs[column + 1], ys[row + 1])
                bounds = cell if bounds is None else (min(bounds[0], cell[0]), min(bounds[1], cell[1]),
                                                      max(bounds[2], cell[2]), max(bounds[3], cell[3]))
    return obstructed_area, cleared_area, open_area, bounds


def check(lef_path, pins_path, tech_path, report):
    """Hold the abstract to the routed database's pins, the cut stack and an obstruction of the whole
    outline less the pin clearings; return the number of failures."""
    report.append(f"Abstract: {os.path.basename(lef_path)} against the routed database's pins")
    for path in (lef_path, pins_path, tech_path):
        if not os.path.exists(path):
            report.append(f"  FAIL: {path} is missing")
            return 1
    try:
        names, routing, spacing = read_technology(tech_path)
        abstract = read_abstract(lef_path)
        database = read_pins(pins_path)
    except (OSError, ValueError, KeyError) as error:
        report.append(f"  FAIL: the inputs cannot be read ({error})")
        return 1
    if abstract.size is None:
        report.append("  FAIL: the abstract has no SIZE")
        return 1
    width, height = abstract.size
    failures = 0

    # Check layers against the cut stack
    unknown = 0
    for layer in sorted(abstract.layers):
        if layer in REMOVED_LAYERS or layer not in names:
            reason = "removed by the cut" if layer in REMOVED_LAYERS else "not in the cut technology LEF"
            report.append(f"  FAIL: layer {layer} is {reason}")
            unknown += 1
    failures += unknown
    missing = [layer for layer in ROUTING_LAYERS if not abstract.obstruction.get(layer)]
    if missing:
        report.append(f"  FAIL: no obstruction on {' '.join(missing)}")
        failures += 1
    unspaced = [layer for layer in ROUTING_LAYERS if layer not in routing or layer not in spacing]
    if unspaced:
        report.append(f"  FAIL: the technology LEF has no routing layer with a SPACING for {' '.join(unspaced)}")
        failures += 1
    routing_blocked = [layer for layer in ROUTING_LAYERS if abstract.obstruction.get(layer)]
    report.append(f"  layers named: {len(abstract.layers)}, {'all' if unknown == 0 else 'not all'} in the cut "
                  f"technology LEF; obstructions on {' '.join(abstract.obstruction)}, "
                  f"of which routing {' '.join(routing_blocked)}")

    # Check rectangles on the grid
    if abstract.unsupported:
        report.append(f"  FAIL: {len(abstract.unsupported)} shape(s) other than plain rectangles, "
                      f"first '{abstract.unsupported[0]}'")
        failures += 1
    if abstract.off_grid:
        report.append(f"  FAIL: {len(abstract.off_grid)} coordinate(s) off the 0.001 um grid, "
                      f"first {abstract.off_grid[0]}")
        failures += 1

    # Check each layer's extent
    extents = {}
    for layer, rectangles in abstract.obstruction.items():
        if rectangles:
            extent = (min(rectangle[0] for rectangle in rectangles), min(rectangle[1] for rectangle in rectangles),
                      max(rectangle[2] for rectangle in rectangles), max(rectangle[3] for rectangle in rectangles))
            extents.setdefault(extent, []).append(layer)
    for extent, layers in extents.items():
        text = (f"obstruction of {' '.join(layers)} spans {microns(extent[0])} to {microns(extent[2])} um "
                f"by {microns(extent[1])} to {microns(extent[3])} um against SIZE "
                f"{microns(width)} x {microns(height)} um")
        if extent != (0, 0, width, height):
            report.append(f"  FAIL: {text}")
            failures += 1
        else:
            report.append(f"  {text}")

    # Check cover of each routing layer
    shapes = [(pin.layer, pin.rectangle) for pin in database]
    cleared = clearings(shapes, spacing, width, height) if not unspaced else {}
    outline = width * height
    report.append(f"    {'layer':<8}{'rectangles':>11}{'obstructed':>13}{'cleared um2':>13}{'pin clearings':>15}")
    for layer in ROUTING_LAYERS:
        rectangles = abstract.obstruction.get(layer, [])
        if layer not in cleared:
            report.append(f"    {layer:<8}{len(rectangles):>11}  FAIL: no clearing can be computed")
            failures += 1
            continue
        obstructed, cleared_area, open_area, bounds = coverage(width, height, rectangles, cleared[layer])
        report.append(f"    {layer:<8}{len(rectangles):>11}{100 * obstructed / outline:>12.3f}%"
                      f"{cleared_area / 1e6:>13.3f}{len(cleared[layer]):>15}")
        if open_area:
            report.append(f"  FAIL: {layer}: {open_area / 1e6:.3f} um2 of the outline is neither obstructed nor "
                          f"within a pin clearing, within {microns(bounds[0])} to {microns(bounds[2])} um "
                          f"by {microns(bounds[1])} to {microns(bounds[3])} um")
            failures += 1

    # Check obstruction over pins
    for layer, rectangles in abstract.obstruction.items():
        covered = sorted((name, shape[1:]) for name, pin in abstract.pins.items() for shape in pin
                         if shape[0] == layer and any(overlaps(shape[1:], rectangle) for rectangle in rectangles))
        if covered:
            report.append(f"  FAIL: {layer}: the obstruction overlaps {len(covered)} pin shape(s), first "
                          f"{covered[0][0]} at {span(covered[0][1])}")
            failures += 1

    # Compare pins with the database
    expected = {}
    for pin in database:
        expected.setdefault(pin.name, set()).add((pin.layer,) + pin.rectangle)
    mismatched = 0
    for name in sorted(set(abstract.pins) | set(expected)):
        if name not in abstract.pins:
            report.append(f"  FAIL: pin {name} is missing from the abstract")
            mismatched += 1
        elif name not in expected:
            report.append(f"  FAIL: pin {name} is not in the database")
            mismatched += 1
        elif abstract.pins[name] != expected[name]:
            extra = [f"{shape[0]} {span(shape[1:])}" for shape in sorted(abstract.pins[name] - expected[name])[:2]]
            lost = [f"{shape[0]} {span(shape[1:])}" for shape in sorted(expected[name] - abstract.pins[name])[:2]]
            report.append(f"  FAIL: pin {name} differs: abstract only {extra}, database only {lost}")
            mismatched += 1
    failures += mismatched
    pin_layers = sorted({shape[0] for shapes in abstract.pins.values() for shape in shapes})
    report.append(f"  pins: {len(abstract.pins)} in the abstract, {len(expected)} in the database, on "
                  f"{' '.join(pin_layers)}; {'all' if mismatched == 0 else 'not all'} shapes equal")

    # Check pin edges and layers
    # A shape that matches no database row is held to the rows of its pin on its layer.
    rows = {}
    for pin in database:
        rows.setdefault(pin.name, []).append(pin)
    misplaced = 0
    count = 0
    for name, pin in sorted(abstract.pins.items()):
        for shape in sorted(pin):
            count += 1
            choices = rows.get(name, [])
            exact = [row for row in choices if (row.layer,) + row.rectangle == shape]
            candidates = exact or [row for row in choices if row.layer == shape[0]]
            if choices and not candidates:
                layers = " ".join(sorted({row.layer for row in choices}))
                report.append(f"  FAIL: pin {name} has a shape on {shape[0]} at {span(shape[1:])}; "
                              f"the database names {layers}")
                misplaced += 1
            elif candidates and not any(on_edges(shape[1:], row.edges, width, height) for row in candidates):
                edges = " or ".join(sorted({"+".join(row.edges) for row in candidates}))
                report.append(f"  FAIL: pin {name} shape {shape[0]} {span(shape[1:])} is not on the {edges} edge")
                misplaced += 1
    failures += misplaced
    report.append(f"  pin edges: {count - misplaced} of {count} shapes on the edge and layer that the database names")
    report.append("")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write or check the block abstract's obstruction")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("obstruct", help="replace the raw abstract's obstruction")
    checker = commands.add_parser("check", help="check an abstract against the routed database's pins")
    for command in (writer, checker):
        command.add_argument("--lef", required=True, help="abstract (raw from OpenROAD for obstruct)")
        command.add_argument("--pins", required=True, help="the routed database's pins, pins.csv")
        command.add_argument("--tech-lef", required=True, help="technology LEF of the cut stack")
    writer.add_argument("--out", required=True, help="abstract to write")
    arguments = parser.parse_args()

    if arguments.command == "obstruct":
        obstruct(arguments.lef, arguments.pins, arguments.tech_lef, arguments.out)
        return
    report = []
    failures = check(arguments.lef, arguments.pins, arguments.tech_lef, report)
    for line in report:
        print(line)
    print(f"abstract_lef: {'PASS' if failures == 0 else f'FAIL, {failures} items'}")
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()

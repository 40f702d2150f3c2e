#!/usr/bin/env python3
# Hand-off views against the routed block

import argparse
import csv
import os
import re
import sys

# Layers above M7, which no view may name
REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
ROUTING_LAYERS = [f"M{number}" for number in range(1, 8)]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    """Return the Liberty file as nested groups: (kind, arguments, attributes, children)."""
    with open(path) as handle:
        words = tokens(handle.read())
    position = 0

    def group():
        nonlocal position
        kind = words[position]
        position += 2
        arguments = []
        while words[position] != ")":
            if words[position] != ",":
                arguments.append(words[position].strip('"'))
            position += 1
        position += 1
        if words[position] != "{":
            raise ValueError(f"{path}: group {kind} has no body")
        position += 1
        attributes = {}
        children = []
        while words[position] != "}":
            name = words[position]
            if words[position + 1] == ":":
                value = words[position + 2].strip('"')
                position += 3
                if position < len(words) and words[position] == ";":
                    position += 1
                attributes[name] = value
            elif words[position + 1] == "(":
                close = words.index(")", position)
                if close + 1 < len(words) and words[close + 1] == "{":
                    children.append(group())
                else:
                    values = [word.strip('"') for word in words[position + 2:close] if word != ","]
                    attributes[name] = values
                    position = close + 1
                    if position < len(words) and words[position] == ";":
                        position += 1
            else:
                position += 1
        position += 1
        return (kind, arguments, attributes, children)

    return group()


def numbers(values):
    return [float(number) for value in values for number in value.split(",") if number.strip()]


def interpolate(axis, values, load):
    if load <= axis[0]:
        low = 0
    elif load >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index in range(len(axis) - 1) if axis[index] <= load)
    fraction = (load - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def model_arcs(path):
    """Collect the model's arcs, {(kind, port, clock, quantity, edge): value or (axis, values)},
    and each pin's capacitance."""
    library = parse_liberty(path)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, expected 1")
    arcs = {}
    pins = {}

    def visit(node):
        for child in node[3]:
            if child[0] == "pin":
                pins[child[1][0]] = child
            elif child[0] == "bus":
                visit(child)

    visit(cells[0])
    capacitance = {name: float(pin[2].get("capacitance", 0.0)) for name, pin in pins.items()}
    for name, pin in pins.items():
        for timing in (child for child in pin[3] if child[0] == "timing"):
            kind = timing[2].get("timing_type")
            clock = timing[2].get("related_pin", name)
            for table in timing[3]:
                edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                        "cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
                if edge is None:
                    continue
                values = numbers(table[2]["values"])
                if kind in ("setup_rising", "hold_rising"):
                    arcs[("input", name, clock, kind.split("_")[0], edge)] = values[0]
                elif kind == "rising_edge":
                    arcs[("output", name, clock, "late", edge)] = (numbers(table[2]["index_1"]), values)
                elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    arcs[("clock", name, name, kind.split("_")[0], edge)] = values[0]
                else:
                    arcs[("other", name, clock, kind, edge)] = values[0]
    return arcs, capacitance


def block_rows(path):
    """Read the block's own port timing: {(kind, port, clock, quantity, edge, condition): value}."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            kind, port, clock, quantity, edge, condition, value = line.rstrip("\n").split("\t")
            rows[(kind, port, clock, quantity, edge, condition)] = float(value)
    return rows


def compare_corner(corner, model_path, block_path, limits, report):
    """Compare one corner's model with the block; return the number of failures."""
    report.append(f"Corner {corner}: {os.path.basename(model_path)} against {os.path.basename(block_path)}")
    if not os.path.exists(model_path) or not os.path.exists(block_path):
        report.append(f"  FAIL: {model_path if not os.path.exists(model_path) else block_path} is missing")
        return 1
    arcs, capacitance = model_arcs(model_path)
    rows = block_rows(block_path)
    loads = {key[1]: value for key, value in rows.items() if key[0] == "load" and key[5] == "nominal"}

    # Model value of each block figure that the model holds
    # A timer that reads the model adds the output pin's capacitance, which is the block's own
    # wire and pins, to the external load, and so the table is read there.
    def model_value(kind, port, clock, quantity, edge):
        if kind == "output":
            found = arcs.get(("output", port, clock, "late", edge))
            if found is None:
                return None
            return interpolate(found[0], found[1], loads[port] + capacitance.get(port, 0.0))
        return arcs.get((kind, port, clock, quantity, edge))

    # Limits on model less block: (lowest, highest) in ps, or in percent of the block's figure
    # The output table is the driver's own table shifted to the routed arrival, which read over a
    # lumped load came out 0.2% to 3.2% slow in run full1. A model that is slower than the block
    # is allowed within the percentage, and one that is faster only within the check limit.
    check = (-limits["check"], limits["check"])
    classes = [
        ("input setup", "input", ("setup",), check, False),
        ("input hold", "input", ("hold",), check, False),
        ("clock-to-output, late", "output", ("late",), (-limits["check"], limits["output_pct"]), True),
        ("clock insertion", "clock", ("min", "max"), check, False),
    ]
    failures = 0
    report.append(f"  Without derates, as the model is written (limits: {limits['check']:.1f} ps on checks and "
                  f"insertion; clock-to-output at the constraints' load and the pin's own capacitance, "
                  f"{limits['check']:.1f} ps faster to {limits['output_pct']:.1f}% slower):")
    report.append(f"    {'figure':<24}{'items':>6}{'worst model - block':>22}  at")
    seen = set()
    for label, kind, quantities, (lowest, highest), relative in classes:
        worst = None
        count = 0
        for (row_kind, port, clock, quantity, edge, condition), value in sorted(rows.items()):
            if row_kind != kind or quantity not in quantities or condition != "nominal":
                continue
            seen.add((kind, port, clock, quantity, edge))
            count += 1
            expected = model_value(kind, port, clock, quantity, edge)
            if expected is None:
                report.append(f"    FAIL: the model has no {label} arc for {port} ({clock}, {quantity} {edge})")
                failures += 1
                continue
            difference = expected - value
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {quantity} {edge}")
            if difference < lowest or difference > (highest * value / 100.0 if relative else highest):
                report.append(f"    FAIL: {label} of {port} ({quantity} {edge}): model {expected:.1f} ps, "
                              f"block {value:.1f} ps, {difference:+.1f} ps")
                failures += 1
        if worst is None:
            report.append(f"    FAIL: no {label} figure measured")
            failures += 1
            continue
        report.append(f"    {label:<24}{count:>6}{worst[0]:>+19.2f} ps  {worst[1]}")

    # Arcs in the model that the block does not show
    for key in sorted(arcs):
        kind, port, clock, quantity, edge = key
        if kind == "output":
            quantity = "late"
        if (kind, port, clock, quantity, edge) not in seen:
            report.append(f"    FAIL: the model has a {kind} arc {port} ({clock}, {quantity} {edge}) "
                          "that the block does not show")
            failures += 1

    # Differences under the sign-off derates, which the model leaves out
    report.append("  Against the block under the sign-off derates (5% OCV, 10% on the macros), not judged:")
    report.append(f"    {'figure':<24}{'items':>6}{'worst model - block':>22}  at")
    signed = [
        ("input setup", "input", "setup", "setup"),
        ("input hold", "input", "hold", "hold"),
        ("clock-to-output, late", "output", "late", "late"),
        ("clock-to-output, early", "output", "early", "late"),
        ("clock insertion, min", "clock", "min", "min"),
        ("clock insertion, max", "clock", "max", "max"),
    ]
    for label, kind, quantity, modelled in signed:
        worst = None
        count = 0
        for (row_kind, port, clock, row_quantity, edge, condition), value in sorted(rows.items()):
            if row_kind != kind or row_quantity != quantity or condition != "signoff":
                continue
            expected = model_value(kind, port, clock, modelled, edge)
            if expected is None:
                continue
            count += 1
            difference = expected - value
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {edge}")
        if worst is not None:
            report.append(f"    {label:<24}{count:>6}{worst[0]:>+19.2f} ps  {worst[1]}")

    # Figures at the block edge, under the sign-off derates
    report.append("  At the block edge, under the sign-off derates (ps from the clock port's rising edge):")
    clocks = sorted({key[2] for key in rows if key[0] == "clock"})
    for clock in clocks:
        def pick(kind, quantity, edge="rise"):
            return [value for key, value in rows.items() if key[0] == kind and key[2] == clock
                    and key[3] == quantity and key[5] == "signoff" and (edge is None or key[4] == edge)]
        port = next(key[1] for key in rows if key[0] == "clock" and key[2] == clock)
        mean = pick("clock", "mean")[0]
        low = pick("clock", "min")[0]
        high = pick("clock", "max")[0]
        registers = int(pick("clock", "registers")[0])
        report.append(f"    {clock} (port {port}): {registers} register clock pins, insertion {low:.1f} to "
                      f"{high:.1f} (spread {high - low:.1f}), mean {mean:.1f}")
        early = pick("register", "early", None)
        late = pick("register", "late", None)
        if early and late:
            report.append(f"      port registers: insertion {min(early):.1f} to {max(late):.1f} "
                          f"(spread {max(late) - min(early):.1f})")
        holds = [(value, key[1]) for key, value in rows.items() if key[0] == "input" and key[2] == clock
                 and key[3] == "hold" and key[5] == "signoff"]
        if holds:
            value, port = max(holds)
            report.append(f"      inputs: latest hold requirement {value:.1f} ({port}), "
                          f"{mean - value:+.1f} before the mean arrival")
        outputs = [(value, key[1]) for key, value in rows.items() if key[0] == "output" and key[2] == clock
                   and key[3] == "early" and key[5] == "signoff"]
        if outputs:
            value, port = min(outputs)
            report.append(f"      outputs: earliest change {value:.1f} ({port}), "
                          f"{value - mean:+.1f} after the mean arrival")
    report.append("")
    return failures


def lef_shapes(path):
    """Read the abstract: size, pins with their shapes, and obstruction layers."""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        shapes = set()
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                shapes.add((layer,) + tuple(round(float(number), 3) for number in found.groups()))
        pins[match.group(1)] = shapes
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    blocked = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
                blocked.setdefault(layer, [])
            found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if found:
                blocked[layer].append(tuple(float(number) for number in found.groups()))
    layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", text, re.M))
    return (tuple(float(number) for number in size.groups()) if size else None), pins, blocked, layers


def compare_abstract(lef_path, pins_path, tech_path, report):
    """Compare the abstract's pins with the database's and hold its layers to the cut stack."""
    report.append(f"Abstract: {os.path.basename(lef_path)} against the routed database's pins")
    for path in (lef_path, pins_path, tech_path):
        if not os.path.exists(path):
            report.append(f"  FAIL: {path} is missing")
            return 1
    size, pins, blocked, layers = lef_shapes(lef_path)
    with open(tech_path) as handle:
        known = set(re.findall(r"^\s*LAYER\s+(\S+)\s*$", handle.read(), re.M))
    database = {}
    with open(pins_path) as handle:
        for row in csv.DictReader(handle):
            shape = (row["layer"],) + tuple(round(float(row[key]), 3)
                                            for key in ("x_min", "y_min", "x_max", "y_max"))
            database.setdefault(row["pin"], set()).add(shape)
    failures = 0

    # Layers: none above M7, none unknown to the cut stack, every routing layer obstructed
    for layer in sorted(layers):
        if layer in REMOVED_LAYERS or layer not in known:
            report.append(f"  FAIL: layer {layer} is {'removed by the cut' if layer in REMOVED_LAYERS else 'not in the cut technology LEF'}")
            failures += 1
    missing = [layer for layer in ROUTING_LAYERS if layer not in blocked]
    if missing:
        report.append(f"  FAIL: no obstruction on {' '.join(missing)}")
        failures += 1
    routing_blocked = [layer for layer in blocked if re.fullmatch(r"M\d+", layer)]
    report.append(f"  layers named: {len(layers)}, all in the cut technology LEF; obstructions on "
                  f"{' '.join(sorted(routing_blocked, key=lambda name: int(name[1:])))}")
    if size and blocked.get("M1"):
        extent = blocked["M1"][0]
        report.append(f"  outline {size[0]} x {size[1]} um; obstruction {extent[0]} to {extent[2]} um "
                      f"by {extent[1]} to {extent[3]} um")

    # Pins: the same names, layers and rectangles as the database
    for name in sorted(set(pins) | set(database)):
        if name not in pins:
            report.append(f"  FAIL: pin {name} is missing from the abstract")
            failures += 1
        elif name not in database:
            report.append(f"  FAIL: pin {name} is not in the database")
            failures += 1
        elif pins[name] != database[name]:
            extra = sorted(pins[name] - database[name])[:2]
            lost = sorted(database[name] - pins[name])[:2]
            report.append(f"  FAIL: pin {name} differs: abstract only {extra}, database only {lost}")
            failures += 1
    pin_layers = sorted({shape[0] for shapes in pins.values() for shape in shapes})
    report.append(f"  pins: {len(pins)} in the abstract, {len(database)} in the database, on "
                  f"{' '.join(pin_layers)}; {'all' if failures == 0 else 'not all'} shapes equal")
    report.append("")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the routed block")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="a Liberty file to compare in place of the corner's view")
    parser.add_argument("--lef", help="abstract to compare in place of VIEWS/hermon_ccp.lef")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the cut stack")
    parser.add_argument("--check-limit", type=float, default=1.0, help="ps, setup, hold and insertion")
    parser.add_argument("--output-limit", type=float, default=5.0,
                        help="percent by which the model's clock-to-output may exceed the block's")
    parser.add_argument("--report", help="default: VIEWS/compare.txt")
    arguments = parser.parse_args()

    models = {corner: os.path.join(arguments.views, f"hermon_ccp_{corner}.lib") for corner in arguments.corners}
    for item in arguments.liberty:
        corner, _, path = item.partition("=")
        models[corner] = path
    limits = {"check": arguments.check_limit, "output_pct": arguments.output_limit}
    report = ["Hand-off views against the routed block", ""]
    failures = 0
    for corner in arguments.corners:
        print(f"compare_views: corner {corner}", flush=True)
        failures += compare_corner(corner, models[corner],
                                   os.path.join(arguments.views, "work", f"ports_{corner}.tsv"), limits, report)
    print("compare_views: abstract", flush=True)
    failures += compare_abstract(arguments.lef or os.path.join(arguments.views, "hermon_ccp.lef"),
                                 os.path.join(arguments.views, "pins.csv"), arguments.tech_lef, report)
    verdict = "PASS" if failures == 0 else f"FAIL, {failures} items"
    report.append(f"compare_views: {verdict}")
    path = arguments.report or os.path.join(arguments.views, "compare.txt")
    with open(path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in report:
        if "FAIL" in line:
            print(line.strip())
    print(f"compare_views: {verdict} ({path})")
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()

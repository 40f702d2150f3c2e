#!/usr/bin/env python3
# Hand-off views against the routed block

import argparse
import os
import re
import sys

import abstract_lef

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
                edge = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise",
                        "cell_fall": "fall", "rise_transition": "rise", "fall_transition": "fall"}.get(table[0])
                if edge is None:
                    continue
                values = numbers(table[2]["values"])
                axis = numbers(table[2]["index_1"]) if "index_1" in table[2] else None
                if kind in ("setup_rising", "hold_rising"):
                    arcs[("input", name, clock, kind.split("_")[0], edge)] = values[0] if axis is None else (axis, values)
                elif kind == "rising_edge":
                    quantity = "output" if table[0].startswith("cell_") else "slew"
                    arcs[(quantity, name, clock, "late", edge)] = (axis, values)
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


def model_reader(path, loads):
    """Return the model's arcs and a function giving the model's figure for a block row."""
    arcs, capacitance = model_arcs(path)

    # A timer that reads the model adds the output pin's capacitance, which is the block's own
    # wire and pins, to the external load, and so the table is read there.
    # The point is an input's transition or an output's load, by default the constraints'.
    def value(kind, port, clock, quantity, edge, point=None):
        if kind in ("output", "slew"):
            found = arcs.get((kind, port, clock, "late", edge))
            if found is None:
                return None
            load = loads[port] if point is None else point
            return interpolate(found[0], found[1], load + capacitance.get(port, 0.0))
        found = arcs.get((kind, port, clock, quantity, edge))
        if isinstance(found, tuple):
            return interpolate(found[0], found[1], point or 0.0)
        return found

    return arcs, value


def compare_corner(corner, paths, block_path, limits, report):
    """Compare one corner's models with the block; return the number of failures."""
    report.append(f"Corner {corner}: {', '.join(os.path.basename(path) for path in paths.values())} "
                  f"against {os.path.basename(block_path)}")
    missing = [path for path in list(paths.values()) + [block_path] if not os.path.exists(path)]
    if missing:
        report.append(f"  FAIL: {' '.join(missing)} missing")
        return 1
    rows = block_rows(block_path)
    loads = {key[1]: value for key, value in rows.items() if key[0] == "load" and key[5] == "nominal"}
    models = {name: model_reader(path, loads) for name, path in paths.items()}
    failures = 0

    # Hold write_timing_model's own table to the block without derates
    # The output table is the driver's own table shifted to the routed arrival, which read over a
    # lumped load came out 0.2% to 3.2% slow in run full1. A table that is faster than the block
    # fails beyond the check limit; one that is slower beyond the percentage is noted and not
    # judged, since scripts/derate_model.py writes every output's tables of the hand-off models
    # from the block's own figures over the loads, not from this table (scan_out[15] of run
    # full22a, launched by clk_ring, read 14.4 ps or 5.03% slow here and exact in both models).
    arcs, model_value = models["raw"]
    check = (-limits["check"], limits["check"])
    classes = [
        ("input setup", "input", ("setup",), check, False),
        ("input hold", "input", ("hold",), check, False),
        ("clock-to-output, late", "output", ("late",), (-limits["check"], limits["output_pct"]), True),
        ("clock insertion", "clock", ("min", "max"), check, False),
    ]
    report.append(f"  Table of write_timing_model, without derates (limits: {limits['check']:.1f} ps on checks and "
                  f"insertion; clock-to-output at the constraints' load and the pin's own capacitance, "
                  f"{limits['check']:.1f} ps faster, and noted beyond {limits['output_pct']:.1f}% slower):")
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
                report.append(f"    FAIL: the table has no {label} arc for {port} ({clock}, {quantity} {edge})")
                failures += 1
                continue
            difference = expected - value
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, f"{port} {quantity} {edge}")
            if difference < lowest or (not relative and difference > highest):
                report.append(f"    FAIL: {label} of {port} ({quantity} {edge}): table {expected:.1f} ps, "
                              f"block {value:.1f} ps, {difference:+.1f} ps")
                failures += 1
            elif relative and difference > highest * value / 100.0:
                report.append(f"    note, not judged: {label} of {port} ({quantity} {edge}): table {expected:.1f} ps, "
                              f"block {value:.1f} ps, {difference:+.1f} ps, over {highest:.1f}% slower")
        if worst is None:
            report.append(f"    FAIL: no {label} figure measured")
            failures += 1
            continue
        report.append(f"    {label:<24}{count:>6}{worst[0]:>+19.2f} ps  {worst[1]}")

    # Every model must hold the arcs that the block shows, and nothing else
    for name in ("raw", "late", "early"):
        for key in sorted(models[name][0]):
            kind, port, clock, quantity, edge = key
            if kind == "slew":
                continue
            if kind == "output":
                quantity = "late"
            if (kind, port, clock, quantity, edge) not in seen:
                report.append(f"    FAIL: the {name} model has a {kind} arc {port} ({clock}, {quantity} {edge}) "
                              "that the block does not show")
                failures += 1
    if set(models["late"][0]) != set(models["early"][0]):
        report.append("    FAIL: the late and early models differ in their arcs")
        failures += 1

    # Hold each hand-off model to the block under the sign-off derates
    # An optimistic figure is one that lets the top pass what the block fails: a smaller setup or
    # hold requirement, an earlier latest or a later earliest output change, a narrower insertion.
    # The inputs are held at every transition measured, and an output's transition either way.
    limit = limits["check"]
    report.append(f"  Hand-off models against the block under the sign-off derates (5% OCV, 10% on the macros; "
                  f"limit: optimistic by at most {limit:.1f} ps):")
    report.append(f"    {'model':<7}{'figure':<24}{'items':>6}{'most optimistic':>17}{'most pessimistic':>18}  at")
    judged = [
        ("late", "input setup", "input", "setup", "setup", -1),
        ("late", "input hold", "input", "hold", "hold", -1),
        ("late", "clock-to-output, late", "output", "late", "late", -1),
        ("late", "output transition", "slew", "late", "late", 0),
        ("late", "clock insertion, min", "clock", "min", "min", 1),
        ("late", "clock insertion, max", "clock", "max", "max", -1),
        ("early", "input setup", "input", "setup", "setup", -1),
        ("early", "input hold", "input", "hold", "hold", -1),
        ("early", "clock-to-output, early", "output", "early", "early", 1),
        ("early", "output transition", "slew", "early", "early", 0),
        ("early", "clock insertion, min", "clock", "min", "min", 1),
        ("early", "clock insertion, max", "clock", "max", "max", -1),
    ]
    for name, label, kind, quantity, modelled, optimistic in judged:
        model_value = models[name][1]
        count = 0
        most_optimistic = most_pessimistic = None
        for (row_kind, port, clock, row_quantity, edge, condition), value in sorted(rows.items()):
            condition, _, point = condition.partition("/")
            if row_kind != kind or row_quantity != quantity or condition != "signoff":
                continue
            point = float(point) if point else None
            expected = model_value(kind, port, clock, modelled, edge, point)
            if expected is None:
                report.append(f"    FAIL: the {name} model has no {label} arc for {port} ({clock}, {edge})")
                failures += 1
                continue
            count += 1
            optimism = abs(expected - value) if optimistic == 0 else optimistic * (expected - value)
            unit = "ps" if kind == "input" else "fF"
            item = (optimism, expected - value, f"{port} {edge}" + (f" at {point:g} {unit}" if point is not None else ""))
            if most_optimistic is None or optimism > most_optimistic[0]:
                most_optimistic = item
            if most_pessimistic is None or optimism < most_pessimistic[0]:
                most_pessimistic = item
            if optimism > limit:
                report.append(f"    FAIL: {name} model, {label} of {item[2]}: model {expected:.1f} ps, "
                              f"block {value:.1f} ps, {'off' if optimistic == 0 else 'optimistic'} by {optimism:.1f} ps")
                failures += 1
        if count == 0:
            report.append(f"    FAIL: no {label} figure to hold the {name} model to")
            failures += 1
            continue
        report.append(f"    {name:<7}{label:<24}{count:>6}{most_optimistic[1]:>+14.2f} ps{most_pessimistic[1]:>+15.2f} ps"
                      f"  {most_optimistic[2]}; {most_pessimistic[2]}")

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


def main():
    parser = argparse.ArgumentParser(description="Compare the hand-off views with the routed block")
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE",
                        help="a late model to compare in place of VIEWS/hermon_ccp_CORNER.lib")
    parser.add_argument("--early", action="append", default=[], metavar="CORNER=FILE",
                        help="an early model to compare in place of VIEWS/hermon_ccp_CORNER_early.lib")
    parser.add_argument("--lef", help="abstract to compare in place of VIEWS/hermon_ccp.lef")
    parser.add_argument("--tech-lef", required=True, help="technology LEF of the cut stack")
    parser.add_argument("--check-limit", type=float, default=1.0, help="ps, setup, hold and insertion")
    parser.add_argument("--output-limit", type=float, default=5.0,
                        help="percent by which the model's clock-to-output may exceed the block's")
    parser.add_argument("--report", help="default: VIEWS/compare.txt")
    arguments = parser.parse_args()

    models = {corner: {"raw": os.path.join(arguments.views, "work", f"hermon_ccp_{corner}_nominal.lib"),
                       "late": os.path.join(arguments.views, f"hermon_ccp_{corner}.lib"),
                       "early": os.path.join(arguments.views, f"hermon_ccp_{corner}_early.lib")}
              for corner in arguments.corners}
    for name, items in (("late", arguments.liberty), ("early", arguments.early)):
        for item in items:
            corner, _, path = item.partition("=")
            models[corner][name] = path
    limits = {"check": arguments.check_limit, "output_pct": arguments.output_limit}
    report = ["Hand-off views against the routed block", ""]
    failures = 0
    for corner in arguments.corners:
        print(f"compare_views: corner {corner}", flush=True)
        failures += compare_corner(corner, models[corner],
                                   os.path.join(arguments.views, "work", f"ports_{corner}.tsv"), limits, report)
    print("compare_views: abstract", flush=True)
    failures += abstract_lef.check(arguments.lef or os.path.join(arguments.views, "hermon_ccp.lef"),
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

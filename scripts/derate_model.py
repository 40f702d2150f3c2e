#!/usr/bin/env python3
# Derated timing models of one corner

import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")


def read_ports(path):
    """Read the block's port timing under the sign-off derates: {(kind, port, clock, quantity, edge): ps},
    and each input's figures over the input transitions and each output's over the loads measured:
    {key: {ps or fF: ps}}."""
    rows = {}
    sweeps = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            kind, port, clock, quantity, edge, condition, value = line.rstrip("\n").split("\t")
            condition, _, point = condition.partition("/")
            if condition != "signoff":
                continue
            key = (kind, port, clock, quantity, edge)
            if point:
                sweeps.setdefault(key, {})[float(point)] = float(value)
            else:
                rows[key] = float(value)

    # Add the figure of the ideal edge to each input
    for key, sweep in sweeps.items():
        if key[0] == "input" and key in rows:
            sweep[0.0] = rows[key]
    return rows, sweeps


def indent(line):
    return line[:len(line) - len(line.lstrip())]


def derate(model_path, rows, sweeps, timing, library_name, comment):
    """Return the model's text with every arc replaced by the block's figures for 'late' or 'early' timing."""
    axes = {tuple(sorted(sweep)) for key, sweep in sweeps.items() if key[0] == "input"}
    if len(axes) != 1:
        return "", set(), [f"the inputs are measured over {len(axes)} different sets of transitions"]
    transitions = list(axes.pop())
    index = ", ".join(f"{value:.1f}" for value in transitions)
    lines = []
    pin = related = kind = table = None
    capacitance = 0.0
    used = set()
    failures = []
    with open(model_path) as handle:
        text = handle.read().splitlines()
    for line in text:
        stripped = line.strip()

        # Rename the library and say where it came from
        found = re.match(r"library \((\S+)\) \{", stripped)
        if found:
            line = line.replace(found.group(1), library_name)
        elif stripped.startswith("comment "):
            line = re.sub(r'"[^"]*"', f'"{comment}"', line)

        # Add the template of the setup tables
        if stripped == 'cell ("hermon_ccp") {':
            lines += ["  lu_table_template(input_transition) {",
                      "    variable_1 : constrained_pin_transition;",
                      f'    index_1("{index}");', "  }", ""]

        # Follow the pin, arc and table
        found = re.match(r'pin\("([^"]+)"\) \{', stripped)
        if found:
            pin, related, kind, capacitance = found.group(1), None, None, 0.0
        found = re.match(r"capacitance : (\S+);", stripped)
        if found and pin:
            capacitance = float(found.group(1))
        if stripped == "timing() {":
            related, kind = None, None
        found = re.match(r'related_pin : "([^"]+)";', stripped)
        if found:
            related = found.group(1)
        found = re.match(r"timing_type : (\S+);", stripped)
        if found:
            kind = found.group(1)
        found = re.match(r"(\w+)\((\w+)\) \{", stripped)
        if found and found.group(1) in TABLES:
            table = found.group(1)
            if kind == "setup_rising":
                line = line.replace("(scalar)", "(input_transition)")

        # Replace the values of each arc with the block's own
        found = re.match(r'values\("([^"]*)"\);', stripped)
        if not found:
            lines.append(line)
            continue
        edge = "rise" if "rise" in table else "fall"
        if kind in ("setup_rising", "hold_rising"):
            key = ("input", pin, related, kind.split("_")[0], edge)
            sweep = sweeps.get(key)
            if sweep is None or sorted(sweep) != transitions:
                failures.append(f"the block has no {kind.split('_')[0]} of {pin} ({edge}) at every transition")
                lines.append(line)
                continue

            # Give hold its largest requirement over the transitions, which is the ideal edge's
            # A timer reads a slower edge at the pin than the block sees behind a real driver, since
            # the model lumps the port wire into the pin capacitance.
            if kind == "hold_rising":
                line = line.replace(found.group(1), f"{max(sweep.values()):.5f}")
            else:
                lines.append(indent(line) + f'index_1("{index}");')
                line = line.replace(found.group(1), ",".join(f"{sweep[point]:.5f}" for point in transitions))
        elif kind == "rising_edge":

            # Write the block's arrival and transition at the pin over the loads measured
            # A timer reads the table at the external load plus the pin's capacitance, which is
            # the port net's own, so each load is moved by it. The driver's table that
            # write_timing_model gives leaves out the port wire between the last cell and the pin.
            quantity = "output" if table.startswith("cell_") else "slew"
            key = (quantity, pin, related, timing, edge)
            sweep = sweeps.get(key)
            found_index = re.match(r'index_1\("([^"]*)"\);', lines[-1].strip())
            if sweep is None or len(sweep) < 2 or not found_index:
                failures.append(f"the block has no {quantity} of {pin} ({edge}) over its load")
                lines.append(line)
                continue
            loads = sorted(sweep)

            # Check that the figures grow with the load and hold the one at the constraints' load
            # A load set on stale parasitics gives the same arrival at every load.
            load = rows.get(("load", pin, related, "capacitance", "-"))
            if any(sweep[low] >= sweep[high] for low, high in zip(loads, loads[1:])):
                failures.append(f"the {quantity} of {pin} ({edge}) does not grow with the load: "
                                + ", ".join(f"{sweep[point]:.1f} ps at {point:g} fF" for point in loads))
            if key not in rows or load not in sweep or abs(sweep[load] - rows[key]) > 0.01:
                failures.append(f"the {quantity} of {pin} ({edge}) over its load does not hold the "
                                f"figure at the constraints' load")
            lines[-1] = indent(lines[-1]) + 'index_1("' + ", ".join(
                f"{load + capacitance:.5f}" for load in loads) + '");'
            line = line.replace(found.group(1), ",".join(f"{sweep[load]:.5f}" for load in loads))
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            key = ("clock", pin, pin, kind.split("_")[0], edge)
            if key not in rows:
                failures.append(f"the block has no figure for {' '.join(key)}")
                lines.append(line)
                continue
            line = line.replace(found.group(1), f"{rows[key]:.5f}")
        else:
            failures.append(f"arc {kind} of {pin} is not one that the block measures")
            lines.append(line)
            continue
        used.add(key)
        lines.append(line)
    return "\n".join(lines) + "\n", used, failures


def main():
    parser = argparse.ArgumentParser(description="Write the late and early models of a corner under the sign-off derates")
    parser.add_argument("--model", required=True, help="model that write_timing_model wrote, without derates")
    parser.add_argument("--ports", required=True, help="the block's port timing of the corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--late", required=True)
    parser.add_argument("--early", required=True)
    arguments = parser.parse_args()

    # Write each library from the same arcs
    rows, sweeps = read_ports(arguments.ports)
    failures = []
    written = {}
    for timing, path, suffix in (("late", arguments.late, ""), ("early", arguments.early, "_early")):
        comment = (f"{timing} arcs at {arguments.corner} under the sign-off derates; generated by "
                   f"scripts/derate_model.py from the table of write_timing_model and the block's port timing")
        text, used, problems = derate(arguments.model, rows, sweeps, timing,
                                      f"hermon_ccp_{arguments.corner}{suffix}", comment)
        failures += [f"{timing}: {problem}" for problem in problems]
        written[timing] = used
        with open(path, "w") as handle:
            handle.write(text)
        print(f"derate_model {arguments.corner}: {len(used)} tables of {timing} timing written to {path}", flush=True)

    # Every checked input and every output must be modelled
    for kind, quantities in (("input", ("setup", "hold")), ("output", ("late", "early")), ("slew", ("late", "early"))):
        for key in rows:
            if key[0] == kind and key[3] in quantities:
                timing = "late" if kind == "input" else key[3]
                if key not in written[timing]:
                    failures.append(f"the model has no arc for {' '.join(key)}")
    for failure in failures:
        print(f"derate_model {arguments.corner}: FAIL, {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

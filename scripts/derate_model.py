#!/usr/bin/env python3
# Derated timing models of one corner

import argparse
import re
import sys

# Derate on an output table's change over the load, that of the driving cell
SLOPE = {"late": 1.05, "early": 0.95}

TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint", "rise_transition", "fall_transition")


def read_ports(path):
    """Read the block's port timing under the sign-off derates: {(kind, port, clock, quantity, edge): ps}."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            kind, port, clock, quantity, edge, condition, value = line.rstrip("\n").split("\t")
            if condition == "signoff":
                rows[(kind, port, clock, quantity, edge)] = float(value)
    return rows


def interpolate(axis, values, load):
    low = 0 if load <= axis[0] else len(axis) - 2 if load >= axis[-1] else \
        max(index for index in range(len(axis) - 1) if axis[index] <= load)
    fraction = (load - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def derate(model_path, rows, timing, library_name, comment):
    """Return the model's text with every arc moved to the block's figure for 'late' or 'early' timing."""
    lines = []
    pin = related = kind = table = None
    axis = None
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
            table, axis = found.group(1), None
        found = re.match(r'index_1\("([^"]*)"\);', stripped)
        if found:
            axis = [float(number) for number in found.group(1).split(",")]

        # Replace the values of each arc that the block measures
        found = re.match(r'values\("([^"]*)"\);', stripped)
        if found and table not in ("rise_transition", "fall_transition"):
            values = [float(number) for number in found.group(1).split(",")]
            edge = "rise" if "rise" in table else "fall"
            if kind in ("setup_rising", "hold_rising"):
                key = ("input", pin, related, kind.split("_")[0], edge)
                shift = None
            elif kind == "rising_edge":
                key = ("output", pin, related, timing, edge)
                load = rows.get(("load", pin, related, "capacitance", "-"))
                if load is None or axis is None:
                    failures.append(f"no load or index for output {pin}")
                    lines.append(line)
                    continue
                shift = interpolate(axis, values, load + capacitance)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                key = ("clock", pin, pin, kind.split("_")[0], edge)
                shift = None
            else:
                failures.append(f"arc {kind} of {pin} is not one that the block measures")
                lines.append(line)
                continue
            if key not in rows:
                failures.append(f"the block has no figure for {' '.join(map(str, key))}")
                lines.append(line)
                continue
            used.add(key)
            target = rows[key]
            if shift is None:
                values = [target]
            else:
                values = [target + SLOPE[timing] * (value - shift) for value in values]
            line = line.replace(found.group(1), ",".join(f"{value:.5f}" for value in values))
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
    rows = read_ports(arguments.ports)
    failures = []
    written = {}
    for timing, path, suffix in (("late", arguments.late, ""), ("early", arguments.early, "_early")):
        comment = (f"{timing} arcs at {arguments.corner} under the sign-off derates; generated by "
                   f"scripts/derate_model.py from the table of write_timing_model")
        text, used, problems = derate(arguments.model, rows, timing, f"hermon_ccp_{arguments.corner}{suffix}", comment)
        failures += [f"{timing}: {problem}" for problem in problems]
        written[timing] = used
        with open(path, "w") as handle:
            handle.write(text)
        print(f"derate_model {arguments.corner}: {len(used)} arcs of {timing} timing written to {path}", flush=True)

    # Every checked input and every output must be modelled
    for kind, quantities in (("input", ("setup", "hold")), ("output", ("late", "early"))):
        for key in rows:
            if key[0] == kind and key[3] in quantities:
                timing = key[3] if kind == "output" else "late"
                if key not in written[timing]:
                    failures.append(f"the model has no arc for {' '.join(key)}")
    for failure in failures:
        print(f"derate_model {arguments.corner}: FAIL, {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

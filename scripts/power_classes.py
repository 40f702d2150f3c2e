#!/usr/bin/env python3
"""Workload power by cell class"""

# Reads sign-off's power of each instance (power/instances.tsv) and the clock network's cells with
# their stages (tree_cells_CORNER.tsv of scripts/tree_stages.tcl), puts every instance in one class
# and prints each class's cells and power. Fails when a file is missing or unreadable, or when the
# classes do not add up to the instances' total.

import argparse
import re
import sys

CLASSES = [
    "clock tree cells",
    "balancing buffers",
    "clock gates",
    "hold buffers",
    "registers",
    "spares",
    "the rest",
    "macros",
]


def fail(text):
    print("power_classes: FAIL, %s" % text)
    sys.exit(1)


def read_clock_cells(path):
    cells = {}
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3:
                    fail("%s: line '%s' has %d fields" % (path, line.strip(), len(fields)))
                cells[fields[0].replace("\\", "")] = fields[2]
    except OSError as error:
        fail(str(error))
    if not cells:
        fail("no clock cells in %s" % path)
    return cells


def classify(name, cell, clock_cells):
    # Macros, spares and hold buffers by name, before the clock network
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if name.startswith("spare_"):
        return "spares"
    if re.match(r"(hold\d+|eco_hold_\d+|mend_hold_\d+)$", name):
        return "hold buffers"
    stage = clock_cells.get(name)
    if stage is not None:
        if stage == "balance":
            return "balancing buffers"
        if cell.startswith("ICG"):
            return "clock gates"
        return "clock tree cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("DFF", "SDF")):
        return "registers"
    return "the rest"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--clock-cells", required=True, help="tree_cells_CORNER.tsv of scripts/tree_stages.tcl")
    parser.add_argument("--label", default="", help="the run's name for the table's title")
    arguments = parser.parse_args()

    clock_cells = read_clock_cells(arguments.clock_cells)
    totals = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    grand = 0.0
    try:
        with open(arguments.instances) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
                fail("%s: unexpected header %s" % (arguments.instances, header))
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    fail("%s line %d has %d fields" % (arguments.instances, number, len(fields)))
                name = fields[0].replace("\\", "")
                try:
                    values = [float(value) for value in fields[2:]]
                except ValueError:
                    fail("%s line %d: unreadable power" % (arguments.instances, number))
                entry = totals[classify(name, fields[1], clock_cells)]
                entry[0] += 1
                for index in range(4):
                    entry[index + 1] += values[index]
                grand += values[3]
    except OSError as error:
        fail(str(error))

    # Print the table in mW
    summed = sum(entry[4] for entry in totals.values())
    if grand <= 0 or abs(summed - grand) > 1e-9 * max(1.0, grand):
        fail("classes add up to %.6f W against %.6f W" % (summed, grand))
    print("Workload power by cell class%s (mW)" % (", " + arguments.label if arguments.label else ""))
    print("%-20s %7s %9s %9s %9s %9s" % ("class", "cells", "internal", "switching", "leakage", "total"))
    logic = 0.0
    for name in CLASSES:
        cells, internal, switching, leakage, total = totals[name]
        print("%-20s %7d %9.3f %9.3f %9.3f %9.3f" % (name, cells, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3))
        if name != "macros":
            logic += total
    print("%-20s %7s %9s %9s %9s %9.3f" % ("logic (all but macros)", "", "", "", "", logic * 1e3))
    print("%-20s %7d %9s %9s %9s %9.3f" % ("all", sum(entry[0] for entry in totals.values()), "", "", "", grand * 1e3))


if __name__ == "__main__":
    main()

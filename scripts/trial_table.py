#!/usr/bin/env python3
"""Failing setup endpoints grouped by unit and by cause."""

import argparse
import collections
import json
import re
import sys

MACROS = ("fakeram_256x64", "fakeregfile_64x64")
REPEATER = re.compile(r"^(BUF|INV|HB)")

# A path whose wires and repeaters take this share of its data delay is a wire path
WIRE_SHARE = 0.40


def unit_of(pin):
    if "/" not in pin:
        return "ports"
    instance = pin.rsplit("/", 1)[0]
    if "." in instance:
        return instance.split(".", 1)[0]
    return "hermon_ccp"


def analyse(check, ideal):
    points = check["source_path"]
    start = check["startpoint"]
    end = check["endpoint"]
    port_start = "/" not in start

    # Read the clock arrivals; ideal clocks arrive at 0
    launch = capture = 0.0
    if not ideal and check.get("source_clock_path"):
        launch = check["source_clock_path"][-1]["arrival"]
    if not ideal and check.get("target_clock_path"):
        capture = check["target_clock_path"][-1]["arrival"]
    skew = launch - capture - check["crpr"] if not port_start else 0.0

    # Split the data delay into cell arcs and wires
    cell = wire = repeater = 0.0
    levels = 0
    cells = []
    for previous, point in zip(points, points[1:]):
        step = point["arrival"] - previous["arrival"]
        if point.get("instance") and point.get("instance") == previous.get("instance"):
            cell += step
            levels += 1
            cells.append(point["cell"])
            if REPEATER.match(point["cell"]):
                repeater += step
        else:
            wire += step
    data = check["data_arrival_time"] - launch
    on_macro = any(point.get("cell", "") in MACROS for point in points)
    slack = check["slack"]

    # Name the cause, first match wins
    if port_start or "/" not in end:
        cause = "port budget"
    elif on_macro:
        cause = "macro access"
    elif skew > 0 and slack + skew >= 0:
        cause = "clock skew"
    elif data > 0 and (wire + repeater) / data >= WIRE_SHARE:
        cause = "wire"
    else:
        cause = "logic depth"
    return {
        "start": start, "end": end, "slack": slack, "unit": unit_of(end if "/" in end else start),
        "cause": cause, "launch": launch, "capture": capture, "skew": skew, "data": data,
        "cell": cell, "wire": wire, "repeater": repeater, "levels": levels, "cells": cells,
    }


def ps(seconds):
    return f"{seconds * 1e12:.1f}"


def describe(path):
    return (f"{path['start']} -> {path['end']}: slack {ps(path['slack'])} ps, data {ps(path['data'])} ps "
            f"(cells {ps(path['cell'])}, wires {ps(path['wire'])}, repeaters {ps(path['repeater'])}, "
            f"{path['levels']} cells), launch clock {ps(path['launch'])}, "
            f"capture clock {ps(path['capture'])}, adverse skew after CRPR {ps(path['skew'])} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="report_checks JSON of the failing endpoints")
    parser.add_argument("--watched", help="report_checks JSON of the watched groups")
    parser.add_argument("--ideal", action="store_true", help="the paths were timed with ideal clocks")
    parser.add_argument("--worst", type=int, default=2, help="paths printed for each group")
    args = parser.parse_args()

    # Read the paths
    try:
        with open(args.paths) as handle:
            checks = json.load(handle)["checks"]
    except (OSError, ValueError, KeyError) as error:
        print(f"trial table: FAIL, cannot read {args.paths}: {error}")
        return 1
    paths = [analyse(check, args.ideal) for check in checks if check.get("path_type") == "max"]
    print(f"trial table: {len(paths)} failing endpoints read from {args.paths}")

    # Group by unit and cause
    groups = collections.defaultdict(list)
    for path in paths:
        groups[(path["unit"], path["cause"])].append(path)
    print()
    print(f"{'unit':<12} {'cause':<13} {'count':>6} {'worst ps':>9} {'total ps':>10} {'worst adverse skew ps':>22}")
    for key in sorted(groups, key=lambda key: min(path["slack"] for path in groups[key])):
        members = groups[key]
        worst = min(members, key=lambda path: path["slack"])
        total = sum(path["slack"] for path in members)
        print(f"{key[0]:<12} {key[1]:<13} {len(members):>6} {ps(worst['slack']):>9} {ps(total):>10} "
              f"{ps(max(path['skew'] for path in members)):>22}")
    for cause in ("port budget", "macro access", "clock skew", "wire", "logic depth"):
        members = [path for path in paths if path["cause"] == cause]
        if members:
            print(f"{'all':<12} {cause:<13} {len(members):>6} {ps(min(p['slack'] for p in members)):>9} "
                  f"{ps(sum(p['slack'] for p in members)):>10}")
    print(f"{'all':<12} {'all':<13} {len(paths):>6} "
          f"{ps(min((p['slack'] for p in paths), default=0.0)):>9} {ps(sum(p['slack'] for p in paths)):>10}")

    # Group by start and end register, bits and flip-flop types left out
    def register(pin):
        return re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*", "", pin.split("/")[0]))

    pairs = collections.defaultdict(list)
    for path in paths:
        pairs[(register(path["start"]), register(path["end"]))].append(path)
    print()
    print(f"{'count':>6} {'worst ps':>9}  start -> end")
    for key in sorted(pairs, key=lambda key: min(path["slack"] for path in pairs[key])):
        print(f"{len(pairs[key]):>6} {ps(min(path['slack'] for path in pairs[key])):>9}  {key[0]} -> {key[1]}")

    # Print the worst paths of each group
    print()
    for key in sorted(groups, key=lambda key: min(path["slack"] for path in groups[key])):
        print(f"{key[0]}, {key[1]}:")
        for path in sorted(groups[key], key=lambda path: path["slack"])[:args.worst]:
            print(f"  {describe(path)}")

    # Print the watched groups
    if args.watched:
        try:
            with open(args.watched) as handle:
                watched = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"trial table: FAIL, cannot read {args.watched}: {error}")
            return 1
        print()
        for name, report in watched.items():
            checks = report.get("checks", [])
            if not checks:
                print(f"trial table: FAIL, watched group {name} has no path")
                return 1
            path = analyse(checks[0], args.ideal)
            print(f"watched {name} ({path['cause']}): {describe(path)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

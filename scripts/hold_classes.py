#!/usr/bin/env python3
"""Hold buffer class tables."""

import argparse
import re
import statistics
import textwrap
from collections import defaultdict
from pathlib import Path

TREE_WIRES = {"placement": "placement estimates, clock wires on M5", "global": "estimates on global routes"}

CLASSES = [
    ("scan_shift", "scan shift into SI"),
    ("input_port", "input ports"),
    ("macro_output", "macro outputs"),
    ("inside_group", "inside a group"),
    ("across_groups", "across groups"),
    ("gated_free", "gated and free-running"),
    ("output_port", "output ports"),
    ("scan_enable", "scan enable, untimed"),
    ("untimed", "untimed endpoints"),
    ("no_endpoint", "no endpoint"),
]
LABELS = dict(CLASSES)


def read_table(path):
    rows = []
    header = None
    for line in path.read_text().splitlines():
        if line.startswith("# reference"):
            continue
        fields = line.split("\t")
        if line.startswith("#"):
            header = [fields[0].lstrip("# ")] + fields[1:]
            continue
        rows.append(dict(zip(header, fields)))
    return rows


def read_references(path):
    references = {}
    for line in path.read_text().splitlines():
        if line.startswith("# reference"):
            _, clock, pin = line.split("\t")
            references[clock] = pin
    return references


def number(text):
    return None if text in ("-", "", None) else float(text)


def spread(values, digits=1):
    """Minimum and median, or dashes."""
    values = [value for value in values if value is not None]
    if not values:
        return "-", "-"
    return f"{min(values):.{digits}f}", f"{statistics.median(values):.{digits}f}"


def mean_min_max(values):
    values = [value for value in values if value is not None]
    if not values:
        return "-", "-", "-"
    return f"{statistics.mean(values):+.1f}", f"{min(values):+.1f}", f"{max(values):+.1f}"


def table(headings, rows):
    """Plain-text table with right-aligned columns after the first."""
    widths = [len(heading) for heading in headings]
    for row in rows:
        widths = [max(width, len(str(cell))) for width, cell in zip(widths, row)]
    lines = []
    for index, row in enumerate([headings] + rows):
        cells = [str(cell).ljust(widths[0]) if position == 0 else str(cell).rjust(widths[position])
                 for position, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines)


def logged_count(log, pattern):
    if not log.exists():
        return "-"
    counts = re.findall(pattern, log.read_text())
    return " + ".join(counts) if counts else "none"


def relation(row):
    """Launch and capture of an endpoint's worst path, by kind of clock group."""
    if row["start"] and "/" not in row["start"]:
        return f"port {row['start'].split('[')[0]} -> {row['capture_kind']}"
    same = "same group" if row["launch_group"] == row["capture_group"] else "other group"
    return f"{row['launch_kind']} -> {row['capture_kind']}, {same}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="the run's build folder")
    parser.add_argument("--out", required=True, type=Path, help="the folder of hold_classes.tcl's tables")
    parser.add_argument("--tree-wires", choices=["placement", "global"], default="placement",
                        help="the tree stage's wires, as HOLD_TREE_WIRES told hold_classes.tcl")
    arguments = parser.parse_args()
    out = arguments.out
    logs = arguments.run / "flow/logs/asap7/hermon_ccp/base"

    # Read the tables of both stages
    print("hold_classes: reading", out)
    stages = read_table(out / "stages.tsv")
    buffers = read_table(out / "buffers.tsv")
    endpoints = read_table(out / "endpoints_final.tsv")
    tree_endpoints = {row["endpoint"]: row for row in read_table(out / "endpoints_tree.tsv")}
    arrivals = {stage: {row["pin"]: row for row in read_table(out / f"arrivals_{stage}.tsv")}
                for stage in ("tree", "final")}
    references = {stage: read_references(out / f"arrivals_{stage}.tsv") for stage in ("tree", "final")}
    missing = [row["endpoint"] for row in endpoints if row["endpoint"] not in tree_endpoints]
    if missing:
        raise SystemExit(f"hold_classes: the tree stage's table lacks {len(missing)} of the final stage's "
                         f"endpoints (first {missing[0]}); run the tree stage after the final stage")
    report = []

    def skew(stage, row, corner):
        """Capture less launch clock arrival of an endpoint's worst FF path."""
        launch = row["launch"]
        if "/" not in row["start"]:
            launch = references[stage].get("clk_ring" if row["launch_kind"] == "ring" else "clk_core", launch)
        launch_row = arrivals[stage].get(launch)
        capture_row = arrivals[stage].get(row["capture"])
        if launch_row is None or capture_row is None:
            return None
        return number(capture_row[f"{corner}_ps"]) - number(launch_row[f"{corner}_ps"])

    # Count the buffers of each database
    counts = defaultdict(dict)
    for row in stages:
        counts[row["database"]][row["name"]] = row["count"]
    rows = [[database] + [counts[database][name] for name in ("holdN", "eco_hold_N", "mend_hold_N")]
            for database in counts]
    origins = defaultdict(int)
    for row in buffers:
        origins[row["origin"]] += 1
    report.append("Hold buffers by database (instances named hold<N>, eco_hold_<N>, mend_hold_<N>)\n")
    report.append(table(["database", "hold<N>", "eco_hold_<N>", "mend_hold_<N>"], rows))
    report.append("")
    report.append(table(["origin in the final database", "buffers", "stage log (RSZ-0032)"], [
        ["tree stage's repair (hold<N> in 4_cts.odb)", origins["tree"],
         logged_count(logs / "4_1_cts.log", r"Inserted (\d+) hold buffers")],
        ["timing ECO's repair (hold<N> new in 5_4_eco.odb)", origins["eco"],
         logged_count(logs / "5_4_eco.log", r"Inserted (\d+) hold buffers")],
        ["hold mend (mend_hold_<N>)", origins["mend"], "-"],
        ["all", len(buffers), ""]]))

    # Summarize each class of endpoint and buffer
    by_class = defaultdict(list)
    for row in endpoints:
        by_class[row["class"]].append(row)
    buffer_classes = defaultdict(lambda: defaultdict(int))
    off_path = defaultdict(int)
    for row in buffers:
        buffer_classes[row["class"]][row["origin"]] += 1
        off_path[row["class"]] += row["on_worst_path"] == "0"
    rows = []
    needed_all = set()
    for name, label in CLASSES:
        members = by_class.get(name, [])
        if not members and not buffer_classes.get(name):
            continue
        short = [row for row in members if number(row["slack_fast"]) is not None and (
            number(row["slack_fast"]) - number(row["hold_delay_fast"]) < 0
            or number(row["slack_slow"]) - number(row["hold_delay_slow"]) < 0)]
        needed = {buffer for row in short for column in ("path_buffers_fast", "path_buffers_slow")
                  for buffer in row[column].split(",") if buffer != "-"}
        needed_all |= needed
        fast = [number(row["slack_fast"]) for row in members]
        slow = [number(row["slack_slow"]) for row in members]
        fast_without = [number(row["slack_fast"]) - number(row["hold_delay_fast"])
                        for row in members if number(row["slack_fast"]) is not None]
        slow_without = [number(row["slack_slow"]) - number(row["hold_delay_slow"])
                        for row in members if number(row["slack_slow"]) is not None]
        on_path = [number(row["hold_buffers_fast"]) for row in members]
        on_path = [count for count in on_path if count is not None]
        classes = buffer_classes.get(name, {})
        rows.append([label, sum(classes.values()), classes.get("tree", 0), classes.get("eco", 0),
                     off_path.get(name, 0), len(members), *spread(fast), *spread(slow), *spread(fast_without),
                     *spread(slow_without),
                     f"{statistics.mean(on_path):.1f}/{max(on_path):.0f}" if on_path else "-",
                     len(short), len(needed)])
    rows.append(["all", len(buffers), origins["tree"], origins["eco"], sum(off_path.values()), len(endpoints),
                 *spread([number(row["slack_fast"]) for row in endpoints]),
                 *spread([number(row["slack_slow"]) for row in endpoints]), "", "", "", "", "",
                 sum(row[-2] for row in rows), len(needed_all)])
    report.append("\nHold buffers and endpoints by path class (routed, sign-off extraction; slack in ps)\n")
    report.append(table(["class", "buffers", "tree", "ECO", "off path", "endpoints", "FF min", "FF median",
                         "SS min", "SS median", "FF w/o min", "FF w/o median", "SS w/o min", "SS w/o median",
                         "on path mean/max", "short w/o", "their buffers"], rows))
    report.append("""
A buffer takes the class of the worst endpoint that it feeds, and an endpoint the class of its worst
hold path at FF. "off path" counts the buffers that lie on none of their endpoints' worst FF paths.
"w/o" is an estimate: the slack less the delay of the hold buffers on that corner's worst path (each
buffer's cell and output wire), with every other delay kept, so it ignores the slew and load changes
that taking the buffers out would bring. "on path" counts the hold buffers on the worst FF path.
"short w/o" counts the endpoints whose estimate is negative at FF or SS, and "their buffers" the hold
buffers on those endpoints' worst FF and SS paths (a buffer on paths of two classes counts in both,
once in "all"). "tree" and "ECO" split the buffers by the stage that inserted them.""")
    report.append("\n" + textwrap.fill(
        f"By this estimate {len(buffers) - len(needed_all)} of the {len(buffers)} buffers lie on no worst "
        "path that would fail hold without its buffers. The estimate errs both ways: a path that needs "
        "only part of its chain counts the whole chain as needed, and a buffer off the worst paths may "
        "hold up the next path to the same endpoint.", width=100))

    # Break each class down by the kinds of its clock groups
    relations = defaultdict(list)
    for row in endpoints:
        if number(row["slack_fast"]) is not None:
            relations[(row["class"], relation(row))].append(row)
    rows = []
    for (name, kinds), members in sorted(relations.items(),
                                         key=lambda item: ([key for key, _ in CLASSES].index(item[0][0]),
                                                           -len(item[1]))):
        fast = [number(row["slack_fast"]) for row in members]
        without = [number(row["slack_fast"]) - number(row["hold_delay_fast"]) for row in members]
        skews = [value for value in (skew("final", row, "fast") for row in members) if value is not None]
        rows.append([LABELS[name], kinds, len(members), *spread(fast), *spread(without),
                     f"{statistics.mean(skews):+.1f}" if skews else "-"])
    report.append("\nEndpoints by launch and capture group (worst FF path; gated: under a clock gate clone, "
                  "free: under clk_free_*, macro: under clkbuf_macro_*, ring: clk_ring)\n")
    report.append(table(["class", "launch -> capture", "endpoints", "FF min", "FF median", "FF w/o min",
                         "FF w/o median", "FF skew"], rows))
    report.append("""
A port's launch is the reference register that the constraints count its delay from. "FF skew" is
the mean capture less launch clock arrival (sign-off's measure, without derates) at FF.""")

    # Compare each clock group's arrivals at the tree stage and on the routed layout
    hold_captures = defaultdict(int)
    for row in endpoints:
        if row.get("capture_group") not in (None, "-"):
            hold_captures[row["capture_group"]] += 1
    groups = defaultdict(list)
    inputs = {}
    for pin, routed in arrivals["final"].items():
        tree = arrivals["tree"].get(pin)
        if routed["clock"] != "clk_core" or tree is None:
            continue
        if routed["sink"] == "group_input":
            inputs[routed["group"]] = (tree, routed)
        else:
            groups[(routed["group"], routed["kind"])].append((tree, routed))
    rows = []
    overall = []
    for (group, kind), pairs in sorted(groups.items(), key=lambda item: (item[0][1], item[0][0])):
        slow = [number(routed["slow_ps"]) - number(tree["slow_ps"]) for tree, routed in pairs]
        fast = [number(routed["fast_ps"]) - number(tree["fast_ps"]) for tree, routed in pairs]
        overall.extend(zip(slow, fast))
        entry = inputs.get(group)
        trunk = [f"{number(entry[1][corner]) - number(entry[0][corner]):+.1f}" if entry else "-"
                 for corner in ("slow_ps", "fast_ps")]
        rows.append([group, kind, len(pairs), hold_captures.get(group, 0),
                     f"{statistics.mean(number(tree['slow_ps']) for tree, _ in pairs):.1f}",
                     f"{statistics.mean(number(routed['slow_ps']) for _, routed in pairs):.1f}",
                     trunk[0], *mean_min_max(slow), trunk[1], *mean_min_max(fast)])
    trunk = [[number(routed[corner]) - number(tree[corner]) for tree, routed in inputs.values()]
             for corner in ("slow_ps", "fast_ps")]
    rows.append(["all clk_core sinks", "", len(overall), sum(hold_captures.values()), "", "",
                 mean_min_max(trunk[0])[0], *mean_min_max([slow for slow, _ in overall]),
                 mean_min_max(trunk[1])[0], *mean_min_max([fast for _, fast in overall])])
    report.append("\nClock arrival of clk_core's register and macro clock pins: routed (sign-off extraction) "
                  "less tree stage (%s), ps\n" % TREE_WIRES[arguments.tree_wires])
    report.append(table(["group", "kind", "pins", "hold ends", "tree SS", "routed SS", "SS input", "SS mean",
                         "SS min", "SS max", "FF input", "FF mean", "FF min", "FF max"], rows))
    report.append("""
The arrival is sign-off's measure, the mean of the early and late rising arrival at each pin. "tree
SS" and "routed SS" are the group's mean arrivals; "input" is the change at the group's input (a clock
gate clone's CLK, or the A of its clk_free_* or clkbuf_macro_* buffer), so the trunk's share of the
change, and the columns after it are the change at the group's pins. "hold ends" counts the endpoints
behind hold buffers that the group captures.""")

    # Show what the arrival gap does to each class's hold
    rows = []
    for name, label in CLASSES:
        members = [row for row in by_class.get(name, []) if number(row["slack_fast"]) is not None]
        if not members:
            continue
        changes = {}
        for corner in ("fast", "slow"):
            values = []
            for row in members:
                routed = skew("final", row, corner)
                tree = skew("tree", row, corner)
                values.append(None if routed is None or tree is None else routed - tree)
            changes[corner] = values
        tree_fast = [number(tree_endpoints[row["endpoint"]]["slack_fast"])
                     for row in members if row["endpoint"] in tree_endpoints]
        rows.append([label, len(members), *mean_min_max(changes["fast"]), *mean_min_max(changes["slow"]),
                     spread(tree_fast)[1], spread([number(row["slack_fast"]) for row in members])[1]])
    report.append("\nChange of capture less launch arrival on each endpoint's worst FF path, routed less "
                  "tree stage (ps; positive takes that much from hold)\n")
    report.append(table(["class", "endpoints", "FF mean", "FF min", "FF max", "SS mean", "SS min", "SS max",
                         "tree FF median slack", "routed FF median slack"], rows))
    report.append("""
The tree-stage slack is the worst hold path to the same endpoint on 4_cts.odb with placement
estimates, with only the tree stage's hold buffers in place. The change of capture less launch leaves
out the 5% derate on the branches that the two pins do not share, and for ports the launch is each
stage's own reference register.""")

    # Write the summary
    text = "\n".join(report) + "\n"
    heading = f"Hold buffers by path class, run folder {arguments.run}\n\n"
    (out / "hold_classes.txt").write_text(heading + text)
    print(f"hold_classes: summary written to {out / 'hold_classes.txt'}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Movement of the block's port timing between two releases' views"""

# Reads the port tables (work/ports_CORNER.tsv) that the views of two releases measured under the
# sign-off derates, matches their rows, and prints for each corner, kind and quantity the number of
# rows, the largest change and where it is. Fails when a row of the earlier table is missing from the
# later one, or a table is missing or unreadable. Rows in the later table only (release 2.2's outputs
# timed at several loads) are counted and not compared.

import argparse
import sys


def read_table(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise SystemExit("compare_releases: FAIL, %s line %d has %d fields" % (path, number, len(fields)))
            kind, port, clock, quantity, edge, condition, value = fields
            rows[(kind, port, clock, quantity, edge, condition)] = float(value)
    if not rows:
        raise SystemExit("compare_releases: FAIL, no rows in %s" % path)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="the earlier release's views folder")
    parser.add_argument("--new", required=True, help="the later release's views folder")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    arguments = parser.parse_args()

    failed = False
    print("%-6s %-9s %-12s %6s %12s  %s" % ("corner", "kind", "quantity", "rows", "largest (ps)", "at"))
    for corner in arguments.corners:
        old = read_table("%s/work/ports_%s.tsv" % (arguments.old, corner))
        new = read_table("%s/work/ports_%s.tsv" % (arguments.new, corner))
        missing = set(old) - set(new)
        added = set(new) - set(old)
        if missing:
            failed = True
            print("%-6s FAIL, %d rows of the earlier table missing from the later, for example %s" % (corner, len(missing), sorted(missing)[0]))
        if added:
            print("%-6s note, %d rows in the later table only, not compared, for example %s" % (corner, len(added), sorted(added)[0]))
        groups = {}
        for key in sorted(set(old) & set(new)):
            change = new[key] - old[key]
            group = groups.setdefault((key[0], key[3]), [0, 0.0, None])
            group[0] += 1
            if group[2] is None or abs(change) > abs(group[1]):
                group[1] = change
                group[2] = key
        for (kind, quantity), (count, change, key) in sorted(groups.items()):
            where = "%s %s %s %s" % (key[1], key[4], key[2], key[5])
            print("%-6s %-9s %-12s %6d %+12.3f  %s" % (corner, kind, quantity, count, change, where))
    print("compare_releases: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

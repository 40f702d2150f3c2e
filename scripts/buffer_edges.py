"""Rise and fall delays of the trunk's buffer from the kit's tables."""

import argparse
import bisect
import gzip
import re
from pathlib import Path


def read_table(body, kind):
    """Return the index lists and values of one delay table of a cell."""
    match = re.search(kind + r'\s*\(\w+\)\s*\{\s*index_1\s*\("([^"]+)"\);\s*index_2\s*\("([^"]+)"\);\s*values\s*\(([^;]+)\);', body)
    if match is None:
        raise SystemExit(f"buffer edges: FAIL, no {kind} table")
    slews = [float(value) for value in match.group(1).split(',')]
    loads = [float(value) for value in match.group(2).split(',')]
    rows = [[float(value) for value in row.split(',')] for row in re.findall(r'"([^"]+)"', match.group(3))]
    return slews, loads, rows


def interpolate(table, slew, load):
    """Interpolate a table bilinearly, as the timer does inside its range."""
    slews, loads, rows = table
    row = min(max(bisect.bisect(slews, slew) - 1, 0), len(slews) - 2)
    column = min(max(bisect.bisect(loads, load) - 1, 0), len(loads) - 2)
    x = (slew - slews[row]) / (slews[row + 1] - slews[row])
    y = (load - loads[column]) / (loads[column + 1] - loads[column])
    return (rows[row][column] * (1 - x) * (1 - y) + rows[row + 1][column] * x * (1 - y)
            + rows[row][column + 1] * (1 - x) * y + rows[row + 1][column + 1] * x * y)


def cell_body(library, cell):
    """Return the text of one cell of a gzipped Liberty file."""
    text = gzip.open(library, 'rt').read()
    start = text.find(f'cell ({cell})')
    if start < 0:
        raise SystemExit(f"buffer edges: FAIL, {cell} not in {library}")
    end = text.find('\n  cell (', start + 1)
    return text[start:end if end > 0 else len(text)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--lib-dir', required=True, help="the platform's NLDM folder")
    parser.add_argument('--slew', type=float, default=35.0, help='input slew, ps')
    parser.add_argument('--loads', type=float, nargs='+', default=[15.0, 30.0], help='loads, fF')
    arguments = parser.parse_args()

    # Print each corner's and flavour's rise, fall and their difference
    for corner in ('SS', 'TT', 'FF'):
        for flavour, suffix in (('LVT', 'L'), ('SLVT', 'SL')):
            library = Path(arguments.lib_dir) / f'asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz'
            body = cell_body(library, f'BUFx24_ASAP7_75t_{suffix}')
            rise = read_table(body, 'cell_rise')
            fall = read_table(body, 'cell_fall')
            for load in arguments.loads:
                rise_delay = interpolate(rise, arguments.slew, load)
                fall_delay = interpolate(fall, arguments.slew, load)
                print(f"buffer edges: {corner} BUFx24 {flavour:4s} slew {arguments.slew:.0f} ps load {load:4.1f} fF: "
                      f"rise {rise_delay:6.2f} fall {fall_delay:6.2f} ps, fall less rise {fall_delay - rise_delay:+5.2f} ps")


if __name__ == '__main__':
    main()

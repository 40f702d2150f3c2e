# Hermon-CCP saturation error by release

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ccp_model as model
import gen_cases

COMPARED = ("pred_words", "coef_cb", "coef_cr", "flags")
AVAILABILITY = {(1, 1): "both", (1, 0): "above", (0, 1): "left", (0, 0): "none"}
COLUMNS = ("case", "block", "size", "neighbours", "lambda",
           "Cb 1.0.1", "Cr 1.0.1", "Cb 1.1", "Cr 1.1")


def fail(message):
    raise SystemExit("FAIL measure_saturation: " + message)


def read_vectors(name, suffix):
    path = os.path.join(gen_cases.CASE_DIRECTORY, "%s.%s.hex" % (name, suffix))
    if not os.path.exists(path):
        fail("no vector file %s" % os.path.relpath(path))
    with open(path) as handle:
        return [int(line, 16) for line in handle.read().splitlines() if not line.startswith("//")]


def check_inputs(name, results):
    # Tie the generated blocks to the committed vectors, since the truth is not in them
    generated = {
        "desc": [r["descriptor"] for r in results],
        "beats": [beat for r in results for beat in r["beats"]],
        "lambda": [r["lambda"] for r in results],
    }
    for suffix, values in generated.items():
        if read_vectors(name, suffix) != values:
            fail("case %s: generated %s differ from tests/cases; run make cases" % (name, suffix))


def absolute_errors(predictions, truth, component):
    return [abs(predicted[component] - true[component]) for predicted, true in zip(predictions, truth)]


def table(rows):
    widths = [max(len(column), *(len(row[k]) for row in rows)) for k, column in enumerate(COLUMNS)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(COLUMNS, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    rows = []
    taps = []
    totals = {key: [] for key in ("old_cb", "old_cr", "new_cb", "new_cr")}
    block_count = 0

    # Run every case in both releases
    for name, blocks, lam, _ in gen_cases.case_list():
        current = gen_cases.run_case(blocks, lam)
        earlier = gen_cases.run_case(blocks, lam, gen_cases.EARLIER_RELEASE)
        check_inputs(name, current)
        block_count += len(current)
        changed = 0
        for index, (new, old) in enumerate(zip(current, earlier)):
            if all(new[key] == old[key] for key in COMPARED):
                continue
            changed += 1

            # Measure each prediction against the block's own chroma
            errors = {
                "old_cb": absolute_errors(old["predictions"], old["truth"], 0),
                "old_cr": absolute_errors(old["predictions"], old["truth"], 1),
                "new_cb": absolute_errors(new["predictions"], new["truth"], 0),
                "new_cr": absolute_errors(new["predictions"], new["truth"], 1),
            }
            for key, values in errors.items():
                totals[key] += values
            fields = new["fields"]
            rows.append([name, str(index), "%dx%d" % (fields["width"], fields["height"]),
                         AVAILABILITY[(fields["above"], fields["left"])], "0x%06x" % lam]
                        + ["%.2f" % (sum(errors[key]) / len(errors[key]))
                           for key in ("old_cb", "old_cr", "new_cb", "new_cr")])

            # List the clamped taps
            for component in ("cb", "cr"):
                vector = new["solver"][component]
                for tap, (solution, clamped) in enumerate(zip(vector["x"], vector["c"])):
                    rounded = model.rshr(solution, 6)
                    if rounded != clamped:
                        taps.append("%s block %d %s tap %d: %d (%.2f) clamped to %d (%.2f)" % (
                            name, index, component.capitalize(), tap, rounded, rounded / 1024.0,
                            clamped, clamped / 1024.0))
        print("measure_saturation: %-10s %2d blocks, %d changed between releases" % (
            name, len(current), changed), flush=True)

    # Print the table
    if not rows:
        print("measure_saturation: no block of %d changes between releases" % block_count)
        return 0
    positions = len(totals["old_cb"])
    rows.append(["all changed", str(len(rows)), "", "", ""]
                + ["%.2f" % (sum(totals[key]) / positions) for key in ("old_cb", "old_cr", "new_cb", "new_cr")])
    print()
    print("Mean absolute error against the block's own chroma, 10-bit code values, "
          "%d blocks of %d, %d positions" % (len(rows) - 1, block_count, positions))
    print(table(rows))
    print()
    print("Taps before and after the clamp, Q10 (value in units)")
    for line in taps:
        print("  " + line)
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Compare the port slacks of the top built from the views with the flat block's."""
import argparse
import os
import sys

# A model samples each arc at fixed slews and loads. The top drives every
# input and clock with a step, which is the first slew point, and loads each
# output with 10 fF, which lies between two load points, so only the output
# delays are interpolated. The worst interpolation seen on the first revision
# was 3.2 ps. The tolerance is about three times that, and far below the
# 0.2 ns that the top lost at ss while it did not derate the block's delays.
TOLERANCE_NS = 0.010

COMPARED = [
    ("sample_*", "in"),
    ("tx_in", "in"),
    ("tx_out", "out"),
    ("llr_*", "out"),
    ("s_axi_*", "in"),
    ("s_axi_*", "out"),
    ("irq", "out"),
    ("scan_in", "in"),
    ("scan_out", "out"),
]
NOT_COMPARED = {
    ("resets", "in"): "set_max_delay -ignore_clock_latency bounds the reset pins, "
                      "and a model's checks hold the clock latency",
}
UNTIMED = [
    "scan_en and test_mode: held by the functional mode's case analysis, so no path starts there",
    "clk and axi_aclk: the clock ports, whose insertion delay is part of every arc of the model",
    "shift mode: no model is written for it, its constraints are checked on the netlist alone",
]
CHECKS = ("setup", "hold")


def read_table(path, labels):
    if not os.path.isfile(path):
        sys.exit("missing table " + path)
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in labels or fields[3] not in CHECKS:
                sys.exit("%s:%d: unparsed line: %s" % (path, number, line.rstrip()))
            label, group, direction, check, slack, port = fields
            if slack != "none":
                try:
                    slack = float(slack)
                except ValueError:
                    sys.exit("%s:%d: slack is not a number: %s" % (path, number, slack))
            rows[(label, group, direction, check)] = (slack, port)
    return rows


def figure(value):
    return "none" if value == "none" else "%.3f" % value


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="read-back folder with flat_CORNER.tsv and views_LABEL_CORNER.tsv")
    parser.add_argument("--label", default="good", help="label of the views' tables")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--report", help="file for the comparison table")
    args = parser.parse_args()

    header = ("Corner", "Group", "Check", "Flat", "Flat, no CRPR", "Views", "Views - flat, no CRPR (ps)", "Worst port")
    lines = []
    faults = []
    for corner in args.corner:
        flat = read_table(os.path.join(args.folder, "flat_%s.tsv" % corner), ("flat", "flat_crpr"))
        views = read_table(os.path.join(args.folder, "views_%s_%s.tsv" % (args.label, corner)), ("views",))
        for group, direction in COMPARED:
            for check in CHECKS:
                name = "%s %s %s" % (group, "inputs" if direction == "in" else "outputs", check)
                key = (group, direction, check)
                signoff = flat.get(("flat_crpr",) + key)
                reference = flat.get(("flat",) + key)
                model = views.get(("views",) + key)
                if signoff is None or reference is None or model is None:
                    faults.append("%s: %s missing from a table" % (corner, name))
                    continue
                if "none" in (reference[0], model[0]):
                    faults.append("%s: %s has no timed path (flat %s, views %s)"
                                  % (corner, name, figure(reference[0]), figure(model[0])))
                    continue
                difference = model[0] - reference[0]
                if abs(difference) > TOLERANCE_NS:
                    faults.append("%s: %s differs by %.1f ps (flat %.4f at %s, views %.4f at %s)"
                                  % (corner, name, 1000 * difference, reference[0], reference[1],
                                     model[0], model[1]))
                lines.append((corner, "%s (%s)" % (group, direction), check, figure(signoff[0]),
                              figure(reference[0]), figure(model[0]), "%+.1f" % (1000 * difference),
                              reference[1]))
        for (group, direction), reason in NOT_COMPARED.items():
            for check in CHECKS:
                key = (group, direction, check)
                reference = flat.get(("flat",) + key, ("missing", "-"))[0]
                model = views.get(("views",) + key, ("missing", "-"))[0]
                lines.append((corner, "%s (%s)" % (group, direction), check,
                              figure(flat.get(("flat_crpr",) + key, ("missing",))[0]),
                              figure(reference), figure(model), "not compared", "-"))

    widths = [max(len(str(row[column])) for row in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines]
    text.append(rule)
    text.append("")
    text.append("Tolerance %.0f ps. Not compared:" % (1000 * TOLERANCE_NS))
    for (group, direction), reason in NOT_COMPARED.items():
        text.append("  %s (%s): %s" % (group, direction, reason))
    for reason in UNTIMED:
        text.append("  " + reason)
    report = "\n".join(text)
    print(report)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(report + "\n")

    for fault in faults:
        print("FAULT " + fault)
    if faults:
        return 1
    print("READBACK PASS within %.0f ps at %s" % (1000 * TOLERANCE_NS, ", ".join(args.corner)))
    return 0


if __name__ == "__main__":
    sys.exit(main())

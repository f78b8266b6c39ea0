#!/usr/bin/env python3
"""Table of the LLR ports' slack before and after the metal-only change."""
import csv
import sys

folder = sys.argv[1]
table = {}
for side in ("before", "after"):
    for corner in ("slow", "fast"):
        rows = list(csv.DictReader(open(f"{folder}/llr_ports_{side}_{corner}.csv")))
        if len(rows) != 25:
            raise SystemExit(f"llr_ports_{side}_{corner}.csv has {len(rows)} ports, not 25")
        for row in rows:
            slack = row["max_slack_ns"] if corner == "slow" else row["min_slack_ns"]
            table.setdefault(row["port"], {})[(side, corner)] = (float(slack), float(row["arrival_ns"]))


def order(port):
    return (port == "llr_valid", int(port.split("[")[1].rstrip("]")) if "[" in port else 0)


print(f"{'port':14} {'setup before':>12} {'setup after':>12} {'arrival +':>10} {'hold before':>12} {'hold after':>11}")
for port in sorted(table, key=order):
    row = table[port]
    print(f"{port:14} {row[('before', 'slow')][0]:12.3f} {row[('after', 'slow')][0]:12.3f} "
          f"{row[('after', 'slow')][1] - row[('before', 'slow')][1]:+10.3f} "
          f"{row[('before', 'fast')][0]:12.3f} {row[('after', 'fast')][0]:11.3f}")
worst = min(table, key=lambda port: table[port][("after", "slow")][0])
print(f"worst setup after: {worst} {table[worst][('after', 'slow')][0]:.3f} ns; "
      f"largest arrival change {max(abs(r[('after', 'slow')][1] - r[('before', 'slow')][1]) for r in table.values()):.3f} ns")

#!/usr/bin/env python3
"""Worst static drop at the top's own cells, from sign-off's voltage files.

Usage: top_cell_drop.py [IR_FOLDER]   (default build/signoff/bwl_top/ir)
"""
import csv
import re
import sys
from pathlib import Path

SUPPLY_V = 0.7
SHARE_PCT = 2.5
RAILS = {"VDD": SUPPLY_V, "VSS": 0.0}
PARTITION = re.compile(r"u_channel[0-3]$")


def fail(reason):
    print(f"top cell drop: FAIL: {reason}")
    sys.exit(1)


folder = Path(sys.argv[1] if len(sys.argv) > 1 else "build/signoff/bwl_top/ir")
status = 0
for rail, ideal in RAILS.items():
    path = folder / f"{rail}.voltage.csv"
    if not path.is_file():
        fail(f"no {path}")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if not reader.fieldnames or not {"Instance", "Voltage"} <= {name.strip() for name in reader.fieldnames}:
            fail(f"{path} has no Instance and Voltage columns")
        rows = [{key.strip(): (value or "").strip() for key, value in row.items() if key} for row in reader]

    # Partition nodes are judged by the strap estimate, so only the top's own cells count here
    worst = None
    own = 0
    for line, row in enumerate(rows, start=2):
        name = row["Instance"].replace("\\", "")
        if not name or PARTITION.fullmatch(name):
            continue
        try:
            volts = float(row["Voltage"])
        except ValueError:
            fail(f"{path} line {line}: voltage '{row['Voltage']}' is not a number")
        own += 1
        drop_pct = 100 * abs(volts - ideal) / SUPPLY_V
        if worst is None or drop_pct > worst[0]:
            worst = (drop_pct, volts, name, row.get("X location", "?"), row.get("Y location", "?"))
    if worst is None:
        fail(f"{path} has no row of a top cell")

    drop_pct, volts, name, x, y = worst
    verdict = "PASS" if drop_pct <= SHARE_PCT else "FAIL"
    if verdict == "FAIL":
        status = 1
    print(f"top cell drop: {rail}: {verdict} worst {drop_pct:.3f}% ({abs(volts - ideal) * 1e3:.2f} mV) at {name} ({x}, {y}),"
          f" {own} top cell nodes, share {SHARE_PCT}%")

print(f"top cell drop: {'passes' if status == 0 else 'fails'}")
sys.exit(status)

#!/usr/bin/env python3
"""Worst static drop of each supply net.

    python3 scripts/ir_result.py FOLDER VOLTS [LIMIT_PCT]

FOLDER holds VDD.voltage.csv and VSS.voltage.csv as the power grid analysis writes them, one row for
each supply terminal. The script prints the worst drop of VDD below VOLTS and the worst rise of VSS
above 0, with the terminal and its place. With LIMIT_PCT it fails when either exceeds that share of
VOLTS. A missing file, a table without rows or a line that can't be read fails as well.
"""

import csv
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    print(f"ir_result: FAIL: {message}")
    sys.exit(1)


def worst(path, net, supply):
    try:
        table = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with table:
        reader = csv.reader(table)
        if next(reader, None) != HEADER:
            fail(f"{path} does not start with the header {','.join(HEADER)}")
        largest = None
        count = 0
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(HEADER) or row[1] != net:
                    raise ValueError
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"cannot read line {number} of {path}: {','.join(row)[:80]}")
            drop = abs(supply - volts)
            if largest is None or drop > largest[0]:
                largest = (drop, row[0], x, y)
            count += 1
    if count == 0:
        fail(f"no terminals in {path}")
    return largest, count


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    folder = sys.argv[1]
    volts = float(sys.argv[2])
    limit = float(sys.argv[3]) if len(sys.argv) == 4 else None

    # Find the worst terminal of each net
    over = []
    for net, supply in (("VDD", volts), ("VSS", 0.0)):
        (drop, instance, x, y), count = worst(f"{folder}/{net}.voltage.csv", net, supply)
        percent = 100.0 * drop / volts
        print(f"ir_result: {net} {1000 * drop:.2f} mV, {percent:.3f}% of {volts} V, at {instance} ({x:.2f}, {y:.2f}),"
              f" {count} terminals")
        if limit is not None and percent > limit:
            over.append(f"{net} at {percent:.3f}%")

    # Judge against the limit
    if over:
        fail(f"{' and '.join(over)}, above {limit}%")
    if limit is not None:
        print(f"ir_result: PASS, both nets within {limit}%")


if __name__ == "__main__":
    main()

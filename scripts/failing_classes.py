#!/usr/bin/env python3
# Failing endpoints by class

import argparse
import json
import statistics
import sys
from pathlib import Path

COLUMNS = ("check", "slack_ps", "start", "end", "start_unit", "end_unit", "group")
FLAVORS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))


class ClassError(Exception):
    pass


def flavor_of(cell):
    for suffix, flavor in FLAVORS:
        if cell.endswith(suffix):
            return flavor
    return None


def read_rows(table):
    rows = []
    with open(table, encoding="utf-8") as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if tuple(header) != COLUMNS:
            raise ClassError(f"{table}: header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not all(fields):
                raise ClassError(f"{table}:{number}: cannot parse '{line.strip()[:80]}'")
            row = dict(zip(COLUMNS, fields))
            try:
                row["slack_ps"] = float(row["slack_ps"])
            except ValueError:
                raise ClassError(f"{table}:{number}: slack '{row['slack_ps']}' is not a number") from None
            rows.append(row)
    return rows


def split_path(check, where):
    # Split the data path into cells and wires
    # The data path starts at the startpoint pin; a step between two pins of one instance is a
    # cell's delay, a step between instances a wire's.
    points = check.get("source_path")
    if not points:
        raise ClassError(f"{where}: path to {check.get('endpoint')} has no points")
    start = check.get("startpoint")
    first = next((index for index, point in enumerate(points) if point.get("pin") == start), None)
    if first is None:
        raise ClassError(f"{where}: path to {check.get('endpoint')} does not pass its startpoint {start}")
    data = points[first:]
    wire = 0.0
    cells = {}
    for before, after in zip(data, data[1:]):
        step = (after["arrival"] - before["arrival"]) * 1e12
        if after.get("instance") != before.get("instance") or not after.get("instance"):
            wire += step
        elif after["instance"]:
            cells[after["instance"]] = after["cell"]
    launching = data[0].get("instance")
    ending = data[-1].get("instance")
    logic = {name: cell for name, cell in cells.items() if name not in (launching, ending)}
    mix = {"RVT": 0, "LVT": 0, "SLVT": 0}
    for cell in logic.values():
        flavor = flavor_of(cell)
        if flavor is None:
            raise ClassError(f"{where}: cell {cell} has no flavor suffix")
        mix[flavor] += 1
    delay = (data[-1]["arrival"] - data[0]["arrival"]) * 1e12
    return {"depth": len(logic), "data_ps": delay, "wire_ps": wire, "mix": mix}


def read_table(table):
    rows = read_rows(table)
    report = Path(table).with_suffix(".json")
    try:
        checks = json.loads(report.read_text(encoding="utf-8"))["checks"]
    except (OSError, ValueError, KeyError) as problem:
        raise ClassError(f"{report}: cannot read the paths: {problem}") from None
    paths = {}
    for check in checks:
        paths.setdefault(check.get("endpoint"), check)
    for row in rows:
        check = paths.get(row["end"])
        if check is None:
            raise ClassError(f"{report}: no path to {row['end']}")
        row.update(split_path(check, report))
    return rows


def summarize(rows):
    classes = {}
    for row in rows:
        key = (row["check"], row["group"], row["start_unit"], row["end_unit"])
        classes.setdefault(key, []).append(row)
    lines = []
    order = sorted(classes.items(), key=lambda item: (item[0][0], min(row["slack_ps"] for row in item[1])))
    for (check, group, start_unit, end_unit), members in order:
        worst = min(members, key=lambda row: row["slack_ps"])
        depth = statistics.median(row["depth"] for row in members)
        share = statistics.median(row["wire_ps"] / row["data_ps"] if row["data_ps"] > 0 else 0.0 for row in members)
        mix = {flavor: sum(row["mix"][flavor] for row in members) for flavor in ("RVT", "LVT", "SLVT")}
        total = sum(mix.values()) or 1
        lines.append(
            f"{check:6} {group:10} {start_unit + ' -> ' + end_unit:40} {len(members):6} {worst['slack_ps']:9.1f}"
            f" {depth:6.1f} {100 * share:6.1f}%  {100 * mix['LVT'] / total:4.0f}/{100 * mix['SLVT'] / total:3.0f}"
            f"/{100 * mix['RVT'] / total:3.0f}  {worst['end']}"
        )
    return lines


def main():
    parser = argparse.ArgumentParser(description="Group failing endpoints by unit and check")
    parser.add_argument("tables", nargs="+", help="tables of failing_classes.tcl, each with its .json beside it")
    parser.add_argument("--out", required=True, help="report to write")
    parser.add_argument("--title", required=True, help="first line of the report, naming the run and stage")
    arguments = parser.parse_args()
    try:
        rows = []
        for table in arguments.tables:
            print(f"failing_classes: reading {table}")
            rows.extend(read_table(table))
    except ClassError as problem:
        print(f"failing_classes: FAIL: {problem}")
        return 1
    header = (f"{'check':6} {'group':10} {'start unit -> end unit':40} {'count':>6} {'worst':>9}"
              f" {'depth':>6} {'wire':>7}  LVT/SLVT/RVT %  worst endpoint")
    text = [arguments.title,
            "Generated by scripts/failing_classes.py. Depth and wire share are medians over the class; depth counts",
            "the cells between launch and capture, wire share is the wires' part of the data path delay, and the",
            "flavor mix counts those cells. Slacks in ps.",
            "", header] + summarize(rows)
    Path(arguments.out).write_text("\n".join(text) + "\n", encoding="utf-8")
    print("\n".join(text))
    return 0


if __name__ == "__main__":
    sys.exit(main())

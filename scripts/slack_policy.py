#!/usr/bin/env python3
"""Endpoint slack policy of an ECO."""

import argparse
import re
import sys
from pathlib import Path

HEADER = ["mode", "corner", "check", "endpoint", "slack_ps", "clock"]
SLACK = re.compile(r"^(-?)(\d+)\.(\d{3})$")
TABLE_NAME = re.compile(r"^([A-Za-z]+)_([A-Za-z]+)\.tsv$")
ORDER = {"func": 0, "shift": 1, "capture": 2, "setup": 0, "hold": 1, "SS": 0, "TT": 1, "FF": 2}


class PolicyError(Exception):
    pass


def thousandths(text):
    """Slack in integer thousandths of a picosecond, exactly as printed."""
    match = SLACK.match(text)
    if not match:
        return None
    sign, whole, fraction = match.groups()
    value = int(whole) * 1000 + int(fraction)
    return -value if sign else value


def picoseconds(value):
    return f"{value / 1000:.3f}"


def counted(number, singular, plural):
    return f"{number} {singular if number == 1 else plural}"


def read_folder(folder):
    """Rows of every table in a folder, keyed by (mode, corner, check)."""
    if not folder.is_dir():
        raise PolicyError(f"{folder} is not a folder")
    files = sorted(folder.glob("*.tsv"))
    if not files:
        raise PolicyError(f"{folder} holds no table (*.tsv)")
    tables = {}
    for path in files:
        name = TABLE_NAME.match(path.name)
        if not name:
            raise PolicyError(f"{path} is not named MODE_CORNER.tsv")
        lines = path.read_text().splitlines()
        if len(lines) < 2:
            raise PolicyError(f"{path} is an empty table")
        if lines[0].split("\t") != HEADER:
            raise PolicyError(f"unparsed line 1 of {path}: expected the header {' '.join(HEADER)}")
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            slack = thousandths(fields[4]) if len(fields) == 6 else None
            if (slack is None or fields[2] not in ("setup", "hold") or not fields[3]
                    or (fields[0], fields[1]) != name.groups()):
                raise PolicyError(f"unparsed line {number} of {path}: {line}")
            rows = tables.setdefault(tuple(fields[:3]), {})
            if fields[3] in rows:
                raise PolicyError(f"line {number} of {path} repeats endpoint {fields[3]}")
            rows[fields[3]] = slack
    return tables


def table_order(key):
    mode, corner, check = key
    return [(ORDER.get(word, len(ORDER)), word) for word in (mode, check, corner)]


def compare(base, new, floor):
    """Summary and findings of every table that the base has."""
    summaries = []
    breaches = []
    missing = []
    added = []
    missing_tables = []
    for key in sorted(base, key=table_order):
        base_rows = base[key]
        if key not in new:
            missing_tables.append(key)
            continue
        new_rows = new[key]
        margin = None
        table_breaches = 0
        table_missing = 0
        for endpoint, base_slack in base_rows.items():
            if endpoint not in new_rows:
                missing.append((*key, endpoint, base_slack))
                table_missing += 1
                continue
            limit = min(base_slack, floor)
            above = new_rows[endpoint] - limit
            margin = above if margin is None else min(margin, above)
            if above < 0:
                breaches.append((*key, endpoint, base_slack, new_rows[endpoint], limit))
                table_breaches += 1
        table_added = 0
        for endpoint, new_slack in new_rows.items():
            if endpoint in base_rows:
                continue
            added.append((*key, endpoint, new_slack))
            table_added += 1
            above = new_slack - floor
            margin = above if margin is None else min(margin, above)
            if above < 0:
                breaches.append((*key, endpoint, None, new_slack, floor))
                table_breaches += 1
        summaries.append((key, len(base_rows), len(new_rows), min(base_rows.values()),
                          min(new_rows.values()), margin, table_breaches, table_missing, table_added))
    breaches.sort(key=lambda breach: (breach[5] - breach[6], breach[:4]))
    return summaries, breaches, missing, added, missing_tables


def report_lines(args, floor, summaries, breaches, missing, added, missing_tables):
    lines = [f"Endpoint slack policy: base {args.base}, new {args.new}, floor {picoseconds(floor)} ps", ""]
    lines.append(f"{'Table':<20} {'Ends base':>9} {'Ends new':>9} {'Worst base':>11} {'Worst new':>10}"
                 f" {'Least margin':>13} {'Breaches':>9} {'Missing':>8} {'Added':>6}")
    for key, base_count, new_count, worst_base, worst_new, margin, table_breaches, table_missing, \
            table_added in summaries:
        shown_margin = "-" if margin is None else picoseconds(margin)
        lines.append(f"{' '.join(key):<20} {base_count:>9} {new_count:>9} {picoseconds(worst_base):>11}"
                     f" {picoseconds(worst_new):>10} {shown_margin:>13} {table_breaches:>9}"
                     f" {table_missing:>8} {table_added:>6}")
    for key in missing_tables:
        lines.append(f"{' '.join(key):<20} missing from {args.new}")
    if breaches:
        lines += ["", "Breaches, largest shortfall first",
                  f"{'Table':<20} {'Base (ps)':>10} {'New (ps)':>10} {'Floor (ps)':>11}"
                  f" {'Short (ps)':>11}  Endpoint"]
        for mode, corner, check, endpoint, base_slack, new_slack, limit in breaches:
            shown_base = "-" if base_slack is None else picoseconds(base_slack)
            lines.append(f"{' '.join((mode, corner, check)):<20} {shown_base:>10} {picoseconds(new_slack):>10}"
                         f" {picoseconds(limit):>11} {picoseconds(limit - new_slack):>11}  {endpoint}")
    if missing:
        lines += ["", "Endpoints missing from the new tables",
                  f"{'Table':<20} {'Base (ps)':>10}  Endpoint"]
        for mode, corner, check, endpoint, base_slack in sorted(missing):
            lines.append(f"{' '.join((mode, corner, check)):<20} {picoseconds(base_slack):>10}  {endpoint}")
    if added:
        lines += ["", "Endpoints new to the tables, held to the floor alone",
                  f"{'Table':<20} {'New (ps)':>10}  Endpoint"]
        for mode, corner, check, endpoint, new_slack in sorted(added):
            lines.append(f"{' '.join((mode, corner, check)):<20} {picoseconds(new_slack):>10}  {endpoint}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", type=Path, help="folder of the release tables")
    parser.add_argument("new", type=Path, help="folder of the tables after the ECO")
    parser.add_argument("--floor", type=float, default=10.0, help="slack floor in ps (default 10)")
    parser.add_argument("--report", type=Path, help="report file (default NEW/slack_policy.txt)")
    args = parser.parse_args()
    report = args.report or args.new / "slack_policy.txt"
    floor = round(args.floor * 1000)

    def finish(lines, verdict):
        lines.append(verdict)
        text = "\n".join(lines) + "\n"
        print(text, end="")
        report.parent.mkdir(parents=True, exist_ok=True)
        report.write_text(text)

    print(f"slack_policy: reading the tables of {args.base} and {args.new}")
    try:
        base = read_folder(args.base)
        new = read_folder(args.new)
    except PolicyError as error:
        finish([], f"slack_policy: FAIL: {error}")
        return 1
    print(f"slack_policy: {len(base)} base tables, {len(new)} new tables")

    summaries, breaches, missing, added, missing_tables = compare(base, new, floor)
    lines = report_lines(args, floor, summaries, breaches, missing, added, missing_tables)
    problems = []
    if missing_tables:
        problems.append(counted(len(missing_tables), "missing table", "missing tables") + " ("
                        + ", ".join(" ".join(key) for key in missing_tables) + ")")
    if breaches:
        worst = breaches[0]
        problems.append(counted(len(breaches), "breach", "breaches") + f", worst {' '.join(worst[:3])} {worst[3]}"
                        f" at {picoseconds(worst[5])} ps against {picoseconds(worst[6])} ps")
    if missing:
        problems.append(counted(len(missing), "missing endpoint", "missing endpoints")
                        + f", first {' '.join(sorted(missing)[0][:4])}")
    lines.append("")
    if problems:
        finish(lines, "slack_policy: FAIL: " + "; ".join(problems) + f" (report {report})")
        return 1
    endpoints = sum(summary[1] for summary in summaries)
    finish(lines, f"slack_policy: PASS {len(summaries)} tables, {endpoints} endpoints at or above"
                  f" min(base, {picoseconds(floor)} ps) (report {report})")
    return 0


if __name__ == "__main__":
    sys.exit(main())

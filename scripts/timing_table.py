#!/usr/bin/env python3
# Timing table by mode, corner and clock

import argparse
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
ROLES = {
    "max": {"setup", "output setup", "recovery", "clock gating setup"},
    "min": {"hold", "output hold", "removal", "clock gating hold"},
}
NEEDED = ("clock", "register", "sink", "slack", "worst", "sdc", "end")
MACRO_LINE = "unattributed: SRAM macro pins"
GATE_LINE = "unattributed: clock-gate enables"
OTHER_LINE = "unattributed: other"


class TableError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number") from None


def read_facts(path):
    facts = {
        "clocks": [],
        "registers": {},
        "macros": set(),
        "sinks": {},
        "slacks": {"max": {}, "min": {}},
        "ports": {},
        "worst": {},
        "masters": {},
        "output_clocks": {},
    }
    seen = set()
    with open(path, encoding="utf-8") as stream:
        for line_number, line in enumerate(stream, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if not kind:
                raise TableError(f"{where}: cannot parse '{line.strip()[:80]}'")
            seen.add(kind)

            if kind == "slack":
                if len(fields) != 7:
                    raise TableError(f"{where}: a slack row needs 7 fields, has {len(fields)}")
                _, side, role, is_port, value, endpoint, _start = fields
                if side not in ROLES or role not in ROLES[side]:
                    raise TableError(f"{where}: unknown check '{side} {role}'")
                if is_port not in ("0", "1") or not endpoint:
                    raise TableError(f"{where}: cannot parse '{line.strip()[:80]}'")
                slack = number(value, where)

                # Keep the worst row of each endpoint
                # An endpoint has a row for each path group it is in, for example a crossing
                # bounded by set_max_delay beside its own clock's paths.
                known = facts["slacks"][side].get(endpoint)
                if known is None or slack < known:
                    facts["slacks"][side][endpoint] = slack
                facts["ports"][endpoint] = is_port == "1"
                seen.add(f"slack {side}")

            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ROLES:
                    raise TableError(f"{where}: cannot parse '{line.strip()[:80]}'")
                facts["worst"][fields[1]] = number(fields[2], where)

            elif kind == "clock":
                if len(fields) < 4 or not fields[1]:
                    raise TableError(f"{where}: cannot parse '{line.strip()[:80]}'")
                number(fields[2], where)
                facts["clocks"].append(fields[1])

            elif kind == "sink":
                if len(fields) != 4:
                    raise TableError(f"{where}: a sink row needs 4 fields, has {len(fields)}")
                number(fields[3], where)
                facts["sinks"].setdefault(fields[2], set()).add(fields[1])

            elif kind == "register":
                if len(fields) != 8 or "/" not in fields[1] or fields[2] not in ("0", "1"):
                    raise TableError(f"{where}: cannot parse '{line.strip()[:80]}'")
                instance = fields[1].rpartition("/")[0]
                facts["registers"].setdefault(instance, []).append(fields[1])
                if fields[2] == "1":
                    facts["macros"].add(instance)

            elif kind == "cell":
                if len(fields) < 3:
                    raise TableError(f"{where}: cannot parse '{line.strip()[:80]}'")
                for instance in fields[3:]:
                    facts["masters"][instance] = fields[1]

            elif kind == "sdc" and len(fields) > 1 and fields[1] == "set_output_delay":
                if "-clock" not in fields or not fields[-1].startswith("ports:"):
                    raise TableError(f"{where}: cannot parse '{line.strip()[:80]}'")
                clock = fields[fields.index("-clock") + 1]
                if not clock.startswith("clocks:"):
                    raise TableError(f"{where}: cannot parse '{line.strip()[:80]}'")
                port = fields[-1][len("ports:"):]
                facts["output_clocks"].setdefault(port, set()).add(clock[len("clocks:"):])

    # Check that every needed row type came
    missing = [kind for kind in NEEDED + ("slack max", "slack min") if kind not in seen]
    if missing:
        raise TableError(f"{path}: no {', '.join(missing)} rows")
    for side in ROLES:
        if side not in facts["worst"]:
            raise TableError(f"{path}: no worst {side} row")
    return facts


# Name the line of an endpoint
# The sink rows leave out the clock pins of macros and clock gates, so their inputs get lines of
# their own rather than a guessed clock.
def attribute(endpoint, facts):
    if facts["ports"][endpoint]:
        clocks = facts["output_clocks"].get(endpoint, set())
        return next(iter(clocks)) if len(clocks) == 1 else OTHER_LINE
    instance = endpoint.rpartition("/")[0]
    clocks = set()
    for pin in facts["registers"].get(instance, []):
        clocks |= facts["sinks"].get(pin, set())
    if len(clocks) == 1:
        return next(iter(clocks))
    if instance in facts["macros"]:
        return MACRO_LINE
    if facts["masters"].get(instance, "").startswith("ICG"):
        return GATE_LINE
    return OTHER_LINE


def summarize(path):
    facts = read_facts(path)
    lines = {clock: {} for clock in facts["clocks"]}
    for side in ROLES:
        slacks = facts["slacks"][side]

        # Check the reading against the file's own worst slack
        lowest = min(slacks.values())
        if abs(lowest - facts["worst"][side]) > 1e-6:
            raise TableError(f"{path}: worst {side} slack of the slack rows {lowest} ns, "
                             f"worst row {facts['worst'][side]} ns")

        # Add up each line
        for endpoint, slack in slacks.items():
            line = attribute(endpoint, facts)
            entry = lines.setdefault(line, {}).setdefault(side, {"worst": None, "tns": 0.0, "failing": 0, "ends": 0})
            entry["ends"] += 1
            if entry["worst"] is None or slack < entry["worst"]:
                entry["worst"] = slack
            if slack < 0:
                entry["tns"] += slack
                entry["failing"] += 1
    order = facts["clocks"] + [MACRO_LINE, GATE_LINE, OTHER_LINE]
    return {line: lines[line] for line in order if line in lines}


def picoseconds(value):
    return "-" if value is None else f"{value * 1000:+.1f}"


def rows_of(results):
    rows = []
    for (mode, corner), lines in results.items():
        for line, sides in lines.items():
            setup = sides.get("max", {})
            hold = sides.get("min", {})
            rows.append([
                mode, corner, line,
                picoseconds(setup.get("worst")), f"{setup.get('tns', 0.0) * 1000:.1f}", str(setup.get("failing", 0)),
                picoseconds(hold.get("worst")), f"{hold.get('tns', 0.0) * 1000:.1f}", str(hold.get("failing", 0)),
                f"{setup.get('ends', 0)}/{hold.get('ends', 0)}",
            ])
    return rows


HEADER = ["Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup failing",
          "Hold WNS (ps)", "Hold TNS (ps)", "Hold failing", "Endpoints setup/hold"]


def write_rst(path, rows, run, folder):
    text = [
        f".. Generated by scripts/timing_table.py from {folder}.",
        "",
        f".. list-table:: Timing by mode, corner and clock, run {run}",
        "   :header-rows: 1",
        "",
    ]
    for row in [HEADER] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    text += [
        "",
        "Each endpoint is counted once per check with its worst slack, under the clock of the register it",
        "ends on, including the bounded crossings and the core reset input, which end on registers of the",
        "capturing clock. An output port is counted under the clock of its output delay. The sign-off data",
        "gives no clock for the SRAM macro clock pins or the clock-gate cells, so their inputs have their",
        "own lines.",
        "",
    ]
    Path(path).write_text("\n".join(text), encoding="utf-8")


def main():
    parser = argparse.ArgumentParser(description="Worst slack, TNS and failing endpoints by mode, corner and clock")
    parser.add_argument("folder", help="sign-off output folder, for example build/signoff/full3")
    parser.add_argument("--rst", help="also write the table as reStructuredText to this file")
    parser.add_argument("--run", help="run name for the table caption (the folder name by default)")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    run = arguments.run or folder.name

    results = {}
    try:
        for mode in MODES:
            for corner in CORNERS:
                facts = folder / "timing" / mode / corner / "sta.tsv"
                if not facts.is_file():
                    raise TableError(f"no {facts}")
                print(f"timing_table: reading {facts}", flush=True)
                results[(mode, corner)] = summarize(facts)
    except (TableError, OSError, UnicodeDecodeError) as error:
        print(f"timing_table: FAIL: {error}")
        return 1

    # Print and write the table
    rows = rows_of(results)
    widths = [max(len(row[column]) for row in [HEADER] + rows) for column in range(len(HEADER))]
    for row in [HEADER] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if arguments.rst:
        write_rst(arguments.rst, rows, run, folder)
        print(f"timing_table: wrote {arguments.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

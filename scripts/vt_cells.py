#!/usr/bin/env python3
"""Leakage and delay of each standard cell in its three threshold flavors"""

import argparse
import bisect
import gzip
import os
import re
import sys

FLAVORS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
SUFFIX = re.compile(r"^(.*)_ASAP7_75t_(R|L|SL)$")

# Reference point of the delay tables
# An input slew of 20 ps and a load of 2 fF sit inside every table and near the layout's median.
REFERENCE_SLEW = 20.0
REFERENCE_LOAD = 2.0


def fail(message):
    print(f"vt_cells: FAIL: {message}")
    sys.exit(1)


def library_file(folder, group, flavor, corner):
    pattern = re.compile(rf"^asap7sc7p5t_{group}_{flavor}_{corner}_nldm_\d+\.lib(\.gz)?$")
    names = sorted(name for name in os.listdir(folder) if pattern.match(name))
    # The 211120 and 220122/220123 releases are the ones that the flow reads; later extras are skipped.
    names = [name for name in names if re.search(r"_(211120|220122|220123)\.lib", name)]
    if len(names) != 1:
        fail(f"expected one {group} {flavor} {corner} library in {folder}, found {names}")
    return os.path.join(folder, names[0])


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = min(max(bisect.bisect_left(axis, value) - 1, 0), len(axis) - 2)
    share = (value - axis[index]) / (axis[index + 1] - axis[index])
    return index, index + 1, share


def table_value(body, templates):
    template = re.match(r"\s*\(\s*(\w+)\s*\)", body).group(1)
    first = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    second = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
    first = numbers(first.group(1)) if first else templates[template][0]
    second = numbers(second.group(1)) if second else templates[template][1]
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))]
    if len(rows) != len(first) or any(len(row) != len(second) for row in rows):
        raise ValueError("table shape differs from its indices")
    low_row, high_row, row_share = interpolate(first, REFERENCE_SLEW)
    low_column, high_column, column_share = interpolate(second, REFERENCE_LOAD)
    top = rows[low_row][low_column] * (1 - column_share) + rows[low_row][high_column] * column_share
    bottom = rows[high_row][low_column] * (1 - column_share) + rows[high_row][high_column] * column_share
    return top * (1 - row_share) + bottom * row_share


def cell_blocks(text):
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M)]
    for number, match in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        yield match.group(1), text[match.end():end]


def read_library(path):
    text = read_text(path)
    if '"1pW"' not in text or '"1ps"' not in text:
        fail(f"{path} does not use pW and ps")
    templates = {}
    for name, body in re.findall(r"lu_table_template\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        first = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        second = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
        templates[name] = (numbers(first.group(1)) if first else [], numbers(second.group(1)) if second else [])
    cells = {}
    for name, body in cell_blocks(text):
        leakages = [float(value) for value in re.findall(
            r"leakage_power\s*\(\s*\)\s*\{[^}]*?value\s*:\s*([-0-9.e]+)\s*;[^}]*?related_pg_pin\s*:\s*VDD", body)]
        if not leakages:
            single = re.search(r"cell_leakage_power\s*:\s*([-0-9.e]+)", body)
            leakages = [float(single.group(1))] if single else []
        delays = []
        for kind in ("cell_rise", "cell_fall"):
            for table in re.finditer(rf"\b{kind}\s*(\([^)]*\)\s*\{{.*?\}})", body, re.S):
                try:
                    delays.append(table_value(table.group(1), templates))
                except (AttributeError, KeyError, ValueError) as error:
                    fail(f"cannot read a {kind} table of {name} in {path}: {error}")
        cells[name] = (sum(leakages) / len(leakages) if leakages else None, max(delays) if delays else None)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the kit's NLDM Liberty folder")
    parser.add_argument("out", help="table to write")
    arguments = parser.parse_args()

    # Read leakage at TT and SS and delay at SS
    rows = {}
    for flavor, suffix in FLAVORS.items():
        for group in GROUPS:
            typical = read_library(library_file(arguments.folder, group, flavor, "TT"))
            slow = read_library(library_file(arguments.folder, group, flavor, "SS"))
            for name, (leakage_tt, _) in typical.items():
                match = SUFFIX.match(name)
                if not match or match.group(2) != suffix:
                    fail(f"cell {name} of the {flavor} {group} library has no {suffix} suffix")
                if name not in slow:
                    fail(f"cell {name} is in the TT {group} library but not the SS one")
                leakage_ss, delay_ss = slow[name]
                rows[name] = (match.group(1), suffix, group, leakage_tt, leakage_ss, delay_ss)
            print(f"vt_cells: {flavor} {group}: {len(typical)} cells")

    # Write the table
    with open(arguments.out, "w") as handle:
        handle.write("# Written by scripts/vt_cells.py from the Liberty in " + arguments.folder + "\n")
        handle.write(f"# delay_ss_ps: worst cell_rise or cell_fall at {REFERENCE_SLEW:g} ps and {REFERENCE_LOAD:g} fF\n")
        handle.write("cell\tbase\tflavor\tgroup\tleakage_tt_pw\tleakage_ss_pw\tdelay_ss_ps\n")
        for name in sorted(rows):
            base, suffix, group, leakage_tt, leakage_ss, delay_ss = rows[name]
            values = ["-" if value is None else f"{value:.4f}" for value in (leakage_tt, leakage_ss, delay_ss)]
            handle.write("\t".join([name, base, suffix, group] + values) + "\n")
    print(f"vt_cells: wrote {len(rows)} cells to {arguments.out}")


if __name__ == "__main__":
    main()

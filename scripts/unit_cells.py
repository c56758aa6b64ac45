#!/usr/bin/env python3
"""Unit cell counts at synthesis"""

import re
import sys

DEFAULT_HIER = "build/units/flow/reports/asap7/mangrove_srch/hier/synth_stat.txt"
DEFAULT_FLAT = "build/flow/reports/asap7/mangrove_srch/base/synth_stat.txt"
DEFAULT_SPEC = "doc/specification.rst"

# Units by instance path, as in scripts/unit_extent.tcl
UNIT_KEYS = {
    "u_west_in": "west_input",
    "u_core.u_capture": "capture",
    "u_core.u_capture_gate": "capture",
    "u_core.u_sample_buffer": "sample_buffer",
    "u_core.u_window": "window",
    "u_core.u_window_gate": "window",
    "u_core.g_lane": "lanes",
    "u_core.u_lane_gate": "lanes",
    "u_core.u_accumulate_0": "accumulate",
    "u_core.u_accumulate_1": "accumulate",
    "u_core.u_accumulate_2": "accumulate",
    "u_core.u_accumulate_3": "accumulate",
    "u_core.u_bank_0": "register_file",
    "u_core.u_bank_1": "register_file",
    "u_core.u_bank_2": "register_file",
    "u_core.u_bank_3": "register_file",
    "u_core.g_file_gate": "register_file",
    "u_core.u_sequencer": "sequencer",
    "u_start_check": "sequencer",
    "u_core.u_peak_sorter": "peak_sorter",
    "u_core.u_result_buffer": "result_buffer",
    "u_core": "searcher_top",
    "u_fingers.g_finger": "fingers",
    "u_fingers.u_combiner": "combiner",
    "u_fingers": "combiner",
    "u_ahb": "ahb_slave",
    "u_bridge_fabric": "bridge",
    "u_bridge_core": "bridge",
    "u_request_sync": "bridge",
    "u_acknowledge_sync": "bridge",
    "u_core_regs": "core_registers",
    "u_fabric_status": "fabric_status",
    "u_status_sync": "fabric_status",
    "u_core_reset_status_sync": "fabric_status",
    "u_core_reset_sync": "resets",
    "u_fabric_reset_sync": "resets",
}

# Rows of the specification's size table and the units each one covers
ESTIMATE_ROWS = {
    "Capture and sample buffer": ["capture", "sample_buffer"],
    "Window and load register": ["window"],
    "Four lanes": ["lanes"],
    "Four accumulate stages": ["accumulate"],
    "Register file (ENTRIES = 32)": ["register_file"],
    "Peak sorter and result buffer": ["peak_sorter", "result_buffer"],
    "Sequencer and PN jump": ["sequencer"],
    "Four fingers": ["fingers"],
    "Combiner and indicator": ["combiner"],
    "Bus, bridge and registers": ["ahb_slave", "bridge", "core_registers", "fabric_status"],
}
UNESTIMATED = [
    ("West input register", ["west_input"]),
    ("Searcher top", ["searcher_top"]),
    ("Reset synchronizers", ["resets"]),
    ("Top level", ["top"]),
]

MACRO = re.compile(r"^fakeram")
REGISTER = re.compile(r"DFF|^SDF")


def fail(message):
    print(f"unit_cells: FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def unit_of(path):
    if path == "":
        return "top"
    parts = re.sub(r"\[[^]]*\]", "", path).split(".")
    for depth in (2, 1):
        if len(parts) >= depth:
            key = ".".join(parts[:depth])
            if key in UNIT_KEYS:
                return UNIT_KEYS[key]
    return None


def module_sections(text):
    """Yield (name, cells, registers, macros) for each module of a Yosys stat report."""
    for match in re.finditer(r"^=== (\S+) ===\n(.*?)(?=^=== |\Z)", text, re.M | re.S):
        name, body = match.groups()
        total = re.search(r"^\s+(\d+)\s+\S+ cells$", body, re.M)
        if not total:
            fail(f"no cell count for module {name}")
        registers = 0
        macros = 0
        listed = 0
        for count, cell in re.findall(r"^\s+(\d+)\s+[\d.]+(?:E[+-]\d+)?\s+(\w+)$", body, re.M):
            if cell == "cells":
                continue
            listed += int(count)
            if MACRO.match(cell):
                macros += int(count)
            elif REGISTER.search(cell):
                registers += int(count)
        if listed != int(total.group(1)):
            fail(f"module {name} lists {listed} cells against its count of {total.group(1)}")
        yield name, int(total.group(1)), registers, macros


def total_cells(text, path):
    hierarchy = re.search(r"=== design hierarchy ===.*?^\s+(\d+)\s+\S+\s+\S+$", text, re.M | re.S)
    if hierarchy:
        return int(hierarchy.group(1))
    flat = re.findall(r"^\s+(\d+)\s+\S+ cells$", text, re.M)
    if len(flat) != 1:
        fail(f"no single cell count in {path}")
    return int(flat[0])


def estimates(text, path):
    section = re.search(r"^Area and outline\n~+\n(.*?)^\S[^\n]*\n[~-]+\n", text, re.M | re.S)
    if not section:
        fail(f"no section Area and outline in {path}")
    rows = re.findall(r"^   \* - (.+)\n     -(.*)$", section.group(1), re.M)
    table = {}
    for label, value in rows:
        number = re.search(r"\d[\d,]*", value)
        if label in ("Unit", "Total") or not number:
            continue
        if label not in ESTIMATE_ROWS:
            fail(f"size table row '{label}' of {path} covers no known unit")
        table[label] = int(number.group().replace(",", ""))
    missing = set(ESTIMATE_ROWS) - set(table)
    if missing:
        fail(f"size table of {path} lacks {', '.join(sorted(missing))}")
    return table


def main():
    hier_path = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_HIER
    flat_path = sys.argv[2] if len(sys.argv) > 2 else DEFAULT_FLAT
    spec_path = sys.argv[3] if len(sys.argv) > 3 else DEFAULT_SPEC

    # Sum the modules into units
    print(f"unit_cells: reading {hier_path}")
    hier = read(hier_path)
    if "=== design hierarchy ===" not in hier:
        fail(f"{hier_path} is not a hierarchical synthesis report")
    cells = {}
    registers = {}
    macros = 0
    modules = 0
    summed = 0
    for name, count, register_count, macro_count in module_sections(hier):
        path = name.split("$", 1)[1] if "$" in name else ""
        path = re.sub(r"^mangrove_srch\.?", "", path)
        unit = unit_of(path)
        if unit is None:
            fail(f"module {name} belongs to no unit")
        cells[unit] = cells.get(unit, 0) + count - macro_count
        registers[unit] = registers.get(unit, 0) + register_count
        macros += macro_count
        modules += 1
        summed += count
    total = total_cells(hier, hier_path)
    if summed != total:
        fail(f"modules of {hier_path} sum to {summed} cells against its total of {total}")
    print(f"unit_cells: {modules} modules, {total} cells, {macros} of them SRAM macros")

    # Read the flat count and the estimates
    print(f"unit_cells: reading {flat_path}")
    flat_total = total_cells(read(flat_path), flat_path)
    print(f"unit_cells: reading {spec_path}")
    table = estimates(read(spec_path), spec_path)

    # Print the table
    rule = "-" * 76
    print(rule)
    print(f"{'Unit':34} {'Estimate':>9} {'Synthesis':>10} {'Ratio':>7} {'Registers':>10}")
    print(rule)
    estimated_sum = 0
    measured_sum = 0
    for label, units in ESTIMATE_ROWS.items():
        measured = sum(cells.get(unit, 0) for unit in units)
        register_count = sum(registers.get(unit, 0) for unit in units)
        estimated_sum += table[label]
        measured_sum += measured
        print(f"{label:34} {table[label]:9,} {measured:10,} {measured / table[label]:7.2f} {register_count:10,}")
    for label, units in UNESTIMATED:
        measured = sum(cells.get(unit, 0) for unit in units)
        register_count = sum(registers.get(unit, 0) for unit in units)
        measured_sum += measured
        print(f"{label:34} {'-':>9} {measured:10,} {'':7} {register_count:10,}")
    print(rule)
    print(f"{'Standard cells':34} {estimated_sum:9,} {measured_sum:10,} {measured_sum / estimated_sum:7.2f} "
          f"{sum(registers.values()):10,}")
    print(f"{'With the SRAM macros, hierarchical':34} {'':9} {total:10,}")
    print(f"{'With the SRAM macros, flat':34} {'':9} {flat_total:10,}")
    print(rule)
    print(f"unit_cells: hierarchical synthesis has {total - flat_total:+,} cells "
          f"({100.0 * (total - flat_total) / flat_total:+.1f}%) against the flat one")
    if measured_sum + macros != total:
        fail(f"units sum to {measured_sum + macros} cells against the total of {total}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Minimum revisit cover hits of the register file

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
HEADER = "# SystemC::Coverage-3"
RECORD = re.compile(r"^C '(.*)' (\d+)$")
INSTANCE = re.compile(r"\.u_bank_(\d+)\.g_row\[(\d+)\]\.u_check\.minimum_revisit$")
THREADS = 2


class HitsError(Exception):
    pass


def log(message):
    print(f"revisit_hits: {message}", flush=True)


def entries_of_rtl():
    package = (PROJECT / "rtl" / "srch_pkg.sv").read_text(encoding="utf-8")
    found = re.search(r"localparam\s+int\s+ENTRIES\s*=\s*(\d+)\s*;", package)
    if not found:
        raise HitsError("cannot find ENTRIES in rtl/srch_pkg.sv")
    return int(found.group(1))


def run_bench(work):
    design = json.loads((PROJECT / "design.json").read_text(encoding="utf-8"))
    bench = design["bench"]
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "core_clk")
    work.mkdir(parents=True, exist_ok=True)
    for old in work.glob("*.dat"):
        old.unlink()

    # Build the bench with cover statements counted
    # The coverage check of sign-off counts lines and branches only, so this build adds
    # --coverage-user, which gives every cover statement a point of its own.
    sources = sorted(str(path) for path in (PROJECT / "sim").glob("*.sv"))
    sources += [str(PROJECT / name) for name in design["files"] + bench["files"]]
    command = [
        "verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
        "--coverage-user", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", bench["top"], "-j", str(THREADS), "--Mdir", str(work / "obj"), "-o", "bench",
        f"-I{PROJECT / 'rtl'}", f"-I{PROJECT / 'tb'}", f"-I{PROJECT / 'model'}",
    ] + sources
    log(f"building the bench in {work / 'obj'} ({len(sources)} files)")
    start = time.time()
    with open(work / "build.log", "w", encoding="utf-8") as build_log:
        if subprocess.run(command, cwd=PROJECT, stdout=build_log, stderr=subprocess.STDOUT,
                          env=dict(os.environ, MAKEFLAGS=f"-j{THREADS}")).returncode:
            raise HitsError(f"the bench did not build, see {work / 'build.log'}")
    log(f"built in {time.time() - start:.0f} s")

    # Run every bench test
    def run_test(plusarg):
        name = plusarg.split("=", 1)[1]
        data = work / f"test={name}.dat"
        result = subprocess.run(
            [str(work / "obj" / "bench"), plusarg, "+verilator+seed+1", f"+period_ns={period}",
             f"+verilator+coverage+file+{data}"],
            cwd=PROJECT, capture_output=True, text=True)
        (work / f"test={name}.log").write_text(result.stdout + result.stderr, encoding="utf-8")
        passed = result.returncode == 0 and "BENCH PASS" in result.stdout
        return name, passed, data

    with ThreadPoolExecutor(THREADS) as pool:
        results = list(pool.map(run_test, bench["plusargs"]))
    for name, passed, _ in results:
        log(f"test {name}: {'pass' if passed else 'FAIL'}")
    failed = [name for name, passed, _ in results if not passed]
    if failed:
        raise HitsError(f"bench tests failed: {', '.join(failed)}, see {work}/test=*.log")
    return [data for _, _, data in results]


def is_coverage(path):
    with open(path, encoding="utf-8", errors="replace") as stream:
        return stream.readline().rstrip("\n") == HEADER


def read_points(path):
    points = []
    with open(path, encoding="utf-8", errors="strict") as stream:
        lines = stream.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise HitsError(f"{path}: not a Verilator coverage file (first line '{lines[0][:40] if lines else ''}')")
    for number, line in enumerate(lines[1:], 2):
        found = RECORD.match(line)
        readable = line.translate({1: "|", 2: "="})[:80]
        if not found:
            raise HitsError(f"{path}:{number}: cannot parse '{readable}'")
        fields = {}
        for pair in found.group(1).split("\x01"):
            if not pair:
                continue
            key, separator, value = pair.partition("\x02")
            if not separator:
                raise HitsError(f"{path}:{number}: cannot parse '{readable}'")
            fields[key] = value
        points.append((fields, int(found.group(2))))
    return points


def count_hits(files):
    hits = {}
    hit_in = {}
    user_points = 0
    for path in files:
        for fields, count in read_points(path):
            if not fields.get("page", "").startswith("v_user/"):
                continue
            user_points += 1
            if fields.get("o") != "minimum_revisit":
                continue
            found = INSTANCE.search(fields.get("h", ""))
            if not found:
                raise HitsError(f"{path}: minimum_revisit cover at an unexpected place, '{fields.get('h')}'")
            key = (int(found.group(1)), int(found.group(2)))
            hits[key] = hits.get(key, 0) + count
            hit_in[key] = hit_in.get(key, 0) + (count > 0)
    if user_points == 0:
        raise HitsError("the coverage data holds no cover statements; it was built without --coverage-user")
    return hits, hit_in


def main():
    parser = argparse.ArgumentParser(description="Hit count of every minimum_revisit cover of the register file")
    parser.add_argument("data", nargs="*", help="Verilator coverage files, or folders holding them")
    parser.add_argument("--bench", metavar="WORK", help="build and run the bench with cover statements counted in WORK")
    parser.add_argument("--entries", type=int, help="register file entries (ENTRIES of rtl/srch_pkg.sv by default)")
    arguments = parser.parse_args()

    try:
        entries = arguments.entries or entries_of_rtl()
        files = []
        if arguments.bench:
            files += run_bench(Path(arguments.bench).resolve())
        for name in arguments.data:
            path = Path(name)
            if path.is_dir():
                # Skip Verilator's own file lists, which share the suffix
                found = [data for data in sorted(path.rglob("*.dat")) if is_coverage(data)]
                if not found:
                    raise HitsError(f"no coverage files in {path}")
                files += found
            elif path.is_file():
                files.append(path)
            else:
                raise HitsError(f"no {path}")
        if not files:
            raise HitsError("no coverage data; name .dat files or folders, or use --bench WORK")
        log(f"reading {len(files)} coverage files")
        hits, hit_in = count_hits(files)
    except (HitsError, OSError, UnicodeDecodeError, KeyError, ValueError) as error:
        log(f"FAIL: {error}")
        return 1

    # Report every entry
    rows = entries // 4
    expected = {(bank, row) for bank in range(4) for row in range(rows)}
    print(f"{'entry':>5} {'bank':>4} {'row':>3} {'hits':>8} {'files hit':>9}")
    missing = []
    zero = []
    for row in range(rows):
        for bank in range(4):
            entry = 4 * row + bank
            count = hits.get((bank, row))
            print(f"{entry:>5} {bank:>4} {row:>3} {'missing' if count is None else count:>8} "
                  f"{hit_in.get((bank, row), 0):>4} of {len(files)}")
            if count is None:
                missing.append(entry)
            elif count == 0:
                zero.append(entry)
    extra = sorted(set(hits) - expected)

    problems = []
    if missing:
        problems.append(f"no cover for entries {', '.join(map(str, missing))}")
    if zero:
        problems.append(f"never hit: entries {', '.join(map(str, zero))}")
    if extra:
        problems.append(f"covers beyond {entries} entries: {', '.join(f'bank {b} row {r}' for b, r in extra)}")
    if problems:
        log(f"FAIL: {'; '.join(problems)}")
        return 1
    log(f"PASS: all {entries} minimum_revisit covers hit, {min(hits.values())} to {max(hits.values())} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())

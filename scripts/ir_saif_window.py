#!/usr/bin/env python3
"""Switching activity over a time window.

    python3 scripts/ir_saif_window.py FROM_SAIF TO_SAIF FROM_NS TO_NS SCOPE OUTPUT_SAIF

FROM_SAIF and TO_SAIF are SAIF files of one run, both traced from time 0 and closed at FROM_NS and
TO_NS. The output holds, for every net below the instance path SCOPE (for example ir_window/bench/dut),
the toggles and the time at 0 and at 1 between the two times. The bench's own scopes are left out,
because their names are not SAIF names. A net or a line that can't be read stops the script with an
error.
"""

import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
OPEN = re.compile(r"^\s*\((SAIFILE|NET|INSTANCE)\s*(\S*)\s*$")
FIELD = re.compile(r"^\s*\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER|TIMESCALE|DURATION) (.*)\)\s*$")
SCALE = {"1ps": 1e-3, "1ns": 1.0, "1fs": 1e-6}


def fail(message):
    sys.exit(f"ir_saif_window: FAIL: {message}")


def walk(path):
    """Yield (kind, key or field, line) for each line, with nets keyed by their instance path."""
    blocks = []
    with open(path) as saif:
        for number, line in enumerate(saif, start=1):
            stripped = line.strip()
            match = NET.match(line)
            if match and blocks and blocks[-1] == "NET":
                names = [block[1] for block in blocks if isinstance(block, tuple)]
                yield "net", "/".join(names + [match.group(2)]), line, match
                continue
            match = OPEN.match(line)
            if match:
                blocks.append(("INSTANCE", match.group(2)) if match.group(1) == "INSTANCE" else match.group(1))
                yield "open", None, line, match
                continue
            match = FIELD.match(line)
            if match:
                yield "field", match.group(1), line, match
                continue
            if stripped == ")" and blocks:
                blocks.pop()
                yield "close", None, line, None
                continue
            if stripped == "" or stripped.startswith("//"):
                yield "other", None, line, None
                continue
            fail(f"can't read line {number} of {path}: {stripped[:80]}")
    if blocks:
        fail(f"{path} ends inside a block")


def read(path):
    nets = {}
    header = {}
    for kind, key, _, match in walk(path):
        if kind == "net":
            nets[key] = [int(value) for value in match.group(3, 4, 5, 6, 7, 8)]
        elif kind == "field":
            header[key] = match.group(2).strip()
    if not nets:
        fail(f"no nets in {path}")
    for field in ("DURATION", "TIMESCALE"):
        if field not in header:
            fail(f"no {field} in {path}")
    return nets, header


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    from_path, to_path, from_ns, to_ns, scope, out_path = sys.argv[1:]
    scope = scope.split("/")
    from_ns, to_ns = float(from_ns), float(to_ns)
    if not 0 < from_ns < to_ns:
        fail(f"window {from_ns} to {to_ns} ns is empty")

    # Read both files
    print(f"ir_saif_window: reading {from_path} and {to_path}")
    early, early_header = read(from_path)
    late, late_header = read(to_path)
    if early_header["TIMESCALE"] != late_header["TIMESCALE"] or late_header["TIMESCALE"] not in SCALE:
        fail(f"time scales {early_header['TIMESCALE']} and {late_header['TIMESCALE']}")
    # Each file ends at the first time step from its edge on, within a core cycle of it
    unit = SCALE[late_header["TIMESCALE"]]
    for header, ns in ((early_header, from_ns), (late_header, to_ns)):
        if not 0 <= int(header["DURATION"]) * unit - ns < 1.0:
            fail(f"a file lasts {int(header['DURATION']) * unit} ns, expected {ns} to {ns + 1.0}")
    from_ns = int(early_header["DURATION"]) * unit
    to_ns = int(late_header["DURATION"]) * unit
    missing = [key for key in late if key not in early]
    if missing:
        fail(f"{len(missing)} nets only in {to_path}, for example {missing[0]}")

    # Write the differences below the scope in the layout of the later file
    duration = int(late_header["DURATION"]) - int(early_header["DURATION"])
    toggles = 0
    nets = 0
    path = []
    written = []
    with open(out_path, "w") as out:
        for kind, key, line, match in walk(to_path):
            inside = path[:len(scope)] == scope
            if kind == "open":
                name = match.group(2) if match.group(1) == "INSTANCE" else None
                if name is not None:
                    path.append(name)
                    keep = path[:len(scope)] == scope or scope[:len(path)] == path
                else:
                    keep = match.group(1) == "SAIFILE" or inside
                written.append((name is not None, keep))
                if keep:
                    out.write(line)
            elif kind == "close":
                instance, keep = written.pop()
                if instance:
                    path.pop()
                if keep:
                    out.write(line)
            elif kind == "net":
                if not inside:
                    continue
                values = [late_value - early_value for early_value, late_value in zip(early[key], late[key])]
                if min(values) < 0:
                    fail(f"{key} counts less at {to_ns} ns than at {from_ns} ns")
                toggles += values[5]
                nets += 1
                out.write(f"{match.group(1)}({match.group(2)} (T0 {values[0]}) (T1 {values[1]}) (TZ {values[2]})"
                          f" (TX {values[3]}) (TB {values[4]}) (TC {values[5]}))\n")
            elif kind == "field" and key == "DURATION":
                out.write(f"(DURATION {duration})\n")
            else:
                out.write(line)
    if nets == 0:
        fail(f"no nets below {'/'.join(scope)}")
    print(f"ir_saif_window: {nets} nets below {'/'.join(scope)}, {toggles} toggles from {from_ns:.3f} to"
          f" {to_ns:.3f} ns, wrote {out_path}")


if __name__ == "__main__":
    main()

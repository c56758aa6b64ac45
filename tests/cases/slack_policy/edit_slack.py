#!/usr/bin/env python3
"""Copy of the release tables with one slack lowered."""

import shutil
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
tables = sorted(source.glob("*.tsv"))
if not tables:
    sys.exit(f"edit_slack: no tables in {source}")
if target.exists():
    shutil.rmtree(target)
target.mkdir(parents=True)
for table in tables:
    shutil.copy(table, target / table.name)

# Lower the worst func SS setup slack by 0.001 ps, the smallest step that the tables print
edited = target / "func_SS.tsv"
lines = edited.read_text().splitlines()
for number, line in enumerate(lines):
    fields = line.split("\t")
    if fields[2] == "setup":
        whole, fraction = fields[4].lstrip("-").split(".")
        thousandths = int(whole) * 1000 + int(fraction)
        if fields[4].startswith("-"):
            thousandths = -thousandths
        thousandths -= 1
        fields[4] = f"{'-' if thousandths < 0 else ''}{abs(thousandths) // 1000}.{abs(thousandths) % 1000:03d}"
        print(f"edit_slack: {fields[3]} from {line.split(chr(9))[4]} to {fields[4]} ps in {edited}")
        lines[number] = "\t".join(fields)
        break
else:
    sys.exit(f"edit_slack: no setup row in {edited}")
edited.write_text("\n".join(lines) + "\n")

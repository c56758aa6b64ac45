"""DRC window cases"""

# Run with $PYTHON_EXE: make_runs.py FOLDER. Writes small sign-off output folders for
# scripts/drc_windows.py on a 30 x 20 um die (3 x 2 windows): good (two windows drawn), no_report,
# no_figure, long_shapes (a window with no layer that stays inside it) and failed (a drc check that
# failed with 3 markers).
import json
import shutil
import sys
from pathlib import Path

import klayout.db as db


def window(path, x, y, long_only=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("block")
    boundary = layout.layer(235, 0)
    top.shapes(boundary).insert(db.DBox(0, 0, 30, 20))
    for number in (20, 25, 30, 40):
        layer = layout.layer(number, 0)
        if long_only:
            top.shapes(layer).insert(db.DBox(0, y - 0.1, 30, y + 0.1))
        else:
            top.shapes(layer).insert(db.DBox(x - 4, y - 4, x + 4, y + 4))
    layout.write(str(path))


def run(folder, report, windows):
    (folder / "drc").mkdir(parents=True)
    if report is not None:
        (folder / "report.json").write_text(json.dumps(report))
    for index, (x, y, long_only) in enumerate(windows):
        window(folder / "drc" / f"window{index}.gds", x, y, long_only)


root = Path(sys.argv[1])
shutil.rmtree(root, ignore_errors=True)
passed = {"checks": {"drc": {"status": "pass", "figures": {"drc_violations": {"value": 0}}}}}
run(root / "good", passed, [(5, 5, False), (25, 15, False)])
run(root / "no_report", None, [(5, 5, False)])
run(root / "no_figure", {"checks": {"drc": {"status": "pass", "figures": {}}}}, [(5, 5, False)])
run(root / "long_shapes", passed, [(15, 5, True)])
failed = {"checks": {"drc": {"status": "fail", "figures": {"drc_violations": {"value": 3}}}}}
run(root / "failed", failed, [(15, 15, False)])
print(f"make_runs: five cases in {root}")

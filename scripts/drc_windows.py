"""DRC window coverage"""

# Run with $PYTHON_EXE (it needs the klayout module). Each argument is the output folder of one
# sign-off run that held the drc check (signoff run --only drc --seed N --out FOLDER). The script
# prints each run's verdict and marker count, and a map of the die's 10 um windows that the runs
# drew between them. It fails when a run's drc check did not pass.
import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as db

WINDOW_UM = 10.0


def fail(message):
    print(f"drc_windows: FAIL: {message}")
    sys.exit(1)


def window_center(path):
    # Shapes that cross a window's edge are kept whole, so only layers whose extent stays near one
    # window locate it. The median of their centers is taken.
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} does not read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    xs = []
    ys = []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < 1.6 * WINDOW_UM and box.height() < 1.6 * WINDOW_UM:
            xs.append(box.center().x)
            ys.append(box.center().y)
    if len(xs) < 3:
        fail(f"{path}: only {len(xs)} layers stay inside one window, its place is not clear")
    return die, statistics.median(xs), statistics.median(ys)


def read_run(folder):
    report = folder / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    try:
        data = json.loads(report.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report} does not parse: {error}")
    checks = data.get("checks", {})
    drc = checks.get("drc") if isinstance(checks, dict) else None
    if drc is None:
        fail(f"{report} holds no drc check")
    markers = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if markers is None:
        fail(f"{report}: the drc check has no drc_violations figure")
    windows = sorted((folder / "drc").glob("window*.gds"))
    if not windows:
        fail(f"{folder / 'drc'} holds no window layouts")
    return drc.get("status"), markers, windows


def main():
    if len(sys.argv) < 2:
        print("usage: drc_windows.py SIGNOFF_OUT [SIGNOFF_OUT ...]")
        sys.exit(2)

    # Locate each run's windows
    drawn = {}
    failed = []
    die = None
    columns = rows = 0
    print(f"{'Run':<24} {'Verdict':<8} {'Markers':>8} {'Windows':>8} {'New':>5}")
    for argument in sys.argv[1:]:
        folder = Path(argument)
        status, markers, windows = read_run(folder)
        cells = set()
        for path in windows:
            box, x, y = window_center(path)
            if die is None:
                die = box
                columns = math.ceil(die.width() / WINDOW_UM)
                rows = math.ceil(die.height() / WINDOW_UM)
            elif abs(box.width() - die.width()) > 0.01 or abs(box.height() - die.height()) > 0.01:
                fail(f"{path} is of another die ({box.width():.2f} x {box.height():.2f} um)")
            column = min(columns - 1, int(x / (die.width() / columns)))
            row = min(rows - 1, int(y / (die.height() / rows)))
            cells.add((column, row))
        if status != "pass":
            failed.append(folder.name)
        new = cells - set(drawn)
        for cell in cells:
            drawn.setdefault(cell, []).append(folder.name)
        print(f"{folder.name:<24} {status:<8} {markers:>8} {len(cells):>8} {len(new):>5}")

    # Draw the map, north at the top
    total = columns * rows
    print()
    print(f"drc_windows: {len(drawn)} of {total} windows drawn ({100.0 * len(drawn) / total:.1f}%),"
          f" {columns} x {rows} of {die.width() / columns:.3f} um")
    for row in reversed(range(rows)):
        print("  " + "".join("#" if (column, row) in drawn else "." for column in range(columns)))
    if failed:
        fail(f"the drc check did not pass in {', '.join(failed)}")
    print("drc_windows: PASS")


if __name__ == "__main__":
    main()

"""Hand-off layout read back

Usage: handoff_check_gds.py LAYOUT. HANDOFF_CHECK_WORK names the folder for the status file.
The SRAM macros are streamed as abstracts, so their cells must be the only empty ones.
"""
import os
import sys

import klayout.db

ABSTRACT_CELLS = {"fakeram_256x64", "fakeram7_64x28"}


def fail(message):
    print(f"handoff-check: FAIL gds: {message}")
    sys.exit(1)


def main():
    path = sys.argv[1]
    work = os.environ["HANDOFF_CHECK_WORK"]
    name = os.path.basename(path)

    # Read the layout
    print(f"handoff-check: {name} into KLayout")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{name} is missing or empty")
    layout = klayout.db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"KLayout cannot read {name}: {error}")

    # Find the top cell
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["mangrove_srch"]:
        fail(f"the top cells are {tops}, not mangrove_srch alone")
    top = layout.cell("mangrove_srch")
    box = top.dbbox()
    print(f"handoff-check: top cell mangrove_srch, {box.width():.3f} x {box.height():.3f} um,"
          f" {layout.cells()} cells, {layout.layers()} layers")

    # List the empty cells
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() or (cell.child_cells() == 0 and
                                          all(cell.shapes(layer).is_empty() for layer in layout.layer_indexes())))
    print(f"handoff-check: empty cells {', '.join(empty) if empty else 'none'}")
    if set(empty) != ABSTRACT_CELLS:
        fail(f"the empty cells are {empty}, where only the SRAM abstracts {sorted(ABSTRACT_CELLS)} may be")

    with open(os.path.join(work, "gds.status"), "w") as status:
        status.write(f"PASS top mangrove_srch {box.width():.3f} x {box.height():.3f} um,"
                     f" SRAMs {', '.join(sorted(ABSTRACT_CELLS))} empty\n")
    print("handoff-check: PASS gds")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ----------------------------------------------------------------
# handoff_gds.py  Hand-off GDS of a level opened in KLayout
# ----------------------------------------------------------------

import os
import sys

import klayout.db as db

# The kit gives the SRAM macros no layout, so the GDS must reference
# each by its LEF name as an empty cell. kiln_mip is merged into the top
# with its own layout.
MACROS = {
    "kiln_mip": ["fakeram7_64x256"],
    "kiln_rmd": ["fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256"],
}
MERGED = {
    "kiln_mip": [],
    "kiln_rmd": ["kiln_mip"],
}


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in MACROS:
        sys.exit("usage: handoff_gds.py kiln_mip|kiln_rmd")
    level = sys.argv[1]
    path = os.path.join("build", "handoff", level, level + ".gds")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"handoff_gds level={level} result=FAIL: missing hand-off file {path}")

    layout = db.Layout()
    layout.read(path)

    misses = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        misses.append(f"top cells {tops}, not [{level}]")
    top = layout.cell(level)

    # Instances of each cell anywhere below the top, counted by cell index
    placed = {}
    if top is not None:
        for index in top.called_cells():
            placed[index] = 0
        iterator = top.begin_instances_rec()
        while not iterator.at_end():
            index = iterator.inst_cell().cell_index()
            placed[index] = placed.get(index, 0) + 1
            iterator.next()

    counts = []
    for name in MACROS[level]:
        cell = layout.cell(name)
        if cell is None:
            misses.append(f"no cell {name}")
            continue
        count = placed.get(cell.cell_index(), 0)
        counts.append(f"{name}={count}")
        if count == 0:
            misses.append(f"{name} is not referenced")
        if not cell.is_empty():
            misses.append(f"{name} has a layout of its own, not the kit's empty reference")

    for name in MERGED[level]:
        cell = layout.cell(name)
        if cell is None or cell.is_empty() or placed.get(cell.cell_index(), 0) != 1:
            misses.append(f"{name} is not merged in once with its layout")

    if top is not None:
        box = top.dbbox()
        size = f"{box.width():.3f}x{box.height():.3f}"
    else:
        size = "none"
    result = "FAIL" if misses else "PASS"
    for miss in misses:
        print(f"handoff_gds: {miss}")
    print(f"handoff_gds level={level} top={','.join(tops)} cells={layout.cells()} size_um={size} "
          f"macros={','.join(counts)} result={result}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

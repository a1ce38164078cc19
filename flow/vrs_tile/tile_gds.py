#!/usr/bin/env python3
# Tile GDS for the block's merge

# The flow merges the tile's GDS into the block's by cell name. pdngen names
# its vias by cut array alone, so the tile and the block both hold cells
# such as VIA_VIA45_1_2_58_58 with different enclosures, and the merge
# joins them: the block's stacks got the tile's 120 nm M5 pads (M5.AUX.3,
# "M5 may not bend") and the tile was no longer drawn as in its own GDS.
# The copy gives each of the tile's via cells the tile's prefix.

import sys

import klayout.db as db

source, target, prefix = sys.argv[1:4]

layout = db.Layout()
layout.read(source)
print(f"tile_gds: read {source}, top cell {layout.top_cell().name}")

# rename the tile's via cells
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = prefix + cell.name
        renamed += 1
if renamed == 0:
    sys.exit("tile_gds: no via cells found to rename")

layout.write(target)
print(f"tile_gds: {renamed} via cells renamed with prefix {prefix}, wrote {target}")

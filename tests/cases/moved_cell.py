"""Respin GDS with one cell moved, for the XOR check

Usage: python moved_cell.py IN.gds OUT.gds
"""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Move the first inverter one site to the east
for instance in top.each_inst():
    if instance.cell.name.startswith("sg13g2_inv_"):
        shift = int(round(0.48 / layout.dbu))
        print(f"moved cell: {instance.cell.name} at {instance.trans} moved by 0.48 um")
        instance.transform(db.Trans(shift, 0))
        break
else:
    sys.exit("moved cell: no inverter in the top cell")
layout.write(target)
print(f"moved cell: wrote {target}")

# No-fill marks over the block

import sys

import klayout.db as db

# Layers that the chip's fill must leave alone, as the kit's no-fill datatype
# GatPoly takes no mark, since the kit allows GatPoly no-fill areas of 400 x 400 um at most (GFil.i).
# Its fill stands on Activ fill, which the Activ mark keeps out.
NOFILL = 23
LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
KEEPOUT = 400.0

gds = sys.argv[1]
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
print(f"nofill marks: {gds}, top cell {top.name}")

# Mark the die less the PLL keep-out, which the chip fills with its own
die = top.dbbox()
if die.width() < 2 * KEEPOUT or die.height() < 2 * KEEPOUT:
    sys.exit(f"nofill marks: the die {die} is too small for the keep-out")
area = db.DPolygon([db.DPoint(die.left, die.bottom), db.DPoint(die.right - KEEPOUT, die.bottom),
                    db.DPoint(die.right - KEEPOUT, die.bottom + KEEPOUT), db.DPoint(die.right, die.bottom + KEEPOUT),
                    db.DPoint(die.right, die.top), db.DPoint(die.left, die.top)])
for name, number in LAYERS.items():
    index = layout.layer(number, NOFILL)
    top.shapes(index).clear()
    top.shapes(index).insert(area)
    print(f"nofill marks: {name}.nofill ({number}/{NOFILL}) over the die less the keep-out")

layout.write(gds)

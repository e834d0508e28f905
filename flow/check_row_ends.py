# N-well of row ends near SRAM macros
#
# Usage: check_row_ends.py LAYOUT.gds LAYOUT.def
# Puts a one-site filler at both ends of every row of the DEF and lists each place where its N-well
# would come within 1.8 um of a macro's N-well (rule NW.b1). A placed layout leaves row ends empty,
# which the routed layout fills, so this finds what the merged GDS of a placed layout cannot show.
# The filler's N-well reaches 0.24 um past its sides, from 1.75 to 4.17 um above an unflipped row's
# base and from 0.39 um below to 2.03 um above a flipped one's, as the kit's cells draw it.
# Exits 1 on any place, and 2 when the layout has no macro well or the DEF no row.

import re
import sys

import klayout.db as db

SPACE = 1.8
SITE = 480

# Read the macros' wells
gds_path, def_path = sys.argv[1], sys.argv[2]
print(f"check_row_ends: reading {gds_path}", flush=True)
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
dbu = layout.dbu
layer = layout.layer(31, 0)
macro_wells = db.Region()
for instance in top.each_inst():
    master = layout.cell(instance.cell_index)
    if master.name.startswith("RM_IHPSG13"):
        macro_wells.insert(db.Region(master.begin_shapes_rec(layer)).transformed(instance.cplx_trans))
macro_wells.merge()
if macro_wells.is_empty():
    print("check_row_ends: FAIL, no macro N-well found")
    sys.exit(2)

# Put a filler well at each row end
print(f"check_row_ends: reading rows of {def_path}", flush=True)
row_pattern = re.compile(r"ROW \S+ \S+ (\d+) (\d+) (N|FS) DO (\d+) BY 1 STEP (\d+)")
ends = db.Region()
rows = 0
units = None
for line in open(def_path):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    match = row_pattern.match(line)
    if not match:
        continue
    x0, y, orient, sites, step = int(match[1]), int(match[2]), match[3], int(match[4]), int(match[5])
    if step != SITE:
        print(f"check_row_ends: FAIL, unexpected site step {step}")
        sys.exit(2)
    rows += 1
    x1 = x0 + sites * step
    bottom, top_y = (y - 390, y + 2030) if orient == "FS" else (y + 1750, y + 4170)
    ends.insert(db.Box(x0 - 240, bottom, x0 + SITE + 240, top_y))
    ends.insert(db.Box(x1 - SITE - 240, bottom, x1 + 240, top_y))
if units != 1000:
    print(f"check_row_ends: FAIL, DEF units {units}, 1000 expected")
    sys.exit(2)
if rows == 0:
    print("check_row_ends: FAIL, the DEF has no row")
    sys.exit(2)
# Scale the DEF's nanometres to the GDS unit
ends = ends.transformed(db.ICplxTrans(0.001 / dbu))

# Find the nearest points of an edge pair
def nearest(pair):
    best = None
    for point, edge in ((pair.first.p1, pair.second), (pair.first.p2, pair.second),
                        (pair.second.p1, pair.first), (pair.second.p2, pair.first)):
        dx, dy = edge.dx(), edge.dy()
        length = dx * dx + dy * dy
        t = 0.0 if length == 0 else max(0.0, min(1.0, ((point.x - edge.p1.x) * dx + (point.y - edge.p1.y) * dy) / length))
        foot = (edge.p1.x + t * dx, edge.p1.y + t * dy)
        gap = ((point.x - foot[0]) ** 2 + (point.y - foot[1]) ** 2) ** 0.5
        if best is None or gap < best[0]:
            best = (gap, (point.x + foot[0]) / 2, (point.y + foot[1]) / 2)
    return best


# Measure and group by place
pairs = ends.separation_check(macro_wells, round(SPACE / dbu), db.Metrics.Euclidian)
places = pairs.polygons().sized(round(0.5 / dbu)).merged()
print(f"check_row_ends: {rows} rows, {places.count()} row ends within {SPACE} um of a macro's N-well")
for place in places.each():
    near = [pair for pair in pairs.each() if pair.bbox().touches(place.bbox())]
    gap, x, y = min(nearest(pair) for pair in near)
    print(f"{x * dbu:10.2f} {y * dbu:10.2f} {gap * dbu:6.3f}")
sys.exit(1 if places.count() else 0)

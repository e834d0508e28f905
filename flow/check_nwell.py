# N-well spacing between macros and standard cells
#
# Usage: check_nwell.py LAYOUT.gds [REPORT]
# Reads the kit's N-well layer (31/0) of a merged layout and lists every place where the N-well of
# standard cells comes closer than 1.8 um to the N-well of an SRAM macro without touching it. The two
# wells count as different nets, as rule NW.b1 treats them where either well has no tap of its own.
# Exits 1 on any place, and 2 when the layout has no macro or no N-well.

import sys

import klayout.db as db

NWELL = (31, 0)
SPACE = 1.8
MACRO_PREFIX = "RM_IHPSG13"

# Read the layout
layout_path = sys.argv[1]
report_path = sys.argv[2] if len(sys.argv) > 2 else None
print(f"check_nwell: reading {layout_path}", flush=True)
layout = db.Layout()
layout.read(layout_path)
top = layout.top_cell()
dbu = layout.dbu
layer = layout.find_layer(*NWELL)
if layer is None:
    print("check_nwell: FAIL, the layout has no N-well layer 31/0")
    sys.exit(2)

# Collect the macros' wells
macro_wells = db.Region()
macros = []
for instance in top.each_inst():
    master = layout.cell(instance.cell_index)
    if master.name.startswith(MACRO_PREFIX):
        macros.append((master.name, instance.bbox()))
        wells = db.Region(master.begin_shapes_rec(layer))
        macro_wells.insert(wells.transformed(instance.cplx_trans))
if not macros or macro_wells.is_empty():
    print(f"check_nwell: FAIL, {len(macros)} macros and no macro N-well found")
    sys.exit(2)
print(f"check_nwell: {len(macros)} macros", flush=True)

# Collect the cells' wells
cell_wells = db.Region(top.begin_shapes_rec(layer)) - macro_wells
macro_wells.merge()
cell_wells.merge()
if cell_wells.is_empty():
    print("check_nwell: FAIL, no standard-cell N-well found")
    sys.exit(2)
print(f"check_nwell: {cell_wells.count()} cell wells, {macro_wells.count()} macro wells", flush=True)

# Measure the space between the two
pairs = cell_wells.separation_check(macro_wells, round(SPACE / dbu), db.Metrics.Euclidian)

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


# Group the edge pairs by place
places = pairs.polygons().sized(round(0.5 / dbu)).merged()
lines = []
for place in places.each():
    box = place.bbox()
    near = [pair for pair in pairs.each() if pair.bbox().touches(box)]
    gap, x, y = min(nearest(pair) for pair in near)
    centre = db.Point(round(x), round(y))
    macro = next((name for name, macro_box in macros if macro_box.enlarged(round(SPACE / dbu)).contains(centre)), "?")
    lines.append(f"{x * dbu:10.2f} {y * dbu:10.2f} {gap * dbu:6.3f} {macro}")

# Report the places
text = [f"N-well of cells within {SPACE} um of a macro's N-well: {len(lines)} places",
        "         x          y  space  macro"] + lines
print("\n".join(text))
if report_path:
    with open(report_path, "w") as report:
        report.write("\n".join(text) + "\n")
sys.exit(1 if lines else 0)

# Layer density of a block's GDS

import multiprocessing
import sys

import klayout.db as db

# Layer, drawn and fill datatypes, global minimum and maximum, window minimum and maximum (percent)
# The limits are the kit's density rules; a dash marks a rule that the kit does not give.
LAYERS = [
    ("Activ", [(1, 0), (1, 22)], 35.0, 55.0, 25.0, 65.0),
    ("GatPoly", [(5, 0), (5, 22)], 15.0, None, None, None),
    ("Metal1", [(8, 0), (8, 22)], 35.0, 60.0, 25.0, 75.0),
    ("Metal2", [(10, 0), (10, 22)], 35.0, 60.0, 25.0, 75.0),
    ("Metal3", [(30, 0), (30, 22)], 35.0, 60.0, 25.0, 75.0),
    ("Metal4", [(50, 0), (50, 22)], 35.0, 60.0, 25.0, 75.0),
    ("Metal5", [(67, 0), (67, 22)], 35.0, 60.0, 25.0, 75.0),
    ("TopMetal1", [(126, 0), (126, 22)], 25.0, 70.0, None, None),
    ("TopMetal2", [(134, 0), (134, 22)], 25.0, 70.0, None, None),
]
WINDOW = 800.0
STEP = 400.0


# Windows of 800 um in steps of 400 um, and a last row and column against the top and right edges
def windows(width, height):
    xs = sorted(set([x * STEP for x in range(int((width - WINDOW) // STEP) + 1)] + [max(width - WINDOW, 0.0)]))
    ys = sorted(set([y * STEP for y in range(int((height - WINDOW) // STEP) + 1)] + [max(height - WINDOW, 0.0)]))
    return [db.DBox(x, y, min(x + WINDOW, width), min(y + WINDOW, height)) for x in xs for y in ys]


def measure(task):
    gds, name, sources = task
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    extent = top.dbbox()
    dbu = layout.dbu
    region = db.Region()
    for layer, datatype in sources:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += db.Region(top.begin_shapes_rec(index))
    region.merge()
    whole = region.area() * dbu * dbu / (extent.width() * extent.height()) * 100.0
    ratios = []
    for box in windows(extent.width(), extent.height()):
        ratios.append((region.area(box.to_itype(dbu)) * dbu * dbu / (box.width() * box.height()) * 100.0, box))
    return name, whole, min(ratios, key=lambda item: item[0]), max(ratios, key=lambda item: item[0])


def limit(value):
    return "-" if value is None else f"{value:.0f}"


gds = sys.argv[1]
threads = int(sys.argv[2]) if len(sys.argv) > 2 else 4
print(f"density: {gds}, windows of {WINDOW:.0f} um in steps of {STEP:.0f} um", flush=True)
with multiprocessing.Pool(threads) as pool:
    results = {name: result for name, *result in pool.map(measure, [(gds, name, sources) for name, sources, *_ in LAYERS])}
print(f"{'layer':10s} {'whole':>7s} {'min':>4s} {'max':>4s} {'window low':>10s} {'high':>6s} {'min':>4s} {'max':>4s}  lowest window (um)")
misses = 0
for name, sources, whole_min, whole_max, window_min, window_max in LAYERS:
    whole, (low, low_box), (high, _) = results[name]
    broken = ((whole_min is not None and whole < whole_min) or (whole_max is not None and whole > whole_max)
              or (window_min is not None and low < window_min) or (window_max is not None and high > window_max))
    misses += broken
    print(f"{name:10s} {whole:7.2f} {limit(whole_min):>4s} {limit(whole_max):>4s} {low:10.2f} {high:6.2f} "
          f"{limit(window_min):>4s} {limit(window_max):>4s}  ({low_box.left:.0f}, {low_box.bottom:.0f}){'  below or above a limit' if broken else ''}")
print(f"density: {misses} of {len(LAYERS)} layers below or above a limit")

# Layer density of a block's GDS

import json
import math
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
BOUNDARY = (189, 4)
WINDOW = 800.0
TILE = 200.0

# Windows of the whole die in steps of 400 um, as the first table has always given them
DIE_STEP = 400.0

# Windows over the block's own area in steps of 200 um, since the chip's grid need not meet the block's
OWN_STEP = 200.0
OWN_LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
JUDGED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# The PLL keep-out at the southeast corner of the die, which holds nothing of the block
KEEPOUT = 400.0


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        self.areas[(ix, iy)] = area


# Origins in one axis: steps from zero, and a last one against the far edge
def origins(length, step):
    return sorted(set([round(index * step, 3) for index in range(int((length - WINDOW) // step) + 1)]
                      + [round(length - WINDOW, 3)]))


def die_size(gds):
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    layer_map.map(db.LayerInfo(*BOUNDARY), 0)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    box = layout.top_cell().dbbox()
    if box.empty() or box.left != 0 or box.bottom != 0:
        raise SystemExit(f"density: {gds} has no boundary on {BOUNDARY[0]}/{BOUNDARY[1]} at the origin")
    return box.width(), box.height()


# Merged area of one layer in 200 um tiles on each grid that the windows need, and inside the keep-out
def measure(task):
    gds, name, sources, width, height, grids = task
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for number, (layer, datatype) in enumerate(sources):
        layer_map.map(db.LayerInfo(layer, datatype), number)
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    top = layout.top_cell()
    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = 2
    shapes = db.Region()
    for index in layout.layer_indexes():
        shapes += db.Region(top.begin_shapes_rec(index), store)
    shapes.merge()
    shapes.flatten()
    keepout_box = db.Box(round((width - KEEPOUT) / dbu), 0, round(width / dbu), round(KEEPOUT / dbu))
    keepout = db.Region(keepout_box)
    in_keepout = (shapes & keepout).area() * dbu * dbu
    own = shapes - keepout
    tiles = {}
    for grid in grids:
        whole = {}
        for label, region in (("die", shapes), ("own", own)):
            processor = db.TilingProcessor()
            processor.input("shapes", region)
            processor.dbu = dbu
            processor.tile_size(TILE, TILE)
            processor.tile_origin(*grid)
            processor.tiles(math.ceil((width - grid[0]) / TILE), math.ceil((height - grid[1]) / TILE))
            processor.threads = 2
            receiver = TileAreas()
            processor.output("areas", receiver)
            processor.queue("_output(areas, shapes.area(_tile.bbox))")
            processor.execute(f"density of {name}")
            for (ix, iy), area in receiver.areas.items():
                corner = (round(grid[0] + ix * TILE, 3), round(grid[1] + iy * TILE, 3))
                whole.setdefault(corner, {})[label] = area * dbu * dbu
        tiles.update(whole)
    total = shapes.area() * dbu * dbu
    return name, total, in_keepout, tiles


# Area of a rectangle inside the die and outside the keep-out
def own_area(x0, y0, x1, y1, width, height):
    x1 = min(x1, width)
    y1 = min(y1, height)
    area = max(0.0, x1 - x0) * max(0.0, y1 - y0)
    kx0 = max(x0, width - KEEPOUT)
    ky1 = min(y1, KEEPOUT)
    return area - max(0.0, x1 - kx0) * max(0.0, ky1 - y0)


def window_area(tiles, x, y, label):
    corners = [(round(x + dx * TILE, 3), round(y + dy * TILE, 3)) for dx in range(4) for dy in range(4)]
    missing = [corner for corner in corners if corner not in tiles]
    if missing:
        raise SystemExit(f"density: no tile at {missing[0]} for the window at ({x}, {y})")
    return sum(tiles[corner][label] for corner in corners)


def limit(value):
    return "-" if value is None else f"{value:.0f}"


def outside(value, low, high):
    return (low is not None and value < low) or (high is not None and value > high)


gds = sys.argv[1]
threads = int(sys.argv[2]) if len(sys.argv) > 2 else 4
map_file = sys.argv[3] if len(sys.argv) > 3 else None
width, height = die_size(gds)
die_windows = [(x, y) for x in origins(width, DIE_STEP) for y in origins(height, DIE_STEP)]
own_windows = [(x, y) for x in origins(width, OWN_STEP) for y in origins(height, OWN_STEP)]
grids = sorted(set((round(x % TILE, 3), round(y % TILE, 3)) for x, y in die_windows + own_windows))
print(f"density: {gds}, die {width:.2f} x {height:.2f} um, keep-out {KEEPOUT:.0f} x {KEEPOUT:.0f} um "
      f"at the southeast corner", flush=True)

# Measure each layer in a process of its own
with multiprocessing.Pool(threads) as pool:
    tasks = [(gds, name, sources, width, height, grids) for name, sources, *_ in LAYERS]
    results = {name: rest for name, *rest in pool.map(measure, tasks)}

# Table of the die, the kit's rules as they stand for the whole chip
die_area = width * height
print(f"\nDie: each layer over the whole die and its {WINDOW:.0f} um windows in steps of {DIE_STEP:.0f} um, "
      f"against the kit's limits, which hold for the whole chip")
print(f"{'layer':10s} {'whole':>7s} {'min':>4s} {'max':>4s} {'lowest':>7s} {'highest':>7s} {'min':>4s} {'max':>4s}  "
      f"lowest window (um)")
die_misses = []
for name, sources, whole_min, whole_max, window_min, window_max in LAYERS:
    total, in_keepout, tiles = results[name]
    whole = total / die_area * 100.0
    ratios = [(window_area(tiles, x, y, "die") / (WINDOW * WINDOW) * 100.0, x, y) for x, y in die_windows]
    low, low_x, low_y = min(ratios)
    high = max(ratios)[0]
    broken = outside(whole, whole_min, whole_max) or outside(low, window_min, None) or outside(high, None, window_max)
    if broken:
        die_misses.append(name)
    print(f"{name:10s} {whole:7.2f} {limit(whole_min):>4s} {limit(whole_max):>4s} {low:7.2f} {high:7.2f} "
          f"{limit(window_min):>4s} {limit(window_max):>4s}  ({low_x:.0f}, {low_y:.0f}){'  outside a limit' if broken else ''}")
print(f"density: {len(die_misses)} of {len(LAYERS)} layers outside a limit over the die "
      f"({', '.join(die_misses) if die_misses else 'none'}), for the chip's fill to settle")

# Table of the block's own area, the die less the keep-out
block_area = own_area(0.0, 0.0, width, height, width, height)
print(f"\nOwn area: {block_area / 1e6:.4f} mm2, the die less the keep-out. Each {WINDOW:.0f} um window in steps of "
      f"{OWN_STEP:.0f} um, over the block's part of it alone")
print(f"{'window (um)':>18s} {'part':>5s} " + " ".join(f"{name:>9s}" for name in OWN_LAYERS))
window_table = {}
for x, y in own_windows:
    part = own_area(x, y, x + WINDOW, y + WINDOW, width, height)
    row = {name: window_area(results[name][2], x, y, "own") / part * 100.0 for name in OWN_LAYERS}
    window_table[(x, y)] = row
    print(f"({x:7.2f}, {y:7.2f}) {part / (WINDOW * WINDOW) * 100.0:4.0f}% " + " ".join(f"{row[name]:9.2f}" for name in OWN_LAYERS))

print(f"\n{'layer':10s} {'own':>7s} {'lowest':>7s} {'highest':>7s} {'min':>4s} {'max':>4s}  {'lowest window (um)':>20s}  "
      f"keep-out (um2)")
own_misses = []
for name, sources, whole_min, whole_max, window_min, window_max in LAYERS:
    if name not in OWN_LAYERS:
        continue
    total, in_keepout, tiles = results[name]
    low, low_x, low_y = min((row[name], x, y) for (x, y), row in window_table.items())
    high = max(row[name] for row in window_table.values())
    judged = name in JUDGED_LAYERS
    broken = judged and (outside(low, window_min, None) or outside(high, None, window_max) or in_keepout > 0.0)
    if broken:
        own_misses.append(name)
    verdict = "  outside a limit" if broken else ("" if judged else "  not judged")
    print(f"{name:10s} {(total - in_keepout) / block_area * 100.0:7.2f} {low:7.2f} {high:7.2f} {limit(window_min):>4s} "
          f"{limit(window_max):>4s}  ({low_x:7.2f}, {low_y:7.2f})  {in_keepout:13.2f}{verdict}")

# Window map for pictures and records
if map_file:
    with open(map_file, "w") as handle:
        json.dump({"width": width, "height": height, "keepout": KEEPOUT, "window": WINDOW,
                   "windows": [{"x": x, "y": y, **row} for (x, y), row in window_table.items()]}, handle, indent=1)

print(f"density: {len(own_misses)} of {len(JUDGED_LAYERS)} layers with an own-area window outside the kit's window "
      f"limits or a shape in the keep-out ({', '.join(own_misses) if own_misses else 'none'})")
sys.exit(1 if own_misses else 0)

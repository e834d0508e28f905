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


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, ix, iy, tile, area, dbu, clip):
        corner = tile.to_dtype(dbu) if isinstance(tile, db.Box) else tile
        self.areas[(round(corner.left, 2), round(corner.bottom, 2))] = area


# Windows of 800 um in steps of 400 um from the origin, and a last row and column against the top and
# right edges, each as four tiles of 400 um on a grid through its own corner
def window_origins(width, height):
    xs = sorted(set([x * STEP for x in range(int((width - WINDOW) // STEP) + 1)] + [round(width - WINDOW, 2)]))
    ys = sorted(set([y * STEP for y in range(int((height - WINDOW) // STEP) + 1)] + [round(height - WINDOW, 2)]))
    return [(x, y) for x in xs for y in ys]


def measure(task):
    gds, name, sources = task
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    width = top.dbbox().width()
    height = top.dbbox().height()
    inputs = []
    for number, (layer, datatype) in enumerate(sources):
        index = layout.find_layer(layer, datatype)
        if index is not None:
            inputs.append((f"layer{number}", index))
    origins = window_origins(width, height)
    grids = sorted(set((x % STEP, y % STEP) for x, y in origins))
    tiles = {}
    for grid in grids:
        if not inputs:
            break
        processor = db.TilingProcessor()
        for input_name, index in inputs:
            processor.input(input_name, layout, top.cell_index(), index)
        processor.tile_size(STEP, STEP)
        processor.tile_origin(*grid)
        processor.threads = 2
        receiver = TileAreas()
        processor.output("areas", receiver)
        processor.queue(f"_output(areas, ({' + '.join(name for name, _ in inputs)}).area(_tile.bbox))")
        processor.execute(f"density of {name}")
        tiles.update(receiver.areas)
    scale = layout.dbu * layout.dbu
    whole = sum(area for (x, y), area in tiles.items() if (x % STEP, y % STEP) == (0.0, 0.0)) * scale
    ratios = []
    for x, y in origins:
        corners = [(round(x + dx, 2), round(y + dy, 2)) for dx in (0.0, STEP) for dy in (0.0, STEP)]
        area = sum(tiles.get(corner, 0) for corner in corners) * scale
        ratios.append((area / (WINDOW * WINDOW) * 100.0, x, y))
    return name, whole / (width * height) * 100.0, min(ratios), max(ratios)


def limit(value):
    return "-" if value is None else f"{value:.0f}"


gds = sys.argv[1]
threads = int(sys.argv[2]) if len(sys.argv) > 2 else 4
print(f"density: {gds}, windows of {WINDOW:.0f} um in steps of {STEP:.0f} um", flush=True)
with multiprocessing.Pool(threads) as pool:
    results = {name: rest for name, *rest in pool.map(measure, [(gds, name, sources) for name, sources, *_ in LAYERS])}
print(f"{'layer':10s} {'whole':>7s} {'min':>4s} {'max':>4s} {'lowest':>7s} {'highest':>7s} {'min':>4s} {'max':>4s}  lowest window (um)")
misses = 0
for name, sources, whole_min, whole_max, window_min, window_max in LAYERS:
    whole, (low, low_x, low_y), (high, _, _) = results[name]
    broken = ((whole_min is not None and whole < whole_min) or (whole_max is not None and whole > whole_max)
              or (window_min is not None and low < window_min) or (window_max is not None and high > window_max))
    misses += broken
    print(f"{name:10s} {whole:7.2f} {limit(whole_min):>4s} {limit(whole_max):>4s} {low:7.2f} {high:7.2f} "
          f"{limit(window_min):>4s} {limit(window_max):>4s}  ({low_x:.0f}, {low_y:.0f}){'  outside a limit' if broken else ''}")
print(f"density: {misses} of {len(LAYERS)} layers outside a limit of the kit's density rules")

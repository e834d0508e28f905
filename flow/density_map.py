# Density map of one layer near the keep-out corner

import math
import sys

import klayout.db as db

# Usage: density_map.py LAYER/DATATYPE... X0 Y0 X1 Y1 TILE OUT.ppm GDS...
# Each GDS gives one panel, side by side. A tile's shade runs from black (0%) to white (50% and
# over); tiles under 25% are drawn in red, and the keep-out in blue.
KEEPOUT = 400.0
SCALE = 6
GAP = 12

arguments = sys.argv[1:]
sources = []
while "/" in arguments[0]:
    layer, datatype = arguments.pop(0).split("/")
    sources.append((int(layer), int(datatype)))
x0, y0, x1, y1, tile = (float(value) for value in arguments[:5])
out = arguments[5]
inputs = arguments[6:]
columns = math.ceil((x1 - x0) / tile)
rows = math.ceil((y1 - y0) / tile)


class TileAreas(db.TileOutputReceiver):
    def __init__(self):
        self.areas = {}

    def put(self, column, row, tile_box, area, dbu, clip):
        self.areas[(column, row)] = area


# Merged area of the layer in each tile
def tile_areas(gds):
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
    width = layout.top_cell().dbbox().right
    shapes = db.Region()
    for index in layout.layer_indexes():
        shapes += db.Region(top.begin_shapes_rec_touching(index, db.DBox(x0, y0, x1, y1)))
    shapes.merge()
    processor = db.TilingProcessor()
    processor.input("shapes", shapes)
    processor.dbu = dbu
    processor.tile_size(tile, tile)
    processor.tile_origin(x0, y0)
    processor.tiles(columns, rows)
    processor.threads = 4
    receiver = TileAreas()
    processor.output("areas", receiver)
    processor.queue("_output(areas, shapes.area(_tile.bbox))")
    processor.execute("density map")
    areas = {key: area * dbu * dbu / (tile * tile) for key, area in receiver.areas.items()}
    print(f"density map: {gds}, {len(areas)} tiles", flush=True)
    return areas, width


# Paint each panel's tiles into one picture
panels = [tile_areas(gds) for gds in inputs]
width = len(panels) * columns * SCALE + (len(panels) - 1) * GAP
height = rows * SCALE
pixels = [[(255, 255, 255)] * width for _ in range(height)]
for number, (areas, die_width) in enumerate(panels):
    left = number * (columns * SCALE + GAP)
    for (column, row), density in areas.items():
        tile_x = x0 + column * tile
        tile_y = y0 + row * tile
        if tile_x >= die_width - KEEPOUT and tile_y < KEEPOUT:
            colour = (40, 60, 160)
        elif density < 0.25:
            shade = int(255 * density / 0.25)
            colour = (200, shade // 2, shade // 2)
        else:
            shade = min(255, int(255 * density / 0.5))
            colour = (shade, shade, shade)
        for y in range(SCALE):
            line = pixels[height - 1 - (row * SCALE + y)]
            for x in range(SCALE):
                line[left + column * SCALE + x] = colour
with open(out, "wb") as handle:
    handle.write(f"P6 {width} {height} 255\n".encode())
    for line in pixels:
        handle.write(bytes(value for pixel in line for value in pixel))
print(f"density map: {out}, {width} x {height} pixels")

"""Respin XOR below Metal1

Usage: python check_respin_xor.py BASE.gds RESPIN.gds LAYER_PROPERTIES.lyp REPORT THREADS
"""

import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

base_file, respin_file, properties_file, report_file, threads = sys.argv[1:6]

# Layers from Metal1 up, by the kit's names; every other layer of the kit is compared
BACK_END = {
    "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
    "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
    "MIM", "Vmim", "Passiv", "dfpad", "Polimide",
}
NAMED = ["Activ", "GatPoly", "Cont", "nSD", "pSD", "NWell", "PWell"]
DRAWN = ["Activ", "GatPoly", "Cont"]

# Read the kit's layer table
names = {}
for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
    name = entry.findtext("name")
    source = entry.findtext("source")
    if not name or not source or "/" not in source:
        continue
    layer, datatype = (int(part) for part in source.split("@")[0].strip().split("/"))
    names[(layer, datatype)] = name
back_numbers = {layer for (layer, _), name in names.items() if name.split(".")[0] in BACK_END}
front_end = sorted(key for key in names if key[0] not in back_numbers)
missing = [name for name in NAMED if not any(names[key].split(".")[0] == name for key in front_end)]
if missing:
    sys.exit(f"xor: the kit's layer table lacks {', '.join(missing)}")
print(f"xor: {len(front_end)} layers of the kit below Metal1, {len(back_numbers)} layer numbers from Metal1 up")

# Read both layouts
layouts = {}
for role, path in (("base", base_file), ("respin", respin_file)):
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        sys.exit(f"xor: {path} has no single top cell")
    layouts[role] = layout
    print(f"xor: read {role} {path}, top cell {layout.top_cell().name}")

# Fail on a layer that the kit's table does not know
for role, layout in layouts.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in names and info.layer not in back_numbers:
            sys.exit(f"xor: {role} holds layer {info.layer}/{info.datatype}, which the kit's table does not name")


# Return a layer's shapes of the whole hierarchy, its texts as small boxes at their origins
def layer_shapes(layout, key, store):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    region = db.Region(layout.top_cell().begin_shapes_rec(index), store)
    texts = db.Texts(layout.top_cell().begin_shapes_rec(index), store)
    if not texts.is_empty():
        region += texts.polygons(1)
    return region


# XOR each layer below Metal1 in deep mode
store = db.DeepShapeStore()
store.threads = int(threads)
rows = []
differs = 0
for key in front_end:
    name = names[key]
    base_region = layer_shapes(layouts["base"], key, store)
    respin_region = layer_shapes(layouts["respin"], key, store)
    if base_region.is_empty() and respin_region.is_empty():
        rows.append((name, key, 0, 0, 0))
        continue
    base_count = base_region.hier_count()
    respin_count = respin_region.hier_count()
    difference = (base_region ^ respin_region).count()
    rows.append((name, key, base_count, respin_count, difference))
    differs += difference > 0
    print(f"xor: {name} {key[0]}/{key[1]} base {base_count} respin {respin_count} shapes in the hierarchy, "
          f"difference {difference}", flush=True)

# A comparison without the drawn front-end layers proves nothing
for name in DRAWN:
    if not any(row[0].split(".")[0] == name and row[2] > 0 for row in rows):
        sys.exit(f"xor: the base layout has no {name} shapes")

# Write the report
with open(report_file, "w") as report:
    report.write("layer gds base_shapes respin_shapes xor_shapes\n")
    for name, key, base_count, respin_count, difference in rows:
        report.write(f"{name} {key[0]}/{key[1]} {base_count} {respin_count} {difference}\n")
    report.write(f"xor_layers {len(rows)}\nxor_layers_differ {differs}\n")
empty = sum(1 for row in rows if row[2] == 0 and row[3] == 0)
print(f"xor: {len(rows)} layers compared, {len(rows) - empty} drawn, {empty} empty in both, {differs} differ; report {report_file}")
if differs:
    print("xor: FAIL, the respin differs from the base below Metal1")
    sys.exit(1)
print("xor: PASS, no difference below Metal1")

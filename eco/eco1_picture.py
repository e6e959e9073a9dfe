"""Layout picture of the ECO database with the cells that the patch added marked.

klayout -b -r eco/eco1_picture.py -rd gds=GDS -rd def_=DEF -rd patch=PATCH_TCL -rd png=PNG -rd layers=LYP
"""

import re

import klayout.db as db
import klayout.lay as lay

names = set(re.findall(r"dbInst_create \$block \[\$db findMaster \S+\] \{([^}]*)\}", open(patch).read()))
if not names:
    raise SystemExit(f"{patch}: no added cell found")

# placed origins of the added cells, from the DEF's COMPONENTS
places = {}
units = 1000.0
for line in open(def_):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if match:
        name = match.group(1).replace("\\", "")
        if name in names:
            places[name] = (int(match.group(2)) / units, int(match.group(3)) / units)
missing = names - set(places)
if missing:
    raise SystemExit(f"{def_}: {len(missing)} added cells not placed, for example {sorted(missing)[0]}")

view = lay.LayoutView()
view.load_layout(gds)
view.load_layer_props(layers)
layout = view.cellview(0).layout()
top = view.cellview(0).cell
marker_layer = layout.layer(db.LayerInfo(1000, 0, "eco1"))

# a square of 30 um round each added cell, so that it shows at the picture's scale
for x, y in places.values():
    top.shapes(marker_layer).insert(db.DBox(x - 15.0, y - 15.0, x + 15.0, y + 15.0))

properties = lay.LayerPropertiesNode()
properties.source = "1000/0@1"
properties.fill_color = 0x00FFFF
properties.frame_color = 0x00FFFF
properties.dither_pattern = 0
properties.width = 3
view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 600)
print(f"{len(places)} added cells marked in {png}")

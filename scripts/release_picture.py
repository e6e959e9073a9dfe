"""Layout picture of the final database with the spare groups and the clock taps marked.

klayout -b -r scripts/release_picture.py -rd gds=GDS -rd def_=DEF -rd spares=SPARE_LIST -rd png=PNG -rd layers=LYP
"""

import re

import klayout.db as db
import klayout.lay as lay

# spare groups, from the spare list view
groups = {}
for line in open(spares):
    fields = line.split()
    if len(fields) != 5 or not fields[0].startswith("spare_"):
        raise SystemExit(f"{spares}: unread line {line.strip()!r}")
    group = fields[0].split("_")[1]
    groups.setdefault(group, []).append((float(fields[2]), float(fields[3])))
if not groups:
    raise SystemExit(f"{spares}: no spare cell")

# spine, tap and local buffers of the clock trees, from the DEF's COMPONENTS
taps = {}
units = 1000.0
for line in open(def_):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
    if match and re.match(r"(ctl_)?clk_(tap|spine|local)_", match.group(1)):
        taps[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
if not any("_tap_" in name for name in taps):
    raise SystemExit(f"{def_}: no clock tap buffer found")

view = lay.LayoutView()
view.load_layout(gds)
view.load_layer_props(layers)
layout = view.cellview(0).layout()
top = view.cellview(0).cell

# squares of 30 um on the groups and of 40 um on the taps, so that they show at
# the picture's scale
spare_layer = layout.layer(db.LayerInfo(1000, 0, "spares"))
for places in groups.values():
    x = sum(place[0] for place in places) / len(places)
    y = sum(place[1] for place in places) / len(places)
    top.shapes(spare_layer).insert(db.DBox(x - 15.0, y - 15.0, x + 15.0, y + 15.0))
tap_layer = layout.layer(db.LayerInfo(1001, 0, "taps"))
for name, (x, y) in taps.items():
    half = 20.0 if "_tap_" in name else 10.0
    top.shapes(tap_layer).insert(db.DBox(x - half, y - half, x + half, y + half))

for source, color in (("1000/0@1", 0x00FFFF), ("1001/0@1", 0xFF00FF)):
    properties = lay.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = 0
    properties.width = 3
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1200, 800)
print(f"{len(groups)} spare groups and {len(taps)} spine, tap and local buffers marked in {png}")

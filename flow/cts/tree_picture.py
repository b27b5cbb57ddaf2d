"""Clock-tree picture from the table that tree_dump.tcl writes (generates runs/wpe_clock_tree.png)."""
import sys

import klayout.db as db
import klayout.lay as lay

table, picture = sys.argv[1], sys.argv[2]
rows = []
with open(table) as handle:
    next(handle)
    for line in handle:
        kind, level, name, x, y, px, py, arrival = line.split()
        rows.append((kind, int(level), name, float(x), float(y), float(px), float(py), float(arrival)))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
layers = {}


def layer(key):
    if key not in layers:
        layers[key] = layout.layer(len(layers) + 1, 0)
    return layers[key]


def point(x, y):
    return db.DPoint(x, y)


# register arrival at SS in eight bins of 20 ps around the median
arrivals = sorted(row[7] for row in rows if row[0] == "register" and row[7] >= 0)
median = arrivals[len(arrivals) // 2] if arrivals else 0.0
bins = 8
levels = 6
for key in ["buffer", "gate"] + [f"level{index}" for index in range(levels)]:
    layer(key)
for kind, level, name, x, y, px, py, arrival in rows:
    if kind == "die":
        outline = [point(x, y), point(px, y), point(px, py), point(x, py), point(x, y)]
        top.shapes(layer("die")).insert(db.DPath(outline, 0.6))
    elif kind == "outline":
        top.shapes(layer("macro")).insert(db.DBox(x, y, px, py))
    elif kind in ("buffer", "gate"):
        top.shapes(layer(f"level{level % levels}")).insert(db.DPath([point(px, py), point(x, y)], 0.35))
        size = 0.9 if kind == "buffer" else 0.6
        top.shapes(layer(kind)).insert(db.DBox(x - size, y - size, x + size, y + size))
    elif kind == "register" and arrival >= 0:
        index = max(0, min(bins - 1, int((arrival - median) / 20.0 + bins / 2)))
        top.shapes(layer(f"arrival{index}")).insert(db.DBox(x - 0.35, y - 0.35, x + 0.35, y + 0.35))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
colors = {
    "die": 0x000000, "buffer": 0xd00000, "gate": 0x0050d0,
    "level0": 0x000000, "level1": 0x7a1fa2, "level2": 0xc2185b, "level3": 0x5d4037,
    "level4": 0x2e7d32, "level5": 0x00838f, "macro": 0xd8d8d8,
}
# registers from 80 ps early (blue) to 80 ps late (red) against the median
ramp = [0x1f3fbf, 0x2f7fdf, 0x2fbfbf, 0x3fbf5f, 0x9fcf2f, 0xefbf1f, 0xef7f1f, 0xcf1f1f]
for bin_index, color in enumerate(ramp):
    colors[f"arrival{bin_index}"] = color
for key, layer_index in layers.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layer_index + 1}/0@1"
    node.source_layer_index = layer_index
    node.source_cellview = index
    node.fill_color = colors.get(key, 0x808080)
    node.frame_color = colors.get(key, 0x808080)
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.zoom_fit()
view.max_hier()
view.save_image(picture, 640, 820)
print(f"registers {len(arrivals)}, arrival {arrivals[0]:.1f} to {arrivals[-1]:.1f} ps at SS, median {median:.1f}, "
      f"{sum(1 for row in rows if row[0] == 'buffer')} buffers, {sum(1 for row in rows if row[0] == 'gate')} gates")

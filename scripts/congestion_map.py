#!/usr/bin/env python3
# ==============================================================================
# congestion_map.py
# Generates doc/images/gifu_fdg_congestion.png from the gcell table
# ==============================================================================

import sys

import numpy as np

import klayout.db as db
import klayout.lay as lay

LAYER_GROUPS = (("HORIZONTAL", ("M2", "M4", "M6")), ("VERTICAL", ("M3", "M5", "M7")))

# Share of capacity in use, coloured by steps. The full gcells of a slice
# whose abstract blocks a layer are drawn grey, and a gcell over capacity
# black. The smallest share over capacity is 23/22.
BLOCKED = -0.1
OVER = 1.02
TOP = 1.25
BLOCKED_SHARE = 0.9
COLOURS = (
    (BLOCKED, 0xb4b4b4, 0xb4b4b4),
    (0.0,     0xb4b4b4, 0xffffcc),
    (0.5,     0xfed976, 0xfed976),
    (0.8,     0xfd8d3c, 0xfd8d3c),
    (0.95,    0xe32a00, 0xe32a00),
    (1.0,     0x990000, 0x990000),
    (OVER,    0x990000, 0x000000),
    (TOP,     0x000000, 0x000000),
)

# Drawing sizes in um, and the picture's width in pixels
PANEL_GAP    = 34.0
TITLE_HEIGHT = 10.0
NOTE_HEIGHT  = 7.0
LEGEND_WIDTH = 300.0
LEGEND_BAR   = 12.0
IMAGE_WIDTH  = 2400


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

class Table:
    """The gcell table as arrays of row by column."""

    def __init__(self, path):
        with open(path) as handle:
            header = handle.readline().strip().split(",")
        index = {name: number for number, name in enumerate(header)}
        missing = {"column", "row", "x_um", "y_um", "width_um", "height_um", "block", "fence"} - set(index)
        if missing or not any(name.endswith("_usage") for name in header):
            sys.exit(f"{path}: not a gcell table, missing {', '.join(sorted(missing)) or 'the layers'}")
        numeric = [number for number, name in enumerate(header) if name not in ("block", "fence")]
        values = np.loadtxt(path, delimiter=",", skiprows=1, usecols=numeric, ndmin=2)
        names = np.loadtxt(path, delimiter=",", skiprows=1, usecols=[index["block"]], dtype=str, ndmin=1)
        fences = np.loadtxt(path, delimiter=",", skiprows=1, usecols=[index["fence"]], dtype=str, ndmin=1)
        field = {name: values[:, numeric.index(number)] for name, number in index.items() if number in numeric}

        columns = field["column"].astype(int)
        rows = field["row"].astype(int)
        self.shape = (rows.max() + 1, columns.max() + 1)
        if len(rows) != self.shape[0] * self.shape[1]:
            sys.exit(f"{path}: {len(rows)} gcells, not a full grid of {self.shape[1]} x {self.shape[0]}")

        def grid(values):
            array = np.zeros(self.shape, dtype=values.dtype)
            array[rows, columns] = values
            return array

        self.x = grid(field["x_um"])
        self.y = grid(field["y_um"])
        self.width = grid(field["width_um"])
        self.height = grid(field["height_um"])
        self.block = grid(names.astype(object))
        self.fence = grid(fences.astype(object))
        self.layers = [name[: -len("_usage")] for name in header if name.endswith("_usage")]
        self.usage = {layer: grid(field[f"{layer}_usage"].astype(int)) for layer in self.layers}
        self.capacity = {layer: grid(field[f"{layer}_capacity"].astype(int)) for layer in self.layers}
        self.die = (0.0, 0.0, float((self.x + self.width).max()), float((self.y + self.height).max()))

        self.blocks = {}
        for name in sorted(set(names) - {""}):
            inside = self.block == name
            self.blocks[name] = (
                float(self.x[inside].min()), float(self.y[inside].min()),
                float((self.x + self.width)[inside].max()), float((self.y + self.height)[inside].max()),
            )
        self.region = self.regions()

    def regions(self):
        """Strip below the slices, north rows above, channels between them,
        edges outside the first and last slice."""
        region = np.full(self.shape, "slice", dtype=object)
        if not self.blocks:
            region[:] = "strip"
            return region
        boxes = list(self.blocks.values())
        row_low = min(box[1] for box in boxes)
        row_high = max(box[3] for box in boxes)
        west = min(box[0] for box in boxes)
        east = max(box[2] for box in boxes)
        x_centre = self.x + self.width / 2
        y_centre = self.y + self.height / 2
        free = self.block == ""
        region[free & (y_centre < row_low)] = "strip"
        region[free & (y_centre > row_high)] = "north"
        middle = free & (y_centre >= row_low) & (y_centre <= row_high)
        region[middle & (x_centre > west) & (x_centre < east)] = "channel"
        region[middle & ((x_centre <= west) | (x_centre >= east))] = "edge"
        return region

    def blocked(self, layer):
        """Full gcells of the blocks that are full over most of their area
        on a layer. The gcells along a block's edge keep the tracks of its
        pins."""
        mask = np.zeros(self.shape, dtype=bool)
        full = self.usage[layer] >= self.capacity[layer]
        for name in self.blocks:
            inside = self.block == name
            if full[inside].mean() >= BLOCKED_SHARE:
                mask |= inside & full
        return mask

    def share(self, layer):
        capacity = self.capacity[layer]
        share = np.where(capacity > 0, self.usage[layer] / np.maximum(capacity, 1), BLOCKED)
        share[self.blocked(layer)] = BLOCKED
        return np.minimum(share, TOP)

    def neighbour(self, row, column):
        """The block nearest to a gcell along x."""
        x_centre = self.x[row, column] + self.width[row, column] / 2
        distance = {name: max(box[0] - x_centre, x_centre - box[2], 0.0) for name, box in self.blocks.items()}
        return min(distance, key=distance.get) if distance else "no block"

    def places(self):
        """Each fence of the strip, the strip outside them, and the channel
        east of each block, as masks by name."""
        strip = self.region == "strip"
        names = sorted(set(self.fence[strip]) - {""}, key=lambda name: self.x[strip & (self.fence == name)].min())
        places = [(f"fence {name}", strip & (self.fence == name)) for name in names]
        places.append(("strip outside fences", strip & (self.fence == "")))

        x_centre = self.x + self.width / 2
        boxes = sorted(self.blocks.items(), key=lambda item: item[1][0])
        for (name, box), (next_name, next_box) in zip(boxes, boxes[1:]):
            channel = (self.region == "channel") & (x_centre >= box[2]) & (x_centre < next_box[0])
            places.append((f"channel {name}-{next_name}", channel))
        return places


# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

def summary(table):
    print(f"congestion-map: {table.shape[1]} x {table.shape[0]} gcells, die "
          f"{table.die[2]:.2f} x {table.die[3]:.2f} um, {len(table.blocks)} blocks")
    print("congestion-map: layer  region   gcells  mean   worst  from 90%   full     over")
    for layer in table.layers:
        usage, capacity = table.usage[layer], table.capacity[layer]
        blocked = table.blocked(layer)
        for region in ("strip", "channel", "north", "edge", "slice"):
            inside = (table.region == region) & ~blocked
            count = int(inside.sum())
            if count == 0:
                continue
            share = np.where(inside, usage / np.maximum(capacity, 1), -1.0)
            row, column = np.unravel_index(np.argmax(share), share.shape)
            high = int((inside & (usage >= 0.9 * capacity)).sum())
            full = int((inside & (usage >= capacity)).sum())
            over = int((inside & (usage > capacity)).sum())
            mean = 100.0 * (usage[inside] / np.maximum(capacity[inside], 1)).mean()
            print(f"congestion-map: {layer:<6} {region:<8} {count:>6}  {mean:3.0f}%   "
                  f"{usage[row, column]:>2}/{capacity[row, column]:<3} "
                  f"{100.0 * high / count:6.1f}%  {100.0 * full / count:6.1f}%  {over}")

    # Share of the gcells at 90% or more, and at capacity, per place
    print(f"congestion-map: {'place':<28}" + "".join(f"  {layer:>11}" for layer in table.layers))
    for name, inside in table.places():
        count = max(int(inside.sum()), 1)
        shares = []
        for layer in table.layers:
            usage, capacity = table.usage[layer], table.capacity[layer]
            high = 100.0 * (inside & (usage >= 0.9 * capacity)).sum() / count
            full = 100.0 * (inside & (usage >= capacity)).sum() / count
            shares.append(f"  {high:5.1f}/{full:5.1f}")
        print(f"congestion-map: {name:<28}" + "".join(shares))

    for layer in table.layers:
        usage, capacity = table.usage[layer], table.capacity[layer]
        for row, column in zip(*np.nonzero(usage > capacity)):
            print(f"congestion-map: over {layer} {usage[row, column]}/{capacity[row, column]} "
                  f"at ({table.x[row, column]:.2f}, {table.y[row, column]:.2f}) um, "
                  f"{table.region[row, column]}, fence {table.fence[row, column] or 'none'}, "
                  f"nearest {table.neighbour(row, column)}")


# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

def colour_map():
    mapping = lay.ImageDataMapping()
    mapping.clear_colormap()
    for value, left, right in COLOURS:
        mapping.add_colormap_entry((value - BLOCKED) / (TOP - BLOCKED), left, right)
    return mapping


def heat_image(values, pixel, x, y):
    """An image of a row-by-column array, its first row at the bottom."""
    rows, columns = values.shape
    image = lay.Image(columns, rows, db.DCplxTrans(pixel, 0, False, x, y),
                      [float(value) for value in values.ravel()])
    image.data_mapping = colour_map()
    image.min_value = BLOCKED
    image.max_value = TOP
    return image


def layer_node(source, colour, solid):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.frame_color = colour
    node.fill_color = colour
    node.dither_pattern = 0 if solid else 1
    node.width = 1
    return node


def draw(table, picture):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CONGESTION")
    frames = layout.layer(1, 0)
    letters = layout.layer(2, 0)
    font = db.TextGenerator.default_generator()

    def text(string, x, y, height):
        region = font.text(string, layout.dbu, height)
        top.shapes(letters).insert(region.moved(round(x / layout.dbu), round(y / layout.dbu)))

    def frame(box):
        top.shapes(frames).insert(db.DPath([db.DPoint(box[0], box[1]), db.DPoint(box[2], box[1]),
                                            db.DPoint(box[2], box[3]), db.DPoint(box[0], box[3]),
                                            db.DPoint(box[0], box[1])], 0.6))

    die_width, die_height = table.die[2], table.die[3]
    pixel = float(table.width[0, 0])
    images = []
    panel_top = 0.0
    for group, layers in LAYER_GROUPS:
        for layer in layers:
            if layer not in table.layers:
                continue
            base = panel_top - die_height
            text(f"{layer}  {group}", 0.0, panel_top + 4.0, TITLE_HEIGHT)
            images.append(heat_image(table.share(layer), pixel, 0.0, base))
            frame((0.0, base, die_width, panel_top))
            for box in table.blocks.values():
                frame((box[0], base + box[1], box[2], base + box[3]))
            panel_top = base - PANEL_GAP

    # Colour bar and its steps
    legend_y = panel_top + PANEL_GAP - 2.0 * TITLE_HEIGHT - LEGEND_BAR
    steps = np.linspace(0.0, TOP, 251)[1:]
    bar_rows = round(LEGEND_BAR * len(steps) / LEGEND_WIDTH)
    images.append(heat_image(np.tile(steps, (bar_rows, 1)), LEGEND_WIDTH / len(steps), 0.0, legend_y))
    frame((0.0, legend_y, LEGEND_WIDTH, legend_y + LEGEND_BAR))
    for value, label in ((0.0, "0"), (0.5, "50"), (0.8, "80"), (1.0, "100 %")):
        x = LEGEND_WIDTH * value / TOP
        text(label, x - 2.0, legend_y - NOTE_HEIGHT - 3.0, NOTE_HEIGHT)
    text("OVER", LEGEND_WIDTH * 1.1 / TOP, legend_y - NOTE_HEIGHT - 3.0, NOTE_HEIGHT)
    swatch = LEGEND_WIDTH + 30.0
    images.append(heat_image(np.array([[BLOCKED]]), LEGEND_BAR, swatch, legend_y))
    frame((swatch, legend_y, swatch + LEGEND_BAR, legend_y + LEGEND_BAR))
    text("FULL, LAYER BLOCKED BY THE SLICE", swatch + LEGEND_BAR + 5.0, legend_y + 2.5, NOTE_HEIGHT)
    text("SHARE OF EACH GCELL CAPACITY IN USE AFTER GLOBAL ROUTING. THE RESERVE AND BLOCKAGES COUNT AS IN USE. "
         "GENERATED BY SCRIPTS/CONGESTION_MAP.PY.",
         0.0, legend_y - 2.0 * NOTE_HEIGHT - 10.0, NOTE_HEIGHT)
    bottom = legend_y - 2.0 * NOTE_HEIGHT - 16.0

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.insert_layer(view.end_layers(), layer_node("1/0@1", 0x202020, False))
    view.insert_layer(view.end_layers(), layer_node("2/0@1", 0x000000, True))
    for image in images:
        view.insert_image(image)
    view.max_hier()

    margin = 8.0
    extent = db.DBox(-margin, bottom - margin, die_width + margin, TITLE_HEIGHT + 4.0 + margin)
    view.zoom_box(extent)
    height = round(IMAGE_WIDTH * extent.height() / extent.width())
    view.save_image(picture, IMAGE_WIDTH, height)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: congestion_map.py CONGESTION_CSV PICTURE_PNG")
    table = Table(sys.argv[1])
    summary(table)
    draw(table, sys.argv[2])
    print(f"congestion-map: wrote {sys.argv[2]}")


if __name__ == "__main__":
    main()

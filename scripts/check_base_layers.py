# ==============================================================================
# check_base_layers.py
# XOR of two streams on every layer below M1
# ==============================================================================

"""Usage: check_base_layers.py A0.gds B1.gds LAYERMAP [TECHNOLOGY.lyt]"""

import re
import sys

import klayout.db as db

# Layers from M1 up, by name in the kit's layer map
METAL_LAYERS = {f"M{level}" for level in range(1, 10)} | {f"V{level}" for level in range(1, 10)}


def map_entries(map_file):
    """(name, purpose, layer, datatype) of a kit layer map or a KLayout
    technology's layer_map, whose entries read 'M1.PIN : 19/251'."""
    with open(map_file) as handle:
        text = handle.read()
    if map_file.endswith(".lyt"):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
            base, _, purpose = name.partition(".")
            yield base, purpose or "drawing", int(layer), int(datatype)
        return
    for line in text.splitlines():
        fields = line.split()
        if len(fields) < 4 or fields[0].startswith("#"):
            continue
        if fields[2].isdigit() and fields[3].isdigit():
            yield fields[0], fields[1], int(fields[2]), int(fields[3])


def base_layers(map_files):
    """(layer, datatype) pairs of the maps that lie below M1, with their
    names, and every pair that the maps name."""
    named = {}
    every = set()
    for map_file in map_files:
        for name, purpose, layer, datatype in map_entries(map_file):
            every.add((layer, datatype))
            if name.upper() not in METAL_LAYERS:
                named.setdefault((layer, datatype), f"{name}.{purpose}")
    return named, every


def read_stream(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        print(f"FAIL  cannot read {path}: {error}")
        sys.exit(1)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"FAIL  {path} has {len(tops)} top cells")
        sys.exit(1)
    return layout, tops[0]


def stream_layers(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    first_path, second_path = sys.argv[1:3]
    named, every = base_layers(sys.argv[3:])

    first, first_top = read_stream(first_path)
    second, second_top = read_stream(second_path)
    first_layers = stream_layers(first)
    second_layers = stream_layers(second)

    failures = 0
    unknown = sorted((set(first_layers) | set(second_layers)) - every)
    for layer, datatype in unknown:
        print(f"FAIL  layer {layer}/{datatype} is not in the layer map")
        failures += 1

    # Deep regions keep the cell hierarchy, so that unchanged cells compare
    # once rather than once per placement.
    store = db.DeepShapeStore()
    compared = 0
    for key in sorted(named):
        if key not in first_layers and key not in second_layers:
            continue
        regions = []
        for layout, top, layers in ((first, first_top, first_layers), (second, second_top, second_layers)):
            if key in layers:
                regions.append(db.Region(top.begin_shapes_rec(layers[key]), store))
            else:
                regions.append(db.Region())
        difference = regions[0] ^ regions[1]
        count = difference.count()
        compared += 1
        if count:
            box = difference.bbox()
            print(f"FAIL  {named[key]:<20} {key[0]}/{key[1]}: {count} differences within "
                  f"({box.left * first.dbu:.3f}, {box.bottom * first.dbu:.3f}) to "
                  f"({box.right * first.dbu:.3f}, {box.top * first.dbu:.3f}) um")
            failures += 1
        else:
            print(f"PASS  {named[key]:<20} {key[0]}/{key[1]}: {regions[0].count()} shapes, no difference")

    if compared == 0:
        print("FAIL  no layer below M1 in either stream")
        failures += 1
    if failures:
        print(f"base layers: {failures} failed")
        sys.exit(1)
    print(f"base layers: {compared} layers equal")


if __name__ == "__main__":
    main()

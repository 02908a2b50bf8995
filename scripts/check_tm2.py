"""Fails when the block draws on TopMetal2, and counts TM2.bR spacing misses there."""
import argparse
import os
import sys

import klayout.db as db

# TM2.bR: lines wider than 5 um that run side by side for over 50 um keep 5 um apart
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def topmetal2_layers(layer_map):
    pairs = set()
    with open(layer_map) as channel:
        for line in channel:
            words = line.split()
            if len(words) >= 4 and any(word.split("/")[0] == "TopMetal2" for word in words[:2]):
                pairs.add((int(words[-2]), int(words[-1])))
    if (134, 0) not in pairs:
        fail(f"{layer_map} gives no drawing layer for TopMetal2")
    return sorted(pairs)


def spacing_misses(layout, cell, layer):
    dbu = layout.dbu
    lines = db.Region(cell.begin_shapes_rec(layer)).merged()
    half = int(round(WIDE_UM / 2 / dbu))
    wide = lines.sized(-half).sized(half) & lines
    if wide.is_empty():
        return 0
    projection = int(round(RUN_UM / dbu)) + 1
    distance = int(round(SPACE_UM / dbu))
    # Spacing from every line to a wide one, then inside a wide line's own notches
    between = lines.separation_check(wide, distance, metrics=db.Metrics.Projection, min_projection=projection)
    notches = wide.space_check(distance, metrics=db.Metrics.Projection, min_projection=projection)
    return between.count() + notches.count()


def main():
    kit_map = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", default="build/final/narok_irc.gds")
    parser.add_argument("--map", default=kit_map, help="the kit's layer map")
    options = parser.parse_args()

    for path in (options.gds, options.map):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    layout = db.Layout()
    layout.read(options.gds)
    tops = layout.top_cells()
    if not tops:
        fail(f"{options.gds} has no top cell")

    drawn = 0
    misses = 0
    for number, datatype in topmetal2_layers(options.map):
        layer = layout.find_layer(number, datatype)
        if layer is None:
            continue
        for top in tops:
            shapes = sum(1 for _ in top.begin_shapes_rec(layer).each())
            if shapes:
                print(f"info  {shapes} shapes on TopMetal2 {number}/{datatype} in {top.name}")
            drawn += shapes
            if datatype == 0:
                misses += spacing_misses(layout, top, layer)

    print(f"info  TM2.bR: {misses} spacing violations")
    if drawn or misses:
        fail(f"{options.gds}: {drawn} shapes on TopMetal2, {misses} TM2.bR violations")
    print(f"pass  {options.gds}: nothing on TopMetal2")


if __name__ == "__main__":
    main()

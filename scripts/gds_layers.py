"""Layer by layer comparison of two GDS files, a base and a metal-only change on it."""
import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def kit_layer_names(properties):
    names = {}
    for node in ElementTree.parse(properties).iter("properties"):
        match = re.fullmatch(r"(\d+)/(\d+)", (node.findtext("source") or "").strip())
        if match and node.findtext("name"):
            names.setdefault((int(match[1]), int(match[2])), node.findtext("name").strip())
    if not names:
        fail(f"{properties} names no layer")
    return names


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout


# Path as written into the table
# Absolute paths lead into build folders, so only as many trailing parts are kept as tell the two apart.
def shown(path, other):
    if not os.path.isabs(path):
        return path
    inside = os.path.relpath(path)
    if not inside.startswith(".."):
        return inside
    parts = path.split(os.sep)
    others = os.path.abspath(other).split(os.sep)
    for size in range(2, len(parts)):
        if parts[-size:] != others[-size:]:
            return "/".join(parts[-size:])
    return parts[-1]


# Flat count of polygons and boxes, and the flat labels with their places in um
# The labels are only gathered where some cell holds text on the layer, because a flat walk for
# texts takes seconds on a layer that has none.
def flat_shapes(layout, key):
    layer = layout.layer(*key)
    top = layout.top_cell()
    count = db.Region(top.begin_shapes_rec(layer)).count()
    labels = collections.Counter()
    if any(next(iter(cell.shapes(layer).each(db.Shapes.STexts)), None) is not None for cell in layout.each_cell()):
        dbu = layout.dbu
        for text in db.Texts(top.begin_shapes_rec(layer)).each():
            labels[text.string, round(text.x * dbu, 6), round(text.y * dbu, 6)] += 1
    return count, labels


class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, area, dbu, clip):
        self.total += area


# XOR of the merged shapes, tile by tile, so that one tile of flat shapes is in memory per thread
def xor_area(base, change, key, tile_um, threads):
    process = db.TilingProcessor()
    process.dbu = base.dbu
    process.tile_size(tile_um, tile_um)
    process.threads = threads
    process.input("a", base.top_cell().begin_shapes_rec(base.layer(*key)))
    process.input("b", change.top_cell().begin_shapes_rec(change.layer(*key)))
    area = AreaSum()
    process.output("area", area)
    process.queue("_output(area, _tile ? (a ^ b).area(_tile.bbox) : (a ^ b).area)")
    process.execute(f"XOR {key[0]}/{key[1]}")
    return area.total * base.dbu * base.dbu


def allowed_layers(words, names):
    allowed = set()
    for word in filter(None, (word.strip() for word in words.split(","))):
        match = re.fullmatch(r"(\d+)/(\d+)", word)
        if match:
            allowed.add((int(match[1]), int(match[2])))
            continue
        keys = {key for key, name in names.items() if word in (name, name.split(".")[0])}
        if not keys:
            fail(f"--allow names {word}, which is no layer of the kit")
        allowed |= keys
    return allowed


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base stepping")
    parser.add_argument("change", help="GDS of the changed stepping")
    parser.add_argument("table", help="reStructuredText file for the table")
    parser.add_argument("--allow", help="layers that may differ, by kit name (Metal1, Metal1.drawing) or as 8/0, "
                        "separated by commas; any other layer that differs fails the comparison")
    parser.add_argument("--names", nargs=2, metavar=("BASE", "CHANGE"), help="names of the two files in the table")
    parser.add_argument("--layer-properties", default=kit, help="the kit's KLayout layer properties")
    parser.add_argument("--tile", type=float, default=250.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    started = time.monotonic()
    if not os.path.isfile(options.layer_properties):
        fail(f"{options.layer_properties} not found")
    names = kit_layer_names(options.layer_properties)
    allowed = allowed_layers(options.allow, names) if options.allow is not None else None

    base = read(options.base)
    change = read(options.change)
    print(f"info  read both files in {time.monotonic() - started:.0f} s")
    keys = sorted({(info.layer, info.datatype) for layout in (base, change)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    rows = []
    changed = []
    for key in keys:
        begun = time.monotonic()
        base_areas, base_labels = flat_shapes(base, key)
        change_areas, change_labels = flat_shapes(change, key)
        base_count = base_areas + base_labels.total()
        change_count = change_areas + change_labels.total()
        if base_count == 0 and change_count == 0:
            continue
        area = xor_area(base, change, key, options.tile, options.threads) if base_areas or change_areas else 0.0
        moved = (base_labels - change_labels).total() + (change_labels - base_labels).total()

        # Equal merged shapes from a different count still mean a changed cell, as in a row
        # of cell outlines where two cells take the place of one
        result = "changed" if area > 0 or moved or base_count != change_count else "same"
        name = names.get(key, "not in the kit")
        if result == "changed":
            changed.append((key, name))
        rows.append([f"{key[0]}/{key[1]}", name, base_count, change_count, f"{area:.6f}", moved, result])
        print(f"info  {key[0]}/{key[1]} {name}: {base_count} and {change_count} shapes, XOR {area:.6f} um2, "
              f"{moved} labels differ, {result} ({time.monotonic() - begun:.0f} s)")
    if not rows:
        fail(f"no layer with shapes in {options.base} or {options.change}")

    base_name, change_name = options.names or (shown(options.base, options.change), shown(options.change, options.base))
    lines = [f"Written by scripts/gds_layers.py from ``{base_name}`` (base) and ``{change_name}`` (change).", ""]
    lines += rst_table(["Layer", "Name", "Shapes, base", "Shapes, change", "XOR area (um2)", "Labels differing",
                        "Result"], rows)
    refused = [(key, name) for key, name in changed if allowed is not None and key not in allowed]
    if allowed is not None:
        words = [word.strip() for word in options.allow.split(",") if word.strip()]
        lines += ["", f"Layers allowed to differ: {', '.join(words)} (a layer named alone stands for all its purposes)."]
        if refused:
            lines += ["", "Layers that differ although they may not: "
                      + ", ".join(f"{name} ({key[0]}/{key[1]})" for key, name in refused) + "."]
        else:
            lines += ["", "Every other layer is the same in both files."]
    with open(options.table, "w") as table:
        table.write("\n".join(lines) + "\n")

    print(f"info  {len(rows)} layers, {len(changed)} changed, {time.monotonic() - started:.0f} s in all")
    if refused:
        fail("changed although not allowed: " + ", ".join(f"{name} ({key[0]}/{key[1]})" for key, name in refused))
    print(f"pass  table written to {options.table}")


if __name__ == "__main__":
    main()

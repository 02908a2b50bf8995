"""Holds the final GDS to the outline, pin-edge and layer targets, against the final DEF and the limits."""
import argparse
import os
import re
import subprocess
import sys
import tomllib

import klayout.db as db

ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
EDGE_UM = 2.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
EDGES = [
    (r"smp_.*|clk_core|rst_core_n|scan_en|test_mode|scan_in\[\d+\]", "west"),
    (r"llr_.*|scan_out\[\d+\]", "east"),
    (r"fab_in_data\[\d+\]|clk_fab|rst_fab_n", "north"),
    (r"fab_out_data\[\d+\]", "south"),
]

failures = 0


def check(ok, message):
    global failures
    print(f"{'pass' if ok else 'FAIL'}  {message}")
    failures += not ok


def stop(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def kit_layers(layer_map):
    """Drawing layer, pin-label layer and number of each metal, from the kit's map."""
    drawing = {}
    labels = {}
    with open(layer_map) as channel:
        for line in channel:
            words = line.split()
            if len(words) < 4:
                continue
            if words[0] == "NAME" and words[1].endswith("/PIN"):
                labels[words[1][:-4]] = (int(words[2]), int(words[3]))
            elif words[0] in ("DIEAREA", "TopVia2") or (words[0] in SIGNAL_LAYERS and words[1].startswith("NET")):
                drawing.setdefault(words[0], (int(words[-2]), int(words[-1])))
    missing = [name for name in SIGNAL_LAYERS + ["DIEAREA", "TopVia2"] if name not in drawing]
    missing += [name for name in SIGNAL_LAYERS if name not in labels]
    if missing:
        stop(f"{layer_map} lacks {', '.join(missing)}")
    return drawing, labels


def read_def(path):
    """Die box in um and the pins, each with its use."""
    with open(path) as channel:
        text = channel.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    pins = re.search(r"\nPINS\s+\d+\s*;(.*?)\nEND PINS", text, flags=re.S)
    if not (units and die and pins):
        stop(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    uses = {}
    for entry in pins.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            use = re.search(r"\+\s+USE\s+(\w+)", entry)
            uses[name.group(1).replace("\\", "")] = use.group(1) if use else "SIGNAL"
    return points, uses


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="?", default="build/final/narok_irc.gds")
    parser.add_argument("def_file", nargs="?", default="build/final/narok_irc.def")
    parser.add_argument("--limits", default="signoff/narok_irc.limits.toml")
    parser.add_argument("--map", default=kit)
    options = parser.parse_args()
    for path in (options.gds, options.def_file, options.limits, options.map):
        if not os.path.isfile(path):
            stop(f"{path} not found")

    with open(options.limits, "rb") as channel:
        routing = tomllib.load(channel).get("routing", {})
    if "top_layer" not in routing or "top_supply_layer" not in routing:
        stop(f"{options.limits} gives no [routing] top_layer and top_supply_layer")
    signal_layers = SIGNAL_LAYERS[:SIGNAL_LAYERS.index(routing["top_layer"]) + 1]
    supply_layer = routing["top_supply_layer"]
    drawing, labels = kit_layers(options.map)

    layout = db.Layout()
    layout.read(options.gds)
    if len(layout.top_cells()) != 1:
        stop(f"{options.gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cell()
    dbu = layout.dbu

    # Outline: one rectangle of 3:2, the DEF's die
    boundary = layout.find_layer(*drawing["DIEAREA"])
    shapes = [shape for shape in top.shapes(boundary).each()] if boundary is not None else []
    if len(shapes) != 1 or not (shapes[0].is_box() or shapes[0].polygon.is_box()):
        stop(f"{options.gds}: the top cell has {len(shapes)} boundary shapes, not one rectangle")
    box = shapes[0].bbox()
    width = box.width() * dbu
    height = box.height() * dbu
    check(abs(width / height / ASPECT - 1) <= ASPECT_TOLERANCE,
          f"outline {width:.2f} x {height:.2f} um, aspect {width / height:.4f} (3:2 within 1%)")
    die, uses = read_def(options.def_file)
    die_box = (min(x for x, _ in die), min(y for _, y in die), max(x for x, _ in die), max(y for _, y in die))
    rectangle = len(die) == 2 or (len(die) == 4 and all(point in [(a, b) for a in die_box[::2] for b in die_box[1::2]] for point in die))
    same = all(abs(a - b) <= 0.01 for a, b in zip(die_box, (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)))
    check(rectangle and same, f"DEF die area {die_box} is a rectangle and equals the GDS outline")

    # Pin labels in the GDS: every signal pin on its edge and on a signal layer, supplies on the top supply layer
    found = {}
    for layer_name, (number, datatype) in labels.items():
        if layer_name not in SIGNAL_LAYERS:
            continue
        layer = layout.find_layer(number, datatype)
        if layer is None:
            continue
        for shape in top.shapes(layer).each():
            if shape.is_text():
                position = shape.text.trans.disp
                found.setdefault(shape.text.string.replace("\\", ""), []).append((layer_name, position.x * dbu, position.y * dbu))
    misplaced = []
    signals = 0
    supplies = 0
    for name, use in sorted(uses.items()):
        places = found.get(name, [])
        if not places:
            misplaced.append(f"{name} has no label")
            continue
        if use in ("POWER", "GROUND"):
            supplies += 1
            misplaced += [f"{name} on {layer}" for layer, _, _ in places if layer != supply_layer]
            continue
        signals += 1
        wanted = next((edge for pattern, edge in EDGES if re.fullmatch(pattern, name)), None)
        for layer, x, y in places:
            side = ("west" if x <= die_box[0] + EDGE_UM else "east" if x >= die_box[2] - EDGE_UM
                    else "south" if y <= die_box[1] + EDGE_UM else "north" if y >= die_box[3] - EDGE_UM else "inside")
            if layer not in signal_layers or wanted is None or side != wanted:
                misplaced.append(f"{name} {side} on {layer}")
    check(not misplaced, f"{signals} signal and {supplies} supply pins labelled on their edges and layers"
          + (f" ({len(misplaced)} not: {', '.join(misplaced[:6])})" if misplaced else ""))
    strays = sorted(set(found) - set(uses))
    check(not strays, f"no GDS pin label outside the DEF's pins {strays[:6]}")

    # Nothing above the top supply layer
    via = layout.find_layer(*drawing["TopVia2"])
    vias = sum(1 for _ in top.begin_shapes_rec(via).each()) if via is not None else 0
    check(vias == 0, f"nothing on TopVia2 ({vias} shapes)")
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_tm2.py"),
                             options.gds, "--map", options.map], capture_output=True, text=True)
    print(result.stdout.strip())
    check(result.returncode == 0, "TopMetal2 check")

    print(f"target check: {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

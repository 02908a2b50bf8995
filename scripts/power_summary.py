#!/usr/bin/env python3
"""Power of a sign-off run by cell class and by unit, from its per-instance table and the final DEF."""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
UNITS = ["u_ingest", "u_pilot", "u_average", "u_solver", "u_combine", "u_demap", "u_fabric", "u_config", "u_rst_sync"]
CLASSES = ["flip-flops", "clock gates", "clock-tree buffers", "macros", "logic", "data buffers", "physical only"]

# Antenna diodes show a few pW below zero; anything further below is a broken table.
NEGATIVE_LIMIT_W = -1e-9
# The report's figures are printed to 0.01 mW, so the sums must meet it to half of that.
ROUNDING_MW = 0.005


class Failure(Exception):
    pass


def read_table(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such table")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}: header is {header}, not {HEADER}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise Failure(f"{path}:{number}: {len(fields)} fields, not {len(HEADER)}")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{number}: a power that is not a number")
            values = (internal, switching, leakage, total)
            if not all(math.isfinite(value) for value in values):
                raise Failure(f"{path}:{number}: a power that is not finite")
            if min(values) < NEGATIVE_LIMIT_W:
                raise Failure(f"{path}:{number}: {name} draws {min(values):.3g} W")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise Failure(f"{path}:{number}: {name}: the parts do not add up to total_w")
            if not name or not cell or name in rows:
                raise Failure(f"{path}:{number}: empty or repeated instance {name!r}")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_pin_directions():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    files += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
    outputs = collections.defaultdict(set)
    for path in files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
    if not outputs:
        raise Failure(f"no cell LEF under {kit}")
    return outputs


def read_def(path):
    """Instances with their cells, and each net's pins and use."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such DEF")
    cells = {}
    nets = []
    section = None
    pins_of_net = use = None
    header_open = False
    pin_pattern = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("NETS "):
                    section = "nets"
                continue
            if line.startswith("END "):
                if section == "nets":
                    if pins_of_net is not None:
                        nets.append((pins_of_net, use))
                    break
                section = None
                continue
            if section == "components":
                words = line.split()
                if words and words[0] == "-":
                    cells[words[1].replace("\\", "")] = words[2]
                continue

            # Nets: the pins come first, then the properties and the wires
            if line.startswith("    - "):
                if pins_of_net is not None:
                    nets.append((pins_of_net, use))
                pins_of_net, use, header_open = [], "SIGNAL", True
            if not header_open:
                if "+ USE " in line:
                    use = line.split("+ USE ")[1].split()[0]
                continue
            text = line
            if " + " in line or line.rstrip().endswith(";"):
                text = line.split(" + ")[0]
                header_open = False
                if "+ USE " in line:
                    use = line.split("+ USE ")[1].split()[0]
            for instance, pin in pin_pattern.findall(text):
                pins_of_net.append((instance.replace("\\", ""), pin))
    if not cells or not nets:
        raise Failure(f"{path}: no components or no nets")
    return cells, nets


def unit_of_name(name):
    head = name.split(".")[0]
    return head if head in UNITS else None


def classify(name, cell, clock_driver):
    if cell.startswith("RM_IHPSG13_"):
        return "macros"
    if re.match(r"sg13g2_(fill|decap|antenna|tie)", cell):
        return "physical only"
    if re.match(r"sg13g2_slgcp_|sg13g2_lgcp_", cell):
        return "clock gates"
    if re.match(r"sg13g2_s?dfr", cell):
        return "flip-flops"
    if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
        return "clock-tree buffers" if clock_driver else "data buffers"
    return "logic"


def assign_units(cells, nets, outputs):
    """Each instance's unit: its name's prefix, or else the share of the units that it drives."""
    sinks = collections.defaultdict(list)
    drivers_in = collections.defaultdict(list)
    for pins, _ in nets:
        drivers = [instance for instance, pin in pins if instance in cells and pin in outputs[cells[instance]]]
        loads = [instance for instance, pin in pins
                 if instance == "PIN" or (instance in cells and pin not in outputs[cells[instance]]
                                          and not cells[instance].startswith("sg13g2_antenna"))]
        for driver in drivers:
            sinks[driver].extend(loads)
        for load in loads:
            drivers_in[load].extend(drivers)

    share = {}
    for name in cells:
        unit = unit_of_name(name)
        if unit:
            share[name] = {unit: 1.0}

    # Unnamed cells take the mean of their loads' shares, from the flops and macros back.
    # A load that is a port, or a loop back onto a cell in progress, adds nothing.
    in_progress = set()

    def resolve(start):
        stack = [(start, iter(sinks.get(start, ())))]
        in_progress.add(start)
        while stack:
            name, loads = stack[-1]
            for load in loads:
                if load != "PIN" and load not in share and load not in in_progress and load in cells:
                    in_progress.add(load)
                    stack.append((load, iter(sinks.get(load, ()))))
                    break
            else:
                stack.pop()
                in_progress.discard(name)
                total = collections.Counter()
                count = 0
                for load in sinks.get(name, ()):
                    if load in share and share[load]:
                        for unit, part in share[load].items():
                            total[unit] += part
                        count += 1
                share[name] = {unit: part / count for unit, part in total.items()} if count else {}

    for name in cells:
        if name not in share:
            resolve(name)

    # Cells that reach only ports, and tie cells, follow what drives them; the rest stay at the top
    for name in cells:
        if share[name]:
            continue
        total = collections.Counter()
        for driver in drivers_in.get(name, ()):
            for unit, part in share.get(driver, {}).items():
                total[unit] += part
        count = sum(total.values())
        share[name] = {unit: part / count for unit, part in total.items()} if count else {"top": 1.0}
    return share


def summarize(run, def_path):
    rows = read_table(os.path.join(run, "power", "instances.tsv"))
    report_path = os.path.join(run, "report.json")
    if not os.path.isfile(report_path):
        raise Failure(f"{report_path}: no such report")
    figures = json.load(open(report_path)).get("figures", {})
    for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{report_path}: no figure {key}")

    cells, nets = read_def(def_path)
    missing = set(rows) - set(cells)
    extra = set(cells) - set(rows)
    if missing or extra:
        raise Failure(f"{def_path}: {len(missing)} instances of the table are not in the DEF and "
                      f"{len(extra)} of the DEF not in the table (such as {sorted(missing | extra)[:3]})")
    mismatched = [name for name in rows if rows[name][0] != cells[name]]
    if mismatched:
        raise Failure(f"{def_path}: {len(mismatched)} instances have another cell than in the table")

    outputs = read_pin_directions()
    clock_drivers = set()
    for pins, use in nets:
        if use == "CLOCK":
            for instance, pin in pins:
                if instance in cells and pin in outputs[cells[instance]]:
                    clock_drivers.add(instance)
    share = assign_units(cells, nets, outputs)

    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    by_name_only = collections.defaultdict(float)
    named_clock = {name for name in rows if re.match(r"clkbuf_|clkload", name)}
    for name, (cell, internal, switching, leakage, total) in rows.items():
        kind = classify(name, cell, name in clock_drivers)
        entry = by_class[kind]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total), start=1):
            entry[index] += value * 1e3
        for unit, part in share[name].items():
            by_unit[unit][kind] += total * 1e3 * part
        by_name_only[unit_of_name(name) or "unnamed"] += total * 1e3

    total_mw = sum(entry[4] for entry in by_class.values())
    return {
        "figures": figures, "by_class": by_class, "by_unit": by_unit, "by_name_only": by_name_only,
        "total_mw": total_mw, "clock_drivers": clock_drivers, "named_clock": named_clock, "rows": rows,
    }


def print_summary(label, result):
    figures = result["figures"]
    by_class = result["by_class"]
    rows = result["rows"]
    print(f"== {label}")
    print(f"{'class':<22} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
    for kind in CLASSES:
        count, internal, switching, leakage, total = by_class.get(kind, [0, 0.0, 0.0, 0.0, 0.0])
        print(f"{kind:<22} {count:>8} {internal:>9.2f} {switching:>9.2f} {leakage:>8.3f} {total:>9.2f}")
    sums = [sum(entry[index] for entry in by_class.values()) for index in range(5)]
    print(f"{'total':<22} {sums[0]:>8} {sums[1]:>9.2f} {sums[2]:>9.2f} {sums[3]:>8.3f} {sums[4]:>9.2f}")

    # "by name" counts only the cells that carry a unit's prefix, as the flops and macros do
    units = [unit for unit in UNITS + ["top"] if unit in result["by_unit"]]
    columns = ["flip-flops", "clock gates", "clock-tree buffers", "macros", "logic", "data buffers"]
    titles = ["flops", "gates", "clk tree", "macros", "logic", "data buf"]
    print()
    print(f"{'unit':<12} " + " ".join(f"{title:>8}" for title in titles) + f" {'total mW':>9} {'by name':>8}")
    for unit in units:
        parts = result["by_unit"][unit]
        print(f"{unit:<12} " + " ".join(f"{parts.get(column, 0.0):>8.2f}" for column in columns)
              + f" {sum(parts.values()):>9.2f} {result['by_name_only'].get(unit, 0.0):>8.2f}")
    unit_sum = sum(sum(parts.values()) for parts in result["by_unit"].values())
    column_sums = [sum(result["by_unit"][unit].get(column, 0.0) for unit in units) for column in columns]
    print(f"{'total':<12} " + " ".join(f"{value:>8.2f}" for value in column_sums) + f" {unit_sum:>9.2f}")
    print(f"cells without a unit's name: {result['by_name_only'].get('unnamed', 0.0):.2f} mW, "
          f"shared out by the loads that they drive")

    # Spare cells, counted apart: the flip-flops' internal power is their clock pins'
    spares = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in rows.items():
        if re.match(r"spare_(g|out|cfg|dem)\d+_", name):
            entry = spares[classify(name, cell, False)]
            entry[0] += 1
            for index, value in enumerate((internal, switching, leakage, total), start=1):
                entry[index] += value * 1e3
    if spares:
        print()
        print(f"{'spare cells':<22} {'cells':>8} {'internal':>9} {'switching':>9} {'leakage':>8} {'total mW':>9}")
        for kind in CLASSES:
            if kind in spares:
                count, internal, switching, leakage, total = spares[kind]
                print(f"{kind:<22} {count:>8} {internal:>9.3f} {switching:>9.3f} {leakage:>8.4f} {total:>9.3f}")
        sums = [sum(entry[index] for entry in spares.values()) for index in range(5)]
        print(f"{'spares total':<22} {sums[0]:>8} {sums[1]:>9.3f} {sums[2]:>9.3f} {sums[3]:>8.4f} {sums[4]:>9.3f}")

    # Against the sign-off report's own groups
    kinds = {name: classify(name, cell, name in result["clock_drivers"]) for name, (cell, *_) in rows.items()}
    tree = {name for name, kind in kinds.items() if kind == "clock-tree buffers"}
    clock = by_class["clock-tree buffers"][4] + by_class["clock gates"][4]
    combinational = by_class["logic"][4] + by_class["data buffers"][4] + by_class["physical only"][4]
    print()
    print(f"flip-flops {by_class['flip-flops'][0]}, clock gates {by_class['clock gates'][0]}")
    print(f"clock-tree buffers and inverters (drivers of clock nets) {len(tree)}; "
          f"named by the tree builder {len(result['named_clock'])}; in one set only {len(tree ^ result['named_clock'])}")
    print(f"report: power {figures['power_mw']:.2f}, clock {figures['clock_power_mw']:.2f}, "
          f"sequential {figures['sequential_power_mw']:.2f}, macro {figures['macro_power_mw']:.2f}, "
          f"combinational {figures['combinational_power_mw']:.2f} mW")
    print(f"here:   power {result['total_mw']:.2f}, clock tree and gates {clock:.2f}, "
          f"flip-flops {by_class['flip-flops'][4]:.2f}, macros {by_class['macros'][4]:.2f}, "
          f"logic, data buffers and physical {combinational:.2f} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="RUN:DEF",
                        help="a sign-off run's folder and its final DEF, joined by a colon")
    arguments = parser.parse_args()
    failed = False
    for entry in arguments.runs:
        run, _, def_path = entry.partition(":")
        try:
            if not def_path:
                raise Failure(f"{entry}: no DEF given")
            result = summarize(run, def_path)
            print_summary(run, result)
            power = result["figures"]["power_mw"]
            unit_sum = sum(sum(parts.values()) for parts in result["by_unit"].values())
            for label, value in (("classes", result["total_mw"]), ("units", unit_sum)):
                if abs(value - power) > ROUNDING_MW:
                    raise Failure(f"{run}: the {label} add up to {value:.4f} mW, the report says {power:.4f} mW")
            print(f"PASS {run}: {result['total_mw']:.2f} mW, equal to the report's power_mw")
        except Failure as failure:
            print(f"FAIL {failure}")
            failed = True
        print()
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

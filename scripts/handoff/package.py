"""Hand-off package helpers: clock arrivals and verdict from a sign-off report, scan chain table, manifest."""
import argparse
import csv
import hashlib
import json
import pathlib
import re
import sys


def fail(message):
    print(f"handoff: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    try:
        return json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"{path} can't be read: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for chunk in iter(lambda: channel.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def arrivals(options):
    """Prints 'clk_core T clk_fab T' for one mode and corner, as the SDC writer takes it."""
    figures = read_report(options.report).get("figures", {})
    words = []
    for clock in options.clocks:
        key = f"clock_arrival_{clock}_{options.mode}_{options.corner}_ns"
        if key not in figures:
            fail(f"{options.report} has no figure {key}")
        words += [clock, repr(float(figures[key]))]
    print(" ".join(words))


def constraints(options):
    """Fails unless the constraints file is the one that the sign-off run read."""
    report = read_report(options.report)
    signed = report.get("inputs", {}).get(options.name)
    if signed is None:
        fail(f"{options.report} lists no input {options.name}")
    if sha256(options.sdc) != signed:
        fail(f"{options.sdc} is not the constraints file that {options.report} signed off "
             f"(sha256 {signed[:12]}...); give make the signed-off one as SDC=FILE")


FIGURES = [
    ("synth_cells", "cells at synthesis", "{:,.0f}"),
    ("placed_cells", "cells placed, fill and taps included", "{:,.0f}"),
    ("die_width_um", "die width, um", "{:.2f}"),
    ("die_height_um", "die height, um", "{:.2f}"),
    ("utilisation_pct", "utilization as routed, %", "{:.1f}"),
    ("setup_slack_ns", "worst setup slack, ns", "{:+.3f}"),
    ("hold_slack_ns", "worst hold slack, ns", "{:+.3f}"),
    ("port_skew_ns", "port register skew, ns", "{:.3f}"),
    ("power_mw", "power, typical corner, workload run, mW", "{:.1f}"),
    ("ir_drop_pct", "static IR drop, worst rail, %", "{:.3f}"),
    ("ir_drop_mv", "static IR drop, worst rail, mV", "{:.2f}"),
    ("drc_violations", "DRC violations", "{:.0f}"),
    ("wire_length_TopMetal2_um", "wire on TopMetal2, um", "{:.0f}"),
]


def verdict(options):
    """Writes the verdict, the main figures and each check's result of a sign-off report."""
    report = read_report(options.report)
    figures = report.get("figures", {})
    checks = report.get("checks", {})
    if "verdict" not in report or not checks:
        fail(f"{options.report} has no verdict or no checks")
    lines = [f"SIGNOFF {report['verdict']} {report.get('name', '')} (signoff {report.get('version', '')})", ""]
    lines.append("Figures")
    for key, label, text in FIGURES:
        if key in figures:
            lines.append(f"  {label:45s} {text.format(figures[key])}")
    for key in sorted(figures):
        if re.match(r"(setup|hold)_slack_(func|shift)_", key):
            lines.append(f"  {key:45s} {figures[key]:+.3f}")
    lines += ["", "Checks"]
    for name, check in checks.items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        lines.append(f"  {check.get('status', '?'):5s} {name:12s} {passed} of {len(items)} items passed")
        for item in items:
            if item.get("status") != "pass":
                lines.append(f"        {item.get('status')} {item.get('name')}: {item.get('text')}")
        for note in check.get("notes", []):
            lines.append(f"        note: {note}")
    if report.get("not_run"):
        lines.append(f"  not run: {', '.join(report['not_run'])}")
    pathlib.Path(options.out).write_text("\n".join(lines) + "\n")


def port_clocks(sdc_path):
    """{port: clock} of every port that has a max input or output delay in a plain SDC."""
    clocks = {}
    pattern = re.compile(r"^set_(input|output)_delay -clock (\S+) .*-max \S+ \[get_ports (\{[^}]*\}|\S+)\]$")
    for line in pathlib.Path(sdc_path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            for port in match.group(3).strip("{}").split():
                clocks[port] = match.group(2)
    return clocks


def scan(options):
    """Writes chain, scan_in, scan_out, clock, length and inversion from the chain tracer's output."""
    clocks = port_clocks(options.sdc)
    rows = []
    for line in pathlib.Path(options.chains).read_text().splitlines():
        match = re.match(r"chain (\d+) length (\d+) invert (\d)$", line)
        if not match:
            continue
        index, length, inversion = match.groups()
        scan_in, scan_out = f"scan_in[{index}]", f"scan_out[{index}]"
        if scan_in not in clocks or clocks.get(scan_in) != clocks.get(scan_out):
            fail(f"{options.sdc} gives {scan_in} and {scan_out} no common clock")
        rows.append([index, scan_in, scan_out, clocks[scan_in], length, inversion])
    if len(rows) != options.count:
        fail(f"{options.chains} traces {len(rows)} chains, not {options.count}")
    with open(options.out, "w", newline="") as channel:
        writer = csv.writer(channel, lineterminator="\n")
        writer.writerow(["chain", "scan_in", "scan_out", "clock", "length", "inverted"])
        writer.writerows(rows)


def manifest(options):
    """Writes path, size and SHA-256 of every file below a folder, the manifest itself left out."""
    folder = pathlib.Path(options.folder)
    out = pathlib.Path(options.out).resolve()
    rows = []
    for path in sorted(folder.rglob("*")):
        if path.is_file() and path.resolve() != out:
            rows.append([path.relative_to(folder).as_posix(), path.stat().st_size, sha256(path)])
    if not rows:
        fail(f"{folder} holds no file")
    with open(out, "w", newline="") as channel:
        writer = csv.writer(channel, lineterminator="\n")
        writer.writerow(["file", "bytes", "sha256"])
        writer.writerows(rows)


def lef_equal(options):
    """Fails unless two LEF abstracts hold the same text and the same pins, in any order of pins."""
    pin = re.compile(r"  PIN (\S+)\n.*?\n  END \1\n", re.S)
    parts = []
    for path in (options.base, options.change):
        if not pathlib.Path(path).is_file():
            fail(f"{path}: no such LEF")
        text = open(path).read()
        pins = sorted(match.group(0) for match in pin.finditer(text))
        if not pins:
            fail(f"{path}: no pin")
        parts.append((pin.sub("", text), pins))
    if parts[0][0] != parts[1][0]:
        fail(f"{options.change}: differs from {options.base} outside its pins")
    if parts[0][1] != parts[1][1]:
        names = sorted({block.split()[1] for block in set(parts[0][1]) ^ set(parts[1][1])})
        fail(f"{options.change}: pins differ from {options.base}: {' '.join(names[:10])}")
    print(f"{options.change}: {len(parts[0][1])} pins and the rest equal to {options.base}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("arrivals")
    command.add_argument("report")
    command.add_argument("mode")
    command.add_argument("corner")
    command.add_argument("--clocks", nargs="+", default=["clk_core", "clk_fab"])
    command.set_defaults(run=arrivals)
    command = commands.add_parser("constraints")
    command.add_argument("report")
    command.add_argument("sdc")
    command.add_argument("--name", default="constraints/narok_irc.sdc")
    command.set_defaults(run=constraints)
    command = commands.add_parser("verdict")
    command.add_argument("report")
    command.add_argument("out")
    command.set_defaults(run=verdict)
    command = commands.add_parser("scan")
    command.add_argument("chains")
    command.add_argument("sdc")
    command.add_argument("out")
    command.add_argument("--count", type=int, default=9)
    command.set_defaults(run=scan)
    command = commands.add_parser("lef-equal")
    command.add_argument("base")
    command.add_argument("change")
    command.set_defaults(run=lef_equal)
    command = commands.add_parser("manifest")
    command.add_argument("folder")
    command.add_argument("out")
    command.set_defaults(run=manifest)
    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()

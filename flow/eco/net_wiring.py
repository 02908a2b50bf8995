#!/usr/bin/env python3
"""Compare and splice the regular wiring of nets between two DEF files."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*-\s+(\S+)")
WIRE_START = re.compile(r"^\s*(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW)\b")


def read_nets(path):
    """Return the file's lines and, per net, its block's line range within NETS."""
    with open(path) as handle:
        lines = handle.readlines()
    blocks = {}
    start = None
    inside = False
    name = None
    for index, line in enumerate(lines):
        if not inside:
            if line.startswith("NETS "):
                inside = True
            continue
        if line.startswith("END NETS"):
            break
        if start is None:
            match = NET_START.match(line)
            if not match:
                continue
            name = match.group(1)
            start = index
        if line.rstrip().endswith(";"):
            blocks[name] = (start, index + 1)
            start = None
    if not inside:
        sys.exit(f"{path}: no NETS section")
    return lines, blocks


def signature(lines, span):
    """A net block's pins and its other parts (attributes and each wire path), both sorted."""
    text = re.sub(r"\s+", " ", " ".join(line.strip() for line in lines[span[0]:span[1]]))
    pieces = re.split(r" (?=\+ |NEW )", text.rstrip(" ;"))
    pins = sorted(re.findall(r"\( \S+ \S+ \)", pieces[0]))
    parts = sorted(re.sub(r"^(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW) ", "path ", piece) for piece in pieces[1:])
    return pins, parts


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def section(lines, name):
    """Lines of a DEF section, sorted, since writers may order them differently."""
    inside = False
    found = []
    for line in lines:
        if not inside:
            inside = line.startswith(name + " ")
        elif line.startswith("END " + name):
            break
        else:
            found.append(line.strip())
    return sorted(found)


def header(lines, keyword):
    return sorted(line.strip() for line in lines if line.startswith(keyword + " "))


def compare(arguments):
    changed = read_names(arguments.changed)
    start_lines, start_nets = read_nets(arguments.start)
    result_lines, result_nets = read_nets(arguments.result)
    status = 0
    for name in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES"):
        if section(start_lines, name) != section(result_lines, name):
            print(f"{name} differ")
            status = 1
    for keyword in ("DIEAREA", "ROW", "TRACKS"):
        if header(start_lines, keyword) != header(result_lines, keyword):
            print(f"{keyword} statements differ")
            status = 1
    differ = []
    missing = []
    for name, span in start_nets.items():
        if name in changed:
            continue
        if name not in result_nets:
            missing.append(name)
        elif signature(start_lines, span) != signature(result_lines, result_nets[name]):
            differ.append(name)
    for name in missing[:20]:
        print(f"held net missing: {name}")
    for name in differ[:arguments.list]:
        print(f"held net rewired: {name}")
    print(f"held nets: {len(start_nets) - len(changed & set(start_nets))}, "
          f"rewired: {len(differ)}, missing: {len(missing)}")
    return 1 if differ or missing or status else 0


def splice(arguments):
    changed = read_names(arguments.changed)
    base_lines, base_nets = read_nets(arguments.base)
    routed_lines, routed_nets = read_nets(arguments.routed)
    replace = {}
    for name in sorted(changed):
        if name not in base_nets:
            sys.exit(f"changed net {name} is not in {arguments.base}")
        if name not in routed_nets:
            sys.exit(f"changed net {name} is not in {arguments.routed}")
        base_span = base_nets[name]
        routed_span = routed_nets[name]
        if signature(base_lines, base_span)[0] != signature(routed_lines, routed_span)[0]:
            sys.exit(f"changed net {name} has other pins in {arguments.routed}")
        replace[base_span[0]] = (base_span[1], routed_lines[routed_span[0]:routed_span[1]])
    with open(arguments.output, "w") as out:
        index = 0
        while index < len(base_lines):
            if index in replace:
                end, block = replace[index]
                out.writelines(block)
                index = end
            else:
                out.write(base_lines[index])
                index += 1
    print(f"spliced {len(replace)} nets into {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="fail if a net not listed as changed has other pins or wiring")
    check.add_argument("start")
    check.add_argument("result")
    check.add_argument("--changed", required=True)
    check.add_argument("--list", type=int, default=20)
    join = commands.add_parser("splice", help="take the changed nets' blocks from a routed DEF")
    join.add_argument("base")
    join.add_argument("routed")
    join.add_argument("--changed", required=True)
    join.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()
    return compare(arguments) if arguments.command == "compare" else splice(arguments)


if __name__ == "__main__":
    sys.exit(main())

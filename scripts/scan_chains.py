"""Traces each scan chain of a flat netlist from scan_in[i] to scan_out[i]."""
import argparse
import os
import re
import sys

SCAN_INPUTS = ("SCD", "SI")
FLOP_OUTPUTS = {"Q": 0, "Q_N": 1, "QN": 1}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def blocks(text, keyword):
    """Yields (name, body) of each `keyword (name) { ... }` group."""
    for match in re.finditer(keyword + r'\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
        depth = 1
        position = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                fail(f"unbalanced braces after {keyword} {match.group(1)}")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def cell_kinds(liberty_files):
    """Maps cell name to ('scan', data pin, {output: inversion}) or ('pass', input, output, inversion)."""
    kinds = {}
    for path in liberty_files:
        with open(path) as channel:
            text = re.sub(r"/\*.*?\*/", "", channel.read(), flags=re.S)
        for cell, body in blocks(text, "cell"):
            pins = {}
            for pin, pin_body in blocks(body, "pin"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_body)
                pins[pin] = (direction.group(1) if direction else "", function.group(1).replace(" ", "") if function else "")
            inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
            outputs = [pin for pin, (direction, _) in pins.items() if direction == "output"]
            scan = [pin for pin in SCAN_INPUTS if pin in inputs]
            if scan:
                kinds[cell] = ("scan", scan[0], {pin: FLOP_OUTPUTS[pin] for pin in outputs if pin in FLOP_OUTPUTS})
            elif len(inputs) == 1 and len(outputs) == 1:
                source = inputs[0]
                function = pins[outputs[0]][1]
                if function in (source, f"({source})"):
                    kinds[cell] = ("pass", source, outputs[0], 0)
                elif function in (f"!{source}", f"(!{source})", f"{source}'", f"!({source})"):
                    kinds[cell] = ("pass", source, outputs[0], 1)
    return kinds


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_netlist(path, top):
    """Returns ports, instances {name: (cell, {pin: net})} and net aliases of the top module."""
    with open(path, errors="replace") as channel:
        text = channel.read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", text, flags=re.S)
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if module is None:
        fail(f"{path} has no module {top}")
    instances = {}
    aliases = []
    for statement in module.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        first = statement.split(" ", 1)[0]
        if first in KEYWORDS or first.startswith("("):
            continue
        if first == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((net_name(left), net_name(right)))
            continue
        match = re.match(r"(\S+)\s+(?:#\(.*?\)\s*)?(\S+)\s*\((.*)\)$", statement)
        if match is None:
            fail(f"unparsed netlist statement: {statement[:120]}")
        pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3))}
        instances[net_name(match.group(2))] = (match.group(1), pins)
    return instances, aliases


def trace(instances, aliases, kinds, chains):
    canonical = {}

    def find(net):
        while canonical.get(net, net) != net:
            net = canonical[net]
        return net

    for left, right in aliases:
        canonical[find(left)] = find(right)
    loads = {}
    for name, (cell, pins) in instances.items():
        kind = kinds.get(cell)
        if kind is None:
            continue
        if kind[0] == "scan" and kind[1] in pins:
            loads.setdefault(find(pins[kind[1]]), []).append(name)
        elif kind[0] == "pass" and kind[1] in pins:
            loads.setdefault(find(pins[kind[1]]), []).append(name)

    def next_flops(net, inversion, seen):
        """Scan flops and their inversion that a net reaches through buffers and inverters."""
        found = []
        for name in loads.get(find(net), []):
            cell, pins = instances[name]
            kind = kinds[cell]
            if kind[0] == "scan":
                found.append((name, inversion))
            elif kind[2] in pins and name not in seen:
                seen.add(name)
                found += next_flops(pins[kind[2]], inversion ^ kind[3], seen)
        return found

    def reaches(net, port, inversion, seen):
        """The inversion from a net to a port through buffers and inverters, or None."""
        if find(net) == find(port):
            return inversion
        for name in loads.get(find(net), []):
            cell, pins = instances[name]
            kind = kinds[cell]
            if kind[0] == "pass" and kind[2] in pins and name not in seen:
                seen.add(name)
                found = reaches(pins[kind[2]], port, inversion ^ kind[3], seen)
                if found is not None:
                    return found
        return None

    results = []
    used = set()
    for index in range(chains):
        net = f"scan_in[{index}]"
        port = f"scan_out[{index}]"
        inversion = 0
        length = 0
        while True:
            flops = next_flops(net, inversion, set())
            ending = reaches(net, port, inversion, set()) if length else None
            if ending is not None and not flops:
                inversion = ending
                break
            if len(flops) != 1:
                names = ", ".join(name for name, _ in flops[:4]) or "no scan flop"
                fail(f"chain {index}: after {length} flops the chain reaches {names} instead of one scan input or {port}")
            name, inversion = flops[0]
            if name in used:
                fail(f"chain {index}: {name} is on a chain already")
            used.add(name)
            length += 1
            cell, pins = instances[name]
            outputs = [pin for pin in kinds[cell][2] if pin in pins]
            if len(outputs) != 1:
                fail(f"chain {index}: {name} ({cell}) has no single connected output")
            inversion ^= kinds[cell][2][outputs[0]]
            net = pins[outputs[0]]
        results.append((index, length, inversion))
    total = sum(1 for cell, _ in instances.values() if kinds.get(cell, ("",))[0] == "scan")
    return results, total


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="narok_irc")
    parser.add_argument("--chains", type=int, default=9)
    parser.add_argument("--liberty", nargs="+", default=[os.path.join(kit, "sg13g2_stdcell_typ_1p20V_25C.lib")])
    options = parser.parse_args()
    for path in [options.netlist] + options.liberty:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    kinds = cell_kinds(options.liberty)
    if not any(kind[0] == "scan" for kind in kinds.values()):
        fail("the Liberty files have no scan flop")
    instances, aliases = read_netlist(options.netlist, options.top)
    results, total = trace(instances, aliases, kinds, options.chains)
    for index, length, inversion in results:
        print(f"chain {index} length {length} invert {inversion}")
    on_chains = sum(length for _, length, _ in results)
    print(f"info  {on_chains} of {total} scan flops on the chains")
    if on_chains != total:
        fail(f"{total - on_chains} scan flops are on no chain")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Clock gates of the block, from the elaborated RTL or a netlist, and monitors that read their enables."""
import argparse
import re
import sys

TOP = "narok_irc"
NETLIST_CELL = "sg13g2_slgcp_1"
PLAIN_PART = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])*")


def fail(message):
    sys.exit(f"clock_gates: {message}")


def reference(path):
    """A dotted instance path as a hierarchical reference, or fail on a part that is not plain."""
    for part in path.split("."):
        if not PLAIN_PART.fullmatch(part):
            fail(f"instance path part '{part}' of {path} has no plain hierarchical name")
    return path


def rtl_gates(cells_file, modules_file):
    """Every irc_clock_gate instance, from the parent/cell list of the elaborated hierarchy.

    Each instance gets its own module, named after its path, so a path is the parent's
    path and the cell name. The module count must match, or an instance was folded away."""
    gates = []
    for line in open(cells_file):
        line = line.strip()
        if not line:
            continue
        parent, cell = line.split("/", 1)
        parent_path = parent.split("$", 1)[1] if "$" in parent else parent
        if parent_path != TOP and not parent_path.startswith(TOP + "."):
            fail(f"parent {parent} is not under {TOP}")
        path = (parent_path + "." + cell)[len(TOP) + 1:]
        gates.append((path, reference(path) + ".enable", reference(path) + ".gated_clk"))

    modules = [line.strip() for line in open(modules_file) if line.strip().startswith("irc_clock_gate$")]
    if len(modules) != len(gates):
        fail(f"{len(gates)} irc_clock_gate instances listed but {len(modules)} gate modules elaborated")
    return gates


def netlist_gates(netlist):
    """Every clock gate cell of a flat netlist, escaped names kept as they are."""
    gates = []
    module = None
    instance = re.compile(r"\s*" + NETLIST_CELL + r"\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    for line in open(netlist):
        header = re.match(r"\s*module\s+(\S+?)\s*[(;]", line)
        if header:
            module = header.group(1)
            continue
        found = instance.match(line)
        if not found:
            if re.match(r"\s*" + NETLIST_CELL + r"\s", line):
                fail(f"{NETLIST_CELL} instance not read: {line.strip()}")
            continue
        if module != TOP:
            fail(f"{NETLIST_CELL} inside module {module}: only a flat netlist is read")
        name = found.group(1)
        # An escaped name ends at white space, which must stay before the pin
        prefix = name + " " if name.startswith("\\") else name
        gates.append((name.lstrip("\\"), prefix + ".GATE", prefix + ".GCLK"))
    return gates


def write_list(gates, path):
    """Sorted with indices as numbers, so that bank 2 comes before bank 10."""
    def key(gate):
        return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", gate[0])]

    with open(path, "w") as out:
        for gate in sorted(gates, key=key):
            out.write("\t".join(gate) + "\n")


def read_list(path):
    gates = [tuple(line.rstrip("\n").split("\t")) for line in open(path) if line.strip()]
    if not gates:
        fail(f"no clock gates in {path}")
    return gates


def four_state_monitor(gates, root):
    """Every enable known at every clk_core edge from the first rising edge after the core reset."""
    count = len(gates)
    lines = [
        "// Clock gate enables known at every core clock edge after reset",
        "`timescale 1ns / 1ps",
        "",
        "module gate_enables_monitor;",
        "",
        f"  localparam int GATES = {count};",
        "",
        "  logic [GATES-1:0] enables;",
        "  string names [GATES];",
        "  int unknown_samples [GATES];",
        "  realtime first_unknown [GATES];",
        "  bit opened [GATES];",
        "  int samples = 0;",
        "  realtime start = 0.0;",
        "",
        "  // Enables",
    ]
    for index, (_, enable, _) in enumerate(gates):
        lines.append(f"  assign enables[{index}] = {root}.{enable};")
    lines += ["", "  initial begin"]
    for index, (name, _, _) in enumerate(gates):
        lines.append(f'    names[{index}] = "{name}";')
    lines += [
        "  end",
        "",
        "  // Values just before each edge, as the gate's latch holds them, so that no update in the",
        "  // same step is seen. The first edge after the reset's assertion counts too.",
        "  initial begin",
        f"    @(negedge {root}.rst_core_n);",
        f"    @(posedge {root}.clk_core);",
        "    start = $realtime;",
        "    forever begin",
        "      logic [GATES-1:0] sampled;",
        "      sampled = $sampled(enables);",
        "      samples++;",
        "      for (int gate = 0; gate < GATES; gate++) begin",
        "        if ($isunknown(sampled[gate])) begin",
        "          if (unknown_samples[gate] == 0) begin",
        "            first_unknown[gate] = $realtime;",
        "          end",
        "          unknown_samples[gate]++;",
        "        end",
        "        if (sampled[gate] === 1'b1) begin",
        "          opened[gate] = 1'b1;",
        "        end",
        "      end",
        f"      @({root}.clk_core);",
        "    end",
        "  end",
        "",
        "  // Verdict",
        "  final begin",
        "    int failing;",
        "    int open_gates;",
        "    failing = 0;",
        "    open_gates = 0;",
        "    for (int gate = 0; gate < GATES; gate++) begin",
        "      open_gates += opened[gate];",
        "      if (unknown_samples[gate] != 0) begin",
        '        $display("GATE ENABLE UNKNOWN: %s, %0d of %0d samples, first at %0.3f ns",',
        "                 names[gate], unknown_samples[gate], samples, first_unknown[gate]);",
        "        failing++;",
        "      end",
        "    end",
        "    if (samples == 0) begin",
        '      $display("GATE ENABLES FAIL: no clock edge sampled after reset");',
        "    end else if (failing != 0) begin",
        '      $display("GATE ENABLES FAIL: %0d of %0d gates unknown after reset", failing, GATES);',
        "    end else begin",
        '      $display("GATE ENABLES PASS: %0d gates read at %0d clock edges from %0.3f ns, all known, %0d open at some edge",',
        "               GATES, samples, start, open_gates);",
        "    end",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def loads_monitor(gates, root):
    """Core clock cycles with each enable at 1, and the gated clock's own rising edges."""
    count = len(gates)
    lines = [
        "// Enable-1 cycles and gated clock edges of every clock gate over a run",
        "`timescale 1ns / 1ps",
        "",
        "module gate_loads_monitor (",
        "  input logic clk,",
        "  input logic rst_n",
        ");",
        "",
        f"  localparam int GATES = {count};",
        "",
        "  logic [GATES-1:0] enables;",
        "  longint enabled_cycles [GATES];",
        "  longint gated_edges [GATES];",
        "  longint cycles = 0;",
        "",
        "  // Enables",
    ]
    for index, (_, enable, _) in enumerate(gates):
        lines.append(f"  assign enables[{index}] = {root}.{enable};")
    lines += [
        "",
        "  // Cycles out of reset",
        "  always @(posedge clk) begin",
        "    if (rst_n === 1'b1) begin",
        "      cycles++;",
        "      for (int gate = 0; gate < GATES; gate++) begin",
        "        if (enables[gate] === 1'b1) begin",
        "          enabled_cycles[gate]++;",
        "        end",
        "      end",
        "    end",
        "  end",
        "",
        "  // Gated clock edges",
    ]
    for index, (_, _, clock) in enumerate(gates):
        lines.append(f"  always @(posedge {root}.{clock}) if (rst_n === 1'b1) gated_edges[{index}]++;")
    lines += ["", "  final begin"]
    for index, (name, _, _) in enumerate(gates):
        lines.append(f'    $display("GATE LOAD %s %0d %0d %0d", "{name}", enabled_cycles[{index}], gated_edges[{index}], cycles);')
    lines += ["  end", "", "endmodule", "", "bind narok_irc gate_loads_monitor gate_loads (.clk(clk_core), .rst_n(rst_core_n));"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    rtl = commands.add_parser("rtl", help="list the gates of the elaborated RTL")
    rtl.add_argument("cells", help="parent/cell lines of every irc_clock_gate instance")
    rtl.add_argument("modules", help="module list of the elaborated hierarchy")
    rtl.add_argument("output")
    netlist = commands.add_parser("netlist", help="list the gate cells of a flat netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("output")
    monitor = commands.add_parser("monitor", help="write a monitor for a gate list")
    monitor.add_argument("kind", choices=["enables", "loads"])
    monitor.add_argument("gates")
    monitor.add_argument("output")
    monitor.add_argument("--root", required=True, help="hierarchical name above the design's instances")
    arguments = parser.parse_args()

    if arguments.command == "rtl":
        gates = rtl_gates(arguments.cells, arguments.modules)
    elif arguments.command == "netlist":
        gates = netlist_gates(arguments.netlist)
    if arguments.command in ("rtl", "netlist"):
        if not gates:
            fail("no clock gates found")
        write_list(gates, arguments.output)
        print(f"{len(gates)} clock gates")
        return

    gates = read_list(arguments.gates)
    writer = four_state_monitor if arguments.kind == "enables" else loads_monitor
    with open(arguments.output, "w") as out:
        out.write(writer(gates, arguments.root))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Solver microcode: register map, per-RB program, seed table and ROM package."""

import math
import pathlib

NUM_REGISTERS = 32
LATENCY = 2

# Covariance entries in load order, as (row, column)
COV_PAIRS = [(0, 0), (1, 1), (2, 2), (3, 3), (1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]

LOAD_NAMES = [f"r{n}" for n in range(10)] + [f"h{a}" for a in range(4)] + ["c_1p5", "c_m0p5"]
LOAD_MAP = {name: index for index, name in enumerate(LOAD_NAMES)}
CONSTANTS = {"c_1p5": 12288, "c_m0p5": -4096}

OPCODES = {"NOP": 0, "MAC": 1, "RSQ": 2, "END": 3}


def seed_table():
    """T[i] = floor(32768 / sqrt(i + 0.5) + 0.5) for i = 16..63, in exact integers."""
    table = {}
    for i in range(16, 64):
        # Largest k with (2k - 1)^2 (2i + 1) <= 2^33
        k = (math.isqrt((1 << 33) // (2 * i + 1)) + 1) // 2
        while (2 * k + 1) ** 2 * (2 * i + 1) <= (1 << 33):
            k += 1
        while (2 * k - 1) ** 2 * (2 * i + 1) > (1 << 33):
            k -= 1
        table[i] = k
    return table


# Dataflow of one RB

def _cov(i, j):
    return f"r{COV_PAIRS.index((i, j))}"


def _dataflow():
    ops = []

    def mac(out, a, b, c=None, cj=False, neg=False):
        ops.append({"out": out, "op": "MAC", "a": a, "b": b, "c": c, "cj": cj, "neg": neg})
        return out

    def rsq(out, a):
        ops.append({"out": out, "op": "RSQ", "a": a, "b": None, "c": None, "cj": False, "neg": False})
        return out

    l = {}
    inv = {}

    # Cholesky, column by column
    for j in range(4):
        diag = _cov(j, j)
        for k in range(j):
            diag = mac(f"d{j}_{k}", l[j, k], l[j, k], diag, cj=True, neg=True)
        seed = rsq(f"y{j}", diag)
        # y (1.5 - 0.5 d y y), with -0.5 d y formed first so that no term
        # saturates while y stays below 4 (d down to 1/16)
        half = mac(f"m{j}", "c_m0p5", diag)
        partial = mac(f"q{j}", half, seed)
        step = mac(f"t{j}", partial, seed, "c_1p5")
        inv[j] = mac(f"inv{j}", seed, step)
        for i in range(j + 1, 4):
            partial = _cov(i, j)
            for k in range(j):
                partial = mac(f"p{i}{j}_{k}", l[i, k], l[j, k], partial, cj=True, neg=True)
            l[i, j] = mac(f"l{i}{j}", partial, inv[j])

    # Forward substitution
    z = {}
    for i in range(4):
        partial = f"h{i}"
        for k in range(i):
            partial = mac(f"zp{i}_{k}", l[i, k], z[k], partial, neg=True)
        z[i] = mac(f"z{i}", partial, inv[i])

    # Back substitution
    w = {}
    for i in reversed(range(4)):
        partial = z[i]
        for k in reversed(range(i + 1, 4)):
            partial = mac(f"wp{i}_{k}", w[k], l[k, i], partial, cj=True, neg=True)
        w[i] = mac(f"w{i}", partial, inv[i])

    # Gain, in the order the weights finish
    gain = None
    for i in reversed(range(4)):
        gain = mac(f"g_{i}" if i else "g", w[i], f"h{i}", gain, cj=True)

    return ops, ["w0", "w1", "w2", "w3", "g"]


# List scheduling and register allocation

def _schedule(ops, results):
    producer = {op["out"]: op for op in ops}
    readers = {op["out"]: [] for op in ops}
    for op in ops:
        for source in (op["a"], op["b"], op["c"]):
            if source in readers:
                readers[source].append(op)

    # Priority: longest latency path to the end of the program
    height = {}
    for op in reversed(ops):
        below = [height[reader["out"]] for reader in readers[op["out"]]]
        height[op["out"]] = LATENCY + max(below, default=0)

    issue = {}
    pending = list(ops)
    cycle = 0
    slots = []
    while pending:
        ready = []
        for op in pending:
            sources = [s for s in (op["a"], op["b"], op["c"]) if s in producer]
            if all(s in issue and issue[s] + LATENCY <= cycle for s in sources):
                ready.append(op)
        if ready:
            chosen = max(ready, key=lambda op: (height[op["out"]], -ops.index(op)))
            issue[chosen["out"]] = cycle
            pending.remove(chosen)
            slots.append(chosen)
        else:
            slots.append(None)
        cycle += 1

    # Last read of each value; results live to the store
    last_read = {}
    for position, op in enumerate(slots):
        if op is None:
            continue
        for source in (op["a"], op["b"], op["c"]):
            if source is not None:
                last_read[source] = position
    for name in results:
        last_read[name] = len(slots) + 1

    # A register is reused only by a writer issued no earlier than its last reader
    location = dict(LOAD_MAP)
    owner = {index: name for name, index in LOAD_MAP.items()}
    for name in LOAD_MAP:
        last_read.setdefault(name, -1)
    for position, op in enumerate(slots):
        if op is None:
            continue
        free = [
            index for index in range(NUM_REGISTERS)
            if index not in owner or last_read.get(owner[index], -1) <= position
        ]
        if not free:
            raise RuntimeError(f"register file full at cycle {position}")
        index = min(free)
        owner[index] = op["out"]
        location[op["out"]] = index

    program = []
    for op in slots:
        if op is None:
            program.append(_word("NOP"))
            continue
        program.append(_word(
            op["op"],
            d=location[op["out"]],
            a=location[op["a"]],
            b=location[op["b"]] if op["b"] else 0,
            c=location[op["c"]] if op["c"] else 0,
            acc=op["c"] is not None,
            cj=op["cj"],
            neg=op["neg"],
        ))
    program.append(_word("END"))
    store = {name: location[name] for name in results}
    store["g"] = store.pop("g")
    return program, store


def _word(op, d=0, a=0, b=0, c=0, acc=False, cj=False, neg=False):
    return {"op": op, "d": d, "a": a, "b": b, "c": c, "acc": acc, "cj": cj, "neg": neg}


def _check(program):
    written = {}
    for cycle, word in enumerate(program):
        if word["op"] in ("MAC", "RSQ"):
            sources = [word["a"]] if word["op"] == "RSQ" else [word["a"], word["b"]]
            if word["acc"]:
                sources.append(word["c"])
            for source in sources:
                if written.get(source) == cycle - 1:
                    raise RuntimeError(f"cycle {cycle} reads r{source} one cycle after its write")
            written[word["d"]] = cycle
    if program[-1]["op"] != "END" or any(w["op"] == "END" for w in program[:-1]):
        raise RuntimeError("END must close the program")


_ops, _results = _dataflow()
PROGRAM, STORE_MAP = _schedule(_ops, _results)
_check(PROGRAM)


# ROM package

def rom_package():
    lines = [
        "// Generated by model/solver_program.py; edit that file and rerun it",
        "package irc_solver_rom_pkg;",
        "",
        "  typedef enum logic [1:0] {",
        "    OP_NOP = 2'd0,",
        "    OP_MAC = 2'd1,",
        "    OP_RSQ = 2'd2,",
        "    OP_END = 2'd3",
        "  } opcode_t;",
        "",
        "  typedef struct packed {",
        "    opcode_t op;",
        "    logic [4:0] d;",
        "    logic [4:0] a;",
        "    logic [4:0] b;",
        "    logic [4:0] c;",
        "    logic acc;",
        "    logic cj;",
        "    logic neg;",
        "  } instruction_t;",
        "",
        f"  localparam int PC_W = {max(1, (len(PROGRAM) - 1).bit_length())};",
        "",
        "  // Load stage targets: covariance entries 0 to 9, h0 to h3, 1.5, -0.5",
    ]
    for name in LOAD_NAMES:
        lines.append(f"  localparam logic [4:0] LOAD_{name.upper()} = 5'd{LOAD_MAP[name]};")
    lines.append(f"  localparam logic [15:0] CONST_1P5 = 16'sd{CONSTANTS['c_1p5']};")
    lines.append(f"  localparam logic [15:0] CONST_M0P5 = -16'sd{-CONSTANTS['c_m0p5']};")
    lines.append("")
    lines.append("  function automatic logic [4:0] load_target(input logic [3:0] slot);")
    lines.append("    case (slot)")
    for slot, name in enumerate(LOAD_NAMES):
        lines.append(f"      4'd{slot}: load_target = LOAD_{name.upper()};")
    lines.append("      default: load_target = 5'd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // Store sources")
    for name in ("w0", "w1", "w2", "w3", "g"):
        lines.append(f"  localparam logic [4:0] STORE_{name.upper()} = 5'd{STORE_MAP[name]};")
    lines.append("")
    lines.append("  function automatic instruction_t program_word(input logic [PC_W-1:0] pc);")
    lines.append("    case (pc)")
    for pc, word in enumerate(PROGRAM):
        fields = ", ".join([
            f"OP_{word['op']}",
            f"5'd{word['d']}",
            f"5'd{word['a']}",
            f"5'd{word['b']}",
            f"5'd{word['c']}",
            f"1'b{int(word['acc'])}",
            f"1'b{int(word['cj'])}",
            f"1'b{int(word['neg'])}",
        ])
        lines.append(f"      {pc}: program_word = '{{{fields}}};")
    lines.append("      default: program_word = '{OP_END, 5'd0, 5'd0, 5'd0, 5'd0, 1'b0, 1'b0, 1'b0};")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  function automatic logic [13:0] seed_word(input logic [5:0] index);")
    lines.append("    case (index)")
    for i, value in seed_table().items():
        lines.append(f"      6'd{i}: seed_word = 14'd{value};")
    lines.append("      default: seed_word = 14'd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    target = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "irc_solver_rom_pkg.sv"
    target.write_text(rom_package())
    operations = sum(1 for word in PROGRAM if word["op"] in ("MAC", "RSQ"))
    print(f"{target}: {len(PROGRAM)} words, {operations} operations")

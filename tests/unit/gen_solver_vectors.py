#!/usr/bin/env python3
"""Solver unit vectors from an interpreter of the load stage and the microcode."""

import argparse
import pathlib
import random
import sys

import numpy

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from solver_program import CONSTANTS, COV_PAIRS, LOAD_MAP, PROGRAM, STORE_MAP, seed_table  # noqa: E402

TABLE = seed_table()


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def msb(value):
    return value.bit_length() - 1


def seed(x):
    if x <= 0:
        return 32767
    zeros = 15 - x.bit_length()
    exponent = zeros - zeros % 2
    index = (x << exponent) // 512
    return saturate(TABLE[index] << (exponent // 2), 16)


def pack16(re, im):
    return ((im & 0xFFFF) << 16) | (re & 0xFFFF)


# Load stage

def load_stage(cov, h, diag_load):
    """cov: ten (re, im) 32-bit pairs; h: four (re, im) 16-bit pairs."""
    diagonal = [cov[j][0] + diag_load for j in range(4)]
    combined = 0
    for value in diagonal:
        combined |= value & ((1 << 33) - 1)
    scale = max(0, msb(combined) - 13)

    writes = []
    for a in range(4):
        writes.append((LOAD_MAP[f"h{a}"], h[a]))
    writes.append((LOAD_MAP["c_1p5"], (CONSTANTS["c_1p5"], 0)))
    writes.append((LOAD_MAP["c_m0p5"], (CONSTANTS["c_m0p5"], 0)))
    for n in range(10):
        re = diagonal[n] if n < 4 else cov[n][0]
        im = cov[n][1]
        writes.append((LOAD_MAP[f"r{n}"], (saturate(round_shift(re, scale), 16), saturate(round_shift(im, scale), 16))))
    return scale, writes


# Microcode, cycle by cycle: operands read at issue, result visible two cycles later

def mac_part(c, products):
    return saturate(round_shift(c * 8192 + products, 13), 16)


def run_program(registers):
    registers = dict(registers)
    pending = {}
    writes = []
    for cycle, word in enumerate(PROGRAM):
        for index, value in pending.pop(cycle, []):
            registers[index] = value
        if word["op"] in ("NOP", "END"):
            continue
        if word["op"] == "RSQ":
            result = (seed(registers[word["a"]][0]), 0)
        else:
            ar, ai = registers[word["a"]]
            br, bi = registers[word["b"]]
            if word["cj"]:
                bi = -bi
            sign = -1 if word["neg"] else 1
            cr, ci = registers[word["c"]] if word["acc"] else (0, 0)
            result = (mac_part(cr, sign * (ar * br - ai * bi)), mac_part(ci, sign * (ar * bi + ai * br)))
        pending.setdefault(cycle + 2, []).append((word["d"], result))
        writes.append((cycle + 1, word["d"], result))
    for cycle in sorted(pending):
        for index, value in pending[cycle]:
            registers[index] = value
    return registers, writes


def solve_case(cov, h, diag_load):
    scale, load_writes = load_stage(cov, h, diag_load)
    # A read of a register that nothing wrote fails here with a KeyError
    registers = {index: value for index, value in load_writes}
    final, loop_writes = run_program(registers)
    weights = [final[STORE_MAP[f"w{a}"]] for a in range(4)]
    gain = final[STORE_MAP["g"]]
    words = [
        (pack16(*weights[1]) << 32) | pack16(*weights[0]),
        (pack16(*weights[3]) << 32) | pack16(*weights[2]),
        (scale << 16) | (gain[0] & 0xFFFF),
    ]
    return scale, load_writes, loop_writes, weights, gain, words


# Floating-point check of the program on well-conditioned cases

def float_check(cov, h, diag_load, scale, weights, gain):
    matrix = numpy.zeros((4, 4), dtype=complex)
    for n, (i, j) in enumerate(COV_PAIRS):
        re = cov[n][0] + (diag_load if i == j else 0)
        value = complex(re, cov[n][1]) / (1 << scale) / 8192
        matrix[i, j] = value
        matrix[j, i] = value.conjugate()
    vector = numpy.array([complex(*pair) for pair in h]) / 8192
    expected = numpy.linalg.solve(matrix, vector)
    if numpy.max(numpy.abs(expected)) > 3.0:
        return None
    measured = numpy.array([complex(*pair) for pair in weights]) / 8192
    error = numpy.max(numpy.abs(measured - expected)) / max(numpy.max(numpy.abs(expected)), 0.05)
    gain_expected = numpy.real(numpy.vdot(vector, expected))
    gain_error = abs(gain[0] / 8192 - gain_expected) / max(abs(gain_expected), 0.05)
    return max(error, gain_error)


# Cases

def random_case(rng, magnitude_bits, condition):
    base = rng.standard_normal((4, 8)) + 1j * rng.standard_normal((4, 8))
    matrix = base @ base.conj().T / 8 + condition * numpy.eye(4)
    matrix *= (2.0 ** magnitude_bits) / numpy.max(numpy.abs(numpy.diag(matrix)))
    cov = []
    for i, j in COV_PAIRS:
        re = int(round(matrix[i, j].real))
        im = 0 if i == j else int(round(matrix[i, j].imag))
        cov.append((saturate(re, 32), saturate(im, 32)))
    h = [(int(rng.integers(-3000, 3000)), int(rng.integers(-3000, 3000))) for _ in range(4)]
    return cov, h


def build_cases(seed_value):
    rng = numpy.random.default_rng(seed_value)
    picker = random.Random(seed_value)
    cases = []
    for _ in range(30):
        cov, h = random_case(rng, picker.randint(10, 30), picker.choice([0.3, 0.5, 1.0]))
        cases.append(("random", cov, h, 0))

    # Zero pilots: R and h all zero
    cases.append(("zero", [(0, 0)] * 10, [(0, 0)] * 4, 0))

    # Saturating inputs
    top = (1 << 31) - 1
    cases.append(("saturating", [(top, 0)] * 4 + [(top, -(1 << 31))] * 6, [(-32768, 32767)] * 4, 0))
    cases.append(("saturating_h", random_case(rng, 20, 1.0)[0], [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)], 0))

    # Large and small exponents
    cov, h = random_case(rng, 31, 1.0)
    cases.append(("large_s", [(min(top, re), im) for re, im in cov], h, 0))
    cov, h = random_case(rng, 6, 1.0)
    cases.append(("small_diagonal", cov, h, 0))
    cases.append(("unit_diagonal", [(8192, 0)] * 4 + [(0, 0)] * 6, [(4096, -4096), (100, 0), (0, 100), (-8192, 0)], 0))

    # Diagonal load of the next stepping, up to a 33-bit diagonal
    for value in (1, 37, 255):
        cov, h = random_case(rng, picker.randint(12, 20), 0.5)
        cases.append((f"diag_load_{value}", cov, h, value))
    cases.append(("diag_load_carry", [(top, 0)] * 4 + [(0, 0)] * 6, [(1000, 1000)] * 4, 255))

    # Negative diagonal: the sign bit sets the exponent
    cov, h = random_case(rng, 16, 1.0)
    cov[2] = (-5, 0)
    cases.append(("negative_diagonal", cov, h, 0))
    return cases


def to32(value):
    return value & 0xFFFFFFFF


def write_vectors(path, cases):
    lines = [f"{len(cases)}"]
    checked = 0
    worst = 0.0
    for number, (name, cov, h, diag_load) in enumerate(cases):
        scale, load_writes, loop_writes, weights, gain, words = solve_case(cov, h, diag_load)
        if name == "random" or name.startswith("diag_load_") and name != "diag_load_carry":
            error = float_check(cov, h, diag_load, scale, weights, gain)
            if error is not None:
                checked += 1
                worst = max(worst, error)
                if error > 0.02:
                    raise RuntimeError(f"case {number} ({name}): program error {error:.4f} against the float solution")
        lines.append(f"{name} {number % 6} {diag_load}")
        for re, im in cov:
            lines.append(f"{to32(re):08x} {to32(im):08x}")
        for re, im in h:
            lines.append(f"{pack16(re, im):08x}")
        lines.append(f"{scale}")
        for index, (re, im) in load_writes:
            lines.append(f"{index} {pack16(re, im):08x}")
        lines.append(f"{len(loop_writes)}")
        for cycle, index, (re, im) in loop_writes:
            lines.append(f"{cycle} {index} {pack16(re, im):08x}")
        for word in words:
            lines.append(f"{word:016x}")
    path.write_text("\n".join(lines) + "\n")
    return checked, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases" / "solver" / "vectors.txt"))
    args = parser.parse_args()
    cases = build_cases(args.seed)
    checked, worst = write_vectors(pathlib.Path(args.out), cases)
    print(f"{args.out}: {len(cases)} cases, {checked} against the float solution, worst error {worst:.4f}")


if __name__ == "__main__":
    main()

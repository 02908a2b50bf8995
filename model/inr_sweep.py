#!/usr/bin/env python3
"""LLR signs of the reference model against a floating-point IRC over a sweep of interference."""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import irc_model as model

SNR_DB = 20.0
INR_DB = (0, 6, 9, 12, 15, 18, 21, 24, 27, 30)
LLR_SCALE = 0x80
MIN_PIVOT = 1 / 16


def reference_llrs(beats, mod16):
    """LLR bytes of one single-repetition subframe, in codeword order, from the block's model."""
    block = model.IrcModel()
    for address, value in ((model.REG_MODE, int(mod16)), (model.REG_LLR_SCALE, LLR_SCALE)):
        packet = gen_cases.write_frame(address, value)
        for index, byte in enumerate(packet):
            block.beat(model.make_tag(model.KIND_PACKET, index == 0, index == len(packet) - 1), byte)
    for tag, data in beats:
        block.beat(tag, data)
    out, _ = block.finish()
    words = [word & 0xFFFFFFFF for word in out if not word >> 35 and (word >> 32) & 3 == model.OUT_LLR]
    width = 4 if mod16 else 2
    return np.array([model.unpack_llrs(word)[:width] for word in words]).reshape(-1)


def float_llrs(beats, mod16):
    """Max-log LLRs of the same samples with the same estimates, solved in floating point."""
    pilots = [[] for _ in range(model.NUM_RB)]
    data = []
    for tag, word in beats:
        kind = tag & 3
        rb = ((tag >> 4) & 0x7F) // 12
        samples = np.array([complex(*x) for x in model.unpack_samples(word)])
        if kind == model.KIND_PILOT:
            pilots[rb].append(samples)
        elif kind == model.KIND_DATA:
            data.append((rb, samples))

    # Estimates and weights per RB
    weights = []
    gains = []
    for rb in range(model.NUM_RB):
        p = np.array(pilots[rb])
        h = p.mean(axis=0)
        residual = p - h
        covariance = residual.T @ residual.conj() / len(p)
        w = np.linalg.solve(covariance, h)
        weights.append(w)
        gains.append(np.vdot(h, w).real)

    # Combining and demapping
    values = []
    for rb, y in data:
        z = np.vdot(weights[rb], y)
        if mod16:
            threshold = gains[rb] * 2 / np.sqrt(10)
            values += [z.real, z.imag, threshold - abs(z.real), threshold - abs(z.imag)]
        else:
            values += [z.real, z.imag]
    return np.array(values)


def small_pivots(beats):
    """RBs whose covariance, as the solver loads it, has a Cholesky pivot below 1/16."""
    pilots = [[] for _ in range(model.NUM_RB)]
    for tag, word in beats:
        if tag & 3 == model.KIND_PILOT:
            pilots[((tag >> 4) & 0x7F) // 12].append(model.unpack_samples(word))
    count = 0
    for rb in range(model.NUM_RB):
        _, entries = model.pilot_rb(pilots[rb])
        bits = 0
        for j in range(model.NUM_ANT):
            bits |= entries[j][0] & ((1 << 33) - 1)
        s = max(0, model.msb(bits) - 13)
        loaded = np.zeros((4, 4), dtype=complex)
        for n, (i, j) in enumerate(model.COV_PAIRS):
            value = complex(model.sat(model.rsh(entries[n][0], s), 16), model.sat(model.rsh(entries[n][1], s), 16)) / 8192
            loaded[i, j] = value
            loaded[j, i] = np.conj(value)
        try:
            pivots = np.abs(np.diag(np.linalg.cholesky(loaded))) ** 2
        except np.linalg.LinAlgError:
            count += 1
            continue
        count += pivots.min() < MIN_PIVOT
    return count


def hard_bits(llrs):
    # A positive LLR favours 0, and a zero one counts as 0.
    return (llrs < 0).astype(int)


def main(arguments):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--subframes", type=int, default=16)
    options = parser.parse_args(arguments)

    grid = gen_cases.layout()
    print(f"wanted signal {SNR_DB:.0f} dB over the noise, one QPSK interferer, 24 pilots and 120 data REs an RB, "
          f"{options.subframes} subframes a point, seed {options.seed}")
    print()
    print(f"{'INR dB':>6}  {'mode':5}  {'bits':>6}  {'signs differ':>12}  {'model wrong':>11}  "
          f"{'float wrong':>11}  {'RBs pivot < 1/16':>16}")
    for mod16 in (False, True):
        for inr in INR_DB:
            totals = np.zeros(5, dtype=int)
            for index in range(options.subframes):
                # The same channels, bits and noise at every INR, so that only the interference changes
                rng = np.random.default_rng([options.seed, int(mod16), index])
                link = gen_cases.Link(rng, snr_db=SNR_DB, inr_db=inr)
                bits = gen_cases.group_bits(rng, 0)
                beats = gen_cases.subframe_beats(link, bits, mod16, grid)

                fixed = hard_bits(reference_llrs(beats, mod16))
                exact = hard_bits(float_llrs(beats, mod16))
                sent = bits[:len(fixed)]
                totals += [len(fixed), np.sum(fixed != exact), np.sum(fixed != sent),
                           np.sum(exact != sent), small_pivots(beats)]
            mode = "16QAM" if mod16 else "QPSK"
            print(f"{inr:6d}  {mode:5}  {totals[0]:6d}  {totals[1]:12d}  {totals[2]:11d}  {totals[3]:11d}  "
                  f"{totals[4]:16d}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))

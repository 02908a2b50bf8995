#!/usr/bin/env python3
"""Vectors for the combiner and demapper unit testbenches."""

import argparse
import random

NUM_ANT = 4
NUM_RB = 6
NUM_SYM = 14
RB_SLOTS = 168
LEVEL = 5181


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def rsh(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def hex_word(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


# Per (symbol, RB) data-RE table

def make_table(rng, style):
    counts = [[0] * NUM_RB for _ in range(NUM_SYM)]
    for s in range(NUM_SYM):
        for b in range(NUM_RB):
            if style == "full":
                counts[s][b] = rng.randint(1, 12)
            elif style == "empty":
                counts[s][b] = 0
            elif style == "sparse":
                counts[s][b] = rng.choice([0, 0, 0, 1, 2, 5, 12])
            else:
                counts[s][b] = rng.choice([0, 3, 7, 8, 9, 10, 11, 12, 12])
    return counts


def table_starts(counts):
    """Codeword position of each (symbol, RB)'s first data RE."""
    starts = [[0] * NUM_RB for _ in range(NUM_SYM)]
    position = 0
    for s in range(NUM_SYM):
        for b in range(NUM_RB):
            starts[s][b] = position
            position += counts[s][b]
    return starts


def walk_positions(counts, starts):
    """Codeword positions of each RB's data slots, in slot order."""
    per_rb = []
    for b in range(NUM_RB):
        positions = []
        for s in range(NUM_SYM):
            positions += [starts[s][b] + r for r in range(counts[s][b])]
        per_rb.append(positions)
    return per_rb


# Combiner

def combine_re(weights, samples):
    z_re = 0
    z_im = 0
    for a in range(NUM_ANT):
        w_re, w_im = weights[a]
        y_re, y_im = samples[a]
        z_re += w_re * y_re + w_im * y_im
        z_im += w_re * y_im - w_im * y_re
    return z_re, z_im


def pick(rng, bits, extreme):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if extreme:
        return rng.choice([low, high, low, low + 1])
    return rng.randint(low, high)


def gen_combine(rng, out):
    styles = ["full", "mixed", "sparse", "empty", "mixed", "extreme", "odd", "mixed"]
    for index, style in enumerate(styles):
        counts = make_table(rng, "full" if style in ("extreme", "odd") else style)
        # Odd data-RE counts leave a half-used last word in every RB
        if style == "odd":
            for b in range(NUM_RB):
                if sum(counts[s][b] for s in range(NUM_SYM)) % 2 == 0:
                    counts[13][b] = counts[13][b] - 1 if counts[13][b] else 1
        # One RB without data REs
        if style == "mixed" and index == 1:
            for s in range(NUM_SYM):
                counts[s][2] = 0
        starts = table_starts(counts)
        extreme = style == "extreme"
        per_rb = walk_positions(counts, starts)
        data_res = [len(p) for p in per_rb]
        out.append("SF %d %s" % (index, "THROUGHPUT" if style == "full" else "RANDOM"))
        out.append("RES " + "".join(hex_word(data_res[b], 8) for b in reversed(range(NUM_RB))))
        for s in range(NUM_SYM):
            for b in range(NUM_RB):
                out.append("CNT %d %d %d %d" % (s, b, counts[s][b], starts[s][b]))
        expected = []
        for b in range(NUM_RB):
            weights = [(pick(rng, 16, extreme), pick(rng, 16, extreme)) for _ in range(NUM_ANT)]
            gain = rng.randint(0, 0xFFFF)
            exponent = rng.randint(0, 31)
            word0 = 0
            word1 = 0
            for a in range(NUM_ANT):
                packed = (weights[a][0] & 0xFFFF) | ((weights[a][1] & 0xFFFF) << 16)
                if a < 2:
                    word0 |= packed << (32 * a)
                else:
                    word1 |= packed << (32 * (a - 2))
            word2 = gain | (exponent << 16)
            out.append("W %d %s %s %s" % (b, hex_word(word0, 64), hex_word(word1, 64), hex_word(word2, 64)))
            for j, position in enumerate(per_rb[b]):
                samples = [(pick(rng, 12, extreme), pick(rng, 12, extreme)) for _ in range(NUM_ANT)]
                packed = 0
                for a in range(NUM_ANT):
                    packed |= ((samples[a][0] & 0xFFF) | ((samples[a][1] & 0xFFF) << 12)) << (24 * a)
                out.append("Y %d %s" % (RB_SLOTS * b + j, hex_word(packed, 96)))
                z_re, z_im = combine_re(weights, samples)
                expected.append("E %s %s %d %s %d" % (hex_word(z_re, 32), hex_word(z_im, 32), position,
                                                     hex_word(gain, 16), exponent))
        out += expected
        out.append("DONE")
    out.append("FINISH")


# Demapper

def llrs(x, y, gain, exponent, mod16, scale):
    level = wrap(gain, 16) * LEVEL
    terms = [x, y, level - abs(x), level - abs(y)] if mod16 else [x, y, 0, 0]
    return [sat(rsh(t * scale, 18 + exponent), 8) for t in terms]


def pack_llr(values):
    word = 0
    for k, v in enumerate(values):
        word |= (v & 0xFF) << (8 * k)
    return word


class DemapModel:
    def __init__(self, out):
        self.out = out
        self.open = False
        self.group = 0
        self.mod16 = False
        self.high_water = 0
        self.sums = {}

    def readout(self, words):
        for p in range(words):
            last = 1 if p == words - 1 else 0
            self.out.append("XO %s %d" % (hex_word(pack_llr(self.sums[p]), 32), 4 * last))

    def status(self, count, dropped, readout, early, mod16, first, last, group, seq):
        word = (count | dropped << 10 | readout << 11 | early << 12 | mod16 << 13
                | first << 14 | last << 15 | group << 16 | seq << 24)
        self.out.append("XO %s %d" % (hex_word(word, 32), 4 | 2))

    def subframe(self, desc, seq, res, dropped):
        first, last, group, mod16, scale = desc
        if self.open and (first or group != self.group):
            self.readout(self.high_water)
            self.status(self.high_water, 0, 1, 1, int(self.mod16), 0, 0, self.group, seq)
            self.open = False
            self.high_water = 0
        start = first or not self.open
        if dropped:
            if last and self.open:
                self.readout(self.high_water)
                self.status(self.high_water, 1, 1, 0, int(mod16), 0, int(last), group, seq)
                self.open = False
                self.high_water = 0
            else:
                self.status(0, 1, 0, 0, int(mod16), 0, int(last), group, seq)
            return
        for (position, x, y, gain, exponent) in res:
            values = llrs(x, y, gain, exponent, mod16, scale)
            if not start and position < self.high_water:
                old = self.sums[position]
                values = [sat(o + v, 8) for o, v in zip(old, values)]
            self.sums[position] = values
        count = len(res)
        high_water = count if start else max(self.high_water, count)
        self.group = group
        self.mod16 = mod16
        if last:
            self.readout(high_water)
            self.status(high_water, 0, 1, 0, int(mod16), int(start), 1, group, seq)
            self.open = False
            self.high_water = 0
        else:
            self.status(count, 0, 0, 0, int(mod16), int(start), 0, group, seq)
            self.open = True
            self.high_water = high_water


def desc_word(first, last, group, mod16, scale, restart=0):
    # desc_t packing: diag_load, llr_scale, alpha, group, cov_restart, rep_last, rep_first, mod16
    return (int(mod16) | int(first) << 1 | int(last) << 2 | int(restart) << 3 | group << 4
            | 0xC0 << 12 | scale << 20)


def gen_demap(rng, out):
    model_out = []
    model = DemapModel(model_out)
    # (first, last, group, mod16, scale, table style, dropped, value size)
    plan = [
        (1, 0, 0x11, 0, 0x5A, "mixed", 0, 20),
        (0, 1, 0x11, 0, 0x5A, "full", 0, 20),
        (1, 0, 0x22, 1, 0xFF, "mixed", 0, 27),
        (0, 0, 0x22, 1, 0xFF, "full", 0, 28),
        (0, 1, 0x22, 1, 0xFF, "sparse", 0, 28),
        (1, 0, 0x33, 1, 0x40, "full", 0, 22),
        (0, 0, 0x33, 1, 0x40, "mixed", 0, 22),
        (1, 0, 0x44, 1, 0x40, "mixed", 0, 22),
        (0, 0, 0x55, 0, 0x80, "mixed", 0, 21),
        (0, 0, 0x55, 0, 0x80, "full", 1, 21),
        (0, 0, 0x55, 0, 0x80, "mixed", 0, 21),
        (0, 1, 0x55, 0, 0x80, "full", 1, 21),
        (0, 1, 0x66, 1, 0x30, "mixed", 1, 21),
        (0, 0, 0x66, 1, 0x30, "sparse", 0, 23),
        (0, 1, 0x66, 1, 0x30, "empty", 0, 23),
        (1, 1, 0x77, 1, 0xC8, "full", 0, 29),
        (1, 0, 0x78, 0, 0x01, "mixed", 0, 29),
        (0, 1, 0x78, 0, 0x01, "mixed", 0, 29),
    ]
    for seq, (first, last, group, mod16, scale, style, dropped, size) in enumerate(plan):
        counts = make_table(rng, style)
        starts = table_starts(counts)
        per_rb = walk_positions(counts, starts)
        res = []
        for b in range(NUM_RB):
            gain = rng.randint(0, 0x7FFF) if rng.random() < 0.8 else rng.randint(0x8000, 0xFFFF)
            exponent = rng.choice([0, 0, 1, 2, 3, 5, 8, 12, 31])
            for position in per_rb[b]:
                limit = (1 << size) - 1
                x = rng.randint(-limit, limit)
                y = rng.randint(-limit, limit)
                if size >= 29 and rng.random() < 0.2:
                    x = rng.choice([-(1 << 29), 1 << 29])
                res.append((position, x, y, gain, exponent))
        seq_byte = (seq + 0x40) & 0xFF
        out.append("EV OPEN %d %s" % (seq_byte, hex_word(desc_word(first, last, group, mod16, scale), 36)))
        if dropped:
            out.append("EV DROP")
        else:
            for (position, x, y, gain, exponent) in res:
                out.append("RE %d %s %s %d %s %d" % (seq, hex_word(x, 32), hex_word(y, 32), position,
                                                     hex_word(gain, 16), exponent))
            out.append("END %d" % seq)
        model.subframe((first, last, group, bool(mod16), scale), seq_byte, [] if dropped else res,
                       dropped)
        for _ in range(rng.randint(0, 2)):
            value = rng.randint(0, 0xFFFFFFFF)
            out.append("RSP %s" % hex_word(value, 32))
            out.append("XR %s" % hex_word(value, 32))
    out += model_out
    out.append("FINISH")


def table_with_total(rng, total):
    counts = [[0] * NUM_RB for _ in range(NUM_SYM)]
    for _ in range(total):
        s, b = rng.choice([(s, b) for s in range(NUM_SYM) for b in range(NUM_RB) if counts[s][b] < 12])
        counts[s][b] += 1
    return counts


def gen_demap_drop(rng, out):
    """Subframe A, then C dropped by B's first RE, then B, all single repetitions (REPETITION 0x7)."""
    model_out = []
    model = DemapModel(model_out)
    group = rng.randint(0, 0xFF)
    mod16 = rng.random() < 0.5
    scale = rng.randint(0x40, 0xFF)
    desc = (1, 1, group, mod16, scale)
    seq = rng.randint(0, 0xFF)
    previous = {}
    for index, (total, dropped) in enumerate(((900, False), (0, True), (rng.randint(700, 900), False))):
        seq_byte = (seq + index) & 0xFF
        out.append("EV OPEN %d %s" % (seq_byte, hex_word(desc_word(1, 1, group, mod16, scale, 1), 36)))
        if dropped:
            out.append("EV DROP")
            model.subframe(desc, seq_byte, [], True)
            continue
        counts = table_with_total(rng, total)
        per_rb = walk_positions(counts, table_starts(counts))
        res = []
        for b in range(NUM_RB):
            gain = rng.randint(0, 0x7FFF)
            exponent = rng.choice([0, 1, 2, 3])
            for position in per_rb[b]:
                # B's word at every position differs from A's, so that a stale word is seen
                while True:
                    x = rng.randint(-(1 << 20), 1 << 20)
                    y = rng.randint(-(1 << 20), 1 << 20)
                    word = pack_llr(llrs(x, y, gain, exponent, mod16, scale))
                    if previous.get(position) != word:
                        break
                previous[position] = word
                res.append((position, x, y, gain, exponent))
                out.append("RE %d %s %s %d %s %d" % (index, hex_word(x, 32), hex_word(y, 32), position,
                                                     hex_word(gain, 16), exponent))
        out.append("END %d" % index)
        model.subframe(desc, seq_byte, res, False)
    out += model_out
    out.append("FINISH")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--combine", help="combiner vector file")
    parser.add_argument("--demap", help="demapper vector file")
    parser.add_argument("--demap-drop", help="demapper vector file of a subframe dropped between two")
    args = parser.parse_args()
    if args.combine:
        lines = []
        gen_combine(random.Random(args.seed), lines)
        with open(args.combine, "w") as f:
            f.write("\n".join(lines) + "\n")
    if args.demap:
        lines = []
        gen_demap(random.Random(args.seed), lines)
        with open(args.demap, "w") as f:
            f.write("\n".join(lines) + "\n")
    if args.demap_drop:
        lines = []
        gen_demap_drop(random.Random(args.seed), lines)
        with open(args.demap_drop, "w") as f:
            f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Unit test vectors for the pilot unit and the averager."""

import argparse
import os
import random

NUM_ANT = 4
NUM_RB = 6
RB_SLOTS = 168
PAIRS = [(0, 0), (1, 1), (2, 2), (3, 3), (1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]


def rsh(x, s):
    return (x + (1 << (s - 1))) >> s if s > 0 else x


def sat(x, n):
    return max(-(1 << (n - 1)), min((1 << (n - 1)) - 1, x))


def recip(p):
    return (65536 + p) // (2 * p) if p else 0


def hexw(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def pack_complex(re, im, bits):
    mask = (1 << bits) - 1
    return ((im & mask) << bits) | (re & mask)


# Pilot unit arithmetic

def pilot_rb(pilots):
    """pilots: list of P entries, each a list of four (re, im). Returns h and R."""
    count = len(pilots)
    if count == 0:
        return [(0, 0)] * NUM_ANT, [(0, 0)] * 10
    h = []
    for a in range(NUM_ANT):
        sum_re = sum(p[a][0] for p in pilots)
        sum_im = sum(p[a][1] for p in pilots)
        h.append((sat(rsh(sum_re * recip(count), 15), 16), sat(rsh(sum_im * recip(count), 15), 16)))
    residual = [[(p[a][0] - h[a][0], p[a][1] - h[a][1]) for a in range(NUM_ANT)] for p in pilots]
    cov = []
    for i, j in PAIRS:
        acc_re = 0
        acc_im = 0
        for e in residual:
            (ar, ai), (br, bi) = e[i], e[j]
            acc_re += ar * br + ai * bi
            acc_im += ai * br - ar * bi
        cov.append((sat(rsh(acc_re * recip(count), 15), 32), sat(rsh(acc_im * recip(count), 15), 32)))
    return h, cov


def random_sample(rng, style):
    if style == "full":
        return rng.choice([-2048, 2047])
    if style == "small":
        return rng.randint(-8, 8)
    return rng.randint(-2048, 2047)


def pilot_subframes(rng):
    counts = [
        [24, 24, 24, 24, 24, 24],
        [0, 1, 7, 24, 2, 23],
        [7, 0, 24, 1, 0, 13],
        [3, 17, 19, 24, 0, 1],
        [24, 24, 24, 24, 24, 24],
        [24, 5, 24, 9, 24, 11],
    ]
    styles = ["random", "random", "random", "full", "full", "small"]
    for _ in range(6):
        counts.append([rng.choice([0, 1, 7, 24, rng.randint(0, 24)]) for _ in range(NUM_RB)])
        styles.append(rng.choice(["random", "random", "full"]))
    return counts, styles


def write_pilot(directory, seed):
    rng = random.Random(seed)
    counts, styles = pilot_subframes(rng)
    with open(os.path.join(directory, "pilot_count.hex"), "w") as f_count, \
            open(os.path.join(directory, "pilot_words.hex"), "w") as f_words, \
            open(os.path.join(directory, "pilot_expect.hex"), "w") as f_expect:
        for sf, (pcount, style) in enumerate(zip(counts, styles)):
            # Every slot gets a value, so a read outside the pilots changes the result
            slots = [[(random_sample(rng, "random"), random_sample(rng, "random")) for _ in range(NUM_ANT)]
                     for _ in range(1024)]
            packed_counts = 0
            for b in range(NUM_RB):
                count = pcount[b]
                packed_counts |= count << (5 * b)
                # A saturated RB keeps one value on every pilot and antenna part
                constant = (random_sample(rng, style), random_sample(rng, style))
                pilots = []
                for k in range(count):
                    if style == "full" and b % 2 == 0:
                        entry = [constant] * NUM_ANT
                    else:
                        entry = [(random_sample(rng, style), random_sample(rng, style)) for _ in range(NUM_ANT)]
                    slots[RB_SLOTS * b + 167 - k] = entry
                    pilots.append(entry)
                h, cov = pilot_rb(pilots)
                h_word = 0
                for a in range(NUM_ANT):
                    h_word |= pack_complex(h[a][0], h[a][1], 16) << (32 * a)
                f_expect.write(hexw(h_word, 128) + "\n")
                for re, im in cov:
                    f_expect.write(hexw(pack_complex(re, im, 32), 64) + "\n")
            f_count.write(hexw(packed_counts, 30) + "\n")
            for word in range(512):
                value = 0
                for a in range(NUM_ANT):
                    for half in range(2):
                        re, im = slots[2 * word + half][a]
                        value |= (((im & 0xFFF) << 12) | (re & 0xFFF)) << (48 * a + 24 * half)
                f_words.write(hexw(value, 192) + "\n")
    return len(counts)


# Averager arithmetic

def average_entry(old, new, alpha, restart):
    if restart:
        return new
    return sat(old + rsh((new - old) * (256 - alpha), 8), 32)


def random_cov(rng, style):
    if style == "full":
        pick = lambda: rng.choice([-(1 << 31), (1 << 31) - 1, -(1 << 31) + 1, 0])
    elif style == "pilot":
        pick = lambda: rng.randint(-(1 << 25), (1 << 25))
    else:
        pick = lambda: rng.randint(-(1 << 31), (1 << 31) - 1)
    cov = []
    for n in range(10):
        cov.append((pick(), 0 if n < 4 else pick()))
    return cov


def write_average(directory, seed):
    rng = random.Random(seed + 1)
    # (alpha, cov_restart, rep_first, reset before the subframe, value style)
    plan = [
        (192, 0, 1, 0, "pilot"),
        (192, 0, 1, 0, "pilot"),
        (0, 0, 0, 0, "random"),
        (255, 0, 0, 0, "random"),
        (255, 0, 0, 0, "full"),
        (192, 1, 0, 0, "pilot"),
        (128, 0, 1, 0, "full"),
        (1, 0, 0, 0, "full"),
        (192, 0, 0, 1, "pilot"),
        (192, 0, 1, 0, "random"),
        (255, 1, 1, 0, "random"),
        (77, 0, 0, 0, "pilot"),
    ]
    for _ in range(4):
        plan.append((rng.choice([0, 192, 255, rng.randint(0, 255)]), int(rng.random() < 0.25),
                     rng.randint(0, 1), 0, rng.choice(["pilot", "random", "full"])))
    memory = [[None] * 10 for _ in range(NUM_RB)]
    valid = False
    with open(os.path.join(directory, "average_plan.hex"), "w") as f_plan, \
            open(os.path.join(directory, "average_in.hex"), "w") as f_in, \
            open(os.path.join(directory, "average_expect.hex"), "w") as f_expect:
        for alpha, cov_restart, rep_first, reset, style in plan:
            if reset:
                valid = False
            restart = bool(cov_restart) or not valid
            f_plan.write(hexw((reset << 10) | (rep_first << 9) | (cov_restart << 8) | alpha, 12) + "\n")
            for b in range(NUM_RB):
                cov = random_cov(rng, style)
                h_word = rng.getrandbits(128)
                f_in.write(hexw(h_word, 128) + "\n")
                for n in range(10):
                    re, im = cov[n]
                    f_in.write(hexw(pack_complex(re, im, 32), 64) + "\n")
                    old = memory[b][n]
                    if old is None:
                        assert restart
                        old = (0, 0)
                    memory[b][n] = (average_entry(old[0], re, alpha, restart),
                                    average_entry(old[1], im, alpha, restart))
                    f_expect.write(hexw(pack_complex(memory[b][n][0], memory[b][n][1], 32), 64) + "\n")
            valid = True
    return len(plan)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("unit", choices=["pilot", "average"])
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.directory, exist_ok=True)
    if args.unit == "pilot":
        count = write_pilot(args.directory, args.seed)
    else:
        count = write_average(args.directory, args.seed)
    print("%s vectors: %d subframes in %s" % (args.unit, count, args.directory))


if __name__ == "__main__":
    main()

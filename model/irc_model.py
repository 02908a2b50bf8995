"""Bit-exact reference model of Narok-IRC, from its interface and specification."""

import importlib.util
import math
import pathlib

NUM_ANT = 4
NUM_RB = 6
NUM_SYM = 14
NUM_SC = 72
RB_SLOTS = 168
MAX_PILOTS = 24
LLR_POSITIONS = 1024

KIND_DATA = 0
KIND_PILOT = 1
KIND_UNUSED = 2
KIND_PACKET = 3

OUT_LLR = 0
OUT_STATUS = 2

MARK_RESET = 0x800000001
MARK_DRAIN = 0x800000002
MARK_END = 0xFFFFFFFFF

# Register addresses
REG_ID = 0x00
REG_MODE = 0x01
REG_REPETITION = 0x02
REG_GROUP = 0x03
REG_ALPHA = 0x04
REG_LLR_SCALE = 0x05
REG_DIAG_LOAD = 0x06
REG_CRC_ERRORS = 0x08
REG_BAD_PACKETS = 0x09
REG_DROPPED = 0x0A
REG_STRAY = 0x0B
REG_SUBFRAMES = 0x0C

ID_VALUE = 0x4952

# Writable fields, and reset values
RW_MASKS = {
    REG_MODE: 0x0001,
    REG_REPETITION: 0x0007,
    REG_GROUP: 0x00FF,
    REG_ALPHA: 0x00FF,
    REG_LLR_SCALE: 0x00FF,
}
RESET_VALUES = {
    REG_MODE: 0x0000,
    REG_REPETITION: 0x0007,
    REG_GROUP: 0x0000,
    REG_ALPHA: 0x00C0,
    REG_LLR_SCALE: 0x005A,
    REG_DIAG_LOAD: 0x0000,
}

# Covariance entries in load order
COV_PAIRS = [(0, 0), (1, 1), (2, 2), (3, 3), (1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2)]

QAM16_THRESHOLD = 5181
Q13_THREE_HALVES = 12288
Q13_MINUS_HALF = -4096


class ModelError(Exception):
    pass


# Fixed-point helpers

def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return low if x < low else high if x > high else x


def rsh(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def msb(x):
    return x.bit_length() - 1 if x > 0 else -1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


# Frame check

def crc16_x25(data):
    crc = 0xFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc ^ 0xFFFF


# Sample words

def unpack_samples(data):
    samples = []
    for a in range(NUM_ANT):
        word = data >> (24 * a)
        samples.append((signed(word, 12), signed(word >> 12, 12)))
    return samples


def pack_samples(samples):
    data = 0
    for a, (re, im) in enumerate(samples):
        data |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * a)
    return data


def make_tag(kind, first=False, last=False, sc=0, symbol=0):
    return kind | (int(first) << 2) | (int(last) << 3) | (sc << 4) | (symbol << 11)


# Pilot unit

RECIP = [0] + [(65536 + p) // (2 * p) for p in range(1, MAX_PILOTS + 1)]


def pilot_rb(pilots):
    """Channel estimate and covariance of one RB from its pilots (each four (re, im))."""
    count = len(pilots)
    if count == 0:
        return [(0, 0)] * NUM_ANT, [(0, 0)] * len(COV_PAIRS)
    if count > MAX_PILOTS:
        raise ModelError("more than 24 pilots in an RB")
    recip = RECIP[count]

    h = []
    for a in range(NUM_ANT):
        total_re = sum(p[a][0] for p in pilots)
        total_im = sum(p[a][1] for p in pilots)
        h.append((sat(rsh(total_re * recip, 15), 16), sat(rsh(total_im * recip, 15), 16)))

    residuals = [[(p[a][0] - h[a][0], p[a][1] - h[a][1]) for a in range(NUM_ANT)] for p in pilots]
    r = []
    for i, j in COV_PAIRS:
        acc_re = 0
        acc_im = 0
        for e in residuals:
            product = cmul(e[i], conj(e[j]))
            acc_re += product[0]
            acc_im += product[1]
        r.append((sat(rsh(acc_re * recip, 15), 32), sat(rsh(acc_im * recip, 15), 32)))
    return h, r


# Averager

def average_rb(r, r_avg, alpha, restart):
    if restart:
        return list(r)
    weight = 256 - alpha
    updated = []
    for new, old in zip(r, r_avg):
        updated.append(tuple(sat(o + rsh((n - o) * weight, 8), 32) for n, o in zip(new, old)))
    return updated


# Solver

_solver_program = None


def solver_program():
    """The microcode module, loaded from beside this file on first use."""
    global _solver_program
    if _solver_program is None:
        path = pathlib.Path(__file__).resolve().parent / "solver_program.py"
        spec = importlib.util.spec_from_file_location("solver_program", path)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        _solver_program = module
    return _solver_program


def seed_value(index):
    """Seed table entry floor(8192 * sqrt(8192 / ((i + 0.5) * 512)) + 0.5), in integers."""
    # The value is 32768 / sqrt(i + 0.5): find the largest k with k - 0.5 <= that value.
    limit = 1 << 33
    k = (math.isqrt(limit // (2 * index + 1)) + 1) // 2
    while (2 * k + 1) ** 2 * (2 * index + 1) <= limit:
        k += 1
    while (2 * k - 1) ** 2 * (2 * index + 1) > limit:
        k -= 1
    return k


SEED_TABLE = {i: seed_value(i) for i in range(16, 64)}


def seed(x):
    if x <= 0:
        return 32767
    z = 15 - x.bit_length()
    e = z - (z % 2)
    n = x << e
    return sat(SEED_TABLE[n >> 9] << (e // 2), 16)


def mac(a, b, c, acc, cj, neg):
    operand = conj(b) if cj else b
    product = cmul(a, operand)
    sign = -1 if neg else 1
    base = c if acc else (0, 0)
    return tuple(sat(rsh(base[k] * 8192 + sign * product[k], 13), 16) for k in range(2))


def execute(program, registers, defined):
    """Run the microcode on a register file, one issue a cycle, results two cycles later."""
    pending = []
    previous = None
    for cycle, word in enumerate(program):
        for _, index, value in [p for p in pending if p[0] <= cycle]:
            registers[index] = value
            defined.add(index)
        pending = [p for p in pending if p[0] > cycle]

        op = word["op"]
        if op == "END":
            break
        if op == "NOP":
            previous = None
            continue
        if op == "MAC":
            sources = [word["a"], word["b"]] + ([word["c"]] if word.get("acc") else [])
        elif op == "RSQ":
            sources = [word["a"]]
        else:
            raise ModelError(f"unknown operation {op} at cycle {cycle}")
        if previous is not None and previous in sources:
            raise ModelError(f"cycle {cycle} reads register {previous} in the cycle after its write")
        for index in sources:
            if index not in defined:
                raise ModelError(f"cycle {cycle} reads register {index} before anything wrote it")

        if op == "MAC":
            value = mac(registers[word["a"]], registers[word["b"]], registers[word["c"]],
                        word.get("acc", False), word.get("cj", False), word.get("neg", False))
        else:
            value = (seed(registers[word["a"]][0]), 0)
        pending.append((cycle + 2, word["d"], value))
        previous = word["d"]
    else:
        raise ModelError("program has no END")

    for _, index, value in sorted(pending):
        registers[index] = value
        defined.add(index)
    return registers


def solve_rb(r_entries, h, diag_load=0):
    """Weights, gain and exponent of one RB from its averaged covariance and channel."""
    program = solver_program()
    # stepping B's load saturates to the 32 bits of an averaged entry
    diagonal = [sat(r_entries[j][0] + diag_load, 32) for j in range(NUM_ANT)]
    # the OR is taken over 33-bit two's complement words, as the load stage holds them
    bits = 0
    for value in diagonal:
        bits |= value & ((1 << 33) - 1)
    s = max(0, msb(bits) - 13)

    registers = [(0, 0)] * 32
    defined = set()

    def load(name, value):
        index = program.LOAD_MAP[name]
        registers[index] = value
        defined.add(index)

    for n, (re, im) in enumerate(r_entries):
        if n < NUM_ANT:
            re = diagonal[n]
        load(f"r{n}", (sat(rsh(re, s), 16), sat(rsh(im, s), 16)))
    for a in range(NUM_ANT):
        load(f"h{a}", h[a])
    load("c_1p5", (Q13_THREE_HALVES, 0))
    load("c_m0p5", (Q13_MINUS_HALF, 0))

    execute(program.PROGRAM, registers, defined)
    store = program.STORE_MAP
    weights = [registers[store[f"w{a}"]] for a in range(NUM_ANT)]
    return {"weights": weights, "gain": registers[store["g"]][0], "exp": s}


# Lanes

def combine_re(weights, samples):
    z_re = 0
    z_im = 0
    for w, y in zip(weights, samples):
        z_re += w[0] * y[0] + w[1] * y[1]
        z_im += w[0] * y[1] - w[1] * y[0]
    return z_re, z_im


# Demapper

def llr_values(z_re, z_im, gain, exp, mod16, llr_scale):
    if mod16:
        threshold = gain * QAM16_THRESHOLD
        soft = [z_re, z_im, threshold - abs(z_re), threshold - abs(z_im)]
    else:
        soft = [z_re, z_im]
    values = [sat(rsh(l * llr_scale, 18 + exp), 8) for l in soft]
    return values + [0] * (4 - len(values))


def pack_llrs(values):
    word = 0
    for k, value in enumerate(values):
        word |= (value & 0xFF) << (8 * k)
    return word


def unpack_llrs(word):
    return [signed(word >> (8 * k), 8) for k in range(4)]


def llr_word(z_re, z_im, gain, exp, mod16, llr_scale):
    return pack_llrs(llr_values(z_re, z_im, gain, exp, mod16, llr_scale))


def accumulate_word(old, values):
    return pack_llrs([sat(o + v, 8) for o, v in zip(unpack_llrs(old), values)])


def status_word(count, dropped, readout, early, mod16, first, last, group, sequence):
    return ((count & 0x3FF) | (int(dropped) << 10) | (int(readout) << 11) | (int(early) << 12)
            | (int(mod16) << 13) | (int(first) << 14) | (int(last) << 15)
            | ((group & 0xFF) << 16) | ((sequence & 0xFF) << 24))


def response_word(address, value, error):
    return (value & 0xFFFF) | (int(error) << 16) | ((address & 0xFF) << 24)


def output_word(kind, data, last=True):
    return ((kind | (int(last) << 2)) << 32) | (data & 0xFFFFFFFF)


# Block

class Descriptor:
    def __init__(self, registers):
        repetition = registers[REG_REPETITION]
        self.mod16 = bool(registers[REG_MODE] & 1)
        self.first = bool(repetition & 1)
        self.last = bool(repetition & 2)
        self.restart = bool(repetition & 4)
        self.group = registers[REG_GROUP] & 0xFF
        self.alpha = registers[REG_ALPHA] & 0xFF
        self.llr_scale = registers[REG_LLR_SCALE] & 0xFF
        self.diag_load = registers[REG_DIAG_LOAD] & 0xFF


class Subframe:
    def __init__(self, descriptor, sequence):
        self.descriptor = descriptor
        self.sequence = sequence
        self.effective_first = False
        self.pilots = [[] for _ in range(NUM_RB)]
        self.data = [[] for _ in range(NUM_RB)]
        self.count = [[0] * NUM_RB for _ in range(NUM_SYM)]
        self.start = [[0] * NUM_RB for _ in range(NUM_SYM)]
        self.data_total = 0


class IrcModel:
    """Takes the accepted input beats in order and collects the LLR/status and response streams."""

    def __init__(self, stepping="a"):
        self.stepping = stepping
        self.out = []
        self.rsp = []
        self.cov_memory = [[(0, 0)] * len(COV_PAIRS) for _ in range(NUM_RB)]
        self.llr_memory = [0] * LLR_POSITIONS
        self.trace = []
        self.readouts = []
        self.resets = 0
        self._clear()

    def _clear(self):
        self.registers = dict(RESET_VALUES)
        self.crc_errors = 0
        self.bad_packets = 0
        self.dropped = 0
        self.stray = 0
        self.subframes = 0

        self.subframe = None
        self.discarding = False
        self.carried = None
        self.packet = None
        self.packet_discarding = False

        self.cov_valid = False
        self.group_open = False
        self.group_id = 0
        self.group_mod16 = False
        self.group_members = []
        self.high_water = 0

    # Stream controls

    def core_reset(self):
        self.resets += 1
        self.out.append(MARK_RESET)
        self.rsp.append(MARK_RESET)
        self._clear()

    def drain(self):
        self.out.append(MARK_DRAIN)
        self.rsp.append(MARK_DRAIN)

    def finish(self):
        self.out.append(MARK_END)
        self.rsp.append(MARK_END)
        return self.out, self.rsp

    def beat(self, tag, data):
        kind = tag & 3
        if kind == KIND_PACKET:
            self._packet_byte(bool(tag & 4), bool(tag & 8), data & 0xFF)
        else:
            self._re_beat(kind, bool(tag & 4), bool(tag & 8), (tag >> 4) & 0x7F, (tag >> 11) & 0xF, data)

    # Framing

    def _re_beat(self, kind, first, last, sc, symbol, data):
        if sc >= NUM_SC or symbol >= NUM_SYM:
            raise ModelError(f"RE position out of range: symbol {symbol}, subcarrier {sc}")

        if first:
            if self.subframe is not None:
                self.carried = self.subframe.descriptor
                self._drop()
            descriptor = Descriptor(self.registers)
            if self.carried is not None:
                descriptor.first = descriptor.first or self.carried.first
                descriptor.restart = descriptor.restart or self.carried.restart
                self.carried = None
            self.discarding = False
            self.subframe = Subframe(descriptor, self.subframes & 0xFF)
            self.subframes = (self.subframes + 1) & 0xFFFF
            self._open(self.subframe)
        elif self.subframe is None:
            if self.discarding:
                if last:
                    self.discarding = False
            else:
                self.stray = min(self.stray + 1, 0xFFFF)
            return

        subframe = self.subframe
        rb = sc // 12
        held = len(subframe.data[rb]) + len(subframe.pilots[rb])
        if kind == KIND_PILOT:
            if len(subframe.pilots[rb]) == MAX_PILOTS or held == RB_SLOTS:
                self._truncate(last)
                return
            subframe.pilots[rb].append(unpack_samples(data))
        elif kind == KIND_DATA:
            if held == RB_SLOTS:
                self._truncate(last)
                return
            if subframe.count[symbol][rb] == 0:
                subframe.start[symbol][rb] = subframe.data_total
            if subframe.count[symbol][rb] == 15:
                raise ModelError("more than 15 data REs in one (symbol, RB)")
            subframe.count[symbol][rb] += 1
            subframe.data[rb].append((symbol, subframe.data_total, unpack_samples(data)))
            subframe.data_total += 1

        if last:
            self.subframe = None
            self._process(subframe)

    def _truncate(self, last):
        self.carried = self.subframe.descriptor
        self._drop()
        self.discarding = not last

    def _drop(self):
        subframe = self.subframe
        self.subframe = None
        self.dropped = min(self.dropped + 1, 0xFFFF)
        self._dropped_status(subframe)

    # Packets

    def _packet_byte(self, first, last, byte):
        if first:
            if self.packet is not None:
                self.bad_packets = min(self.bad_packets + 1, 0xFFFF)
            self.packet = [byte]
            self.packet_discarding = False
        elif self.packet is not None:
            self.packet.append(byte)
            if len(self.packet) > 8:
                self.packet = None
                self.bad_packets = min(self.bad_packets + 1, 0xFFFF)
                self.packet_discarding = not last
                return
        elif self.packet_discarding:
            if last:
                self.packet_discarding = False
            return
        else:
            self.bad_packets = min(self.bad_packets + 1, 0xFFFF)
            self.packet_discarding = not last
            return

        if last:
            packet = self.packet
            self.packet = None
            self._packet(packet)

    def _packet(self, packet):
        length = len(packet)
        control = packet[1] if length >= 2 else 0
        if length < 2 or (control & 3) == 3:
            self.bad_packets = min(self.bad_packets + 1, 0xFFFF)
            return
        is_write = (control & 1) == 0
        if length != (6 if is_write else 4):
            self.bad_packets = min(self.bad_packets + 1, 0xFFFF)
            return
        if crc16_x25(packet[:-2]) != packet[-2] | (packet[-1] << 8):
            self.crc_errors = min(self.crc_errors + 1, 0xFFFF)
            return

        address = packet[0]
        if is_write:
            error = not self._write(address, packet[2] | (packet[3] << 8))
            if control & 0x10:
                self.rsp.append(response_word(address, self._read(address), error))
        else:
            present = address <= 0x0F and address not in (0x07, 0x0D, 0x0E, 0x0F)
            self.rsp.append(response_word(address, self._read(address), not present))

    def _write(self, address, value):
        if address in RW_MASKS:
            self.registers[address] = value & RW_MASKS[address]
            return True
        if address == REG_DIAG_LOAD and self.stepping == "b":
            self.registers[address] = value & 0x00FF
            return True
        return False

    def _read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address in RW_MASKS or address == REG_DIAG_LOAD:
            return self.registers[address]
        counters = {
            REG_CRC_ERRORS: self.crc_errors,
            REG_BAD_PACKETS: self.bad_packets,
            REG_DROPPED: self.dropped,
            REG_STRAY: self.stray,
            REG_SUBFRAMES: self.subframes,
        }
        return counters.get(address, 0)

    # Datapath of a complete subframe

    def _process(self, subframe):
        descriptor = subframe.descriptor
        restart = descriptor.restart or not self.cov_valid
        words = []
        for rb in range(NUM_RB):
            h, r = pilot_rb(subframe.pilots[rb])
            self.cov_memory[rb] = average_rb(r, self.cov_memory[rb], descriptor.alpha, restart)
            solution = solve_rb(self.cov_memory[rb], h, descriptor.diag_load)

            for j, (symbol, rank, samples) in enumerate(subframe.data[rb]):
                position = self._position(subframe, rb, j)
                if position != rank:
                    raise ModelError("data REs out of symbol and subcarrier order: positions are ambiguous")
                z_re, z_im = combine_re(solution["weights"], samples)
                values = llr_values(z_re, z_im, solution["gain"], solution["exp"],
                                    descriptor.mod16, descriptor.llr_scale)
                words.append((position, values))
            self.trace.append({"sequence": subframe.sequence, "rb": rb, "h": h, "r": r,
                               "r_avg": self.cov_memory[rb], "solution": solution})
        self.cov_valid = True
        self._accumulate(subframe, words)

    @staticmethod
    def _position(subframe, rb, j):
        running = 0
        for symbol in range(NUM_SYM):
            count = subframe.count[symbol][rb]
            if j < running + count:
                return subframe.start[symbol][rb] + j - running
            running += count
        raise ModelError("data slot beyond the RB's count")

    # Demapper groups

    def _open(self, subframe):
        descriptor = subframe.descriptor
        if self.group_open and (descriptor.first or descriptor.group != self.group_id):
            count = self._readout()
            self.out.append(output_word(OUT_STATUS, status_word(
                count, False, True, True, self.group_mod16, False, False,
                self.group_id, subframe.sequence)))
        subframe.effective_first = descriptor.first or not self.group_open

    def _accumulate(self, subframe, words):
        descriptor = subframe.descriptor
        if subframe.effective_first:
            self.high_water = 0
            self.group_open = True
            self.group_id = descriptor.group
            self.group_mod16 = descriptor.mod16
            self.group_members = []
        self.group_members.append(subframe.sequence)
        for position, values in words:
            if position < self.high_water:
                self.llr_memory[position] = accumulate_word(self.llr_memory[position], values)
            else:
                self.llr_memory[position] = pack_llrs(values)
        self.high_water = max(self.high_water, subframe.data_total)

        if descriptor.last:
            count = self._readout()
            readout = True
        else:
            count = subframe.data_total
            readout = False
        self.out.append(output_word(OUT_STATUS, status_word(
            count, False, readout, False, descriptor.mod16, subframe.effective_first,
            descriptor.last, descriptor.group, subframe.sequence)))

    def _dropped_status(self, subframe):
        descriptor = subframe.descriptor
        readout = descriptor.last and self.group_open
        count = self._readout() if readout else 0
        self.out.append(output_word(OUT_STATUS, status_word(
            count, True, readout, False, descriptor.mod16, False,
            descriptor.last, descriptor.group, subframe.sequence)))

    def _readout(self):
        count = self.high_water
        for position in range(count):
            self.out.append(output_word(OUT_LLR, self.llr_memory[position], position == count - 1))
        self.readouts.append({"resets": self.resets, "group": self.group_id,
                              "members": list(self.group_members),
                              "words": self.llr_memory[:count]})
        self.group_open = False
        self.high_water = 0
        return count


def run(items, stepping="a"):
    """Items: ("beat", tag, data), ("core_reset",) or ("drain",). Returns (out, rsp)."""
    model = IrcModel(stepping)
    for item in items:
        if item[0] == "beat":
            model.beat(item[1], item[2])
        elif item[0] == "core_reset":
            model.core_reset()
        elif item[0] == "drain":
            model.drain()
        else:
            raise ModelError(f"unknown input item {item[0]}")
    return model.finish()

"""Self-test of the reference model."""

import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import irc_cycle
import irc_model as model


def statuses(out):
    words = []
    for word in out:
        if not word >> 35 and (word >> 32) & 3 == model.OUT_STATUS:
            data = word & 0xFFFFFFFF
            words.append({
                "count": data & 0x3FF,
                "dropped": (data >> 10) & 1,
                "readout": (data >> 11) & 1,
                "early": (data >> 12) & 1,
                "mod16": (data >> 13) & 1,
                "first": (data >> 14) & 1,
                "last": (data >> 15) & 1,
                "group": (data >> 16) & 0xFF,
                "sequence": data >> 24,
            })
    return words


def llr_words(out):
    return [word for word in out if not word >> 35 and (word >> 32) & 3 == model.OUT_LLR]


def tiny_subframe(data_res):
    """A pilot, then data REs, all in symbol 2; enough to exercise framing and groups."""
    beats = [(model.make_tag(model.KIND_PILOT, first=True, sc=0, symbol=2), 0)]
    for n in range(data_res):
        beats.append((model.make_tag(model.KIND_DATA, last=n == data_res - 1, sc=n + 1, symbol=2), 0))
    return beats


def feed(test_model, beats):
    for tag, data in beats:
        test_model.beat(tag, data)


def feed_packet(test_model, data):
    for index, byte in enumerate(data):
        test_model.beat(model.make_tag(model.KIND_PACKET, index == 0, index == len(data) - 1), byte)


# Frame check

def test_crc_check_value():
    assert model.crc16_x25(b"123456789") == 0x906E


# Solver

def test_seed_table_matches_microcode():
    table = model.solver_program().seed_table()
    assert all(model.SEED_TABLE[i] == table[i] for i in range(16, 64))
    assert model.SEED_TABLE[16] == 8067 and model.SEED_TABLE[63] == 4112


def test_solver_against_float():
    # Pivots of at least 1/4 and weights below 2 keep every step out of saturation. The tolerance
    # allows 0.2% of the largest weight for the seed after one Newton step (0.04%, through two
    # inverse roots) and 16 LSB for the rounding of about 30 MACs, each scaled by at most 2.
    rng = np.random.default_rng(20)
    checked = 0
    for _ in range(400):
        a = rng.normal(size=(4, 8)) + 1j * rng.normal(size=(4, 8))
        covariance = (a @ a.conj().T / 8 + 0.5 * np.eye(4)) * 2.0 ** rng.uniform(13, 28)
        entries = [(int(round(covariance[i, j].real)), 0 if i == j else int(round(covariance[i, j].imag)))
                   for i, j in model.COV_PAIRS]
        h = [(int(re), int(im)) for re, im in rng.integers(-1500, 1500, size=(4, 2))]
        solution = model.solve_rb(entries, h)

        s = solution["exp"]
        loaded = np.zeros((4, 4), dtype=complex)
        for n, (i, j) in enumerate(model.COV_PAIRS):
            value = complex(model.sat(model.rsh(entries[n][0], s), 16), model.sat(model.rsh(entries[n][1], s), 16))
            loaded[i, j] = value / 8192
            loaded[j, i] = np.conj(value) / 8192
        pivots = np.abs(np.diag(np.linalg.cholesky(loaded))) ** 2
        exact = np.linalg.solve(loaded, np.array([complex(*x) for x in h]) / 8192) * 8192
        if pivots.min() < 0.25 or np.abs(exact).max() >= 2 * 8192:
            continue
        checked += 1
        weights = np.array([complex(*w) for w in solution["weights"]])
        tolerance = 0.002 * np.abs(exact).max() + 16
        error = np.abs(weights - exact).max()
        assert error <= tolerance, f"weights off by {error:.1f} LSB, tolerance {tolerance:.1f}"
        gain = np.vdot(np.array([complex(*x) for x in h]) / 8192, exact).real
        assert abs(solution["gain"] - gain) <= 0.002 * abs(gain) + 16
    assert checked >= 300, f"only {checked} usable cases"


def test_solver_rejects_hazard():
    program = [
        {"op": "MAC", "d": 20, "a": 0, "b": 1, "c": 0, "acc": False, "cj": False, "neg": False},
        {"op": "MAC", "d": 21, "a": 20, "b": 1, "c": 0, "acc": False, "cj": False, "neg": False},
        {"op": "END"},
    ]
    registers = [(0, 0)] * 32
    try:
        model.execute(program, registers, {0, 1})
    except model.ModelError:
        return
    raise AssertionError("a read in the cycle after the write was accepted")


def test_mac_rounding_and_saturation():
    assert model.mac((8192, 0), (8192, 0), (0, 0), False, False, False) == (8192, 0)
    assert model.mac((16384, 0), (16384, 0), (0, 0), False, False, False) == (32767, 0)
    assert model.mac((0, 8192), (0, 8192), (12288, 0), True, True, True) == (4096, 0)
    assert model.rsh(-3, 1) == -1 and model.rsh(3, 1) == 2 and model.rsh(-5, 2) == -1


# Pilot unit and averager, values worked by hand

def test_pilot_unit():
    pilots = [
        [(100, 0), (0, 50), (0, 0), (0, 0)],
        [(110, 0), (0, 0), (0, 0), (0, 0)],
        [(120, 30), (0, -50), (0, 0), (0, 0)],
    ]
    h, r = model.pilot_rb(pilots)
    assert model.RECIP[3] == 10923 and model.RECIP[24] == 1365
    assert h == [(110, 10), (0, 0), (0, 0), (0, 0)]
    assert r[0] == (267, 0) and r[1] == (1667, 0) and r[4] == (-500, -333)
    assert r[2] == (0, 0) and r[9] == (0, 0)
    assert model.pilot_rb([]) == ([(0, 0)] * 4, [(0, 0)] * 10)


def test_averager():
    old = [(1000, -1000), (0, 0), (0, 0), (2**31 - 10, 0)] + [(0, 0)] * 6
    new = [(2000, 0), (3, 0), (-1, 1), (2**31 - 1, 0)] + [(5, 5)] * 6
    assert model.average_rb(new, old, 0xC0, restart=True) == new
    averaged = model.average_rb(new, old, 0xC0, restart=False)
    assert averaged[0] == (1250, -750)
    assert averaged[1] == (1, 0) and averaged[2] == (0, 0)
    assert averaged[3] == (2**31 - 8, 0)
    assert model.average_rb(new, old, 0x00, restart=False)[1] == (3, 0)
    assert model.average_rb(new, old, 0x80, restart=False)[2] == (0, 1)


# Lanes and demapper, values worked by hand

def test_combine():
    weights = [(100, -50), (0, 0), (-3, 4), (0, 0)]
    samples = [(10, 20), (2047, -2048), (1, 1), (5, 5)]
    assert model.combine_re(weights, samples) == (0 + 1, 2500 - 7)


def test_llr_values():
    assert model.llr_values(1_000_000, -300_000, 200, 2, True, 90) == [86, -26, 3, 63]
    assert model.llr_values(51_000_000, 0, 10000, 0, True, 20) == [127, 0, 62, 127]
    assert model.llr_values(-70_000, 70_000, 5, 0, False, 90) == [-24, 24, 0, 0]
    assert model.llr_word(-70_000, 70_000, 5, 0, False, 90) == 0x000018E8
    assert model.accumulate_word(model.pack_llrs([100, -100, 5, 0]), [100, -100, -7, 0]) == \
        model.pack_llrs([127, -128, -2, 0])


def test_ideal_channel_signs():
    rng = np.random.default_rng(21)
    for mod16 in (False, True):
        link = gen_cases.Link(rng, snr_db=18.0, interference=False, ideal=True)
        bits = gen_cases.group_bits(rng, 0x62)
        test_model = model.IrcModel()
        feed_packet(test_model, gen_cases.write_frame(model.REG_MODE, int(mod16)))
        feed_packet(test_model, gen_cases.write_frame(model.REG_LLR_SCALE, 0x40))
        feed(test_model, gen_cases.subframe_beats(link, bits, mod16, gen_cases.layout()))
        words = llr_words(test_model.out)
        assert len(words) == 720
        width = 4 if mod16 else 2
        for position, word in enumerate(words):
            values = model.unpack_llrs(word & 0xFFFFFFFF)
            for k in range(width):
                assert values[k] * (1 - 2 * int(bits[width * position + k])) > 0
            assert values[width:] == [0] * (4 - width)


def test_accumulation_and_high_water():
    rng = np.random.default_rng(22)
    link = gen_cases.Link(rng)
    bits = gen_cases.group_bits(rng, 3)
    short_grid = gen_cases.unused_at(gen_cases.layout(), 5, range(4))
    first = gen_cases.subframe_beats(link, bits, True, short_grid)
    second = gen_cases.subframe_beats(link, bits, True, gen_cases.layout())

    def alone(beats):
        single = model.IrcModel()
        feed_packet(single, gen_cases.write_frame(model.REG_MODE, 1))
        feed(single, beats)
        return [model.unpack_llrs(w & 0xFFFFFFFF) for w in llr_words(single.out)]

    # Both repetitions restart the average, so each has the LLRs it has alone
    group = model.IrcModel()
    feed_packet(group, gen_cases.write_frame(model.REG_MODE, 1))
    feed_packet(group, gen_cases.write_frame(model.REG_REPETITION, 5))
    feed(group, first)
    feed_packet(group, gen_cases.write_frame(model.REG_REPETITION, 6))
    feed(group, second)
    summed = [model.unpack_llrs(w & 0xFFFFFFFF) for w in llr_words(group.out)]
    one = alone(first)
    two = alone(second)
    assert len(one) == 716 and len(two) == 720 and len(summed) == 720
    saturated = 0
    for position in range(720):
        if position < 716:
            expected = [model.sat(a + b, 8) for a, b in zip(one[position], two[position])]
            saturated += any(abs(a + b) > 127 for a, b in zip(one[position], two[position]))
        else:
            expected = two[position]
        assert summed[position] == expected
    assert saturated > 0
    assert [s["count"] for s in statuses(group.out)] == [716, 720]


def test_status_fields():
    test_model = model.IrcModel()

    # Single-repetition subframe at reset values
    feed(test_model, tiny_subframe(2))
    # Truncated by the next first RE
    feed(test_model, tiny_subframe(3)[:2])
    feed(test_model, tiny_subframe(1))
    # A group of two, cut early by another identifier
    feed_packet(test_model, gen_cases.write_frame(model.REG_MODE, 1))
    feed_packet(test_model, gen_cases.write_frame(model.REG_GROUP, 5))
    feed_packet(test_model, gen_cases.write_frame(model.REG_REPETITION, 1))
    feed(test_model, tiny_subframe(4))
    feed_packet(test_model, gen_cases.write_frame(model.REG_REPETITION, 0))
    feed(test_model, tiny_subframe(6))
    feed_packet(test_model, gen_cases.write_frame(model.REG_GROUP, 9))
    feed(test_model, tiny_subframe(2))
    # A dropped last repetition reads out its group
    feed_packet(test_model, gen_cases.write_frame(model.REG_REPETITION, 2))
    feed(test_model, tiny_subframe(3)[:3])
    feed_packet(test_model, gen_cases.write_frame(model.REG_REPETITION, 7))
    feed(test_model, tiny_subframe(1))
    out, _ = test_model.finish()

    fields = ("count", "dropped", "readout", "early", "mod16", "first", "last", "group", "sequence")
    expected = [
        (2, 0, 1, 0, 0, 1, 1, 0, 0),
        (0, 1, 0, 0, 0, 0, 1, 0, 1),
        (1, 0, 1, 0, 0, 1, 1, 0, 2),
        (4, 0, 0, 0, 1, 1, 0, 5, 3),
        (6, 0, 0, 0, 1, 0, 0, 5, 4),
        (6, 0, 1, 1, 1, 0, 0, 5, 5),
        (2, 0, 0, 0, 1, 1, 0, 9, 5),
        (2, 1, 1, 0, 1, 0, 1, 9, 6),
        (1, 0, 1, 0, 1, 1, 1, 9, 7),
    ]
    got = [tuple(s[name] for name in fields) for s in statuses(out)]
    assert got == expected, got

    kinds = [(w >> 32) & 7 for w in out if not w >> 35]
    llr_runs = "".join("L" if k & 3 == 0 else "S" for k in kinds)
    assert llr_runs == "LLS" + "S" + "LS" + "S" + "S" + "LLLLLLS" + "S" + "LLS" + "LS"
    last_flags = [k >> 2 for k in kinds if k & 3 == 0]
    assert last_flags == [0, 1, 1, 0, 0, 0, 0, 0, 1, 0, 1, 1]
    assert test_model.dropped == 2 and test_model.subframes == 8


def test_packets_and_counters():
    test_model = model.IrcModel()
    feed_packet(test_model, gen_cases.write_frame(model.REG_ALPHA, 0x1234, poll=True))
    bad = gen_cases.read_frame(model.REG_ID)
    bad[-1] ^= 1
    feed_packet(test_model, bad)
    feed_packet(test_model, gen_cases.frame(model.REG_MODE, 0x03))
    feed_packet(test_model, gen_cases.read_frame(0x07))
    feed_packet(test_model, gen_cases.write_frame(model.REG_DIAG_LOAD, 0x12, poll=True))
    feed_packet(test_model, gen_cases.read_frame(model.REG_CRC_ERRORS))
    feed_packet(test_model, gen_cases.read_frame(model.REG_BAD_PACKETS))
    assert test_model.rsp == [0x04000034, 0x07010000, 0x06010000, 0x08000001, 0x09000001]


def test_stepping_b_diagonal_load():
    for stepping, expected in (("a", 0x06010000), ("b", 0x06000034)):
        test_model = model.IrcModel(stepping)
        feed_packet(test_model, gen_cases.write_frame(model.REG_DIAG_LOAD, 0x1234, poll=True))
        assert test_model.rsp == [expected]
    entries = [(20000, 0), (21000, 0), (22000, 0), (23000, 0)] + [(1000, -500)] * 6
    loaded = [(re + 40, im) if n < 4 else (re, im) for n, (re, im) in enumerate(entries)]
    assert model.solve_rb(entries, [(300, 100)] * 4, diag_load=40) == model.solve_rb(loaded, [(300, 100)] * 4)


def test_core_reset_clears_state():
    test_model = model.IrcModel()
    feed_packet(test_model, gen_cases.write_frame(model.REG_MODE, 1))
    feed(test_model, tiny_subframe(2)[:2])
    test_model.core_reset()
    feed_packet(test_model, gen_cases.read_frame(model.REG_MODE))
    feed(test_model, tiny_subframe(1))
    out, rsp = test_model.finish()
    assert rsp == [model.MARK_RESET, 0x01000000, model.MARK_END]
    assert out[0] == model.MARK_RESET and statuses(out)[0]["sequence"] == 0 and statuses(out)[0]["mod16"] == 0


def test_dropped_first_restarts_average():
    # The restart flag of a subframe dropped by the next first RE must reach the next descriptor
    rng = np.random.default_rng(23)
    links = [gen_cases.Link(rng), gen_cases.Link(rng)]
    bits = gen_cases.group_bits(rng, 1)
    beats = [gen_cases.subframe_beats(link, bits, True, gen_cases.layout()) for link in links]

    def run(restart_dropped):
        test_model = model.IrcModel()
        feed_packet(test_model, gen_cases.write_frame(model.REG_MODE, 1))
        feed(test_model, beats[0])
        feed_packet(test_model, gen_cases.write_frame(model.REG_REPETITION, 7 if restart_dropped else 3))
        feed(test_model, beats[1][:300])
        feed_packet(test_model, gen_cases.write_frame(model.REG_REPETITION, 3))
        feed(test_model, beats[1])
        return llr_words(test_model.out)[720:]

    fresh = model.IrcModel()
    feed_packet(fresh, gen_cases.write_frame(model.REG_MODE, 1))
    feed(fresh, beats[1])
    assert run(True) == llr_words(fresh.out)
    assert run(False) != llr_words(fresh.out)


# Cycle model

def tiny_case(seed, gaps, backpressure, lanes=2):
    """Packets and two short subframes under random gaps and back-pressure, with a core reset between."""
    case = gen_cases.Case("tiny", seed, gaps=gaps, backpressure=backpressure)
    case.configure(mode=1, repetition=gen_cases.REP_FIRST_RESTART)
    case.beats(tiny_subframe(5))
    case.read(model.REG_SUBFRAMES)
    case.configure(repetition=gen_cases.REP_LAST)
    case.beats(tiny_subframe(9))
    case.write(model.REG_ALPHA, 0x40, poll=True)
    case.core_reset(wait=30)
    case.read(model.REG_ALPHA, idle=0)
    case.beats(tiny_subframe(3))
    return case


def run_timeline(case, lanes=2):
    previous = gen_cases.LANES
    gen_cases.LANES = lanes
    try:
        return case.run()
    finally:
        gen_cases.LANES = previous


def test_cycle_model_against_untimed():
    # Timeline.check fails unless each stream is the untimed model's, with a prefix before the reset
    for seed, gaps, backpressure in ((1, False, False), (2, True, True), (3, True, False)):
        timeline = run_timeline(tiny_case(seed, gaps, backpressure))
        assert len(timeline.resets) == 1
        stalled = [word for word in timeline.words if word[1] > word[0]]
        assert stalled if backpressure else len(stalled) == 2


def test_cycle_reset_release():
    cycle_model = irc_cycle.CycleModel()
    seen = []
    for cycle in range(12):
        rst_core_n = cycle >= 6
        smp_ready, llr_valid, _, _ = cycle_model.outputs(rst_core_n)
        seen.append((smp_ready, llr_valid))
        cycle_model.edge(rst_core_n, False, 0, 0, True)
    # Low through the reset and the two synchronizer edges after it, ready in the third cycle
    assert seen[:9] == [(False, False)] * 9
    assert seen[9:] == [(True, False)] * 3


def test_cycle_response_latency():
    # A read is presented five cycles after the handshake of its last byte, a polled write one later
    for frame, latency in ((gen_cases.read_frame(model.REG_ID), 5),
                           (gen_cases.write_frame(model.REG_MODE, 1, poll=True), 6)):
        case = gen_cases.Case("latency", 1, gaps=False, backpressure=False)
        case.packet(frame)
        timeline = run_timeline(case)
        last_byte = timeline.accepted[-1][0]
        responses = [word for word in timeline.words if word[3] == irc_cycle.TAG_RESPONSE]
        assert len(responses) == 1 and responses[0][0] - last_byte == latency


def test_cycle_lanes_parameter():
    # The same words at any LANES, and the last read-out word earlier with four lanes than with two
    rng = np.random.default_rng(5)
    link = gen_cases.Link(rng)
    bits = gen_cases.group_bits(rng, 3)
    beats = gen_cases.subframe_beats(link, bits, True, gen_cases.layout())
    timelines = []
    for lanes in (2, 4):
        case = gen_cases.Case("lanes", 5, gaps=False, backpressure=False)
        case.configure(mode=1)
        case.beats(beats)
        timelines.append(run_timeline(case, lanes))
    two, four = timelines
    assert [word[3:] for word in two.words] == [word[3:] for word in four.words]
    assert four.words[-2][1] < two.words[-2][1]
    try:
        irc_cycle.CycleModel(lanes=5)
    except model.ModelError:
        pass
    else:
        raise AssertionError("LANES = 5 accepted")


def test_cycle_demap_drop_between_subframes():
    # Subframe B's first RE waits at the demapper's input through A's read-out, and C's open and
    # drop are taken meanwhile. All three are single repetitions (REPETITION 0x7).
    rng = np.random.default_rng(24)
    desc = model.Descriptor({**model.RESET_VALUES, model.REG_MODE: 1, model.REG_GROUP: 0x3C})
    gain, exp = 3000, 1
    values = {}
    subframes = []
    for count in (40, 30):
        res = []
        for position in range(count):
            # B's word differs from A's at every position, so that a word left from A is seen
            while True:
                re, im = (int(v) for v in rng.integers(-(1 << 20), 1 << 20, size=2))
                word = model.llr_word(re, im, gain, exp, desc.mod16, desc.llr_scale)
                if values.get(position) != word:
                    break
            values[position] = word
            res.append(((False, True, position, gain, exp, (re, im)), word))
        subframes.append(res)

    expected = []
    for seq, res in ((0, subframes[0]), (1, None), (2, subframes[1])):
        if res is None:
            expected.append((irc_cycle.TAG_STATUS, model.status_word(0, 1, 0, 0, 1, 0, 1, 0x3C, seq)))
            continue
        expected += [(irc_cycle.TAG_LLR | (4 if p == len(res) - 1 else 0), word) for p, (_, word) in enumerate(res)]
        expected.append((irc_cycle.TAG_STATUS, model.status_word(len(res), 0, 1, 0, 1, 1, 1, 0x3C, seq)))

    # The lanes offer a subframe's REs as soon as its open is queued
    end = (True, True, 0, 0, 0, None)
    beats = [(0, beat) for beat, _ in subframes[0]] + [(0, end)] + [(2, beat) for beat, _ in subframes[1]] + [(2, end)]
    first_b = beats[len(subframes[0]) + 1][1]
    later = [(irc_cycle.EVT_OPEN, 1, desc), (irc_cycle.EVT_DROP, 1, desc), (irc_cycle.EVT_OPEN, 2, desc)]
    events = [(irc_cycle.EVT_OPEN, 0, desc)]
    opens = 1
    ends = 0
    demap = irc_cycle.Demap()
    output = irc_cycle.Output()
    s = irc_cycle.Signals()
    s.response = None
    words = []
    waited_readout = 0
    met_drop = 0
    for cycle in range(2000):
        if ends == 1 and later:
            event = later.pop(0)
            events.append(event)
            opens += event[0] == irc_cycle.EVT_OPEN
        llr_ready = rng.random() >= 0.6
        s.event = events[0] if events else None
        s.cmb = beats[0][1] if beats and beats[0][0] < opens else None
        demap.signals(s)
        output.signals(s)
        s.gate_demap = demap.enabled()
        if s.cmb is first_b:
            waited_readout += demap.state == irc_cycle.D_READOUT
            met_drop += s.event_pop and s.event[0] == irc_cycle.EVT_DROP
        if output.out is not None and llr_ready:
            words.append(output.out)
        demap.update(s)
        output.update(s, llr_ready)
        if s.event_pop:
            events.pop(0)
        if s.cmb is not None and s.cmb_ready:
            beats.pop(0)
            ends += s.cmb[0]

    assert waited_readout and met_drop, "B's first RE met neither A's read-out nor C's drop"
    counts = [data & 0x3FF for tag, data in words if tag == irc_cycle.TAG_STATUS]
    assert counts == [40, 0, 30], f"status counts {counts}, expected [40, 0, 30]"
    assert words == expected


def test_fabric_pipe():
    pipe = irc_cycle.FabricPipe()
    resets = {3, 4, 9}
    out = [pipe.edge(edge not in resets, 100 + edge) for edge in range(14)]
    # After each edge the output holds the input of the edge before, zero while a reset clears
    # either stage, and the first beat after a release is kept
    assert out == [0, 100, 101, 0, 0, 0, 105, 106, 107, 0, 0, 110, 111, 112]


# Generated cases

def test_cases_up_to_date():
    assert gen_cases.main(["--check"]) == 0, "tests/cases differ from the model; rerun model/gen_cases.py"


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {type(error).__name__}: {error}")
        else:
            print(f"ok   {test.__name__}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

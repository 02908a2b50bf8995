"""Cycle-exact model of Narok-IRC at its ports, on the bit-exact functions of irc_model."""

import irc_model as model
from irc_model import ModelError

NUM_RB = model.NUM_RB
NUM_SYM = model.NUM_SYM
RB_SLOTS = model.RB_SLOTS
MAX_PILOTS = model.MAX_PILOTS

EVT_OPEN = 0
EVT_DROP = 1

TAG_LLR = model.OUT_LLR
TAG_RESPONSE = 0b101
TAG_STATUS = 0b100 | model.OUT_STATUS

RE_READ_LATENCY = 3
COV_READ_LATENCY = 2
WEIGHT_READ_LATENCY = 2
AVERAGE_CYCLES = 20
SOLVER_LOADS = 14
LOAD_PIPELINE = 3
STORE_WORDS = 3
LANE_STAGES = 4
CALC_STAGES = 5
BANK_STAGES = 3
READOUT_QUEUE = 4
EVENT_QUEUE = 4
PACKET_LIMIT = 8
CRC_GOOD_RESIDUE = 0xF0B8


def crc16_step(crc, byte):
    crc ^= byte
    for _ in range(8):
        crc = (crc >> 1) ^ 0x8408 if crc & 1 else crc >> 1
    return crc


class Signals:
    """What the units show each other in one cycle, taken from registers before the edge."""


# Ingest

class SubframeStore:
    """The RE buffer's contents and the (symbol, RB) table of the subframe being written."""

    def __init__(self):
        self.pilots = [[] for _ in range(NUM_RB)]
        self.data = [[] for _ in range(NUM_RB)]
        self.count = [[0] * NUM_RB for _ in range(NUM_SYM)]
        self.start = [[0] * NUM_RB for _ in range(NUM_SYM)]
        self.total = 0

    def held(self, rb):
        return len(self.pilots[rb]) + len(self.data[rb])


class Ingest:
    def __init__(self, stepping):
        self.stepping = stepping
        self.reset()

    def reset(self):
        # Input buffer
        self.buffer = []
        self.ready = False

        # Framing
        self.sf_open = False
        self.discarding = False
        self.carry = False
        self.current_seq = 0
        self.lanes_pending = False
        self.sf_valid = False
        self.store = SubframeStore()
        self.write_pending = False

        # Registers and descriptor
        self.registers = dict(model.RESET_VALUES)
        self.desc = model.Descriptor(dict.fromkeys(model.RESET_VALUES, 0))
        self.latch = False
        self.latch_truncate = False

        # Events: two request stages, then the queue
        self.event_stages = [None, None]
        self.events = []

        # Parser
        self.packet_open = False
        self.packet_discarding = False
        self.length = 0
        self.crc = 0xFFFF
        self.address = 0
        self.control = 0
        self.poll = False
        self.info = 0
        self.write_pulse = False
        self.respond_issue = False
        self.respond_late = False
        self.action_address = 0
        self.action_data = 0
        self.action_error = False
        self.responses = []

        # Counters
        self.crc_errors = 0
        self.bad_packets = 0
        self.dropped = 0
        self.stray = 0
        self.subframes = 0

        # RE buffer reads in flight, oldest first
        self.reads = [None] * RE_READ_LATENCY

    def _descriptor(self, carried):
        desc = model.Descriptor(self.registers)
        if self.stepping != "b":
            desc.diag_load = 0
        if carried is not None:
            desc.first = desc.first or carried.first
            desc.restart = desc.restart or carried.restart
        return desc

    def signals(self, s):
        s.smp_ready = self.ready
        s.write_pending = self.write_pending
        s.sf_valid = self.sf_valid
        s.store = self.store
        s.desc = self.desc
        s.event = self.events[0] if self.events else None
        s.response = self.responses[0] if self.responses else None
        done = self.reads[-1]
        s.pilot_word = done[1] if done is not None and done[0] == "pilot" else None
        s.lane_word = done[1] if done is not None and done[0] == "lane" else None

    def read_value(self, address):
        if address == model.REG_ID:
            return model.ID_VALUE
        if address in model.RW_MASKS:
            return self.registers[address]
        if address == model.REG_DIAG_LOAD:
            return self.registers[address] if self.stepping == "b" else 0
        counters = {
            model.REG_CRC_ERRORS: self.crc_errors,
            model.REG_BAD_PACKETS: self.bad_packets,
            model.REG_DROPPED: self.dropped,
            model.REG_STRAY: self.stray,
            model.REG_SUBFRAMES: self.subframes,
        }
        return counters.get(address, 0)

    def writable(self, address):
        if address in model.RW_MASKS:
            return True
        return address == model.REG_DIAG_LOAD and self.stepping == "b"

    def update(self, s, smp_valid, smp_tag, smp_data):
        desc_before = self.desc

        # Head of the input buffer
        head = self.buffer[0] if self.buffer else None
        event_room = len(self.events) + sum(stage is not None for stage in self.event_stages) <= EVENT_QUEUE - 2
        response_room = len(self.responses) + self.respond_issue + self.respond_late < 2
        pop = False
        opening = False
        truncate_first = False
        is_packet = False
        if head is not None:
            tag = head[0]
            kind = tag & 3
            first = bool(tag & 4)
            last = bool(tag & 8)
            is_packet = kind == model.KIND_PACKET
            if is_packet:
                pop = not last or response_room
            elif first:
                truncate_first = self.sf_open
                opening = not self.sf_open and not self.lanes_pending and event_room
                pop = opening
            else:
                pop = True

        # Framing of an RE beat
        overflow = False
        store = False
        close_complete = False
        stray = False
        discard_end = False
        if pop and not is_packet:
            re_taken = opening or self.sf_open
            stray = not first and not self.sf_open and not self.discarding
            discard_end = not first and self.discarding and last
            if re_taken:
                current = SubframeStore() if opening else self.store
                rb = min(((tag >> 4) & 0x7F) // 12, NUM_RB - 1)
                pilots = len(current.pilots[rb])
                full = current.held(rb) == RB_SLOTS
                if kind == model.KIND_DATA:
                    overflow = full
                elif kind == model.KIND_PILOT:
                    overflow = full or pilots == MAX_PILOTS
                store = kind in (model.KIND_DATA, model.KIND_PILOT) and not overflow
                close_complete = not overflow and last
                if opening:
                    self.store = current
                if store:
                    self._store(current, kind, rb, (tag >> 11) & 0xF, head[1])
        dropped = truncate_first or overflow

        # Descriptor latch, a cycle after the opening beat
        if self.latch:
            self.desc = self._descriptor(self.desc if self.latch_truncate else None)
        self.latch = opening
        self.latch_truncate = opening and self.carry

        # Events, pushed two cycles after their request with the descriptor of that cycle
        pushed = self.event_stages[1]
        if s.event_pop:
            self.events.pop(0)
        if pushed is not None:
            self.events.append((pushed[0], pushed[1], desc_before))
        request = None
        if opening:
            request = (EVT_OPEN, self.subframes & 0xFF)
        elif dropped:
            request = (EVT_DROP, self.current_seq)
        self.event_stages = [request, self.event_stages[0]]

        # Subframe state
        if truncate_first:
            self.sf_open = False
            self.carry = True
        elif overflow:
            self.sf_open = False
            self.discarding = not last
            self.carry = True
        elif opening:
            self.sf_open = not last
            self.discarding = False
            self.carry = False
        elif close_complete:
            self.sf_open = False
        elif discard_end:
            self.discarding = False
        if opening:
            self.current_seq = self.subframes & 0xFF

        if close_complete:
            self.lanes_pending = True
        elif s.lanes_sf_done:
            self.lanes_pending = False
        if close_complete:
            self.sf_valid = True
        elif s.sf_ready:
            self.sf_valid = False
        self.write_pending = store

        # Parser and register port
        crc_error, bad = self._parser(s, pop and is_packet, head)

        # Counters
        if crc_error:
            self.crc_errors = min(self.crc_errors + 1, 0xFFFF)
        if bad:
            self.bad_packets = min(self.bad_packets + bad, 0xFFFF)
        if dropped:
            self.dropped = min(self.dropped + 1, 0xFFFF)
        if stray:
            self.stray = min(self.stray + 1, 0xFFFF)
        if opening:
            self.subframes = (self.subframes + 1) & 0xFFFF

        # RE buffer read pipeline
        read = None
        if s.lane_rd_gnt:
            read = ("lane", s.lane_rd_addr)
        elif s.pil_rd_gnt:
            read = ("pilot", s.pil_rd_addr)
        self.reads = [read] + self.reads[:-1]

        # Input buffer
        push = smp_valid and self.ready
        if pop:
            self.buffer.pop(0)
        if push:
            self.buffer.append((smp_tag, smp_data))
        self.ready = len(self.buffer) != 2

    def _store(self, current, kind, rb, symbol, data):
        samples = model.unpack_samples(data)
        if kind == model.KIND_PILOT:
            current.pilots[rb].append(samples)
            return
        if current.count[symbol][rb] == 0:
            current.start[symbol][rb] = current.total
        elif current.count[symbol][rb] == 15:
            raise ModelError("more than 15 data REs in one (symbol, RB)")
        current.count[symbol][rb] += 1
        current.data[rb].append(samples)
        current.total += 1

    def _parser(self, s, byte_valid, head):
        # Responses: a read answers in the cycle after the last byte, a write after it lands
        push = (self.respond_issue and not self.write_pulse) or self.respond_late
        if s.response_pop:
            self.responses.pop(0)
        if push:
            value = self.read_value(self.action_address) if self.action_address < 16 else 0
            self.responses.append(model.response_word(self.action_address, value, self.action_error))
        if self.write_pulse:
            address = self.action_address
            mask = model.RW_MASKS.get(address, 0x00FF)
            self.registers[address] = self.action_data & mask
        late = self.respond_issue and self.write_pulse
        self.write_pulse = False
        self.respond_issue = False
        self.respond_late = late

        if not byte_valid:
            return False, 0
        tag = head[0]
        first = bool(tag & 4)
        last = bool(tag & 8)
        byte = head[1] & 0xFF
        length = 0 if first else self.length
        crc = crc16_step(0xFFFF if first else self.crc, byte)
        in_packet = first or self.packet_open
        overlong = not first and self.packet_open and self.length == PACKET_LIMIT
        orphan = not first and not self.packet_open and not self.packet_discarding
        dropped_open = first and self.packet_open

        # Checks at the last byte: length and format, then the frame check
        evaluate = last and in_packet and not overlong
        is_write = not self.control & 1
        format_ok = (is_write and length + 1 == 6) or (self.control & 3 == 1 and length + 1 == 4)
        accept = evaluate and format_ok and crc == CRC_GOOD_RESIDUE
        crc_error = evaluate and format_ok and crc != CRC_GOOD_RESIDUE
        bad = int(dropped_open or orphan or overlong) + int(evaluate and not format_ok)

        if accept:
            address = self.address
            present = address <= 0x0C and address != 0x07
            writable = self.writable(address)
            self.write_pulse = is_write and writable
            self.respond_issue = not is_write or self.poll
            self.action_address = address
            self.action_data = self.info
            self.action_error = not writable if is_write else not present

        if overlong or orphan:
            self.packet_open = False
            self.packet_discarding = not last
        elif in_packet:
            self.packet_open = not last
            self.packet_discarding = False
            self.length = length + 1
            self.crc = crc
            if length == 0:
                self.address = byte
            elif length == 1:
                self.control = byte & 3
                self.poll = bool(byte & 0x10)
            elif length == 2:
                self.info = (self.info & 0xFF00) | byte
            elif length == 3:
                self.info = (self.info & 0x00FF) | (byte << 8)
        else:
            self.packet_discarding = not last
        return crc_error, bad


# Pilot unit

PHASE_SUM, PHASE_SCALE, PHASE_MAC, PHASE_END = range(4)
OUT_EMPTY, OUT_SCALE, OUT_FULL = range(3)
H_VALUES = 8
SCALE_VALUES = 16
MAC_STEPS = 8


class Pilot:
    def __init__(self):
        self.reset()

    def reset(self):
        self.running = False
        self.sf_ready = False
        self.phase = PHASE_SUM
        self.rb = 0
        self.words = 0
        self.rd_req = False
        self.rd_addr = 0
        self.issued = 0
        self.taken = 0
        self.word_sum = False
        self.word_ready = False
        self.h_issued = 0
        self.mac_active = False
        self.mac_step = 0
        self.mac_busy = False
        self.acc_pending = False
        self.acc_rb = 0
        self.out_state = OUT_EMPTY
        self.out_rb = None
        self.scale_issued = 0
        self.result = None

    def signals(self, s):
        s.sf_ready = self.sf_ready
        s.pil_rd_req = self.rd_req
        s.pil_rd_addr = self.rd_addr
        s.pil_rb = self.out_rb if self.out_state == OUT_FULL else None

    def enabled(self, s):
        return s.sf_valid or self.running or self.out_state != OUT_EMPTY

    def update(self, s):
        start = self.sf_ready and s.sf_valid
        sum_done = (self.running and self.phase == PHASE_SUM
                    and (self.taken == self.words or (self.word_sum and self.taken + 1 == self.words)))
        h_done = self.result == ("h", H_VALUES - 1)
        pass_done = self.phase == PHASE_MAC and self.taken == self.words
        enter_sum = start or (self.running and pass_done and self.rb != NUM_RB - 1)
        enter_mac = self.phase == PHASE_SCALE and h_done
        finish = self.phase == PHASE_END and not self.acc_pending
        next_rb = self.rb + 1 if self.running else 0
        next_count = len(s.store.pilots[next_rb]) if next_rb < NUM_RB else 0
        next_words = (next_count + 1) // 2
        grant = self.rd_req and s.pil_rd_gnt
        load = self.word_ready and self.phase == PHASE_MAC and (not self.mac_active or self.mac_step == MAC_STEPS - 1)
        h_issue = self.phase == PHASE_SCALE and not self.acc_pending and self.h_issued != H_VALUES
        drain_start = self.acc_pending and not self.mac_active and not self.mac_busy and self.out_state == OUT_EMPTY
        scale_issue = self.out_state == OUT_SCALE and self.scale_issued != SCALE_VALUES

        issue_tag = None
        if scale_issue:
            issue_tag = ("r", self.scale_issued)
        elif h_issue:
            issue_tag = ("h", self.h_issued)

        # Read requests, one pass of words from the RB's top word down
        if enter_sum:
            self.rd_req = next_words != 0
            self.rd_addr = next_rb * (RB_SLOTS // 2) + RB_SLOTS // 2 - 1
            self.issued = 0
        elif sum_done:
            self.rd_req = self.words != 0
            self.rd_addr = self.rb * (RB_SLOTS // 2) + RB_SLOTS // 2 - 1
            self.issued = 0
        elif grant:
            self.rd_req = self.phase == PHASE_SUM and self.issued + 1 != self.words
            self.rd_addr -= 1
            self.issued += 1
        elif load and self.issued != self.words:
            self.rd_req = True

        # Words back from the RE buffer: summed at once in the first pass, held for the MACs in the second
        word_back = s.pilot_word is not None
        if enter_sum or sum_done:
            self.taken = 0
        elif self.word_sum or load:
            self.taken += 1
        self.word_sum = word_back and self.phase == PHASE_SUM
        if word_back and self.phase != PHASE_SUM:
            self.word_ready = True
        elif load:
            self.word_ready = False

        # h on the scaling multiplier
        if sum_done:
            self.h_issued = 0
        elif h_issue:
            self.h_issued += 1

        # Eight MAC steps a word
        self.mac_busy = self.mac_active
        if load:
            self.mac_active = True
            self.mac_step = 0
        elif self.mac_active:
            self.mac_active = self.mac_step != MAC_STEPS - 1
            self.mac_step += 1

        # Accumulators wait for the output buffer, then drain through the multiplier
        if pass_done:
            self.acc_pending = True
            self.acc_rb = self.rb
        elif scale_issue and self.scale_issued == SCALE_VALUES - 1:
            self.acc_pending = False

        if drain_start:
            self.out_state = OUT_SCALE
            self.scale_issued = 0
            h, r = model.pilot_rb(s.store.pilots[self.acc_rb])
            self.out_rb = (self.acc_rb, h, r)
        else:
            offered = self.out_state == OUT_FULL
            if scale_issue:
                self.scale_issued += 1
            if self.result == ("r", SCALE_VALUES - 1):
                self.out_state = OUT_FULL
            if offered and s.pil_rb_ready:
                self.out_state = OUT_EMPTY
        self.result = issue_tag

        # RB sequence
        self.sf_ready = not enter_sum and (not self.running or finish)
        if enter_sum:
            self.running = True
            self.phase = PHASE_SUM
            self.rb = next_rb
            self.words = next_words
        elif sum_done:
            self.phase = PHASE_SCALE
        elif enter_mac:
            self.phase = PHASE_MAC
        elif pass_done:
            self.phase = PHASE_END
        elif finish:
            self.running = False
            self.phase = PHASE_SUM


# Averager

class Average:
    def __init__(self):
        self.memory = [[(0, 0)] * len(model.COV_PAIRS) for _ in range(NUM_RB)]
        self.reset()

    def reset(self):
        self.busy = 0
        self.waiting = False
        self.pending = None
        self.rb_valid = False
        self.rb = None
        self.valid = False
        self.port_free = False
        self.reads = [False] * COV_READ_LATENCY

    def signals(self, s):
        s.pil_rb_ready = self.waiting and not self.rb_valid
        s.avg_rb = self.rb if self.rb_valid else None
        s.port_free = self.port_free
        s.cov_rd_valid = self.reads[-1]

    def enabled(self, s):
        return (s.pil_rb is not None or self.busy != 0 or self.waiting or self.rb_valid or s.cov_rd_req
                or any(self.reads))

    def update(self, s):
        busy = self.busy
        start = s.pil_rb is not None and busy == 0 and not self.waiting
        finish = busy == AVERAGE_CYCLES
        hand_off = self.waiting and not self.rb_valid

        # Twenty port cycles an RB, then the RB waits for the solver's input register
        if start:
            index, h, r = s.pil_rb
            restart = s.desc.restart or not self.valid
            self.memory[index] = model.average_rb(r, self.memory[index], s.desc.alpha, restart)
            self.pending = (index, h)
            self.busy = 1
        elif finish:
            self.busy = 0
            self.waiting = True
        elif busy:
            self.busy += 1
        elif hand_off:
            self.waiting = False

        if hand_off:
            self.rb_valid = True
            self.rb = self.pending
            if self.pending[0] == NUM_RB - 1:
                self.valid = True
        elif s.avg_rb_ready:
            self.rb_valid = False

        # The solver's reads get the port outside the averager's own cycles
        self.port_free = not start and not (busy and not finish)
        self.reads = [s.cov_rd_gnt] + self.reads[:-1]


# Solver

S_IDLE, S_LOAD, S_RUN, S_STORE, S_DONE = range(5)


def program_cycles():
    """Issue cycles of the solver program, up to and including its END word."""
    program = model.solver_program().PROGRAM
    for index, word in enumerate(program):
        if word["op"] == "END":
            return index + 1
    raise ModelError("solver program has no END")


class Solver:
    def __init__(self):
        self.run_cycles = program_cycles()
        self.weights = {}
        self.reset()

    def reset(self):
        self.state = S_IDLE
        self.rb = 0
        self.h = None
        self.cov_rd_req = False
        self.requests = 0
        self.responses = 0
        self.load_stages = [None] * LOAD_PIPELINE
        self.pc = 0
        self.store_count = 0
        self.store_valid = False
        self.rb_valid = False
        self.rb_index = 0
        self.weight_reads = [None] * WEIGHT_READ_LATENCY

    def signals(self, s):
        s.cov_rd_req = self.cov_rd_req
        s.avg_rb_ready = self.state == S_LOAD and self.load_stages[-1] == SOLVER_LOADS - 1
        s.sol_rb = self.rb_index if self.rb_valid else None
        s.store_valid = self.store_valid
        s.weight_word = self.weight_reads[-1]
        s.weight_memory = self.weights

    def enabled(self, s):
        return (s.avg_rb is not None or self.state != S_IDLE or self.rb_valid or s.wgt_rd_req
                or any(read is not None for read in self.weight_reads))

    def update(self, s):
        state = self.state
        load_last = self.load_stages[-1] == SOLVER_LOADS - 1

        # Covariance reads: four diagonals, then all ten entries
        if state == S_IDLE and s.avg_rb is not None:
            self.cov_rd_req = True
            self.requests = 0
        elif self.cov_rd_req and s.cov_rd_gnt:
            self.requests += 1
            if self.requests == SOLVER_LOADS:
                self.cov_rd_req = False

        # Read data passes two capture stages and the shift stage before the register file
        entry = self.responses if s.cov_rd_valid else None
        if state == S_IDLE:
            self.responses = 0
        elif s.cov_rd_valid:
            self.responses += 1
        self.load_stages = [entry] + self.load_stages[:-1]

        # Sequencer
        if state == S_IDLE:
            if s.avg_rb is not None:
                self.state = S_LOAD
                self.rb, self.h = s.avg_rb
        elif state == S_LOAD:
            self.pc = 0
            if load_last:
                self.state = S_RUN
        elif state == S_RUN:
            self.pc += 1
            self.store_count = 0
            if self.pc == self.run_cycles:
                self.state = S_STORE
                self.weights[self.rb] = model.solve_rb(s.average_memory[self.rb], self.h, s.desc.diag_load)
        elif state == S_STORE:
            self.store_count += 1
            if self.store_count == STORE_WORDS:
                self.state = S_DONE
        elif not self.rb_valid or s.sol_rb_ready:
            self.state = S_IDLE

        # Weights memory read port, stores first
        read = s.wgt_rd_addr if s.wgt_rd_req and not self.store_valid else None
        self.weight_reads = [read] + self.weight_reads[:-1]

        # Store beside the issue register, then the hand-off to the lanes
        self.store_valid = state == S_STORE
        if state == S_DONE and (not self.rb_valid or s.sol_rb_ready):
            self.rb_valid = True
            self.rb_index = self.rb
        elif s.sol_rb_ready:
            self.rb_valid = False


# Lanes

C_IDLE, C_WEIGHTS, C_RUN, C_FINISH = range(4)
BUFFER_WORDS = 3


class Combine:
    def __init__(self, lanes):
        if not 1 <= lanes <= model.NUM_ANT:
            raise ModelError(f"LANES must be 1 to {model.NUM_ANT}")
        self.passes = -(-model.NUM_ANT // lanes)
        self.reset()

    def reset(self):
        self.state = C_IDLE
        self.rb = 0
        self.slots = 0
        self.requested = 0
        self.received = 0
        self.weights = [(0, 0)] * model.NUM_ANT
        self.gain = 0
        self.exp = 0
        self.fetch_left = 0
        self.fetch_word = 0
        self.in_flight = 0
        self.words = 0
        self.walk_symbol = 0
        self.walk_rank = 0
        self.walk_left = 0
        self.pos_valid = False
        self.pos_next = 0
        self.issue_pos = 0
        self.slot = 0
        self.pass_index = 0
        self.pipe = [None] * (LANE_STAGES - 1)
        self.out = None
        self.sf_done = False

    def signals(self, s):
        s.sol_rb_ready = self.state == C_IDLE
        s.lane_rd_req = self.fetch_left != 0 and self.words + self.in_flight < BUFFER_WORDS
        s.lane_rd_addr = self.fetch_word
        s.wgt_rd_req = self.state == C_WEIGHTS and self.requested != STORE_WORDS
        s.wgt_rd_addr = 8 * self.rb + self.requested
        s.lanes_sf_done = self.sf_done
        s.cmb = self.out

    def enabled(self, s):
        return (s.sol_rb is not None or self.state != C_IDLE or any(self.pipe) or self.out is not None
                or self.sf_done)

    def update(self, s):
        state = self.state
        store = s.store
        advance = self.out is None or s.cmb_ready
        issue_end = state == C_FINISH and advance
        first_pass = self.pass_index == 0
        last_pass = self.pass_index == self.passes - 1
        last_slot = self.slot == self.slots - 1
        issue = advance and state == C_RUN and self.words != 0 and (self.pos_valid or not first_pass)
        pos_take = issue and first_pass
        walk_step = self.walk_left != 0 and (not self.pos_valid or pos_take)
        pop_word = issue and last_pass and (self.slot & 1 or last_slot)
        offered = len(store.data[s.sol_rb]) if s.sol_rb is not None else 0

        # RB sequence
        if state == C_IDLE:
            if s.sol_rb is not None:
                self.rb = s.sol_rb
                self.slots = offered
                if offered:
                    self.state = C_WEIGHTS
                elif s.sol_rb == NUM_RB - 1:
                    self.state = C_FINISH
        elif state == C_WEIGHTS:
            if s.weight_word is not None and self.received == STORE_WORDS - 1:
                self.state = C_RUN
        elif state == C_RUN:
            if issue and last_pass and last_slot:
                self.state = C_FINISH if self.rb == NUM_RB - 1 else C_IDLE
        elif advance:
            self.state = C_IDLE
        self.sf_done = issue_end

        # Weights, three words an RB
        if state == C_IDLE:
            self.requested = 0
            self.received = 0
        else:
            if s.wgt_rd_req and s.wgt_rd_gnt:
                self.requested += 1
            if s.weight_word is not None:
                solution = s.weight_memory[s.weight_word >> 3]
                word = s.weight_word & 3
                if word == 0:
                    self.weights[0:2] = solution["weights"][0:2]
                elif word == 1:
                    self.weights[2:4] = solution["weights"][2:4]
                else:
                    self.gain = solution["gain"]
                    self.exp = solution["exp"]
                self.received += 1

        # Word fetch, at most three words buffered or in flight
        grant = s.lane_rd_gnt
        if state == C_IDLE and s.sol_rb is not None:
            self.fetch_left = (offered + 1) >> 1
            self.fetch_word = s.sol_rb * (RB_SLOTS // 2)
        elif grant:
            self.fetch_left -= 1
            self.fetch_word += 1
        returned = s.lane_word is not None
        self.in_flight += int(grant) - int(returned)
        self.words += int(returned) - int(pop_word)

        # Codeword positions from the (symbol, RB) table, one step a cycle
        position = self.pos_next if pos_take else self.issue_pos
        if state == C_IDLE:
            self.walk_symbol = 0
            self.walk_rank = 0
            self.walk_left = offered if s.sol_rb is not None else 0
            self.pos_valid = False
        elif walk_step:
            symbol = self.walk_symbol
            count = store.count[symbol][self.rb] if symbol < NUM_SYM else 0
            if self.walk_rank < count:
                self.pos_next = store.start[symbol][self.rb] + self.walk_rank
                self.pos_valid = True
                self.walk_left -= 1
                if self.walk_rank == count - 1:
                    self.walk_symbol = (symbol + 1) & 0xF
                    self.walk_rank = 0
                else:
                    self.walk_rank += 1
            else:
                self.pos_valid = False
                self.walk_symbol = (symbol + 1) & 0xF
                self.walk_rank = 0
        elif pos_take:
            self.pos_valid = False
        if pos_take:
            self.issue_pos = position

        # Issue, one pass of the lanes a cycle
        entry = None
        if issue:
            value = None
            if last_pass:
                samples = store.data[self.rb][self.slot]
                value = model.combine_re(self.weights, samples)
            entry = (False, last_pass, position, self.gain, self.exp, value)
        elif issue_end:
            entry = (True, True, 0, 0, 0, None)
        if state == C_IDLE:
            self.slot = 0
            self.pass_index = 0
        elif issue:
            if last_pass:
                self.pass_index = 0
                self.slot += 1
            else:
                self.pass_index += 1

        # Lane stages and the output register move together
        if advance:
            last = self.pipe[-1]
            self.out = last if last is not None and last[1] else None
            self.pipe = [entry] + self.pipe[:-1]


# Demapper

D_IDLE, D_WAIT, D_READOUT, D_STATUS = range(4)


class Demap:
    def __init__(self):
        self.memory = [0] * model.LLR_POSITIONS
        self.reset()

    def reset(self):
        self.state = D_IDLE
        self.sf_mod16 = False
        self.sf_last = False
        self.sf_group = 0
        self.sf_scale = 0
        self.seq = 0
        self.accept_open = False
        self.re_count = 0
        self.start_group = False
        self.then_wait = False
        self.group_open = False
        self.group_id = 0
        self.group_mod16 = False
        self.high_water = 0
        self.status_count = 0
        self.status_dropped = False
        self.status_readout = False
        self.status_early = False
        self.status_first = False

        # LLR stages: input skid (head and spare), then five stages to the banks
        self.spare = None
        self.calc = [None] * (CALC_STAGES + 1)

        # Bank steps, and whether the pins hold a write
        self.steps = [None] * BANK_STAGES
        self.pin_write = False

        # Read-out
        self.ro_next = 0
        self.ro_in_flight = 0
        self.queue = []

    def status_word(self):
        early = self.status_early
        return model.status_word(
            self.status_count, self.status_dropped, self.status_readout, early,
            self.group_mod16 if early else self.sf_mod16, self.status_first,
            not early and self.sf_last, self.group_id if early else self.sf_group, self.seq)

    def signals(self, s):
        event = s.event
        wait_drop = self.state == D_WAIT and event is not None and event[0] == EVT_DROP
        ready = self.state == D_IDLE or (wait_drop and self.accept_open)
        s.event_pop = event is not None and ready
        s.cmb_ready = self.accept_open and not wait_drop and self.spare is None
        if self.state == D_STATUS:
            s.stream = (TAG_STATUS, self.status_word())
        elif self.queue:
            s.stream = self.queue[0]
        else:
            s.stream = None

    def enabled(self):
        return (self.state != D_IDLE or any(stage is not None for stage in self.calc)
                or any(step is not None for step in self.steps) or self.pin_write or bool(self.queue))

    def update(self, s):
        state = self.state
        steps = self.steps
        event = s.event
        end_done = steps[-1] is not None and steps[-1][0] == "end"
        ro_done = self.ro_next == self.status_count and self.ro_in_flight == 0 and not self.queue
        cmb = s.cmb
        cmb_fire = cmb is not None and s.cmb_ready
        high_water = self.high_water
        start_group = self.start_group
        if s.gate_demap:
            self._pipeline(s, state, cmb_fire, cmb, start_group, high_water)

        # Events and the subframe's words
        if cmb_fire and not cmb[0]:
            self.re_count += 1
        if cmb_fire and cmb[0]:
            self.accept_open = False
        if state == D_IDLE:
            if event is not None and event[0] == EVT_OPEN:
                desc = event[2]
                early = self.group_open and (desc.first or desc.group != self.group_id)
                self.sf_mod16 = desc.mod16
                self.sf_last = desc.last
                self.sf_group = desc.group
                self.sf_scale = desc.llr_scale
                self.seq = event[1]
                self.re_count = 0
                self.start_group = desc.first or not self.group_open or early
                self.then_wait = early
                if early:
                    self._close(False, True, False)
                    self.state = D_READOUT
                else:
                    self.accept_open = True
                    self.state = D_WAIT
        elif state == D_WAIT:
            if s.event_pop:
                self.accept_open = False
                self.status_dropped = True
                self.status_early = False
                self.status_first = False
                self.then_wait = False
                if self.sf_last and self.group_open:
                    self.status_count = self.high_water
                    self.status_readout = True
                    self.group_open = False
                    self.high_water = 0
                    self.state = D_READOUT
                else:
                    self.status_count = 0
                    self.status_readout = False
                    self.state = D_STATUS
            elif end_done:
                count = self.re_count if (start_group or self.re_count > high_water) else high_water
                self.status_dropped = False
                self.status_early = False
                self.status_first = start_group
                self.then_wait = False
                self.group_id = self.sf_group
                self.group_mod16 = self.sf_mod16
                if self.sf_last:
                    self.status_count = count
                    self.status_readout = True
                    self.group_open = False
                    self.high_water = 0
                    self.state = D_READOUT
                else:
                    self.status_count = self.re_count
                    self.status_readout = False
                    self.group_open = True
                    self.high_water = count
                    self.state = D_STATUS
        elif state == D_READOUT:
            if ro_done:
                self.state = D_STATUS
        elif s.stream_ready:
            if self.then_wait:
                self.accept_open = True
                self.state = D_WAIT
            else:
                self.state = D_IDLE

    def _close(self, dropped, early, first):
        self.status_count = self.high_water
        self.status_dropped = dropped
        self.status_readout = True
        self.status_early = early
        self.status_first = first
        self.group_open = False
        self.high_water = 0

    def _pipeline(self, s, state, cmb_fire, cmb, start_group, high_water):
        calc = self.calc
        steps = self.steps
        queue_pop = s.stream_ready and bool(self.queue) and state != D_STATUS
        status_count = self.status_count

        # Accumulation: an added RE stalls while its bank takes the write of the RE three steps ahead
        out = calc[-1]
        write_now = steps[-1] is not None and steps[-1][0] == "acc"
        add = out is not None and not out[0] and not start_group and out[1] < high_water
        stall = add and write_now and steps[-1][1] % 4 == out[1] % 4
        take = out is not None and not stall

        # Read-out, one word a cycle while the queue has room for every word in flight
        ro_read = (state == D_READOUT and self.ro_next != status_count
                   and len(self.queue) + self.ro_in_flight < READOUT_QUEUE + int(queue_pop))
        if ro_read and take:
            raise ModelError("read-out and accumulation met in one bank step")

        # Bank steps
        last = steps[-1]
        if last is not None and last[0] == "acc":
            position, values, added = last[1], last[2], last[3]
            if added:
                self.memory[position] = model.accumulate_word(self.memory[position], values)
            else:
                self.memory[position] = model.pack_llrs(values)
        ro_valid = last is not None and last[0] == "ro"
        if ro_valid:
            tag = TAG_LLR | (0b100 if last[2] else 0)
            self.queue.append((tag, self.memory[last[1]]))
        if queue_pop:
            self.queue.pop(0)
        if ro_read:
            entry = ("ro", self.ro_next, self.ro_next == status_count - 1)
        elif take:
            entry = ("end",) if out[0] else ("acc", out[1], out[2], add)
        else:
            entry = None
        self.pin_write = write_now
        self.steps = [entry] + steps[:-1]
        self.ro_in_flight += int(ro_read) - int(ro_valid)
        if state != D_READOUT:
            self.ro_next = 0
        elif ro_read:
            self.ro_next += 1

        # LLR stages hold together while the accumulation stalls
        beat = None
        if cmb_fire:
            if cmb[0]:
                beat = (True, 0, None)
            else:
                re, im = cmb[5]
                beat = (False, cmb[2], model.llr_values(re, im, cmb[3], cmb[4], self.sf_mod16, self.sf_scale))
        if not stall:
            head = self.spare if self.spare is not None else beat
            self.spare = None
            self.calc = [head] + calc[:-1]
        elif beat is not None:
            if calc[0] is not None:
                self.spare = beat
            else:
                calc[0] = beat


# Output skid buffer

class Output:
    def __init__(self):
        self.reset()

    def reset(self):
        self.held = None
        self.out = None
        self.spare = None

    def signals(self, s):
        s.response_pop = s.response is not None and self.held is None
        s.stream_ready = self.spare is None

    def update(self, s, llr_ready):
        held = self.held
        load = self.out is None or llr_ready
        stream = s.stream
        if s.response_pop:
            self.held = s.response
        elif load and held is not None:
            self.held = None

        # A waiting response goes ahead of the spare entry
        spare = self.spare
        if load:
            if held is not None:
                self.out = (TAG_RESPONSE, held)
            elif spare is not None:
                self.out = spare
            else:
                self.out = stream
        if load and held is None and spare is not None:
            self.spare = None
        elif stream is not None and spare is None and (not load or held is not None):
            self.spare = stream


# Block

class CycleModel:
    """Narok-IRC on clk_core: outputs() gives the ports before an edge, edge() applies it."""

    def __init__(self, stepping="a", lanes=2):
        self.stepping = stepping
        self.lanes = lanes
        self.ingest = Ingest(stepping)
        self.pilot = Pilot()
        self.average = Average()
        self.solver = Solver()
        self.combine = Combine(lanes)
        self.demap = Demap()
        self.output = Output()
        self.sync = [False, False]
        self.signals = Signals()

    def _reset(self):
        for unit in (self.ingest, self.pilot, self.average, self.solver, self.combine, self.demap, self.output):
            unit.reset()
        self.sync = [False, False]

    def outputs(self, rst_core_n=True):
        """smp_ready, llr_valid, llr_tag and llr_data as the edge samples them."""
        if not rst_core_n:
            self._reset()
        word = self.output.out
        if word is None:
            return self.ingest.ready, False, 0, 0
        return self.ingest.ready, True, word[0], word[1]

    def edge(self, rst_core_n, smp_valid, smp_tag, smp_data, llr_ready):
        if not rst_core_n:
            self._reset()
            return

        # Reset synchronizer: two stages after the release
        released = self.sync[1]
        self.sync = [True, self.sync[0]]
        if not released:
            return

        s = self.signals
        self.ingest.signals(s)
        self.pilot.signals(s)
        self.average.signals(s)
        self.solver.signals(s)
        self.combine.signals(s)
        self.demap.signals(s)
        self.output.signals(s)

        # Arbitration: RE buffer reads (lanes first), the covariance and weights ports
        s.lane_rd_gnt = s.lane_rd_req and not s.write_pending
        s.pil_rd_gnt = s.pil_rd_req and not s.lane_rd_req and not s.write_pending
        s.cov_rd_gnt = s.cov_rd_req and s.port_free
        s.wgt_rd_gnt = not s.store_valid
        s.average_memory = self.average.memory
        s.gate_demap = self.demap.enabled()

        # Gated units take the edge only while their gate is open
        pilot_on = self.pilot.enabled(s)
        average_on = self.average.enabled(s)
        solver_on = self.solver.enabled(s)
        combine_on = self.combine.enabled(s)

        self.ingest.update(s, smp_valid, smp_tag, smp_data)
        if pilot_on:
            self.pilot.update(s)
        if average_on:
            self.average.update(s)
        if solver_on:
            self.solver.update(s)
        if combine_on:
            self.combine.update(s)
        self.demap.update(s)
        self.output.update(s, llr_ready)


# Fabric pass-through

class FabricPipe:
    """Two stages on clk_fab, both loading zero at an edge where rst_fab_n is low."""

    def __init__(self):
        self.stages = [0, 0]

    def edge(self, rst_fab_n, data):
        self.stages = [data, self.stages[0]] if rst_fab_n else [0, 0]
        return self.stages[1]

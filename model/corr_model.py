# ----------------------------------------------------------------------------
# corr_model.py  Bit-exact reference model of the correlator engine
# ----------------------------------------------------------------------------

import functools
from collections import namedtuple

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

SAMPLES_PER_BLOCK  = 16
BLOCKS_PER_RUN     = 64
SLICES             = 4
LANES              = 4
SLOTS              = 256
SLOTS_PER_LANE     = 64

PHASE_BITS         = 30
FREQUENCY_BITS     = 29
FRACTION_BITS      = 27
OFFSET_BITS        = 15
ACC_BITS           = 24
BLOCK_SUM_BITS     = 16

SPACING            = 8
ACC_BOUND          = 491040

COS_TABLE          = (2, 1, -1, -2, -2, -1, 1, 2)
SIN_TABLE          = (1, 2, 2, 1, -1, -2, -2, -1)

CODE_STEP          = {0: 3355443, 1: 1676082, 2: 6710886}
CODE_LENGTH        = {0: 1023, 1: 511, 2: 2046}

GPS_STAGES         = 10
GPS_G1_TAPS        = (3, 10)
GPS_G2_TAPS        = (2, 3, 6, 8, 9, 10)
GPS_G1_EPOCH       = 0x3FF

GLONASS_STAGES     = 9
GLONASS_TAPS       = (5, 9)
GLONASS_OUTPUT     = 7
GLONASS_G1_EPOCH   = 0x1FF

B1I_STAGES         = 11
B1I_G1_TAPS        = (1, 7, 8, 9, 10, 11)
B1I_G2_TAPS        = (1, 2, 3, 4, 5, 8, 9, 11)
B1I_G1_INITIAL     = 0x2AA
B1I_LAST_STEPS     = 2045

PACKET_SLOT        = 0
PACKET_SLICE       = 8
PACKET_BLOCK       = 10
PACKET_SEGMENT     = 16
PACKET_DROP        = 32
PACKET_SUMS        = 48

KIND_NCO           = 0
KIND_CODE          = 1
KIND_FREQUENCY     = 2
KIND_OFFSET        = 3
KIND_ENABLE        = 4
KIND_CLEAR         = 5

MASK_FREQUENCY     = ((1 << 29) - 1) << 30
MASK_OFFSET        = ((1 << 15) - 1) << 49
MASK_ENABLE        = 1 << 63
WORD_MASK          = (1 << 64) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ----------------------------------------------------------------------------
# Samples and blocks
# ----------------------------------------------------------------------------

def sample_value(sign, magnitude):
    return (-1 if sign else 1) * (3 if magnitude else 1)


def sample_stream(word, stream):
    bits = (word >> (4 * stream)) & 0xF
    return (sample_value(bits & 1, (bits >> 1) & 1),
            sample_value((bits >> 2) & 1, (bits >> 3) & 1))


def transpose(samples):
    block = 0
    for n, word in enumerate(samples):
        for plane in range(16):
            if (word >> plane) & 1:
                block |= 1 << (16 * plane + n)
    return block


def block_planes(block, stream):
    return (block >> (64 * stream)) & WORD_MASK


def plane_values(planes):
    values = []
    for n in range(SAMPLES_PER_BLOCK):
        x = sample_value((planes >> n) & 1, (planes >> (16 + n)) & 1)
        y = sample_value((planes >> (32 + n)) & 1, (planes >> (48 + n)) & 1)
        values.append((x, y))
    return values


# ----------------------------------------------------------------------------
# State words
# ----------------------------------------------------------------------------

NcoState = namedtuple("NcoState", "phase frequency stream signal_type enable")
CodeState = namedtuple("CodeState", "g1 g2 fraction offset")


def pack_nco(phase, frequency, stream, signal_type, enable):
    return (unsigned(phase, 30)
            | unsigned(frequency, FREQUENCY_BITS) << 30
            | unsigned(stream, 2) << 59
            | unsigned(signal_type, 2) << 61
            | unsigned(enable, 1) << 63)


def unpack_nco(word):
    return NcoState(word & ((1 << 30) - 1),
                    signed(word >> 30, FREQUENCY_BITS),
                    (word >> 59) & 3,
                    (word >> 61) & 3,
                    (word >> 63) & 1)


def pack_code(g1, g2, fraction, offset):
    return (unsigned(g1, 11)
            | unsigned(g2, 11) << 11
            | unsigned(fraction, 27) << 22
            | unsigned(offset, OFFSET_BITS) << 49)


def unpack_code(word):
    return CodeState(word & 0x7FF,
                     (word >> 11) & 0x7FF,
                     (word >> 22) & ((1 << 27) - 1),
                     signed(word >> 49, OFFSET_BITS))


def pack_acc(i_value, q_value):
    return unsigned(i_value, 24) | unsigned(q_value, 24) << 24


def unpack_acc(word):
    return signed(word, 24), signed(word >> 24, 24)


# ----------------------------------------------------------------------------
# Code generators
# ----------------------------------------------------------------------------

def run_type(signal_type):
    return 0 if signal_type == 3 else signal_type


def lfsr_step(state, stages, taps):
    mask = (1 << stages) - 1
    feedback = 0
    for tap in taps:
        feedback ^= (state >> (tap - 1)) & 1
    return (state & ~mask) | (((state << 1) | feedback) & mask)


@functools.lru_cache(maxsize=None)
def _b1i_g1_last(taps, initial, steps):
    state = initial
    for _ in range(steps):
        state = lfsr_step(state, B1I_STAGES, taps)
    return state


def b1i_g1_last():
    return _b1i_g1_last(B1I_G1_TAPS, B1I_G1_INITIAL, B1I_LAST_STEPS)


def code_step(signal_type, g1, g2):
    signal_type = run_type(signal_type)
    if signal_type == 1:
        return lfsr_step(g1, GLONASS_STAGES, GLONASS_TAPS), g2
    if signal_type == 2:
        if g1 == b1i_g1_last():
            g2 = lfsr_step(g2, B1I_STAGES, B1I_G2_TAPS)
            return B1I_G1_INITIAL, lfsr_step(g2, B1I_STAGES, B1I_G2_TAPS)
        return (lfsr_step(g1, B1I_STAGES, B1I_G1_TAPS),
                lfsr_step(g2, B1I_STAGES, B1I_G2_TAPS))
    return (lfsr_step(g1, GPS_STAGES, GPS_G1_TAPS),
            lfsr_step(g2, GPS_STAGES, GPS_G2_TAPS))


def code_chip(signal_type, g1, g2):
    signal_type = run_type(signal_type)
    if signal_type == 1:
        return (g1 >> (GLONASS_OUTPUT - 1)) & 1
    if signal_type == 2:
        return ((g1 ^ g2) >> (B1I_STAGES - 1)) & 1
    return ((g1 ^ g2) >> (GPS_STAGES - 1)) & 1


def chip_value(bit):
    return -1 if bit else 1


# Only the active stages are compared, so a held stage 11 (GPS) or held
# stages 10 and 11 (GLONASS) never hide an epoch.
def is_epoch_state(signal_type, g1):
    signal_type = run_type(signal_type)
    if signal_type == 1:
        return (g1 & 0x1FF) == GLONASS_G1_EPOCH
    if signal_type == 2:
        return g1 == B1I_G1_INITIAL
    return (g1 & 0x3FF) == GPS_G1_EPOCH


def epoch_g1(signal_type):
    return {0: GPS_G1_EPOCH, 1: GLONASS_G1_EPOCH,
            2: B1I_G1_INITIAL}[run_type(signal_type)]


def code_step_size(signal_type):
    return CODE_STEP[run_type(signal_type)]


def code_length(signal_type):
    return CODE_LENGTH[run_type(signal_type)]


# ----------------------------------------------------------------------------
# Host helpers
# ----------------------------------------------------------------------------

def gps_g2_from_delay(delay):
    state = 0x3FF
    for _ in range((1023 - delay) % 1023):
        state = lfsr_step(state, GPS_STAGES, GPS_G2_TAPS)
    return state


# The octal figure holds chip 0 in its leading bit. G1 gives ones in the
# first ten chips, so the G2 stage 10 outputs are the inverted chips.
def gps_g2_from_first_chips(octal):
    chips = int(str(octal), 8)
    state = 0
    for k in range(10):
        g2_bit = ((chips >> (9 - k)) & 1) ^ 1
        state |= g2_bit << (9 - k)
    return state


def code_state(signal_type, g2_origin, chip):
    g1, g2 = epoch_g1(signal_type), g2_origin
    for _ in range(chip % code_length(signal_type)):
        g1, g2 = code_step(signal_type, g1, g2)
    return g1, g2


def stored_code_state(signal_type, g2_origin, prompt_chip):
    return code_state(signal_type, g2_origin, prompt_chip - 1)


def code_chips(signal_type, g2_origin, count):
    g1, g2 = epoch_g1(signal_type), g2_origin
    chips = []
    for _ in range(count):
        chips.append(code_chip(signal_type, g1, g2))
        g1, g2 = code_step(signal_type, g1, g2)
    return chips


def channel_words(signal_type, stream, g2_origin, prompt_chip, fraction,
                  offset, phase, frequency, enable=1):
    g1, g2 = stored_code_state(signal_type, g2_origin, prompt_chip)
    return (pack_nco(phase, frequency, stream, signal_type, enable),
            pack_code(g1, g2, fraction, offset))


# ----------------------------------------------------------------------------
# Carrier
# ----------------------------------------------------------------------------

def carrier_phase(phase, frequency, n):
    return (phase + n * frequency) & ((1 << PHASE_BITS) - 1)


def carrier(phase):
    k = phase >> (PHASE_BITS - 3)
    return COS_TABLE[k], SIN_TABLE[k]


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

BlockResult = namedtuple("BlockResult", "sums nco code epoch")


def chip_index(fraction, step, m):
    return 1 + ((fraction + m * step) >> FRACTION_BITS)


def code_window(signal_type, g1, g2):
    states = [(g1, g2)]
    for _ in range(3):
        states.append(code_step(signal_type, *states[-1]))
    return states


def block_replica(nco_word, code_word):
    nco = unpack_nco(nco_word)
    code = unpack_code(code_word)
    step = code_step_size(nco.signal_type)

    # chips -1 .. 2 from the prompt chip at block start
    chips = [chip_value(code_chip(nco.signal_type, g1, g2))
             for g1, g2 in code_window(nco.signal_type, code.g1, code.g2)]

    replica = []
    for n in range(SAMPLES_PER_BLOCK):
        cos_k, sin_k = carrier(carrier_phase(nco.phase, nco.frequency, n))
        codes = []
        for m in (n + SPACING, n, n - SPACING):
            j = chip_index(code.fraction, step, m)
            if not 0 <= j <= 3:
                raise ValueError("chip index %d out of range" % j)
            codes.append(chips[j])
        replica.append((cos_k, sin_k) + tuple(codes))
    return replica


def block_step(nco_word, code_word, planes):
    nco = unpack_nco(nco_word)
    code = unpack_code(code_word)
    signal_type = nco.signal_type
    step = code_step_size(signal_type)

    # wipe-off and sums
    sums = [0] * 6
    replica = block_replica(nco_word, code_word)
    for (x, y), (cos_k, sin_k, *codes) in zip(plane_values(planes), replica):
        i_value = x * cos_k + y * sin_k
        q_value = y * cos_k - x * sin_k
        for pair, chip in enumerate(codes):
            sums[2 * pair] += chip * i_value
            sums[2 * pair + 1] += chip * q_value

    # state advance
    phase = carrier_phase(nco.phase, nco.frequency, SAMPLES_PER_BLOCK)
    advanced = code.fraction + SAMPLES_PER_BLOCK * step + code.offset
    g1, g2 = code.g1, code.g2
    epoch = False
    if advanced >= 1 << FRACTION_BITS:
        g1, g2 = code_step(signal_type, g1, g2)
        advanced -= 1 << FRACTION_BITS
        epoch = is_epoch_state(signal_type, code_step(signal_type, g1, g2)[0])

    nco_out = pack_nco(phase, nco.frequency, nco.stream, signal_type,
                       nco.enable)
    code_out = pack_code(g1, g2, advanced, code.offset)
    return BlockResult(tuple(sums), nco_out, code_out, epoch)


# ----------------------------------------------------------------------------
# Lane over a run
# ----------------------------------------------------------------------------

Dump = namedtuple("Dump", "seq block slot sums")
SlotState = namedtuple("SlotState", "nco code acc_e acc_p acc_l")


def run_lane(state, blocks, slot, seq):
    nco = unpack_nco(state.nco)
    if not nco.enable:
        return state, []

    acc = list(unpack_acc(state.acc_e) + unpack_acc(state.acc_p)
               + unpack_acc(state.acc_l))
    nco_word, code_word = state.nco, state.code
    dumps = []
    for index, block in enumerate(blocks):
        result = block_step(nco_word, code_word, block_planes(block, nco.stream))
        nco_word, code_word = result.nco, result.code
        acc = [signed(a + s, ACC_BITS) for a, s in zip(acc, result.sums)]
        if result.epoch:
            dumps.append(Dump(seq, index, slot, tuple(acc)))
            acc = [0] * 6

    written = SlotState(nco_word, code_word, pack_acc(acc[0], acc[1]),
                        pack_acc(acc[2], acc[3]), pack_acc(acc[4], acc[5]))
    return written, dumps


# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

class Slice:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.nco = [0] * SLOTS
        self.code = [0] * SLOTS
        self.acc_e = [0] * SLOTS
        self.acc_p = [0] * SLOTS
        self.acc_l = [0] * SLOTS

    def reset(self):
        self.nco = [word & ~MASK_ENABLE for word in self.nco]

    def enabled(self, slot):
        return (self.nco[slot] >> 63) & 1

    def state_write(self, kind, slot, data):
        data &= WORD_MASK
        locked = self.enabled(slot)
        if kind == KIND_NCO and not locked:
            self.nco[slot] = data
        elif kind == KIND_CODE and not locked:
            self.code[slot] = data
        elif kind == KIND_FREQUENCY:
            self.nco[slot] = (self.nco[slot] & ~MASK_FREQUENCY) | (data & MASK_FREQUENCY)
        elif kind == KIND_OFFSET:
            self.code[slot] = (self.code[slot] & ~MASK_OFFSET) | (data & MASK_OFFSET)
        elif kind == KIND_ENABLE:
            self.nco[slot] = (self.nco[slot] & ~MASK_ENABLE) | (data & MASK_ENABLE)
        elif kind == KIND_CLEAR and not locked:
            self.acc_e[slot] = self.acc_p[slot] = self.acc_l[slot] = 0
        else:
            return False
        return True

    def slot_state(self, slot):
        return SlotState(self.nco[slot], self.code[slot], self.acc_e[slot],
                         self.acc_p[slot], self.acc_l[slot])

    def run(self, run_index, blocks, seq):
        per_lane = []
        for lane in range(self.lanes):
            slot = SLOTS_PER_LANE * lane + run_index
            state, dumps = run_lane(self.slot_state(slot), blocks, slot, seq)
            (self.nco[slot], self.code[slot], self.acc_e[slot],
             self.acc_p[slot], self.acc_l[slot]) = state
            per_lane.append(dumps)

        # result FIFO order, lowest lane first within a block
        return sorted((d for dumps in per_lane for d in dumps),
                      key=lambda d: d.block)


# ----------------------------------------------------------------------------
# Engine over segments
# ----------------------------------------------------------------------------

Packet = namedtuple("Packet", "slot slice block segment drop sums")


class Engine:
    def __init__(self, lanes=LANES):
        self.slices = [Slice(lanes) for _ in range(SLICES)]
        self.seq = 0
        self.segment_of_seq = [0] * 4

    def state_write(self, slice_index, kind, slot, data):
        return self.slices[slice_index].state_write(kind, slot, data)

    # The model assumes the result path keeps up, so no dump ages out or
    # finds a FIFO full and every drop flag is 0.
    def replay_segment(self, blocks, segment, runs):
        seq = self.seq
        self.segment_of_seq[seq] = segment & 0xFFFF
        self.seq = (seq + 1) % 4

        packets = []
        for run_index in range(runs):
            for slice_index, slice_ in enumerate(self.slices):
                for dump in slice_.run(run_index, blocks, seq):
                    packets.append(Packet(dump.slot, slice_index, dump.block,
                                          self.segment_of_seq[dump.seq], 0,
                                          dump.sums))
        return packets


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def pack_dump(dump):
    word = unsigned(dump.seq, 2) << 158 | unsigned(dump.block, 6) << 152
    word |= unsigned(dump.slot, 8) << 144
    for i, value in enumerate(dump.sums):
        word |= unsigned(value, 24) << (24 * i)
    return word


def unpack_dump(word):
    sums = tuple(signed(word >> (24 * i), 24) for i in range(6))
    return Dump((word >> 158) & 3, (word >> 152) & 0x3F, (word >> 144) & 0xFF,
                sums)


def pack_packet(packet):
    word = (unsigned(packet.slot, 8) << PACKET_SLOT
            | unsigned(packet.slice, 2) << PACKET_SLICE
            | unsigned(packet.block, 6) << PACKET_BLOCK
            | unsigned(packet.segment, 16) << PACKET_SEGMENT
            | unsigned(packet.drop, 1) << PACKET_DROP)
    for i, value in enumerate(packet.sums):
        word |= unsigned(value, 24) << (PACKET_SUMS + 24 * i)
    return word


def unpack_packet(word):
    sums = tuple(signed(word >> (PACKET_SUMS + 24 * i), 24) for i in range(6))
    return Packet((word >> PACKET_SLOT) & 0xFF, (word >> PACKET_SLICE) & 3,
                  (word >> PACKET_BLOCK) & 0x3F,
                  (word >> PACKET_SEGMENT) & 0xFFFF,
                  (word >> PACKET_DROP) & 1, sums)


def packet_beats(word):
    return [(word >> (64 * beat)) & WORD_MASK for beat in range(3)]


def beats_packet(beats):
    word = 0
    for beat, value in enumerate(beats):
        word |= (value & WORD_MASK) << (64 * beat)
    return word

#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# selftest.py  Self-test of the correlator reference model
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys
from fractions import Fraction

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import corr_model as model

# ----------------------------------------------------------------------------
# Independent figures
# ----------------------------------------------------------------------------

# IS-GPS-200, Table 3-Ia: G2 delay, phase selector and first 10 chips (octal)
GPS_PRN = {
    1: (5, (2, 6), "1440"),
    2: (6, (3, 7), "1620"),
}

NAIVE_COS = (2, 1, -1, -2, -2, -1, 1, 2)
NAIVE_SIN = (1, 2, 2, 1, -1, -2, -2, -1)
NAIVE_STEP = {0: 3355443, 1: 1676082, 2: 6710886, 3: 3355443}
NAIVE_SPACING = 8

# GPS ICD, GLONASS ICD and BeiDou ICD chip rates, and the sample rate
CHIP_RATES = (1.023e6, 0.511e6, 2.046e6)
SAMPLE_RATE = 40.92e6
TWO27 = 1 << 27
TWO30 = 1 << 30


# ----------------------------------------------------------------------------
# Naive code generators
# ----------------------------------------------------------------------------

def stages_of(field, count):
    return [(field >> i) & 1 for i in range(count)]


def field_of(stages):
    return sum(bit << i for i, bit in enumerate(stages))


def naive_register(count, taps, start, steps):
    register = list(start)
    states = []
    for _ in range(steps):
        states.append(list(register))
        feedback = 0
        for tap in taps:
            feedback ^= register[tap - 1]
        register = [feedback] + register[:-1]
    return states


class NaiveCode:
    def __init__(self, signal_type, g2_origin):
        self.signal_type = signal_type
        if signal_type in (0, 3):
            self.length = 1023
            g1 = naive_register(10, (3, 10), [1] * 10, 1023)
            g2 = naive_register(10, (2, 3, 6, 8, 9, 10),
                                stages_of(g2_origin, 10), 1023)
            self.chips = [a[9] ^ b[9] for a, b in zip(g1, g2)]
        elif signal_type == 1:
            self.length = 511
            g1 = naive_register(9, (5, 9), [1] * 9, 511)
            g2 = None
            self.chips = [a[6] for a in g1]
        else:
            # both registers restart after chip 2045
            self.length = 2046
            g1 = naive_register(11, (1, 7, 8, 9, 10, 11),
                                [0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 0], 2046)
            g2 = naive_register(11, (1, 2, 3, 4, 5, 8, 9, 11),
                                stages_of(g2_origin, 11), 2046)
            self.chips = [a[10] ^ b[10] for a, b in zip(g1, g2)]
        self.g1 = [field_of(s) for s in g1]
        self.g2 = [field_of(s) for s in g2] if g2 else None

    def chip(self, position):
        return self.chips[position % self.length]

    def state(self, position, g1_held, g2_held, g2_field):
        index = position % self.length
        g1 = self.g1[index] | g1_held
        g2 = (self.g2[index] | g2_held) if self.g2 else g2_field
        return g1, g2


class NaiveChannel:
    def __init__(self, signal_type, stream, g2_origin, position, phase,
                 frequency, offset, g1_held=0, g2_held=0, g2_field=0):
        self.signal_type = signal_type
        self.stream = stream
        self.code = NaiveCode(signal_type, g2_origin)
        self.position = position
        self.phase = phase
        self.frequency = frequency
        self.offset = offset
        self.g1_held = g1_held
        self.g2_held = g2_held
        self.g2_field = g2_field

    def nco_word(self):
        return (self.phase % TWO30 | (self.frequency % (1 << 29)) << 30
                | self.stream << 59 | self.signal_type << 61 | 1 << 63)

    def code_word(self):
        prompt = self.position // TWO27
        g1, g2 = self.code.state(prompt - 1, self.g1_held, self.g2_held,
                                 self.g2_field)
        return (g1 | g2 << 11 | (self.position % TWO27) << 22
                | (self.offset % (1 << 15)) << 49)

    def block(self, samples):
        step = NAIVE_STEP[self.signal_type]
        sums = [0] * 6
        for n, word in enumerate(samples):
            bits = word >> (4 * self.stream)
            x = (-1 if bits & 1 else 1) * (3 if bits & 2 else 1)
            y = (-1 if bits & 4 else 1) * (3 if bits & 8 else 1)
            angle = Fraction((self.phase + n * self.frequency) % TWO30, TWO30)
            k = math.floor(angle * 8)
            i_value = x * NAIVE_COS[k] + y * NAIVE_SIN[k]
            q_value = y * NAIVE_COS[k] - x * NAIVE_SIN[k]
            for pair, m in enumerate((n + NAIVE_SPACING, n, n - NAIVE_SPACING)):
                chip = 1 - 2 * self.code.chip((self.position + m * step) // TWO27)
                sums[2 * pair] += chip * i_value
                sums[2 * pair + 1] += chip * q_value

        before = self.position // TWO27
        self.position += 16 * step + self.offset
        self.phase = (self.phase + 16 * self.frequency) % TWO30
        after = self.position // TWO27
        epoch = after != before and after % self.code.length == 0
        return tuple(sums), epoch


def naive_wrap(value):
    return (value + (1 << 23)) % (1 << 24) - (1 << 23)


def random_channel(rng, signal_type=None):
    signal_type = rng.randrange(4) if signal_type is None else signal_type
    length = {0: 1023, 1: 511, 2: 2046, 3: 1023}[signal_type]
    g2_bits = 11 if signal_type == 2 else 10
    g2_origin = rng.randrange(1, 1 << g2_bits)
    held = {0: (rng.randrange(2) << 10, rng.randrange(2) << 10),
            3: (rng.randrange(2) << 10, rng.randrange(2) << 10),
            1: (rng.randrange(4) << 9, 0), 2: (0, 0)}[signal_type]
    return NaiveChannel(signal_type, rng.randrange(4), g2_origin,
                        rng.randrange(length * TWO27), rng.randrange(TWO30),
                        rng.randrange(-(1 << 28), 1 << 28),
                        rng.randrange(-(1 << 14), 1 << 14),
                        held[0], held[1], rng.randrange(1 << 11))


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_prn(prn):
    delay, selector, octal = GPS_PRN[prn]
    g2 = model.gps_g2_from_delay(delay)
    chips = model.code_chips(0, g2, 1023)
    first = int("".join(str(c) for c in chips[:10]), 2)

    # classic phase selector on an unshifted G2
    g1_states = naive_register(10, (3, 10), [1] * 10, 1023)
    g2_states = naive_register(10, (2, 3, 6, 8, 9, 10), [1] * 10, 1023)
    classic = [a[9] ^ b[selector[0] - 1] ^ b[selector[1] - 1]
               for a, b in zip(g1_states, g2_states)]

    ok = (first == int(octal, 8) and chips == classic
          and model.gps_g2_from_first_chips(octal) == g2)
    return ok, "first chips %04o, table %s" % (first, octal)


def epoch_spacing(signal_type, g2_origin, epochs):
    g1, g2 = model.epoch_g1(signal_type), g2_origin
    spacings = []
    count = 0
    while len(spacings) < epochs:
        g1, g2 = model.code_step(signal_type, g1, g2)
        count += 1
        if model.is_epoch_state(signal_type, g1):
            spacings.append(count)
            count = 0
        if count > 5000:
            break
    return spacings


def check_period(signal_type, expected):
    rng = random.Random(signal_type)
    spacings = epoch_spacing(signal_type, rng.randrange(1, 1 << 10), 3)
    ok = spacings == [expected] * 3
    return ok, "epoch spacing %s chips" % spacings


def check_code_rates():
    steps = [model.CODE_STEP[t] for t in range(3)]
    expected = [round(rate / SAMPLE_RATE * TWO27) for rate in CHIP_RATES]
    return steps == expected, "steps %s, from the chip rates %s" % (steps, expected)


def check_b1i_period_and_return():
    rng = random.Random(7)
    origin = rng.randrange(1, 1 << 11)
    g1, g2 = model.epoch_g1(2), origin
    for _ in range(2046):
        g1, g2 = model.code_step(2, g1, g2)
    spacing = epoch_spacing(2, origin, 3)
    ok = spacing == [2046] * 3 and (g1, g2) == (model.B1I_G1_INITIAL, origin)
    return ok, "epoch spacing %s chips, state returns %s" % (
        spacing, (g1, g2) == (model.B1I_G1_INITIAL, origin))


def maximal_length(taps):
    start = model.B1I_G1_INITIAL
    state = model.lfsr_step(start, 11, taps)
    steps = 1
    while state != start and steps < 4096:
        state = model.lfsr_step(state, 11, taps)
        steps += 1
    return steps


def check_b1i_maximal(name):
    steps = maximal_length(getattr(model, name))
    return steps == 2047, "returns after %d steps" % steps


def check_gold():
    a = model.code_chips(0, model.gps_g2_from_delay(GPS_PRN[1][0]), 1023)
    b = model.code_chips(0, model.gps_g2_from_delay(GPS_PRN[2][0]), 1023)
    a_bits = int("".join(map(str, a)), 2)
    b_bits = int("".join(map(str, b)), 2)
    mask = (1 << 1023) - 1
    values = set()
    for shift in range(1023):
        rotated = ((b_bits << shift) | (b_bits >> (1023 - shift))) & mask
        values.add(1023 - 2 * bin(a_bits ^ rotated).count("1"))
    return values <= {-65, -1, 63}, "values %s" % sorted(values)


def check_carrier():
    cos_t, sin_t = model.COS_TABLE, model.SIN_TABLE
    ok = all(cos_t[k] == cos_t[7 - k] and sin_t[k] == -sin_t[7 - k]
             and cos_t[(k + 4) % 8] == -cos_t[k]
             and sin_t[(k + 4) % 8] == -sin_t[k]
             and sin_t[k] == cos_t[(k - 2) % 8]
             and abs(cos_t[k]) + abs(sin_t[k]) == 3
             for k in range(8))

    # octant centres round to the table at amplitude 2.2
    rounded = all(round(2.2 * math.cos(math.pi * (k + 0.5) / 4)) == cos_t[k]
                  and round(2.2 * math.sin(math.pi * (k + 0.5) / 4)) == sin_t[k]
                  for k in range(8))
    return ok and rounded, "cos %s sin %s" % (cos_t, sin_t)


# All +1 samples, P = 0 and F = 0 give i = 2 + 1 = 3 and q = 2 - 1 = 1 in
# every sample. PRN 1 starts 1100100000, so chip 1 is -1 and chip 2 is +1.
# With the prompt on chip 1 and C = 2^27 - 4 S the prompt moves to chip 2 at
# sample 4, early is on chip 2 throughout and late moves at sample 12.
def check_by_hand():
    step = NAIVE_STEP[0]
    g2 = model.gps_g2_from_first_chips("1440")
    fraction = TWO27 - 4 * step
    nco, code = model.channel_words(0, 0, g2, 1, fraction, 0, 0, 0)
    planes = 0
    result = model.block_step(nco, code, planes)
    expected = (3 * 16, 16, 3 * 8, 8, -3 * 8, -8)
    g1_next, g2_next = model.code_state(0, g2, 1)
    expected_code = g1_next | g2_next << 11 | (12 * step) << 22

    # epoch flags: prompt on chip 1022, then on chip 1021 without a step
    _, code_last = model.channel_words(0, 0, g2, 1022, fraction, 0, 0, 0)
    _, code_early = model.channel_words(0, 0, g2, 1021, 0, 0, 0, 0)
    epoch_last = model.block_step(nco, code_last, planes).epoch
    epoch_early = model.block_step(nco, code_early, planes).epoch

    ok = (result.sums == expected and result.code == expected_code
          and result.nco == nco and not result.epoch
          and epoch_last and not epoch_early)
    return ok, "sums %s, expected %s" % (result.sums, expected)


def check_naive_blocks():
    rng = random.Random(11)
    mismatches = 0
    blocks = 0
    for chain in range(60):
        channel = random_channel(rng, chain % 4)
        if chain % 3 == 0:
            channel.position -= channel.position % TWO27
            channel.position += rng.choice((0, 1, TWO27 - 1, TWO27 - 16 * 3355443))
        nco, code = channel.nco_word(), channel.code_word()
        for _ in range(6):
            samples = [rng.randrange(1 << 16) for _ in range(16)]
            planes = model.block_planes(model.transpose(samples), channel.stream)
            result = model.block_step(nco, code, planes)
            sums, epoch = channel.block(samples)
            blocks += 1
            if (result.sums, result.epoch) != (sums, epoch) \
                    or result.code != channel.code_word() \
                    or result.nco != channel.nco_word():
                mismatches += 1
            nco, code = result.nco, result.code
    return mismatches == 0, "%d blocks, %d mismatches" % (blocks, mismatches)


def check_naive_epochs():
    rng = random.Random(12)
    mismatches = 0
    epochs = 0
    for signal_type in range(4):
        for offset in (-(1 << 14), (1 << 14) - 1):
            channel = random_channel(rng, signal_type)
            channel.offset = offset
            channel.position = (channel.code.length - 3) * TWO27 + rng.randrange(TWO27)
            nco, code = channel.nco_word(), channel.code_word()
            for _ in range(2700):
                result = model.block_step(nco, code, 0)
                before = channel.position // TWO27
                channel.position += 16 * NAIVE_STEP[signal_type] + offset
                after = channel.position // TWO27
                epoch = after != before and after % channel.code.length == 0
                epochs += epoch
                if result.epoch != epoch or result.code != channel.code_word():
                    mismatches += 1
                nco, code = result.nco, result.code
    return mismatches == 0 and epochs == 16, \
        "%d epochs, %d mismatches" % (epochs, mismatches)


def check_lane_run():
    rng = random.Random(13)
    channel = random_channel(rng, 0)
    channel.position = 1013 * TWO27
    channel.phase = channel.frequency = 0
    preload = [rng.randrange(-(1 << 23), 1 << 23), -(1 << 23),
               (1 << 23) - 100, (1 << 23) - 1000,
               rng.randrange(-(1 << 23), 1 << 23), -(1 << 23)]
    state = model.SlotState(channel.nco_word(), channel.code_word(),
                            model.pack_acc(preload[0], preload[1]),
                            model.pack_acc(preload[2], preload[3]),
                            model.pack_acc(preload[4], preload[5]))

    # prompt-matched samples on the channel's stream drive IP and QP upwards
    run = []
    position = channel.position
    for _ in range(64):
        samples = []
        for n in range(16):
            chip = channel.code.chip((position + n * NAIVE_STEP[0]) // TWO27)
            word = rng.randrange(1 << 16) & ~(0xF << (4 * channel.stream))
            samples.append(word | (0xF if chip else 0xA) << (4 * channel.stream))
        position += 16 * NAIVE_STEP[0] + channel.offset
        run.append(samples)
    written, dumps = model.run_lane(state, [model.transpose(s) for s in run],
                                    77, 2)

    totals = list(preload)
    expected = []
    for index, samples in enumerate(run):
        sums, epoch = channel.block(samples)
        totals = [naive_wrap(a + s) for a, s in zip(totals, sums)]
        if epoch:
            expected.append(model.Dump(2, index, 77, tuple(totals)))
            totals = [0] * 6
    expected_state = model.SlotState(
        channel.nco_word(), channel.code_word(),
        model.pack_acc(totals[0], totals[1]), model.pack_acc(totals[2], totals[3]),
        model.pack_acc(totals[4], totals[5]))

    disabled = state._replace(nco=state.nco & ~(1 << 63))
    idle = model.run_lane(disabled, [0] * 64, 77, 2) == (disabled, [])

    # IP and QP only grow, so a negative dump shows the 24-bit wrap
    wrapped = len(expected) == 1 and expected[0].sums[2] < 0 \
        and expected[0].sums[3] < 0
    ok = dumps == expected and written == expected_state and wrapped \
        and len(dumps) == 1 and idle
    return ok, "dumps at blocks %s, expected %s, IP %s" % (
        [d.block for d in dumps], [d.block for d in expected],
        [d.sums[2] for d in dumps])


def check_bound():
    values = (-3, -1, 1, 3)
    largest = max(max(abs(x * c + y * s), abs(y * c - x * s))
                  for x in values for y in values
                  for c, s in zip(model.COS_TABLE, model.SIN_TABLE))

    # longest epoch, slowest code at the most negative offset
    blocks = max(-(-model.code_length(t) * TWO27
                   // (16 * model.code_step_size(t) - (1 << 14)))
                 for t in range(3))
    analytic = largest * 16 * blocks

    # matched signal over one whole GPS epoch
    channel = NaiveChannel(0, 0, model.gps_g2_from_delay(5), 0, 0, 0, 0)
    nco, code = channel.nco_word(), channel.code_word()
    state = model.SlotState(nco, code, 0, 0, 0)
    prompt = 0
    dumps = []
    samples_to_epoch = 0
    for run_index in range(41):
        run = []
        for _ in range(64):
            samples = []
            for n in range(16):
                chip = channel.code.chip((channel.position + n * 3355443) // TWO27)
                samples.append(0xF if chip else 0xA)
            channel.position += 16 * 3355443
            run.append(model.transpose(samples))
        state, new = model.run_lane(state, run, 0, 0)
        if new and not dumps:
            samples_to_epoch = 16 * (64 * run_index + new[0].block + 1)
        dumps.extend(new)
    if dumps:
        prompt = dumps[0].sums[2]

    ok = (analytic <= model.ACC_BOUND < 1 << 23 and dumps
          and prompt == 9 * samples_to_epoch and prompt <= model.ACC_BOUND
          and 40920 <= samples_to_epoch < 40920 + 16)
    return ok, "largest product %d, longest epoch %d blocks, bound %d, " \
        "matched IP %d over %d samples" % (largest, blocks, analytic, prompt,
                                           samples_to_epoch)


def check_packets():
    rng = random.Random(14)
    ok = True
    for _ in range(200):
        packet = model.Packet(rng.randrange(256), rng.randrange(4),
                              rng.randrange(64), rng.randrange(1 << 16),
                              rng.randrange(2),
                              tuple(rng.randrange(-(1 << 23), 1 << 23)
                                    for _ in range(6)))
        word = model.pack_packet(packet)
        beats = model.packet_beats(word)
        ok &= model.unpack_packet(model.beats_packet(beats)) == packet
        ok &= word >> 192 == 0 and (word >> 33) & 0x7FFF == 0
        dump = model.Dump(rng.randrange(4), packet.block, packet.slot,
                          packet.sums)
        ok &= model.unpack_dump(model.pack_dump(dump)) == dump
        ok &= word >> 48 == model.pack_dump(dump) & ((1 << 144) - 1)

    # one packet typed out
    packet = model.Packet(0xA5, 2, 0x2B, 0x1234, 1, (1, -1, 2, -2, 0x7FFFFF, -(1 << 23)))
    beats = model.packet_beats(model.pack_packet(packet))
    expected = [0x0001_0001_1234_AEA5, 0xFE00_0002_FFFF_FF00,
                0x8000_007F_FFFF_FFFF]
    ok &= beats == expected
    dump = model.Dump(3, 0x2B, 0xA5, packet.sums)
    ok &= model.pack_dump(dump) >> 144 == (3 << 14 | 0x2B << 8 | 0xA5)
    return ok, "beats %s" % ["%016x" % b for b in beats]


def check_state_writes():
    slice_ = model.Slice()
    nco = model.pack_nco(123, 5, 2, 1, 1)
    code = model.pack_code(0x1FF, 0, 99, -3)
    ok = slice_.state_write(model.KIND_CLEAR, 9, 0)
    ok &= slice_.state_write(model.KIND_CODE, 9, code)
    ok &= slice_.state_write(model.KIND_NCO, 9, nco)
    ok &= not slice_.state_write(model.KIND_NCO, 9, 0)
    ok &= not slice_.state_write(model.KIND_CODE, 9, 0)
    ok &= not slice_.state_write(model.KIND_CLEAR, 9, 0)
    ok &= all(not slice_.state_write(kind, 9, 0) for kind in range(6, 16))
    ok &= slice_.state_write(model.KIND_FREQUENCY, 9, (1 << 64) - 1)
    ok &= slice_.nco[9] == nco | ((1 << 29) - 1) << 30
    ok &= slice_.state_write(model.KIND_OFFSET, 9, 0)
    ok &= slice_.code[9] == code & ((1 << 49) - 1)
    ok &= slice_.state_write(model.KIND_ENABLE, 9, 0)
    ok &= slice_.enabled(9) == 0
    ok &= slice_.state_write(model.KIND_ENABLE, 9, 1 << 63)
    slice_.reset()
    ok &= slice_.enabled(9) == 0 and slice_.code[9] == code & ((1 << 49) - 1)
    return ok, "kinds 0 to 15"


def check_engine():
    rng = random.Random(15)
    engine = model.Engine()
    channel = random_channel(rng, 2)
    length = channel.code.length
    step = 16 * NAIVE_STEP[2] + channel.offset
    # epoch in block 10 of the second segment
    channel.position = length * TWO27 - 75 * step + step // 2
    slot = 64 * 3 + 5
    engine.state_write(3, model.KIND_CLEAR, slot, 0)
    engine.state_write(3, model.KIND_CODE, slot, channel.code_word())
    engine.state_write(3, model.KIND_NCO, slot, channel.nco_word())
    # slot 116 runs in run 52, slot 181 would need run 53
    parked = model.pack_nco(0, 1000, 0, 0, 1)
    engine.state_write(1, model.KIND_NCO, 116, parked)
    engine.state_write(1, model.KIND_NCO, 181, parked)

    packets = []
    expected = []
    totals = [0] * 6
    for segment in (7, 8):
        run = [[rng.randrange(1 << 16) for _ in range(16)] for _ in range(64)]
        packets += engine.replay_segment([model.transpose(s) for s in run],
                                         segment, 53)
        for index, samples in enumerate(run):
            sums, epoch = channel.block(samples)
            totals = [naive_wrap(a + s) for a, s in zip(totals, sums)]
            if epoch:
                expected.append(model.Packet(slot, 3, index, segment, 0,
                                             tuple(totals)))
                totals = [0] * 6
    ok = packets == expected and len(packets) == 1 \
        and engine.slices[1].nco[116] == parked + 2 * 64 * 16 * 1000 \
        and engine.slices[1].nco[181] == parked
    return ok, "packets %s" % [(p.slot, p.slice, p.block, p.segment)
                               for p in packets]


CHECKS = [
    ("prn1_first_chips",     lambda: check_prn(1)),
    ("prn2_first_chips",     lambda: check_prn(2)),
    ("gps_period_1023",      lambda: check_period(0, 1023)),
    ("type3_period_1023",    lambda: check_period(3, 1023)),
    ("glonass_period_511",   lambda: check_period(1, 511)),
    ("code_rates",           check_code_rates),
    ("b1i_period_2046",      check_b1i_period_and_return),
    ("b1i_g1_maximal",       lambda: check_b1i_maximal("B1I_G1_TAPS")),
    ("b1i_g2_maximal",       lambda: check_b1i_maximal("B1I_G2_TAPS")),
    ("gold_prn1_prn2",       check_gold),
    ("carrier_symmetry",     check_carrier),
    ("block_sums_by_hand",   check_by_hand),
    ("naive_block_sums",     check_naive_blocks),
    ("naive_epochs",         check_naive_epochs),
    ("lane_run",             check_lane_run),
    ("accumulator_bound",    check_bound),
    ("packet_round_trip",    check_packets),
    ("state_writes",         check_state_writes),
    ("engine_slots",         check_engine),
]


# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

FAULTS = {
    "gps_g1_tap":     ("GPS_G1_TAPS", (2, 10)),
    "gps_g2_tap":     ("GPS_G2_TAPS", (2, 3, 6, 8, 10)),
    "glonass_tap":    ("GLONASS_TAPS", (3, 9)),
    "glonass_output": ("GLONASS_OUTPUT", 6),
    "b1i_g1_tap":     ("B1I_G1_TAPS", (1, 7, 8, 9, 11)),
    "b1i_g2_tap":     ("B1I_G2_TAPS", (1, 2, 3, 4, 5, 8, 11)),
    "b1i_last":       ("B1I_LAST_STEPS", 2044),
    "sin_table":      ("SIN_TABLE", (2, 1, 2, 1, -1, -2, -2, -1)),
    "cos_scale":      ("COS_TABLE", (4, 2, -2, -4, -4, -2, 2, 4)),
    "spacing":        ("SPACING", 7),
    "gps_step":       ("CODE_STEP", {0: 3355444, 1: 1676082, 2: 6710886}),
    "glonass_step":   ("CODE_STEP", {0: 3355443, 1: 1677722, 2: 6710886}),
    "acc_bits":       ("ACC_BITS", 25),
    "packet_block":   ("PACKET_BLOCK", 11),
    "frequency_mask": ("MASK_FREQUENCY", ((1 << 28) - 1) << 30),
    "lane_slots":     ("SLOTS_PER_LANE", 63),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS))
    args = parser.parse_args()
    if args.fault:
        name, value = FAULTS[args.fault]
        setattr(model, name, value)
        print("fault %s: %s = %s" % (args.fault, name, value))

    failures = 0
    for name, check in CHECKS:
        try:
            ok, detail = check()
        except Exception as error:
            ok, detail = False, "%s: %s" % (type(error).__name__, error)
        failures += not ok
        print("%s %-20s %s" % ("PASS" if ok else "FAIL", name, detail))

    print("%d checks, %d failed" % (len(CHECKS), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

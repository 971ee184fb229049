#!/usr/bin/env python3
# Vidin-BPM reference model

import argparse
import bisect
import math
import os
import random
import sys

import numpy as np


# fixed-point helpers

def round_half_away(value):
    # Treat near-exact halves as exact, because the float cosine of pi/2 is
    # not zero and would otherwise push 16383.5 either way.
    lower = math.floor(value)
    fraction = value - lower
    if abs(fraction - 0.5) < 1e-9:
        return lower + 1 if value > 0 else lower
    return lower + 1 if fraction > 0.5 else lower


def sat16(value):
    return max(-32768, min(32767, value))


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def signed(value, bits):
    return wrap(value & ((1 << bits) - 1), bits)


def bitrev8(value):
    return int(f"{value:08b}"[::-1], 2)


# tables

SINE = [round_half_away(32767 * math.sin(2 * math.pi * (i + 0.5) / 1024)) for i in range(256)]
WINDOW = [round_half_away(32767 * 0.5 * (1 - math.cos(2 * math.pi * n / 256))) for n in range(256)]
TWIDDLE_RE = [round_half_away(32767 * math.cos(2 * math.pi * m / 256)) for m in range(128)]
TWIDDLE_IM = [-round_half_away(32767 * math.sin(2 * math.pi * m / 256)) for m in range(128)]

# mixer

def nco_sin(point):
    quadrant = point >> 8
    index = point & 255
    if quadrant == 0:
        return SINE[index]
    if quadrant == 1:
        return SINE[255 - index]
    if quadrant == 2:
        return -SINE[index]
    return -SINE[255 - index]


def mix(sample, phase):
    point = phase >> 22
    sine = nco_sin(point)
    cosine = nco_sin((point + 256) & 1023)
    in_phase = sat16((sample * cosine + 4096) >> 13)
    quadrature = sat16((-(sample * sine) + 4096) >> 13)
    return in_phase, quadrature


# CIC decimator, one stream

class Cic:
    def __init__(self):
        self.integrators = [0, 0, 0, 0]
        self.delays = [0, 0, 0, 0]

    def integrate(self, value):
        for stage in range(4):
            self.integrators[stage] = wrap(self.integrators[stage] + value, 24)
            value = self.integrators[stage]

    def comb(self):
        value = self.integrators[3]
        for stage in range(4):
            out = wrap(value - self.delays[stage], 24)
            self.delays[stage] = value
            value = out
        return sat16((value + 128) >> 8)


# position

def tap_limit(turn_length, macs=4):
    return (5 * macs * turn_length) // 16 - 1


def cordic_magnitude(in_phase, quadrature):
    x = wrap(abs(in_phase), 20)
    y = wrap(quadrature, 20)
    for step in range(12):
        if y >= 0:
            x, y = wrap(x + (y >> step), 20), wrap(y - (x >> step), 20)
        else:
            x, y = wrap(x - (y >> step), 20), wrap(y + (x >> step), 20)
    return min(x >> 1, 65535)


def divide(numerator, denominator):
    if denominator == 0:
        return 0
    quotient = abs(numerator) * 32768 // denominator
    if numerator < 0:
        quotient = -quotient
    return max(-32768, min(32767, quotient))


def make_record(fir, turn, flags, first):
    mags = [cordic_magnitude(fir[2 * k], fir[2 * k + 1]) for k in range(4)]
    total = sum(mags)
    pos_x = divide((mags[0] + mags[3]) - (mags[1] + mags[2]), total)
    pos_y = divide((mags[0] + mags[1]) - (mags[2] + mags[3]), total)
    record = mags[0] | mags[1] << 16 | mags[2] << 32 | mags[3] << 48
    record |= (pos_x & 0xFFFF) << 64 | (pos_y & 0xFFFF) << 80 | total << 96
    record |= flags[0] << 114 | flags[1] << 115 | flags[2] << 116 | int(first) << 117
    record |= (turn & 255) << 120
    return record, pos_x, pos_y


# tune estimator

def fft_dif(points):
    for stage in range(8):
        span = 128 >> stage
        for group in range(0, 256, 2 * span):
            for j in range(span):
                twiddle = j << stage
                a_re, a_im = points[group + j]
                b_re, b_im = points[group + j + span]
                points[group + j] = ((a_re + b_re) >> 1, (a_im + b_im) >> 1)
                d_re = a_re - b_re
                d_im = a_im - b_im
                w_re = TWIDDLE_RE[twiddle]
                w_im = TWIDDLE_IM[twiddle]
                out_re = sat16((d_re * w_re - d_im * w_im + 32768) >> 16)
                out_im = sat16((d_re * w_im + d_im * w_re + 32768) >> 16)
                points[group + j + span] = (out_re, out_im)


def peak_tune(power, low, high):
    best = low
    for k in range(low, high + 1):
        if power(k) > power(best):
            best = k
    p_minus = power(best - 1)
    p_zero = power(best)
    p_plus = power(best + 1)
    denominator = 2 * p_zero - p_minus - p_plus
    delta = 0
    if denominator > 0:
        numerator = (p_plus - p_minus) * 128
        delta = abs(numerator) // denominator
        if numerator < 0:
            delta = -delta
        delta = max(-128, min(128, delta))
    return (256 * best + delta) & 0xFFFF


def tune_frame(positions, tune_range):
    points = []
    for n, (pos_x, pos_y) in enumerate(positions):
        z_re = sat16((pos_x * WINDOW[n] + 16384) >> 15)
        z_im = sat16((pos_y * WINDOW[n] + 16384) >> 15)
        points.append((z_re, z_im))
    fft_dif(points)
    bins = [points[bitrev8(k)] for k in range(256)]

    def power_x(k):
        upper = bins[k]
        lower = bins[256 - k]
        return (upper[0] + lower[0]) ** 2 + (upper[1] - lower[1]) ** 2

    def power_y(k):
        upper = bins[k]
        lower = bins[256 - k]
        return (upper[1] + lower[1]) ** 2 + (upper[0] - lower[0]) ** 2

    low = max(2, min(126, tune_range & 0xFF))
    high = max(2, min(126, tune_range >> 8 & 0xFF))
    high = max(high, low)
    return peak_tune(power_x, low, high), peak_tune(power_y, low, high)


# memory BIST

MACROS = ["COEF", "FFT0", "FFT1", "TRK0", "TRK1", "TRK2", "TRK3", "RAW0", "RAW1"]
MACRO_SHAPE = [(256, 32)] * 3 + [(512, 64)] * 6
FAULT_SCOPES = {1: "u_core.u_fir.", 2: "u_core.u_tune.", 3: "u_core.u_buffers."}
SCOPE_MACROS = {1: [0], 2: [1, 2], 3: [3, 4, 5, 6, 7, 8]}


def background_word(address, background, width):
    ones = (1 << width) - 1
    if background == 0:
        return 0
    return ones if ((address >> 1) & 1) == (address & 1) else 0


def march(mask, faults):
    logs = []
    for macro in range(9):
        if not mask >> macro & 1:
            continue
        words, width = MACRO_SHAPE[macro]
        ones = (1 << width) - 1
        stuck = [f for f in faults if macro in SCOPE_MACROS[f["scope"]]]
        for background in (0, 1):
            memory = [0] * words

            def read(address, complement, element):
                value = memory[address]
                for fault in stuck:
                    if address & fault["addr_mask"] == fault["addr"] & fault["addr_mask"]:
                        bit = 1 << fault["bit"]
                        value = (value | bit) if fault["value"] else (value & ~bit)
                expected = background_word(address, background, width) ^ (ones if complement else 0)
                diff = value ^ expected
                if diff:
                    logs.append((macro, element, background, address, diff))

            def write(address, complement):
                memory[address] = background_word(address, background, width) ^ (ones if complement else 0)

            up = range(words)
            down = range(words - 1, -1, -1)
            for address in up:
                write(address, False)
            for address in up:
                read(address, False, 1)
                write(address, True)
            for address in up:
                read(address, True, 2)
                write(address, False)
            for address in down:
                read(address, False, 3)
                write(address, True)
            for address in down:
                read(address, True, 4)
                write(address, False)
            for address in up:
                read(address, False, 5)
    return logs


# links

def crc8(data):
    crc = 0xFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def packet_bytes(command, address, data):
    return [command & 0xFF, address >> 8 & 0xFF, address & 0xFF,
            data >> 24 & 0xFF, data >> 16 & 0xFF, data >> 8 & 0xFF, data & 0xFF]


def packet_nibbles(command, address, data, bad_crc=False):
    body = packet_bytes(command, address, data)
    crc = crc8(body) ^ (0x5A if bad_crc else 0)
    nibbles = [0xA, 0x5]
    for byte in body + [crc]:
        nibbles += [byte >> 4, byte & 15]
    return nibbles


def record_packet(record):
    return [0x01] + list(record.to_bytes(16, "big"))


def read_packet(address, data):
    return [0x02] + list(address.to_bytes(2, "big")) + list(data.to_bytes(4, "big"))


def tune_packet(tune_x, tune_y):
    return [0x03] + list(tune_x.to_bytes(2, "big")) + list(tune_y.to_bytes(2, "big"))


def bist_log_packet(macro, element, background, address, mask):
    return [0x04, macro << 4 | element << 1 | background] + list(address.to_bytes(2, "big")) + list(mask.to_bytes(8, "big"))


def bist_done_packet(count):
    return [0x05] + list(count.to_bytes(2, "big"))


def dump_header_packet(buffer, count):
    return [0x06, buffer] + list(count.to_bytes(2, "big"))


def dump_data_packet(buffer, half, index, data):
    return [0x07, buffer << 4 | half] + list(index.to_bytes(2, "big")) + list(data.to_bytes(8, "big"))


def upstream_words(packet):
    # valid in bit 10, end in bit 9, start in bit 8
    words = []
    for index, byte in enumerate(packet):
        words.append(1 << 10 | int(index == len(packet) - 1) << 9 | int(index == 0) << 8 | byte)
    return words


def packet_field(packet):
    # left-aligned in the bench's 17-byte packet register
    value = 0
    for byte in packet:
        value = value << 8 | byte
    return value << (8 * (17 - len(packet)))


class Deframer:
    def __init__(self):
        self.state = "hunt"
        self.saw_a = False
        self.body = []
        self.run_c = 0

    def push(self, nibble):
        # return ('good', bytes), ('bad', None) or None
        result = None
        if self.state == "hunt":
            if self.saw_a and nibble == 0x5:
                self.state = "body"
                self.body = []
                self.saw_a = False
            else:
                self.saw_a = nibble == 0xA
        else:
            self.body.append(nibble)
            if len(self.body) == 16:
                data = [self.body[2 * i] << 4 | self.body[2 * i + 1] for i in range(8)]
                result = ("good", data[:7]) if crc8(data[:7]) == data[7] else ("bad", None)
                self.state = "hunt"
                self.saw_a = False
        self.run_c = self.run_c + 1 if nibble == 0xC else 0
        if self.run_c >= 24:
            self.state = "hunt"
            self.saw_a = False
            self.body = []
        return result


# stimulus, shared with the bench's ADC source

class Stimulus:
    def __init__(self, seed):
        self.seed = seed
        self.block_map = {}
        self.events = {}

    @property
    def blocks(self):
        return [(start,) + self.block_map[start] for start in sorted(self.block_map)]

    def block(self, start, noise, values):
        self.block_map[start] = (noise, [int(v) for v in values])

    def event(self, sample, flags):
        self.events[sample] = self.events.get(sample, 0) | flags

    def trim(self, length):
        self.events = {k: f for k, f in self.events.items() if k < length}
        self.block_map = {k: b for k, b in self.block_map.items() if k < length}

    def marker(self, sample):
        self.event(sample, 1)

    def markers(self, first, count, period):
        for turn in range(count):
            self.marker(first + turn * period)
        return first + count * period

    def generate(self, length):
        state = self.seed
        phase = 3
        block_index = -1
        blocks = self.blocks
        words = []
        for k in range(length):
            state ^= (state << 13) & 0xFFFFFFFF
            state ^= state >> 17
            state ^= (state << 5) & 0xFFFFFFFF
            flags = self.events.get(k, 0)
            marker = flags & 1
            phase = 0 if marker else (phase + 1) & 3
            while block_index + 1 < len(blocks) and blocks[block_index + 1][0] <= k:
                block_index += 1
            if block_index < 0:
                noise, values = 0, [0] * 8
            else:
                noise, values = blocks[block_index][1], blocks[block_index][2]
            word = 0
            for channel in range(4):
                a_value = values[2 * channel]
                b_value = values[2 * channel + 1]
                pattern = [a_value, b_value, -a_value, -b_value][phase]
                dither = (((state >> (8 * channel)) & 0xFF) - 128) * noise >> 3
                value = max(-8192, min(8191, pattern + dither))
                word |= (value & 0x3FFF) << (14 * channel)
            over_a = (flags >> 2 | flags >> 3) & 1
            over_b = (flags >> 4 | flags >> 5) & 1
            word |= over_a << 56 | over_b << 57 | marker << 58 | (flags >> 1 & 1) << 59
            words.append(word)
        return words


def channel_values(word):
    return [signed(word >> (14 * c), 14) for c in range(4)]


# chip emulation

REG = {
    "ID": 0x0000, "CONTROL": 0x0001, "STATUS": 0x0002, "TURN_LENGTH": 0x0003,
    "FIR_TAPS": 0x0004, "FIR_PHASE": 0x0005, "NCO_INC": 0x0006, "TRIG_CONFIG": 0x0007,
    "TRK_POST": 0x0008, "RAW_POST": 0x0009, "THRESHOLD": 0x000A, "TUNE_RANGE": 0x000B,
    "COMMAND": 0x000C, "BIST_MASK": 0x000D, "TUNE_RESULT": 0x000E, "BUFFER_COUNT": 0x000F,
    "DN_ERRORS": 0x0010, "BIST_FAILS": 0x0011,
}
RUN, DP_RESET, ADC_RESET, RECORDS_ON, TUNE_ON = 1, 2, 4, 8, 16
ADC_OVERRANGE = 1 << 14
CHIP_ID = 0x56420002
CMD_TRIGGER, ARM_TRK, ARM_RAW, DUMP_TRK, DUMP_RAW, BIST_START, DISCARD = 1, 2, 4, 8, 16, 32, 64
IDLE, ARMED, TRIGGERED, FROZEN = 0, 1, 2, 3


class ModelError(Exception):
    pass


class TurnBuffer:
    def __init__(self):
        self.state = IDLE
        self.entries = []
        self.count = 0
        self.post_left = 0
        self.undumped = False
        self.pending = False

    def arm(self):
        self.state = ARMED
        self.entries = []
        self.count = 0
        self.pending = False

    def write(self, index, takes_trigger, post):
        if self.state not in (ARMED, TRIGGERED):
            return
        self.entries.append(index)
        self.count = min(self.count + 1, 1024)
        if self.state == ARMED and (takes_trigger or self.pending):
            self.state = TRIGGERED
            self.post_left = post
            self.pending = False
        if self.state == TRIGGERED:
            self.post_left -= 1
            if self.post_left == 0:
                self.state = FROZEN
                self.undumped = True


class RawBuffer:
    # The sample that a command lands on is known only to a few samples, so
    # this buffer keeps every position as a nominal value with a slack.
    def __init__(self):
        self.state = IDLE
        self.count = 0
        self.written = []
        self.first_slack = 0
        self.newest_slack = 0
        self.gap_slack = 0
        self.post_left = 0
        self.undumped = False
        self.pending = None

    def arm(self, slack):
        self.state = ARMED
        self.count = 0
        self.written = []
        self.first_slack = slack
        self.newest_slack = 0
        self.gap_slack = 0
        self.pending = None

    def gap(self, slack):
        if self.state in (ARMED, TRIGGERED):
            self.gap_slack += 2 * slack

    def write(self, sample, is_trigger, post):
        if self.state not in (ARMED, TRIGGERED):
            return
        self.written.append(sample)
        self.count = min(self.count + 1, 1024)
        if self.state == ARMED and (is_trigger or (self.pending is not None and sample >= self.pending[0])):
            slack = 0 if is_trigger else self.pending[1]
            self.state = TRIGGERED
            self.post_left = post
            self.newest_slack = slack
            self.pending = None
        if self.state == TRIGGERED:
            self.post_left -= 1
            if self.post_left == 0:
                self.state = FROZEN
                self.undumped = True

    def freeze(self, slack):
        if self.state in (ARMED, TRIGGERED):
            self.state = FROZEN
            self.newest_slack = max(self.newest_slack, slack)
        self.undumped = True

    def expectation(self):
        # count range, oldest sample range, the number of gaps in between, and
        # the newest sample where a pin trigger and the post count fix it
        if not self.written:
            return (0, 0, 0, 0, 0, -1)
        nominal = len(self.written)
        slack = self.first_slack + self.newest_slack + self.gap_slack
        count_min = min(1024, max(1, nominal - slack))
        count_max = min(1024, nominal + slack)
        if count_max < 1024:
            oldest = self.written[0]
            oldest_slack = self.first_slack
        else:
            oldest = self.written[-1024]
            oldest_slack = self.newest_slack + self.gap_slack + self.first_slack
        kept = self.written[-count_max:]
        gaps = sum(1 for a, b in zip(kept, kept[1:]) if b != a + 1)
        newest = self.written[-1] if self.newest_slack == 0 and self.gap_slack == 0 else -1
        return (count_min, count_max, oldest - oldest_slack, oldest + oldest_slack, gaps, newest)


class Chip:
    def __init__(self, stimulus_words):
        self.words = stimulus_words
        self.reg = {
            "CONTROL": 0, "TURN_LENGTH": 44, "FIR_TAPS": 54, "FIR_PHASE": 0,
            "NCO_INC": 0x40000000, "TRIG_CONFIG": 0, "TRK_POST": 512, "RAW_POST": 512,
            "THRESHOLD": 0x7FFF, "TUNE_RANGE": 0x7E02, "BIST_MASK": 0x1FF,
            "TUNE_RESULT": 0, "DN_ERRORS": 0, "BIST_FAILS": 0,
        }
        self.sticky = 0
        self.overrange_taken = []
        self.coef = [None] * 256
        self.state = "stopped"
        self.records = []
        self.tunes = []
        self.bist_packets = []
        self.bist_done = False
        self.trk = TurnBuffer()
        self.raw = RawBuffer()
        self.dumps = []
        self.frame = None
        self.true_range = None
        self.segment = None
        self.dumping = None
        self.saturated = 0
        self.bist_busy = False
        self.bist_fail_count = 0
        self.faults = []
        self.records_window = -1
        self.now = 0
        self.transform_from = None
        self.drain = None
        self.held = 0
        self.link = 0

    # datapath

    def restart(self):
        self.state = "wait"
        self.segment = None
        self.frame = None

    def start_segment(self):
        self.segment = {
            "n": 0, "phase": 0, "cic": [Cic() for _ in range(8)], "y": [],
            "flags": [0, 0, 0], "first": True,
        }
        self.state = "run"

    def accepting(self):
        control = self.reg["CONTROL"]
        return control & RUN and not control & (DP_RESET | ADC_RESET)

    def sample(self, k):
        if not self.accepting():
            return
        word = self.words[k]
        marker = word >> 58 & 1
        trigger = word >> 59 & 1
        if word >> 56 & 3:
            self.sticky |= ADC_OVERRANGE
            self.overrange_taken.append(k)
        self.raw.write(k, trigger and self.reg["TRIG_CONFIG"] & 1, self.reg["RAW_POST"])
        if self.state == "wait":
            if not marker:
                return
            self.start_segment()
        elif self.state == "run":
            seg = self.segment
            seg["n"] += 1
            turn_length = self.reg["TURN_LENGTH"]
            if seg["n"] % turn_length == 0:
                if not marker:
                    self.sticky |= 4
                    self.restart()
                    return
                self.boundary(k, seg["n"] // turn_length)
                seg["flags"] = [0, 0, 0]
            elif marker:
                self.sticky |= 4
                self.restart()
                self.start_segment()
        else:
            return
        seg = self.segment
        seg["phase"] = 0 if marker else (seg["phase"] + self.reg["NCO_INC"]) & 0xFFFFFFFF
        seg["flags"][0] |= word >> 56 & 1
        seg["flags"][1] |= word >> 57 & 1
        seg["flags"][2] |= trigger
        values = channel_values(word)
        for channel in range(4):
            in_phase, quadrature = mix(values[channel], seg["phase"])
            seg["cic"][2 * channel].integrate(in_phase)
            seg["cic"][2 * channel + 1].integrate(quadrature)
        if seg["n"] % 4 == 3:
            seg["y"].append([cic.comb() for cic in seg["cic"]])

    def coefficient(self, phase, tap):
        word = self.coef[64 * phase + tap // 2]
        if word is None:
            raise ModelError(f"FIR uses unloaded COEF word {64 * phase + tap // 2}")
        return signed(word >> (16 * (tap & 1)), 16)

    def boundary(self, k, turn):
        seg = self.segment
        turn_length = self.reg["TURN_LENGTH"]
        taps = self.reg["FIR_TAPS"]
        last = turn * turn_length // 4 - 1
        if last + 1 < taps:
            return
        phase = (turn * turn_length + self.reg["FIR_PHASE"]) % 4
        fir = []
        for stream in range(8):
            acc = sum(self.coefficient(phase, j) * seg["y"][last - j][stream] for j in range(taps))
            value = (acc + 16384) >> 15
            if value != sat16(value):
                self.saturated += 1
            fir.append(sat16(value))
        record, pos_x, pos_y = make_record(fir, turn, seg["flags"], seg["first"])
        seg["first"] = False
        index = len(self.records)
        undecided = k <= self.records_window
        self.records.append({
            "record": record, "marker": k, "sent": undecided or bool(self.reg["CONTROL"] & RECORDS_ON),
            "optional": undecided, "index": index, "x": pos_x, "y": pos_y,
        })
        threshold = self.reg["THRESHOLD"]
        over = self.reg["TRIG_CONFIG"] & 4 and (abs(pos_x) > threshold or abs(pos_y) > threshold)
        pm = self.reg["TRIG_CONFIG"] & 1 and record >> 116 & 1
        if over and self.raw.state == ARMED and self.raw.pending is None:
            self.raw.pending = (k + 1, 2 * turn_length + 60)
        self.trk.write(index, bool(over or pm), self.reg["TRK_POST"])
        self.tune(record, pos_x, pos_y, k)

    def tune(self, record, pos_x, pos_y, k):
        if not self.reg["CONTROL"] & TUNE_ON:
            return
        if record >> 117 & 1 or self.frame == "start":
            self.frame = []
        if self.frame is None:
            return
        self.frame.append((pos_x, pos_y))
        if len(self.frame) == 256:
            tune_x, tune_y = tune_frame(self.frame, self.reg["TUNE_RANGE"])
            checked = int(self.reg["TUNE_RANGE"] == self.true_range)
            self.tunes.append((checked, tune_packet(tune_x, tune_y)))
            self.reg["TUNE_RESULT"] = tune_y << 16 | tune_x
            self.frame = []
            self.transform_from = k

    def transform_running(self, slack):
        # A BIST start close to the end of a transform cannot be placed.
        if self.transform_from is None:
            return False
        age = self.now - self.transform_from
        if age + slack < TRANSFORM_BUSY:
            return True
        if age - slack > TRANSFORM_SAMPLES:
            return False
        raise ModelError(f"BIST start {age} samples after the frame's last record")

    def draining(self, slack):
        # The datapath drains after run clears, for as long as the last record
        # is in flight. Time while core_clk is held does not count, and a BIST
        # start near the end of a drain cannot be placed.
        if self.drain is None:
            return False
        clear, marker, link = self.drain
        now = self.now - self.held
        if marker is not None and now + slack < marker + DRAIN_RECORD:
            return True
        # the nibbles sent since the clear bound the time after loose waits
        passed = max(now - slack - clear, (self.link - link) * NIBBLE_SAMPLES - 2 - self.held)
        if passed > DRAIN_SAMPLES:
            return False
        raise ModelError(f"BIST start {now - clear:.1f} samples after run clears")

    # registers

    def status(self):
        value = self.sticky
        value |= int(self.state == "run") << 4
        value |= int(self.bist_busy) << 5 | int(self.bist_done) << 6
        value |= int(self.dumping is not None) << 9
        value |= int(self.trk.state == FROZEN) << 7 | int(self.raw.state == FROZEN) << 8
        value |= self.trk.state << 10 | self.raw.state << 12
        return value

    def read(self, address):
        if address == 0x0000:
            return CHIP_ID
        if address == 0x0002:
            return self.status()
        if address == 0x000F:
            return self.trk.count | self.raw.count << 16
        if 0x1000 <= address <= 0x10FF:
            # The FIR that owns COEF takes no access while dp_reset holds it.
            if self.reg["CONTROL"] & DP_RESET:
                self.refuse()
                return 0
            value = self.coef[address - 0x1000]
            if value is None:
                raise ModelError(f"read of unknown COEF word {address:#x}")
            return value
        for name, reg_address in REG.items():
            if reg_address == address and name in self.reg:
                return self.reg[name]
        return 0

    def refuse(self):
        self.sticky |= 2

    def write(self, address, data, slack):
        running = self.reg["CONTROL"] & RUN
        if address == 0x0001:
            control = data & 0x1F
            if control & RUN and not running:
                if self.reg["FIR_TAPS"] > tap_limit(self.reg["TURN_LENGTH"]) or self.bist_busy:
                    return self.refuse()
            old = self.reg["CONTROL"]
            self.reg["CONTROL"] = control
            if control & TUNE_ON and not old & TUNE_ON:
                self.frame = "start"
            if old & TUNE_ON and not control & TUNE_ON:
                self.frame = None
            restart = control & RUN and not old & RUN
            released = (old & (DP_RESET | ADC_RESET)) and not control & (DP_RESET | ADC_RESET)
            if control & RUN and not control & (DP_RESET | ADC_RESET) and (restart or released):
                self.restart()
            if control & (DP_RESET | ADC_RESET) and not old & (DP_RESET | ADC_RESET):
                self.raw.gap(slack)
            if old & RUN and not control & RUN and not control & (DP_RESET | ADC_RESET):
                self.drain = (self.now, self.records[-1]["marker"] if self.records else None, self.link)
            if not control & RUN or control & (DP_RESET | ADC_RESET):
                self.state = "stopped"
                self.segment = None
                if control & (DP_RESET | ADC_RESET):
                    self.frame = None
            return None
        if address == 0x0002:
            self.sticky &= ~(data & (0xF | ADC_OVERRANGE))
            return None
        if address in (0x0003, 0x0004, 0x0005) or 0x1000 <= address <= 0x10FF:
            if running or self.bist_busy:
                return self.refuse()
            if address >= 0x1000 and self.reg["CONTROL"] & DP_RESET:
                return self.refuse()
            if address == 0x0003:
                if not 32 <= data <= 64:
                    return self.refuse()
                self.reg["TURN_LENGTH"] = data
            elif address == 0x0004:
                if not 1 <= data <= 128:
                    return self.refuse()
                self.reg["FIR_TAPS"] = data
            elif address == 0x0005:
                self.reg["FIR_PHASE"] = data & 3
            else:
                self.coef[address - 0x1000] = data
            return None
        if address == 0x0006:
            self.reg["NCO_INC"] = data
        elif address == 0x0007:
            self.reg["TRIG_CONFIG"] = data & 7
        elif address == 0x0008:
            self.reg["TRK_POST"] = data & 0x7FF
        elif address == 0x0009:
            self.reg["RAW_POST"] = data & 0x7FF
        elif address == 0x000A:
            self.reg["THRESHOLD"] = data & 0xFFFF
        elif address == 0x000B:
            self.reg["TUNE_RANGE"] = data & 0xFFFF
        elif address == 0x000D:
            self.reg["BIST_MASK"] = data & 0x1FF
        elif address == 0x000C:
            return self.command(data, slack)
        else:
            return self.refuse()
        return None

    def command(self, data, slack):
        running = self.reg["CONTROL"] & RUN
        refused = False
        if data & ARM_TRK and (self.dumping == "trk" or self.bist_busy):
            refused = True
        if data & ARM_RAW and (self.dumping == "raw" or self.bist_busy):
            refused = True
        if data & (DUMP_TRK | DUMP_RAW) and (self.dumping or self.bist_busy):
            refused = True
        if data & BIST_START:
            undumped = self.trk.undumped or self.raw.undumped
            if running or self.bist_busy or self.dumping or (undumped and not data & DISCARD):
                refused = True
            elif self.transform_running(slack) or self.draining(slack):
                refused = True
        if refused:
            return self.refuse()
        if data & DUMP_TRK and data & DUMP_RAW:
            raise ModelError("two dumps in one command")
        if data & ARM_TRK:
            self.trk.arm()
        if data & ARM_RAW:
            self.raw.arm(slack)
        if data & CMD_TRIGGER and self.reg["TRIG_CONFIG"] & 2:
            if self.trk.state == ARMED:
                self.trk.pending = True
            if self.raw.state == ARMED:
                self.raw.pending = (0, slack)
        if data & DUMP_TRK:
            if self.trk.state in (ARMED, TRIGGERED):
                self.trk.state = FROZEN
            if self.trk.state == FROZEN:
                self.trk.undumped = False
            entries = self.trk.entries[-self.trk.count:] if self.trk.count else []
            self.dumps.append(("trk", self.trk.count, entries[0] if entries else 0))
            self.dumping = "trk"
        if data & DUMP_RAW:
            if self.raw.state in (ARMED, TRIGGERED):
                self.raw.freeze(slack)
            if self.raw.state == FROZEN:
                self.raw.undumped = False
            self.dumps.append(("raw",) + self.raw.expectation())
            self.dumping = "raw"
        if data & BIST_START:
            self.bist_start()
        return None

    def bist_start(self):
        logs = march(self.reg["BIST_MASK"], self.faults)
        for macro, element, background, address, diff in logs:
            self.bist_packets.append(bist_log_packet(macro, element, background, address, diff))
        self.bist_fail_count = min(len(logs), 0xFFFF)
        self.bist_packets.append(bist_done_packet(self.bist_fail_count))
        self.bist_busy = True
        self.bist_done = False

        # clear what the March patterns overwrite
        mask = self.reg["BIST_MASK"]
        if mask & 0x001:
            self.coef = [None] * 256
        if mask & 0x078:
            self.trk = TurnBuffer()
        if mask & 0x180:
            self.raw = RawBuffer()

    def bist_end(self):
        if not self.bist_busy:
            raise ModelError("BIST wait without a BIST")
        self.bist_busy = False
        self.bist_done = True
        self.reg["BIST_FAILS"] = self.bist_fail_count
        if self.bist_fail_count:
            self.sticky |= 8


# one bench run: its operations, stimulus and expected results

OP = {
    "END": 0x00, "SEND": 0x01, "READ": 0x02, "NIBBLES": 0x03, "WAIT_SAMPLE": 0x04,
    "WAIT_RECORD": 0x05, "WAIT_READS": 0x06, "EXPECT_DUMP": 0x08,
    "WAIT_DUMPS": 0x09, "WAIT_TUNES": 0x0A, "WAIT_BIST": 0x0B, "FAULT": 0x0C,
    "CLEAR_FAULTS": 0x0D, "PIN_RESET": 0x0F, "CORE_CLOCK": 0x10, "TEST_MODE": 0x11, "NOTE": 0x13,
    "PAIRS": 0x14, "FOLLOW": 0x15, "HELD_RESET": 0x16, "HOLD_CORE": 0x17,
}
CORE_STOP, CORE_RUN, CORE_PULSE = 0, 1, 2
SAMPLE_NS = 21.2766
# The transform and peak search take about 5,000 core cycles after the
# frame's last record, and at least 1,800 samples.
TRANSFORM_SAMPLES = 2200
TRANSFORM_BUSY = 1800
# A turn record leaves the position stage about 45 core cycles (18 samples)
# after the datapath takes its marker. The drain ends at most 50 core cycles
# after run clears, well inside 24 samples.
DRAIN_RECORD = 18
DRAIN_SAMPLES = 24
NIBBLE_SAMPLES = 20.0 / SAMPLE_NS


class Run:
    def __init__(self, name, seed, adc_ps, marker_ps, dn_ps, length, hints=None):
        self.name = name
        self.hints = hints or {}
        self.dump_serial = 0
        self.dumps_waiting = []
        self.turn_length = 44
        self.records_on = False
        self.stimulus = Stimulus(seed)
        self.length = length
        self.ops = []
        self.actions = []
        self.cursor = 0.0
        self.exact = True
        self.dn_free = 0.0
        self.deframer = Deframer()
        self.faults = []
        self.timing = (adc_ps, marker_ps, dn_ps)
        self.plain_pins = False
        self.core_held = False
        self.held = []
        self.command_free = 0.0
        self.overrange_points = []
        self.core_reset = False
        self.following = False
        self.hold_from = None
        self.link_nibbles = 0

    def op(self, name, a=0, b=0, m=0, c=0, ref=None):
        entry = {"op": OP[name], "a": a, "b": b, "m": m, "c": c, "ref": ref}
        self.ops.append(entry)
        return entry

    def note(self, text):
        raw = text.encode()[:16].ljust(16, b" ")
        self.op("NOTE", b=int.from_bytes(raw[0:4], "big"), m=int.from_bytes(raw[4:8], "big"),
                c=int.from_bytes(raw[8:16], "big"))

    # time keeping

    def at(self, sample):
        if self.dn_free > sample - 2:
            raise ModelError(f"{self.name}: downstream still busy at sample {sample}")
        if self.exact is False and self.cursor > sample - 40:
            raise ModelError(f"{self.name}: sample {sample} may already have passed")
        self.op("WAIT_SAMPLE", b=sample)
        self.cursor = float(sample)
        self.exact = True
        self.dn_free = max(self.dn_free, self.cursor)
        self.end_group()

    def settle(self, margin=120):
        return int(max(self.cursor, self.dn_free)) + margin

    def finish(self, margin=120):
        self.length = self.settle(margin)
        self.stimulus.trim(self.length)

    def after_record(self, marker_sample):
        self.op("WAIT_RECORD", ref=("record", marker_sample))
        self.cursor = float(marker_sample)
        self.exact = "record"
        self.dn_free = max(self.dn_free, self.cursor)
        self.end_group()

    def loose_wait(self, name, samples, **fields):
        self.op(name, **fields)
        self.cursor = max(self.cursor, self.dn_free) + samples
        self.exact = False
        self.end_group()

    def wait_reads(self):
        self.loose_wait("WAIT_READS", 30)

    def expect_dump(self, follow=False):
        # follow: the bench takes the entries from the records it saw on the link
        entry = self.op("EXPECT_DUMP")
        entry["follow"] = follow
        self.dumps_waiting.append(self.hints.get(self.dump_serial, ("raw", 64)))
        self.dump_serial += 1

    def dump_samples(self):
        # Dump packets get the link time that turn records leave free.
        words = 0
        for kind, count in self.dumps_waiting:
            words += 4 + 12 * count * (2 if kind == "trk" else 1)
        share = 1.0
        if self.records_on:
            share = 1.0 - 19.0 / (1.25 * self.turn_length)
        cycles = 2.0 * words / share
        return cycles * 8.5106 / SAMPLE_NS * 1.25 + 40

    def wait_dumps(self):
        self.loose_wait("WAIT_DUMPS", self.dump_samples())
        self.dumps_waiting = []
        self.actions.append((self.cursor, "dumps_done", None, 0, None))

    def wait_tunes(self, count, after):
        # The report follows the frame's last record by the transform time,
        # which only the bench sees, so later reads must not depend on it.
        self.op("WAIT_TUNES", b=count)
        self.cursor = max(self.cursor, self.dn_free, after)
        self.exact = False
        self.end_group()

    def wait_bist(self, samples):
        self.loose_wait("WAIT_BIST", samples)
        self.actions.append((self.cursor, "bist_done", None, 0, None))

    def end_group(self):
        if self.deframer.state != "hunt" or self.deframer.saw_a:
            raise ModelError(f"{self.name}: nibble group ends inside a packet")

    # downstream traffic

    def queue_nibbles(self, nibbles, dropped=False, read_entry=None):
        start = max(self.cursor, self.dn_free) + 0.5
        results = []
        for index, nibble in enumerate(nibbles):
            result = self.deframer.push(nibble)
            if result:
                results.append((start + (index + 1) * NIBBLE_SAMPLES, result, self.link_nibbles + index + 1))
        self.dn_free = start + len(nibbles) * NIBBLE_SAMPLES
        self.link_nibbles += len(nibbles)
        for end, (kind, body), link in results:
            if self.exact is True:
                slack = 4
            elif self.exact == "record":
                slack = 70
            else:
                slack = 400
            eff = max(end - 1.0, self.command_free)
            if kind == "bad" or dropped:
                action = (eff, "dn_error", None, slack, None)
            else:
                command = body[0]
                address = body[1] << 8 | body[2]
                data = int.from_bytes(bytes(body[3:7]), "big")
                # nibbles sent so far, whose count bounds the time between packets
                extra = read_entry if read_entry is not None else {}
                extra["link"] = link
                action = (eff, "packet", (command, address, data), slack, extra)
            if self.core_reset:
                continue
            if self.core_held and action[1] == "packet":
                self.held.append(action)
            else:
                self.actions.append(action)

    def send(self, command, address, data, bad_crc=False, dropped=False, near=False, drain=False):
        nibbles = packet_nibbles(command, address, data, bad_crc)
        self.op("SEND", a=int(bad_crc), c=command << 48 | address << 32 | data)
        extra = None
        if near or drain:
            extra = {"near": near, "drain": drain}
        self.queue_nibbles(nibbles, dropped, extra)

    def write(self, name_or_address, data, near=False, drain=False):
        # near: a STATUS clear or CONTROL change that may meet an over-range
        # sample on purpose. drain: a CONTROL write that clears run soon after
        # a marker, whose record must still be made, sent and written.
        address = REG.get(name_or_address, name_or_address)
        if address == 0x0001:
            self.records_on = bool(data & RECORDS_ON)
        if address == 0x0003:
            self.turn_length = data
        self.send(0x01, address, data, near=near, drain=drain)

    def read(self, name_or_address, mask=0xFFFFFFFF, pair=False, follow=False, taken=False):
        # A pair read of STATUS takes neither bit 14 nor bit 2 from the model,
        # which cannot tell on which side of a close clear their sample falls.
        # The bench checks that the two bits are equal instead. A follow read
        # of BUFFER_COUNT takes the turn count from the records on the link. A
        # taken read of STATUS wants the raw buffer triggered exactly when bit
        # 14 is set.
        address = REG.get(name_or_address, name_or_address)
        if pair:
            mask &= ~(ADC_OVERRANGE | 4)
        if follow:
            mask &= ~0xFFFF
        if taken:
            mask &= ~(ADC_OVERRANGE | 0x3000)
        entry = self.op("READ", a=int(pair) | int(follow) << 1 | int(taken) << 2, m=mask,
                        c=0x02 << 48 | address << 32)
        self.send_read_nibbles(address, entry)

    def pairs(self):
        # the pair reads since the last check must show both values
        self.op("PAIRS")

    def send_read_nibbles(self, address, entry):
        self.queue_nibbles(packet_nibbles(0x02, address, 0), read_entry=entry)

    def nibbles(self, sequence):
        for offset in range(0, len(sequence), 16):
            part = sequence[offset:offset + 16]
            value = 0
            for nibble in part:
                value = value << 4 | nibble
            self.op("NIBBLES", a=len(part), c=value << (4 * (16 - len(part))))
        self.queue_nibbles(sequence)

    def fault(self, slot, scope, address, address_mask, bit, value):
        self.op("FAULT", a=slot, b=address | address_mask << 16, m=bit | value << 8 | scope << 16)
        self.actions.append((self.cursor, "fault", (slot, scope, address, address_mask, bit, value), 0, None))

    def follow(self, on=True):
        # The bench collects the records that leave on the link from here on.
        self.op("FOLLOW", a=int(on))
        self.actions.append((self.cursor, "follow", on, 0, None))

    def held_reset(self, low_ns):
        # Pulse rst_n while core_clk is held. Packets sent until core_clk runs
        # again meet a core side still in reset and are lost.
        if not self.core_held:
            raise ModelError(f"{self.name}: held reset with core_clk running")
        self.op("HELD_RESET", a=low_ns)
        self.end_group()
        self.cursor = max(self.cursor, self.dn_free)
        self.actions.append((self.cursor, "pin_reset", None, 0, None))
        self.cursor += low_ns / SAMPLE_NS
        self.held = []
        self.core_reset = True
        self.deframer = Deframer()

    def hold_core(self, remaining):
        # Hold core_clk with the given number of nibbles still to send. The
        # packet that carries them and every later one wait for core_clk.
        if self.core_held:
            raise ModelError(f"{self.name}: core_clk held twice")
        when = self.dn_free - remaining * NIBBLE_SAMPLES
        self.op("HOLD_CORE", a=remaining)
        later = [action for action in self.actions if action[1] == "packet" and action[0] > when]
        if not later:
            raise ModelError(f"{self.name}: no packet left to hold")
        self.actions = [action for action in self.actions if action not in later]
        self.held = later
        self.actions.append((when, "core_stop", None, 0, None))
        self.core_held = True
        self.hold_from = when

    def pin_reset(self):
        self.op("PIN_RESET")
        self.cursor = max(self.cursor, self.dn_free) + 20
        self.exact = False
        self.end_group()
        self.actions.append((self.cursor, "pin_reset", None, 0, None))
        self.deframer = Deframer()

    def clear_faults(self):
        self.op("CLEAR_FAULTS")
        self.actions.append((self.cursor, "clear_faults", None, 0, None))

    def core_clock(self, mode):
        # While core_clk is held the capture FIFO fills and drops words.
        self.op("CORE_CLOCK", a=mode)
        if mode == CORE_STOP:
            self.actions.append((self.cursor, "core_stop", None, 0, None))
            self.core_held = True
        elif mode == CORE_RUN:
            # Commands that waited in the FIFO act once the clock is back, in
            # order and about four samples apart, so later packets queue behind.
            if self.exact is not True:
                raise ModelError(f"{self.name}: core_clk released at an unknown sample")
            for index, (eff, kind, payload, slack, extra) in enumerate(self.held):
                if self.hold_from is not None:
                    extra = extra if extra is not None else {}
                    extra["held"] = self.cursor - self.hold_from
                self.actions.append((self.cursor + 1 + 4 * index, kind, payload, 4 + 4 * index, extra))
            self.hold_from = None
            self.command_free = self.cursor + 1 + 4 * len(self.held)
            self.held = []
            self.core_held = False
            self.core_reset = False

    def test_mode(self, value):
        self.op("TEST_MODE", a=value)
        self.cursor = max(self.cursor, self.dn_free) + 10
        self.exact = False
        self.end_group()

    # model run

    def simulate(self):
        self.following = False
        words = self.stimulus.generate(self.length)
        self.words = words
        chip = Chip(words)
        chip.true_range = getattr(self, "true_range", None)
        chip.faults = []
        fault_slots = {}
        order = sorted(range(len(self.actions)), key=lambda i: (self.actions[i][0], i))
        pointer = 0
        marker_samples = [k for k in range(self.length) if words[k] >> 58 & 1]
        for k in range(self.length + 1):
            while pointer < len(order) and self.actions[order[pointer]][0] < k:
                eff, kind, payload, slack, extra = self.actions[order[pointer]]
                pointer += 1
                self.apply(chip, k, eff, kind, payload, slack, extra, fault_slots, marker_samples)
            if k < self.length:
                chip.sample(k)
        if pointer < len(order):
            raise ModelError(f"{self.name}: actions after the end of the stimulus")
        self.check_overrange(chip)
        self.chip = chip

    def apply(self, chip, k, eff, kind, payload, slack, extra, fault_slots, marker_samples):
        if kind == "dn_error":
            chip.reg["DN_ERRORS"] = min(chip.reg["DN_ERRORS"] + 1, 0xFFFF)
            return
        if kind == "fault":
            slot, scope, address, address_mask, bit, value = payload
            fault_slots[slot] = {"scope": scope, "addr": address, "addr_mask": address_mask,
                                 "bit": bit, "value": value}
            chip.faults = list(fault_slots.values())
            return
        if kind == "pin_reset":
            fresh = Chip(chip.words)
            for name in ("records", "tunes", "bist_packets", "dumps", "faults"):
                setattr(fresh, name, getattr(chip, name))
            fresh.true_range = chip.true_range
            self.check_overrange(chip)
            if chip.state != "stopped":
                self.mark_optional(chip, k, 0)
            chip.__dict__.update(fresh.__dict__)
            return
        if kind == "follow":
            self.following = payload
            return
        if kind == "dumps_done":
            chip.dumping = None
            return
        if kind == "bist_done":
            chip.bist_end()
            return
        if kind == "clear_faults":
            fault_slots.clear()
            chip.faults = []
            return
        if kind == "core_stop":
            if chip.state != "stopped":
                raise ModelError(f"{self.name}: core_clk held while the datapath runs")
            # A capture FIFO held in reset takes no words, so it cannot overflow.
            if not chip.reg["CONTROL"] & (DP_RESET | ADC_RESET):
                chip.sticky |= 1
            return
        command, address, data = payload
        if command == 0x02:
            entry = extra
            entry["b"] = chip.read(address)
            if address == 0x0002 and entry["a"] & 1:
                if bool(entry["b"] & ADC_OVERRANGE) != bool(entry["b"] & 4):
                    raise ModelError(f"{self.name}: pair read at sample {k} sees bits 14 and 2 apart")
            elif address == 0x0002 and entry["m"] & ADC_OVERRANGE:
                self.overrange_points.append((eff, slack, "read"))
            return
        if command != 0x01:
            chip.refuse()
            return
        drain = bool(extra and extra.get("drain"))
        if address == 0x0001 and not drain:
            self.check_quiet(chip, k, slack, data, marker_samples)
            if chip.state != "stopped" and (chip.reg["CONTROL"] ^ data) & RECORDS_ON:
                self.mark_undecided(chip, k, slack)
        if address == 0x0002 and data & ADC_OVERRANGE and not (extra and extra.get("near")):
            self.overrange_points.append((eff, slack, "clear"))
        before_state = chip.state
        accepting = bool(chip.accepting())
        chip.now = k
        chip.held = extra.get("held", 0)
        chip.link = extra["link"]
        chip.write(address, data, slack)
        if before_state in ("run", "wait") and chip.state == "stopped":
            if drain:
                self.check_drain(chip, k, slack, marker_samples)
            else:
                self.mark_optional(chip, k, slack)
        if bool(chip.accepting()) != accepting and not (extra and extra.get("near")):
            self.overrange_points.append((eff, slack, "control"))

    def check_overrange(self, chip):
        # Over-range samples must keep clear of the reads and clears of bit 14
        # and of the CONTROL writes that start or stop taking samples, because
        # the model knows their times only to the slack and the crossing.
        every = [k for k, word in enumerate(self.words) if word >> 56 & 3]
        for eff, slack, kind in self.overrange_points:
            samples = every if kind == "control" else chip.overrange_taken
            guard = slack + 8
            index = bisect.bisect_left(samples, eff - guard)
            if index < len(samples) and samples[index] <= eff + guard:
                raise ModelError(f"{self.name}: over-range sample {samples[index]} near the {kind} "
                                 f"at sample {eff:.0f}")
        self.overrange_points = []

    def check_quiet(self, chip, k, slack, data, marker_samples):
        old = chip.reg["CONTROL"]
        starts = data & RUN and not data & (DP_RESET | ADC_RESET) and (
            not old & RUN or old & (DP_RESET | ADC_RESET))
        stops = old & RUN and not old & (DP_RESET | ADC_RESET) and (
            not data & RUN or data & (DP_RESET | ADC_RESET))
        if not (starts or stops):
            return
        guard = slack + 6
        for marker in marker_samples:
            if abs(marker - k) <= guard:
                raise ModelError(f"{self.name}: CONTROL change near marker {marker} (sample {k})")

    def check_drain(self, chip, k, slack, marker_samples):
        # The stop must fall clearly after the marker of the last record, which
        # the datapath then finishes, and clear of the next marker.
        marker = chip.records[-1]["marker"] if chip.records else None
        if marker is None or not marker + 2 < k - slack < marker + DRAIN_RECORD:
            raise ModelError(f"{self.name}: stop at sample {k} is not just after a record's marker")
        if any(k - slack - 6 <= other <= k + slack + 6 for other in marker_samples if other != marker):
            raise ModelError(f"{self.name}: stop at sample {k} near another marker")

    def mark_undecided(self, chip, k, slack):
        # A record is held back or let through where it meets the link, well
        # after its boundary, so records near a records_on change may go either way.
        for record in chip.records:
            if record["marker"] > k - 70 - slack:
                record["optional"] = True
                record["sent"] = True
        chip.records_window = k + slack

    def mark_optional(self, chip, k, slack):
        # A record whose boundary came shortly before a stop or reset may be
        # cut off in flight, so the bench takes it or leaves it.
        for record in chip.records:
            if record["marker"] > k - 70 - slack:
                record["optional"] = True
                if self.following:
                    continue
                if chip.trk.state in (ARMED, TRIGGERED) and record["index"] in chip.trk.entries:
                    raise ModelError(f"{self.name}: armed turn buffer across a stop")

    # case files

    def resolve(self):
        by_marker = {r["marker"]: r for r in self.chip.records}
        for entry in self.ops:
            if entry["ref"] and entry["ref"][0] == "record":
                record = by_marker.get(entry["ref"][1])
                if record is None or record["optional"] or not record["sent"]:
                    raise ModelError(f"{self.name}: no sure record at marker {entry['ref'][1]}")
                entry["b"] = record["index"]
        dumps = iter(self.chip.dumps)
        for entry in self.ops:
            if entry["op"] == OP["EXPECT_DUMP"]:
                dump = next(dumps)
                if dump[0] == "trk":
                    if dump[1] and dump[2] + dump[1] > len(self.chip.records):
                        raise ModelError(f"{self.name}: dump past the last record")
                    entry["a"], entry["b"], entry["c"] = int(entry["follow"]) << 1, dump[1], dump[2]
                else:
                    entry["a"] = 1 | dump[5] << 8
                    entry["b"] = dump[1] | dump[2] << 16
                    entry["m"] = dump[6] + 1
                    entry["c"] = max(0, dump[3]) | dump[4] << 32

    def write_cases(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        header = ("// generated by model/bpm_model.py, do not edit\n"
                  "// regenerate with: python3 model/bpm_model.py --write tests/cases\n")

        def dump_file(filename, width_bits, rows):
            digits = (width_bits + 3) // 4
            with open(os.path.join(path, filename), "w") as handle:
                handle.write(header)
                handle.write(f"{len(rows):0{digits}x}\n")
                for row in rows:
                    handle.write(f"{row & ((1 << width_bits) - 1):0{digits}x}\n")

        ops = []
        for entry in self.ops:
            ops.append(entry["op"] << 152 | (entry["a"] & 0xFFFFFF) << 128 | (entry["b"] & 0xFFFFFFFF) << 96
                       | (entry["m"] & 0xFFFFFFFF) << 64 | (entry["c"] & (2 ** 64 - 1)))
        ops.append(0)
        dump_file("ops.hex", 160, ops)

        blocks = []
        for start, noise, values in self.stimulus.blocks:
            row = start << 136 | noise << 128
            for index, value in enumerate(values):
                row |= (value & 0xFFFF) << (112 - 16 * index)
            blocks.append(row)
        dump_file("blocks.hex", 160, blocks)
        dump_file("events.hex", 32, [k << 8 | f for k, f in sorted(self.stimulus.events.items())])

        records = []
        for record in self.chip.records:
            flags = int(record["optional"]) | int(record["sent"]) << 1
            records.append(flags << 184 | record["marker"] << 128 | record["record"])
        dump_file("records.hex", 192, records)
        dump_file("tunes.hex", 44, [checked << 40 | packet_field(packet) >> 96 for checked, packet in self.chip.tunes])
        dump_file("bist.hex", 136, [packet_field(packet) for packet in self.chip.bist_packets])
        # running hash of the stimulus, so that the bench's source can prove
        # it drives the same sample sets
        checks = []
        running = 0
        for k, word in enumerate(self.words):
            running = (running * 31 + word) & (2 ** 64 - 1)
            if k % 128 == 127 or k == self.length - 1:
                checks.append(k << 64 | running)
        dump_file("check.hex", 96, checks)
        tunes = getattr(self, "true_tunes", (0, 0))
        dump_file("setup.hex", 32, [self.stimulus.seed, self.length, round(tunes[0] * 65536),
                                    round(tunes[1] * 65536)] + list(self.timing) + [int(self.plain_pins)])


# signal helpers for the scenarios

def beam_values(position_x, position_y, level, phases):
    gains = [1 + position_x + position_y, 1 - position_x + position_y,
             1 - position_x - position_y, 1 + position_x - position_y]
    values = []
    for channel in range(4):
        amplitude = level * gains[channel]
        values.append(round(amplitude * math.cos(phases[channel])))
        values.append(round(-amplitude * math.sin(phases[channel])))
    return values


PHASES = [0.3, 1.9, -2.4, 4.0]


def fir_coefficients(turn_length, taps, rng, gain=0.9):
    span = max(1, turn_length // 4)
    main = min(32767 - 300, round(32768 * gain / span))
    values = []
    for tap in range(taps):
        if tap < span:
            values.append(main + rng.randint(-300, 300))
        else:
            values.append(rng.randint(-400, 400))
    return values


def load_coefficients(run, phase, values):
    for pair in range(0, len(values), 2):
        low = values[pair] & 0xFFFF
        high = (values[pair + 1] & 0xFFFF) if pair + 1 < len(values) else 0
        run.write(0x1000 + 64 * phase + pair // 2, high << 16 | low)


def configure(run, turn_length, taps, phases_used, rng, fir_phase=0, nco=0x40000000, gain=0.9):
    run.write("TURN_LENGTH", turn_length)
    run.write("FIR_TAPS", taps)
    run.write("FIR_PHASE", fir_phase)
    run.write("NCO_INC", nco)
    tables = {}
    for phase in phases_used:
        tables[phase] = fir_coefficients(turn_length, taps, rng, gain)
        load_coefficients(run, phase, tables[phase])
    return tables


def steady_beam(run, start, turns, turn_length, noise, level=3000, wobble=0.05, seed=0):
    rng = random.Random(seed)
    for turn in range(turns):
        position_x = 0.1 + wobble * math.sin(0.7 * turn + seed)
        position_y = -0.05 + wobble * math.cos(0.45 * turn + seed)
        level_turn = level * (1 + 0.1 * rng.uniform(-1, 1))
        run.stimulus.block(start + turn * turn_length, noise, beam_values(position_x, position_y, level_turn, PHASES))


# runs

def next_turn(run, first, turn_length, margin=60):
    return (run.settle(margin) - first) // turn_length + 1


def run_workload(hints=None):
    rng = random.Random(11)
    run = Run("workload", 0x1234567, 4800, 10000, 9000, 0, hints)
    # The sign-off takes its power from this run, so the pins change once per
    # launch here. The other runs at 4.8 ns and 10.0 ns keep the complement
    # from 1.0 ns that proves the ADC setup cuts.
    run.plain_pins = True
    S, N = 44, 54
    run.note("configure")
    run.read("ID")
    configure(run, S, N, [0], rng)
    run.write("TRIG_CONFIG", 2)
    run.write("COMMAND", ARM_TRK | ARM_RAW)
    run.read("STATUS")
    run.wait_reads()
    first = run.settle() + 40
    run.at(first - 40)
    run.note("run")
    run.write("CONTROL", RUN | RECORDS_ON | TUNE_ON)
    # Records 512 on go to TRK2 and TRK3, and the second frame's transform runs
    # from turn 516 for about 50 turns. A dump freezes the buffer it sends, so
    # the raw buffer is armed again one turn ahead to keep its dump short, and
    # both commands land on known samples to keep its count's slack small.
    run.at(first + 548 * S + 10)
    run.note("arm raw again")
    run.write("COMMAND", ARM_RAW)
    run.at(first + 549 * S + 10)
    run.note("dump raw")
    run.write("COMMAND", DUMP_RAW)
    run.expect_dump()
    run.note("coef reads")
    for word in (0, 7, 13, 26):
        run.read(0x1000 + word)
    run.wait_dumps()
    run.wait_tunes(2, first + (5 + 511) * S + TRANSFORM_SAMPLES)

    # The turn buffer still runs, so only its passing 512 records is checked.
    run.read("TUNE_RESULT")
    run.read("BUFFER_COUNT", 0x600)
    run.read("STATUS", 0x3DFF)
    run.wait_reads()

    # beam and markers until the last read has left
    turns = (run.settle() - first) // S + 1
    run.stimulus.block(0, 40, [0] * 8)
    steady_beam(run, first, turns + 2, S, 60, seed=1)
    end = run.stimulus.markers(first, turns + 1, S)
    for turn, offset, flags in ((23, 7, 0x04), (31, 30, 0x20), (40, 12, 0x02), (57, 2, 0x18),
                                (301, 19, 0x08), (388, 41, 0x10), (530, 5, 0x06)):
        run.stimulus.event(first + turn * S + offset, flags)
    run.length = end + 60
    return run


def run_tune(hints=None):
    rng = random.Random(12)
    run = Run("tune", 0x2345678, 1000, 1000, 1000, 0, hints)
    S = 33
    N = tap_limit(S)
    run.note("configure")
    configure(run, S, N, [0, 1, 2, 3], rng, fir_phase=1)
    run.write("TUNE_RANGE", 0x7804)
    run.true_range = 0x7804
    run.wait_reads()
    first = run.settle() + 40
    run.at(first - 40)
    run.note("run")
    run.write("CONTROL", RUN | RECORDS_ON | TUNE_ON)
    turns = 864
    tune_x, tune_y = 0.2871, 0.3398
    run.true_tunes = (tune_x, tune_y)
    run.stimulus.block(0, 20, [0] * 8)
    for turn in range(turns + 2):
        position_x = 0.08 + 0.12 * math.cos(2 * math.pi * tune_x * turn + 0.4)
        position_y = -0.03 + 0.09 * math.cos(2 * math.pi * tune_y * turn + 1.1)
        run.stimulus.block(first + turn * S, 30, beam_values(position_x, position_y, 3200, PHASES))
    end = run.stimulus.markers(first, turns + 1, S)
    run.wait_tunes(1, first + (5 + 256) * S)
    run.note("edge range")
    run.write("TUNE_RANGE", 0x4E4A)
    run.read("TUNE_RESULT")
    run.wait_reads()

    # switching the estimator off drops the frame, on starts the next
    run.note("tune off and on")
    run.at(first + 340 * S + 3)
    run.write("CONTROL", RUN | RECORDS_ON)
    run.after_record(first + 350 * S)
    run.write("CONTROL", RUN | RECORDS_ON | TUNE_ON)
    run.wait_tunes(2, first + (351 + 256) * S)
    run.read("TUNE_RESULT")
    run.wait_reads()

    # BIST may not take the FFT macros from a running transform
    run.note("transform bist")
    last = first + 862 * S
    run.at(last + S + 3)
    run.write("CONTROL", 0)
    run.write("BIST_MASK", 0x006)
    run.write("COMMAND", BIST_START)
    run.read("STATUS")
    run.read("BIST_MASK")
    run.at(last + 800)
    run.write("STATUS", 2)
    run.write("BIST_MASK", 0x002)
    run.write("COMMAND", BIST_START)
    run.read("STATUS")
    run.wait_tunes(3, last + TRANSFORM_SAMPLES)
    run.read("TUNE_RESULT")
    run.read("STATUS")
    run.wait_reads()
    run.at(run.settle(100))
    run.note("later bist")
    run.write("STATUS", 0xF)
    run.write("BIST_MASK", 0x002)
    run.write("COMMAND", BIST_START)
    run.wait_bist(0)
    run.read("STATUS")
    run.read("BIST_FAILS")
    run.wait_reads()
    run.length = max(end + 40, run.settle())
    return run


def run_trigger(hints=None):
    rng = random.Random(13)
    run = Run("trigger", 0x3456789, 1000, 1000, 9000, 0, hints)
    S, N = 48, 8
    run.note("idle dumps")
    run.write("COMMAND", DUMP_TRK)
    run.expect_dump()
    run.wait_dumps()
    run.write("COMMAND", DUMP_RAW)
    run.expect_dump()
    run.wait_dumps()
    configure(run, S, N, [0], rng)
    run.write("TRK_POST", 4)
    run.write("RAW_POST", 20)
    run.write("TRIG_CONFIG", 1)
    run.write("COMMAND", ARM_TRK)
    run.read("STATUS")
    run.wait_reads()
    first = run.settle() + 40
    run.at(first - 40)
    run.note("pm trigger")
    run.write("CONTROL", RUN | RECORDS_ON)
    turns = 1300
    run.stimulus.block(0, 30, [0] * 8)
    steady_beam(run, first, turns + 2, S, 50, seed=3)
    run.stimulus.markers(first, turns + 1, S)

    # pm trigger two turns after the raw buffer is armed
    t = next_turn(run, first, S)
    run.at(first + t * S + 5)
    run.write("COMMAND", ARM_RAW)
    run.stimulus.event(first + (t + 2) * S + 17, 0x02)
    run.at(first + (t + 9) * S + 5)
    run.read("STATUS", 0x3DFF)
    run.read("BUFFER_COUNT", 0x7FF)
    run.write("COMMAND", DUMP_TRK)
    run.expect_dump()
    run.wait_dumps()
    run.write("COMMAND", DUMP_RAW)
    run.expect_dump()
    run.wait_dumps()

    # command trigger on both buffers; an arm during the dump is refused
    run.note("command trigger")
    run.write("TRIG_CONFIG", 2)
    run.write("TRK_POST", 3)
    run.write("RAW_POST", 7)
    run.write("STATUS", 2)
    t = next_turn(run, first, S)
    run.at(first + t * S + 5)
    run.write("COMMAND", ARM_TRK | ARM_RAW)
    run.after_record(first + (t + 4) * S)
    run.write("COMMAND", CMD_TRIGGER)
    run.at(first + (t + 10) * S + 5)
    run.read("STATUS", 0x3DFF)
    run.write("COMMAND", DUMP_TRK)
    run.expect_dump()
    run.write("COMMAND", ARM_TRK)
    run.read("STATUS", 0x3DFF)
    run.wait_dumps()
    run.write("COMMAND", DUMP_RAW)
    run.expect_dump()
    run.wait_dumps()

    # threshold trigger from one wide turn
    run.note("threshold")
    run.write("STATUS", 2)
    t = next_turn(run, first, S)
    run.at(first + t * S + 3)
    run.write("THRESHOLD", 9000)
    run.write("TRIG_CONFIG", 4)
    run.write("TRK_POST", 2)
    run.write("COMMAND", ARM_TRK | ARM_RAW)
    spike = t + 8
    run.stimulus.block(first + spike * S, 50, beam_values(0.55, 0.0, 3000, PHASES))
    run.stimulus.block(first + (spike + 1) * S, 50, beam_values(0.1, -0.05, 3000, PHASES))
    run.at(first + (spike + 6) * S + 5)
    run.read("STATUS", 0x3DFF)
    run.write("COMMAND", DUMP_TRK)
    run.expect_dump()
    run.wait_dumps()
    run.write("COMMAND", DUMP_RAW)
    run.expect_dump()
    run.wait_dumps()

    # turn dump while armed, then a raw history past 1024 sets
    run.note("full raw")
    run.write("TRIG_CONFIG", 1)
    run.write("RAW_POST", 5)
    t = next_turn(run, first, S)
    run.at(first + t * S + 5)
    run.write("COMMAND", ARM_TRK | ARM_RAW)
    run.after_record(first + (t + 6) * S)
    run.write("COMMAND", DUMP_TRK)
    run.expect_dump()
    run.wait_dumps()
    late = max(next_turn(run, first, S), t + 30)
    run.stimulus.event(first + late * S + 9, 0x02)
    run.at(first + (late + 3) * S + 5)
    run.read("STATUS", 0x3DFF)
    run.write("COMMAND", DUMP_RAW)
    run.expect_dump()
    run.write("COMMAND", DUMP_TRK)
    run.read("STATUS", 0x3DFF)
    run.wait_dumps()
    run.read("BUFFER_COUNT")
    run.read("STATUS", 0x3FFF)
    run.wait_reads()

    # leave a longer history in the turn buffer before the early triggers
    run.note("long history")
    run.write("STATUS", 2)
    run.write("TRIG_CONFIG", 1)
    run.write("TRK_POST", 8)
    t = next_turn(run, first, S)
    run.at(first + t * S + 5)
    run.write("COMMAND", ARM_TRK)
    run.stimulus.event(first + (t + 149) * S + 21, 0x02)
    run.at(first + (t + 160) * S + 5)
    run.read("STATUS", 0x3DFF)
    run.read("BUFFER_COUNT", 0x7FF)
    run.wait_reads()

    # trigger on the 100th sample set after the arm
    run.note("early raw trigger")
    run.write("RAW_POST", 8)
    t = next_turn(run, first, S)
    arm = first + t * S + 5
    run.at(arm)
    run.write("COMMAND", ARM_RAW)
    run.stimulus.event(arm + 116, 0x02)
    run.at(arm + 200)
    run.read("STATUS", 0x3DFF)
    run.write("COMMAND", DUMP_RAW)
    run.expect_dump()
    run.wait_dumps()

    # trigger on the 100th record after the arm
    run.note("early turn trigger")
    run.write("TRK_POST", 4)
    t = next_turn(run, first, S)
    run.at(first + t * S + 5)
    run.write("COMMAND", ARM_TRK)
    run.stimulus.event(first + (t + 99) * S + 17, 0x02)
    run.at(first + (t + 106) * S + 5)
    run.read("STATUS", 0x3DFF)
    run.read("BUFFER_COUNT", 0x7FF)
    run.write("COMMAND", DUMP_TRK)
    run.expect_dump()
    run.wait_dumps()
    run.read("BUFFER_COUNT", 0x7FF)
    run.wait_reads()
    run.finish()
    return run


def run_config(hints=None):
    rng = random.Random(14)
    run = Run("config", 0x456789A, 4800, 5000, 1000, 0, hints)
    run.note("reset values")
    for name in ["ID", "CONTROL", "STATUS", "TURN_LENGTH", "FIR_TAPS", "FIR_PHASE", "NCO_INC",
                 "TRIG_CONFIG", "TRK_POST", "RAW_POST", "THRESHOLD", "TUNE_RANGE", "BIST_MASK",
                 "TUNE_RESULT", "BUFFER_COUNT", "DN_ERRORS", "BIST_FAILS"]:
        run.read(name)
    run.read(0x0012)
    run.read(0x0FFF)
    run.read(0x2000)

    # send runs of up to 14 nibbles of 0xC in address, data and CRC
    run.note("runs of 0xC")
    run.write("TRK_POST", 0xCCCCCCCC)
    run.write(0x1078, 0xCCCCCCCC)
    run.write("NCO_INC", 0xCCCCCCCC)
    run.read("TRK_POST")
    run.read(0x1078)
    run.read("NCO_INC")
    for command, address in [(0x01, 0xCCCC), (0x21, 0xCCCC), (0xCC, 0xCCCC)]:
        run.send(command, address, 0xCCCCCCCC)
        run.read("STATUS", 0x0002)
        run.write("STATUS", 2)
    run.read("DN_ERRORS")
    run.wait_reads()

    # Hold core_clk so that accepted commands still wait in the FIFO when a
    # cut packet and the resynchronization pattern arrive behind them.
    run.note("resync on queue")
    run.at(run.settle(50))
    run.core_clock(CORE_STOP)
    run.write("THRESHOLD", 0x0C0C)
    run.write("TRK_POST", 0x01CC)
    run.write("TUNE_RANGE", 0x5C0C)
    run.write("NCO_INC", 0x12345678)
    run.read("ID")
    run.nibbles(packet_nibbles(0x01, REG["RAW_POST"], 0x0456)[:7] + [0xC] * 24)
    run.write("BIST_MASK", 0x0155)
    run.at(run.settle(4))
    run.core_clock(CORE_RUN)
    for name in ("THRESHOLD", "TRK_POST", "TUNE_RANGE", "NCO_INC", "BIST_MASK", "RAW_POST", "DN_ERRORS"):
        run.read(name)
    run.read("STATUS", 0x000F)
    run.write("STATUS", 1)
    run.read("STATUS")
    run.wait_reads()
    run.note("range checks")
    for name, value in [("TURN_LENGTH", 31), ("TURN_LENGTH", 65), ("FIR_TAPS", 0), ("FIR_TAPS", 129)]:
        run.write(name, value)
        run.read(name)
        run.read("STATUS")
        run.write("STATUS", 2)
    run.write("TURN_LENGTH", 64)
    run.write("FIR_TAPS", 128)
    run.write("FIR_PHASE", 3)
    run.read("TURN_LENGTH")
    run.read("FIR_TAPS")
    run.read("FIR_PHASE")
    run.write("ID", 5)
    run.read("STATUS")
    run.write("STATUS", 2)
    run.write(0x0020, 5)
    run.read("STATUS")
    run.write("STATUS", 2)
    run.send(0x03, REG["TRIG_CONFIG"], 7)
    run.read("TRIG_CONFIG")
    run.read("STATUS")
    run.write("STATUS", 2)
    run.read("STATUS")

    # refuse COEF reads and writes while dp_reset holds the FIR
    run.note("coef in dp_reset")
    run.write("CONTROL", DP_RESET)
    run.read(0x1078)
    run.read("STATUS", 0x001F)
    run.write("STATUS", 2)
    run.write(0x1078, 0x13572468)
    run.read("STATUS", 0x001F)
    run.write("STATUS", 2)
    run.read("CONTROL")

    # release it and reach COEF again
    run.write("CONTROL", 0)
    run.read("ID")
    run.read(0x1078)
    run.read("STATUS", 0x001F)
    run.note("tap limit")
    S = 32
    run.write("TURN_LENGTH", S)
    run.write("FIR_TAPS", tap_limit(S) + 1)
    run.write("CONTROL", RUN | RECORDS_ON)
    run.read("CONTROL")
    run.read("STATUS")
    run.write("STATUS", 2)
    N = 16
    configure(run, S, N, [0], rng)
    run.write("THRESHOLD", 0x1234)
    run.write("TRK_POST", 1024)
    run.write("RAW_POST", 1)
    run.write("TUNE_RANGE", 0x0530)
    run.write("BIST_MASK", 0x0AA)
    run.write("TRIG_CONFIG", 5)
    for name in ["TRK_POST", "RAW_POST", "TUNE_RANGE", "BIST_MASK", "TRIG_CONFIG", "NCO_INC"]:
        run.read(name)
    run.write("TRIG_CONFIG", 0)
    run.read(0x1003)
    run.wait_reads()
    first = run.settle() + 40
    run.at(first - 40)
    run.note("run")
    base = RUN | RECORDS_ON | TUNE_ON
    run.write("CONTROL", base)
    turns = 56 + 5 + 256 + 90
    run.stimulus.block(0, 25, [0] * 8)
    steady_beam(run, first, 44, S, 40, level=2500, seed=5)
    end = run.stimulus.markers(first, turns + 1, S)
    run.at(first + 8 * S + 3)
    run.note("refused writes")
    for name, value in [("TURN_LENGTH", 40), ("FIR_TAPS", 10), ("FIR_PHASE", 2), (0x1001, 0x7FFF7FFF)]:
        run.write(name, value)
        run.read(name)
        run.read("STATUS", 0x0017)
        run.write("STATUS", 2)
    run.write("CONTROL", base)
    run.read("STATUS", 0x0017)
    run.note("crc errors")
    run.send(0x01, REG["TRIG_CONFIG"], 3, bad_crc=True)
    run.send(0x01, REG["THRESHOLD"], 0x0FFF, bad_crc=True)
    run.read("DN_ERRORS")
    run.read("TRIG_CONFIG")
    run.read("THRESHOLD")
    run.note("partial packet")
    partial = packet_nibbles(0x01, REG["THRESHOLD"], 0x2222)[:9]
    run.nibbles(partial + [0] * 16)
    run.write("THRESHOLD", 0x3333)
    run.read("THRESHOLD")
    run.read("DN_ERRORS")
    run.note("cut follower")
    partial = packet_nibbles(0x01, REG["THRESHOLD"], 0x4444)[:12]
    run.nibbles(partial + [0] * 3)
    run.write("TRK_POST", 0x0099)
    run.nibbles([0] * 16)
    run.read("THRESHOLD")
    run.read("TRK_POST")
    run.read("DN_ERRORS")
    run.wait_reads()
    run.note("resync in packet")
    run.at(first + 30 * S + 3)
    run.write("RAW_POST", 0x0123)
    run.nibbles(packet_nibbles(0x01, REG["RAW_POST"], 0x0456)[:7] + [0xC] * 24)
    run.read("RAW_POST")
    run.read("DN_ERRORS")
    run.read(0x1005)
    run.write("STATUS", 0xF)
    run.read("STATUS", 0x001F)
    run.wait_reads()

    # two dead electrodes, then no beam at all
    run.note("dead channels")
    one = beam_values(0.0, 0.0, 2500, PHASES)
    dead = one[0:2] + [0] * 4 + one[6:8]
    for turn in range(44, 49):
        run.stimulus.block(first + turn * S, 0, dead)
    for turn in range(49, 54):
        run.stimulus.block(first + turn * S, 0, [0] * 8)

    # restart with a centred beam, whose spectrum is empty
    run.at(first + 54 * S + 3)
    run.write("CONTROL", RECORDS_ON)
    run.at(first + 56 * S + 3)
    run.write("CONTROL", base)
    centred = beam_values(0.0, 0.0, 2500, [PHASES[0]] * 4)
    run.stimulus.block(first + 54 * S, 0, centred)
    run.wait_tunes(1, first + (57 + 2 + 256) * S)
    run.read("TUNE_RESULT")
    run.read("STATUS", 0x001F)
    run.wait_reads()
    run.length = end + 60
    return run


def run_turns(hints=None):
    rng = random.Random(15)
    run = Run("turns", 0x56789AB, 1000, 10000, 5000, 0, hints)
    S = 32
    N = tap_limit(S)
    run.note("S 32")
    configure(run, S, N, [0], rng)
    run.wait_reads()
    first = run.settle() + 40
    run.at(first - 40)
    run.write("CONTROL", RUN | RECORDS_ON)
    run.stimulus.block(0, 25, [0] * 8)
    steady_beam(run, first, 60, S, 40, level=3300, seed=7)
    mark = run.stimulus.markers(first, 12, S)
    early = mark - S + 13
    run.stimulus.marker(early)
    mark = run.stimulus.markers(early + S, 9, S)
    mark = run.stimulus.markers(mark + S, 10, S)
    run.at(mark - S + 5)
    run.read("STATUS", 0x0017)
    run.write("STATUS", 4)
    run.write("CONTROL", RECORDS_ON)
    run.read("STATUS", 0x0017)
    run.wait_reads()
    run.note("S 64")
    S2 = 64
    N2 = tap_limit(S2)
    configure(run, S2, N2, [2], rng, fir_phase=2, nco=0x40DF4E64, gain=2.6)
    run.wait_reads()
    second = run.settle() + 40
    run.stimulus.block(mark + 20, 25, [0] * 8)
    run.at(second - 40)
    run.write("CONTROL", RUN | RECORDS_ON)
    steady_beam(run, second, 15, S2, 40, level=6800, seed=8)
    mark = run.stimulus.markers(second, 14, S2)
    run.at(mark - 30)
    run.read("STATUS", 0x0017)
    run.write("CONTROL", RECORDS_ON)
    run.wait_reads()
    run.note("S 61")
    S3 = 61
    N3 = tap_limit(S3)
    configure(run, S3, N3, [0, 1, 2, 3], rng, fir_phase=3, nco=0x41B77FDD)
    run.wait_reads()
    third = run.settle() + 40
    run.stimulus.block(mark + 20, 25, [0] * 8)
    run.at(third - 40)
    run.write("CONTROL", RUN | RECORDS_ON)
    steady_beam(run, third, 15, S3, 40, level=3000, seed=18)
    end = run.stimulus.markers(third, 14, S3)
    run.at(end - 30)
    run.read("STATUS", 0x0017)
    run.wait_reads()
    run.length = end + 40
    return run


# samples from a marker to the datapath reset's first nibble, one per try
RESET_TRIES = [-1] * 6 + [-2] * 3 + [0] * 3


def run_resets(hints=None):
    rng = random.Random(16)
    run = Run("resets", 0x6789ABC, 4800, 3000, 1000, 0, hints)
    S = 44
    N = 3 * S // 4
    run.note("configure")
    # The first record after a restart reaches back to CIC output 0, and a
    # heavy last tap there shows any sample left over from before the gap.
    table = fir_coefficients(S, N, rng)
    table[N - 1] = 12000
    run.write("TURN_LENGTH", S)
    run.write("FIR_TAPS", N)
    load_coefficients(run, 0, table)
    run.true_range = 0x7E02
    run.wait_reads()
    first = run.settle() + 40
    run.at(first - 40)
    base = RUN | RECORDS_ON | TUNE_ON
    run.write("CONTROL", base)

    # The tunes change at the late ADC reset, so a tune frame that kept its
    # records from before the gap would report the old ones.
    turns = 500
    late = 232
    old_tunes = (0.1836, 0.4219)
    run.true_tunes = (0.2871, 0.3398)
    run.stimulus.block(0, 25, [0] * 8)
    for turn in range(turns + 2):
        tune_x, tune_y = old_tunes if turn < late else run.true_tunes
        position_x = 0.08 + 0.12 * math.cos(2 * math.pi * tune_x * turn + 0.4)
        position_y = -0.03 + 0.09 * math.cos(2 * math.pi * tune_y * turn + 1.1)
        run.stimulus.block(first + turn * S, 30, beam_values(position_x, position_y, 3000, PHASES))
    end = run.stimulus.markers(first, turns + 1, S)

    # The release and the accesses after it wait in the command FIFO while
    # core_clk is held, so that they follow one another as closely as the
    # command decoder allows. The COEF read goes through the FIR.
    def release(turn):
        run.at(first + turn * S + 2)
        run.core_clock(CORE_STOP)
        run.write("CONTROL", base)
        run.read(0x1000 + N // 2)
        run.read("STATUS", 0x000F)
        run.at(run.settle(4))
        run.core_clock(CORE_RUN)
        run.read("CONTROL")

    # the raw buffer keeps writing across the ADC-domain reset
    run.note("adc reset")
    run.at(first + 7 * S + 2)
    run.write("COMMAND", ARM_RAW)
    run.at(first + 9 * S + 2)
    run.write("CONTROL", base | ADC_RESET)
    release(10)
    run.at(first + 14 * S + 2)
    run.write("COMMAND", DUMP_RAW)
    run.expect_dump()

    # the dump goes on through the datapath reset
    run.note("datapath reset")
    run.at(first + 25 * S + 2)
    run.write("CONTROL", base | DP_RESET)
    release(26)

    run.note("resync")
    run.at(first + 40 * S + 2)
    run.nibbles([0xC] * 24)
    run.read("STATUS", 0x001F)
    run.at(first + 50 * S + 2)
    run.read("DN_ERRORS")
    run.wait_reads()
    run.wait_dumps()

    # take the first record and tune report after an ADC reset in mid-frame
    run.note("adc reset late")
    run.at(first + late * S + 2)
    run.write("CONTROL", base | ADC_RESET)
    run.at(first + (late + 1) * S + 2)
    run.write("CONTROL", base)
    restart = first + (late + 2) * S
    run.after_record(restart + 3 * S)
    run.wait_tunes(1, restart + (3 + 256) * S + TRANSFORM_SAMPLES)
    run.read("TUNE_RESULT")
    run.wait_reads()

    run.note("chip reset")
    run.at(max(end, run.settle()) + 40)
    run.pin_reset()
    for name in ("ID", "CONTROL", "STATUS", "TURN_LENGTH", "FIR_TAPS", "DN_ERRORS", "BUFFER_COUNT"):
        run.read(name)
    run.wait_reads()

    # In test_mode rst_n resets both sides of the capture FIFO directly. A
    # read side left out of reset keeps its pointer and overflows the FIFO,
    # so the gaps below leave a different pointer each time.
    run.note("test mode resets")
    start = run.settle() + 40
    for gap in (0, 334, 332, 337):
        start += gap
        run.at(start)
        run.test_mode(1)
        run.pin_reset()
        run.test_mode(0)
        run.at(start + 120)
        run.read("STATUS", 0x001F)
        run.read("ID")
        run.wait_reads()

    # Hold core_clk across a chip reset. Until it runs the core side stays in
    # reset, and the FIFOs take no sample set and no packet.
    run.note("held reset")
    run.at(run.settle(60))
    run.core_clock(CORE_STOP)
    run.at(run.settle(2))
    run.held_reset(250)
    run.at(run.settle(10))
    run.write("TRIG_CONFIG", 5)
    run.write("THRESHOLD", 0x1234)
    run.at(run.settle(20))
    run.core_clock(CORE_RUN)
    run.read("STATUS")
    run.read("TRIG_CONFIG")
    run.read("THRESHOLD")
    run.wait_reads()

    # Every record sent on the link must be in the turn buffer, and every
    # sample set taken in the raw buffer, also the last ones before a
    # datapath reset. Each try lands the reset's last nibble 38 to 46 core
    # cycles after a marker, at a phase to dn_clk that moves 3.4 ns from one
    # try to the next. The sample set that ends up last before the reset
    # carries an over-range flag and a pin trigger, so that the raw buffer
    # triggers exactly when STATUS.adc_overrange says it was taken.
    run.note("records at reset")
    run.write("STATUS", 0xF)
    S2 = 64
    run.write("TURN_LENGTH", S2)
    run.write("FIR_TAPS", 4)
    load_coefficients(run, 0, fir_coefficients(S2, 4, rng))
    run.write("TRIG_CONFIG", 1)
    run.write("TRK_POST", 1024)
    run.write("RAW_POST", 1024)
    run.wait_reads()
    second = run.settle() + 40
    run.at(second - 40)
    run.write("CONTROL", RUN | RECORDS_ON)
    run.after_record(second + 2 * S2)
    run.follow()
    run.write("COMMAND", ARM_TRK | ARM_RAW)
    marker = second + 6 * S2
    for offset in RESET_TRIES:
        run.stimulus.event(marker + offset + 19, 0x06)
        run.at(marker + offset)
        run.write("CONTROL", RUN | RECORDS_ON | DP_RESET, near=True)
        run.read("BUFFER_COUNT", 0, follow=True)
        run.write("CONTROL", RUN | RECORDS_ON, near=True)
        run.read("STATUS", taken=True)
        run.write("STATUS", ADC_OVERRANGE, near=True)
        run.write("COMMAND", ARM_RAW)
        marker += 2 * S2
    run.at(marker - S2 + 80)
    run.write("CONTROL", 0)
    run.write("COMMAND", DUMP_TRK)
    run.expect_dump(follow=True)
    run.wait_dumps()
    run.follow(False)
    steady_beam(run, second, (marker - second) // S2 + 2, S2, 30, seed=3)
    run.stimulus.markers(second, (marker - second) // S2 + 1, S2)
    run.finish()
    return run


def bist_samples(mask, faults=()):
    # March C- takes 20 core cycles a word and 8 a macro, and each failing
    # read may stall it while the log drains.
    cycles = 100
    for macro in range(9):
        if mask >> macro & 1:
            cycles += 20 * MACRO_SHAPE[macro][0] + 8
    cycles += 12 * len(march(mask, list(faults)))
    return cycles * 8.5106 / SAMPLE_NS


# Each try clears run 6.4 samples after a marker and holds core_clk with the
# BIST start still on the link.
DRAIN_TRIES = 3
DRAIN_OFFSET = -10
DRAIN_HOLD_NIBBLES = 14


def run_bist(hints=None):
    rng = random.Random(17)
    run = Run("bist", 0x789ABCD, 1000, 1000, 9000, 0, hints)
    S, N = 64, 8
    run.note("frozen history")
    tables = configure(run, S, N, [0], rng, nco=0x41C37F11)
    run.write("TRIG_CONFIG", 2)
    run.write("TRK_POST", 3)
    run.write("RAW_POST", 16)
    run.write("COMMAND", ARM_TRK | ARM_RAW)
    run.wait_reads()
    first = run.settle() + 40
    run.at(first - 40)
    run.write("CONTROL", RUN | RECORDS_ON)
    run.stimulus.block(0, 25, [0] * 8)
    steady_beam(run, first, 20, S, 40, level=3000, seed=10)
    run.stimulus.markers(first, 12, S)
    run.after_record(first + 3 * S)
    run.write("COMMAND", CMD_TRIGGER)

    # refuse BIST start while running, then while a frozen history waits
    run.at(first + 9 * S + 20)
    run.write("COMMAND", BIST_START)
    run.read("STATUS", 0x0000FFFF)
    run.write("STATUS", 2)
    run.write("CONTROL", RECORDS_ON)
    run.write("COMMAND", BIST_START)
    run.read("STATUS", 0x0000FFFF)
    run.write("STATUS", 2)
    run.write("COMMAND", DUMP_TRK)
    run.expect_dump()
    run.wait_dumps()
    run.write("COMMAND", BIST_START)
    run.read("STATUS", 0x0000FFFF)

    # Test RAW0 alone with discard. The raw buffer returns to idle and dumps
    # nothing, while the turn buffer stays frozen and dumps its records again.
    run.note("discard raw only")
    run.write("STATUS", 0xF)
    run.write("BIST_MASK", 1 << 7)
    run.write("COMMAND", BIST_START | DISCARD)
    run.wait_bist(bist_samples(1 << 7))
    run.read("STATUS", 0x3FFF)
    run.read("BUFFER_COUNT")
    run.write("COMMAND", DUMP_RAW)
    run.expect_dump()
    run.wait_dumps()
    run.write("COMMAND", DUMP_TRK)
    run.expect_dump()
    run.wait_dumps()
    run.read("STATUS", 0x3FFF)

    # test every macro, so that the turn buffer goes idle too
    run.note("clean, discard")
    run.write("BIST_MASK", 0x1FF)
    run.write("STATUS", 0xF)
    run.write("COMMAND", BIST_START | DISCARD)
    run.write("COMMAND", ARM_TRK)
    run.wait_bist(bist_samples(0x1FF))
    run.read("STATUS", 0x3FFF)
    run.read("BUFFER_COUNT")
    run.read("BIST_FAILS")
    run.note("faults")
    faults = [(0, 1, 0x35, 0x1FF, 7, 1), (1, 2, 0x80, 0x1FF, 31, 0), (2, 3, 0x1F8, 0x1F8, 63, 1),
              (3, 3, 0x002, 0x1FF, 0, 0)]
    for fault in faults:
        run.fault(*fault)
    mask = 1 << 0 | 1 << 2 | 1 << 5 | 1 << 8
    run.write("BIST_MASK", mask)
    run.write("STATUS", 0xF)
    run.write("COMMAND", BIST_START)
    run.wait_bist(bist_samples(mask, [{"scope": scope, "addr": address, "addr_mask": address_mask, "bit": bit,
                                        "value": value} for _, scope, address, address_mask, bit, value in faults]))
    run.read("STATUS", 0x006F)
    run.read("BIST_FAILS")
    run.clear_faults()
    run.wait_reads()

    # BIST start stays refused while the datapath drains after run clears,
    # with the last record still in flight towards the armed turn buffer.
    # Holding core_clk lets the start follow the clear by a few core cycles.
    run.note("drain")
    run.write("STATUS", 0xF)
    load_coefficients(run, 0, tables[0])
    run.write("TRK_POST", 1024)
    run.write("BIST_MASK", 0x079)
    run.wait_reads()
    second = run.settle() + 60
    run.at(second - 60)
    run.write("COMMAND", ARM_TRK)
    run.write("CONTROL", RUN | RECORDS_ON)
    marker = second + 2 * S
    for _ in range(DRAIN_TRIES):
        run.at(marker + DRAIN_OFFSET)
        run.write("CONTROL", RECORDS_ON, drain=True)
        run.write("COMMAND", BIST_START)
        run.hold_core(DRAIN_HOLD_NIBBLES)
        run.read("STATUS")
        run.read(0x1000)
        run.read("BUFFER_COUNT")
        run.write("STATUS", 0xF)
        run.at(run.settle(4))
        run.core_clock(CORE_RUN)
        run.at(marker + 2 * S + 20)
        run.write("CONTROL", RUN | RECORDS_ON)
        marker += 4 * S

    # Dump the records, then start BIST long after the drain. The empty mask
    # keeps the run short.
    run.at(marker - S + 20)
    run.write("CONTROL", RECORDS_ON)
    run.write("COMMAND", DUMP_TRK)
    run.expect_dump()
    run.wait_dumps()
    run.at(run.settle(60))
    run.write("BIST_MASK", 0x000)
    run.write("COMMAND", BIST_START)
    run.wait_bist(bist_samples(0x000))
    run.read("STATUS")
    run.read("BIST_FAILS")
    run.wait_reads()
    steady_beam(run, second, (marker - second) // S + 1, S, 40, level=3000, seed=11)
    run.stimulus.markers(second, (marker - second) // S, S)
    run.finish(200)
    return run


def run_history(hints=None):
    rng = random.Random(18)
    run = Run("history", 0x89ABCDE, 4800, 10000, 5000, 0, hints)
    S = 32
    N = tap_limit(S)
    run.note("configure")
    table = fir_coefficients(S, N, rng)
    # A heavy last tap weighs the oldest CIC output of the first record, which
    # holds the previous run's partial sums unless the restart clears them.
    table[N - 1] = 12000
    run.write("TURN_LENGTH", S)
    run.write("FIR_TAPS", N)
    load_coefficients(run, 0, table)
    run.write("TRIG_CONFIG", 1)
    run.write("TRK_POST", 24)
    run.wait_reads()
    first = run.settle() + 40
    run.at(first - 40)
    run.note("turn flags")
    run.write("CONTROL", RUN | RECORDS_ON)
    run.stimulus.block(0, 25, [0] * 8)
    steady_beam(run, first, 80, S, 30, level=3000, seed=11)

    # flags in many turns in a row, so that each lands in every FIR token slot
    for turn in range(8, 32):
        run.stimulus.event(first + turn * S + 3 + (7 * turn) % 27, 0x02)
    for turn in range(10, 22):
        run.stimulus.event(first + turn * S + 11, 0x04 << (turn % 4))
    for turn in range(18, 30, 3):
        run.stimulus.event(first + turn * S + 29, 0x08 | 0x10)

    # Early markers in a full beam. At offsets of 2 mod 4 the restart word can
    # meet the second CIC stage still taking the last halfband output.
    run.note("early markers")
    mark = run.stimulus.markers(first, 20, S)
    for offset in (14, 18, 22, 26):
        early = mark - S + offset
        run.stimulus.marker(early)
        mark = run.stimulus.markers(early + S, 8, S)
    mark = run.stimulus.markers(mark, 4, S)
    run.at(mark - S + 5)
    run.read("STATUS", 0x0017)
    run.write("STATUS", 4)
    run.write("CONTROL", RECORDS_ON)
    run.read("STATUS", 0x0017)
    run.write("COMMAND", ARM_TRK)
    run.wait_reads()

    # Records stay off while the turn buffer fills past TRK0 and TRK1. The
    # restart keeps the beam, so its first records show what the CIC cleared.
    run.note("history")
    second = run.settle() + 40
    run.at(second - 40)
    run.write("CONTROL", RUN)
    trigger_turn = 560
    run.stimulus.event(second + trigger_turn * S + 9, 0x02)
    run.at(second + 200 * S + 5)
    run.note("coef reads")
    for word in (0, 9, 19):
        run.read(0x1000 + word)
    run.wait_reads()
    run.at(second + (trigger_turn + 30) * S + 5)
    run.read("STATUS", 0x3DFF)
    run.read("BUFFER_COUNT", 0x7FF)
    run.write("COMMAND", DUMP_TRK)
    run.expect_dump()
    run.wait_dumps()

    # records on again in mid-run
    run.note("records on")
    t = next_turn(run, second, S)
    run.at(second + t * S + 9)
    run.write("CONTROL", RUN | RECORDS_ON)
    run.after_record(second + (t + 6) * S)
    run.read("STATUS", 0x3DFF)
    run.wait_reads()
    end = run.stimulus.markers(second, t + 12, S)
    steady_beam(run, second, t + 14, S, 30, level=3000, seed=12)
    run.length = end + 40
    return run


def run_stall(hints=None):
    rng = random.Random(19)
    run = Run("stall", 0x9ABCDEF, 3000, 2000, 8000, 0, hints)
    S, N = 40, 20
    run.note("configure")
    configure(run, S, N, [0], rng)
    run.write("THRESHOLD", 0x1111)
    run.wait_reads()
    first = run.settle() + 40
    run.at(first - 40)
    run.write("CONTROL", RUN | RECORDS_ON)
    run.stimulus.block(0, 25, [0] * 8)
    steady_beam(run, first, 80, S, 30, level=2800, seed=13)
    mark = run.stimulus.markers(first, 16, S)
    run.at(mark - S + 5)
    run.write("CONTROL", RECORDS_ON)
    run.read("STATUS", 0x001F)
    run.read("DN_ERRORS")
    run.wait_reads()

    # Eight packets fill the command FIFO while core_clk is held and the
    # ninth is dropped. One core_clk edge between the drop and the bad CRC
    # makes both reach the error counter in the same cycle.
    run.note("core clock held")
    run.at(run.settle(50))
    run.core_clock(CORE_STOP)
    for name in ("ID", "CONTROL", "TURN_LENGTH", "FIR_TAPS", "NCO_INC", "TRK_POST", "THRESHOLD", "TUNE_RANGE"):
        run.read(name)
    run.send(0x01, REG["THRESHOLD"], 0x2222, dropped=True)
    run.at(run.settle(4))
    run.core_clock(CORE_PULSE)
    run.send(0x01, REG["THRESHOLD"], 0x3333, bad_crc=True)
    run.at(run.settle(4))
    run.core_clock(CORE_RUN)
    run.wait_reads()
    run.read("DN_ERRORS")
    run.read("THRESHOLD")
    run.read("STATUS", 0x001F)
    run.write("STATUS", 1)
    run.read("STATUS", 0x001F)
    run.wait_reads()

    # the datapath starts again from a drained FIFO
    run.note("restart")
    second = run.settle() + 40
    run.at(second - 40)
    run.write("CONTROL", RUN | RECORDS_ON)
    end = run.stimulus.markers(second, 14, S)
    run.at(end - S + 5)
    run.read("STATUS", 0x001F)
    run.read("DN_ERRORS")
    run.wait_reads()
    run.length = end + 40
    return run


def run_overrange(hints=None):
    rng = random.Random(20)
    run = Run("overrange", 0xABCDEF1, 3000, 6000, 4000, 0, hints)
    S, N = 44, 54
    run.note("reset values")
    run.read("ID")
    run.read("STATUS")
    configure(run, S, N, [0], rng)
    run.wait_reads()
    first = run.settle() + 40
    run.at(first - 40)
    base = RUN | RECORDS_ON
    run.write("CONTROL", base)
    run.stimulus.block(0, 25, [0] * 8)

    # one over-range half at a time, both buses and both edges
    run.note("traffic")
    t = 8
    for flags in (0x04, 0x20, 0x08, 0x10):
        run.at(first + t * S + 5)
        run.read("STATUS", 0x4000)
        run.stimulus.event(first + (t + 1) * S + 17, flags)
        run.at(first + (t + 2) * S + 5)
        run.read("STATUS", 0x4000)
        if flags == 0x04:
            # kept over turns and by a write of bits 3:0; a refused write
            # sets bit 1, which the clear of bit 14 leaves
            run.at(first + (t + 9) * S + 5)
            run.read("STATUS", 0x400F)
            run.write("STATUS", 0xF)
            run.write("TURN_LENGTH", 40)
            run.read("STATUS", 0x400F)
            run.at(first + (t + 11) * S + 5)
            run.write("STATUS", ADC_OVERRANGE)
            run.read("STATUS", 0x400F)
            run.write("STATUS", 2)
            run.read("STATUS", 0x400F)
            t += 13
        else:
            run.write("STATUS", ADC_OVERRANGE)
            run.read("STATUS", 0x400F)
            t += 4

    # Flag every sample while the datapath is stopped, then while each reset
    # holds it with run at 1. None of these words is taken.
    run.note("not taken")
    for control in (RECORDS_ON, base | DP_RESET, base | ADC_RESET):
        run.at(first + t * S + 2)
        run.write("CONTROL", control)
        for sample in range(first + t * S + 40, first + (t + 2) * S + 30):
            run.stimulus.event(sample, 0x3C)
        run.at(first + (t + 3) * S + 5)
        run.read("STATUS", 0x4000)
        t += 4

    # taken again after the release, then kept by each reset alone
    run.note("resets leave it")
    run.at(first + t * S + 2)
    run.write("CONTROL", base)
    run.stimulus.event(first + (t + 2) * S + 30, 0x04)
    run.at(first + (t + 3) * S + 5)
    run.read("STATUS", 0x4000)
    t += 4
    for control in (base | DP_RESET, base | ADC_RESET):
        run.at(first + t * S + 2)
        run.write("CONTROL", control)
        run.at(first + (t + 1) * S + 2)
        run.write("CONTROL", base)
        run.read("STATUS", 0x4000)
        t += 3
    run.at(first + t * S + 2)
    run.write("CONTROL", RECORDS_ON)
    run.read("STATUS", 0x4000)
    run.wait_reads()
    steady_beam(run, first, t + 2, S, 40, level=3000, seed=20)
    mark = run.stimulus.markers(first, t + 1, S)

    # Every marker comes 48 samples after the last, so at S = 64 each one
    # after the first is early. Its sample set raises the marker error and
    # the over-range flag together, so bits 2 and 14 are set in one cycle,
    # and one write clears both. Each trial starts the write 1.28 ns earlier
    # against the flagged set (48 samples are 51 dn_clk periods and 1.28 ns),
    # and from trial 17 on one sample earlier still, so that the clear walks
    # from three cycles after the take of the flagged set to two before it.
    # The bench sees no cycle. It checks that both bits agree after every
    # trial and that both values come up. A probe of the 1.1 RTL showed the
    # clear in the take cycle itself in trials 21 to 28.
    run.note("clear meets set")
    run.write("TURN_LENGTH", 64)
    run.wait_reads()
    start = max(run.settle(), mark + 20)
    run.at(start)
    run.write("CONTROL", RUN)
    run.stimulus.block(start, 25, [0] * 8)
    mark = start + 40
    trials = 32
    for trial in range(trials + 2):
        run.stimulus.event(mark + 48 * trial, 0x01 | (0 if trial == 0 else (0x04 if trial % 2 else 0x20)))
    for trial in range(1, trials + 1):
        lead = 18 if trial <= trials // 2 else 19
        run.at(mark + 48 * trial - lead)
        run.write("STATUS", ADC_OVERRANGE | 4, near=True)
        run.read("STATUS", pair=True)
    run.wait_reads()
    run.pairs()

    # the chip reset clears it, and the first access after it reads 0
    run.note("chip reset")
    flagged = run.settle(60)
    run.stimulus.event(flagged, 0x3C)
    run.at(flagged + 30)
    run.read("STATUS", 0x4000)
    run.wait_reads()
    run.pin_reset()
    run.read("STATUS")
    run.read("ID")
    run.read("CONTROL")
    run.wait_reads()
    run.finish()
    return run



# Samples from a marker to the trigger command's first nibble, one per try.
# The command's one-cycle pulse falls in the core cycle in which the turn
# record leaves the position stage in 5 of the 28 tries with core_clk at
# 8.5106 ns (all at -2) and in 5 with 8.0 ns (all at -3).
STALE_TRIES = [-2, -2, -3, -3] * 7


def run_stale(hints=None):
    rng = random.Random(21)
    run = Run("stale", 0xBCDEF12, 1000, 1000, 9000, 0, hints)
    S, N = 64, 4
    run.note("configure")
    configure(run, S, N, [0], rng)
    run.write("TRIG_CONFIG", 4)
    run.write("THRESHOLD", 0)
    run.wait_reads()
    first = run.settle() + 40
    turns = 8 * len(STALE_TRIES) + 4
    run.stimulus.block(0, 30, [0] * 8)
    steady_beam(run, first, turns + 2, S, 40, seed=5)
    run.stimulus.markers(first, turns + 1, S)
    # A trigger command with the command source off changes nothing. In some
    # tries it lands in the core cycle in which a turn record leaves the
    # position stage; that record was made while no buffer was armed, so the
    # arm that follows with run cleared must leave the raw buffer armed.
    run.note("stale record")
    for offset in STALE_TRIES:
        t = next_turn(run, first, S)
        run.at(first + t * S + 8)
        run.write("CONTROL", RUN | RECORDS_ON)
        marker = first + (t + 2) * S
        run.at(marker + offset)
        run.write("COMMAND", CMD_TRIGGER)
        run.write("CONTROL", RECORDS_ON)
        run.at(marker + offset + 160)
        run.write("COMMAND", ARM_RAW)
        run.read("STATUS", 0x3DFF)
        run.write("COMMAND", DUMP_RAW)
        run.expect_dump()
        run.wait_dumps()
    run.finish()
    return run


RUNS = [run_workload, run_tune, run_trigger, run_config, run_turns, run_resets, run_bist, run_history, run_stall, run_overrange, run_stale]


# self-checks of the arithmetic

def self_check():
    failures = 0

    def check(name, condition):
        nonlocal failures
        print(f"model check {name}: {'ok' if condition else 'FAILED'}")
        failures += 0 if condition else 1

    check("crc8 of 123456789", crc8(b"123456789") == 0xFB)
    rng = np.random.default_rng(3)
    data = rng.integers(-3000, 3000, size=(256, 2))
    points = [(int(a), int(b)) for a, b in data]
    fft_dif(points)
    ours = np.array([complex(*points[bitrev8(k)]) for k in range(256)])
    reference = np.fft.fft(data[:, 0] + 1j * data[:, 1]) / 256
    check("fft against numpy", np.max(np.abs(ours - reference)) < 4)
    check("cordic gain", abs(cordic_magnitude(10000, 0) - 8234) < 3)
    check("window tie", WINDOW[64] == 16384 and WINDOW[192] == 16384)
    samples = [round(4000 * math.cos(math.pi * n / 2 + 0.3)) for n in range(64)]
    cic = [Cic() for _ in range(2)]
    outputs = []
    for n, x in enumerate(samples):
        i, q = mix(x, (n * 0x40000000) & 0xFFFFFFFF)
        cic[0].integrate(i)
        cic[1].integrate(q)
        if n % 4 == 3:
            outputs.append((cic[0].comb(), cic[1].comb()))
    magnitude = math.hypot(*outputs[-1])
    check("mixer and cic gain", abs(magnitude - 8000) < 40)
    positions = [(round(8000 * math.cos(2 * math.pi * 0.3125 * n)), round(5000 * math.cos(2 * math.pi * 0.1875 * n)))
                 for n in range(256)]
    tune_x, tune_y = tune_frame(positions, 0x7E02)
    check("tune of exact bins", tune_x == 80 * 256 and tune_y == 48 * 256)
    words = upstream_words(read_packet(0x000E, 0x12345678))
    check("read response framing", len(words) == 7 and words[0] == 0x502 and words[-1] == 0x678)
    lengths = [len(record_packet(0)), len(read_packet(0, 0)), len(tune_packet(0, 0)),
               len(bist_log_packet(0, 0, 0, 0, 0)), len(bist_done_packet(0)), len(dump_header_packet(0, 0)),
               len(dump_data_packet(0, 0, 0, 0))]
    check("packet lengths", lengths == [17, 7, 5, 12, 3, 4, 12])
    return failures


def main():
    parser = argparse.ArgumentParser(description="Vidin-BPM reference model")
    parser.add_argument("--write", metavar="FOLDER", help="write the bench cases into FOLDER")
    parser.add_argument("--check", action="store_true", help="run the model's own checks")
    parser.add_argument("--only", nargs="*", help="runs to write")
    args = parser.parse_args()
    if args.check:
        sys.exit(1 if self_check() else 0)
    if not args.write:
        parser.error("nothing to do")
    for builder in RUNS:
        hints = None
        for _ in range(5):
            run = builder(hints)
            run.simulate()
            run.resolve()
            found = {index: (dump[0], dump[2] if dump[0] == "raw" else dump[1])
                     for index, dump in enumerate(run.chip.dumps)}
            if found == hints:
                break
            hints = found
        else:
            raise ModelError(f"{run.name}: dump plan does not settle")
        if args.only and run.name not in args.only:
            continue
        run.write_cases(args.write)
        chip = run.chip
        sent = sum(1 for r in chip.records if r["sent"])
        print(f"{run.name}: {run.length} samples, {len(run.ops)} operations, {len(chip.records)} records "
              f"({sent} sent), {len(chip.tunes)} tune reports, {len(chip.dumps)} dumps, "
              f"{len(chip.bist_packets)} BIST packets")


if __name__ == "__main__":
    main()

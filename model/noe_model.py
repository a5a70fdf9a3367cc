#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# noe_model.py : bit-exact and stall-exact frame model
# ------------------------------------------------------------------------------
import argparse
import sys
import time
from collections import namedtuple
from functools import lru_cache

import numpy as np

# ------------------------------------------------------------------------------
# Sizes and limits
# ------------------------------------------------------------------------------
LANES          = 4
LANE_WORDS     = 1024
STEPS          = 1024
PASSES         = 28
FRAME_ROWS     = 128
ROW_WORDS      = 32
IMAGE_SIZE     = 64
IMAGE_BEATS    = 512
KERNEL_BEATS   = 1024
BEAT_FIELDS    = 16
DEPTH          = 10
DEPTH_LIMIT    = 11
CLASS_LIMITS   = (11580, 23160)
ROUNDING_MODES = ("half_up", "half_even")

# Offsets from cycle S of a pass without stalls
READ_OFFSET    = 1
RESULT_OFFSET  = 9
WRITE_OFFSET   = 11


class ModelError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise ModelError(message)


# ------------------------------------------------------------------------------
# Bit helpers
# ------------------------------------------------------------------------------
def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def insert(p, k, b):
    return ((p >> k) << (k + 1)) | (b << k) | (p & ((1 << k) - 1))


def bitrev7(value):
    value = np.asarray(value)
    result = np.zeros_like(value)
    for i in range(7):
        result = result | (((value >> i) & 1) << (6 - i))
    return result


# ------------------------------------------------------------------------------
# Layouts: word (r, w) -> (lane, address)
# ------------------------------------------------------------------------------
def loaded_layout(r, w):
    return w & 3, (r << 3) | (w >> 2)


def row_layout(r, w):
    address = ((r >> 2) << 5) | (bits(w, 1, 1) << 4) | (((w ^ r) & 1) << 3) | (w >> 2)
    return r & 3, address


def return_layout(r, w):
    return w & 3, ((r >> 1) << 4) | (((r ^ w) & 1) << 3) | (w >> 2)


LAYOUTS = {
    "loaded": loaded_layout,
    "row":    row_layout,
    "return": return_layout,
}

LAYOUT_TITLES = {
    "loaded": "loaded column layout",
    "row":    "row layout",
    "return": "return column layout",
}


@lru_cache(maxsize=None)
def layout_tags(name):
    r, w = np.meshgrid(np.arange(FRAME_ROWS), np.arange(ROW_WORDS), indexing="ij")
    lane, address = LAYOUTS[name](r, w)
    row_tag = np.full((LANES, LANE_WORDS), -1, dtype=np.int64)
    word_tag = np.full((LANES, LANE_WORDS), -1, dtype=np.int64)
    row_tag[lane, address] = r
    word_tag[lane, address] = w
    require((row_tag >= 0).all(), f"{name} layout is not a bijection")
    row_tag.setflags(write=False)
    word_tag.setflags(write=False)
    return row_tag, word_tag


def layout_before(number):
    if number <= 7:
        return "loaded"
    if number <= 21:
        return "row"
    return "return"


def layout_after(number):
    return layout_before(number + 1) if number < PASSES else "return"


# ------------------------------------------------------------------------------
# Pass table
# ------------------------------------------------------------------------------
PassKind = namedtuple("PassKind", "number direction axis span corner kernel")

# Address bit holding w[t] in the row layout
ROW_POSITION = {4: 2, 3: 1, 2: 0, 1: 4, 0: 3}


def pass_kind(number):
    require(1 <= number <= PASSES, f"no pass {number}")
    if number <= 7:
        return PassKind(number, "forward", "row", 64 >> (number - 1), number == 7, False)
    if number <= 12:
        return PassKind(number, "forward", "column", 4 << (12 - number), False, False)
    if number <= 14:
        return PassKind(number, "forward", "word", 2 if number == 13 else 1, False, number == 14)
    if number <= 16:
        return PassKind(number, "inverse", "word", 1 if number == 15 else 2, False, False)
    if number <= 21:
        return PassKind(number, "inverse", "column", 4 << (number - 17), number == 21, False)
    return PassKind(number, "inverse", "row", 1 << (number - 22), False, False)


def pass_title(number):
    kind = pass_kind(number)
    direction = "fwd DIF" if kind.direction == "forward" else "inv DIT"
    axis = {"row": "r", "column": "c", "word": "c in word"}[kind.axis]
    title = f"{direction} along {axis}, span {kind.span}"
    if kind.kernel:
        title += ", kernel"
    if kind.corner:
        title += ", corner turn"
    return title


# ------------------------------------------------------------------------------
# Schedule: read order, destinations, write-back slots, bank map
# ------------------------------------------------------------------------------
class Schedule:
    def read_address(self, number, lane, n):
        p = n >> 1
        b = n & 1
        lane_high = (lane >> 1) & 1
        if number <= 6:
            span = 64 >> (number - 1)
            return insert(p, 3 + span.bit_length() - 1, b)
        if number == 7:
            return (bits(p, 8, 4) << 5) | ((bits(p, 0, 0) ^ lane_high) << 4) | (b << 3) | bits(p, 3, 1)
        # Passes 12 to 17 pair words w and w^1, and a3 = w0 ^ r0, so odd lanes flip a3
        # to read the even word first
        if 12 <= number <= 17:
            return insert(p, 3, b) ^ ((lane & 1) << 3)
        if number <= 11:
            return insert(p, ROW_POSITION[12 - number], b)
        if number <= 20:
            return insert(p, ROW_POSITION[number - 17], b)
        if number == 21:
            return ((bits(p, 8, 4) << 5) | ((bits(p, 1, 1) ^ lane_high) << 4)
                    | (bits(p, 0, 0) << 3) | (b << 2) | bits(p, 3, 2))
        span = 1 << (number - 22)
        return insert(p, 3 + span.bit_length() - 1, b) ^ ((lane & 1) << 3)

    def padding(self, number, address):
        if number != 1:
            return np.zeros_like(address, dtype=bool)
        return (bits(address, 9, 9) == 1) | (bits(address, 2, 2) == 1)

    def destination(self, number, lane, n):
        if number == 7:
            return lane ^ (n & 3)
        if number == 21:
            return lane ^ ((n >> 1) & 3)
        return np.full_like(n, lane)

    def sent_step(self, number, lane, n):
        # Odd lanes send B' first in pass 7
        if number == 7:
            return (n & ~1) | ((n & 1) ^ (lane & 1))
        return n

    def write_address(self, number, lane, n, row, word):
        return self.read_address(number, lane, n)

    def bank(self, address):
        return address & 3

    def describe_bank_map(self):
        return "bank = a[1:0], bank row = a[9:2]"


DEFAULT_SCHEDULE = Schedule()

PassPlan = namedtuple(
    "PassPlan",
    "kind read pad read_row read_word sent dest write conflicts stalls timeline")


# ------------------------------------------------------------------------------
# Schedule checks and tag propagation
# ------------------------------------------------------------------------------
def load_address(m):
    return ((m >> 2) << 3) | (m & 3)


def check_layout(row_tag, word_tag, name, where):
    expect_row, expect_word = layout_tags(name)
    wrong = (row_tag != expect_row) | (word_tag != expect_word)
    if wrong.any():
        lane, address = np.argwhere(wrong)[0]
        raise ModelError(
            f"{where}: slot lane {lane} a {address} holds word (r {row_tag[lane, address]}, "
            f"w {word_tag[lane, address]}), the {LAYOUT_TITLES[name]} puts "
            f"(r {expect_row[lane, address]}, w {expect_word[lane, address]}) there")


def check_load_addresses():
    beat = np.arange(IMAGE_BEATS)
    for half in range(2):
        lane = 2 * (beat & 1) + half
        m = beat >> 1
        lane_expect, address_expect = loaded_layout(beat >> 3, 2 * (beat & 7) + half)
        require((lane == lane_expect).all(), "load routes a word to the wrong lane")
        require((load_address(m) == address_expect).all(), "load address leaves the loaded layout")


def check_partners(kind, read_row, read_word):
    first_row, second_row = read_row[:, 0::2], read_row[:, 1::2]
    first_word, second_word = read_word[:, 0::2], read_word[:, 1::2]
    if kind.axis == "row":
        good = ((first_row ^ second_row) == kind.span) & (first_word == second_word)
    elif kind.axis == "column":
        good = ((first_word ^ second_word) == kind.span // 4) & (first_row == second_row)
    else:
        good = ((first_word ^ second_word) == 1) & (first_row == second_row)
    if not good.all():
        lane, pair = np.argwhere(~good)[0]
        raise ModelError(
            f"pass {kind.number}: lane {lane} pair {pair} reads (r {first_row[lane, pair]}, "
            f"w {first_word[lane, pair]}) and (r {second_row[lane, pair]}, w {second_word[lane, pair]})")


def check_permutation(values, what):
    for lane in range(values.shape[0]):
        require(np.array_equal(np.sort(values[lane]), np.arange(values.shape[1])),
                f"{what} in lane {lane} is not a bijection")


def count_conflicts(schedule, read, pad, write):
    read_bank = schedule.bank(read)
    write_bank = schedule.bank(write)
    conflicts = np.zeros((LANES, STEPS), dtype=bool)
    conflicts[:, DEPTH:] = ~pad[:, DEPTH:] & (read_bank[:, DEPTH:] == write_bank[:, :-DEPTH])
    return conflicts


def pass_timeline(schedule, read, pad, write, forced_stalls=()):
    """Cycle-by-cycle read, write and stall sequence of one pass."""
    read_bank = schedule.bank(read).tolist()
    write_bank = schedule.bank(write).tolist()
    pad = pad.tolist()
    forced = set(forced_stalls)

    # Stages 0..9 hold a step from its read to the switch register, stage 10 is the write register
    stages = [None] * (DEPTH + 1)
    stages[0] = 0
    read_cycle = [None] * STEPS
    result_cycle = [None] * STEPS
    write_cycle = [None] * STEPS
    stall_cycles = []
    active = []
    stall_before = False
    cycle = 0
    while any(stage is not None for stage in stages):
        reading = stages[0]
        writing = stages[DEPTH]

        flag = False
        if not stall_before and reading is not None and writing is not None:
            for lane in range(LANES):
                if not pad[lane][reading] and read_bank[lane][reading] == write_bank[lane][writing]:
                    flag = True
        stall = flag or cycle in forced

        if writing is not None:
            write_cycle[writing] = cycle
        result = stages[RESULT_OFFSET - READ_OFFSET]
        if result is not None and result_cycle[result] is None:
            result_cycle[result] = cycle
        if not stall and reading is not None:
            read_cycle[reading] = cycle
            for lane in range(LANES):
                clash = writing is not None and read_bank[lane][reading] == write_bank[lane][writing]
                require(pad[lane][reading] or not clash,
                        f"lane {lane} reads and writes bank {read_bank[lane][reading]} in one cycle")

        if stall:
            stall_cycles.append(cycle)
            stages[DEPTH] = None
        else:
            stages = [None] + stages[:DEPTH]
            if reading is not None and reading + 1 < STEPS:
                stages[0] = reading + 1
        active.append(not stall)
        stall_before = stall
        cycle += 1

    active_count = np.concatenate([[0], np.cumsum(active)])
    for n in range(STEPS):
        depth = active_count[write_cycle[n]] - active_count[read_cycle[n]]
        require(depth == DEPTH, f"step {n} written {depth} active cycles after its read")
    require(DEPTH <= DEPTH_LIMIT, "read-to-write-back depth over the limit")

    # Cycles are counted from S, the first cycle of pass_start
    return {
        "stall_cycles": [c + READ_OFFSET for c in stall_cycles],
        "read_cycle":   [c + READ_OFFSET for c in read_cycle],
        "result_cycle": [c + READ_OFFSET for c in result_cycle],
        "write_cycle":  [c + READ_OFFSET for c in write_cycle],
        "last_write":   max(write_cycle) + READ_OFFSET,
    }


def build_plan(schedule=DEFAULT_SCHEDULE):
    """Static schedule of a frame with all its checks: layouts, R2, R3, depth, stalls."""
    lanes = np.arange(LANES)[:, None]
    steps = np.arange(STEPS)
    row_tag, word_tag = (tag.copy() for tag in layout_tags("loaded"))
    check_load_addresses()

    plan = {}
    for number in range(1, PASSES + 1):
        kind = pass_kind(number)
        check_layout(row_tag, word_tag, layout_before(number), f"before pass {number}")

        # Read order
        read = np.stack([schedule.read_address(number, lane, steps) for lane in range(LANES)])
        check_permutation(read, f"pass {number} read order")
        pad = schedule.padding(number, read)
        read_row = row_tag[lanes, read]
        read_word = word_tag[lanes, read]
        check_partners(kind, read_row, read_word)

        # Switch
        sent = np.stack([schedule.sent_step(number, lane, steps) for lane in range(LANES)])
        check_permutation(sent, f"pass {number} send order")
        dest = np.stack([schedule.destination(number, lane, steps) for lane in range(LANES)])
        meets = np.sort(dest, axis=0) != np.arange(LANES)[:, None]
        if meets.any():
            n = int(np.argwhere(meets.any(axis=0))[0][0])
            raise ModelError(f"pass {number} step {n}: switch destinations {dest[:, n].tolist()} collide (R2)")
        incoming_row = np.empty_like(read_row)
        incoming_word = np.empty_like(read_word)
        incoming_row[dest, steps] = read_row[lanes, sent]
        incoming_word[dest, steps] = read_word[lanes, sent]

        # Write-back slots
        write = np.stack([schedule.write_address(number, lane, steps, incoming_row[lane], incoming_word[lane])
                          for lane in range(LANES)])
        check_permutation(write, f"pass {number} write-back")
        read_step = np.empty_like(read)
        write_step = np.empty_like(write)
        read_step[lanes, read] = steps
        write_step[lanes, write] = steps
        early = write_step < read_step
        if early.any():
            lane, address = np.argwhere(early)[0]
            raise ModelError(
                f"pass {number}: lane {lane} slot {address} written at step {write_step[lane, address]} "
                f"before its read at step {read_step[lane, address]} (R3)")
        row_tag[lanes, write] = incoming_row
        word_tag[lanes, write] = incoming_word

        # Stalls
        conflicts = count_conflicts(schedule, read, pad, write)
        timeline = pass_timeline(schedule, read, pad, write)
        stalls = len(timeline["stall_cycles"])
        require(stalls == int(conflicts.any(axis=0).sum()), f"pass {number}: stall count mismatch")

        plan[number] = PassPlan(kind, read, pad, read_row, read_word, sent, dest, write,
                                conflicts, stalls, timeline)

    check_layout(row_tag, word_tag, "return", "after pass 28")
    return plan


_PLANS = {}


def get_plan(schedule=DEFAULT_SCHEDULE):
    key = id(schedule)
    if key not in _PLANS:
        _PLANS[key] = (schedule, build_plan(schedule))
    return _PLANS[key][1]


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------
def twiddle_table():
    k = np.arange(64)
    angle = 2.0 * np.pi * k / 128.0
    real = 16384.0 * np.cos(angle) + 0.5
    imag = -16384.0 * np.sin(angle) + 0.5
    # A value close to a tie would depend on the last bit of cos or sin
    for value in (real, imag):
        fraction = value - np.floor(value)
        require((np.minimum(fraction, 1.0 - fraction) > 1e-6).all(), "twiddle value too close to a tie")
    return np.floor(real).astype(np.int64), np.floor(imag).astype(np.int64)


TWIDDLE_REAL, TWIDDLE_IMAG = twiddle_table()


def noe_round(value, shift, rounding):
    """Returns the rounded samples and the mask of exact halves."""
    value = np.asarray(value, dtype=np.int64)
    require(rounding in ROUNDING_MODES, f"unknown rounding {rounding}")
    require(0 <= shift <= 2, f"shift {shift} out of range")
    require(((value >= -(1 << 32)) & (value < (1 << 32))).all(), "full-width value exceeds 33 bits")
    low = 15 + shift
    half = 1 << (low - 1)
    remainder = value & ((1 << low) - 1)
    exact_half = remainder == half
    if rounding == "half_up":
        rounded = (value + half) >> low
    else:
        quotient = value >> low
        rounded = quotient + ((remainder > half) | (exact_half & ((quotient & 1) == 1)))
    if not ((rounded >= -32768) & (rounded <= 32767)).all():
        worst = int(rounded.flat[np.argmax(np.abs(rounded))])
        raise ModelError(f"rounding overflow: {worst} at shift {shift} (R10)")
    return rounded, exact_half


def forward_butterfly(a, b, twiddle_index):
    wr = TWIDDLE_REAL[twiddle_index]
    wi = TWIDDLE_IMAG[twiddle_index]
    s = a + b
    d = a - b
    top = s << 15
    bottom = np.empty_like(d)
    bottom[..., 0] = (d[..., 0] * wr - d[..., 1] * wi) << 1
    bottom[..., 1] = (d[..., 0] * wi + d[..., 1] * wr) << 1
    return top, bottom


def inverse_butterfly(a, b, twiddle_index):
    wr = TWIDDLE_REAL[twiddle_index]
    wi = TWIDDLE_IMAG[twiddle_index]
    t = np.empty_like(b)
    t[..., 0] = b[..., 0] * wr + b[..., 1] * wi
    t[..., 1] = b[..., 1] * wr - b[..., 0] * wi
    return ((a << 14) + t) << 1, ((a << 14) - t) << 1


def kernel_butterfly(a, b, kernel_top, kernel_bottom):
    s = a + b
    d = a - b
    return s * kernel_top[..., None], d * kernel_bottom[..., None]


def growth_class(peak):
    return np.where(peak <= CLASS_LIMITS[0], 0, np.where(peak <= CLASS_LIMITS[1], 1, 2))


def butterfly_outputs(kind, words, read_row, read_word, kernel_step):
    """Full-width outputs of every word read, in read order."""
    butterfly = forward_butterfly if kind.direction == "forward" else inverse_butterfly
    values = np.empty_like(words)

    if kind.axis == "word":
        if kind.span == 2:
            top_samples, bottom_samples = [0, 1], [2, 3]
            twiddle_index = np.array([0, 32])
        else:
            top_samples, bottom_samples = [0, 2], [1, 3]
            twiddle_index = np.array([0, 0])
        a = words[:, :, top_samples]
        b = words[:, :, bottom_samples]
        if kind.kernel:
            top, bottom = kernel_butterfly(a, b, kernel_step[:, :, top_samples], kernel_step[:, :, bottom_samples])
        else:
            top, bottom = butterfly(a, b, twiddle_index)
        values[:, :, top_samples] = top
        values[:, :, bottom_samples] = bottom
        return values

    first, second = words[:, 0::2], words[:, 1::2]
    if kind.axis == "row":
        first_top = (read_row[:, 0::2] & kind.span) == 0
        position = np.where(first_top, read_row[:, 0::2], read_row[:, 1::2])[:, :, None]
    else:
        stride = kind.span // 4
        first_top = (read_word[:, 0::2] & stride) == 0
        top_word = np.where(first_top, read_word[:, 0::2], read_word[:, 1::2])
        position = 4 * top_word[:, :, None] + np.arange(4)
    twiddle_index = (position % kind.span) * (64 // kind.span)
    twiddle_index = np.broadcast_to(twiddle_index, first.shape[:3])

    # The word read first is the bottom operand in some lanes (passes 12 and 17, odd rows)
    order = first_top[:, :, None, None]
    a = np.where(order, first, second)
    b = np.where(order, second, first)
    top, bottom = butterfly(a, b, twiddle_index)
    values[:, 0::2] = np.where(order, top, bottom)
    values[:, 1::2] = np.where(order, bottom, top)
    return values


# ------------------------------------------------------------------------------
# Passes and frame
# ------------------------------------------------------------------------------
def kernel_steps(kernel_beats):
    fields = as_beats(kernel_beats, KERNEL_BEATS).astype(np.int16).astype(np.int64)
    return fields.reshape(KERNEL_BEATS, LANES, 4).transpose(1, 0, 2)


def run_pass(memory, number, shift, rounding, kernel_step, schedule=DEFAULT_SCHEDULE, trace=False):
    """One pass on lane memory [lane, address, sample, re/im]; returns the new memory and pass data."""
    plan = get_plan(schedule)[number]
    lanes = np.arange(LANES)[:, None]
    steps = np.arange(STEPS)

    words = memory[lanes, plan.read]
    words[plan.pad] = 0
    values = butterfly_outputs(plan.kind, words, plan.read_row, plan.read_word, kernel_step)
    outputs, exact_half = noe_round(values, shift, rounding)

    sent = outputs[lanes, plan.sent]
    updated = memory.copy()
    updated[plan.dest, plan.write[plan.dest, steps]] = sent
    half_mask = np.zeros(memory.shape, dtype=bool)
    half_mask[plan.dest, plan.write[plan.dest, steps]] = exact_half[lanes, plan.sent]

    peak = np.abs(outputs).reshape(LANES, -1).max(axis=1)
    result = {
        "lane_classes": growth_class(peak).tolist(),
        "peak":         int(peak.max()),
        "halves":       int(exact_half.sum()),
        "half_mask":    half_mask,
    }
    if trace:
        # Write side indexed by the receiving lane
        write_data = np.empty_like(sent)
        write_data[plan.dest, steps] = sent
        result["trace"] = {
            "pass":          number,
            "shift":         shift,
            "read_address":  plan.read.copy(),
            "pad":           plan.pad.copy(),
            "read_data":     pack_words(words),
            "result_data":   pack_words(sent),
            "result_lane":   plan.dest.copy(),
            "write_address": plan.write.copy(),
            "write_data":    pack_words(write_data),
            "kernel_data":   (kernel_step & 0xFFFF).astype(np.uint16) if plan.kind.kernel else None,
            "growth":        result["lane_classes"],
            "offsets":       {"read": READ_OFFSET, "result": RESULT_OFFSET, "write": WRITE_OFFSET},
            "timeline":      plan.timeline,
        }
    return updated, result


def load_frame(beats, memory=None):
    beats = as_beats(beats, IMAGE_BEATS).astype(np.int16).astype(np.int64)
    if memory is None:
        memory = np.zeros((LANES, LANE_WORDS, 4, 2), dtype=np.int64)
    else:
        memory = np.array(memory, dtype=np.int64)
    beat = np.arange(IMAGE_BEATS)
    for half in range(2):
        lane = 2 * (beat & 1) + half
        word = beats[:, 8 * half:8 * half + 8].reshape(IMAGE_BEATS, 4, 2)
        memory[lane, load_address(beat >> 1)] = word
    return memory


def unload_frame(memory):
    beat = np.arange(IMAGE_BEATS)
    out = np.empty((IMAGE_BEATS, BEAT_FIELDS), dtype=np.int64)
    for half in range(2):
        lane, address = return_layout(beat >> 3, 2 * (beat & 7) + half)
        require((lane == 2 * (beat & 1) + half).all(), "unload lane mismatch")
        out[:, 8 * half:8 * half + 8] = memory[lane, address].reshape(IMAGE_BEATS, 8)
    return (out & 0xFFFF).astype(np.uint16)


def run_frame(beats, kernel_beats, kernel_exp, rounding="half_up", schedule=DEFAULT_SCHEDULE,
              stale=None, trace_passes=(), keep_memory=False):
    require(rounding in ROUNDING_MODES, f"unknown rounding {rounding}")
    require(-128 <= kernel_exp <= 127, "KERNEL_EXP outside 8 bits")
    plan = get_plan(schedule)
    kernel_step = kernel_steps(kernel_beats)
    memory = load_frame(beats, stale)

    shift = 1
    shifts = []
    classes = []
    lane_classes = []
    halves = []
    peaks = []
    traces = {}
    memories = []
    for number in range(1, PASSES + 1):
        if keep_memory:
            memories.append(memory.copy())
        memory, result = run_pass(memory, number, shift, rounding, kernel_step, schedule,
                                  trace=number in trace_passes)
        shifts.append(shift)
        lane_classes.append(result["lane_classes"])
        classes.append(max(result["lane_classes"]))
        halves.append(result["halves"])
        peaks.append(result["peak"])
        if "trace" in result:
            traces[number] = result["trace"]
        shift = classes[-1]
    if keep_memory:
        memories.append(memory.copy())

    exponent = sum(shifts) + kernel_exp - 14
    require(-128 <= exponent <= 127, f"exponent {exponent} outside m_axis_tuser")
    stalls = {number: plan[number].stalls for number in plan}
    frame = {
        "out_beats":    unload_frame(memory),
        "exponent":     exponent,
        "tuser":        exponent & 0xFF,
        "shifts":       shifts,
        "classes":      classes,
        "lane_classes": lane_classes,
        "stalls":       stalls,
        "total_stalls": sum(stalls.values()),
        "halves":       halves,
        "total_halves": sum(halves),
        "peaks":        peaks,
        "traces":       traces,
    }
    if keep_memory:
        frame["memory"] = memories
    return frame


def lane_trace(number, beats, kernel_beats, kernel_exp, rounding="half_up"):
    """Lane-level stimulus and response of one pass within a frame."""
    frame = run_frame(beats, kernel_beats, kernel_exp, rounding, trace_passes=(number,), keep_memory=True)
    trace = frame["traces"][number]
    trace["memory_before"] = pack_words(frame["memory"][number - 1])
    trace["memory_after"] = pack_words(frame["memory"][number])
    return trace


# ------------------------------------------------------------------------------
# Beats, words, images and hex files
# ------------------------------------------------------------------------------
def as_beats(beats, count):
    if isinstance(beats, np.ndarray) and beats.ndim == 2:
        array = beats
    else:
        values = [int(beat) for beat in beats]
        array = np.array([[(value >> (16 * f)) & 0xFFFF for f in range(BEAT_FIELDS)] for value in values])
    require(array.shape == (count, BEAT_FIELDS), f"expected {count} beats, got {array.shape[0]}")
    return (np.asarray(array, dtype=np.int64) & 0xFFFF).astype(np.uint16)


def beat_integers(beats):
    return [sum(int(field) << (16 * f) for f, field in enumerate(beat)) for beat in beats]


def pack_words(words):
    """Samples [..., 4, 2] to 16-bit fields [..., 8] (field 2j real, 2j+1 imaginary)."""
    shape = words.shape[:-2]
    return (np.asarray(words).reshape(shape + (8,)) & 0xFFFF).astype(np.uint16)


def word_hex(fields):
    return "".join(f"{int(field):04x}" for field in reversed(fields))


def image_to_beats(image):
    image = np.asarray(image)
    require(image.shape == (IMAGE_SIZE, IMAGE_SIZE), "image must be 64 x 64")
    fields = np.stack([image.real, image.imag], axis=-1).astype(np.int64)
    require(((fields >= -32768) & (fields <= 32767)).all(), "image samples must be 16-bit signed")
    return (fields.reshape(IMAGE_BEATS, BEAT_FIELDS) & 0xFFFF).astype(np.uint16)


def beats_to_image(beats):
    fields = as_beats(beats, IMAGE_BEATS).astype(np.int16).astype(np.int64)
    fields = fields.reshape(IMAGE_SIZE, IMAGE_SIZE, 2)
    return fields[..., 0] + 1j * fields[..., 1]


def kernel_beats_from_natural(kernel):
    """Kernel K[kr][kc] in natural frequency order to the 1,024 beats that pass 14 reads."""
    kernel = np.asarray(kernel, dtype=np.int64)
    require(kernel.shape == (FRAME_ROWS, FRAME_ROWS), "kernel must be 128 x 128")
    require(((kernel >= -32768) & (kernel <= 32767)).all(), "kernel values must be 16-bit signed")
    plan = get_plan()[14]
    row = bitrev7(plan.read_row)[:, :, None]
    column = bitrev7(4 * plan.read_word[:, :, None] + np.arange(4))
    values = kernel[row, column]
    fields = values.transpose(1, 0, 2).reshape(KERNEL_BEATS, BEAT_FIELDS)
    return (fields & 0xFFFF).astype(np.uint16)


def write_hex(path, beats):
    with open(path, "w") as handle:
        for beat in beats:
            handle.write(word_hex(beat) + "\n")


def read_hex(path, count=None, digits=64):
    beats = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            require(len(text) == digits and all(c in "0123456789abcdefABCDEF" for c in text),
                    f"{path}:{number}: not a {digits}-digit hex word")
            value = int(text, 16)
            beats.append([(value >> (16 * f)) & 0xFFFF for f in range(digits // 4)])
    array = np.array(beats, dtype=np.uint16).reshape(-1, digits // 4)
    if count is not None:
        require(array.shape[0] == count, f"{path}: {array.shape[0]} lines, expected {count}")
    return array


# ------------------------------------------------------------------------------
# Float reference
# ------------------------------------------------------------------------------
def reference_frame(image, kernel, kernel_exp):
    padded = np.zeros((FRAME_ROWS, FRAME_ROWS), dtype=complex)
    padded[:IMAGE_SIZE, :IMAGE_SIZE] = image
    scaled = np.asarray(kernel, dtype=float) * 2.0 ** (kernel_exp - 15)
    return np.fft.ifft2(scaled * np.fft.fft2(padded))[:IMAGE_SIZE, :IMAGE_SIZE]


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
def report(seed=1):
    started = time.perf_counter()
    plan = get_plan()
    planned = time.perf_counter() - started

    print(f"bank map: {DEFAULT_SCHEDULE.describe_bank_map()}")
    print("bank sequence of lane 0, steps 0..11:")
    for number in (1, 7, 12, 14, 17, 21, 22):
        banks = " ".join(str(bank) for bank in DEFAULT_SCHEDULE.bank(plan[number].read[0, :12]))
        print(f"  pass {number:2d}  {banks}")
    print()

    print("pass  kind                                      layout in  conflicts  stalls  last write")
    for number in range(1, PASSES + 1):
        entry = plan[number]
        print(f"{number:4d}  {pass_title(number):40s}  {layout_before(number):9s}  "
              f"{int(entry.conflicts.sum()):9d}  {entry.stalls:6d}  S+{entry.timeline['last_write']}")
    total = sum(entry.stalls for entry in plan.values())
    print(f"total stalls {total}")
    print()

    print("layouts:")
    print("  load      words (r < 64, w < 16) at the loaded column layout addresses: ok")
    print("  pass 7    every word (r, w) at its row layout address: ok")
    print("  pass 21   every word (r, w) at its return column layout address: ok")
    print("  pass 28   return column layout before unload: ok")
    print(f"  switch    no two words on one output at any step (R2): ok")
    print(f"  slots     every slot written once, never before its read (R3): ok")
    print(f"  depth     read to write-back {DEPTH} cycles, limit {DEPTH_LIMIT}: ok")
    print()

    print("pairs read bottom operand first:")
    for number, entry in plan.items():
        if entry.kind.axis == "word":
            continue
        tags = entry.read_row if entry.kind.axis == "row" else entry.read_word
        mask = entry.kind.span if entry.kind.axis == "row" else entry.kind.span // 4
        swapped = ((tags[:, 0::2] & mask) != 0).sum(axis=1)
        if swapped.any():
            print(f"  pass {number:2d}  pairs per lane {swapped.tolist()}")
    print()

    rng = np.random.default_rng(seed)
    image = rng.integers(-32768, 32768, (IMAGE_SIZE, IMAGE_SIZE)) + 1j * rng.integers(-32768, 32768, (IMAGE_SIZE, IMAGE_SIZE))
    kernel = rng.integers(-32768, 32768, (FRAME_ROWS, FRAME_ROWS))
    beats = image_to_beats(image)
    kernel_beats = kernel_beats_from_natural(kernel)
    started = time.perf_counter()
    frame = run_frame(beats, kernel_beats, 3)
    elapsed = time.perf_counter() - started
    print(f"random frame (seed {seed}): exponent {frame['exponent']}, exact halves {frame['total_halves']}, "
          f"shifts {''.join(str(s) for s in frame['shifts'])}")
    print(f"schedule plan {planned:.2f} s, frame {elapsed:.3f} s")
    return total


def main(argv=None):
    parser = argparse.ArgumentParser(description="Gorgan-NOE reference model")
    parser.add_argument("--report", action="store_true", help="print bank map, stalls and layout checks")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args(argv)
    if not arguments.report:
        parser.print_help()
        return 0
    try:
        report(arguments.seed)
    except ModelError as error:
        print(f"MODEL ERROR: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

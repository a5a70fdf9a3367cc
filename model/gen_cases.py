#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gen_cases.py : writes the testbench vectors in tests/cases
# ------------------------------------------------------------------------------
import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import noe_model as model

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
FULL_POSITIVE = 32767
FULL_NEGATIVE = -32768


# ------------------------------------------------------------------------------
# Case contents
# ------------------------------------------------------------------------------
def random_image(rng, low=FULL_NEGATIVE, high=FULL_POSITIVE):
    shape = (model.IMAGE_SIZE, model.IMAGE_SIZE)
    return rng.integers(low, high + 1, shape) + 1j * rng.integers(low, high + 1, shape)


def random_kernel(rng):
    return rng.integers(FULL_NEGATIVE, FULL_POSITIVE + 1, (model.FRAME_ROWS, model.FRAME_ROWS))


def odd_image(rng, limit):
    shape = (model.IMAGE_SIZE, model.IMAGE_SIZE)
    real = 2 * rng.integers(-(limit + 1) // 2, (limit + 1) // 2, shape) + 1
    imag = 2 * rng.integers(-(limit + 1) // 2, (limit + 1) // 2, shape) + 1
    return real + 1j * imag


def workload():
    rng = np.random.default_rng(2024)
    images = [random_image(rng), random_image(rng)]
    return images, random_kernel(rng), 3


def fullscale():
    rng = np.random.default_rng(7007)
    shape = (model.IMAGE_SIZE, model.IMAGE_SIZE)
    constant = np.full(shape, FULL_NEGATIVE + 1j * FULL_NEGATIVE)
    signs = (np.where(rng.integers(0, 2, shape) == 1, FULL_POSITIVE, FULL_NEGATIVE)
             + 1j * np.where(rng.integers(0, 2, shape) == 1, FULL_POSITIVE, FULL_NEGATIVE))
    kernel = np.full((model.FRAME_ROWS, model.FRAME_ROWS), 0x7FFF)
    return [constant, signs], kernel, 0


def halfround():
    # Odd samples give exact halves at every shift-1 pass with a trivial twiddle, and
    # a kernel of 0x4000 makes pass 14 produce them from every odd sum.
    rng = np.random.default_rng(3131)
    images = [odd_image(rng, 32767), odd_image(rng, 15)]
    kernel = np.full((model.FRAME_ROWS, model.FRAME_ROWS), 0x4000)
    return images, kernel, 1


def impulse():
    rng = np.random.default_rng(4242)
    image = np.zeros((model.IMAGE_SIZE, model.IMAGE_SIZE), dtype=complex)
    image[37, 21] = 20000 - 12000j
    return [image], random_kernel(rng), -5


def thresholds():
    # Each of passes 1 to 3 crosses a class limit through one component only, at a
    # 45 degree twiddle: +23169 real of column 0 in pass 1 (class 2), +11585 real of
    # column 3 in pass 2 and -11585 imaginary of column 10 in pass 3 (class 1).
    rng = np.random.default_rng(5)
    image = np.zeros((model.IMAGE_SIZE, model.IMAGE_SIZE), dtype=complex)
    image[16, 0] = FULL_POSITIVE + 1j * FULL_POSITIVE
    image[8, 3] = FULL_POSITIVE + 1j * FULL_POSITIVE
    image[40, 3] = FULL_NEGATIVE + 1j * FULL_NEGATIVE
    image[[4, 36], 10] = FULL_POSITIVE + 1j * FULL_NEGATIVE
    image[[20, 52], 10] = FULL_NEGATIVE + 1j * FULL_POSITIVE

    # Without this small sample in lane 1, a class misjudged in pass 3 moves a
    # shift from pass 4 to pass 5 and leaves the words after pass 5 unchanged
    # at revision B, so that revision would not show the fault.
    image[1, 5] = 1001 + 777j
    return [image], random_kernel(rng), 0


CASE_TABLE = {
    "workload":   workload,
    "fullscale":  fullscale,
    "halfround":  halfround,
    "impulse":    impulse,
    "thresholds": thresholds,
}


# ------------------------------------------------------------------------------
# Files
# ------------------------------------------------------------------------------
def beat_lines(beats):
    return [model.word_hex(beat) + "\n" for beat in beats]


def case_files(name):
    images, kernel, kernel_exp = CASE_TABLE[name]()
    kernel_beats = model.kernel_beats_from_natural(kernel)
    inputs, outputs, outputs_even = [], [], []
    meta = [len(images), kernel_exp]
    halves = 0
    for image in images:
        beats = model.image_to_beats(image)
        up = model.run_frame(beats, kernel_beats, kernel_exp, "half_up")
        even = model.run_frame(beats, kernel_beats, kernel_exp, "half_even")
        model.require(up["exponent"] == even["exponent"],
                      f"{name}: exponents differ between roundings ({up['exponent']}, {even['exponent']})")
        inputs += beat_lines(beats)
        outputs += beat_lines(up["out_beats"])
        outputs_even += beat_lines(even["out_beats"])
        meta += [up["exponent"], up["total_stalls"]]
        halves += up["total_halves"]
        print(f"{name:10s} frame {len(meta) // 2 - 1}: exponent {up['exponent']:4d}, stalls {up['total_stalls']}, "
              f"exact halves {up['total_halves']}, peak {max(up['peaks'])}, "
              f"shifts {''.join(str(s) for s in up['shifts'])}")
    print(f"{name:10s} exact halves in all frames: {halves}")
    return {
        f"{name}.kernel.hex":   "".join(beat_lines(kernel_beats)),
        f"{name}.in.hex":       "".join(inputs),
        f"{name}.out.hex":      "".join(outputs),
        f"{name}.out_even.hex": "".join(outputs_even),
        f"{name}.meta.hex":     "".join(f"{value & 0xFFFFFFFF:08x}\n" for value in meta),
    }


# ------------------------------------------------------------------------------
# Lane vectors
# ------------------------------------------------------------------------------
# Passes whose result words are kept, by rounding. Revision B keeps none and
# is checked by the signatures alone, because its result words would take this
# folder past its 2 MiB budget.
LANE_KEPT = {
    "half_up":   (1, 7, 12, 14, 17, 21, 22, 28),
    "half_even": (),
}
LANE_SUFFIX = {
    "half_up":   "",
    "half_even": "_even",
}
LANES           = (0, 1)
CROSSING        = (7, 21)
SIGNATURE_START = 0xCBF29CE484222325
SIGNATURE_PRIME = 0x100000001B3
SIGNATURE_MASK  = (1 << 64) - 1


def lane_response(frame, lane, kept, suffix):
    """Result, write, unload and meta files of one lane for one rounding."""
    half = lane & 1
    results, writes, meta = [], [], []
    for number in range(1, model.PASSES + 1):
        trace = frame["traces"][number]
        data = trace["result_data"][lane]
        destination = trace["result_lane"][lane]
        if number in CROSSING:
            writes += [model.word_hex(word) + "\n" for word in trace["write_data"][lane]]
        else:
            model.require((destination == lane).all(), f"pass {number}: lane {lane} sends to another lane")
            model.require(np.array_equal(trace["write_data"][lane], data),
                          f"pass {number}: lane {lane} receives a word it did not send")

        # Signature of the result sequence, 32-bit chunks then the destination
        signature = SIGNATURE_START
        for word, target in zip(data.astype(np.int64), destination):
            chunks = [int(word[2 * i]) | (int(word[2 * i + 1]) << 16) for i in range(4)] + [int(target)]
            for chunk in chunks:
                signature = ((signature ^ chunk) * SIGNATURE_PRIME) & SIGNATURE_MASK

        slot = kept.index(number) if number in kept else 0xFF
        if number in kept:
            results += [f"{int(target):x}{model.word_hex(word)}\n" for word, target in zip(data, destination)]
        meta.append(f"{frame['shifts'][number - 1]:02x}{frame['lane_classes'][number - 1][lane]:02x}"
                    f"{slot:02x}{signature:016x}\n")

    unload = [model.word_hex(frame["out_beats"][2 * j + (lane >> 1), 8 * half:8 * half + 8]) + "\n"
              for j in range(256)]
    files = {}
    if kept:
        files[f"lane_{lane}.result{suffix}.hex"] = "".join(results)
    files[f"lane_{lane}.write{suffix}.hex"] = "".join(writes)
    files[f"lane_{lane}.unload{suffix}.hex"] = "".join(unload)
    files[f"lane_{lane}.meta{suffix}.hex"] = "".join(meta)
    return files


def lane_vectors():
    # Full-scale image of random signs with the random kernel, so every shift
    # occurs and the kernel values differ from step to step
    images, _, _ = fullscale()
    _, kernel, kernel_exp = workload()
    beats = model.image_to_beats(images[1])
    kernel_beats = model.kernel_beats_from_natural(kernel)
    frames = {}
    for rounding in model.ROUNDING_MODES:
        frames[rounding] = model.run_frame(beats, kernel_beats, kernel_exp, rounding,
                                           trace_passes=tuple(range(1, model.PASSES + 1)))
        print(f"lane vectors, {rounding:9s}: shifts {''.join(str(s) for s in frames[rounding]['shifts'])}, "
              f"exponent {frames[rounding]['exponent']}")
    loaded = model.pack_words(model.load_frame(beats))

    # Load and kernel words are inputs, shared by both roundings
    files = {}
    for lane in LANES:
        half = lane & 1
        load = []
        for m in range(256):
            word = beats[2 * m + (lane >> 1), 8 * half:8 * half + 8]
            model.require(np.array_equal(word, loaded[lane, model.load_address(m)]), "lane load word mismatch")
            load.append(model.word_hex(word) + "\n")
        kernel_step = frames["half_up"]["traces"][14]["kernel_data"][lane]
        model.require(np.array_equal(kernel_step, frames["half_even"]["traces"][14]["kernel_data"][lane]),
                      f"lane {lane}: kernel words differ between roundings")
        files[f"lane_{lane}.load.hex"] = "".join(load)
        files[f"lane_{lane}.kernel.hex"] = "".join("".join(f"{int(value):04x}" for value in reversed(values))
                                                  + "\n" for values in kernel_step)
        for rounding in model.ROUNDING_MODES:
            files.update(lane_response(frames[rounding], lane, LANE_KEPT[rounding], LANE_SUFFIX[rounding]))
    return files


# ------------------------------------------------------------------------------
# Rounding vectors
# ------------------------------------------------------------------------------
def class_extremes(shift):
    """Most negative and most positive full-width value of a pass at this shift."""
    # The class of the pass before bounds the operands. Every butterfly is
    # linear in them, so the extremes lie at the corners of the operand box.
    high = model.CLASS_LIMITS[shift] if shift < 2 else FULL_POSITIVE
    low = -model.CLASS_LIMITS[shift] if shift < 2 else FULL_NEGATIVE
    corners = np.array(np.meshgrid(*[[low, high]] * 4, indexing="ij")).reshape(4, -1).T
    twiddle_index = np.arange(64)
    a = np.broadcast_to(corners[:, None, 0:2], (len(corners), 64, 2)).astype(np.int64)
    b = np.broadcast_to(corners[:, None, 2:4], (len(corners), 64, 2)).astype(np.int64)
    index = np.broadcast_to(twiddle_index, (len(corners), 64))
    kernel = np.array([FULL_NEGATIVE, FULL_POSITIVE])
    values = []
    values += list(model.forward_butterfly(a, b, index))
    values += list(model.inverse_butterfly(a, b, index))
    for top in kernel:
        for bottom in kernel:
            values += list(model.kernel_butterfly(a, b, np.full(index.shape, top), np.full(index.shape, bottom)))
    return min(int(v.min()) for v in values), max(int(v.max()) for v in values)


def rounding_range(shift):
    """Unit and half of the kept LSB, and the values that round into 16 bits within 33."""
    unit = 1 << (15 + shift)
    half = unit >> 1
    return unit, half, max(-(1 << 32), -32768 * unit - half), 32767 * unit + half - 1


def rounding_cases():
    """Directed and random (value, shift) pairs for noe_round."""
    cases = []
    for shift in range(3):
        unit, half, lowest, highest = rounding_range(shift)

        # Exact halves, kept LSB even and odd, both signs, at the class limits and the range ends
        kept = [0, 1, 2, 3, 100, 101, 11579, 11580, 11581, 23159, 23160, 23161, 32765, 32766]
        kept += [-1, -2, -3, -4, -101, -102, -11580, -11581, -11582, -23160, -23161, -23162, -32767, -32768]
        kept += [-32769] if shift < 2 else []
        cases += [(k * unit + half, shift) for k in kept]

        # Halves with one lower bit set, just below a half, and whole values
        for k in (2, 3, -3, -4, 32766, -32768):
            cases += [(k * unit + half + (1 << bit), shift) for bit in range(14 + shift)]
            cases += [(k * unit + half - 1, shift), (k * unit + unit - 1, shift)]
            cases += [(k * unit, shift), (k * unit + 1, shift)]

        # Largest values that the growth class of the pass before allows, and the halves within them
        most_negative, most_positive = class_extremes(shift)
        top = (most_positive - half) // unit
        bottom = -((half - most_negative) // unit)
        cases += [(most_positive, shift), (most_negative, shift)]
        cases += [(k * unit + half, shift) for k in (top - 1, top, bottom, bottom + 1)]

        # Range ends that still round into 16 bits
        cases += [(lowest, shift), (highest, shift)]

    # Random values, half of them within two of an exact half
    rng = np.random.default_rng(6161)
    for shift in range(3):
        unit, half, lowest, highest = rounding_range(shift)
        cases += [(int(v), shift) for v in rng.integers(lowest, highest + 1, 32)]
        quotients = rng.integers(-32768, 32767, 32)
        cases += [(int(k) * unit + half + int(d), shift) for k, d in zip(quotients, rng.integers(-2, 3, 32))]

    unique = list(dict.fromkeys(cases))
    for value, shift in unique:
        _, _, lowest, highest = rounding_range(shift)
        model.require(lowest <= value <= highest, f"rounding case {value} at shift {shift} out of range")
    return unique


def rounding_files():
    # Per line: value [71:36], shift [35:32], half up [31:16], half to even [15:0]
    lines = []
    for value, shift in rounding_cases():
        up, _ = model.noe_round(value, shift, "half_up")
        even, _ = model.noe_round(value, shift, "half_even")
        lines.append(f"{value & 0xFFFFFFFFF:09x}{shift:x}{int(up) & 0xFFFF:04x}{int(even) & 0xFFFF:04x}\n")
    print(f"rounding   {len(lines)} vectors")
    return {"rounding.hex": "".join(lines)}


def main():
    parser = argparse.ArgumentParser(description="write the testbench vectors")
    parser.add_argument("--check", action="store_true", help="compare with tests/cases instead of writing")
    parser.add_argument("--directory", default=CASES)
    parser.add_argument("--lanes", action="store_true", help="lane testbench vectors instead of the cases")
    arguments = parser.parse_args()

    if arguments.lanes:
        generated = [lane_vectors()]
    else:
        generated = [case_files(name) for name in CASE_TABLE] + [rounding_files()]
    failures = 0
    total = 0
    for files in generated:
        for file_name, text in files.items():
            path = os.path.join(arguments.directory, file_name)
            total += len(text)
            if arguments.check:
                if not os.path.exists(path):
                    print(f"missing {path}")
                    failures += 1
                    continue
                with open(path) as handle:
                    if handle.read() != text:
                        print(f"{path} differs from the generator")
                        failures += 1
            else:
                with open(path, "w") as handle:
                    handle.write(text)
    print(f"{total} bytes of vectors")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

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
def lane_vectors():
    # Full-scale image of random signs with the random kernel, so every shift
    # occurs and the kernel values differ from step to step
    lanes = (0, 1)
    checked = (1, 7, 12, 14, 17, 21, 22, 28)
    crossing = (7, 21)
    offset = 0xCBF29CE484222325
    prime = 0x100000001B3
    mask = (1 << 64) - 1

    images, _, _ = fullscale()
    _, kernel, kernel_exp = workload()
    beats = model.image_to_beats(images[1])
    kernel_beats = model.kernel_beats_from_natural(kernel)
    frame = model.run_frame(beats, kernel_beats, kernel_exp, "half_up",
                            trace_passes=tuple(range(1, model.PASSES + 1)))
    loaded = model.pack_words(model.load_frame(beats))
    print(f"lane vectors: shifts {''.join(str(s) for s in frame['shifts'])}")

    files = {}
    for lane in lanes:
        half = lane & 1
        load, results, writes, meta = [], [], [], []
        for m in range(256):
            word = beats[2 * m + (lane >> 1), 8 * half:8 * half + 8]
            model.require(np.array_equal(word, loaded[lane, model.load_address(m)]), "lane load word mismatch")
            load.append(model.word_hex(word) + "\n")

        for number in range(1, model.PASSES + 1):
            trace = frame["traces"][number]
            data = trace["result_data"][lane]
            destination = trace["result_lane"][lane]
            if number in crossing:
                writes += [model.word_hex(word) + "\n" for word in trace["write_data"][lane]]
            else:
                model.require((destination == lane).all(), f"pass {number}: lane {lane} sends to another lane")
                model.require(np.array_equal(trace["write_data"][lane], data),
                              f"pass {number}: lane {lane} receives a word it did not send")

            # Signature of the result sequence, 32-bit chunks then the destination
            signature = offset
            for word, target in zip(data.astype(np.int64), destination):
                chunks = [int(word[2 * i]) | (int(word[2 * i + 1]) << 16) for i in range(4)] + [int(target)]
                for chunk in chunks:
                    signature = ((signature ^ chunk) * prime) & mask

            slot = checked.index(number) if number in checked else 0xFF
            if number in checked:
                results += [f"{int(target):x}{model.word_hex(word)}\n" for word, target in zip(data, destination)]
            meta.append(f"{frame['shifts'][number - 1]:02x}{frame['lane_classes'][number - 1][lane]:02x}"
                        f"{slot:02x}{signature:016x}\n")

        kernel_step = frame["traces"][14]["kernel_data"][lane]
        unload = [model.word_hex(frame["out_beats"][2 * j + (lane >> 1), 8 * half:8 * half + 8]) + "\n"
                  for j in range(256)]
        files[f"lane_{lane}.load.hex"] = "".join(load)
        files[f"lane_{lane}.result.hex"] = "".join(results)
        files[f"lane_{lane}.write.hex"] = "".join(writes)
        files[f"lane_{lane}.kernel.hex"] = "".join("".join(f"{int(value):04x}" for value in reversed(values)) + "\n"
                                                  for values in kernel_step)
        files[f"lane_{lane}.unload.hex"] = "".join(unload)
        files[f"lane_{lane}.meta.hex"] = "".join(meta)
    return files


def main():
    parser = argparse.ArgumentParser(description="write the testbench vectors")
    parser.add_argument("--check", action="store_true", help="compare with tests/cases instead of writing")
    parser.add_argument("--directory", default=CASES)
    parser.add_argument("--lanes", action="store_true", help="lane testbench vectors instead of the cases")
    arguments = parser.parse_args()

    if arguments.lanes:
        generated = [lane_vectors()]
    else:
        generated = (case_files(name) for name in CASE_TABLE)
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

# Test case generator

import argparse
import os
import sys

import numpy

from model import sqrd_fixed as fixed
from model import sqrd_model as model
from model import sqrd_schedule as sched

ROWS = 4
FULL_POSITIVE = 0x7FFF
FULL_NEGATIVE = -0x8000
UNIT = 1 << 14
RANDOM_SEED = 20240611
MIXED_SEED = 20240612
TOP_CASES = 256
RANDOM_CASES = 40


def constant_channel(real_part, imag_part):
    return [[(real_part, imag_part)] * ROWS for _ in range(ROWS)]


def diagonal_channel(values):
    return [[(values[i], 0) if i == k else (0, 0) for k in range(ROWS)] for i in range(ROWS)]


def quantize(matrix):
    scaled = numpy.round(numpy.asarray(matrix) * UNIT)
    real = numpy.clip(scaled.real, FULL_NEGATIVE, FULL_POSITIVE).astype(int)
    imag = numpy.clip(scaled.imag, FULL_NEGATIVE, FULL_POSITIVE).astype(int)
    return [[(int(real[i, k]), int(imag[i, k])) for k in range(ROWS)] for i in range(ROWS)]


def rayleigh(generator):
    return (generator.normal(size=(ROWS, ROWS)) + 1j * generator.normal(size=(ROWS, ROWS))) * numpy.sqrt(0.5)


def sigma_inv_for_snr(snr_db):
    return min(int(round(10 ** (snr_db / 20) * 2048)), 0xFFFF)


def directed_cases():
    generator = numpy.random.default_rng(7)
    cases = []

    def add(name, channel, sigma_inv):
        cases.append((name, model.Tone(channel, sigma_inv, len(cases))))

    add("zero channel", constant_channel(0, 0), 0x0800)
    add("zero channel, largest sigma_inv", constant_channel(0, 0), 0xFFFF)
    add("identity", diagonal_channel([UNIT] * ROWS), 0x0800)
    add("identity, largest sigma_inv", diagonal_channel([UNIT] * ROWS), 0xFFFF)
    add("full scale positive", constant_channel(FULL_POSITIVE, FULL_POSITIVE), 0x0800)
    add("full scale negative", constant_channel(FULL_NEGATIVE, FULL_NEGATIVE), 0x0800)
    add("full scale mixed signs", [[(FULL_POSITIVE if (i + k) % 2 else FULL_NEGATIVE,
                                     FULL_NEGATIVE if i % 2 else FULL_POSITIVE) for k in range(ROWS)]
                                   for i in range(ROWS)], 0x4000)
    add("full scale negative, largest sigma_inv", constant_channel(FULL_NEGATIVE, FULL_NEGATIVE), 0xFFFF)
    add("full scale positive real, negative imaginary", constant_channel(FULL_POSITIVE, FULL_NEGATIVE), 0x0200)

    receive = rayleigh(generator)[:, :1]
    transmit = rayleigh(generator)[:1, :]
    add("rank one", quantize(receive @ transmit * 0.7), 0x2000)
    add("rank two", quantize(rayleigh(generator)[:, :2] @ rayleigh(generator)[:2, :] * 0.5), 0x2000)
    row = rayleigh(generator)[:1, :] * 0.7
    add("equal rows", quantize(numpy.repeat(row, ROWS, axis=0)), 0x1000)
    column = rayleigh(generator)[:, :1] * 0.7
    add("equal columns", quantize(numpy.repeat(column, ROWS, axis=1)), 0x1000)
    add("near-tie norms", diagonal_channel([UNIT, UNIT + 1, UNIT - 1, UNIT]), 0x4000)
    add("near-tie norms, rotated", quantize(numpy.diag([1, 1.0001, 0.9999, 1.0002]) @
                                            numpy.linalg.qr(rayleigh(generator))[0]), 0x4000)

    channel = quantize(rayleigh(generator))
    add("smallest valid sigma_inv", channel, 0x0200)
    add("largest sigma_inv", channel, 0xFFFF)
    add("sigma_inv 0x0001 raised", channel, 0x0001)
    add("sigma_inv 0x0000 raised", channel, 0x0000)
    add("sigma_inv 0x01FF raised", channel, 0x01FF)
    add("weak channel, largest sigma_inv", quantize(rayleigh(generator) * 0.01), 0xFFFF)
    add("strong diagonal", diagonal_channel([FULL_POSITIVE, FULL_NEGATIVE, FULL_POSITIVE, FULL_NEGATIVE]), 0x0800)

    dead_antenna = quantize(rayleigh(generator))
    dead_antenna[0] = [(0, 0)] * ROWS
    add("one dead antenna", dead_antenna, 0x2000)
    dead_layer = quantize(rayleigh(generator))
    for row in dead_layer:
        row[2] = (0, 0)
    add("one dead layer", dead_layer, 0x2000)
    return cases


def extra_cases():
    generator = numpy.random.default_rng(11)
    cases = []

    def add(name, channel, sigma_inv):
        cases.append((name, model.Tone(channel, sigma_inv, len(cases))))

    # Cover the shift of 5, which no SNR from 0 to 30 dB reaches
    channel = quantize(rayleigh(generator))
    add("sigma_inv 0x0400, shift 5", channel, 0x0400)
    add("sigma_inv 0x05A8, shift 5", channel, 0x05A8)
    add("sigma_inv 0x07FF, shift 5", quantize(rayleigh(generator)), 0x07FF)

    # Come within 54 result LSBs of the nulling coefficient's saturation.
    # A search with the model found no closer case, and the bound on the rows
    # of Q leaves less than one LSB of a stored word for rounding.
    add("nearest approach to coefficient saturation",
        [[(-2336, 2439), (32765, 896), (1910, 55), (165, 665)],
         [(-1930, -1329), (-2454, -917), (-32765, -1326), (-691, -27)],
         [(-662, -584), (2361, -487), (-2163, -2618), (32767, 542)],
         [(32764, 1332), (-1567, -1374), (-736, -326), (-311, 348)]], 0xFFE6)
    return cases


def random_cases(count, seed, first_index=0):
    generator = numpy.random.default_rng(seed)
    cases = []
    for number in range(count):
        channel = quantize(rayleigh(generator))
        snr_db = generator.uniform(0, 30)
        cases.append((f"random {snr_db:.1f} dB", model.Tone(channel, sigma_inv_for_snr(snr_db), first_index + number)))
    return cases


def case_lines(cases, operations):
    lines = [f"{len(cases):032x}"]

    # Write header, channel rows and result beats
    for _, tone in cases:
        beats, _ = model.run_program(tone, operations)
        header = (tone.sigma_inv & 0xFFFF) | ((tone.tone_index & 0xFFF) << 16)
        lines.append(f"{header:032x}")
        lines.extend(f"{model.pack_row(row):032x}" for row in tone.channel)
        lines.extend(f"{beat:032x}" for beat in beats)
    return "\n".join(lines) + "\n"


def all_files(result):
    operations = result.operations
    print("cases: directed")
    directed = directed_cases()
    print(f"cases: {len(directed)} directed cases")
    random = random_cases(RANDOM_CASES, RANDOM_SEED)
    print(f"cases: {len(random)} random cases")

    # Put a directed case at every eighth tone
    mixed = []
    extra = random_cases(TOP_CASES, MIXED_SEED)
    for tone_index in range(TOP_CASES):
        name, tone = directed[tone_index // 8] if tone_index % 8 == 0 and tone_index // 8 < len(directed) \
            else extra[tone_index]
        mixed.append((name, model.Tone(tone.channel, tone.sigma_inv, tone_index)))
    print(f"cases: {len(mixed)} mixed cases")
    additional = extra_cases()
    print(f"cases: {len(additional)} extra directed cases")

    return {
        "tests/cases/tile_directed.hex": case_lines(directed, operations),
        "tests/cases/tile_random.hex": case_lines(random, operations),
        "tests/cases/top_mixed.hex": case_lines(mixed, operations),
        "tests/cases/tile_extra.hex": case_lines(additional, operations),
        "rtl/tile/sqrd_sequencer_table.v": sched.table_text(result),
    }, directed


def main():
    parser = argparse.ArgumentParser(description="Test case generator")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--check", action="store_true", help="compare with the files in place instead")
    parser.add_argument("--list", action="store_true", help="print the directed cases")
    arguments = parser.parse_args()

    result = sched.generate()
    if not sched.report(result):
        print("cases: FAIL, the schedule misses a limit")
        return 1
    files, directed = all_files(result)
    if arguments.list:
        for number, (name, tone) in enumerate(directed):
            print(f"cases: directed {number:2d} sigma_inv {tone.sigma_inv:04x} {name}")

    # Compare or write each file
    failures = 0
    for path, text in files.items():
        full_path = os.path.join(arguments.root, path)
        if arguments.check:
            if not os.path.exists(full_path):
                print(f"cases: FAIL, {path} is missing")
                failures += 1
                continue
            with open(full_path) as existing:
                same = existing.read() == text
            print(f"cases: {path} {'matches' if same else 'DIFFERS from'} a fresh generation")
            failures += 0 if same else 1
        else:
            os.makedirs(os.path.dirname(full_path), exist_ok=True)
            with open(full_path, "w") as output:
                output.write(text)
            print(f"cases: wrote {path}")
    if failures:
        print(f"cases: FAIL, {failures} files differ")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

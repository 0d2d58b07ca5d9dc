#!/usr/bin/env python3
import argparse
import math
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ruhr_det_model as model

import numpy as np

ANTENNAS = 64
INPUT_LIMIT = (1 << (model.INPUT_BITS - 1)) - 1


# channel and symbols

def symbols(rng, order, shape):
    levels = int(math.isqrt(order))
    axis = 2 * np.arange(levels) - (levels - 1)
    power = 2 * np.mean(axis.astype(np.float64) ** 2)
    re = rng.choice(axis, size=shape)
    im = rng.choice(axis, size=shape)
    return (re + 1j * im) / math.sqrt(power)


def channel(rng, layers, gain=1.0):
    noise = rng.standard_normal((ANTENNAS, layers)) + 1j * rng.standard_normal((ANTENNAS, layers))
    return gain * noise / math.sqrt(2)


def received(rng, matrix, block_size, order, snr_db, symbol_gain=1.0):
    layers = matrix.shape[1]
    noise_power = 10 ** (-snr_db / 10)
    transmitted = symbol_gain * symbols(rng, order, (layers, block_size))
    noise = rng.standard_normal((ANTENNAS, block_size)) + 1j * rng.standard_normal((ANTENNAS, block_size))
    signal = matrix @ transmitted + math.sqrt(noise_power / 2) * noise
    return (matrix.conj().T @ signal).T, noise_power


# power-of-two scaling and quantization

def exponent_for(values):
    largest = max(np.max(np.abs(values.real)), np.max(np.abs(values.imag)))
    return int(math.floor(math.log2(largest))) + 1


def quantize(values, exponent):
    scaled = values * 2.0 ** (model.INPUT_FRACTION - exponent)
    re = np.clip(np.round(scaled.real), -INPUT_LIMIT - 1, INPUT_LIMIT).astype(np.int64)
    im = np.clip(np.round(scaled.imag), -INPUT_LIMIT - 1, INPUT_LIMIT).astype(np.int64)
    return re, im


def hermitian_parts(gram):
    return np.tril(gram, -1) + np.tril(gram, -1).conj().T + np.diag(np.diag(gram).real)


# beats

def padding(rng):
    return tuple(int(value) for value in rng.integers(-(1 << 15), 1 << 15, size=2))


def row_beats(row_re, row_im, layers, rng, exponent):
    beats = []
    for b in range(model.beats_per_row(layers)):
        pairs = []
        for lane in range(model.LANES):
            j = model.LANES * b + lane
            if j < layers:
                pairs.append((row_re[j], row_im[j]))
            else:
                pairs.append(padding(rng))
        beats.append(model.Beat(0, model.pack_lanes(pairs), exponent))
    return beats


class Case:
    def __init__(self, name, seed, purpose):
        self.name = name
        self.purpose = purpose
        self.rng = np.random.default_rng(seed)
        self.configs = []
        self.gram = []
        self.mf = []
        self.block_starts = []

    def add_block(self, gram_re, gram_im, vector_re, vector_im, gram_exponent, mf_exponent,
                  diagonal_noise=False):
        layers = gram_re.shape[0]
        block_size = vector_re.shape[0]
        if diagonal_noise:
            gram_im = gram_im.copy()
            np.fill_diagonal(gram_im, self.rng.integers(-(1 << 15), 1 << 15, size=layers))

        self.block_starts.append((len(self.gram), len(self.mf)))
        self.configs.append(model.BlockConfig(layers, block_size, gram_exponent, mf_exponent))
        for i in range(layers):
            self.gram += row_beats(gram_re[i], gram_im[i], layers, self.rng, gram_exponent)
        self.gram[-1].last = 1
        for v in range(block_size):
            self.mf += row_beats(vector_re[v], vector_im[v], layers, self.rng, mf_exponent)
        self.mf[-1].last = 1

    def add_channel_block(self, layers, block_size, order=16, snr_db=20.0, gain=1.0,
                          symbol_gain=1.0, exponents=None, diagonal_noise=False):
        matrix = channel(self.rng, layers, gain)
        vectors, noise_power = received(self.rng, matrix, block_size, order, snr_db, symbol_gain)
        gram = matrix.conj().T @ matrix + noise_power * gain ** 2 * np.eye(layers)
        self.add_matrix_block(gram, vectors, exponents, diagonal_noise)

    def add_matrix_block(self, gram, vectors, exponents=None, diagonal_noise=False):
        gram = hermitian_parts(gram)
        gram_exponent = exponent_for(gram)
        mf_exponent = exponent_for(vectors)
        gram_re, gram_im = quantize(gram, gram_exponent)
        vector_re, vector_im = quantize(vectors, mf_exponent)
        if exponents is not None:
            gram_exponent, mf_exponent = exponents
        self.add_block(gram_re, gram_im, vector_re, vector_im, gram_exponent, mf_exponent,
                       diagonal_noise)

    def set_gram_last(self, block, beat, value):
        self.gram[self.block_starts[block][0] + beat].last = value

    def set_mf_last(self, block, beat, value):
        self.mf[self.block_starts[block][1] + beat].last = value


# cases

def workload_case():
    case = Case("workload", 1001, "Sustained run at K = 16 and B = 144 (block time and activity).")
    for snr_db in (10.0, 15.0, 20.0, 25.0, 30.0):
        case.add_channel_block(16, 144, order=16, snr_db=snr_db)
    return case


def short_case():
    case = Case("short", 1002, "Three small blocks at K = 16 for stall, reset and register runs.")
    for snr_db in (20.0, 12.0, 28.0):
        case.add_channel_block(16, 16, order=4, snr_db=snr_db)
    return case


def sizes_case():
    case = Case("sizes", 1003, "K and B change before every block. Padding lanes and the "
                "imaginary parts of the diagonal carry random values that must be ignored.")
    for layers, block_size, order in ((16, 144, 16), (1, 1, 4), (5, 37, 16), (13, 1, 4),
                                      (16, 37, 16), (1, 144, 16), (13, 37, 4)):
        case.add_channel_block(layers, block_size, order=order, snr_db=20.0, diagonal_noise=True)
    return case


def framing_case():
    case = Case("framing", 1004, "Wrong last flags on both input streams, then good blocks.")
    for _ in range(8):
        case.add_channel_block(16, 8, order=4, snr_db=20.0)

    # gram_last early, block 0 without and block 1 with a last on the final beat
    case.set_gram_last(0, 31, 1)
    case.set_gram_last(0, 63, 0)
    case.set_gram_last(1, 31, 1)

    # gram_last missing
    case.set_gram_last(2, 63, 0)

    # mf_last early
    case.set_mf_last(3, 15, 1)

    # mf_last on a non-final beat and missing at the final beat
    case.set_mf_last(4, 20, 1)
    case.set_mf_last(4, 31, 0)

    # both streams
    case.set_gram_last(5, 63, 0)
    case.set_mf_last(5, 7, 1)
    return case


def singular_last_pivot(case, layers, block_size):
    """Rank-deficient matrix whose last pivot comes out exactly zero in the fixed-point factor."""
    matrix = channel(case.rng, layers)
    weights = case.rng.standard_normal(layers - 1) + 1j * case.rng.standard_normal(layers - 1)
    matrix[:, -1] = matrix[:, :-1] @ weights / np.linalg.norm(weights)
    vectors, _ = received(case.rng, matrix, block_size, 4, 20.0)
    gram = hermitian_parts(matrix.conj().T @ matrix)
    gram_exponent = exponent_for(gram)
    mf_exponent = exponent_for(vectors)
    gram_re, gram_im = quantize(gram, gram_exponent)
    vector_re, vector_im = quantize(vectors, mf_exponent)

    # nudge one entry of the last row until the subtracted sum is a whole input LSB
    for _ in range(10000):
        factor = model.factorize(gram_re, gram_im)
        subtracted = (int(gram_re[-1, -1]) << model.GRAM_SHIFT) - factor.pivots[-1]
        if subtracted % (1 << model.GRAM_SHIFT) == 0 and 0 <= subtracted >> model.GRAM_SHIFT <= INPUT_LIMIT:
            gram_re[-1, -1] = subtracted >> model.GRAM_SHIFT
            break
        column = int(case.rng.integers(0, layers - 1))
        step = int(case.rng.choice((-1, 1)))
        gram_re[-1, column] += step
        gram_re[column, -1] += step
    else:
        raise RuntimeError("no exact zero pivot found")

    factor = model.factorize(gram_re, gram_im)
    assert factor.pivots[-1] == 0
    case.add_block(gram_re, gram_im, vector_re, vector_im, gram_exponent, mf_exponent)


def indefinite_pivot(case, layers, block_size, index):
    """Hermitian matrix whose Schur complement at index is negative."""
    matrix = channel(case.rng, layers)
    vectors, noise_power = received(case.rng, matrix, block_size, 4, 20.0)
    gram = hermitian_parts(matrix.conj().T @ matrix + noise_power * np.eye(layers))
    leading = gram[:index, :index]
    column = gram[:index, index]
    schur = gram[index, index].real - (column.conj() @ np.linalg.solve(leading, column)).real
    gram[index, index] -= schur + 0.1 * gram[index, index].real
    case.add_matrix_block(gram, vectors)


def pivot_case():
    case = Case("pivot", 1005, "Zero and negative pivots, each replaced by one LSB with the "
                "PIVOT error set, then a good block.")

    # silent layer 0 without regularization gives a zero row and column
    matrix = channel(case.rng, 16)
    matrix[:, 0] = 0
    vectors, _ = received(case.rng, matrix, 8, 4, 20.0)
    case.add_matrix_block(matrix.conj().T @ matrix, vectors)

    indefinite_pivot(case, 16, 8, 11)
    singular_last_pivot(case, 16, 8)
    case.add_channel_block(16, 8, order=4, snr_db=20.0)
    return case


def exponents_case():
    case = Case("exponents", 1006, "Gram and matched-filter exponents change from block to "
                "block, and the output exponent reaches and passes both of its limits.")
    for gain, symbol_gain in ((2.0 ** -6, 1.0), (1.0, 2.0 ** -4), (2.0 ** 3, 2.0 ** 2), (2.0 ** -1, 2.0 ** 5)):
        case.add_channel_block(16, 16, order=16, snr_db=20.0, gain=gain, symbol_gain=symbol_gain)
    for exponents in ((-60, 63), (-128, 127), (127, -128), (66, -66)):
        case.add_channel_block(16, 16, order=16, snr_db=20.0, exponents=exponents)
    return case


def descriptors_case():
    case = Case("descriptors", 1007, "Six blocks of changing K and B for a run that holds the "
                "estimate stream back, so that several blocks are inside the slice at once.")
    for layers, block_size in ((16, 144), (8, 72), (16, 16), (4, 144), (16, 72), (8, 16)):
        case.add_channel_block(layers, block_size, order=16, snr_db=20.0)
    return case


CASES = (short_case, workload_case, sizes_case, framing_case, pivot_case, exponents_case,
         descriptors_case)


# files

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(directory, case, result):
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "config.hex",
                [f"{config.layers:02x}{config.block_size:02x}"
                 f"{config.gram_exponent & 0xFF:02x}{config.mf_exponent & 0xFF:02x}"
                 for config in case.configs])
    write_lines(directory / "gram.hex", [f"{beat.last:01x}{beat.data:032x}" for beat in case.gram])
    write_lines(directory / "mf.hex", [f"{beat.last:01x}{beat.data:032x}" for beat in case.mf])
    write_lines(directory / "estimate.hex",
                [f"{beat.last:01x}{beat.exponent & 0xFF:02x}{beat.data:032x}"
                 for beat in result.estimates])
    write_lines(directory / "errors.hex", [f"{errors:x}" for errors in result.errors])
    write_lines(directory / "count.hex",
                [f"{count:08x}" for count in (len(case.configs), len(case.gram), len(case.mf),
                                              len(result.estimates))])


# summary

def describe(case, result):
    lines = []
    ranges = model.Ranges()
    total_error = 0.0
    total_signal = 0.0
    for number, block in enumerate(result.blocks):
        ranges.merge(block.ranges)
        config = block.config
        if block.factor.pivot_error:
            figure = "n/a (pivot replaced)"
        else:
            error, signal = model.block_evm(block)
            total_error += error
            total_signal += signal
            figure = f"{model.evm_db(error, signal):7.1f} dB"
        lines.append(f"  block {number}: K={config.layers:2d} B={config.block_size:3d} "
                     f"exponents {block.gram_exponent:4d} {block.mf_exponent:4d} "
                     f"errors {result.errors[number]:x}  EVM {figure}")
    if total_signal:
        lines.append(f"  overall EVM {model.evm_db(total_error, total_signal):.1f} dB")
    values = ", ".join(f"{name} {value}" for name, value in sorted(ranges.values.items()))
    events = ", ".join(f"{name} {number}" for name, number in sorted(ranges.events.items()) if number)
    lines.append(f"  largest magnitudes (LSB): {values}")
    lines.append(f"  events: {events or 'none'}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the bit-exact test cases.")
    parser.add_argument("--output", type=Path,
                        default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    parser.add_argument("--only", nargs="*", help="case names to write")
    arguments = parser.parse_args()

    start = time.perf_counter()
    for build in CASES:
        case = build()
        if arguments.only and case.name not in arguments.only:
            continue
        result = model.run_streams(case.configs, case.gram, case.mf)
        for block in result.blocks:
            if block.ranges.events.get("pivot_clamped"):
                raise RuntimeError(f"{case.name}: a pivot of one or more was clamped")
        write_case(arguments.output / case.name, case, result)
        print(f"{case.name}: {case.purpose}")
        print(f"  {len(case.configs)} blocks, {len(case.gram)} Gram beats, "
              f"{len(case.mf)} matched-filter beats, {len(result.estimates)} estimate beats")
        for line in describe(case, result):
            print(line)
    print(f"generation time {time.perf_counter() - start:.1f} s")


if __name__ == "__main__":
    main()

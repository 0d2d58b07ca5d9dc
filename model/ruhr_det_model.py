import math
import os
from dataclasses import dataclass, field

# the solves are tiny, so BLAS threads would only load the machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

LANES = 4
LANE_BITS = 32
INPUT_BITS = 16
INPUT_FRACTION = 15
GRAM_SHIFT = 7
WORKING_BITS = 24
PIVOT_LIMIT = 1 << 22
RECIPROCAL_FRACTION = 14
FACTOR_BITS = 18
FACTOR_ROUNDING = 20
UPDATE_ROUNDING = 10
SUM_BITS = 24
PRODUCT_ROUNDING = 11
SCALE_ROUNDING = 19
OUTPUT_BITS = 16
OUTPUT_FRACTION = 11
EXPONENT_BITS = 8
EXPONENT_OFFSET = 4

ERROR_GRAM_FRAMING = 1
ERROR_MF_FRAMING = 2
ERROR_PIVOT = 4


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def wrap(value, width):
    half = 1 << (width - 1)
    return ((value + half) & ((1 << width) - 1)) - half


def beats_per_row(layers):
    return (layers + LANES - 1) // LANES


# reciprocal square root

def seed_entry(index):
    if index < 16:
        return 0
    # exact round half up of 2^14 * sqrt(64 / (index + 0.5)) in integers
    return (math.isqrt((1 << 37) // (2 * index + 1)) + 1) // 2


SEED_TABLE = np.array([seed_entry(index) for index in range(64)], dtype=np.int64)


def reciprocal_sqrt(pivot):
    """Return (r, error) for an integer or an array of pivots d (frac 22)."""
    d = np.asarray(pivot, dtype=np.int64)
    error = d <= 0
    d = np.where(error, 1, d)

    # clamp a pivot of one or more to just below one, because only the wrap of a failed factor reaches it
    d = np.minimum(d, PIVOT_LIMIT - 1)

    leading_zeros = WORKING_BITS - np.frexp(d.astype(np.float64))[1].astype(np.int64)
    shift = (leading_zeros - 2) >> 1
    mantissa = d << (2 * shift)
    index = (mantissa >> 16) & 63

    y0 = SEED_TABLE[index]
    q = (y0 * y0) >> 14
    r = (mantissa * q) >> 22
    s = np.maximum(3 * (1 << 14) - r, 0)
    y1 = (y0 * s) >> 15
    reciprocal = y1 << shift

    if reciprocal.ndim == 0:
        return int(reciprocal), bool(error)
    return reciprocal, error


# statistics

@dataclass
class Ranges:
    """Largest magnitudes seen before saturation or wrap, and event counts."""
    values: dict = field(default_factory=dict)
    events: dict = field(default_factory=dict)

    def see(self, name, value):
        magnitude = int(np.max(np.abs(value))) if np.size(value) else 0
        self.values[name] = max(self.values.get(name, 0), magnitude)

    def see_minimum(self, name, value):
        magnitude = int(np.min(value))
        self.values[name] = min(self.values.get(name, magnitude), magnitude)

    def count(self, name, number):
        self.events[name] = self.events.get(name, 0) + int(number)

    def merge(self, other):
        for name, value in other.values.items():
            if name.endswith("_min"):
                self.values[name] = min(self.values.get(name, value), value)
            else:
                self.values[name] = max(self.values.get(name, 0), value)
        for name, number in other.events.items():
            self.count(name, number)


# cholesky

@dataclass
class Factor:
    layers: int
    factor_re: list
    factor_im: list
    reciprocal: list
    pivots: list
    pivot_error: bool


def factorize(gram_re, gram_im, ranges=None):
    """Factor the lower triangle of a (16-bit, frac 15) as L L^H."""
    if ranges is None:
        ranges = Ranges()
    layers = len(gram_re)
    working_re = [[0] * layers for _ in range(layers)]
    working_im = [[0] * layers for _ in range(layers)]
    for i in range(layers):
        for j in range(i + 1):
            working_re[i][j] = int(gram_re[i][j]) << GRAM_SHIFT
            if i != j:
                working_im[i][j] = int(gram_im[i][j]) << GRAM_SHIFT

    factor_re = [[0] * layers for _ in range(layers)]
    factor_im = [[0] * layers for _ in range(layers)]
    reciprocal = [0] * layers
    pivots = [0] * layers
    pivot_error = False

    for j in range(layers):
        pivots[j] = working_re[j][j]
        reciprocal[j], error = reciprocal_sqrt(pivots[j])
        pivot_error |= error
        if pivots[j] >= PIVOT_LIMIT:
            ranges.count("pivot_clamped", 1)
        ranges.see("r", reciprocal[j])
        ranges.see_minimum("r_min", reciprocal[j])

        # scaled column
        for i in range(j + 1, layers):
            for part_in, part_out in ((working_re, factor_re), (working_im, factor_im)):
                exact = rnd(part_in[i][j] * reciprocal[j], FACTOR_ROUNDING)
                ranges.see("L", exact)
                if exact != sat(exact, FACTOR_BITS):
                    ranges.count("L_saturated", 1)
                part_out[i][j] = sat(exact, FACTOR_BITS)

        # trailing update
        for k in range(j + 1, layers):
            lk_re = factor_re[k][j]
            lk_im = factor_im[k][j]
            for i in range(k, layers):
                li_re = factor_re[i][j]
                li_im = factor_im[i][j]
                product_re = li_re * lk_re + li_im * lk_im
                exact = working_re[i][k] - rnd(product_re, UPDATE_ROUNDING)
                ranges.see("A", exact)
                working_re[i][k] = wrap(exact, WORKING_BITS)
                if exact != working_re[i][k]:
                    ranges.count("A_wrapped", 1)
                if i == k:
                    continue
                product_im = li_im * lk_re - li_re * lk_im
                exact = working_im[i][k] - rnd(product_im, UPDATE_ROUNDING)
                ranges.see("A", exact)
                working_im[i][k] = wrap(exact, WORKING_BITS)
                if exact != working_im[i][k]:
                    ranges.count("A_wrapped", 1)

    return Factor(layers, factor_re, factor_im, reciprocal, pivots, pivot_error)


# forward and back substitution

def scale(difference, reciprocal, ranges, name):
    exact = rnd(difference * reciprocal, SCALE_ROUNDING)
    ranges.see(name, exact)
    saturated = sat(exact, OUTPUT_BITS)
    ranges.count(name + "_saturated", np.count_nonzero(saturated != exact))
    return saturated


def accumulate(total, exact_total, addend, ranges, name):
    exact_total += addend
    ranges.see(name, exact_total)
    return wrap(total + addend, SUM_BITS), exact_total


def substitute(factor, vector_re, vector_im, ranges=None):
    """Solve L L^H x = y for every row of y (B x K, 16-bit, frac 15)."""
    if ranges is None:
        ranges = Ranges()
    layers = factor.layers
    vectors = np.asarray(vector_re).shape[0]
    lower_re = np.array(factor.factor_re, dtype=np.int64)
    lower_im = np.array(factor.factor_im, dtype=np.int64)

    input_re = np.asarray(vector_re, dtype=np.int64) << 1
    input_im = np.asarray(vector_im, dtype=np.int64) << 1
    sum_re = np.zeros((vectors, layers), dtype=np.int64)
    sum_im = np.zeros((vectors, layers), dtype=np.int64)
    exact_re = np.zeros((vectors, layers), dtype=np.int64)
    exact_im = np.zeros((vectors, layers), dtype=np.int64)
    forward_re = np.zeros((vectors, layers), dtype=np.int64)
    forward_im = np.zeros((vectors, layers), dtype=np.int64)

    # forward
    for j in range(layers):
        r = factor.reciprocal[j]
        forward_re[:, j] = scale(input_re[:, j] - sum_re[:, j], r, ranges, "z")
        forward_im[:, j] = scale(input_im[:, j] - sum_im[:, j], r, ranges, "z")
        if j == layers - 1:
            break
        column_re = lower_re[j + 1:, j][None, :]
        column_im = lower_im[j + 1:, j][None, :]
        z_re = forward_re[:, j][:, None]
        z_im = forward_im[:, j][:, None]
        addend_re = rnd(column_re * z_re - column_im * z_im, PRODUCT_ROUNDING)
        addend_im = rnd(column_re * z_im + column_im * z_re, PRODUCT_ROUNDING)
        sum_re[:, j + 1:], exact_re[:, j + 1:] = accumulate(
            sum_re[:, j + 1:], exact_re[:, j + 1:], addend_re, ranges, "s")
        sum_im[:, j + 1:], exact_im[:, j + 1:] = accumulate(
            sum_im[:, j + 1:], exact_im[:, j + 1:], addend_im, ranges, "s")

    # back
    upper_re = forward_re << 5
    upper_im = forward_im << 5
    sum_re[:] = 0
    sum_im[:] = 0
    exact_re[:] = 0
    exact_im[:] = 0
    estimate_re = np.zeros((vectors, layers), dtype=np.int64)
    estimate_im = np.zeros((vectors, layers), dtype=np.int64)
    for j in reversed(range(layers)):
        r = factor.reciprocal[j]
        estimate_re[:, j] = scale(upper_re[:, j] - sum_re[:, j], r, ranges, "x")
        estimate_im[:, j] = scale(upper_im[:, j] - sum_im[:, j], r, ranges, "x")
        if j == 0:
            break
        row_re = lower_re[j, :j][None, :]
        row_im = lower_im[j, :j][None, :]
        x_re = estimate_re[:, j][:, None]
        x_im = estimate_im[:, j][:, None]
        addend_re = rnd(row_re * x_re + row_im * x_im, PRODUCT_ROUNDING)
        addend_im = rnd(row_re * x_im - row_im * x_re, PRODUCT_ROUNDING)
        sum_re[:, :j], exact_re[:, :j] = accumulate(
            sum_re[:, :j], exact_re[:, :j], addend_re, ranges, "c")
        sum_im[:, :j], exact_im[:, :j] = accumulate(
            sum_im[:, :j], exact_im[:, :j], addend_im, ranges, "c")

    return estimate_re, estimate_im


def output_exponent(gram_exponent, mf_exponent):
    return sat(mf_exponent - gram_exponent + EXPONENT_OFFSET, EXPONENT_BITS)


# lanes and beats

def to_signed(value, width):
    return wrap(int(value), width)


def pack_lanes(pairs):
    """Pack up to four (re, im) pairs into a 128-bit beat, lane 0 in the low bits."""
    data = 0
    for lane, (re, im) in enumerate(pairs):
        word = ((int(im) & 0xFFFF) << 16) | (int(re) & 0xFFFF)
        data |= word << (LANE_BITS * lane)
    return data


def unpack_lanes(data):
    pairs = []
    for lane in range(LANES):
        word = (data >> (LANE_BITS * lane)) & 0xFFFFFFFF
        pairs.append((to_signed(word & 0xFFFF, 16), to_signed(word >> 16, 16)))
    return pairs


@dataclass
class Beat:
    last: int
    data: int
    exponent: int = 0


@dataclass
class BlockConfig:
    layers: int
    block_size: int
    gram_exponent: int = 0
    mf_exponent: int = 0


@dataclass
class BlockResult:
    config: BlockConfig
    gram_exponent: int
    mf_exponent: int
    gram_re: np.ndarray
    gram_im: np.ndarray
    vector_re: np.ndarray
    vector_im: np.ndarray
    estimate_re: np.ndarray
    estimate_im: np.ndarray
    factor: Factor
    errors: int
    ranges: Ranges


@dataclass
class StreamResult:
    estimates: list
    errors: list
    blocks: list


def take_block_beats(beats, start, count, stream):
    if start + count > len(beats):
        raise ValueError(f"{stream} stream ends inside a block "
                         f"({len(beats)} beats, block needs {start + count})")
    block = beats[start:start + count]
    framing_error = any(beat.last != (index == count - 1) for index, beat in enumerate(block))
    return block, framing_error


def run_streams(configs, gram_beats, mf_beats):
    """Turn input beats and per-block (K, B) into estimate beats and error bits."""
    estimates = []
    errors = []
    blocks = []
    gram_position = 0
    mf_position = 0

    for config in configs:
        layers = config.layers
        row_beats = beats_per_row(layers)
        ranges = Ranges()

        gram_count = layers * row_beats
        block, gram_framing = take_block_beats(gram_beats, gram_position, gram_count, "Gram")
        gram_position += gram_count
        gram_exponent = block[0].exponent
        gram_re = np.zeros((layers, layers), dtype=np.int64)
        gram_im = np.zeros((layers, layers), dtype=np.int64)
        for i in range(layers):
            for b in range(row_beats):
                for lane, (re, im) in enumerate(unpack_lanes(block[i * row_beats + b].data)):
                    j = LANES * b + lane
                    if j < layers:
                        gram_re[i, j] = re
                        gram_im[i, j] = im

        mf_count = config.block_size * row_beats
        block, mf_framing = take_block_beats(mf_beats, mf_position, mf_count, "matched-filter")
        mf_position += mf_count
        mf_exponent = block[0].exponent
        vector_re = np.zeros((config.block_size, layers), dtype=np.int64)
        vector_im = np.zeros((config.block_size, layers), dtype=np.int64)
        for v in range(config.block_size):
            for b in range(row_beats):
                for lane, (re, im) in enumerate(unpack_lanes(block[v * row_beats + b].data)):
                    j = LANES * b + lane
                    if j < layers:
                        vector_re[v, j] = re
                        vector_im[v, j] = im

        factor = factorize(gram_re, gram_im, ranges)
        estimate_re, estimate_im = substitute(factor, vector_re, vector_im, ranges)

        exponent = output_exponent(gram_exponent, mf_exponent)
        for v in range(config.block_size):
            for b in range(row_beats):
                pairs = []
                for lane in range(LANES):
                    j = LANES * b + lane
                    if j < layers:
                        pairs.append((estimate_re[v, j], estimate_im[v, j]))
                    else:
                        pairs.append((0, 0))
                final = v == config.block_size - 1 and b == row_beats - 1
                estimates.append(Beat(int(final), pack_lanes(pairs), exponent))

        block_errors = 0
        if gram_framing:
            block_errors |= ERROR_GRAM_FRAMING
        if mf_framing:
            block_errors |= ERROR_MF_FRAMING
        if factor.pivot_error:
            block_errors |= ERROR_PIVOT
        errors.append(block_errors)
        blocks.append(BlockResult(config, gram_exponent, mf_exponent, gram_re, gram_im,
                                  vector_re, vector_im, estimate_re, estimate_im,
                                  factor, block_errors, ranges))

    if gram_position != len(gram_beats) or mf_position != len(mf_beats):
        raise ValueError("input beats left over after the last block")
    return StreamResult(estimates, errors, blocks)


# double-precision reference

def hermitian_from_lower(gram_re, gram_im):
    lower = np.tril(np.asarray(gram_re, dtype=np.float64) + 1j * np.asarray(gram_im, dtype=np.float64), -1)
    diagonal = np.diag(np.diag(np.asarray(gram_re, dtype=np.float64)))
    return lower + lower.conj().T + diagonal


def reference_solve(gram_re, gram_im, vector_re, vector_im):
    """Double-precision x = A^-1 y in estimate units (frac 11), one row per vector."""
    matrix = hermitian_from_lower(gram_re, gram_im) / (1 << INPUT_FRACTION)
    vectors = (np.asarray(vector_re, dtype=np.float64) + 1j * np.asarray(vector_im, dtype=np.float64))
    vectors /= 1 << INPUT_FRACTION
    solution = np.linalg.solve(matrix, vectors.T).T
    return solution * (1 << OUTPUT_FRACTION)


def error_power(estimate_re, estimate_im, reference):
    estimate = np.asarray(estimate_re, dtype=np.float64) + 1j * np.asarray(estimate_im, dtype=np.float64)
    return float(np.sum(np.abs(estimate - reference) ** 2)), float(np.sum(np.abs(reference) ** 2))


def evm_db(error, signal):
    if error == 0:
        return -math.inf
    return 10 * math.log10(error / signal)


def block_evm(block):
    reference = reference_solve(block.gram_re, block.gram_im, block.vector_re, block.vector_im)
    return error_power(block.estimate_re, block.estimate_im, reference)


# case files

def read_hex(path, digits):
    values = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if len(line) != digits or any(character not in "0123456789abcdefABCDEF" for character in line):
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {line!r}")
        values.append(int(line, 16))
    return values


def read_beats(path, exponents, counts):
    beats = []
    for value in read_hex(path, 33):
        if value >> 128 > 1:
            raise ValueError(f"{path}: last digit is not 0 or 1")
        beats.append(Beat(value >> 128, value & ((1 << 128) - 1)))
    position = 0
    for exponent, count in zip(exponents, counts):
        for beat in beats[position:position + count]:
            beat.exponent = exponent
        position += count
    return beats


def read_case(directory):
    """Return (configs, gram beats, matched-filter beats) of a case folder."""
    configs = []
    for value in read_hex(directory / "config.hex", 8):
        configs.append(BlockConfig(value >> 24, (value >> 16) & 0xFF,
                                   to_signed(value >> 8, 8), to_signed(value, 8)))
    rows = [config.layers * beats_per_row(config.layers) for config in configs]
    vectors = [config.block_size * beats_per_row(config.layers) for config in configs]
    gram = read_beats(directory / "gram.hex", [config.gram_exponent for config in configs], rows)
    mf = read_beats(directory / "mf.hex", [config.mf_exponent for config in configs], vectors)
    return configs, gram, mf


def compare_case(directory):
    """Run the model on a case folder and list every difference from its expected files."""
    configs, gram, mf = read_case(directory)
    result = run_streams(configs, gram, mf)
    differences = []

    expected = read_hex(directory / "estimate.hex", 35)
    if len(expected) != len(result.estimates):
        differences.append(f"{len(expected)} estimate beats expected, model gives {len(result.estimates)}")
    for number, (value, beat) in enumerate(zip(expected, result.estimates)):
        computed = (beat.last << 136) | ((beat.exponent & 0xFF) << 128) | beat.data
        if value != computed:
            differences.append(f"estimate beat {number}: expected {value:035x}, model {computed:035x}")

    expected = read_hex(directory / "errors.hex", 1)
    if expected != result.errors:
        differences.append(f"errors expected {expected}, model {result.errors}")

    expected = read_hex(directory / "count.hex", 8)
    computed = [len(configs), len(gram), len(mf), len(result.estimates)]
    if expected != computed:
        differences.append(f"counts expected {expected}, model {computed}")
    return differences, result

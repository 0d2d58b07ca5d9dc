import math
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ruhr_det_model as model

import numpy as np
import pytest

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ("short", "workload", "sizes", "framing", "pivot", "exponents", "descriptors")
ACCURACY_LIMIT_DB = -40.0


def case_path(name):
    path = CASES / name
    if not (path / "estimate.hex").is_file():
        pytest.fail(f"case {name} is missing, run make cases")
    return path


# reciprocal square root

def test_seed_table_formula():
    for index in range(16):
        assert model.SEED_TABLE[index] == 0
    for index in range(16, 64):
        exact = 2 ** 14 / math.sqrt((index + 0.5) / 64)
        assert model.SEED_TABLE[index] == math.floor(exact + 0.5)
        assert 0 < model.SEED_TABLE[index] < 1 << 16

    # typed in from the formula
    assert model.SEED_TABLE[16] == 32268
    assert model.SEED_TABLE[32] == 22992
    assert model.SEED_TABLE[63] == 16448


def test_reciprocal_error_over_all_pivots():
    pivots = np.arange(1, model.PIVOT_LIMIT, dtype=np.int64)
    reciprocal, error = model.reciprocal_sqrt(pivots)
    assert not error.any()
    assert reciprocal.max() < 1 << 28
    relative = reciprocal / 2.0 ** 14 * np.sqrt(pivots / 2.0 ** 22) - 1
    worst = float(np.max(np.abs(relative)))
    print(f"reciprocal square root: worst relative error {worst:.3e} "
          f"({relative.min():.3e} to {relative.max():.3e})")
    assert worst < 4e-4


def test_pivot_replacement():
    replaced = model.reciprocal_sqrt(1)[0]
    for pivot in (0, -1, -(1 << 23)):
        assert model.reciprocal_sqrt(pivot) == (replaced, True)
    assert model.reciprocal_sqrt(1) == (replaced, False)
    assert replaced == 33543168


# fixed point against double precision

def test_well_conditioned_solve():
    rng = np.random.default_rng(7)
    layers = 16
    noise = rng.standard_normal((layers, layers)) + 1j * rng.standard_normal((layers, layers))
    matrix = np.round((0.6 * np.eye(layers) + 0.02 * (noise + noise.conj().T)) * 2 ** 15)
    gram_re = matrix.real.astype(np.int64)
    gram_im = matrix.imag.astype(np.int64)
    vectors = rng.uniform(-0.5, 0.5, (32, layers)) + 1j * rng.uniform(-0.5, 0.5, (32, layers))
    vector_re = np.round(vectors.real * 2 ** 15).astype(np.int64)
    vector_im = np.round(vectors.imag * 2 ** 15).astype(np.int64)

    factor = model.factorize(gram_re, gram_im)
    assert not factor.pivot_error
    cholesky = np.linalg.cholesky(model.hermitian_from_lower(gram_re, gram_im) / 2 ** 15)
    lower = (np.array(factor.factor_re) + 1j * np.array(factor.factor_im)) / 2 ** 16
    assert np.max(np.abs(np.tril(lower - cholesky, -1))) * 2 ** 16 < 2
    relative = np.array(factor.reciprocal) / 2 ** 14 * np.diag(cholesky).real - 1
    assert np.max(np.abs(relative)) < 4e-4

    estimate_re, estimate_im = model.substitute(factor, vector_re, vector_im)
    reference = model.reference_solve(gram_re, gram_im, vector_re, vector_im)
    figure = model.evm_db(*model.error_power(estimate_re, estimate_im, reference))
    print(f"well-conditioned solve: EVM {figure:.1f} dB")
    assert figure < -60


def test_accuracy_on_workload():
    _, result = model.compare_case(case_path("workload"))
    figures = [model.evm_db(*model.block_evm(block)) for block in result.blocks]
    print("workload EVM per block (dB): " + ", ".join(f"{figure:.1f}" for figure in figures))
    assert len(figures) == 5
    assert max(figures) <= ACCURACY_LIMIT_DB


@pytest.mark.parametrize("name", CASE_NAMES)
def test_accuracy_per_block(name):
    _, result = model.compare_case(case_path(name))
    for number, block in enumerate(result.blocks):
        if block.factor.pivot_error:
            continue
        figure = model.evm_db(*model.block_evm(block))
        assert figure <= ACCURACY_LIMIT_DB, f"{name} block {number}: EVM {figure:.1f} dB"


def test_accuracy_measure_fails_on_a_bad_model(monkeypatch):
    correct = model.reciprocal_sqrt

    def high_by_one_percent(pivot):
        reciprocal, error = correct(pivot)
        return reciprocal * 101 // 100, error

    monkeypatch.setattr(model, "reciprocal_sqrt", high_by_one_percent)
    _, result = model.compare_case(case_path("workload"))
    figures = [model.evm_db(*model.block_evm(block)) for block in result.blocks]
    assert min(figures) > ACCURACY_LIMIT_DB


# stored cases

@pytest.mark.parametrize("name", CASE_NAMES)
def test_stored_case_matches_model(name):
    differences, _ = model.compare_case(case_path(name))
    assert not differences, "\n".join(differences[:10])


def test_wrong_rounding_is_caught(monkeypatch):
    monkeypatch.setattr(model, "rnd", lambda value, shift: value >> shift)
    differences, _ = model.compare_case(case_path("short"))
    assert len(differences) > 100


def test_wrong_seed_table_is_caught(monkeypatch):
    table = model.SEED_TABLE.copy()
    table[16:] = [math.floor(2 ** 14 / math.sqrt((index + 0.5) / 64)) for index in range(16, 64)]
    monkeypatch.setattr(model, "SEED_TABLE", table)
    differences, _ = model.compare_case(case_path("short"))
    assert differences


def test_corrupted_expected_file_is_caught(tmp_path):
    copy = tmp_path / "short"
    shutil.copytree(case_path("short"), copy)
    lines = (copy / "estimate.hex").read_text().splitlines()
    digit = "1" if lines[5][-1] != "1" else "2"
    lines[5] = lines[5][:-1] + digit
    (copy / "estimate.hex").write_text("\n".join(lines) + "\n")
    differences, _ = model.compare_case(copy)
    assert len(differences) == 1

    (copy / "errors.hex").write_text("0\n4\n0\n")
    differences, _ = model.compare_case(copy)
    assert len(differences) == 2

    (copy / "errors.hex").write_text("0\nx\n0\n")
    with pytest.raises(ValueError):
        model.compare_case(copy)


# framing

def test_framing_rules():
    configs, gram, mf = model.read_case(case_path("framing"))
    result = model.run_streams(configs, gram, mf)
    gram_framing = model.ERROR_GRAM_FRAMING
    mf_framing = model.ERROR_MF_FRAMING
    assert result.errors == [gram_framing, gram_framing, gram_framing, mf_framing, mf_framing,
                             gram_framing | mf_framing, 0, 0]
    assert result.errors == model.read_hex(case_path("framing") / "errors.hex", 1)

    # block 0 carries its only last flag at beat 32 of 64
    assert [beat.last for beat in gram[:64]] == [int(index == 31) for index in range(64)]

    # data are used as received, whatever the last flags say
    for stream in (gram, mf):
        position = 0
        for config in configs:
            rows = model.beats_per_row(config.layers)
            count = rows * (config.layers if stream is gram else config.block_size)
            for index in range(count):
                stream[position + index].last = int(index == count - 1)
            position += count
    clean = model.run_streams(configs, gram, mf)
    assert clean.errors == [0] * len(configs)
    assert [beat.data for beat in clean.estimates] == [beat.data for beat in result.estimates]
    assert [beat.last for beat in clean.estimates] == [beat.last for beat in result.estimates]


def test_stream_length_must_match_descriptors():
    configs, gram, mf = model.read_case(case_path("short"))
    with pytest.raises(ValueError):
        model.run_streams(configs, gram[:-1], mf)
    with pytest.raises(ValueError):
        model.run_streams(configs, gram, mf + mf[:1])


def test_padding_and_diagonal_imaginary_parts_are_ignored():
    configs, gram, mf = model.read_case(case_path("sizes"))
    result = model.run_streams(configs, gram, mf)
    padding = 0
    position = 0
    for config, block in zip(configs, result.blocks):
        rows = model.beats_per_row(config.layers)
        for i in range(config.layers):
            for b in range(rows):
                beat = gram[position + i * rows + b]
                pairs = [(0, 0) if model.LANES * b + lane >= config.layers else pair
                         for lane, pair in enumerate(model.unpack_lanes(beat.data))]
                padding += model.unpack_lanes(beat.data) != pairs
                if i // model.LANES == b:
                    pairs[i % model.LANES] = (pairs[i % model.LANES][0], 0)
                beat.data = model.pack_lanes(pairs)
        position += config.layers * rows
    clean = model.run_streams(configs, gram, mf)
    assert [beat.data for beat in clean.estimates] == [beat.data for beat in result.estimates]
    assert padding > 0
    assert any(np.diag(block.gram_im).any() for block in result.blocks)


def test_pivot_case():
    _, result = model.compare_case(case_path("pivot"))
    assert result.errors == [model.ERROR_PIVOT] * 3 + [0]
    first, indefinite, singular, good = (block.factor.pivots for block in result.blocks)
    assert first[0] == 0
    assert indefinite[11] < 0 and min(indefinite[:11]) > 0
    assert singular[-1] == 0 and min(singular[:-1]) > 0
    assert min(good) > 0
    assert not result.blocks[0].estimate_re[:, 0].any()
    assert not result.blocks[0].estimate_im[:, 0].any()


def test_estimate_exponent_saturates():
    configs, _, _ = model.read_case(case_path("exponents"))
    exponents = [model.output_exponent(config.gram_exponent, config.mf_exponent) for config in configs]
    assert 127 in exponents and -128 in exponents
    assert model.output_exponent(-128, 127) == 127
    assert model.output_exponent(127, -128) == -128
    assert model.output_exponent(-60, 63) == 127

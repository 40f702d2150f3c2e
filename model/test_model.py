# Hermon-CCP reference model tests

import os
import random
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ccp_model as model
import gen_cases

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
RELEASE_DIRECTORY = os.path.join(CASE_DIRECTORY, "release_1_0_1")
SHAPES = [(width, height) for width in model.SIZES for height in model.SIZES]

# Measured worst case 4.51 ulp below the exact value, at most 0.96 ulp above
RECIP_BOUND_ULP = 5.0

# Measured worst case 1.31 Q10 steps over 1000 noise-like blocks, on c0 and c5
COEF_TOLERANCE = 1.5 / 1024

# Measured worst case 1.66 steps on video-like content at the reset lambda
PREDICTION_TOLERANCE = 2.0


# Random content

def random_luma(rng, width, height):
    rows, columns = model.luma_plane_shape(width, height)
    return [[rng.randrange(1024) for _ in range(columns)] for _ in range(rows)]


def random_chroma(rng, width, height):
    count = model.template_count(width, height)
    return ([rng.randrange(1024) for _ in range(count)],
            [rng.randrange(1024) for _ in range(count)])


def random_ld(rng, width, height):
    return [[rng.randrange(1024) for _ in range(width + 8)] for _ in range(height + 8)]


# Integer arithmetic

def test_integer_arithmetic():
    assert model.wrap64(1 << 63) == -(1 << 63)
    assert model.wrap64(-(1 << 63) - 1) == (1 << 63) - 1
    assert model.sat32(1 << 40) == (1 << 31) - 1
    assert model.sat32(-(1 << 40)) == -(1 << 31)
    assert model.rshr(3, 1) == 2
    assert model.rshr(-3, 1) == -1
    assert model.rshr(-5, 2) == -1
    assert model.rshr(-6, 2) == -1
    assert model.rshr(-7, 2) == -2
    with pytest.raises(AssertionError):
        model.rshr(1, 0)


# Descriptor

def test_descriptor_round_trip():
    for width, height in SHAPES:
        for above in (0, 1):
            for left in (0, 1):
                word = model.encode_descriptor(width, height, above, left, 0xA5, 0x3FFFF)
                fields = model.decode_descriptor(word)
                assert (fields["width"], fields["height"], fields["above"], fields["left"],
                        fields["tag"], fields["desc_error"]) == (width, height, above, left, 0xA5, 0)


def test_descriptor_invalid_code():
    fields = model.decode_descriptor(0b0111)
    assert (fields["width"], fields["height"], fields["desc_error"]) == (16, 8, 1)
    assert model.decode_descriptor(0b1100)["height"] == 16


# Stream

def test_beats_per_block():
    assert model.beat_count(16, 16) == 484
    assert model.beat_count(8, 8) == 220
    assert model.beat_count(4, 4) == 136
    assert [model.template_count(n, n) for n in model.SIZES] == [84, 132, 228]
    assert [model.beats_per_row(n) for n in model.SIZES] == [9, 11, 17]
    for width, height in SHAPES:
        assert model.template_count(width, height) % 3 == 0


def test_stream_round_trip():
    rng = random.Random(1)
    for width, height in SHAPES:
        luma = random_luma(rng, width, height)
        cb, cr = random_chroma(rng, width, height)
        beats = model.encode_stream(luma, cb, cr, width, height)
        assert len(beats) == model.beat_count(width, height)
        decoded = model.decode_stream(beats, width, height)
        assert decoded["luma"] == luma
        assert decoded["cb"] == cb and decoded["cr"] == cr
        assert decoded["stream_error"] == 0
        assert beats[0] >> 60 == model.HEADER_FIRST | model.HEADER_ROW_START
        assert beats[-1] >> 60 == model.HEADER_CHROMA | model.HEADER_LAST


def test_stream_header_errors():
    rng = random.Random(2)
    width, height = 8, 4
    luma = random_luma(rng, width, height)
    cb, cr = random_chroma(rng, width, height)
    beats = model.encode_stream(luma, cb, cr, width, height)
    for index in (0, 1, 10, 11, len(beats) - 2, len(beats) - 1):
        for bit in range(60, 64):
            broken = list(beats)
            broken[index] ^= 1 << bit
            decoded = model.decode_stream(broken, width, height)
            assert decoded["stream_error"] == 1
            assert decoded["mismatches"] == [index]
            assert decoded["luma"] == luma and decoded["cb"] == cb


# Downsampling

def test_downsampling_direct():
    rng = random.Random(3)
    for width, height in SHAPES:
        luma = random_luma(rng, width, height)
        ld = model.downsample(luma, width, height)

        def sample(row, column):
            return luma[row - model.LUMA_ROW0][column - model.LUMA_COL0]

        for y in range(-7, height + 1):
            for x in range(-7, width + 1):
                total = 4
                for row in (2 * y, 2 * y + 1):
                    total += 2 * sample(row, 2 * x) + sample(row, 2 * x - 1) + sample(row, 2 * x + 1)
                assert model.ld_at(ld, x, y) == total >> 3


# Sums

def test_sums_direct():
    rng = random.Random(4)
    for width, height in SHAPES:
        ld = random_ld(rng, width, height)
        cb, cr = random_chroma(rng, width, height)
        for above in (0, 1):
            for left in (0, 1):
                sums = model.accumulate(ld, cb, cr, width, height, above, left)
                expected = [0] * 42
                t = 0
                for y in range(-6, height):
                    for x in range(-6, width):
                        if y >= 0 and x >= 0:
                            continue
                        if (above if y < 0 else left):
                            r = model.regressor(ld, x, y)
                            s = 0
                            for i in range(7):
                                for j in range(i, 7):
                                    expected[s] += r[i] * r[j]
                                    s += 1
                            for i in range(7):
                                expected[28 + i] += r[i] * cb[t]
                                expected[35 + i] += r[i] * cr[t]
                        t += 1
                assert t == model.template_count(width, height)
                assert sums == expected


def test_sums_bound():
    width = height = 16
    ld = [[1023] * (width + 8) for _ in range(height + 8)]
    count = model.template_count(width, height)
    sums = model.accumulate(ld, [1023] * count, [1023] * count, width, height, 1, 1)
    assert max(sums) < 1 << 28


# Reciprocal

def test_seed_table():
    seed = model.seed_table()
    assert len(seed) == 64
    for k, value in enumerate(seed):
        exact = (1 << 37) / (129 + 2 * k)
        assert abs(value - exact) <= 0.5
        assert 0 < value < 1 << 31


def test_reciprocal_bound():
    rng = random.Random(5)
    divisors = set(range(1, 20000))
    divisors.update(rng.randrange(1, 1 << 31) for _ in range(20000))
    for k in range(64):
        start = (1 << 30) + (k << 24)
        divisors.update(range(start, start + 16))
        divisors.update(range(start + (1 << 24) - 16, start + (1 << 24)))
    divisors.add((1 << 31) - 1)
    worst = 0.0
    for divisor in divisors:
        estimate, exponent = model.recip(divisor)
        worst = max(worst, abs(estimate - (1 << (30 + exponent)) / divisor))
    assert worst <= RECIP_BOUND_ULP


def test_recip_mul():
    rng = random.Random(6)
    for _ in range(2000):
        divisor = rng.randrange(1, 1 << 28)
        value = rng.randrange(-(1 << 20), 1 << 20)
        quotient = model.recip_mul(value, model.recip(divisor))
        assert abs(quotient - value * 65536 / divisor) <= 1.0


# Solver

def noise_like_sums(rng, width, height):
    ld = random_ld(rng, width, height)
    weights = [rng.uniform(-0.5, 0.5) for _ in range(6)] + [rng.uniform(0.0, 1.0)]
    cb = []
    cr = []
    for x, y, _ in model.template_positions(width, height):
        value = sum(w * r for w, r in zip(weights, model.regressor(ld, x, y)))
        cb.append(model.clamp(int(round(value + rng.gauss(0.0, 2.0))), 0, 1023))
        cr.append(model.clamp(int(round(1023 - value + rng.gauss(0.0, 2.0))), 0, 1023))
    return model.accumulate(ld, cb, cr, width, height, 1, 1)


def float_solution(sums, lam):
    matrix, cb_vector, cr_vector = model.unpack_sums(sums)
    regularized = np.array(matrix, dtype=float) + lam * np.eye(7)
    return np.linalg.solve(regularized, np.array([cb_vector, cr_vector], dtype=float).T)


@pytest.mark.parametrize("lam", [0, model.RESET_LAMBDA])
def test_solver_against_float(lam):
    rng = random.Random(7)
    for _ in range(40):
        sums = noise_like_sums(rng, rng.choice(model.SIZES), rng.choice(model.SIZES))
        result = model.solve(sums, lam)
        assert result["flags"] == 0
        reference = float_solution(sums, lam)
        for column, key in enumerate(("coef_cb", "coef_cr")):
            difference = np.abs(np.array(result[key]) / 1024.0 - reference[:, column])
            assert difference.max() <= COEF_TOLERANCE


def test_predictions_against_float():
    source = gen_cases.Source(8)
    for _ in range(20):
        block = gen_cases.video_block(source, 16, 16)
        result = model.run_block(gen_cases.descriptor(block), gen_cases.block_beats(block),
                                 model.RESET_LAMBDA)
        assert result["flags"] == 0
        reference = float_solution(result["sums"], model.RESET_LAMBDA)
        positions = [(x, y) for y in range(16) for x in range(16)]
        for (x, y), predicted in zip(positions, result["predictions"]):
            regressors = np.array(model.regressor(result["ld"], x, y), dtype=float)
            for column in range(2):
                expected = min(1023.0, max(0.0, regressors @ reference[:, column]))
                assert abs(predicted[column] - expected) <= PREDICTION_TOLERANCE


def test_multiplication_count():
    rng = random.Random(9)
    assert model.solve(noise_like_sums(rng, 16, 16), model.RESET_LAMBDA)["multiplications"] == 203
    assert model.solve([0] * 42, 0, use_default=1)["multiplications"] == 203


def test_no_neighbours():
    for lam in (0, model.RESET_LAMBDA):
        result = model.solve([0] * 42, lam, use_default=1)
        assert result["flags"] == model.FLAG_DEFAULT
        assert result["coef_cb"] == list(model.DEFAULT_COEFFICIENTS)
        assert result["coef_cr"] == list(model.DEFAULT_COEFFICIENTS)
    assert model.solve([0] * 42, 0, use_default=1)["fail"] == 1


def flat_result(lam):
    block = gen_cases.flat_block(8, 8, 300, 700, 200)
    return model.run_block(gen_cases.descriptor(block), gen_cases.block_beats(block), lam)


def test_fallback_on_flat_block():
    result = flat_result(0)
    assert result["solver"]["fail"] == 1
    assert result["flags"] == model.FLAG_FALLBACK | model.FLAG_DEFAULT
    assert set(result["predictions"]) == {(512, 512)}


def test_flat_block_regularized():
    result = flat_result(model.RESET_LAMBDA)
    assert result["flags"] == 0
    assert set(result["predictions"]) == {(700, 200)}


def saturated_result(release=None):
    block = gen_cases.saturating_block(gen_cases.Source(10), 16, 16)
    arguments = (gen_cases.descriptor(block), gen_cases.block_beats(block), model.RESET_LAMBDA)
    if release is None:
        return model.run_block(*arguments)
    return model.run_block(*arguments, release=release)


def test_saturation_clamps():
    result = saturated_result("1.0.1")
    limits = {model.COEF_LIMIT - 1, -model.COEF_LIMIT}
    assert result["solver"]["saturated"] == 1 and result["solver"]["fail"] == 0
    assert result["solver"]["cb"]["c"][0] in limits and result["solver"]["cr"]["c"][0] in limits


def test_saturation_release_1_1_default_set():
    default = list(model.DEFAULT_COEFFICIENTS)
    for result in (saturated_result(), saturated_result("1.1")):
        assert result["flags"] == model.FLAG_SATURATED | model.FLAG_DEFAULT
        assert result["coef_cb"] == default and result["coef_cr"] == default
        assert set(result["predictions"]) == {(512, 512)}


def test_saturation_release_1_0_1_clamped_set():
    result = saturated_result("1.0.1")
    assert result["flags"] == model.FLAG_SATURATED
    assert result["coef_cb"] == result["solver"]["cb"]["c"]
    assert result["coef_cr"] == result["solver"]["cr"]["c"]
    assert result["coef_cb"] != list(model.DEFAULT_COEFFICIENTS)


def test_releases_agree_without_saturation():
    source = gen_cases.Source(14)
    for above, left in ((1, 1), (1, 0), (0, 1), (0, 0)):
        block = gen_cases.video_block(source, 8, 8, above, left)
        arguments = (gen_cases.descriptor(block), gen_cases.block_beats(block), model.RESET_LAMBDA)
        current = model.run_block(*arguments, release="1.1")
        earlier = model.run_block(*arguments, release="1.0.1")
        assert current["solver"]["saturated"] == 0
        for key in ("flags", "coef_cb", "coef_cr", "pred_words"):
            assert current[key] == earlier[key], key


def test_unknown_release():
    with pytest.raises(KeyError):
        model.solve([0] * 42, model.RESET_LAMBDA, release="1.2")


@pytest.mark.parametrize("release", ["1.0.1", "1.1"])
def test_saturation_not_counted_on_fallback(release):
    sums = [0] * 42
    sums[28 + 6] = (1 << 28) - 1
    result = model.solve(sums, 0, release=release)
    assert result["fail"] == 1 and result["saturated"] == 1
    assert result["flags"] == model.FLAG_FALLBACK | model.FLAG_DEFAULT


@pytest.mark.parametrize("release", ["1.0.1", "1.1"])
def test_saturation_not_counted_without_neighbours(release):
    # Solve the saturating block's own sums as if the descriptor had no neighbours
    sums = saturated_result()["sums"]
    result = model.solve(sums, model.RESET_LAMBDA, use_default=1, release=release)
    assert result["saturated"] == 1
    assert result["flags"] == model.FLAG_DEFAULT


# Filter and packing

def test_default_prediction():
    rng = random.Random(11)
    ld = random_ld(rng, 4, 4)
    default = list(model.DEFAULT_COEFFICIENTS)
    assert set(model.filter_block(ld, default, default, 4, 4)) == {(512, 512)}


def test_filter_clips():
    assert model.predict([32767, 0, 0, 0, 0, 0, 0], [1023] * 6 + [512]) == 1023
    assert model.predict([-32768, 0, 0, 0, 0, 0, 0], [1023] * 6 + [512]) == 0
    assert model.predict([0, 0, 0, 0, 0, 0, -1], [0] * 6 + [512]) == 0
    assert model.predict([1024, 0, 0, 0, 0, 0, 0], [700, 0, 0, 0, 0, 0, 512]) == 700


def test_coefficient_packing():
    coefficients = [-32768, 32767, -1, 0, 1, 1234, -(1 << 19)]
    word = model.pack_coefficients(coefficients)
    assert word < 1 << 116
    assert model.unpack_coefficients(word) == coefficients
    assert "%029x" % model.pack_coefficients(list(model.DEFAULT_COEFFICIENTS)) == "00400" + "0" * 24


def test_luma_bank_image():
    rng = random.Random(12)
    for width, height in SHAPES:
        ld = random_ld(rng, width, height)
        image = model.luma_bank_image(ld, width, height)
        assert len(image) == model.LUMA_BANK_WORDS
        per_row = model.words_per_row(width)
        used = (height + 8) * per_row
        assert all(word == 0 for word in image[used:])
        for y in range(-7, height + 1):
            row = image[(y + 7) * per_row:(y + 8) * per_row]
            samples = [sample for word in row for sample in model.unpack_samples(word)]
            assert samples[:width + 8] == ld[y + 7]
            assert all(sample == 0 for sample in samples[width + 8:])
            assert all(word >> 60 == 0 for word in row)


def test_chroma_bank_image():
    rng = random.Random(13)
    luma = random_luma(rng, 16, 16)
    cb, cr = random_chroma(rng, 16, 16)
    beats = model.encode_stream(luma, cb, cr, 16, 16)
    image = model.chroma_bank_image(beats, 16, 16)
    assert len(image) == 76
    assert model.unpack_samples(image[0]) == [cb[0], cr[0], cb[1], cr[1], cb[2], cr[2]]
    assert all(word >> 60 == 0 for word in image)


# Configuration ring shadow

RING_EDGES = 40
FIRST_LAMBDA = 0x00a5a5
SECOND_LAMBDA = 0x3c3c3c
THIRD_LAMBDA = 0x000001


def guard_start(kind):
    """Edge at which the guard starts, and the ring's inputs that start it."""
    if kind == "update":
        return 2, {2: FIRST_LAMBDA}, (2,), False, ("update", FIRST_LAMBDA)
    if kind == "answer":
        return 2, {}, (2,), False, ("answer", model.RESET_LAMBDA)
    return 0, {}, (), True, ("announce", model.RESET_LAMBDA)


@pytest.mark.parametrize("kind", ["update", "answer", "announce"])
@pytest.mark.parametrize("distance", range(1, 8))
def test_ring_update_in_guard_waits(kind, distance):
    start, updates, requests, announce, first = guard_start(kind)
    updates[start + distance] = SECOND_LAMBDA
    copies = model.ring_copies(RING_EDGES, updates, requests, announce)
    assert copies == [(start,) + first, (start + 8, "waiting", SECOND_LAMBDA)]


@pytest.mark.parametrize("kind", ["update", "answer", "announce"])
def test_ring_update_after_guard_taken(kind):
    start, updates, requests, announce, first = guard_start(kind)
    updates[start + 8] = SECOND_LAMBDA
    copies = model.ring_copies(RING_EDGES, updates, requests, announce)
    assert copies == [(start,) + first, (start + 8, "update", SECOND_LAMBDA)]


def test_ring_last_update_in_guard_wins():
    updates = {2: FIRST_LAMBDA, 4: SECOND_LAMBDA, 9: THIRD_LAMBDA}
    assert model.ring_copies(RING_EDGES, updates) == [
        (2, "update", FIRST_LAMBDA), (10, "waiting", THIRD_LAMBDA)]


def test_ring_update_at_expiry_drops_waiting_value():
    updates = {2: FIRST_LAMBDA, 5: SECOND_LAMBDA, 10: THIRD_LAMBDA}
    assert model.ring_copies(RING_EDGES, updates) == [
        (2, "update", FIRST_LAMBDA), (10, "update", THIRD_LAMBDA)]


def test_ring_waiting_update_restarts_guard():
    updates = {2: FIRST_LAMBDA, 5: SECOND_LAMBDA, 11: THIRD_LAMBDA}
    assert model.ring_copies(RING_EDGES, updates) == [
        (2, "update", FIRST_LAMBDA), (10, "waiting", SECOND_LAMBDA), (18, "waiting", THIRD_LAMBDA)]


def test_ring_waiting_update_serves_as_answer():
    updates = {2: FIRST_LAMBDA, 6: SECOND_LAMBDA}
    assert model.ring_copies(RING_EDGES, updates, requests=range(4, 11)) == [
        (2, "update", FIRST_LAMBDA), (10, "waiting", SECOND_LAMBDA)]


def test_ring_waiting_update_serves_as_announce():
    ring = model.RingShadow(announce=False)
    copies = []
    for edge in range(RING_EDGES):
        result = ring.step({2: FIRST_LAMBDA, 5: SECOND_LAMBDA}.get(edge), announce=edge == 6)
        if result is not None:
            copies.append((edge,) + result)
    assert copies == [(2, "update", FIRST_LAMBDA), (10, "waiting", SECOND_LAMBDA)]


def test_ring_request_answered_every_guard():
    assert model.ring_copies(20, {}, requests=range(3, 20)) == [
        (3, "answer", model.RESET_LAMBDA), (11, "answer", model.RESET_LAMBDA),
        (19, "answer", model.RESET_LAMBDA)]


def test_ring_update_held_high():
    updates = {edge: edge for edge in range(20)}
    assert model.ring_copies(20, updates) == [
        (0, "update", 0), (8, "update", 8), (16, "update", 16)]


# Generated cases

CASE_NAMES = ["workload16", "sizes", "small", "edges", "edges_l0", "cfg_a", "cfg_b", "malformed", "random"]
RELEASE_FILES = {"1.1": (CASE_DIRECTORY, gen_cases.HEADER_LINE),
                 "1.0.1": (RELEASE_DIRECTORY, gen_cases.RELEASE_HEADER_LINE)}


def read_lines(path, header):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == header
    return lines[1:]


def read_hex(name, suffix, release="1.1"):
    directory, header = RELEASE_FILES[release]
    return [int(line, 16) for line in read_lines(os.path.join(directory, "%s.%s.hex" % (name, suffix)), header)]


def test_case_list():
    for directory, header in RELEASE_FILES.values():
        lines = read_lines(os.path.join(directory, "cases.txt"), header)
        assert [line.split()[0] for line in lines] == CASE_NAMES


def test_release_case_lists_agree():
    current = read_lines(os.path.join(CASE_DIRECTORY, "cases.txt"), gen_cases.HEADER_LINE)
    earlier = read_lines(os.path.join(RELEASE_DIRECTORY, "cases.txt"), gen_cases.RELEASE_HEADER_LINE)
    assert current == earlier


@pytest.mark.parametrize("release", ["1.1", "1.0.1"])
@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_model(name, release):
    descriptors = read_hex(name, "desc")
    beats = read_hex(name, "beats")
    lambdas = read_hex(name, "lambda")
    expected = {suffix: read_hex(name, suffix) for suffix in ("sums", "luma")}
    expected.update({suffix: read_hex(name, suffix, release) for suffix in ("pred", "coef", "flags")})
    produced = {suffix: [] for suffix in expected}
    position = 0
    for descriptor, lam in zip(descriptors, lambdas):
        fields = model.decode_descriptor(descriptor)
        count = model.beat_count(fields["width"], fields["height"])
        result = model.run_block(descriptor, beats[position:position + count], lam, release)
        position += count
        produced["pred"] += result["pred_words"]
        produced["sums"] += result["sums"]
        produced["coef"] += [model.pack_coefficients(result["coef_cb"]),
                             model.pack_coefficients(result["coef_cr"])]
        produced["luma"] += result["luma_bank"]
        produced["flags"].append(result["flags"])
    assert len(descriptors) == len(lambdas)
    assert position == len(beats)
    for suffix in expected:
        assert produced[suffix] == expected[suffix], suffix

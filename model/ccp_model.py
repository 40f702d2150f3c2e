# Hermon-CCP reference model

import numpy as np

SIZES = (4, 8, 16)
LUMA_ROW0 = -14
LUMA_COL0 = -15
LD_ORIGIN = 7
LUMA_BANK_WORDS = 96
RESET_LAMBDA = 0x001000
BIAS = 512

HEADER_CHROMA = 8
HEADER_FIRST = 4
HEADER_LAST = 2
HEADER_ROW_START = 1

FLAG_FALLBACK = 1
FLAG_SATURATED = 2
FLAG_DEFAULT = 4
FLAG_STREAM_ERROR = 8

COEF_LIMIT = 1 << 15
BIAS_COEF_LIMIT = 1 << 19
DEFAULT_COEFFICIENTS = (0, 0, 0, 0, 0, 0, 1024)

# Saturated block on the default set, by release
RELEASES = {"1.0.1": False, "1.1": True}
CURRENT_RELEASE = "1.1"


# Integer arithmetic

def wrap64(value):
    return ((value + (1 << 63)) & ((1 << 64) - 1)) - (1 << 63)


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def rshr(value, shift):
    assert shift >= 1
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Descriptor word

def size_code(size):
    return SIZES.index(size)


def decode_size(code):
    return SIZES[min(code, 2)]


def encode_descriptor(width, height, above, left, tag=0, reserved=0):
    word = size_code(width) | (size_code(height) << 2)
    word |= (above & 1) << 4
    word |= (left & 1) << 5
    word |= (tag & 0xFF) << 6
    word |= (reserved & 0x3FFFF) << 14
    return word


def decode_descriptor(word):
    width_code = word & 3
    height_code = (word >> 2) & 3
    return {
        "width": decode_size(width_code),
        "height": decode_size(height_code),
        "above": (word >> 4) & 1,
        "left": (word >> 5) & 1,
        "tag": (word >> 6) & 0xFF,
        "desc_error": int(width_code == 3 or height_code == 3),
    }


# Stream geometry

def beats_per_row(width):
    return -(-(2 * width + 17) // 3)


def words_per_row(width):
    return {4: 2, 8: 3, 16: 4}[width]


def luma_plane_shape(width, height):
    return 2 * height + 16, 3 * beats_per_row(width)


def template_positions(width, height):
    positions = []

    # List above part
    for y in range(-6, 0):
        for x in range(-6, width):
            positions.append((x, y, "above"))

    # List left part
    for y in range(height):
        for x in range(-6, 0):
            positions.append((x, y, "left"))
    return positions


def template_count(width, height):
    return 6 * (width + 6) + 6 * height


def luma_beat_count(width, height):
    return (height + 8) * beats_per_row(width)


def chroma_beat_count(width, height):
    return template_count(width, height) // 3


def beat_count(width, height):
    return luma_beat_count(width, height) + chroma_beat_count(width, height)


def expected_header(width, height, index):
    luma_beats = luma_beat_count(width, height)
    total = beat_count(width, height)
    header = 0
    if index >= luma_beats:
        header |= HEADER_CHROMA
    elif index % beats_per_row(width) == 0:
        header |= HEADER_ROW_START
    if index == 0:
        header |= HEADER_FIRST
    if index == total - 1:
        header |= HEADER_LAST
    return header


def pack_samples(samples):
    word = 0
    for slot, sample in enumerate(samples):
        assert 0 <= sample < 1024
        word |= sample << (10 * slot)
    return word


def unpack_samples(word, count=6):
    return [(word >> (10 * slot)) & 1023 for slot in range(count)]


# Sample stream encode

def encode_stream(luma, cb, cr, width, height):
    rows, columns = luma_plane_shape(width, height)
    assert len(luma) == rows and all(len(row) == columns for row in luma)
    assert len(cb) == len(cr) == template_count(width, height)
    beats = []

    # Pack luma row pairs
    for pair in range(height + 8):
        upper = luma[2 * pair]
        lower = luma[2 * pair + 1]
        for k in range(beats_per_row(width)):
            columns_of_beat = range(3 * k, 3 * k + 3)
            samples = [upper[c] for c in columns_of_beat] + [lower[c] for c in columns_of_beat]
            header = expected_header(width, height, len(beats))
            beats.append((header << 60) | pack_samples(samples))

    # Pack chroma pairs
    for j in range(chroma_beat_count(width, height)):
        samples = []
        for t in range(3 * j, 3 * j + 3):
            samples += [cb[t], cr[t]]
        header = expected_header(width, height, len(beats))
        beats.append((header << 60) | pack_samples(samples))
    return beats


# Sample stream decode

def decode_stream(beats, width, height):
    assert len(beats) == beat_count(width, height)
    rows, columns = luma_plane_shape(width, height)
    luma = [[0] * columns for _ in range(rows)]
    cb = []
    cr = []
    mismatches = []

    # Check headers
    for index, beat in enumerate(beats):
        if (beat >> 60) != expected_header(width, height, index):
            mismatches.append(index)

    # Unpack luma row pairs
    per_row = beats_per_row(width)
    for index in range(luma_beat_count(width, height)):
        pair, k = divmod(index, per_row)
        samples = unpack_samples(beats[index])
        for offset in range(3):
            luma[2 * pair][3 * k + offset] = samples[offset]
            luma[2 * pair + 1][3 * k + offset] = samples[3 + offset]

    # Unpack chroma pairs
    for beat in beats[luma_beat_count(width, height):]:
        samples = unpack_samples(beat)
        for slot in range(3):
            cb.append(samples[2 * slot])
            cr.append(samples[2 * slot + 1])
    return {"luma": luma, "cb": cb, "cr": cr, "mismatches": mismatches,
            "stream_error": int(bool(mismatches))}


# Downsampling

def downsample(luma, width, height):
    plane = np.asarray(luma, dtype=np.int64)
    upper = plane[0::2, :]
    lower = plane[1::2, :]

    # Select luma columns 2x-1, 2x, 2x+1 for x = -7 .. W
    centre = np.arange(-7, width + 1) * 2 - LUMA_COL0
    total = (2 * upper[:, centre] + upper[:, centre - 1] + upper[:, centre + 1]
             + 2 * lower[:, centre] + lower[:, centre - 1] + lower[:, centre + 1] + 4) >> 3
    return [[int(value) for value in row] for row in total]


def ld_at(ld, x, y):
    return ld[y + LD_ORIGIN][x + LD_ORIGIN]


# Regressor

def regressor(ld, x, y):
    centre = ld_at(ld, x, y)
    return [centre,
            ld_at(ld, x, y - 1),
            ld_at(ld, x, y + 1),
            ld_at(ld, x - 1, y),
            ld_at(ld, x + 1, y),
            (centre * centre + 512) >> 10,
            BIAS]


# Sums

def sum_pairs():
    return [(i, j) for i in range(7) for j in range(i, 7)]


def accumulate(ld, cb, cr, width, height, above, left):
    rows = []
    for t, (x, y, part) in enumerate(template_positions(width, height)):
        included = above if part == "above" else left
        if included:
            rows.append(regressor(ld, x, y) + [cb[t], cr[t]])
    sums = [0] * 42
    if not rows:
        return sums
    matrix = np.asarray(rows, dtype=np.int64)
    products = matrix[:, :7].T @ matrix

    # Order by sum index
    for s, (i, j) in enumerate(sum_pairs()):
        sums[s] = int(products[i, j])
    for i in range(7):
        sums[28 + i] = int(products[i, 7])
        sums[35 + i] = int(products[i, 8])
    assert all(0 <= value < (1 << 28) for value in sums)
    return sums


def unpack_sums(sums):
    matrix = [[0] * 7 for _ in range(7)]
    for s, (i, j) in enumerate(sum_pairs()):
        matrix[i][j] = sums[s]
        matrix[j][i] = sums[s]
    return matrix, list(sums[28:35]), list(sums[35:42])


# Solver multiplier

class Multiplier:
    def __init__(self):
        self.count = 0

    def __call__(self, a, b):
        assert -(1 << 31) <= a < (1 << 31), a
        assert -(1 << 31) <= b < (1 << 31), b
        self.count += 1
        return a * b


# Reciprocal

def seed_table():
    return [((1 << 38) // (129 + 2 * k) + 1) // 2 for k in range(64)]


SEED = seed_table()


def recip(divisor, multiply=None):
    multiply = multiply or Multiplier()
    assert 1 <= divisor < (1 << 31)
    exponent = divisor.bit_length() - 1
    mantissa = divisor << (30 - exponent)
    estimate = SEED[(mantissa >> 24) & 63]

    # Refine by two Newton-Raphson steps
    for _ in range(2):
        error = wrap64((1 << 61) - multiply(mantissa, estimate))
        factor = sat32(rshr(error, 30))
        estimate = sat32(rshr(multiply(estimate, factor), 30))
    return estimate, exponent


def recip_mul(value, reciprocal, multiply=None):
    multiply = multiply or Multiplier()
    estimate, exponent = reciprocal
    return sat32(rshr(multiply(value, estimate), 14 + exponent))


# Solver

def solve(sums, lam, use_default=0, release=CURRENT_RELEASE):
    assert 0 <= lam < (1 << 24)
    saturated_default = RELEASES[release]
    multiply = Multiplier()
    matrix, cb_vector, cr_vector = unpack_sums(sums)
    regularized = [[matrix[i][j] + (lam if i == j else 0) for j in range(7)] for i in range(7)]
    upper = [[0] * 7 for _ in range(7)]
    lower = [[0] * 7 for _ in range(7)]
    pivots = [0] * 7
    reciprocals = [None] * 7
    fail = 0

    # Decompose row by row
    for i in range(7):
        for j in range(i):
            acc = regularized[i][j] << 16
            for m in range(j):
                acc -= multiply(upper[i][m], lower[j][m])
            upper[i][j] = sat32(rshr(wrap64(acc), 16))
            lower[i][j] = recip_mul(upper[i][j], reciprocals[j], multiply)
        acc = regularized[i][i] << 16
        for m in range(i):
            acc -= multiply(upper[i][m], lower[i][m])
        pivots[i] = sat32(rshr(wrap64(acc), 16))
        if pivots[i] <= 0:
            fail = 1
            pivots[i] = 1
        reciprocals[i] = recip(pivots[i], multiply)

    # Substitute for Cb and Cr
    vectors = []
    saturated = 0
    for target in (cb_vector, cr_vector):
        forward = [0] * 7
        for i in range(7):
            acc = target[i] << 16
            for k in range(i):
                acc -= multiply(lower[i][k], forward[k])
            forward[i] = sat32(rshr(wrap64(acc), 16))
        scaled = [recip_mul(forward[i], reciprocals[i], multiply) for i in range(7)]
        solution = [0] * 7
        for i in range(6, -1, -1):
            acc = scaled[i] << 16
            for k in range(i + 1, 7):
                acc -= multiply(lower[k][i], solution[k])
            solution[i] = sat32(rshr(wrap64(acc), 16))

        # Convert to Q10
        coefficients = []
        for i in range(7):
            limit = BIAS_COEF_LIMIT if i == 6 else COEF_LIMIT
            rounded = rshr(solution[i], 6)
            coefficients.append(clamp(rounded, -limit, limit - 1))
            if coefficients[i] != rounded:
                saturated = 1
        vectors.append({"z": forward, "w": scaled, "x": solution, "c": coefficients})

    # Choose the coefficient set
    counted_saturation = int(bool(saturated) and not use_default and not fail)
    default_used = int(bool(use_default or fail or (saturated_default and counted_saturation)))
    if default_used:
        cb_coef = list(DEFAULT_COEFFICIENTS)
        cr_coef = list(DEFAULT_COEFFICIENTS)
    else:
        cb_coef = vectors[0]["c"]
        cr_coef = vectors[1]["c"]
    flags = 0
    if fail and not use_default:
        flags |= FLAG_FALLBACK
    if counted_saturation:
        flags |= FLAG_SATURATED
    if default_used:
        flags |= FLAG_DEFAULT
    return {
        "Ah": regularized, "E": upper, "L": lower, "D": pivots, "R": reciprocals,
        "fail": fail, "saturated": saturated, "release": release, "cb": vectors[0], "cr": vectors[1],
        "coef_cb": cb_coef, "coef_cr": cr_coef, "flags": flags,
        "multiplications": multiply.count,
    }


# Filter

def predict(coefficients, regressors):
    value = sum(coefficients[i] * regressors[i] for i in range(6))
    value += (coefficients[6] << 9) + 512
    return clamp(value >> 10, 0, 1023)


def filter_block(ld, coef_cb, coef_cr, width, height):
    predictions = []
    for y in range(height):
        for x in range(width):
            regressors = regressor(ld, x, y)
            predictions.append((predict(coef_cb, regressors), predict(coef_cr, regressors)))
    return predictions


def pack_prediction(cb, cr):
    return (cr << 10) | cb


def pack_coefficients(coefficients):
    word = to_unsigned(coefficients[6], 20) << 96
    for i in range(6):
        word |= to_unsigned(coefficients[i], 16) << (16 * i)
    return word


def unpack_coefficients(word):
    coefficients = [to_signed(word >> (16 * i), 16) for i in range(6)]
    coefficients.append(to_signed(word >> 96, 20))
    return coefficients


# Bank images

def luma_bank_image(ld, width, height):
    image = [0] * LUMA_BANK_WORDS
    per_row = words_per_row(width)
    for y in range(-7, height + 1):
        for x in range(-7, width + 1):
            address = (y + 7) * per_row + (x + 7) // 6
            image[address] |= ld_at(ld, x, y) << (10 * ((x + 7) % 6))
    return image


def chroma_bank_image(beats, width, height):
    return [beat & ((1 << 60) - 1) for beat in beats[luma_beat_count(width, height):]]


# Configuration ring shadow

GUARD_EDGES = 8


class RingShadow:
    """Shadow side of the ring, one clk_ring edge a step from a ring reset."""

    def __init__(self, announce=True):
        self.edge = 0
        self.shadow = RESET_LAMBDA
        self.guard_end = 0
        self.waiting = None
        self.announce = announce

    def step(self, update=None, request=False, announce=False):
        """Apply one edge and return (source, shadow) when the core is told to copy."""
        edge = self.edge
        self.edge += 1
        self.announce = self.announce or announce

        # Hold an update that meets the guard, replacing an older one
        if edge < self.guard_end:
            if update is not None:
                self.waiting = update
            return None

        # Pick the copy of this edge, where a newer update drops the waiting value
        if update is not None:
            source = "update"
            self.shadow = update
        elif self.waiting is not None:
            source = "waiting"
            self.shadow = self.waiting
        elif request:
            source = "answer"
        elif self.announce:
            source = "announce"
        else:
            return None

        # Start the guard
        self.waiting = None
        self.announce = False
        self.guard_end = edge + GUARD_EDGES
        return source, self.shadow


def ring_copies(edges, updates, requests=(), announce=False):
    """Edges at which the core is told to copy, as (edge, source, shadow)."""
    ring = RingShadow(announce)
    copies = []
    for edge in range(edges):
        result = ring.step(updates.get(edge), edge in requests)
        if result is not None:
            copies.append((edge,) + result)
    return copies


# Whole block

def run_block(descriptor, beats, lam, release=CURRENT_RELEASE):
    fields = decode_descriptor(descriptor)
    width = fields["width"]
    height = fields["height"]
    stream = decode_stream(beats, width, height)
    ld = downsample(stream["luma"], width, height)
    sums = accumulate(ld, stream["cb"], stream["cr"], width, height,
                      fields["above"], fields["left"])
    use_default = int(not fields["above"] and not fields["left"])
    solver = solve(sums, lam, use_default, release)
    predictions = filter_block(ld, solver["coef_cb"], solver["coef_cr"], width, height)
    flags = solver["flags"] | (FLAG_STREAM_ERROR if stream["stream_error"] else 0)
    return {
        "descriptor": descriptor, "fields": fields, "lambda": lam, "beats": list(beats),
        "mismatches": stream["mismatches"], "stream_error": stream["stream_error"],
        "luma": stream["luma"], "cb": stream["cb"], "cr": stream["cr"], "ld": ld,
        "luma_bank": luma_bank_image(ld, width, height),
        "chroma_bank": chroma_bank_image(beats, width, height),
        "sums": sums, "solver": solver,
        "coef_cb": solver["coef_cb"], "coef_cr": solver["coef_cr"],
        "flags": flags, "predictions": predictions,
        "pred_words": [pack_prediction(cb, cr) for cb, cr in predictions],
    }
